#!/bin/sh
# ============================================================================
# gating_bench.sh   Gating testbench runs in Poppy, on RTL or netlist
# ============================================================================
#
#   sh tools/gating_bench.sh WORK [NETLIST]
#
# The runs are the plusargs of the [[extra_bench]] entry for
# cabourg_gating_tb in signoff/cabourg_et.toml, or RUNS="name ..." to pick
# some. Without NETLIST the RTL of design.json runs once from reset. A
# netlist runs from every start in STARTS: x (registers unknown), ones and
# random (sequential cells set by -initreg). THREADS runs go side by side.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?usage: gating_bench.sh WORK [NETLIST]}
netlist=$2
threads=${THREADS:-3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# Bench entry
# ----------------------------------------------------------------------------

python3 - "$root/signoff/cabourg_et.toml" "$work" <<'EOF' || exit 1
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
entries = [entry for entry in config.get("extra_bench", []) if entry.get("top") == "cabourg_gating_tb"]
if len(entries) != 1:
    sys.exit("gating_bench: no single [[extra_bench]] entry for cabourg_gating_tb")
with open(f"{sys.argv[2]}/bench.f", "w") as handle:
    handle.write("".join(f"{name}\n" for name in entries[0]["files"]))
with open(f"{sys.argv[2]}/runs.txt", "w") as handle:
    handle.write("".join(f"{plusargs.split('=', 1)[1]}\n" for plusargs in entries[0]["plusargs"]))
EOF

runs=${RUNS:-$(cat "$work/runs.txt")}

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
    sh "$root/tools/sim_files.sh" "$root/design.json" "$root" > "$work/files.f" || exit 1
    starts=rtl
else
    test -s "$netlist" || { echo "gating_bench: netlist $netlist is missing"; exit 1; }
    {
        echo "-D FUNCTIONAL --timescale 1ns/1ps -nospecify"
        echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        for macro in core_behavioral_bm_bist 512x64_c2_bm_bist 512x32_c2_bm_bist 256x32_c2_bm_bist; do
            echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_$macro.v"
        done
    } > "$work/files.f" || exit 1
    starts=${STARTS:-x ones random}
fi
sed "s|^|$root/|" "$work/bench.f" >> "$work/files.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One line per run and start: NAME START
for run in $runs; do
    for start in $starts; do
        echo "$run $start"
    done
done > "$work/jobs.txt"

# Poppy exits 1 on $error and on a failed assertion of the RTL; a run
# passes only with exit 0 and BENCH PASS as its last line.
export work root
xargs -P "$threads" -L 1 sh -c '
    run=$1; start=$2
    case $start in
        ones)   init="-initreg 1" ;;
        random) init="-initreg random:7" ;;
        *)      init="" ;;
    esac
    log="$work/$run.$start.log"
    begin=$(date +%s)
    (cd "$root" && poppy sim -f "$work/files.f" --top cabourg_gating_tb --seed 1 --threads 1 --build-threads 1 $init \
        +test="$run" +period_ns=7.8125) > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))
    if [ $status -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
        verdict=pass
    else
        verdict=FAIL
    fi
    printf "%-16s %-7s %-5s %4d s  exit %d  %s\n" "$run" "$start" "$verdict" "$seconds" "$status" \
        "$(grep -m1 "^port digest" "$log")"
' sh < "$work/jobs.txt" | tee "$work/results.txt"

total=$(wc -l < "$work/jobs.txt")
passed=$(grep -c " pass " "$work/results.txt")
if [ "$passed" -eq "$total" ] && [ "$total" -gt 0 ]; then
    echo "GATING BENCH PASS, $passed of $total runs"
else
    echo "GATING BENCH FAIL, $passed of $total runs passed, logs in $work"
    exit 1
fi
