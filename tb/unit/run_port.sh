#!/bin/sh
# Unit runs of one partition. Usage: tb/unit/run_port.sh [real|standin] [plusargs...]
# "real" builds the context pipeline from rtl/port, "standin" a local context model kept in build/port.
set -e
cd "$(dirname "$0")/../.."
ctx=${1:-real}
[ $# -gt 0 ] && shift
out=${OUT:-build/port}/sim_$ctx
mkdir -p $out

# the kit's clock gate model, read in place
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

defines=""
if [ "$ctx" = real ]; then
  ctx_files="rtl/port/rsc_ctx*.sv rtl/port/rsc_mask.sv rtl/port/rsc_aes_*.sv"
else
  ctx_files="build/port/rsc_ctx_standin.sv"
  defines="+define+STANDIN_CTX"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $defines \
  --top-module rsc_port_tb -Mdir $out -o rsc_port_tb \
  rtl/rsc_pkg.sv rtl/lib/rsc_fifo.sv rtl/lib/rsc_clock_gate.sv rtl/lib/rsc_sync.sv rtl/lib/rsc_req_ack.sv \
  rtl/lib/rsc_sram_2p_64x64.sv rtl/lib/rsc_sram_256x64.sv models/fakeregfile_64x64.sv models/fakeram_256x64.sv \
  $icg_model $ctx_files rtl/port/rsc_port_ring.sv \
  rtl/port/rsc_parser.sv rtl/port/rsc_rx.sv rtl/port/rsc_delay_line.sv rtl/port/rsc_frame_queue.sv \
  rtl/port/rsc_egress.sv rtl/port/rsc_port.sv tb/unit/rsc_port_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

$out/rsc_port_tb "$@" | tee $out/run.log
grep -q "^PASS" $out/run.log
