#!/bin/sh
# ============================================================================
# endpoints.sh   Ten worst setup and hold endpoints per mode
# ============================================================================

# Usage: scripts/endpoints.sh RESULTS OUT [SPEF_DIR]
# Setup at the slow corner in full and low, hold at the fast corner in every
# mode, each in an sta session of its own. SPEF_DIR may hold the sign-off
# run's extracted slow_1p08V_125C.spef and fast_1p32V_m40C.spef; without it
# the flow's SPEF is scaled as sign-off scales it (slow x1.12, fast x0.88).

ROOT=$(cd "$(dirname "$0")/.." && pwd)
PYTHON=${PYTHON:-python3}

if [ $# -lt 2 ]; then
    echo "usage: $0 RESULTS OUT [SPEF_DIR]" >&2
    exit 2
fi
RESULTS=$(cd "$1" && pwd) || exit 2
mkdir -p "$2" || exit 2
OUT=$(cd "$2" && pwd)
rm -f "$OUT"/*.log "$OUT"/*.spef "$OUT"/endpoints.txt

for corner in slow fast; do
    if [ $# -ge 3 ]; then
        source=$3/$( [ $corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef
        [ -s "$source" ] || { echo "$0: $source missing" >&2; exit 2; }
        ln -s "$(cd "$(dirname "$source")" && pwd)/$(basename "$source")" "$OUT/$corner.spef"
    else
        sh "$ROOT/scripts/scale_spef.sh" $corner "$RESULTS/6_final.spef" "$OUT/$corner.spef" || exit 2
    fi
done

for job in "full slow setup" "low slow setup" "full fast hold" "low fast hold" "shift fast hold"; do
    set -- $job
    ENDPOINTS_NETLIST=$RESULTS/6_final.v ENDPOINTS_SPEF=$OUT/$2.spef ENDPOINTS_MODE=$1 \
    ENDPOINTS_CORNER=$2 ENDPOINTS_CHECKS=$3 \
        sta -no_init -exit -threads 1 "$ROOT/scripts/endpoints.tcl" >"$OUT/${1}_${2}_$3.log" 2>&1 &
done
wait

cd "$OUT" || exit 2
"$PYTHON" "$ROOT/scripts/endpoints_summary.py" full_slow_setup.log low_slow_setup.log \
    full_fast_hold.log low_fast_hold.log shift_fast_hold.log >endpoints.txt
status=$?
cat endpoints.txt
exit $status
