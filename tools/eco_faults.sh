#!/bin/sh
# ============================================================================
# eco_faults.sh   Release 1.0 presetn faults on their assertions, in Poppy
# ============================================================================
#
#   sh tools/eco_faults.sh SOURCES [WORK]
#
# SOURCES holds rtl/ and tb/: release 1.0 with the rule assertions and the
# release 1.1 bench applied. Each run must fail, and its first failure must
# be the assertion named for it.

root=$(cd "$(dirname "$0")/.." && pwd)
sources=${1:?usage: eco_faults.sh SOURCES [WORK]}
work=${2:-build/eco/faults}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

sources=$(cd "$sources" && pwd) || exit 1
mkdir -p "$work" || exit 1

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

sh "$root/tools/sim_files.sh" "$root/design.json" "$sources" "$sources" > "$work/files.f" || exit 1

grep -q 'part=%s' "$sources/tb/cabourg_et_tb.sv" || {
    echo "$sources/tb has no +part plusarg of reset_apb: the release 1.1 bench is not applied"
    exit 1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Run name, plusargs, and the RTL file whose assertion must fail first
failed=0
for entry in "committed:+test=reset_apb +part=traffic:config_shadow.sv" \
             "acknowledge:+test=reset_apb +window=8:apb_regs.sv"; do
    name=${entry%%:*}
    rest=${entry#*:}
    plusargs=${rest%%:*}
    expected=${rest#*:}
    log="$work/$name.log"
    start=$(date +%s)
    # shellcheck disable=SC2086
    (cd "$root" && poppy sim -f "$work/files.f" --top cabourg_et_tb --seed 1 \
        $plusargs +period_ns=7.8125) > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    # First failure of any kind, with the time and scope that Poppy prints
    # below an assertion, in ps
    first=$(grep -n -m1 -E '\[ProcAssertFail\]|^BENCH FAIL|^ERROR' "$log")
    line=${first%%:*}
    where=""
    if [ -n "$line" ]; then
        where=$(sed -n "$((line + 1))p" "$log" |
            awk '/Time:/ { printf "at %.3f ns in %s", $2 / 1000, $4 }')
    fi
    asserts=$(grep -c 'ProcAssertFail' "$log")
    if [ "$status" -ne 0 ] && echo "$first" | grep -q "/$expected:[0-9]*: \[ProcAssertFail\]"; then
        verdict="fails on its assertion"
    else
        verdict="WRONG"; failed=1
    fi
    echo "$name ($plusargs): $verdict, poppy exit $status, $asserts failed assertions, $seconds s"
    echo "    first failure: ${first#*:}"
    [ -n "$where" ] && echo "    $where"
done

if [ $failed -eq 0 ]; then
    echo "ECO FAULTS PASS"
else
    echo "ECO FAULTS FAIL, logs in $work"
    exit 1
fi
