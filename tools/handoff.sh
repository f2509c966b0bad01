#!/bin/sh
# ============================================================================
# handoff.sh   Hand-off views of the final layout
# ============================================================================

# Usage: tools/handoff.sh RESULTS OUT
# RESULTS holds the final layout (6_final.*), OUT receives the views. The
# layout is only read. The netlist is written by laypnr from the final
# database with the antenna diodes kept, and the parasitics are extracted by
# laypnr from the final DEF. Each SDC is written by OpenSTA from
# the routed netlist and parasitics, each Liberty view by laypnr in a
# session of its own with one corner loaded, at most THREADS sessions at a
# time, and its inputs' setup and hold tables are then corrected for their
# nets. The exit code is 1 if a view is missing, empty or incomplete, or if
# the abstract covers a supply pin.

PNR_EXE=${PNR_EXE:-/usr/local/bin/laypnr}
STA_EXE=${STA_EXE:-sta}
PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-3}
ROOT=$(cd "$(dirname "$0")/.." && pwd)
CONFIG=$ROOT/signoff/cabourg_et.common.toml
MODES="full low"
CORNERS="slow typ fast"
SIGNAL_PINS=267

if [ $# -ne 2 ]; then
    echo "usage: $0 RESULTS OUT" >&2
    exit 2
fi
RESULTS=$(cd "$1" && pwd) || exit 1
mkdir -p "$2" || exit 1
OUT=$(cd "$2" && pwd)
LOG=$OUT/log

for view in odb def gds v; do
    if [ ! -s "$RESULTS/6_final.$view" ]; then
        echo "$0: $RESULTS/6_final.$view missing or empty" >&2
        exit 1
    fi
done

rm -rf "$LOG"
rm -f "$OUT"/cabourg_et*
mkdir -p "$LOG"

# run NAME SCRIPT VARIABLE=VALUE...
run() {
    name=$1
    script=$2
    shift 2
    env "$@" "$PNR_EXE" -exit -no_splash -threads 1 "$script" >"$LOG/$name.log" 2>&1
    echo "$name: exit $?" >"$LOG/$name.status"
}

# sta_run NAME SCRIPT VARIABLE=VALUE...
sta_run() {
    name=$1
    script=$2
    shift 2
    env "$@" "$STA_EXE" -no_splash -exit "$script" >"$LOG/$name.log" 2>&1
    echo "$name: exit $?" >"$LOG/$name.status"
}

# At most THREADS sessions run at a time
running=0
limit() {
    if [ $running -ge "$THREADS" ]; then
        wait
        running=0
    fi
    running=$((running + 1))
}

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------

cp "$RESULTS/6_final.gds" "$OUT/cabourg_et.gds"

# The flow's 6_final.v leaves the antenna diodes out with the fillers, but
# the SPEF loads the nets with them, so the netlist is written afresh from
# the final database with the diodes kept.
run netlist "$ROOT/flow/handoff_netlist.tcl" \
    HANDOFF_DB="$RESULTS/6_final.odb" HANDOFF_NETLIST="$OUT/cabourg_et.v"

# The flow's 6_final.spef was extracted on the flow's own via resistances,
# a tenth of the technology LEF's, so the parasitics are extracted afresh.
run spef "$ROOT/flow/handoff_spef.tcl" \
    HANDOFF_DEF="$RESULTS/6_final.def" HANDOFF_SPEF="$LOG/cabourg_et_nominal.spef"

# Capacitance of each corner as sign-off scales it
for corner in $CORNERS; do
    sh "$ROOT/scripts/scale_spef.sh" $corner "$LOG/cabourg_et_nominal.spef" "$OUT/cabourg_et_$corner.spef" || exit 1
done

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The files of each mode, in the order of the sign-off configuration
mode_files() {
    "$PYTHON" -c '
import sys, tomllib
with open(sys.argv[1], "rb") as f:
    modes = {m["name"]: m["sdc"] for m in tomllib.load(f)["mode"]}
print(" ".join(sys.argv[3] + "/" + name for name in modes[sys.argv[2]]))
' "$CONFIG" "$1" "$ROOT"
}

# Each mode's files are read on the routed trees at all three corners and
# written back out, so that the SDC names no file and calls no procedure.
# The model's copy drops set_driving_cell, which the model would count into
# every arc.
for mode in full low shift; do
    files=$(mode_files $mode) || exit 1
    limit
    (
        HANDOFF_NETLIST="$OUT/cabourg_et.v" HANDOFF_SPEF_DIR="$OUT" HANDOFF_MODE=$mode \
        HANDOFF_FILES="$files" HANDOFF_SDC="$LOG/written_$mode.sdc" \
            "$STA_EXE" -no_splash -exit "$ROOT/flow/handoff_sdc.tcl" >"$LOG/sdc_$mode.log" 2>&1
        echo "sdc_$mode: exit $?" >"$LOG/sdc_$mode.status"
    ) &
done
wait
running=0
for mode in full low shift; do
    written=$LOG/written_$mode.sdc
    [ -s "$written" ] || continue
    {
        echo "# cabourg_et, mode $mode, written by flow/handoff_sdc.tcl on the routed layout from"
        echo "# $(mode_files $mode | sed "s|$ROOT/||g")"
        cat "$written"
    } >"$OUT/cabourg_et_$mode.sdc"
    grep -v '^[[:space:]]*set_driving_cell' "$OUT/cabourg_et_$mode.sdc" >"$LOG/model_$mode.sdc"
done

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

limit
run abstract "$ROOT/flow/handoff_abstract.tcl" \
    HANDOFF_DB="$RESULTS/6_final.odb" HANDOFF_LEF="$LOG/cabourg_et_blocked.lef" &
for mode in $MODES; do
    for corner in $CORNERS; do
        limit
        run "model_${mode}_$corner" "$ROOT/flow/handoff_model.tcl" \
            HANDOFF_DB="$RESULTS/6_final.odb" HANDOFF_SPEF="$OUT/cabourg_et_$corner.spef" \
            HANDOFF_SDC="$LOG/model_$mode.sdc" HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
            HANDOFF_LIB="$LOG/cabourg_et_${mode}_${corner}_written.lib" &
    done
done
wait
running=0

# The abstract blocks every layer in use over the whole die, the supply
# pins' layers too, so the pins are cut out of it for the chip's grid.
"$PYTHON" "$ROOT/scripts/lef_abstract.py" "$LOG/cabourg_et_blocked.lef" \
    --out "$OUT/cabourg_et.lef" >"$LOG/lef_abstract.log" 2>&1

# laypnr writes the arcs' delays without the derates of the SDC, so they are
# applied here, early and late, as the block's own timing applies them.
for mode in $MODES; do
    for corner in $CORNERS; do
        written=$LOG/cabourg_et_${mode}_${corner}_written.lib
        [ -s "$written" ] || continue
        "$PYTHON" "$ROOT/tools/liberty_view.py" "$written" --sdc "$LOG/model_$mode.sdc" \
            --out "$LOG/cabourg_et_${mode}_${corner}_derated.lib" >>"$LOG/liberty_view.log" 2>&1 ||
            echo "liberty_view $mode $corner: failed" >>"$LOG/liberty_view.log"
    done
done

# ----------------------------------------------------------------------------
# Input port nets
# ----------------------------------------------------------------------------

# The view gives each input its whole net as pin capacitance, which the
# chip's driver charges as a lumped load, and its arcs also carry the net's
# delay from an ideal ramp at the pin. Flat timing drives the same RC net
# from the constraints' driving cell, which comes out up to 0.055 ns faster
# on the long APB nets. That excess is measured for each input, edge and
# corner with the mode full view in the hand-off check's context, and taken
# off the setup and hold tables of both modes (the nets and driver are the
# same in each).
"$PYTHON" "$ROOT/scripts/handoff_check.py" context --netlist "$OUT/cabourg_et.v" \
    --out "$LOG/context" >"$LOG/context.log" 2>&1 || echo "context: failed" >>"$LOG/liberty_view.log"
for corner in $CORNERS; do
    limit
    sta_run "port_nets_view_$corner" "$ROOT/flow/handoff_port_nets.tcl" HANDOFF_CORNER=$corner \
        HANDOFF_LIB="$LOG/cabourg_et_full_${corner}_derated.lib" HANDOFF_WRAPPER="$LOG/context/wrapper.v" \
        HANDOFF_CONTEXT="$LOG/context/context_full.sdc" HANDOFF_OUT="$LOG/port_nets_view_$corner.txt" &
done
wait
running=0
for corner in $CORNERS; do
    "$PYTHON" "$ROOT/scripts/port_nets.py" slews --view "$LOG/port_nets_view_$corner.txt" \
        --out "$LOG/port_nets_slews_$corner.txt" >>"$LOG/port_nets.log" 2>&1 ||
        echo "port nets $corner: failed" >>"$LOG/liberty_view.log"
    for session in driven ideal; do
        limit
        if [ $session = driven ]; then
            sdc=$OUT/cabourg_et_full.sdc
            slews=
        else
            sdc=$LOG/model_full.sdc
            slews=HANDOFF_SLEWS=$LOG/port_nets_slews_$corner.txt
        fi
        sta_run "port_nets_${session}_$corner" "$ROOT/flow/handoff_port_nets.tcl" HANDOFF_CORNER=$corner \
            HANDOFF_NETLIST="$OUT/cabourg_et.v" HANDOFF_SPEF="$OUT/cabourg_et_$corner.spef" \
            HANDOFF_SDC="$sdc" $slews HANDOFF_OUT="$LOG/port_nets_${session}_$corner.txt" &
    done
done
wait
running=0
for corner in $CORNERS; do
    "$PYTHON" "$ROOT/scripts/port_nets.py" excess --view "$LOG/port_nets_view_$corner.txt" \
        --ideal "$LOG/port_nets_ideal_$corner.txt" --driven "$LOG/port_nets_driven_$corner.txt" \
        --out "$LOG/port_nets_excess_$corner.txt" >>"$LOG/port_nets.log" 2>&1 ||
        echo "port nets $corner: failed" >>"$LOG/liberty_view.log"
    for mode in $MODES; do
        "$PYTHON" "$ROOT/tools/liberty_view.py" "$LOG/cabourg_et_${mode}_${corner}_written.lib" \
            --sdc "$LOG/model_$mode.sdc" --excess "$LOG/port_nets_excess_$corner.txt" \
            --out "$OUT/cabourg_et_${mode}_$corner.lib" >>"$LOG/liberty_view.log" 2>&1 ||
            echo "liberty_view $mode $corner: failed" >>"$LOG/liberty_view.log"
    done
done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

status=0
fail() {
    echo "FAIL  $1"
    status=1
}

for session in "$LOG"/*.status; do
    grep -q ': exit 0$' "$session" || fail "$(cat "$session"), see $LOG"
done
grep -q 'failed' "$LOG/liberty_view.log" 2>/dev/null && fail "derates or port nets not applied, see $LOG/liberty_view.log"

views="cabourg_et.gds cabourg_et.v cabourg_et.lef"
for corner in $CORNERS; do
    views="$views cabourg_et_$corner.spef"
done
for mode in full low shift; do
    views="$views cabourg_et_$mode.sdc"
done
for mode in $MODES; do
    for corner in $CORNERS; do
        views="$views cabourg_et_${mode}_$corner.lib"
    done
done
for view in $views; do
    [ -s "$OUT/$view" ] || fail "$view missing or empty"
done

# Pins and outline of the abstract against the final DEF
lef=$OUT/cabourg_et.lef
if [ -s "$lef" ]; then
    pins=$(grep -E '^[[:space:]]*PIN ' "$lef" | grep -cvE 'PIN (VDD|VSS)$')
    [ "$pins" -eq $SIGNAL_PINS ] || fail "cabourg_et.lef: $pins signal pins, not $SIGNAL_PINS"
    for supply in VDD VSS; do
        grep -qE "^[[:space:]]*PIN $supply\$" "$lef" || fail "cabourg_et.lef: no pin $supply"
    done
    die=$(head -c 100000 "$RESULTS/6_final.def" | awk '
        /^UNITS DISTANCE MICRONS/ { unit = $4 }
        /^DIEAREA/ { printf "%g BY %g", ($7 - $3) / unit, ($8 - $4) / unit; exit }')
    size=$(sed -n 's/^[[:space:]]*SIZE \(.*\) ;$/\1/p' "$lef" | head -1)
    [ -n "$die" ] && [ "$size" = "$die" ] || fail "cabourg_et.lef: size '$size', die '$die'"
    "$PYTHON" "$ROOT/scripts/check_lef_supply.py" "$lef" >"$LOG/supply_pins.txt" 2>&1 ||
        fail "cabourg_et.lef: a supply pin is covered, see $LOG/supply_pins.txt"
fi

# Pins and clock arcs of each timing view
for mode in $MODES; do
    clock=$( [ $mode = full ] && echo clk_hi || echo clk_lo )
    for corner in $CORNERS; do
        lib=$OUT/cabourg_et_${mode}_$corner.lib
        [ -s "$lib" ] || continue
        pins=$(grep -cE '^[[:space:]]*pin[[:space:]]*\(' "$lib")
        [ "$pins" -ge $SIGNAL_PINS ] || fail "$(basename "$lib"): $pins pins, not $SIGNAL_PINS"
        grep -qE "related_pin[[:space:]]*:[[:space:]]*\"?$clock\"?" "$lib" ||
            fail "$(basename "$lib"): no arc related to $clock"
        volts=$(case $corner in slow) echo 1.08 ;; typ) echo 1.2 ;; fast) echo 1.32 ;; esac)
        awk -v volts="$volts" -v name="cabourg_et_${mode}_$corner" '
            /^library \(/ { named = ($0 == "library (" name ") {") }
            /nom_voltage/ { gsub(/;/, "", $3); voltage = ($3 + 0 == volts + 0) }
            END { exit !(named && voltage) }' "$lib" ||
            fail "$(basename "$lib"): written for another corner"
    done
done

echo
ls -l $(for view in $views; do echo "$OUT/$view"; done) 2>/dev/null
echo
if [ $status -eq 0 ]; then
    echo "HANDOFF PASS  $OUT"
else
    echo "HANDOFF FAIL  $OUT"
fi
exit $status
