#!/usr/bin/env bash
# Four-state reset check of varde_hlr in Icarus
set -euo pipefail

out=${1:-build/tb/reset_x}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# Copy the RTL without its concurrent assertions, which Icarus cannot parse.
mkdir -p "$out/rtl"
for file in rtl/*.sv; do
  perl -0pe 's/^[ \t]*assert[ \t]+property\b.*?\);[ \t]*$//gms' "$file" > "$out/rtl/$(basename "$file")"
done
echo "reset-x: removed $(grep -c 'assert property' rtl/*.sv | awk -F: '{n += $2} END {print n}') concurrent assertions from the copy"

# Plant an unknown irq reset
if [ "${RESET_X_PLANT:-0}" = 1 ]; then
  perl -pi -e "s/^(\s*irq\s*<= )1'b0;/\${1}1'bx;/" "$out/rtl/hlr_regs.sv"
  grep -q "irq *<= 1'bx;" "$out/rtl/hlr_regs.sv" || { echo "reset-x: FAIL, the planted fault did not apply"; exit 1; }
  echo "reset-x: planted irq <= 1'bx in the reset branch of the copy"
fi

# Compile the design and models
echo "reset-x: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" \
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$models/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$models/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  tb/cells/sg13g2_slgcp_1.v "$out"/rtl/*.sv tb/reset_x_tb.sv > "$out/compile.log" 2>&1 || {
    tail -n 30 "$out/compile.log"
    echo "reset-x: FAIL, the design did not compile"
    exit 1
  }

# Simulate and check the verdict
echo "reset-x: simulating"
vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || true
grep -E '^(reset-x|ERROR)' "$out/run.log" | head -n 30
if tail -n 5 "$out/run.log" | grep -q '^RESET-X PASS$'; then
  echo "reset-x: PASS"
else
  echo "reset-x: FAIL, see $out/run.log"
  exit 1
fi
