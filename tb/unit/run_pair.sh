#!/bin/sh
# Build and run the rsc_pair unit testbench under Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${PAIR_BUILD:-$root/build/top/pair_tb}"
mkdir -p "$build"

# Verilator cannot read the kit's clock gate model (a UDP latch), so we simulate a plain one
cat > "$build/icg_model.sv" <<'END'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
END

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rsc_pair_tb -Mdir "$build/obj" -o rsc_pair_tb \
  "$root/rtl/rsc_pkg.sv" \
  "$root/rtl/lib/rsc_clock_gate.sv" \
  "$root/rtl/lib/rsc_sram_2048x39.sv" \
  "$root/rtl/lib/rsc_sram_256x64.sv" \
  "$root/models/fakeram7_2048x39.sv" \
  "$root/models/fakeram_256x64.sv" \
  "$build/icg_model.sv" \
  "$root/rtl/top/rsc_in_buffer.sv" \
  "$root/rtl/top/rsc_out_stage.sv" \
  "$root/rtl/top/rsc_pay_buffer.sv" \
  "$root/rtl/top/rsc_merge.sv" \
  "$root/rtl/top/rsc_close_queue.sv" \
  "$root/rtl/top/rsc_cpl_fifo.sv" \
  "$root/rtl/top/rsc_link.sv" \
  "$root/rtl/top/rsc_pair.sv" \
  "$root/tb/unit/rsc_pair_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for seed in ${SEEDS:-1 2 3}; do
  for base in 0 2; do
    "$build/obj/rsc_pair_tb" +seed=$seed +base=$base > "$build/run_${seed}_${base}.log" 2>&1 || true
    grep -E '^(FIGURE|PASS|FAIL)' "$build/run_${seed}_${base}.log"
    grep -q '^PASS' "$build/run_${seed}_${base}.log" || status=1
  done
done
exit $status
