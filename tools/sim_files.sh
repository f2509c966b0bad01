#!/bin/sh
# ============================================================================
# sim_files.sh   Poppy file list of the RTL, kit models and bench
# ============================================================================
#
#   sh tools/sim_files.sh DESIGN_JSON RTL_ROOT [BENCH_ROOT]
#
# The RTL files of DESIGN_JSON are taken under RTL_ROOT, and its bench files
# under BENCH_ROOT when that is given. The kit's SRAM models need FUNCTIONAL,
# and -nospecify runs the cells without delays, as sign-off does.

design=${1:?usage: sim_files.sh DESIGN_JSON RTL_ROOT [BENCH_ROOT]}
rtl_root=${2:?usage: sim_files.sh DESIGN_JSON RTL_ROOT [BENCH_ROOT]}
bench_root=$3
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# files KEY ROOT: the paths of design.json's list KEY under ROOT
files() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
for name in (design["bench"]["files"] if sys.argv[2] == "bench" else design["files"]):
    print(sys.argv[3] + "/" + name)' "$design" "$1" "$2"
}

echo "-D FUNCTIONAL --timescale 1ns/1ps -nospecify"
files rtl "$rtl_root" || exit 1
echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in core_behavioral_bm_bist 512x64_c2_bm_bist 512x32_c2_bm_bist 256x32_c2_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_$macro.v"
done
if [ -n "$bench_root" ]; then
    files bench "$bench_root" || exit 1
fi
