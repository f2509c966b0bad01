#!/bin/sh
# ============================================================================
# reset_bench.sh   Reset testbench runs in Poppy, on RTL or netlist
# ============================================================================
#
#   sh tools/reset_bench.sh WORK [NETLIST]
#
# Without NETLIST the RTL of RESET_SRC/design.json runs (RESET_SRC is the
# repository by default, or a patched copy holding design.json and rtl/).
# A netlist runs with GATE_LEVEL defined, which leaves out the bench's
# hierarchical check, from every start in STARTS (x by default; ones and
# random set the sequential cells by -initreg). RUNS="name ..." picks runs.
# THREADS runs go side by side.
#
# With FAULTS=1 the RTL of release 2.1 must fail debug_cut (B1),
# snapshot_cut (B6) and request_cuts, whose cut snapshots do not land
# before the fix of both, each on its own check alone, and pass the seven
# other reset runs. make reset-faults takes that RTL from its commit, where
# freeze_switch still fails from case F1, so it is run and reported beside
# them without being judged. A failed RTL assertion is listed among the
# checks as [assertion FILE:LINE].

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?usage: reset_bench.sh WORK [NETLIST]}
netlist=$2
threads=${THREADS:-3}
source_root=$(cd "${RESET_SRC:-$root}" && pwd) || exit 1
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
all_runs="debug_cut snapshot_cut status_switching status_frozen commit_wait commit_cut_rst smp_stop freeze_switch
          psel_through_reset request_cuts request_resets"
runs=${RUNS:-$all_runs}

mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
    test -s "$source_root/design.json" || { echo "reset_bench: $source_root/design.json is missing"; exit 1; }
    sh "$root/tools/sim_files.sh" "$source_root/design.json" "$source_root" > "$work/files.f" || exit 1
    starts=rtl
else
    test -s "$netlist" || { echo "reset_bench: netlist $netlist is missing"; exit 1; }
    {
        echo "-D FUNCTIONAL -D GATE_LEVEL --timescale 1ns/1ps -nospecify"
        echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        for macro in core_behavioral_bm_bist 512x64_c2_bm_bist 512x32_c2_bm_bist 256x32_c2_bm_bist; do
            echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_$macro.v"
        done
    } > "$work/files.f" || exit 1
    starts=${STARTS:-x}
fi
for name in tb/cabourg_tb_pkg.sv tb/clock_pulse_monitor.sv tb/reset/cabourg_reset_tb.sv; do
    test -s "$root/$name" || { echo "reset_bench: $root/$name is missing"; exit 1; }
    echo "$root/$name"
done >> "$work/files.f"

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
# passes only with exit 0 and BENCH PASS as its last line. The first
# failed check of a run is printed with its tag.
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
    (cd "$root" && poppy sim -f "$work/files.f" --top cabourg_reset_tb --seed 1 --threads 1 --build-threads 1 $init \
        +test="$run" +period_ns=7.8125) > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))
    if [ $status -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
        verdict=pass
    else
        verdict=FAIL
    fi
    tags=$(grep -o "^BENCH FAIL \[[a-z_]*\]" "$log" | sort -u | sed "s/BENCH FAIL //" | tr "\n" " ")
    asserts=$(grep -o "[a-z_]*\.sv:[0-9]*: \[ProcAssertFail\]" "$log" | sort -u | sed "s/: \[ProcAssertFail\]//" | tr "\n" " " | sed "s/ $//")
    [ -n "$asserts" ] && tags="$tags[assertion $asserts] "
    printf "%-19s %-7s %-5s %5d s  exit %d  %s\n" "$run" "$start" "$verdict" "$seconds" "$status" "$tags"
' sh < "$work/jobs.txt" | tee "$work/results.txt"

total=$(wc -l < "$work/jobs.txt")
passed=$(grep -c " pass " "$work/results.txt")

if [ "${FAULTS:-0}" = 1 ]; then
    # Each fault run fails on its own check alone; every other run passes
    missed=0
    checked=0
    expected=$(( $(echo $all_runs | wc -w) - 1 ))
    for run in $runs; do
        line=$(grep "^$run " "$work/results.txt")
        case $run in
            debug_cut)     tag="[debug_data]" ;;
            snapshot_cut)  tag="[snapshot_enable]" ;;
            request_cuts)  tag="[snapshot_land]" ;;
            freeze_switch) echo "reset_faults: listed miss $run: $(echo "$line" | awk '{print $3}')"; continue ;;
            *)             tag="" ;;
        esac
        checked=$(( checked + 1 ))
        if [ -z "$tag" ]; then
            echo "$line" | grep -q " pass " || { echo "reset_faults: $run fails"; missed=1; }
        else
            tags=$(echo "$line" | sed "s/.*exit [0-9]* *//")
            if ! echo "$line" | grep -q " FAIL " || [ "$tags" != "$tag " ]; then
                echo "reset_faults: $run does not fail on $tag alone (checks failed: ${tags:-none})"
                missed=1
            fi
        fi
    done
    if [ $missed -eq 0 ] && [ "$checked" -eq "$expected" ]; then
        echo "RESET FAULTS PASS, debug_cut, snapshot_cut and request_cuts fail on their own checks, $(( expected - 3 )) other runs pass"
    else
        echo "RESET FAULTS FAIL, $checked of $expected runs judged, logs in $work"
        exit 1
    fi
elif [ "$passed" -eq "$total" ] && [ "$total" -gt 0 ]; then
    echo "RESET BENCH PASS, $passed of $total runs"
else
    echo "RESET BENCH FAIL, $passed of $total runs passed, logs in $work"
    exit 1
fi
