#!/bin/sh
# ============================================================================
# scale_spef.sh   Corner copy of the final SPEF
# ============================================================================

# Usage: scripts/scale_spef.sh CORNER IN OUT
# The kit has one set of nominal extraction rules. As in sign-off, the slow
# corner takes 1.12 times the capacitance and the fast corner 0.88 times,
# set by the capacitance unit in the header.

if [ $# -ne 3 ]; then
    echo "usage: $0 CORNER IN OUT" >&2
    exit 2
fi

factor=$(case $1 in slow) echo 1.12 ;; typ) echo 1 ;; fast) echo 0.88 ;; esac)
[ -n "$factor" ] || { echo "$0: no capacitance factor for corner $1" >&2; exit 1; }

awk -v factor="$factor" '
    !done && /^\*C_UNIT [0-9.eE+-]+ [A-Z]+$/ { printf "*C_UNIT %g %s\n", $2 * factor, $3; done = 1; next }
    { print }
    END { exit done ? 0 : 1 }' "$2" >"$3" ||
    { echo "$0: no *C_UNIT line in $2" >&2; exit 1; }
