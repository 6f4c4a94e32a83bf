#!/bin/sh
# Build and run the mask unit testbench for both slice counts
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OUT:-$root/build/mask}
mkdir -p "$build"

# Verilator cannot read the kit's clock gate model, so we use a plain latch and AND.
cat > "$build/icg_stand_in.sv" <<'END'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
END

for slices in 1 2; do
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
    --top-module rsc_mask_tb -GROUND_SLICES=$slices \
    --Mdir "$build/obj_slices$slices" -o rsc_mask_tb \
    "$build/icg_stand_in.sv" \
    "$root/rtl/rsc_pkg.sv" \
    "$root/rtl/lib/rsc_clock_gate.sv" \
    "$root/rtl/port/rsc_aes_sbox.sv" \
    "$root/rtl/port/rsc_aes_key_step.sv" \
    "$root/rtl/port/rsc_aes_round.sv" \
    "$root/rtl/port/rsc_mask.sv" \
    "$root/tb/unit/rsc_mask_tb.sv" > "$build/build_slices$slices.log" 2>&1 \
    || { cat "$build/build_slices$slices.log"; exit 1; }
  if ! "$build/obj_slices$slices/rsc_mask_tb" +verilator+seed+${SEED:-1} > "$build/run_slices$slices.log" 2>&1; then
    cat "$build/run_slices$slices.log"
    exit 1
  fi
  grep -v '^- ' "$build/run_slices$slices.log"
done
