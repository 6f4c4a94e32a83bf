// Unit testbench of one partition with simple stand-ins for the top
`timescale 1ns / 1ps

module rsc_port_tb;
  import rsc_pkg::*;

  localparam int MAX_FRAMES = 8192;
  localparam logic [7:0] SHORT = 8'h43;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic [1:0]   rx_tuser = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [255:0] pay_tdata;
  logic [31:0]  pay_tkeep;
  logic [63:0]  pay_tuser;
  logic         pay_tvalid;
  logic         pay_tready = 1'b1;
  logic         evt_link_valid;
  logic [49:0]  evt_link_data;
  logic         evt_close_valid;
  logic [63:0]  evt_close_data;
  logic         evt_close_ready = 1'b1;
  logic         slot_valid = 1'b0;
  logic [10:0]  slot_data = '0;
  logic         slot_ready;
  logic         slot_built = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [4:0]   scan_out;

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  rsc_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tuser(rx_tuser),
    .rx_tlast(rx_tlast),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .pay_tdata(pay_tdata),
    .pay_tkeep(pay_tkeep),
    .pay_tuser(pay_tuser),
    .pay_tvalid(pay_tvalid),
    .pay_tready(pay_tready),
    .evt_link_valid(evt_link_valid),
    .evt_link_data(evt_link_data),
    .evt_link_ready(1'b1),
    .evt_close_valid(evt_close_valid),
    .evt_close_data(evt_close_data),
    .evt_close_ready(evt_close_ready),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_ready(slot_ready),
    .slot_built(slot_built),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // slot source, counting up or handing out the slots a test queues
  bit          slot_manual = 1'b0;
  logic [10:0] slot_give [$];

  always @(posedge clk) begin
    if (slot_manual) begin
      if (slot_valid && slot_ready) begin
        void'(slot_give.pop_front());
      end
      slot_valid <= (slot_give.size() != 0);
      slot_data <= (slot_give.size() != 0) ? slot_give[0] : 11'd0;
    end else begin
      slot_valid <= 1'b1;
      if (slot_valid && slot_ready) begin
        slot_data <= slot_data + 11'd1;
      end
    end
  end

  // frame records
  logic [7:0]   store [$];
  int           f_start [MAX_FRAMES];
  int           f_length [MAX_FRAMES];
  bit           f_mac [MAX_FRAMES];
  bit           f_sof [MAX_FRAMES];
  bit           f_quic [MAX_FRAMES];
  bit           f_eligible [MAX_FRAMES];
  int           f_ip_length [MAX_FRAMES];
  int           f_quic_start [MAX_FRAMES];
  logic [63:0]  f_cid [MAX_FRAMES];
  logic [31:0]  f_pn [MAX_FRAMES];
  logic [7:0]   f_byte0 [MAX_FRAMES];
  logic [127:0] f_sample [MAX_FRAMES];
  logic [10:0]  f_seglen [MAX_FRAMES];
  int           frame_count = 0;

  // beats to drive
  logic [255:0] q_data [$];
  logic [31:0]  q_keep [$];
  logic [1:0]   q_user [$];
  logic         q_last [$];

  // expectations since the last reset
  int           exp_frames [$];
  int           exp_headers [$];
  int           ordinal_of [MAX_FRAMES];
  int           allocated = 0;
  int           queued_frames = 0;
  int           errors = 0;
  bit           valid_gaps = 1'b0;
  int           rx_beat_limit = -1;
  bit           ready_random = 1'b0;
  bit           batch_mode;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // Frame builder. l3 is 0 (no IP), 4 or 6; quic_length is the UDP payload length;
  // delta lengthens or shortens the frame against its IP length.
  function automatic int build(input int l3, input bit vlan, input int proto, input int dport,
                               input logic [7:0] byte0, input int quic_length, input int delta,
                               input bit mac, input int sof_beat);
    int f;
    int start;
    int offset;
    int ip_length;
    int udp_length;
    int frame_ip;
    int total;
    int u;
    logic [7:0] bytes [$];
    f = frame_count;
    frame_count++;
    udp_length = quic_length + 8;
    for (int i = 0; i < 12; i++) begin
      bytes.push_back(8'(8'h10 + i));
    end
    if (vlan) begin
      bytes.push_back(8'h81);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'h05);
    end
    offset = vlan ? 18 : 14;
    if (l3 == 4) begin
      ip_length = 20 + udp_length;
      frame_ip = offset + ip_length;
      bytes.push_back(8'h08);
      bytes.push_back(8'h00);
      bytes.push_back(8'h45);
      bytes.push_back(8'h00);
      bytes.push_back(8'(ip_length >> 8));
      bytes.push_back(8'(ip_length));
      bytes.push_back(8'h12);
      bytes.push_back(8'h34);
      bytes.push_back(8'h40);
      bytes.push_back(8'h00);
      bytes.push_back(8'h40);
      bytes.push_back(8'(proto));
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      for (int i = 0; i < 8; i++) begin
        bytes.push_back(8'(8'hc0 + i));
      end
    end else if (l3 == 6) begin
      ip_length = udp_length;
      frame_ip = offset + 40 + ip_length;
      bytes.push_back(8'h86);
      bytes.push_back(8'hdd);
      bytes.push_back(8'h60);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'(ip_length >> 8));
      bytes.push_back(8'(ip_length));
      bytes.push_back(8'(proto));
      bytes.push_back(8'h40);
      for (int i = 0; i < 32; i++) begin
        bytes.push_back(8'(8'h20 + i));
      end
    end else begin
      frame_ip = offset + 2 + quic_length;
      bytes.push_back(8'h88);
      bytes.push_back(8'hb5);
    end
    if (l3 != 0) begin
      bytes.push_back(8'h30);
      bytes.push_back(8'h39);
      bytes.push_back(8'(dport >> 8));
      bytes.push_back(8'(dport));
      bytes.push_back(8'(udp_length >> 8));
      bytes.push_back(8'(udp_length));
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
    end
    u = bytes.size();
    bytes.push_back(byte0);
    while (bytes.size() < frame_ip + delta) begin
      bytes.push_back(8'($urandom));
    end
    total = frame_ip + delta;
    if (total < 1) begin
      total = 1;
    end
    while (bytes.size() > total) begin
      void'(bytes.pop_back());
    end
    start = store.size();
    foreach (bytes[i]) begin
      store.push_back(bytes[i]);
    end
    f_start[f] = start;
    f_length[f] = total;
    f_mac[f] = mac;
    f_sof[f] = (sof_beat > 0) && (sof_beat < (total + 31) / 32);
    f_ip_length[f] = frame_ip;
    f_quic[f] = (l3 != 0) && (proto == 17) && (dport == 443) && (total > u) && (byte0[7:6] == 2'b01);
    f_eligible[f] = f_quic[f] && (frame_ip >= 256) && (frame_ip <= 2048) && (udp_length >= 29) && (total >= u + 29);
    for (int i = 0; i < 8; i++) begin
      f_cid[f][8*i +: 8] = (u + 1 + i < total) ? bytes[u + 1 + i] : 8'd0;
    end
    for (int i = 0; i < 4; i++) begin
      f_pn[f][8*i +: 8] = (u + 9 + i < total) ? bytes[u + 9 + i] : 8'd0;
    end
    for (int i = 0; i < 16; i++) begin
      f_sample[f][8*i +: 8] = (u + 13 + i < total) ? bytes[u + 13 + i] : 8'd0;
    end
    f_byte0[f] = byte0;
    f_seglen[f] = 11'(udp_length - 8);
    f_quic_start[f] = u;
    return f;
  endfunction

  // queue a frame's beats for the driver
  task automatic queue_frame(input int f, input int sof_beat, input bit expect_it);
    int beats;
    beats = (f_length[f] + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      logic [255:0] data;
      logic [31:0] keep;
      data = '0;
      keep = '0;
      for (int i = 0; i < 32; i++) begin
        if (32 * b + i < f_length[f]) begin
          data[8*i +: 8] = store[f_start[f] + 32 * b + i];
          keep[i] = 1'b1;
        end
      end
      q_data.push_back(data);
      q_keep.push_back(keep);
      q_user.push_back({(b == 0) || (b == sof_beat), (b == beats - 1) && f_mac[f]});
      q_last.push_back(b == beats - 1);
    end
    if (expect_it) begin
      queued_frames++;
      exp_frames.push_back(f);
      if (f_quic[f]) begin
        exp_headers.push_back(f);
      end
    end
  endtask

  task automatic send(input int l3, input bit vlan, input int proto, input int dport, input logic [7:0] byte0,
                      input int quic_length, input int delta, input bit mac, input int sof_beat);
    int f;
    f = build(l3, vlan, proto, dport, byte0, quic_length, delta, mac, sof_beat);
    queue_frame(f, sof_beat, 1'b1);
  endtask

  // driver
  int accepted_beats = 0;
  int stall_cycles = 0;
  bit measure = 1'b0;

  always @(posedge clk) begin
    bit take;
    take = rx_tvalid && rx_tready;
    if (take) begin
      void'(q_data.pop_front());
      void'(q_keep.pop_front());
      void'(q_user.pop_front());
      void'(q_last.pop_front());
      accepted_beats++;
    end
    if (measure && rx_tvalid && !rx_tready) begin
      stall_cycles++;
    end
    if ((q_data.size() != 0) && ((rx_beat_limit < 0) || (accepted_beats < rx_beat_limit)) &&
        !(valid_gaps && ($urandom % 4 == 0))) begin
      rx_tvalid <= 1'b1;
      rx_tdata <= q_data[0];
      rx_tkeep <= q_keep[0];
      rx_tuser <= q_user[0];
      rx_tlast <= q_last[0];
    end else begin
      rx_tvalid <= 1'b0;
    end
    if (ready_random) begin
      pay_tready <= ($urandom % 3 != 0);
      evt_close_ready <= ($urandom % 4 != 0);
    end
  end

  // no beat is accepted while the core is in reset
  always @(posedge clk) begin
    if (rx_tready && !dut.core_rst_n) begin
      fail("rx_tready high in reset");
    end
  end

  // decisions seen by the frame queue
  logic         d_batched [32];
  logic [10:0]  d_slot [32];
  logic [10:0]  d_prev [32];
  logic [7:0]   d_flow [32];
  logic [10:0]  d_oldest [32];
  logic         d_close [32];
  logic [63:0]  d_close_data [32];

  always @(posedge clk) begin
    if (dut.dec_valid) begin
      d_batched[dut.dec_tag] = dut.dec_batched;
      d_slot[dut.dec_tag] = dut.dec_slot;
      d_prev[dut.dec_tag] = dut.dec_prev;
      d_flow[dut.dec_tag] = dut.dec_flow;
      d_oldest[dut.dec_tag] = dut.dec_oldest;
      d_close[dut.dec_tag] = dut.dec_close_valid;
      d_close_data[dut.dec_tag] = dut.dec_close_data;
    end
  end

  always @(posedge clk) begin
    if (dut.fq_alloc && dut.core_rst_n) begin
      allocated++;
    end
  end

  // header check
  always @(posedge clk) begin
    if (dut.core_rst_n && dut.hdr_valid && dut.hdr_ready) begin
      if (exp_headers.size() == 0) begin
        fail("unexpected header");
      end else begin
        int f;
        f = exp_headers.pop_front();
        if (dut.hdr_eligible !== f_eligible[f]) begin
          fail($sformatf("frame %0d eligible %0b expected %0b", f, dut.hdr_eligible, f_eligible[f]));
        end
        if (dut.hdr_cid !== f_cid[f]) begin
          fail($sformatf("frame %0d cid %h expected %h", f, dut.hdr_cid, f_cid[f]));
        end
        if (dut.hdr_pn !== f_pn[f]) begin
          fail($sformatf("frame %0d pn %h expected %h", f, dut.hdr_pn, f_pn[f]));
        end
        if (dut.hdr_byte0 !== f_byte0[f]) begin
          fail($sformatf("frame %0d byte0", f));
        end
        if (dut.hdr_sample !== f_sample[f]) begin
          fail($sformatf("frame %0d sample %h expected %h", f, dut.hdr_sample, f_sample[f]));
        end
        if (f_eligible[f] && (dut.hdr_seglen !== f_seglen[f])) begin
          fail($sformatf("frame %0d seglen", f));
        end
      end
    end
  end

  // payload check
  bit bad_batch [2048];
  int closes_seen = 0;
  int op_closes_seen = 0;
  int err_closes_seen = 0;
  int batched_frames = 0;
  int cut_frames = 0;
  int out_ordinal = 0;
  int out_beat = 0;
  int out_beats_total = 0;
  int bad_expected = 0;
  int frames_done = 0;
  int first_out_cycle = 0;
  int last_out_cycle = 0;
  int cycle = 0;
  int exp_err_flow [$];
  int exp_err_oldest [$];
  int exp_close_seq [$];
  logic [63:0] exp_close_data [$];
  int last_close_seq = 0;
  bit last_close_op = 1'b0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    if (dut.core_rst_n && pay_tvalid && pay_tready) begin
      if (exp_frames.size() == 0) begin
        fail("unexpected payload beat");
      end else begin
        int f;
        int tag;
        int beats;
        int sent;
        int length_beats;
        bit batched;
        bit last;
        bit bad;
        int bytes;
        logic [63:0] desc;
        logic [255:0] data;
        f = exp_frames[0];
        tag = out_ordinal % 32;
        batched = d_batched[tag] && f_quic[f];
        beats = (f_length[f] + 31) / 32;
        length_beats = (f_ip_length[f] + 31) / 32;
        sent = batched && (length_beats < beats) ? length_beats : beats;
        last = (out_beat == sent - 1);
        bytes = (out_beat == beats - 1) ? f_length[f] - 32 * (beats - 1) : 32;
        if (batched) begin
          bad = last && ((f_length[f] != f_ip_length[f]) || f_mac[f] || f_sof[f]);
        end else begin
          bad = last && (f_mac[f] || f_sof[f]);
        end
        desc = '0;
        desc[D_VALID] = 1'b1;
        desc[D_FIRST] = (out_beat == 0);
        desc[D_LAST] = last;
        desc[D_PASS] = !batched;
        desc[D_BAD] = bad;
        desc[D_BYTES +: 6] = 6'(bytes);
        desc[D_BEAT +: 9] = 9'(out_beat);
        desc[D_SLOT +: 11] = batched ? d_slot[tag] : 11'd0;
        desc[D_PREV +: 11] = (batched && (out_beat == 0)) ? d_prev[tag] : 11'd0;
        desc[D_SEQ +: 14] = (out_beat == 0) ? 14'(out_ordinal) : 14'd0;
        data = '0;
        for (int i = 0; i < 32; i++) begin
          if (i < bytes) begin
            data[8*i +: 8] = store[f_start[f] + 32 * out_beat + i];
          end
        end
        if (pay_tuser !== desc) begin
          fail($sformatf("frame %0d beat %0d desc %h expected %h", f, out_beat, pay_tuser, desc));
        end
        if (pay_tkeep !== 32'((64'd1 << bytes) - 1)) begin
          fail($sformatf("frame %0d beat %0d keep %h", f, out_beat, pay_tkeep));
        end
        for (int i = 0; i < 32; i++) begin
          if ((i < bytes) && (pay_tdata[8*i +: 8] !== data[8*i +: 8])) begin
            fail($sformatf("frame %0d beat %0d byte %0d", f, out_beat, i));
            break;
          end
        end
        if (out_beats_total == 0) begin
          first_out_cycle = cycle;
        end
        last_out_cycle = cycle;
        out_beats_total++;
        out_beat++;
        if (last) begin
          if (batched) begin
            batched_frames++;
          end
          if (sent < beats) begin
            cut_frames++;
          end
          if (bad) begin
            bad_expected++;
          end
          if (batched && bad) begin
            bad_batch[d_oldest[tag]] = 1'b1;
          end
          if (batched && bad && !d_close[tag]) begin
            exp_err_flow.push_back(d_flow[tag]);
            exp_err_oldest.push_back(d_oldest[tag]);
          end
          if (d_close[tag] && f_quic[f]) begin
            exp_close_seq.push_back(out_ordinal + 1);
            exp_close_data.push_back(d_close_data[tag]);
          end
          void'(exp_frames.pop_front());
          out_ordinal++;
          out_beat = 0;
          frames_done++;
        end
      end
    end
  end

  // error closes, taken by the context pipeline or withdrawn by egress once a close has made them moot
  // Egress keeps up to four outstanding and need not issue them in the order they were raised,
  // so each one is matched by flow and oldest slot. A withdrawal is seen in the egress table.
  int   withdrawn_err_closes = 0;
  int   err_outstanding_peak = 0;

  function automatic bit take_expected_error(input int flow, input int oldest);
    foreach (exp_err_flow[i]) begin
      if ((exp_err_flow[i] == flow) && (exp_err_oldest[i] == oldest)) begin
        exp_err_flow.delete(i);
        exp_err_oldest.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (dut.core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        if (dut.u_egress.err_moot[i]) begin
          withdrawn_err_closes++;
          if (exp_err_flow.size() == 0) begin
            fail("unexpected error close withdrawn");
          end else if (!take_expected_error(int'(dut.u_egress.err_flow_table[i]), int'(dut.u_egress.err_oldest_table[i]))) begin
            fail("withdrawn error close fields");
          end
        end
      end
      if ($countones(dut.u_egress.err_live) > err_outstanding_peak) begin
        err_outstanding_peak = $countones(dut.u_egress.err_live);
      end
    end
  end

  always @(posedge clk) begin
    if (dut.core_rst_n && dut.err_valid && dut.err_ready) begin
      if (exp_err_flow.size() == 0) begin
        fail("unexpected error close");
      end else begin
        err_closes_seen++;
        if (!take_expected_error(int'(dut.err_flow), int'(dut.err_oldest))) begin
          fail("error close fields");
        end
      end
    end
  end

  // op closes issued by the stand-in, by absolute frame position
  int op_seq_expected [$];

  always @(posedge clk) begin
    if (dut.core_rst_n && dut.opc_valid && dut.opc_ready) begin
      int position;
      position = allocated - ((allocated - int'(dut.opc_fq_ptr)) % 64);
      op_seq_expected.push_back(position);
    end
  end

  // close events
  bit reuse_slots = 1'b0;
  int error_reason_closes = 0;
  int decisions = 0;

  always @(posedge clk) begin
    if (dut.dec_valid) begin
      decisions++;
    end
  end

  // An error close may only close a batch that holds a bad frame. Opening a batch on a slot
  // starts it clean.
  always @(posedge clk) begin
    if (dut.core_rst_n && dut.dec_valid && dut.dec_batched && (dut.dec_slot == dut.dec_oldest)) begin
      bad_batch[dut.dec_oldest] = 1'b0;
    end
    if (dut.core_rst_n && evt_close_valid && evt_close_ready && (evt_close_data[C_REASON +: 3] == REASON_ERROR) &&
        !bad_batch[evt_close_data[C_OLDEST +: 11]]) begin
      fail($sformatf("error close of the batch with oldest slot %0d, which holds no bad frame", evt_close_data[C_OLDEST +: 11]));
    end
  end

  // The host stand-in of the reuse test releases every batch at once, and its batches hold one slot.
  always @(posedge clk) begin
    if (dut.core_rst_n && evt_close_valid && evt_close_ready) begin
      if (evt_close_data[C_REASON +: 3] == REASON_ERROR) begin
        error_reason_closes++;
      end
      if (reuse_slots) begin
        slot_give.push_back(evt_close_data[C_OLDEST +: 11]);
      end
    end
  end

  always @(posedge clk) begin
    if (dut.core_rst_n && evt_close_valid && evt_close_ready) begin
      int seq;
      bit is_op;
      closes_seen++;
      seq = int'(evt_close_data[63:50]);
      is_op = (evt_close_data[49:47] == REASON_AGED) || (evt_close_data[49:47] == REASON_INSTALL) ||
              (evt_close_data[49:47] == REASON_ERROR);
      if (evt_close_data[1:0] != 2'd0) begin
        fail("close port field");
      end
      if (is_op) begin
        op_closes_seen++;
        if (op_seq_expected.size() == 0) begin
          fail("op close without op");
        end else begin
          int position;
          position = op_seq_expected.pop_front();
          if (seq != position % 16384) begin
            fail($sformatf("op close seq %0d expected %0d", seq, position));
          end
          if (frames_done < position) begin
            fail("op close before its frames");
          end
        end
      end else begin
        if (exp_close_seq.size() == 0) begin
          fail("unexpected frame close");
        end else begin
          int expected;
          logic [63:0] word;
          expected = exp_close_seq.pop_front();
          word = exp_close_data.pop_front();
          if (seq != expected) begin
            fail($sformatf("frame close seq %0d expected %0d", seq, expected));
          end
          if (evt_close_data[49:2] !== word[49:2]) begin
            fail("frame close data");
          end
        end
      end
      if ((seq < last_close_seq) || ((seq == last_close_seq) && last_close_op && !is_op)) begin
        fail("close order");
      end
      last_close_seq = seq;
      last_close_op = is_op;
    end
  end

`ifndef STANDIN_CTX
  int header_issues = 0;

  always @(posedge clk) begin
    if (dut.u_ctx.u_issue.header_go) begin
      header_issues++;
    end
  end
`endif

  // configuration ring, one request at a time
  // A request left unanswered for 1000 ring cycles returns an all-zero response.
  task automatic ring_request(input bit write, input logic [9:0] addr, input logic [31:0] data,
                              output logic [47:0] response, output int latency);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {KIND_REQUEST, write, 3'd0, addr, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    latency = 0;
    while (!ring_out_valid && (latency < 1000)) begin
      @(posedge ring_clk);
      latency++;
    end
    response = ring_out_valid ? ring_out_data : '0;
    @(negedge ring_clk);
  endtask

  task automatic ring_access(input bit write, input logic [9:0] addr, input logic [31:0] data, output logic [31:0] read_data);
    logic [47:0] response;
    int latency;
    ring_request(write, addr, data, response, latency);
    if (response[R_KIND +: 2] != KIND_RESPONSE) begin
      fail($sformatf("ring access to %h answered %h", addr, response));
    end
    read_data = response[31:0];
  endtask

  function automatic logic [7:0] flow_of(input logic [63:0] cid);
    logic [7:0] index;
    index = 8'd0;
    for (int i = 0; i < 8; i++) begin
      index = index ^ 8'((cid[8*i +: 8] << i) | (cid[8*i +: 8] >> (8 - i)));
    end
    return index;
  endfunction

  task automatic stage_flow(input logic [63:0] cid, input logic [127:0] key);
    logic [31:0] unused;
    ring_access(1'b1, P_INST_CID0, cid[31:0], unused);
    ring_access(1'b1, P_INST_CID1, cid[63:32], unused);
    ring_access(1'b1, P_INST_KEY0, key[31:0], unused);
    ring_access(1'b1, P_INST_KEY1, key[63:32], unused);
    ring_access(1'b1, P_INST_KEY2, key[95:64], unused);
    ring_access(1'b1, P_INST_KEY3, key[127:96], unused);
  endtask

  task automatic install_flow(input logic [63:0] cid, input logic [127:0] key);
    logic [31:0] unused;
    stage_flow(cid, key);
    ring_access(1'b1, P_INSTALL, {23'd0, 1'b0, flow_of(cid)}, unused);
  endtask

  function automatic bit flow_installed(input logic [63:0] cid);
    return dut.u_ctx.u_state_ram.u_ram.mem[flow_of(cid)][S_VALID] &&
           (dut.u_ctx.u_cid_ram.u_ram.mem[flow_of(cid)] == cid);
  endfunction

  task automatic send_flow(input int l3, input bit vlan, input int quic_length, input int delta, input bit mac,
                           input logic [63:0] cid);
    int f;
    f = build(l3, vlan, 17, 443, SHORT, quic_length, delta, mac, 0);
    for (int i = 0; i < 8; i++) begin
      if (f_quic_start[f] + 1 + i < f_length[f]) begin
        store[f_start[f] + f_quic_start[f] + 1 + i] = cid[8*i +: 8];
      end
    end
    f_cid[f] = cid;
    queue_frame(f, 0, 1'b1);
  endtask

  // helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int n;
    n = 0;
    while (((q_data.size() != 0) || (exp_frames.size() != 0)) && (n < limit)) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit) begin
      fail($sformatf("not drained: %0d beats to send, %0d frames expected", q_data.size(), exp_frames.size()));
    end
    wait_cycles(80);
    if ((exp_headers.size() != 0) || (exp_close_seq.size() != 0) || (exp_err_flow.size() != 0) || (op_seq_expected.size() != 0)) begin
      fail($sformatf("left over: %0d headers, %0d closes, %0d error closes, %0d op closes", exp_headers.size(), exp_close_seq.size(), exp_err_flow.size(), op_seq_expected.size()));
    end
  endtask

  task automatic do_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    exp_frames.delete();
    exp_headers.delete();
    exp_err_flow.delete();
    exp_err_oldest.delete();
    exp_close_seq.delete();
    exp_close_data.delete();
    op_seq_expected.delete();
    allocated = 0;
    queued_frames = 0;
    out_ordinal = 0;
    out_beat = 0;
    frames_done = 0;
    bad_expected = 0;
    last_close_seq = 0;
    last_close_op = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic check_counters(input string step);
    if (dut.cnt_bad != 32'(bad_expected)) begin
      fail($sformatf("%s: BAD counter %0d expected %0d", step, dut.cnt_bad, bad_expected));
    end
    if (dut.cnt_frames != 32'(queued_frames)) begin
      fail($sformatf("%s: FRAMES counter %0d expected %0d", step, dut.cnt_frames, queued_frames));
    end
  endtask

  // tests

  initial begin
    int f;
    int first_cycle;
    int rx_low;
    batch_mode = $test$plusargs("batch");
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait (rx_tready === 1'b1);
    $display("rx_tready high %0d cycles after reset", cycle);

    // beats before the first start of frame are dropped
    q_data.push_back({8{32'hdeadbeef}});
    q_keep.push_back('1);
    q_user.push_back(2'b00);
    q_last.push_back(1'b0);
    q_data.push_back({8{32'hdeadbeef}});
    q_keep.push_back('1);
    q_user.push_back(2'b00);
    q_last.push_back(1'b1);

    // non-QUIC frames
    send(0, 0, 0, 0, 8'h00, 100, 0, 0, 0);
    send(4, 0, 6, 443, SHORT, 300, 0, 0, 0);
    send(4, 1, 17, 80, SHORT, 500, 0, 0, 0);
    send(6, 0, 17, 444, SHORT, 90, 0, 0, 0);
    send(4, 0, 17, 443, 8'hc3, 400, 0, 0, 0);
    send(0, 1, 0, 0, 8'h00, 10, 0, 0, 0);
    wait_drained(2000);
    check_counters("non-QUIC");
    $display("non-QUIC frames: %0d errors", errors);

    // QUIC frames, four header offsets, eligible and not
    send(4, 0, 17, 443, SHORT, 320, 0, 0, 0);
    send(4, 1, 17, 443, SHORT, 320, 0, 0, 0);
    send(6, 0, 17, 443, SHORT, 320, 0, 0, 0);
    send(6, 1, 17, 443, SHORT, 320, 0, 0, 0);
    send(4, 0, 17, 443, SHORT, 60, 0, 0, 0);
    send(6, 1, 17, 443, SHORT, 2100, 0, 0, 0);
    send(6, 1, 17, 443, SHORT, 1900, 0, 0, 0);
    send(4, 0, 17, 443, SHORT, 20, 0, 0, 0);
    wait_drained(4000);
    check_counters("QUIC");
    $display("QUIC frames: %0d errors", errors);

    // jumbo passing frame, 282 beats
    send(4, 0, 17, 443, SHORT, 8982, 0, 0, 0);
    send(4, 0, 17, 80, SHORT, 8982, 0, 0, 0);
    send(4, 0, 17, 443, SHORT, 320, 0, 0, 0);
    wait_drained(4000);
    check_counters("jumbo");
    $display("jumbo frames: %0d errors", errors);

    // MAC error, start of frame inside a frame, short and truncated frames
    send(4, 0, 17, 443, SHORT, 320, 0, 1, 0);
    send(4, 0, 17, 80, SHORT, 200, 0, 1, 0);
    send(4, 0, 17, 80, SHORT, 200, 0, 0, 3);
    send(4, 0, 17, 443, SHORT, 320, 0, 0, 4);
    send(0, 0, 0, 0, 8'h00, 4, 0, 0, 0);
    send(4, 0, 17, 443, SHORT, 320, -300, 0, 0);
    send(6, 1, 17, 443, SHORT, 320, -310, 0, 0);
    send(6, 1, 17, 443, SHORT, 320, -335, 0, 0);
    send(4, 0, 17, 443, SHORT, 320, -280, 0, 0);
    send(4, 0, 17, 443, SHORT, 320, -100, 0, 0);
    send(4, 0, 17, 443, SHORT, 320, 40, 0, 0);
    send(4, 0, 17, 443, SHORT, 320, 5, 0, 0);
    send(4, 0, 17, 443, SHORT, 320, 3000, 0, 0);
    send(4, 1, 17, 443, SHORT, 320, -1, 0, 0);
    for (int v = 0; v < 4; v++) begin
      int l3;
      int top;
      l3 = (v >= 2) ? 6 : 4;
      top = (v == 0) ? 42 : (v == 1) ? 46 : (v == 2) ? 62 : 66;
      send(l3, v % 2, 17, 443, SHORT, 400, top + 28 - (((v % 2) ? 18 : 14) + ((l3 == 6) ? 48 : 28) + 400), 0, 0);
      send(l3, v % 2, 17, 443, SHORT, 400, top + 29 - (((v % 2) ? 18 : 14) + ((l3 == 6) ? 48 : 28) + 400), 0, 0);
    end
    wait_drained(4000);
    check_counters("bad and short");
    $display("bad and short frames: %0d errors", errors);

`ifndef STANDIN_CTX
    // installed flows: eligible packets open batches, close them by mismatch, and the
    // sweeper ages the rest out
    begin
      logic [31:0] unused;
      logic [63:0] cids [4];
      ring_access(1'b1, P_SWEEP, 32'd1, unused);
      for (int i = 0; i < 4; i++) begin
        cids[i] = {$urandom, $urandom};
        install_flow(cids[i], {$urandom, $urandom, $urandom, $urandom});
      end
      for (int i = 0; i < 80; i++) begin
        case (i % 5)
          0: send_flow(4, 0, 320, 0, 0, cids[i % 4]);
          1: send_flow(6, 1, 900, 0, (i % 3) == 0, cids[i % 4]);
          2: send_flow(4, 1, 400, (i % 2) ? 40 : -30, 0, cids[i % 4]);
          3: send(0, 0, 0, 0, 8'h00, 50, 0, 0, 0);
          default: send_flow(6, 0, 30, 0, 0, cids[i % 4]);
        endcase
      end
      wait_drained(20000);
      for (int n = 0; (n < 20000) && dut.open_batches_nonzero; n++) begin
        @(posedge clk);
      end
      wait_cycles(200);
      if (op_seq_expected.size() != 0) begin
        fail("op closes left over");
      end
      check_counters("installed flows");
      $display("installed flows: batched frames %0d, cut %0d, closes %0d (op %0d), error closes %0d (withdrawn %0d), %0d errors",
               batched_frames, cut_frames, closes_seen, op_closes_seen, err_closes_seen, withdrawn_err_closes, errors);
      if ((batched_frames == 0) || (closes_seen == 0)) begin
        fail("no batches with installed flows");
      end
    end
`endif

`ifdef STANDIN_CTX
    // headers held back: rx_tready must fall before the header queue overflows
    dut.u_ctx.hold_headers = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send(4, i % 2, 17, 443, SHORT, 30 + i, 0, 0, 0);
      send(0, 0, 0, 0, 8'h00, 4, 0, 0, 0);
    end
    rx_low = 0;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (!rx_tready) begin
        rx_low++;
      end
    end
    $display("rx_tready low %0d of 200 cycles with headers held", rx_low);
    if (rx_low < 150) begin
      fail("rx_tready did not fall with headers held");
    end
    dut.u_ctx.hold_headers = 1'b0;
    wait_drained(4000);
    check_counters("headers held");
    $display("headers held: %0d errors", errors);
`endif

    // back-to-back 11-beat eligible frames at full rate
    for (int i = 0; i < 300; i++) begin
      send(4, 0, 17, 443, SHORT, 352 - 42, 0, 0, 0);
    end
    first_cycle = cycle;
    out_beats_total = 0;
    stall_cycles = 0;
    measure = 1'b1;
    wait (q_data.size() == 0);
    measure = 1'b0;
    wait_drained(4000);
    $display("FIGURE rx_stall_cycles %0d", stall_cycles);
    $display("FIGURE pay_beats %0d in %0d cycles", out_beats_total, last_out_cycle - first_out_cycle + 1);
    if (stall_cycles != 0) begin
      fail("stalls at full rate");
    end
    if (out_beats_total != 3300 || (last_out_cycle - first_out_cycle + 1) != 3300) begin
      fail("payload not at full rate");
    end
    check_counters("full rate");
    $display("full rate: %0d errors", errors);

    // payload stalled: rx_tready must fall, and nothing is lost
    pay_tready = 1'b0;
    for (int i = 0; i < 40; i++) begin
      send(6, i % 2, 17, 443, SHORT, 200 + 37 * i, 0, 0, 0);
      send(0, 0, 0, 0, 8'h00, 10 + 3 * i, 0, 0, 0);
    end
    rx_low = 0;
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (!rx_tready) begin
        rx_low++;
      end
    end
    $display("rx_tready low %0d of 300 cycles with pay_tready held low, %0d beats accepted", rx_low, accepted_beats);
    if (rx_low < 200) begin
      fail("rx_tready did not fall");
    end
    if (dut.dl_write_ptr - dut.dl_read_ptr > 7'd64) begin
      fail("delay line overrun");
    end
    pay_tready = 1'b1;
    wait_drained(20000);
    check_counters("payload stall");
    $display("payload stall: %0d errors", errors);

    // random gaps on both sides
    valid_gaps = 1'b1;
    ready_random = 1'b1;
    for (int i = 0; i < 200; i++) begin
      int kind;
      kind = $urandom % 6;
      case (kind)
        0: send(4, $urandom % 2, 17, 443, SHORT, 250 + $urandom % 1500, 0, $urandom % 8 == 0, 0);
        1: send(6, $urandom % 2, 17, 443, SHORT, 200 + $urandom % 1500, ($urandom % 4 == 0) ? 40 - $urandom % 80 : 0, 0, 0);
        2: send(0, 0, 0, 0, 8'h00, $urandom % 200, 0, $urandom % 8 == 0, 0);
        3: send(4, 0, 17, 443, SHORT, 20 + $urandom % 60, 0, 0, 0);
        4: send(4, 0, 17, 443, SHORT, 310, ($urandom % 2 == 0) ? -($urandom % 300) : $urandom % 100, 0, 0);
        default: send(6, 0, 17, 80, SHORT, $urandom % 3000, 0, 0, 0);
      endcase
    end
    wait_drained(40000);
    valid_gaps = 1'b0;
    ready_random = 1'b0;
    pay_tready = 1'b1;
    evt_close_ready = 1'b1;
    check_counters("random");
    $display("random traffic: %0d errors", errors);

    // sleep once idle
    wait_cycles(100);
    if (dut.gate_enable !== 1'b0) begin
      fail("partition does not sleep when idle");
    end
    $display("idle gate enable %b", dut.gate_enable);

    // reset in the middle of a frame, then the rest of that frame must be dropped
    f = build(4, 0, 17, 80, SHORT, 3000, 0, 0, 0);
    queue_frame(f, 0, 1'b1);
    wait (accepted_beats > 0 && q_data.size() < 80);
    do_reset();
    wait (rx_tready === 1'b1);
    wait (q_data.size() == 0);
    wait_cycles(100);
    if (pay_tvalid) begin
      fail("payload after reset from a cut frame");
    end
    send(4, 1, 17, 443, SHORT, 320, 0, 0, 0);
    send(0, 0, 0, 0, 8'h00, 100, 0, 0, 0);
    send(6, 0, 17, 443, SHORT, 700, 0, 1, 0);
    wait_drained(4000);
    check_counters("reset");
    $display("reset mid-frame: %0d errors", errors);

    // reset while asleep, then one frame
    wait_cycles(100);
    if (dut.gate_enable !== 1'b0) begin
      fail("partition does not sleep before the second reset");
    end
    do_reset();
    wait (rx_tready === 1'b1);
    send(4, 0, 17, 443, SHORT, 320, 0, 0, 0);
    wait_drained(4000);
    check_counters("reset while asleep");
    $display("reset while asleep: %0d errors", errors);

`ifndef STANDIN_CTX
    // The receive port stalls after the first beat of a frame, so an install handed over
    // behind it cannot take effect. Its response must still come, and a second INSTALL in
    // that time is refused without effect until the host writes it again.
    begin
      logic [63:0] first_cid;
      logic [63:0] second_cid;
      logic [47:0] response;
      logic [31:0] unused;
      int latency;
      int first_latency;
      do_reset();
      wait (rx_tready === 1'b1);
      first_cid = {$urandom, $urandom};
      do begin
        second_cid = {$urandom, $urandom};
      end while (flow_of(second_cid) == flow_of(first_cid));
      rx_beat_limit = accepted_beats + 1;
      send(4, 0, 17, 443, SHORT, 320, 0, 0, 0);
      wait (accepted_beats == rx_beat_limit);

      stage_flow(first_cid, {$urandom, $urandom, $urandom, $urandom});
      ring_request(1'b1, P_INSTALL, {23'd0, 1'b0, flow_of(first_cid)}, response, first_latency);
      if ((response[R_KIND +: 2] != KIND_RESPONSE) || (first_latency > 200)) begin
        fail($sformatf("INSTALL behind a stalled frame answered %h after %0d ring cycles", response, first_latency));
      end
      wait_cycles(4000);
      if (!dut.inst_valid || (dut.inst_flow != flow_of(first_cid)) || flow_installed(first_cid)) begin
        fail("install behind a stalled frame did not wait for it");
      end

      stage_flow(second_cid, {$urandom, $urandom, $urandom, $urandom});
      ring_request(1'b1, P_INSTALL, {23'd0, 1'b0, flow_of(second_cid)}, response, latency);
      if (response[R_KIND +: 2] != KIND_ERROR) begin
        fail($sformatf("second INSTALL while the first waits answered %h", response));
      end
      if (!dut.inst_valid || (dut.inst_flow != flow_of(first_cid)) || (dut.inst_cid != first_cid)) begin
        fail("refused INSTALL changed the waiting install");
      end

      rx_beat_limit = -1;
      wait_drained(4000);
      if (dut.inst_valid || !flow_installed(first_cid) || flow_installed(second_cid)) begin
        fail($sformatf("after the stall: inst_valid %b, first flow installed %b, refused flow installed %b",
                       dut.inst_valid, flow_installed(first_cid), flow_installed(second_cid)));
      end
      ring_access(1'b1, P_INSTALL, {23'd0, 1'b0, flow_of(second_cid)}, unused);
      wait_cycles(50);
      if (!flow_installed(second_cid)) begin
        fail("INSTALL written again after the refusal not installed");
      end
      check_counters("install behind a stalled frame");
      $display("install behind a stalled frame: answered after %0d ring cycles, %0d errors", first_latency, errors);
    end

    // A bad frame's batch is closed by the next packet before the error close is decided, and
    // the host hands its slot straight back. The next batch of the flow that opens on that slot
    // must stay open.
    begin
      logic [63:0] cid;
      logic [63:0] word;
      logic [10:0] reused;
      int mark;
      int issues;
      int errors_before;
      reused = 11'd1000;
      slot_manual = 1'b1;
      do_reset();
      wait (rx_tready === 1'b1);
      cid = {$urandom, $urandom};
      install_flow(cid, {$urandom, $urandom, $urandom, $urandom});
      slot_give.push_back(reused);
      wait (slot_give.size() == 0);
      wait_cycles(4);
      reuse_slots = 1'b1;
      errors_before = error_reason_closes;

      // opening frame with a MAC error, then a short packet that closes its batch
      pay_tready = 1'b0;
      mark = decisions;
      send_flow(4, 0, 214, 0, 1, cid);
      send_flow(4, 0, 20, 0, 0, cid);
      wait (decisions == mark + 2);

      // The payload starts once the third packet has issued, so that packet is decided after the
      // short packet's close could have returned the slot and before the error close.
      issues = header_issues;
      send_flow(4, 0, 214, 0, 0, cid);
      wait (header_issues == issues + 1);
      pay_tready = 1'b1;
      wait_drained(4000);
      if (d_batched[(out_ordinal - 1) % 32]) begin
        $display("slot reuse: the third packet opened a batch on the returned slot");
      end else begin
        $display("slot reuse: the third packet passed, its slot not back yet");
      end

      // a new batch on the returned slot
      send_flow(4, 0, 214, 0, 0, cid);
      wait_drained(4000);
      wait_cycles(200);
      word = dut.u_ctx.u_state_ram.u_ram.mem[flow_of(cid)];
      if (error_reason_closes != errors_before) begin
        fail("error close took a later batch of the flow");
      end
      if (!dut.open_batches_nonzero || (word[S_COUNT +: 4] == 4'd0) || (word[S_OLDEST +: 11] != reused)) begin
        fail($sformatf("batch on the returned slot is not open: state %h", word));
      end
      check_counters("slot reuse");
      $display("slot reuse after an error close: %0d errors", errors);
    end

    // Random traffic on four flows, three slots in circulation and the host returning each
    // slot as soon as its close arrives
    begin
      logic [31:0] unused;
      logic [63:0] cids [4];
      int withdrawn_before;
      int err_before;
      reuse_slots = 1'b0;
      do_reset();
      wait (rx_tready === 1'b1);
      ring_access(1'b1, P_SWEEP, 32'd1, unused);
      for (int i = 0; i < 4; i++) begin
        cids[i] = {$urandom, $urandom};
        install_flow(cids[i], {$urandom, $urandom, $urandom, $urandom});
      end
      for (int i = 0; i < 3; i++) begin
        slot_give.push_back(11'(1500 + i));
      end
      reuse_slots = 1'b1;
      withdrawn_before = withdrawn_err_closes;
      err_before = err_closes_seen;
      valid_gaps = 1'b1;
      ready_random = 1'b1;
      for (int i = 0; i < 400; i++) begin
        case ($urandom % 6)
          0: send_flow(4, 0, 214, 0, 1, cids[$urandom % 4]);
          1: send_flow(6, 1, 300 + $urandom % 600, ($urandom % 2) ? 40 : -30, 0, cids[$urandom % 4]);
          2: send_flow(4, 0, 20 + $urandom % 60, 0, 0, cids[$urandom % 4]);
          3: send(0, 0, 0, 0, 8'h00, 10 + $urandom % 100, 0, 0, 0);
          default: send_flow(4, $urandom % 2, 214 + $urandom % 400, 0, 0, cids[$urandom % 4]);
        endcase
      end
      wait_drained(80000);
      valid_gaps = 1'b0;
      ready_random = 1'b0;
      pay_tready = 1'b1;
      evt_close_ready = 1'b1;
      for (int n = 0; (n < 40000) && dut.open_batches_nonzero; n++) begin
        @(posedge clk);
      end
      wait_cycles(200);
      if (dut.open_batches_nonzero) begin
        fail("batches left open with slot reuse");
      end
      check_counters("random slot reuse");
      $display("random slot reuse: error closes %0d, withdrawn %0d, at most %0d outstanding, %0d errors",
               err_closes_seen - err_before, withdrawn_err_closes - withdrawn_before, err_outstanding_peak, errors);
      reuse_slots = 1'b0;
      slot_manual = 1'b0;
    end
`endif

    if (batch_mode) begin
      $display("batched frames %0d, cut %0d, closes %0d (op %0d), error closes %0d", batched_frames, cut_frames, closes_seen, op_closes_seen, err_closes_seen);
      if (closes_seen == 0) begin
        fail("no close events");
      end
    end

    if (errors == 0) begin
      $display("PASS rsc_port_tb");
    end else begin
      $display("FAIL rsc_port_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL rsc_port_tb: timeout");
    $finish;
  end

endmodule
