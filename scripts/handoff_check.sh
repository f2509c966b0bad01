#!/bin/sh
# ============================================================================
# handoff_check.sh   Hand-off views against sign-off and flat timing
# ============================================================================

# Usage: scripts/handoff_check.sh HANDOFF SIGNOFF_REPORT RESULTS
# HANDOFF holds the views of make handoff, SIGNOFF_REPORT the report.json of
# a sign-off slack run on the layout in RESULTS. Results go to HANDOFF/check.
# The exit code is 1 if any check fails or cannot run.

STA_EXE=${STA_EXE:-sta}
PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-4}
ROOT=$(cd "$(dirname "$0")/.." && pwd)
CHECK=$ROOT/scripts/handoff_check.py

if [ $# -ne 3 ]; then
    echo "usage: $0 HANDOFF SIGNOFF_REPORT RESULTS" >&2
    exit 2
fi
HANDOFF=$(cd "$1" && pwd) || exit 1
SIGNOFF=$2
RESULTS=$3
OUT=$HANDOFF/check
rm -rf "$OUT"
mkdir -p "$OUT/timing" || exit 1
PORTS=$("$PYTHON" "$CHECK" ports) || exit 1

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# session NAME SCRIPT VARIABLE=VALUE...
session() {
    name=$1
    script=$2
    shift 2
    env "$@" "$STA_EXE" -no_splash -exit "$script" >"$OUT/timing/$name.log" 2>&1
    echo "$name: exit $?" >"$OUT/timing/$name.status"
}

running=0
limit() {
    if [ $running -ge "$THREADS" ]; then
        wait
        running=0
    fi
    running=$((running + 1))
}

"$PYTHON" "$CHECK" context --netlist "$HANDOFF/cabourg_et.v" --out "$OUT/context" || exit 1

# Flat timing of each mode and corner from the views alone, and the port
# arcs of the modes that have a Liberty view
for mode in full low shift; do
    for corner in slow typ fast; do
        ports=$( [ $mode = shift ] || echo "$PORTS" )
        limit
        session "${mode}_$corner" "$ROOT/flow/handoff_timing.tcl" \
            HANDOFF_NETLIST="$HANDOFF/cabourg_et.v" HANDOFF_SPEF="$HANDOFF/cabourg_et_$corner.spef" \
            HANDOFF_SDC="$HANDOFF/cabourg_et_$mode.sdc" HANDOFF_CORNER=$corner \
            HANDOFF_PORTS="$ports" HANDOFF_OUT="$OUT/timing/${mode}_$corner" &
    done
done
for mode in full low; do
    for corner in slow typ fast; do
        limit
        session "view_${mode}_$corner" "$ROOT/flow/handoff_view_timing.tcl" \
            HANDOFF_LIB="$HANDOFF/cabourg_et_${mode}_$corner.lib" HANDOFF_CORNER=$corner \
            HANDOFF_WRAPPER="$OUT/context/wrapper.v" HANDOFF_CONTEXT="$OUT/context/context_$mode.sdc" \
            HANDOFF_PORTS="$PORTS" HANDOFF_OUT="$OUT/timing/view_${mode}_$corner" &
    done
done
wait

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

status=0
for file in "$OUT"/timing/*.status; do
    grep -q ': exit 0$' "$file" || { echo "FAIL  $(cat "$file"), see $OUT/timing"; status=1; }
done

echo
"$PYTHON" "$CHECK" sdc --sdc "$HANDOFF"/cabourg_et_full.sdc "$HANDOFF"/cabourg_et_low.sdc \
    "$HANDOFF"/cabourg_et_shift.sdc --log "$OUT"/timing/full_*.log "$OUT"/timing/low_*.log \
    "$OUT"/timing/shift_*.log | tee "$OUT/sdc.txt"
grep -q '^HANDOFF SDC PASS' "$OUT/sdc.txt" || status=1

echo
"$PYTHON" "$CHECK" compare --timing "$OUT/timing" --signoff "$SIGNOFF" --def "$RESULTS/6_final.def" \
    --out "$OUT/timing.rst" || status=1

echo
"$PYTHON" "$ROOT/scripts/check_lef_supply.py" "$HANDOFF/cabourg_et.lef" >"$OUT/supply_pins.txt" 2>&1 || status=1
tail -2 "$OUT/supply_pins.txt"

echo
"$PYTHON" "$CHECK" grid --def "$RESULTS/6_final.def" --out "$OUT/grid.rst" || status=1

echo
if [ $status -eq 0 ]; then
    echo "HANDOFF CHECK PASS  $OUT"
else
    echo "HANDOFF CHECK FAIL  $OUT"
fi
exit $status
