#!/bin/sh
# ============================================================================
# assert_mutants.sh   RTL assertions against planted changes, in Poppy
# ============================================================================
#
#   sh tools/assert_mutants.sh [WORK] [SOURCES]     RUN=workload by default
#
# The changes are planted in a copy of the RTL under WORK, each behind a
# plusarg, and the testbench runs once without them and once with each.
# SOURCES holds design.json, rtl/ and tb/ (the repository by default), so
# that a patched copy can be checked.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-build/assert_mutants}
sources=$(cd "${2:-$root}" && pwd) || exit 1
run=${RUN:-workload}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

rm -rf "$work" && mkdir -p "$work/rtl" || exit 1
cp "$sources"/rtl/*.sv "$work/rtl/" || exit 1

# ----------------------------------------------------------------------------
# Planted changes
# ----------------------------------------------------------------------------

python3 - "$work/rtl" <<'EOF' || exit 1
import sys

folder = sys.argv[1]

def plant(name, old, new, declare_after, declaration):
    path = f"{folder}/{name}"
    text = open(path).read()
    if text.count(old) != 1 or text.count(declare_after) != 1:
        sys.exit(f"{name}: the text to change is not found once")
    text = text.replace(old, new).replace(declare_after, declare_after + declaration)
    open(path, "w").write(text)

def flag(plusarg):
    return (f"  bit {plusarg};\n"
            f"  initial {plusarg} = $test$plusargs(\"{plusarg}\");\n")

# port_read high outside reads, sample writes included
plant("binner_image.sv",
      "      end else if (debug_read) begin\n"
      "        port_enable <= bank_select(debug_word[11:9]);\n"
      "        port_read   <= 1'b1;\n"
      "      end\n",
      "      end else if (debug_read) begin\n"
      "        port_enable <= bank_select(debug_word[11:9]);\n"
      "        port_read   <= 1'b1;\n"
      "      end\n"
      "      if (plant_port_read && !clear) begin\n"
      "        port_read <= 1'b1;\n"
      "      end\n",
      "  logic        stage_write;\n", flag("plant_port_read"))

# mul_valid outside EXECUTE
plant("fit_ellipse.sv",
      "  assign mul_valid = (state == EXECUTE) && (kind == DO_MUL);",
      "  assign mul_valid = ((state == EXECUTE) ^ plant_mul_valid) && (kind == DO_MUL);",
      "  state_t state;\n", flag("plant_mul_valid"))

# Edge list enabled while idle
plant("edge_list.sv",
      "  assign memory_enable  = fit_busy ? edge_read : port_enable;",
      "  assign memory_enable  = fit_busy ? edge_read : (port_enable | plant_port_enable);",
      "  logic [31:0] memory_data;\n", flag("plant_port_enable"))

# Line buffer read of the upper row without its enable
plant("image_proc.sv",
      "      end else if (pipe_valid[AT_READ_TOP-1]) begin\n"
      "        line_enable  <= 1'b1;\n",
      "      end else if (pipe_valid[AT_READ_TOP-1]) begin\n"
      "        line_enable  <= !plant_line_enable;\n",
      "  logic                line_enable;\n", flag("plant_line_enable"))
EOF

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

sh "$root/tools/sim_files.sh" "$sources/design.json" "$work" "$sources" > "$work/files.f" || exit 1

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Change, and the RTL file whose assertion must fail on it
failed=0
for entry in none: port_read:sram_512x64.sv mul_valid:fitter.sv \
             port_enable:sram_512x32.sv line_enable:sram_256x32.sv; do
    change=${entry%%:*}
    expected=${entry#*:}
    log="$work/$change.log"
    (cd "$root" && poppy sim -f "$work/files.f" --top cabourg_et_tb --seed 1 \
        +test="$run" +period_ns=7.8125 +plant_"$change") > "$log" 2>&1
    status=$?
    asserts=$(grep -c 'ProcAssertFail' "$log")
    if [ "$change" = none ]; then
        if [ $status -eq 0 ] && [ "$asserts" -eq 0 ] && tail -1 "$log" | grep -q '^BENCH PASS'; then
            verdict=pass
        else
            verdict=FAIL; failed=1
        fi
    elif [ $status -ne 0 ] && grep -q "/$expected:[0-9]*: \[ProcAssertFail\]" "$log"; then
        verdict=caught
    else
        verdict=MISSED; failed=1
    fi
    echo "$change: $verdict, poppy exit $status, $asserts failed assertions"
done

if [ $failed -eq 0 ]; then
    echo "ASSERT MUTANTS PASS"
else
    echo "ASSERT MUTANTS FAIL"
    exit 1
fi
