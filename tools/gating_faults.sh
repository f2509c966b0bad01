#!/bin/sh
# ============================================================================
# gating_faults.sh   Gating runs against planted RTL faults, in Poppy
# ============================================================================
#
#   sh tools/gating_faults.sh WORK [SOURCES]
#
# Each fault is planted in a copy of the RTL of its own, and the gating run
# aimed at it must fail there. Survivor 13 of the release 2.0 mutants check
# is planted too, and the runs of SURVIVOR_RUNS must drive the same ports
# with it as without it. Survivor 6 of the release 2.1 mutants check must
# pass the runs of PLACES_RUNS with the same defined digest as without it.
# The lost count's and the skid register's gates on the inverted clock must
# pass the same runs with the same defined digest, the skid gate with the
# same port digest too. SOURCES holds design.json and rtl/ (the repository
# by default). THREADS runs go side by side.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?usage: gating_faults.sh WORK [SOURCES]}
sources=$(cd "${2:-$root}" && pwd) || exit 1
threads=${THREADS:-3}

rm -rf "$work" && mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)

# file_list FOLDER: the simulator's file list of FOLDER/rtl with the gating
# testbench, written to FOLDER/files.f
file_list() {
    {
        sh "$root/tools/sim_files.sh" "$sources/design.json" "$1"
        for file in tb/cabourg_tb_pkg.sv tb/clock_pulse_monitor.sv tb/gating/cabourg_gating_tb.sv; do
            echo "$root/$file"
        done
    } > "$1/files.f"
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# One folder per fault with its own rtl/, and faults.txt with the fault and
# the run that must fail on it
python3 - "$sources" "$work" <<'EOF' || exit 1
import os, re, shutil, sys

sources, work = sys.argv[1:3]
faults = []

def plant(name, run, module, old, new):
    folder = os.path.join(work, name)
    shutil.copytree(os.path.join(sources, "rtl"), os.path.join(folder, "rtl"))
    path = os.path.join(folder, "rtl", module)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to change is not found once in {module}")
    open(path, "w").write(text.replace(old, new))
    faults.append(f"{name} {run}\n")

# Port gate closes on the last beat: the packet being sent is left out of
# port_active (review case G2)
plant("port_place", "last_beat_stall", "gaze_tx.sv",
      "port_active <= fit_valid || nofit_valid || (occupied != 2'd0) || gz_valid || skid_valid;",
      "port_active <= fit_valid || nofit_valid || (stored != 2'd0);")

# Too few inliers in a later iteration ends the fit without NO_FIT
plant("later_inliers", "fitter_exits", "fitter.sv",
      "          end else begin\n            no_fit <= 1'b1;\n            state  <= OUTPUT;",
      "          end else begin\n            no_fit <= (iteration == '0);\n            state  <= OUTPUT;")

# A dropped frame goes to the fitter
plant("dropped_fit", "image_exits", "image_proc.sv",
      "assign no_fit = record.flags[FLAG_DROPPED] | edge_overflow | fitter_was_busy;",
      "assign no_fit = edge_overflow | fitter_was_busy;")

# The edge list port gate does not open on a debug read
plant("debug_wake", "debug_idle", "edge_list.sv",
      "assign port_gate_enable = start | dbg_read | queued | debug_pending | port_enable;",
      "assign port_gate_enable = start | queued | debug_pending | port_enable;")

# A frame start opens a frame before CORE_READY
plant("early_token", "reset_core_idle", "smp_frontend.sv",
      "assign token_now  = p3_valid && p3_start && ready_seen;",
      "assign token_now  = p3_valid && p3_start;")

# IRQ_STATUS is kept through presetn alone
plant("irq_kept", "reset_apb_idle", "apb_regs.sv",
      "  always_ff @(posedge irq_status_clk or negedge apb_rst_n) begin\n"
      "    if (!apb_rst_n) begin\n      irq_status <= '0;",
      "  always_ff @(posedge irq_status_clk or negedge apb_power_rst_n) begin\n"
      "    if (!apb_power_rst_n) begin\n      irq_status <= '0;")

# The image processor's unit gate without its latch, so that an enable
# that rises in a high phase cuts a pulse
gate = re.search(r"  clock_gate u_unit_gate \(\n    \.clk     \(clk\),\n    \.enable  \((.*)\),\n"
                 r"    \.scan_en \(1'b0\),\n    \.gclk    \(unit_clk\)\n  \);",
                 open(os.path.join(sources, "rtl", "image_proc.sv")).read())
if not gate:
    sys.exit("unlatched_gate: the unit gate of image_proc.sv is not found")
plant("unlatched_gate", "mode_gate", "image_proc.sv", gate.group(0),
      f"  assign unit_clk = clk & ({gate.group(1)});")

# The clk_hi gate opens without waiting for the clk_lo gate to close
plant("switch_overlap", "mode_gate", "clock_switch.sv",
      "    .d     (applied_high & ~lo_copy),",
      "    .d     (applied_high),")

# The interrupt status gate on the inverted pclk, so that IRQ_STATUS loads
# at the falling edge. clock_gate takes clk straight to pin CLK, so the
# inversion is planted at the instance.
plant("irq_clock", "mode_gate", "apb_regs.sv",
      "  clock_gate u_irq_status_gate (\n    .clk     (pclk),",
      "  clock_gate u_irq_status_gate (\n    .clk     (~pclk),")

# The lost count's gate opens only in reset, so LOST never counts
plant("lost_closed", "last_beat_stall", "gaze_tx.sv",
      "    .enable  ((lost_enable || !rst_n) && port_gate_enable),",
      "    .enable  (!rst_n && port_gate_enable),")

open(os.path.join(work, "faults.txt"), "w").write("".join(faults))
EOF

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Assertions are dropped, so that the run's own checks must find the fault
while read -r fault run; do
    file_list "$work/$fault"
done < "$work/faults.txt"

export work root sources
xargs -P "$threads" -L 1 sh -c '
    fault=$1; run=$2
    folder="$work/$fault"
    (cd "$root" && poppy sim -f "$folder/files.f" --top cabourg_gating_tb --seed 1 --threads 1 \
        --build-threads 1 --no-assert +test="$run" +period_ns=7.8125) > "$folder/$run.log" 2>&1
    status=$?
    first=$(grep -m1 "^BENCH FAIL" "$folder/$run.log" | cut -c1-150)
    if [ "$(tail -1 "$folder/$run.log")" != "BENCH PASS" ] && [ -n "$first" ]; then
        verdict=caught
    else
        verdict=MISSED
    fi
    printf "%-15s %-16s %-7s exit %d  %s\n" "$fault" "$run" "$verdict" "$status" "$first"
' sh < "$work/faults.txt" | tee "$work/results.txt"

# ----------------------------------------------------------------------------
# Survivor 13 of the release 2.0 mutants check
# ----------------------------------------------------------------------------

# port_read of image B high in every cycle without a clear, which is
# 'sample' stuck at 1 in the logic of port_read alone. Every run must drive
# the same ports as without it (the same port digest) with the assertions
# dropped, and with them the enable rule of sram_512x64 must fail, which
# shows that the change acts at the macro pins.
python3 - "$sources" "$work" <<'EOF2' || exit 1
import os, shutil, sys
sources, work = sys.argv[1:3]
for name in ("baseline", "port_read_b"):
    shutil.copytree(os.path.join(sources, "rtl"), os.path.join(work, name, "rtl"))
folder = os.path.join(work, "port_read_b", "rtl")
changes = [
    ("binner_image.sv", "module binner_image\n  import cabourg_pkg::*;\n(",
     "module binner_image\n  import cabourg_pkg::*;\n#(parameter bit PLANT_PORT_READ = 1'b0)\n("),
    ("binner_image.sv",
     "        port_read   <= 1'b1;\n      end\n    end\n  end\n",
     "        port_read   <= 1'b1;\n      end\n      if (PLANT_PORT_READ && !clear) begin\n"
     "        port_read <= 1'b1;\n      end\n    end\n  end\n"),
    ("binner.sv", "  binner_image u_image_b (", "  binner_image #(.PLANT_PORT_READ(1'b1)) u_image_b ("),
]
for module, old, new in changes:
    path = os.path.join(folder, module)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"port_read_b: the text to change is not found once in {module}")
    open(path, "w").write(text.replace(old, new))
EOF2

for name in baseline port_read_b; do
    file_list "$work/$name"
done

survivor_runs=${SURVIVOR_RUNS:-debug_idle image_exits last_beat_stall}
for run in $survivor_runs; do
    for variant in baseline:dropped port_read_b:dropped port_read_b:kept; do
        echo "$run ${variant%%:*} ${variant#*:}"
    done
done | xargs -P "$threads" -L 1 sh -c '
    run=$1; name=$2; asserts=$3
    if [ "$asserts" = dropped ]; then
        log="$work/$name/$run.no_assert.log"; flag=--no-assert
    else
        log="$work/$name/$run.log"; flag=
    fi
    (cd "$root" && poppy sim -f "$work/$name/files.f" --top cabourg_gating_tb --seed 1 --threads 1 \
        --build-threads 1 $flag +test="$run" +period_ns=7.8125) > "$log" 2>&1
' sh

survivor=0
for run in $survivor_runs; do
    base="$work/baseline/$run.no_assert.log"
    plain="$work/port_read_b/$run.no_assert.log"
    checked="$work/port_read_b/$run.log"
    same=no
    if [ "$(tail -1 "$base")" = "BENCH PASS" ] && [ "$(tail -1 "$plain")" = "BENCH PASS" ] &&
       [ -n "$(grep '^port digest' "$base")" ] &&
       [ "$(grep '^port digest' "$base")" = "$(grep '^port digest' "$plain")" ]; then
        same=yes
    fi
    asserted=$(grep -c '/sram_512x64.sv:[0-9]*: \[ProcAssertFail\]' "$checked" 2>/dev/null)
    asserted=${asserted:-0}
    printf "port_read_b     %-16s ports unchanged %-3s  sram_512x64 assertion failed %d times\n" \
        "$run" "$same" "$asserted"
    if [ "$same" != yes ] || [ "$asserted" -eq 0 ]; then
        survivor=1
    fi
done

# ----------------------------------------------------------------------------
# Survivor 6 of the release 2.1 mutants check
# ----------------------------------------------------------------------------

# The places gate of gaze_tx clocked by the inverted core clock, which the
# mutant puts on pin CLK of u_gaze_tx.u_places_gate.u_cell. clock_gate
# wires clk straight to that pin, so the inversion is planted at the
# instance. Every run must pass with the RTL assertions and give the same
# defined digest as the baseline, and the port digest must differ in at
# least one run, which shows that the change takes effect.
python3 - "$sources" "$work" <<'EOF3' || exit 1
import os, shutil, sys
sources, work = sys.argv[1:3]
folder = os.path.join(work, "places_clock", "rtl")
shutil.copytree(os.path.join(sources, "rtl"), folder)
if open(os.path.join(folder, "clock_gate.sv")).read().count(".CLK  (clk),") != 1:
    sys.exit("places_clock: clock_gate.sv does not take clk straight to pin CLK")
path = os.path.join(folder, "gaze_tx.sv")
old = "  clock_gate u_places_gate (\n    .clk     (clk),"
text = open(path).read()
if text.count(old) != 1:
    sys.exit("places_clock: the text to change is not found once in gaze_tx.sv")
open(path, "w").write(text.replace(old, old.replace("(clk)", "(~clk)")))
EOF3

file_list "$work/places_clock"

places_runs=${PLACES_RUNS:-last_beat_stall fitter_exits image_exits debug_idle reset_core_idle reset_apb_idle mode_gate}
for run in $places_runs; do
    echo "$run baseline"
    echo "$run places_clock"
done | xargs -P "$threads" -L 1 sh -c '
    run=$1; name=$2
    (cd "$root" && poppy sim -f "$work/$name/files.f" --top cabourg_gating_tb --seed 1 --threads 1 \
        --build-threads 1 +test="$run" +period_ns=7.8125) > "$work/$name/$run.log" 2>&1
    echo $? > "$work/$name/$run.status"
' sh

# passed LOG: exit 0 and BENCH PASS as the last line
passed() {
    [ "$(cat "${1%.log}.status" 2>/dev/null)" = 0 ] && [ "$(tail -1 "$1")" = "BENCH PASS" ]
}

places=0
port_changed=0
for run in $places_runs; do
    base="$work/baseline/$run.log"
    planted="$work/places_clock/$run.log"
    pass=no; defined=no; port=no
    if passed "$base" && passed "$planted"; then
        pass=yes
    fi
    base_defined=$(grep '^defined digest' "$base")
    if [ -n "$base_defined" ] && [ "$base_defined" = "$(grep '^defined digest' "$planted")" ]; then
        defined=yes
    fi
    base_port=$(grep '^port digest' "$base")
    planted_port=$(grep '^port digest' "$planted")
    if [ -n "$base_port" ] && [ -n "$planted_port" ] && [ "$base_port" != "$planted_port" ]; then
        port=yes
        port_changed=1
    fi
    printf "places_clock    %-16s pass %-3s  defined digest same %-3s  port digest differs %-3s\n" \
        "$run" "$pass" "$defined" "$port"
    if [ "$pass" != yes ] || [ "$defined" != yes ]; then
        places=1
    fi
done
if [ -z "$places_runs" ] || [ "$port_changed" -eq 0 ]; then
    places=1
fi

# ----------------------------------------------------------------------------
# Lost count and skid gates on the inverted clock
# ----------------------------------------------------------------------------

# The gates of gaze_tx's lost count (lost_clock) and skid register
# (skid_clock) clocked by the inverted core clock, planted at the instance
# as for survivor 6. Each copy carries a probe that counts its gate's
# rising edges with rst_n high, and those that come while clk is low, and
# prints both at the end of the run. The probed RTL (probe_base) must count
# loads of both groups in last_beat_stall and none while clk is low. Every
# run must pass on each planted copy with the RTL assertions and give the
# unchanged RTL's defined digest, skid_clock its port digest too, and each
# planted copy must count loads while clk is low in at least one run.
python3 - "$sources" "$work" <<'EOF4' || exit 1
import os, shutil, sys
sources, work = sys.argv[1:3]
inverted = {"lost_clock": ["lost"], "skid_clock": ["skid"], "probe_base": []}
for name, groups in inverted.items():
    folder = os.path.join(work, name, "rtl")
    shutil.copytree(os.path.join(sources, "rtl"), folder)
    path = os.path.join(folder, "gaze_tx.sv")
    text = open(path).read()
    probes = []
    for group in ("lost", "skid"):
        old = f"  clock_gate u_{group}_gate (\n    .clk     (clk),"
        if text.count(old) != 1:
            sys.exit(f"{name}: the {group} gate is not found once in gaze_tx.sv")
        if group in groups:
            text = text.replace(old, old.replace("(clk)", "(~clk)"))
        if group in groups or not groups:
            probes.append(
                f"  int probe_{group}_loads   = 0;\n"
                f"  int probe_{group}_falling = 0;\n"
                f"  always @(posedge {group}_clk)\n"
                f"    if (rst_n === 1'b1) begin\n"
                f"      probe_{group}_loads++;\n"
                f"      if (clk === 1'b0)\n"
                f"        probe_{group}_falling++;\n"
                f"    end\n"
                f"  final\n"
                f"    $display(\"probe {group}_clk: %0d loads, %0d while clk is low\",\n"
                f"             probe_{group}_loads, probe_{group}_falling);\n")
    if text.count("\nendmodule") != 1:
        sys.exit(f"{name}: gaze_tx.sv does not hold one module")
    text = text.replace("\nendmodule", "\n" + "\n".join(probes) + "\nendmodule")
    open(path, "w").write(text)
EOF4

for name in lost_clock skid_clock probe_base; do
    file_list "$work/$name"
done

inverted_runs=${INVERTED_RUNS:-$places_runs}
{
    for run in $inverted_runs; do
        echo "$run lost_clock"
        echo "$run skid_clock"
    done
    echo "last_beat_stall probe_base"
} | xargs -P "$threads" -L 1 sh -c '
    run=$1; name=$2
    (cd "$root" && poppy sim -f "$work/$name/files.f" --top cabourg_gating_tb --seed 1 --threads 1 \
        --build-threads 1 +test="$run" +period_ns=7.8125) > "$work/$name/$run.log" 2>&1
    echo $? > "$work/$name/$run.status"
' sh

# probed_passed LOG: exit 0 and BENCH PASS as the last line before the
# probe lines
probed_passed() {
    [ "$(cat "${1%.log}.status" 2>/dev/null)" = 0 ] &&
        [ "$(grep -v '^probe ' "$1" | tail -1)" = "BENCH PASS" ]
}

# probe_count LOG GROUP FIELD: loads (1) or loads while clk is low (2), or
# nothing when the probe line is missing
probe_count() {
    sed -n "s/^probe $2_clk: \([0-9]*\) loads, \([0-9]*\) while clk is low\$/\\$3/p" "$1"
}

base_log="$work/probe_base/last_beat_stall.log"
probe_text="not as expected"
probe_base=1
if probed_passed "$base_log" && [ "$(probe_count "$base_log" lost 1)" -gt 0 ] 2>/dev/null &&
   [ "$(probe_count "$base_log" skid 1)" -gt 0 ] 2>/dev/null &&
   [ "$(probe_count "$base_log" lost 2)" = 0 ] && [ "$(probe_count "$base_log" skid 2)" = 0 ]; then
    probe_text="counts no load while clk is low"
    probe_base=0
fi
printf "probe_base      %-16s lost loads %s, %s while clk is low, skid loads %s, %s while clk is low\n" \
    last_beat_stall "$(probe_count "$base_log" lost 1)" "$(probe_count "$base_log" lost 2)" \
    "$(probe_count "$base_log" skid 1)" "$(probe_count "$base_log" skid 2)"

for name in lost_clock skid_clock; do
    group=${name%_clock}
    failed=0
    falling_total=0
    for run in $inverted_runs; do
        base="$work/baseline/$run.log"
        planted="$work/$name/$run.log"
        pass=no; defined=no; port=no
        if passed "$base" && probed_passed "$planted"; then
            pass=yes
        fi
        base_defined=$(grep '^defined digest' "$base")
        if [ -n "$base_defined" ] && [ "$base_defined" = "$(grep '^defined digest' "$planted")" ]; then
            defined=yes
        fi
        base_port=$(grep '^port digest' "$base")
        if [ -n "$base_port" ] && [ "$base_port" = "$(grep '^port digest' "$planted")" ]; then
            port=yes
        fi
        loads=$(probe_count "$planted" "$group" 1)
        falling=$(probe_count "$planted" "$group" 2)
        if [ -z "$loads" ] || [ -z "$falling" ]; then
            failed=1
        else
            falling_total=$((falling_total + falling))
        fi
        printf "%-15s %-16s pass %-3s  defined digest same %-3s  port digest same %-3s  loads %s, %s while clk is low\n" \
            "$name" "$run" "$pass" "$defined" "$port" "${loads:-none}" "${falling:-none}"
        if [ "$pass" != yes ] || [ "$defined" != yes ]; then
            failed=1
        fi
        if [ "$name" = skid_clock ] && [ "$port" != yes ]; then
            failed=1
        fi
    done
    if [ -z "$inverted_runs" ] || [ "$falling_total" -eq 0 ]; then
        failed=1
    fi
    eval "${group}_inverted=$failed"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

total=$(wc -l < "$work/faults.txt")
caught=$(grep -c " caught " "$work/results.txt")
survivor_text=$([ $survivor -eq 0 ] && echo 'changes no port' || echo 'not as expected')
places_text=$([ $places -eq 0 ] && echo 'changes only undefined outputs' || echo 'not as expected')
lost_text=$([ "$lost_inverted" -eq 0 ] && echo 'changes no defined output' || echo 'not as expected')
skid_text=$([ "$skid_inverted" -eq 0 ] && echo 'changes no port' || echo 'not as expected')
summary="$caught of $total caught, port_read_b $survivor_text, places_clock $places_text,"
summary="$summary lost_clock $lost_text, skid_clock $skid_text, probe $probe_text"
if [ "$caught" -eq "$total" ] && [ "$total" -gt 0 ] && [ "$survivor" -eq 0 ] && [ "$places" -eq 0 ] &&
   [ "$lost_inverted" -eq 0 ] && [ "$skid_inverted" -eq 0 ] && [ "$probe_base" -eq 0 ]; then
    echo "GATING FAULTS PASS, $summary"
else
    echo "GATING FAULTS FAIL, $summary, logs in $work"
    exit 1
fi
