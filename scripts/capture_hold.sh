#!/bin/sh
# ============================================================================
# capture_hold.sh   Hold and setup of every path in scan capture
# ============================================================================

# Usage: scripts/capture_hold.sh NETLIST SPEF OUT
# In SPEF, {corner} stands for the corner's name. Hold is checked at the
# fast corner and setup reported at the slow corner, each in an sta session
# of its own. The exit code is 1 for a hold slack below the target and 2
# for a session that could not time the design.

ROOT=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 3 ]; then
    echo "usage: $0 NETLIST SPEF OUT" >&2
    exit 2
fi
NETLIST=$1
SPEF=$2
[ -s "$NETLIST" ] || { echo "$0: $NETLIST not found" >&2; exit 2; }
for corner in fast slow; do
    corner_spef=$(printf '%s' "$SPEF" | sed "s/{corner}/$corner/g")
    [ -s "$corner_spef" ] || { echo "$0: $corner_spef not found" >&2; echo "RESULT error"; exit 2; }
done
mkdir -p "$3" || exit 2
OUT=$(cd "$3" && pwd)
rm -f "$OUT"/*.log "$OUT"/*.tsv "$OUT"/capture_hold.txt

# Domains
CAPTURE_DOMAINS_NETLIST=$NETLIST CAPTURE_DOMAINS_TABLE=$OUT/domains.tsv \
    sta -no_init -exit -threads 1 "$ROOT/scripts/capture_domains.tcl" >"$OUT/domains.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^DOMAINS ' "$OUT/domains.log"; then
    grep '^ERROR' "$OUT/domains.log" || tail -5 "$OUT/domains.log"
    echo "RESULT error"
    exit 2
fi

# Hold at the fast corner, setup at the slow corner
for job in "fast hold" "slow setup"; do
    set -- $job
    CAPTURE_HOLD_NETLIST=$NETLIST CAPTURE_HOLD_SPEF=$(printf '%s' "$SPEF" | sed "s/{corner}/$1/g") \
    CAPTURE_HOLD_CORNER=$1 CAPTURE_HOLD_CHECK=$2 CAPTURE_HOLD_DOMAINS=$OUT/domains.tsv \
    CAPTURE_HOLD_TABLE=$OUT/$2_$1.tsv \
        sta -no_init -exit -threads 1 "$ROOT/scripts/capture_hold.tcl" >"$OUT/$2_$1.log" 2>&1 &
done
wait

# Report
status=0
grep '^DOMAIN' "$OUT/domains.log" >"$OUT/capture_hold.txt"
echo >>"$OUT/capture_hold.txt"
for log in setup_slow hold_fast; do
    # Only the report's own lines; a session without a result failed.
    sed -n '/^CAPTURE /,$p' "$OUT/$log.log" | grep -v '^Warning' >>"$OUT/capture_hold.txt"
    echo >>"$OUT/capture_hold.txt"
    result=$(sed -n 's/^RESULT \([a-z]*\).*/\1/p' "$OUT/$log.log")
    case $log:$result in
        setup_slow:information | hold_fast:pass) ;;
        hold_fast:fail) [ $status -lt 1 ] && status=1 ;;
        *) tail -5 "$OUT/$log.log" >>"$OUT/capture_hold.txt"; status=2 ;;
    esac
done
cat "$OUT/capture_hold.txt"
exit $status
