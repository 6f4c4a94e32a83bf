#!/bin/sh
# Ring node unit test: Verilator over a few seeds, then one four-state run in Icarus
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ring}
mkdir -p "$out"

sources="$root/rtl/rsc_pkg.sv
$root/rtl/lib/rsc_sync.sv
$root/rtl/lib/rsc_req_ack.sv
$root/rtl/port/rsc_port_ring.sv
$root/rtl/top/rsc_top_ring.sv
$root/tb/unit/rsc_ring_tb.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rsc_ring_tb --Mdir "$out/obj" -o rsc_ring_tb \
  $sources > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

iverilog -g2012 -s rsc_ring_tb -o "$out/rsc_ring_tb.vvp" \
  $sources > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; exit 1; }

status=0
for seed in ${SEEDS:-1 2 3 4 5}; do
  "$out/obj/rsc_ring_tb" +seed=$seed > "$out/seed$seed.log" 2>&1 || true
  grep -E "^(PASS|FAIL)" "$out/seed$seed.log" || echo "FAIL seed $seed, no verdict"
  grep -q "^PASS" "$out/seed$seed.log" || status=1
done

seed=${FOUR_STATE_SEED:-7}
vvp -n "$out/rsc_ring_tb.vvp" +seed=$seed > "$out/four_state.log" 2>&1 || true
printf "four-state: "
grep -E "^(PASS|FAIL)" "$out/four_state.log" || echo "FAIL seed $seed, no verdict"
grep -q "^PASS" "$out/four_state.log" || status=1
exit $status
