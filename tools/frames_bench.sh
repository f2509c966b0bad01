#!/bin/sh
# ============================================================================
# frames_bench.sh   Frame testbench runs in Poppy, on RTL or netlist
# ============================================================================
#
#   sh tools/frames_bench.sh WORK [NETLIST]
#
# Without NETLIST the RTL of FRAMES_SRC/design.json runs (FRAMES_SRC is the
# repository by default, or a copy holding design.json and rtl/). A netlist
# runs with GATE_LEVEL defined and registers unknown at start.
# RUNS="name ..." picks runs, THREADS runs go side by side.
#
# With FAULTS=1 each of the seven runs of faults F1 to F4 and of the MODE
# write cut by rst_n must fail, and on each of the checks that its fault
# shows at the ports: the RTL of commit 252e9f4 has all of them.
# FAULTS=mode runs mode_reset alone unless RUNS says otherwise, and it must
# fail on its three clock and status checks: the RTL before commit 8449052
# fed MODE to the clock switch without the handshake's synchronizer.
# FAULTS=lost runs lost_count alone unless RUNS says otherwise, and it must
# fail on its lost check: the copy of the RTL that lost-faults makes drops
# bit 3 of the lost field.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?usage: frames_bench.sh WORK [NETLIST]}
netlist=$2
threads=${THREADS:-3}
source_root=$(cd "${FRAMES_SRC:-$root}" && pwd) || exit 1
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
fault_runs="start_on_full_fifo starts_behind_token start_sample_kept mode_reversal mode_reset set_behind_pass set_behind_hold"
all_runs="$fault_runs lost_count"
faults=${FAULTS:-0}
case $faults in
    0)    runs=${RUNS:-$all_runs} ;;
    1)    runs=${RUNS:-$fault_runs}; label=FRAMES ;;
    mode) runs=${RUNS:-mode_reset}; label=MODE ;;
    lost) runs=${RUNS:-lost_count}; label=LOST ;;
    *)    echo "frames_bench: FAULTS=$faults is neither 1, mode nor lost"; exit 1 ;;
esac

mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
    test -s "$source_root/design.json" || { echo "frames_bench: $source_root/design.json is missing"; exit 1; }
    sh "$root/tools/sim_files.sh" "$source_root/design.json" "$source_root" > "$work/files.f" || exit 1
else
    test -s "$netlist" || { echo "frames_bench: netlist $netlist is missing"; exit 1; }
    {
        echo "-D FUNCTIONAL -D GATE_LEVEL --timescale 1ns/1ps -nospecify"
        echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        for macro in core_behavioral_bm_bist 512x64_c2_bm_bist 512x32_c2_bm_bist 256x32_c2_bm_bist; do
            echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_$macro.v"
        done
    } > "$work/files.f" || exit 1
fi
for name in tb/cabourg_tb_pkg.sv tb/clock_pulse_monitor.sv tb/frames/cabourg_frames_tb.sv; do
    test -s "$root/$name" || { echo "frames_bench: $root/$name is missing"; exit 1; }
    echo "$root/$name"
done >> "$work/files.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only with exit 0 and its RESULT line ending in PASS as the
# last line. The tags of its failed checks follow the verdict.
export work root
for run in $runs; do echo "$run"; done | xargs -P "$threads" -L 1 sh -c '
    run=$1
    log="$work/$run.log"
    begin=$(date +%s)
    (cd "$root" && poppy sim -f "$work/files.f" --top cabourg_frames_tb --seed 1 --threads 1 --build-threads 1 \
        +test="$run") > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))
    last=$(tail -1 "$log")
    if [ $status -eq 0 ] && [ "$last" = "RESULT $run PASS" ]; then
        verdict=pass
    else
        verdict=FAIL
    fi
    tags=$(grep -o "^RESULT $run FAIL[^,]*" "$log" | sed "s/^RESULT $run FAIL *//")
    [ $verdict = FAIL ] && [ -z "$tags" ] && tags="(no result line)"
    printf "%-20s %-5s %5d s  exit %d  %s\n" "$run" "$verdict" "$seconds" "$status" "$tags"
' sh | tee "$work/results.txt"

total=$(echo $runs | wc -w)
judged=$(wc -l < "$work/results.txt")
passed=$(grep -c " pass " "$work/results.txt")

if [ "$faults" != 0 ]; then
    missed=0
    for run in $runs; do
        line=$(grep "^$run " "$work/results.txt")
        case $faults:$run in
            1:start_on_full_fifo)  named="[packet_count] [frames] [dropped]" ;;
            1:starts_behind_token) named="[packet_count] [frames]" ;;
            1:start_sample_kept)   named="[discarded] [dropped]" ;;
            1:mode_reversal)       named="[core_clock]" ;;
            1:mode_reset)          named="[core_clock]" ;;
            1:set_behind_pass)     named="[frame_set]" ;;
            1:set_behind_hold)     named="[frame_set]" ;;
            mode:mode_reset)       named="[core_clock] [clock_low] [switching]" ;;
            lost:lost_count)       named="[lost]" ;;
            *)                     named="[unknown]" ;;
        esac
        for tag in $named; do
            if ! echo "$line" | grep -q " FAIL .*$(echo "$tag" | sed 's/[][]/\\&/g')"; then
                echo "frames_faults: $run does not fail on $tag"
                missed=1
            fi
        done
    done
    if [ $missed -eq 0 ] && [ "$judged" -eq "$total" ]; then
        if [ "$total" -eq 1 ]; then
            echo "$label FAULTS PASS, $runs fails on its named checks"
        else
            echo "$label FAULTS PASS, $total runs fail on their named checks"
        fi
    else
        echo "$label FAULTS FAIL, logs in $work"
        exit 1
    fi
elif [ "$passed" -eq "$total" ] && [ "$total" -gt 0 ]; then
    echo "FRAMES BENCH PASS, $passed of $total runs"
else
    echo "FRAMES BENCH FAIL, $passed of $total runs passed, logs in $work"
    exit 1
fi
