#!/bin/sh
# ============================================================================
# xcheck.sh   Four-state reset check of the RTL in Poppy
# ============================================================================

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-build/xcheck}
sources=${2:-$root}
seed=${SEED:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

mkdir -p "$work" || exit 1

# File list
{
    sh "$root/tools/sim_files.sh" "$sources/design.json" "$sources" || exit 1
    echo "$root/tb/reset_x_tb.sv"
} > "$work/files.f" || exit 1

# Run
start=$(date +%s)
poppy sim -f "$work/files.f" --top reset_x_tb --seed "$seed" > "$work/xcheck.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Verdict
# Poppy exits 1 on $error and on any failed assertion of the RTL, so the
# assertions are counted apart.
grep -E '^(STATUS|RESET_X) ' "$work/xcheck.log"
echo "failed RTL assertions: $(grep -c 'ProcAssertFail' "$work/xcheck.log")," \
     "poppy exit $status, $seconds s"
grep '^ERROR' "$work/xcheck.log" | sed -E 's/ at [0-9]+$//' | sort | uniq -c | sort -rn | head -10

if [ "$status" -ne 0 ] || ! grep -q '^RESET_X PASS' "$work/xcheck.log"; then
    echo "XCHECK FAIL, see $work/xcheck.log"
    exit 1
fi
echo "XCHECK PASS"
