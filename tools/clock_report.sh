#!/bin/sh
# ============================================================================
# clock_report.sh   Clock report per mode and corner on laypnr
# ============================================================================

# Usage: tools/clock_report.sh DESIGN [--spef FILE | --global-route]
#        [--limit NAME=VALUE]...
# DESIGN is a saved .odb of laypnr or a DEF. Each mode (full, low) is read
# at the slow, typical and fast corners in a session of its own. The exit
# code is the worst of the sessions: 1 for a missed limit, 2 for a figure
# that could not be measured. In FILE, {corner} stands for the corner's
# name, so that each corner reads its own parasitics.

PNR_EXE=${PNR_EXE:-/usr/local/bin/laypnr}
ROOT=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 1 ]; then
    echo "usage: $0 DESIGN [--spef FILE | --global-route] [--limit NAME=VALUE]..." >&2
    exit 2
fi
DESIGN=$1
shift
SPEF=
PARASITICS=placement
LIMITS=
while [ $# -gt 0 ]; do
    case $1 in
        --spef)  SPEF=$2; shift 2 ;;
        --global-route) PARASITICS=global_routing; shift ;;
        --limit) LIMITS="$LIMITS $2"; shift 2 ;;
        *)       echo "$0: unknown argument $1" >&2; exit 2 ;;
    esac
done
if [ ! -f "$DESIGN" ]; then
    echo "$0: $DESIGN not found" >&2
    exit 2
fi

status=0
for mode in full low; do
    for corner in slow typ fast; do
        log=$(mktemp)
        corner_spef=$(printf '%s' "$SPEF" | sed "s/{corner}/$corner/g")
        if [ -n "$corner_spef" ] && [ ! -s "$corner_spef" ]; then
            echo "$0: $corner_spef not found" >&2
            exit 2
        fi
        CLOCK_REPORT_DESIGN=$DESIGN CLOCK_REPORT_MODE=$mode CLOCK_REPORT_CORNER=$corner \
        CLOCK_REPORT_SPEF=$corner_spef CLOCK_REPORT_PARASITICS=$PARASITICS CLOCK_REPORT_LIMITS=$LIMITS \
            "$PNR_EXE" -exit -no_splash "$ROOT/scripts/clock_report.tcl" >"$log" 2>&1
        code=$?
        # Only the report's own lines; a session that printed none failed.
        if ! sed -n '/^Clock report:/,$p' "$log" | grep -v '^\[\(INFO\|WARNING\)' | grep .; then
            tail -5 "$log"
            code=2
        fi
        rm -f "$log"
        echo
        [ $code -gt $status ] && status=$code
    done
done
exit $status
