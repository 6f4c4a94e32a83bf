// One receive partition: parser, delay line, frame queue, context pipeline, egress and ring node.
// Everything except the reset pipeline, rx_tready and slot_built runs on the output of the root
// clock gate. The gate opens combinationally on a beat or slot transfer, a reset, a ring request
// or any unit with work left, so the edge that transfers a beat is never gated.
module rsc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // receive port
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic [1:0]   rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // payload to the top
  output logic [255:0] pay_tdata,
  output logic [31:0]  pay_tkeep,
  output logic [63:0]  pay_tuser,
  output logic         pay_tvalid,
  input  logic         pay_tready,

  // events to the top
  output logic         evt_link_valid,
  output logic [49:0]  evt_link_data,
  input  logic         evt_link_ready,
  output logic         evt_close_valid,
  output logic [63:0]  evt_close_data,
  input  logic         evt_close_ready,

  // slot supply
  input  logic         slot_valid,
  input  logic [10:0]  slot_data,
  output logic         slot_ready,
  input  logic         slot_built,

  // configuration ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic         gclk;
  logic         gate_enable;
  logic         wake_q;
  logic         reset_stage;
  logic         core_rst_n;
  logic         slot_built_q;
  logic         rx_tready_q;

  // configuration and status
  logic [15:0]  cfg_udp_port;
  logic [15:0]  cfg_sweep;
  logic         req_pending;
  logic         ctx_ready;
  logic         ctx_busy;
  logic         open_batches_nonzero;
  logic [31:0]  cnt_frames;
  logic [31:0]  cnt_eligible;
  logic [31:0]  cnt_joined;
  logic [31:0]  cnt_bad;
  logic         rx_busy;
  logic         egress_busy;

  // delay line
  logic         dl_write;
  logic [255:0] dl_write_data;
  logic         dl_read;
  logic         dl_skip;
  logic [255:0] dl_read_data;
  logic [6:0]   dl_write_ptr;
  logic [6:0]   dl_read_ptr;
  logic         dl_nearly_full;
  logic         dl_empty;

  // frame queue
  logic [5:0]   fq_write_ptr;
  logic [5:0]   fq_read_ptr;
  logic [5:0]   fq_done_ptr;
  logic         fq_complete;
  logic         fq_complete_error;
  logic         fq_moot_op;
  logic [10:0]  fq_moot_op_oldest;
  logic         fq_moot_done;
  logic [10:0]  fq_moot_done_oldest;
  logic         fq_release_error;
  logic [7:0]   fq_release_flow;
  logic [10:0]  fq_release_oldest;
  logic         fq_alloc;
  logic         fq_end_valid;
  logic [4:0]   fq_end_tag;
  logic [6:0]   fq_end_dl_ptr;
  logic [5:0]   fq_end_bytes;
  logic         fq_end_mac_error;
  logic         fq_end_sof_error;
  logic         parse_valid;
  logic [4:0]   parse_tag;
  logic         parse_quic;
  logic [10:0]  parse_ip_last_byte;
  logic         fq_nearly_full;
  logic         fq_empty;
  logic         fq_release;
  logic [5:0]   head_ptr;
  logic         head_decided;
  logic         head_batched;
  logic [10:0]  head_slot;
  logic [10:0]  head_prev;
  logic [10:0]  head_ip_last_byte;
  logic         head_ended;
  logic [6:0]   head_end_dl_ptr;
  logic [5:0]   head_last_beat_bytes;
  logic         head_mac_error;
  logic         head_sof_error;
  logic         tail_close_valid;
  logic [47:0]  tail_close_data;

  // header issue and decisions
  logic         hdr_valid;
  logic         hdr_ready;
  logic [4:0]   hdr_tag;
  logic         hdr_eligible;
  logic [63:0]  hdr_cid;
  logic [127:0] hdr_sample;
  logic [7:0]   hdr_byte0;
  logic [31:0]  hdr_pn;
  logic [10:0]  hdr_seglen;
  logic         hdr_full;
  logic         pend_valid;
  logic [4:0]   pend_tag;
  logic         dec_valid;
  logic [4:0]   dec_tag;
  logic         dec_batched;
  logic [10:0]  dec_slot;
  logic [10:0]  dec_prev;
  logic [7:0]   dec_flow;
  logic [10:0]  dec_oldest;
  logic         dec_close_valid;
  logic [63:0]  dec_close_data;
  logic         err_valid;
  logic         err_ready;
  logic [7:0]   err_flow;
  logic [10:0]  err_oldest;
  logic         err_done;
  logic         opc_valid;
  logic         opc_ready;
  logic [63:0]  opc_data;
  logic [5:0]   opc_fq_ptr;

  // flow install
  logic         inst_valid;
  logic         inst_ready;
  logic [7:0]   inst_flow;
  logic         inst_remove;
  logic [63:0]  inst_cid;
  logic [127:0] inst_key;

  // Core reset pipeline, on the free-running clock
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    core_rst_n <= reset_stage;
  end

  // Internal wake terms pass a flop on the free-running clock, so only the two port
  // handshakes reach the root gate through logic. The gate is clocked well before the mean
  // register arrival, and a port term arrives 40% of the period after it. A registered term
  // can only hold the gate open one cycle longer, or pause the partition for one cycle after
  // a handshake, which loses nothing because every gated register holds its value.
  always_ff @(posedge clk) begin
    wake_q <= !rst_n || !reset_stage || !core_rst_n || rx_busy || !dl_empty || !fq_empty ||
              egress_busy || ctx_busy || open_batches_nonzero;
  end

  // The top offers slots whenever its free list has some, so we count an offered slot only
  // when the slot queue can take it. Otherwise the partition would never sleep.
  assign gate_enable = (rx_tvalid && rx_tready_q) || (slot_valid && slot_ready) || req_pending || wake_q;

  rsc_clock_gate u_root_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_en(test_mode),
    .gclk(gclk)
  );

  // Receive ready and slot_built stay on the free-running clock, so they follow the
  // partition state even while the gate is closed.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_built_q <= 1'b0;
    end else begin
      slot_built_q <= slot_built;
    end
  end

  always_ff @(posedge clk) begin
    rx_tready_q <= rst_n && reset_stage && core_rst_n && ctx_ready && slot_built_q &&
                   !dl_nearly_full && !fq_nearly_full && !hdr_full;
  end

  assign rx_tready = rx_tready_q;

  rsc_rx u_rx (
    .clk(gclk),
    .rst_n(core_rst_n),
    .cfg_udp_port(cfg_udp_port),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tuser(rx_tuser),
    .rx_tlast(rx_tlast),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready_q),
    .dl_write(dl_write),
    .dl_write_data(dl_write_data),
    .dl_write_ptr(dl_write_ptr),
    .fq_write_ptr(fq_write_ptr),
    .fq_alloc(fq_alloc),
    .fq_end_valid(fq_end_valid),
    .fq_end_tag(fq_end_tag),
    .fq_end_dl_ptr(fq_end_dl_ptr),
    .fq_end_bytes(fq_end_bytes),
    .fq_end_mac_error(fq_end_mac_error),
    .fq_end_sof_error(fq_end_sof_error),
    .parse_valid(parse_valid),
    .parse_tag(parse_tag),
    .parse_quic(parse_quic),
    .parse_ip_last_byte(parse_ip_last_byte),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_tag(hdr_tag),
    .hdr_eligible(hdr_eligible),
    .hdr_cid(hdr_cid),
    .hdr_sample(hdr_sample),
    .hdr_byte0(hdr_byte0),
    .hdr_pn(hdr_pn),
    .hdr_seglen(hdr_seglen),
    .hdr_full(hdr_full),
    .pend_valid(pend_valid),
    .pend_tag(pend_tag),
    .cnt_frames(cnt_frames),
    .busy(rx_busy)
  );

  rsc_delay_line u_delay_line (
    .clk(gclk),
    .rst_n(core_rst_n),
    .write(dl_write),
    .write_data(dl_write_data),
    .read(dl_read),
    .skip(dl_skip),
    .read_data(dl_read_data),
    .write_ptr(dl_write_ptr),
    .read_ptr(dl_read_ptr),
    .nearly_full(dl_nearly_full),
    .empty(dl_empty)
  );

  rsc_frame_queue u_frame_queue (
    .clk(gclk),
    .rst_n(core_rst_n),
    .alloc(fq_alloc),
    .write_ptr(fq_write_ptr),
    .end_valid(fq_end_valid),
    .end_tag(fq_end_tag),
    .end_dl_ptr(fq_end_dl_ptr),
    .end_bytes(fq_end_bytes),
    .end_mac_error(fq_end_mac_error),
    .end_sof_error(fq_end_sof_error),
    .parse_valid(parse_valid),
    .parse_tag(parse_tag),
    .parse_quic(parse_quic),
    .parse_ip_last_byte(parse_ip_last_byte),
    .dec_valid(dec_valid),
    .dec_tag(dec_tag),
    .dec_batched(dec_batched),
    .dec_slot(dec_slot),
    .dec_prev(dec_prev),
    .dec_flow(dec_flow),
    .dec_oldest(dec_oldest),
    .dec_close_valid(dec_close_valid),
    .dec_close_data(dec_close_data),
    .head_ptr(head_ptr),
    .head_decided(head_decided),
    .head_batched(head_batched),
    .head_slot(head_slot),
    .head_prev(head_prev),
    .head_ip_last_byte(head_ip_last_byte),
    .head_ended(head_ended),
    .head_end_dl_ptr(head_end_dl_ptr),
    .head_last_beat_bytes(head_last_beat_bytes),
    .head_mac_error(head_mac_error),
    .head_sof_error(head_sof_error),
    .complete_entry(fq_complete),
    .complete_error(fq_complete_error),
    .done_ptr(fq_done_ptr),
    .tail_close_valid(tail_close_valid),
    .tail_close_data(tail_close_data),
    .moot_op(fq_moot_op),
    .moot_op_oldest(fq_moot_op_oldest),
    .moot_done(fq_moot_done),
    .moot_done_oldest(fq_moot_done_oldest),
    .release_entry(fq_release),
    .read_ptr(fq_read_ptr),
    .release_error(fq_release_error),
    .release_flow(fq_release_flow),
    .release_oldest(fq_release_oldest),
    .nearly_full(fq_nearly_full),
    .empty(fq_empty)
  );

  rsc_egress u_egress (
    .clk(gclk),
    .rst_n(core_rst_n),
    .fq_write_ptr(fq_write_ptr),
    .fq_done_ptr(fq_done_ptr),
    .fq_read_ptr(fq_read_ptr),
    .head_ptr(head_ptr),
    .head_decided(head_decided),
    .head_batched(head_batched),
    .head_slot(head_slot),
    .head_prev(head_prev),
    .head_ip_last_byte(head_ip_last_byte),
    .head_ended(head_ended),
    .head_end_dl_ptr(head_end_dl_ptr),
    .head_last_beat_bytes(head_last_beat_bytes),
    .head_mac_error(head_mac_error),
    .head_sof_error(head_sof_error),
    .fq_complete(fq_complete),
    .fq_complete_error(fq_complete_error),
    .tail_close_valid(tail_close_valid),
    .tail_close_data(tail_close_data),
    .fq_moot_op(fq_moot_op),
    .fq_moot_op_oldest(fq_moot_op_oldest),
    .fq_moot_done(fq_moot_done),
    .fq_moot_done_oldest(fq_moot_done_oldest),
    .fq_release(fq_release),
    .release_error(fq_release_error),
    .release_flow(fq_release_flow),
    .release_oldest(fq_release_oldest),
    .dl_write_ptr(dl_write_ptr),
    .dl_read_ptr(dl_read_ptr),
    .dl_read(dl_read),
    .dl_skip(dl_skip),
    .dl_read_data(dl_read_data),
    .pay_tdata(pay_tdata),
    .pay_tkeep(pay_tkeep),
    .pay_tuser(pay_tuser),
    .pay_tvalid(pay_tvalid),
    .pay_tready(pay_tready),
    .evt_close_valid(evt_close_valid),
    .evt_close_data(evt_close_data),
    .evt_close_ready(evt_close_ready),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_flow(err_flow),
    .err_oldest(err_oldest),
    .err_done(err_done),
    .opc_valid(opc_valid),
    .opc_ready(opc_ready),
    .opc_data(opc_data),
    .opc_fq_ptr(opc_fq_ptr),
    .cnt_bad(cnt_bad),
    .busy(egress_busy)
  );

  rsc_ctx u_ctx (
    .clk(gclk),
    .rst_n(core_rst_n),
    .test_en(test_mode),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_tag(hdr_tag),
    .hdr_eligible(hdr_eligible),
    .hdr_cid(hdr_cid),
    .hdr_sample(hdr_sample),
    .hdr_byte0(hdr_byte0),
    .hdr_pn(hdr_pn),
    .hdr_seglen(hdr_seglen),
    .dec_valid(dec_valid),
    .dec_tag(dec_tag),
    .dec_batched(dec_batched),
    .dec_slot(dec_slot),
    .dec_prev(dec_prev),
    .dec_flow(dec_flow),
    .dec_oldest(dec_oldest),
    .dec_close_valid(dec_close_valid),
    .dec_close_data(dec_close_data),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_flow(err_flow),
    .err_oldest(err_oldest),
    .err_done(err_done),
    .opc_valid(opc_valid),
    .opc_ready(opc_ready),
    .opc_data(opc_data),
    .opc_fq_ptr(opc_fq_ptr),
    .fq_wr_ptr(fq_write_ptr),
    .fq_rd_ptr(fq_read_ptr),
    .pend_valid(pend_valid),
    .pend_tag(pend_tag),
    .inst_valid(inst_valid),
    .inst_ready(inst_ready),
    .inst_flow(inst_flow),
    .inst_remove(inst_remove),
    .inst_cid(inst_cid),
    .inst_key(inst_key),
    .cfg_sweep(cfg_sweep),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_ready(slot_ready),
    .evt_link_valid(evt_link_valid),
    .evt_link_data(evt_link_data),
    .evt_link_ready(evt_link_ready),
    .ready(ctx_ready),
    .busy(ctx_busy),
    .open_batches_nonzero(open_batches_nonzero),
    .cnt_eligible(cnt_eligible),
    .cnt_joined(cnt_joined)
  );

  rsc_port_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk_free(clk),
    .clk(gclk),
    .rst_n(core_rst_n),
    .core_ready(ctx_ready && slot_built_q),
    .req_pending(req_pending),
    .cfg_udp_port(cfg_udp_port),
    .cfg_sweep(cfg_sweep),
    .inst_valid(inst_valid),
    .inst_ready(inst_ready),
    .inst_flow(inst_flow),
    .inst_remove(inst_remove),
    .inst_cid(inst_cid),
    .inst_key(inst_key),
    .cnt_frames(cnt_frames),
    .cnt_eligible(cnt_eligible),
    .cnt_joined(cnt_joined),
    .cnt_bad(cnt_bad)
  );

  // Scan chains are stitched at synthesis.
  assign scan_out = 5'd0;

endmodule
