#!/bin/sh
# Unit test of rsc_ctx with the mask unit, Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ctx}
slices=${ROUND_SLICES:-1}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

# The kit's clock gate model needs timing checks that Verilator lacks, so we simulate a plain one
cat > "$out/icg_model.sv" <<'VERILOG'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Irtl --top-module rsc_ctx_tb -GROUND_SLICES="$slices" -Mdir "$out/obj_$slices" \
  rtl/rsc_pkg.sv \
  rtl/lib/rsc_sram_256x64.sv \
  rtl/lib/rsc_clock_gate.sv \
  models/fakeram_256x64.sv \
  "$out/icg_model.sv" \
  rtl/port/rsc_aes_sbox.sv \
  rtl/port/rsc_aes_round.sv \
  rtl/port/rsc_aes_key_step.sv \
  rtl/port/rsc_mask.sv \
  rtl/port/rsc_ctx_hash.sv \
  rtl/port/rsc_ctx_unmask.sv \
  rtl/port/rsc_ctx_fifo.sv \
  rtl/port/rsc_ctx_sweeper.sv \
  rtl/port/rsc_ctx_issue.sv \
  rtl/port/rsc_ctx_decide.sv \
  rtl/port/rsc_ctx.sv \
  tb/unit/rsc_ctx_tb.sv > "$out/build_$slices.log" 2>&1

status=0
for seed in $seeds; do
  "$out/obj_$slices/Vrsc_ctx_tb" +verilator+seed+"$seed" > "$out/run_${slices}_$seed.log" 2>&1 || true
  if grep -q "^PASS" "$out/run_${slices}_$seed.log"; then
    echo "rsc_ctx ROUND_SLICES=$slices seed $seed: PASS"
  else
    echo "rsc_ctx ROUND_SLICES=$slices seed $seed: FAIL (see $out/run_${slices}_$seed.log)"
    status=1
  fi
done
exit $status
