// Unit testbench for rsc_ctx with a reference model of the decision table
module rsc_ctx_tb #(
  parameter int ROUND_SLICES = 1
);
  import rsc_pkg::*;

  localparam int FLOWS = 12;
  localparam int LATENCY = 24;

  // kinds of op in issue order
  localparam int K_PACKET = 0;
  localparam int K_SWEEP = 1;
  localparam int K_INSTALL = 2;
  localparam int K_REMOVE = 3;
  localparam int K_ERROR = 4;

  logic         clk;
  logic         rst_n;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [4:0]   hdr_tag;
  logic         hdr_eligible;
  logic [63:0]  hdr_cid;
  logic [127:0] hdr_sample;
  logic [7:0]   hdr_byte0;
  logic [31:0]  hdr_pn;
  logic [10:0]  hdr_seglen;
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
  logic [5:0]   fq_wr_ptr;
  logic [5:0]   fq_rd_ptr;
  logic         pend_valid;
  logic [4:0]   pend_tag;
  logic         inst_valid;
  logic         inst_ready;
  logic [7:0]   inst_flow;
  logic         inst_remove;
  logic [63:0]  inst_cid;
  logic [127:0] inst_key;
  logic [15:0]  cfg_sweep;
  logic         slot_valid;
  logic [10:0]  slot_data;
  logic         slot_ready;
  logic         evt_link_valid;
  logic [49:0]  evt_link_data;
  logic         evt_link_ready;
  logic         ready;
  logic         busy;
  logic         open_batches_nonzero;
  logic [31:0]  cnt_eligible;
  logic [31:0]  cnt_joined;

  rsc_ctx #(
    .ROUND_SLICES(ROUND_SLICES)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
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
    .fq_wr_ptr(fq_wr_ptr),
    .fq_rd_ptr(fq_rd_ptr),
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
    .ready(ready),
    .busy(busy),
    .open_batches_nonzero(open_batches_nonzero),
    .cnt_eligible(cnt_eligible),
    .cnt_joined(cnt_joined)
  );

  // AES-128 forward cipher
  function automatic logic [7:0] xtime(input logic [7:0] b);
    return {b[6:0], 1'b0} ^ (b[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gmul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p;
    logic [7:0] x;
    p = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        p = p ^ x;
      end
      x = xtime(x);
    end
    return p;
  endfunction

  logic [7:0] sbox_table [256];

  function automatic logic [7:0] sbox_compute(input logic [7:0] x);
    logic [7:0] inv;
    inv = 8'h01;
    for (int i = 0; i < 254; i++) begin
      inv = gmul(inv, x);
    end
    if (x == 8'h00) begin
      inv = 8'h00;
    end
    return inv ^ {inv[6:0], inv[7]} ^ {inv[5:0], inv[7:6]} ^ {inv[4:0], inv[7:5]} ^ {inv[3:0], inv[7:4]} ^ 8'h63;
  endfunction

  function automatic logic [127:0] aes(input logic [127:0] key, input logic [127:0] text);
    logic [7:0] st [16];
    logic [7:0] nx [16];
    logic [7:0] rk [16];
    logic [7:0] rcon;
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      rk[i] = key[8*i +: 8];
      st[i] = text[8*i +: 8] ^ rk[i];
    end
    rcon = 8'h01;
    for (int r = 1; r <= 10; r++) begin
      rk[0] = rk[0] ^ sbox_table[rk[13]] ^ rcon;
      rk[1] = rk[1] ^ sbox_table[rk[14]];
      rk[2] = rk[2] ^ sbox_table[rk[15]];
      rk[3] = rk[3] ^ sbox_table[rk[12]];
      for (int i = 4; i < 16; i++) begin
        rk[i] = rk[i] ^ rk[i-4];
      end
      rcon = xtime(rcon);
      for (int c = 0; c < 4; c++) begin
        for (int row = 0; row < 4; row++) begin
          nx[row + 4*c] = sbox_table[st[row + 4*((c + row) % 4)]];
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (r != 10) begin
          st[4*c]   = xtime(nx[4*c]) ^ xtime(nx[4*c+1]) ^ nx[4*c+1] ^ nx[4*c+2] ^ nx[4*c+3];
          st[4*c+1] = nx[4*c] ^ xtime(nx[4*c+1]) ^ xtime(nx[4*c+2]) ^ nx[4*c+2] ^ nx[4*c+3];
          st[4*c+2] = nx[4*c] ^ nx[4*c+1] ^ xtime(nx[4*c+2]) ^ xtime(nx[4*c+3]) ^ nx[4*c+3];
          st[4*c+3] = xtime(nx[4*c]) ^ nx[4*c] ^ nx[4*c+1] ^ nx[4*c+2] ^ xtime(nx[4*c+3]);
        end else begin
          for (int row = 0; row < 4; row++) begin
            st[4*c+row] = nx[4*c+row];
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        st[i] = st[i] ^ rk[i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      result[8*i +: 8] = st[i];
    end
    return result;
  endfunction

  // byte strings in wire order, first byte in bits 7:0
  function automatic logic [127:0] wire16(input logic [127:0] text_msb_first);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8*i +: 8] = text_msb_first[127 - 8*i -: 8];
    end
    return result;
  endfunction

  function automatic logic [7:0] flow_hash(input logic [63:0] cid);
    logic [7:0] h;
    logic [7:0] c;
    h = cid[7:0];
    for (int i = 1; i < 8; i++) begin
      c = cid[8*i +: 8];
      h = h ^ ((c << i) | (c >> (8 - i)));
    end
    return h;
  endfunction

  // clock and cycle count
  int cycle;
  int errors;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  string phase;

  always @(posedge clk) begin
    if (cycle > 400000) begin
      $display("ERROR watchdog in phase %s: feed %0d, frames %0d to %0d, busy %0d, ops %0d", phase, feed_q.size(),
               frames_out, frames_in, busy, op_q.size());
      $display("FAIL rsc_ctx_tb");
      $finish;
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // header feeder
  typedef struct packed {
    logic         eligible;
    logic [63:0]  cid;
    logic [127:0] sample;
    logic [7:0]   byte0;
    logic [31:0]  pn;
    logic [10:0]  seglen;
  } header_t;

  // receive port model
  // Frames take frame queue entries in arrival order. A QUIC frame's header reaches the
  // two-entry header queue once its first three beats are in and parsed, and any other frame
  // is decided there. The head frame leaves once it is decided and its beats are out.
  typedef struct {
    int      number;
    logic    quic;
    int      beats;
    int      parsed;
    header_t header;
  } frame_t;

  header_t feed_q [$];
  frame_t  parse_q [$];
  frame_t  header_q [$];
  frame_t  issue_frame;
  logic    issue_full;
  logic    hdr_took;
  logic    header_issued;
  int      frames_in;
  int      frames_out;
  int      arrive_wait;
  int      leave_beats;
  int      filler_percent;
  int      egress_percent;
  logic    frame_decided [64];
  int      frame_beats [64];
  header_t tag_header [32];
  int      cov_queue_full;

  // Inputs change a little after the clock edge, so the DUT never races the testbench
  always @(posedge clk) begin
    #0.1;
    if (!rst_n) begin
      parse_q.delete();
      header_q.delete();
      issue_full = 1'b0;
      frames_in = 0;
      frames_out = 0;
      arrive_wait = 0;
      leave_beats = 0;
    end else begin
      // issue register
      if (header_issued) begin
        issue_full = 1'b0;
      end
      if (hdr_took) begin
        issue_frame = header_q.pop_front();
        issue_full = 1'b1;
      end

      // egress
      if (frames_out != frames_in && frame_decided[frames_out % 64] && $urandom_range(99) < egress_percent) begin
        leave_beats++;
        if (leave_beats >= frame_beats[frames_out % 64]) begin
          frames_out++;
          leave_beats = 0;
        end
      end

      // parser, one frame at a time in arrival order
      if (parse_q.size() > 0 && cycle >= parse_q[0].parsed) begin
        if (!parse_q[0].quic) begin
          frame_decided[parse_q[0].number % 64] = 1'b1;
          void'(parse_q.pop_front());
        end else if (header_q.size() < 2) begin
          header_q.push_back(parse_q.pop_front());
        end
      end

      // arrivals, up to 32 frames queued
      if (arrive_wait > 0) begin
        arrive_wait--;
      end else if (feed_q.size() > 0 && frames_in - frames_out < 32) begin
        frame_t frame;
        if ($urandom_range(99) < filler_percent) begin
          frame.quic = 1'b0;
          frame.beats = $urandom_range(3, 1);
          frame.header = '0;
        end else begin
          frame.quic = 1'b1;
          frame.beats = ($urandom_range(7) == 0) ? $urandom_range(40, 9) : $urandom_range(6, 3);
          frame.header = feed_q.pop_front();
          tag_header[frames_in % 32] = frame.header;
        end
        frame.number = frames_in;
        frame.parsed = cycle + ((frame.beats < 3) ? frame.beats : 3) + 2;
        frame_decided[frames_in % 64] = 1'b0;
        frame_beats[frames_in % 64] = frame.beats;
        parse_q.push_back(frame);
        frames_in++;
        arrive_wait = frame.beats - 1;
      end
      if (frames_in - frames_out == 32) begin
        cov_queue_full++;
      end
    end

    hdr_valid = header_q.size() > 0;
    if (hdr_valid) begin
      hdr_tag = 5'(header_q[0].number);
      hdr_eligible = header_q[0].header.eligible;
      hdr_cid = header_q[0].header.cid;
      hdr_sample = header_q[0].header.sample;
      hdr_byte0 = header_q[0].header.byte0;
      hdr_pn = header_q[0].header.pn;
      hdr_seglen = header_q[0].header.seglen;
    end
    pend_valid = (header_q.size() > 0) || (parse_q.size() > 0);
    pend_tag = (header_q.size() > 0) ? 5'(header_q[0].number) : (parse_q.size() > 0) ? 5'(parse_q[0].number) : 5'd0;
    fq_wr_ptr = 6'(frames_in);
    fq_rd_ptr = 6'(frames_out);
  end

  // Oldest frame whose header has not issued: the issue register, then the header queue and
  // the parser, else the next frame to arrive
  function automatic int oldest_undecided();
    if (issue_full) begin
      return issue_frame.number;
    end
    if (header_q.size() > 0) begin
      return header_q[0].number;
    end
    if (parse_q.size() > 0) begin
      return parse_q[0].number;
    end
    return frames_in;
  endfunction

  // slot supply, link and op-close sinks
  logic        slot_supply_on;
  int          link_ready_percent;
  int          opc_ready_percent;
  int          opc_hold_until;
  logic [10:0] next_slot;
  logic        slot_took;

  always @(posedge clk) begin
    #0.1;
    if (!rst_n) begin
      slot_valid = 1'b0;
    end else begin
      if (slot_took) begin
        next_slot = next_slot + 11'd1;
      end
      slot_valid = slot_supply_on && ($urandom_range(99) < 90);
      slot_data = next_slot;
    end
    evt_link_ready = ($urandom_range(99) < link_ready_percent);
    opc_ready = (cycle >= opc_hold_until) && ($urandom_range(99) < opc_ready_percent);
  end

  // reference model
  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  index;
    logic [4:0]  tag;
    logic [10:0] oldest;
    logic [5:0]  fq_ptr;
    int          cycle;
  } op_t;

  typedef struct packed {
    logic [4:0]  tag;
    logic        batched;
    logic [10:0] slot;
    logic [10:0] prev;
    logic [7:0]  flow;
    logic [10:0] oldest;
    logic        close_valid;
    logic [63:0] close_data;
  } dec_t;

  op_t          op_q [$];
  dec_t         exp_dec_q [$];
  logic [69:0]  exp_opc_q [$];
  logic [49:0]  exp_link_q [$];
  logic [10:0]  slot_q [$];

  logic [63:0]  m_cid [256];
  logic [127:0] m_key [256];
  logic         m_valid [256];
  logic [1:0]   m_age [256];
  logic [3:0]   m_count [256];
  logic [10:0]  m_seglen [256];
  logic [10:0]  m_newest [256];
  logic [10:0]  m_oldest [256];
  logic [23:0]  m_expect [256];
  int           m_eligible;
  int           m_joined;
  int           m_open;

  logic         tag_match [32];
  logic [23:0]  tag_pn [32];
  int           tag_length [32];
  int           tag_issue [32];

  // coverage
  int cov_open;
  int cov_join;
  int cov_reason [6];
  int cov_op_close [6];
  int cov_pass_unknown;
  int cov_pass_no_slot;
  int cov_forward;
  int cov_forward_packets;
  int cov_forward_sweep_packet;
  int cov_forward_install;
  int cov_error_miss;
  int cov_mask_wait;
  int cov_reserve_full;
  int cov_error_last_entry;
  logic err_done_due;
  logic installs_done;
  int cov_link_full;
  int cov_slot_empty;
  int cov_latency_bad;
  int last_decision;
  int last_kind;
  int last_issue;
  logic install_waiting;
  int install_barrier;
  int cov_sweep_held;
  int cov_install_held;
  int cov_header_held;
  int cov_ref_register;
  int cov_ref_pending;
  int cov_ref_write;
  int cov_ref_wrap;

  function automatic logic [63:0] completion(input logic [7:0] index, input logic [10:0] newest,
                                             input logic [10:0] oldest, input logic [3:0] count,
                                             input logic [10:0] seglen, input logic [2:0] reason);
    logic [63:0] word;
    word = '0;
    word[C_FLOW +: 8] = index;
    word[C_NEWEST +: 11] = newest;
    word[C_OLDEST +: 11] = oldest;
    word[C_COUNT +: 4] = count;
    word[C_SEGLEN +: 11] = seglen;
    word[C_REASON +: 3] = reason;
    return word;
  endfunction

  task automatic model_header_issue(input int tag, input logic [7:0] index);
    header_t     h;
    logic [39:0] mask;
    logic [1:0]  code;
    logic [31:0] bytes;
    h = tag_header[tag];
    tag_match[tag] = (m_cid[index] == h.cid);
    mask = aes(m_key[index], h.sample);
    code = h.byte0[1:0] ^ mask[1:0];
    bytes = h.pn ^ mask[39:8];
    tag_length[tag] = int'(code) + 1;
    case (code)
      2'd0: tag_pn[tag] = {16'd0, bytes[7:0]};
      2'd1: tag_pn[tag] = {8'd0, bytes[7:0], bytes[15:8]};
      2'd2: tag_pn[tag] = {bytes[7:0], bytes[15:8], bytes[23:16]};
      default: tag_pn[tag] = {bytes[15:8], bytes[23:16], bytes[31:24]};
    endcase
    tag_issue[tag] = cycle;
  endtask

  task automatic model_decide(input op_t op, input logic slot_ok);
    int          i;
    logic        open;
    logic        close;
    logic [2:0]  reason;
    logic [63:0] word;
    logic [10:0] slot;
    dec_t        d;
    i = op.index;
    open = m_valid[i] && (m_count[i] != 0);
    close = 1'b0;
    reason = REASON_MISMATCH;
    slot = (slot_q.size() > 0) ? slot_q[0] : 11'd0;
    word = '0;
    if (slot_ok && slot_q.size() == 0) begin
      fail("slot taken from an empty model queue");
    end
    case (op.kind)
      3'(K_PACKET): begin
        header_t h;
        logic    continues;
        logic [23:0] compare_mask;
        h = tag_header[op.tag];
        d = '0;
        d.tag = op.tag;
        d.flow = op.index;
        compare_mask = (tag_length[op.tag] == 1) ? 24'h0000ff : (tag_length[op.tag] == 2) ? 24'h00ffff : 24'hffffff;
        continues = (((tag_pn[op.tag] ^ m_expect[i]) & compare_mask) == 24'd0) && (h.seglen == m_seglen[i]);
        if (h.eligible) begin
          m_eligible++;
        end
        if (!m_valid[i] || !tag_match[op.tag]) begin
          cov_pass_unknown++;
        end else if (!h.eligible) begin
          if (open) begin
            close = 1'b1;
            reason = REASON_MISMATCH;
          end
        end else if (!open) begin
          if (slot_ok) begin
            d.batched = 1'b1;
            d.slot = slot;
            d.prev = slot;
            d.oldest = slot;
            exp_link_q.push_back({h.seglen, tag_pn[op.tag][16:0], slot, slot});
            m_age[i] = 2'd0;
            m_count[i] = 4'd1;
            m_seglen[i] = h.seglen;
            m_newest[i] = slot;
            m_oldest[i] = slot;
            m_expect[i] = tag_pn[op.tag] + 24'd1;
            m_open++;
            cov_open++;
          end else begin
            cov_pass_no_slot++;
          end
        end else if (continues && slot_ok) begin
          d.batched = 1'b1;
          d.slot = slot;
          d.prev = m_newest[i];
          d.oldest = m_oldest[i];
          exp_link_q.push_back({h.seglen, m_expect[i][16:0], m_newest[i], slot});
          cov_join++;
          if (m_count[i] == 4'd14) begin
            close = 1'b1;
            reason = REASON_FULL;
            word = completion(op.index, slot, m_oldest[i], 4'd15, m_seglen[i], REASON_FULL);
          end
          m_age[i] = 2'd0;
          m_count[i] = m_count[i] + 4'd1;
          m_newest[i] = slot;
          m_expect[i] = m_expect[i] + 24'd1;
        end else begin
          close = 1'b1;
          reason = continues ? REASON_NO_SLOT : REASON_MISMATCH;
        end
        if (d.batched) begin
          void'(slot_q.pop_front());
          m_joined++;
        end
        if (close) begin
          if (reason != REASON_FULL) begin
            word = completion(op.index, m_newest[i], m_oldest[i], m_count[i], m_seglen[i], reason);
          end
          m_count[i] = 4'd0;
          m_age[i] = 2'd0;
          m_open--;
          cov_reason[reason]++;
          d.close_valid = 1'b1;
          d.close_data = word;
        end
        exp_dec_q.push_back(d);
      end
      3'(K_SWEEP): begin
        if (open) begin
          if (m_age[i] == 2'd3) begin
            close = 1'b1;
            reason = REASON_AGED;
          end else begin
            m_age[i] = m_age[i] + 2'd1;
          end
        end
      end
      3'(K_INSTALL), 3'(K_REMOVE): begin
        if (open) begin
          close = 1'b1;
          reason = REASON_INSTALL;
        end
      end
      default: begin
        if (open && m_oldest[i] == op.oldest) begin
          close = 1'b1;
          reason = REASON_ERROR;
        end else begin
          cov_error_miss++;
        end
      end
    endcase
    if (op.kind != 3'(K_PACKET) && close) begin
      word = completion(op.index, m_newest[i], m_oldest[i], m_count[i], m_seglen[i], reason);
      exp_opc_q.push_back({op.fq_ptr, word});
      m_count[i] = 4'd0;
      m_age[i] = 2'd0;
      m_open--;
      cov_op_close[reason]++;
    end
    if (op.kind == 3'(K_INSTALL) || op.kind == 3'(K_REMOVE)) begin
      m_valid[i] = (op.kind == 3'(K_INSTALL));
      m_age[i] = 2'd0;
      m_count[i] = 4'd0;
      m_seglen[i] = 11'd0;
      m_newest[i] = 11'd0;
      m_oldest[i] = 11'd0;
      m_expect[i] = 24'd0;
    end
  endtask

  // monitors, sampled in the middle of the cycle
  always @(negedge clk) begin
    hdr_took = hdr_valid && hdr_ready;
    slot_took = slot_valid && slot_ready;
    header_issued = rst_n && u_dut.u_issue.header_go;
    if (!rst_n) begin
      err_done_due = 1'b0;
      install_waiting = 1'b0;
    end else begin
      // err_done follows each error close decision by one cycle
      if (err_done !== err_done_due) begin
        fail($sformatf("err_done %b, expected %b", err_done, err_done_due));
      end
      err_done_due = u_dut.u_decide.d_valid && u_dut.u_decide.d_error;
    end
    if (rst_n) begin
      // decision first: the DUT's slot head was settled before this cycle's push
      if (u_dut.u_decide.d_valid) begin
        op_t op;
        if (cycle - last_decision < 2) begin
          fail("decisions in consecutive cycles");
        end
        if (op_q.size() == 0) begin
          fail("decision without an issued op");
        end else begin
          op = op_q.pop_front();
          if (u_dut.u_decide.d_index != op.index) begin
            fail($sformatf("decision index %0d, expected %0d", u_dut.u_decide.d_index, op.index));
          end
          if (u_dut.u_decide.slot_ok && slot_q.size() > 0 && u_dut.u_decide.slot_head != slot_q[0]) begin
            fail("slot head differs from the model");
          end
          if (u_dut.u_decide.d_forward) begin
            cov_forward++;
            if (cycle - last_decision == 2) begin
              if (op.kind == 3'(K_PACKET) && last_kind == K_PACKET) begin
                cov_forward_packets++;
              end
              if ((op.kind == 3'(K_PACKET) && last_kind == K_SWEEP) || (op.kind == 3'(K_SWEEP) && last_kind == K_PACKET)) begin
                cov_forward_sweep_packet++;
              end
              if (op.kind == 3'(K_INSTALL) || last_kind == K_INSTALL) begin
                cov_forward_install++;
              end
            end
          end
          if (op.kind == 3'(K_PACKET) && tag_header[op.tag].eligible && !u_dut.u_decide.slot_valid) begin
            cov_slot_empty++;
          end
          if (op.kind == 3'(K_PACKET) && tag_header[op.tag].eligible && !u_dut.u_decide.link_room) begin
            cov_link_full++;
          end
          model_decide(op, u_dut.u_decide.slot_ok);
          last_kind = int'(op.kind);
        end
        last_decision = cycle;
      end

      // issue order
      if (u_dut.u_issue.op_valid) begin
        op_t op;
        int  oldest;
        oldest = oldest_undecided();
        op = '0;
        op.index = u_dut.u_issue.op_index;
        op.fq_ptr = 6'(oldest);
        op.cycle = cycle;
        if (!u_dut.u_issue.header_go) begin
          if (issue_full) begin
            cov_ref_register++;
          end else if (oldest != frames_in) begin
            cov_ref_pending++;
          end else begin
            cov_ref_write++;
          end
          if (oldest != frames_in && (oldest % 32) < (frames_out % 32)) begin
            cov_ref_wrap++;
          end
        end
        if (u_dut.u_issue.header_go) begin
          op.kind = 3'(K_PACKET);
          op.tag = u_dut.u_issue.head_tag;
          if (!issue_full || op.tag != 5'(issue_frame.number)) begin
            fail($sformatf("header of tag %0d issued, expected frame %0d", op.tag, issue_frame.number));
          end
          if (op.index != flow_hash(tag_header[op.tag].cid)) begin
            fail("header issued with a wrong index");
          end
          model_header_issue(op.tag, op.index);
        end else if (u_dut.u_issue.sweep_go) begin
          op.kind = 3'(K_SWEEP);
        end else if (u_dut.u_issue.install_go) begin
          op.kind = inst_remove ? 3'(K_REMOVE) : 3'(K_INSTALL);
          if (!inst_remove) begin
            m_cid[op.index] = inst_cid;
            m_key[op.index] = inst_key;
          end
        end else begin
          op.kind = 3'(K_ERROR);
          op.oldest = err_oldest;
        end
        op_q.push_back(op);
      end
      if (u_dut.u_issue.head_valid && u_dut.u_issue.lookup_fresh && u_dut.u_issue.head_eligible && !u_dut.mask_accept) begin
        cov_mask_wait++;
      end

      // no sweeper visit while a header waits in the issue register
      if (u_dut.u_issue.sweep_go && issue_full) begin
        fail($sformatf("sweeper visit issued with the header of frame %0d waiting", issue_frame.number));
      end
      if (ready && u_dut.u_issue.sweep_pending && issue_full) begin
        cov_sweep_held++;
      end

      // An install is ordered at its hand-over, the first cycle of inst_valid. Frames that
      // arrived before then issue first, and once none is left it issues at the first chance.
      if (!inst_valid) begin
        install_waiting = 1'b0;
      end else begin
        int oldest;
        if (!install_waiting) begin
          install_waiting = 1'b1;
          install_barrier = frames_in;
        end
        oldest = oldest_undecided();
        if (header_issued && issue_frame.number >= install_barrier) begin
          fail($sformatf("header of frame %0d issued ahead of an install handed over before it arrived (next frame %0d)",
                         issue_frame.number, install_barrier));
        end
        if (inst_ready && oldest < install_barrier) begin
          fail($sformatf("install issued with frame %0d undecided, which arrived before its hand-over (next frame %0d)",
                         oldest, install_barrier));
        end
        if (!inst_ready && oldest >= install_barrier && ready && last_issue != cycle - 1 &&
            u_dut.u_issue.opc_reserved < 5'd15) begin
          fail($sformatf("install held with no earlier frame undecided (oldest %0d, hand-over at %0d)",
                         oldest, install_barrier));
        end
        if (!inst_ready && oldest < install_barrier) begin
          cov_install_held++;
        end
        if (!inst_ready && !header_issued && oldest >= install_barrier && issue_full && u_dut.u_issue.lookup_fresh &&
            (!u_dut.u_issue.head_eligible || u_dut.mask_accept) && !err_valid && last_issue != cycle - 1) begin
          cov_header_held++;
        end
        if (inst_ready) begin
          install_waiting = 1'b0;
        end
      end
      if (u_dut.u_issue.op_valid) begin
        last_issue = cycle;
      end
      if (u_dut.u_issue.opc_reserved == 5'd16) begin
        cov_reserve_full++;
      end
      if ((u_dut.u_issue.install_go || u_dut.u_issue.sweep_go) && (u_dut.u_issue.opc_reserved >= 5'd15)) begin
        fail("an install or sweeper visit took the op-close entry kept for the error close");
      end
      if (u_dut.u_issue.error_go && (u_dut.u_issue.opc_reserved == 5'd15)) begin
        cov_error_last_entry++;
      end

      // mask output lines up with the fixed-latency path
      if (u_dut.mask_out_valid != (u_dut.op_due && u_dut.due_packet && u_dut.due_eligible)) begin
        fail("mask output out of step with the op delay");
      end

      // outputs
      if (dec_valid) begin
        dec_t d;
        dec_t got;
        frame_decided[(frames_out + ((int'(dec_tag) - frames_out) & 31)) % 64] = 1'b1;
        got = {dec_tag, dec_batched, dec_slot, dec_prev, dec_flow, dec_oldest, dec_close_valid,
               dec_close_valid ? dec_close_data : 64'd0};
        if (exp_dec_q.size() == 0) begin
          fail("unexpected decision");
        end else begin
          d = exp_dec_q.pop_front();
          if (got != d) begin
            fail($sformatf("decision tag %0d: got %h expected %h", dec_tag, got, d));
          end
        end
        if (cycle - tag_issue[dec_tag] != LATENCY) begin
          cov_latency_bad++;
          fail($sformatf("issue to decision %0d cycles", cycle - tag_issue[dec_tag]));
        end
      end
      if (opc_valid && opc_ready) begin
        if (exp_opc_q.size() == 0) begin
          fail("unexpected op close");
        end else begin
          logic [69:0] e;
          e = exp_opc_q.pop_front();
          if ({opc_fq_ptr, opc_data} != e) begin
            fail($sformatf("op close: got %h expected %h", {opc_fq_ptr, opc_data}, e));
          end
        end
      end
      if (evt_link_valid && evt_link_ready) begin
        if (exp_link_q.size() == 0) begin
          fail("unexpected link event");
        end else begin
          logic [49:0] e;
          e = exp_link_q.pop_front();
          if (evt_link_data != e) begin
            fail($sformatf("link event: got %h expected %h", evt_link_data, e));
          end
        end
      end
      if (slot_took) begin
        slot_q.push_back(slot_data);
      end
    end
  end

  // stimulus helpers
  logic [63:0]  flow_cid [FLOWS];
  logic [127:0] flow_key [FLOWS];
  logic [7:0]   flow_index [FLOWS];
  logic [31:0]  flow_pn [FLOWS];
  logic [10:0]  flow_seglen [FLOWS];
  int           flow_length [FLOWS];

  function automatic logic [127:0] random128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic send_raw(input logic [63:0] cid, input logic [127:0] key, input logic eligible,
                          input int length, input logic [31:0] pn, input logic [10:0] seglen);
    header_t     h;
    logic [39:0] mask;
    logic [7:0]  first;
    logic [7:0]  pn_byte;
    h.eligible = eligible;
    h.cid = cid;
    h.sample = random128();
    h.seglen = seglen;
    mask = aes(key, h.sample);
    first = 8'h40 | (8'($urandom_range(7)) << 2) | 8'(length - 1);
    h.byte0 = first ^ (mask[7:0] & 8'h1f);
    h.pn = $urandom();
    for (int i = 0; i < length; i++) begin
      pn_byte = pn[8*(length - 1 - i) +: 8];
      h.pn[8*i +: 8] = pn_byte ^ mask[8*(i+1) +: 8];
    end
    feed_q.push_back(h);
  endtask

  task automatic send(input int f, input logic eligible = 1'b1, input int skip = 0, input int length = 0,
                      input int seglen_delta = 0);
    int n;
    n = length;
    if (n == 0) begin
      n = ($urandom_range(9) == 0) ? int'($urandom_range(3)) + 1 : flow_length[f];
    end
    flow_pn[f] = flow_pn[f] + 32'(skip);
    send_raw(flow_cid[f], flow_key[f], eligible, n, flow_pn[f], flow_seglen[f] + 11'(seglen_delta));
    flow_pn[f] = flow_pn[f] + 32'd1;
  endtask

  task automatic install(input logic [7:0] index, input logic [63:0] cid, input logic [127:0] key,
                         input logic remove = 1'b0);
    @(posedge clk);
    #0.1;
    inst_valid = 1'b1;
    inst_flow = index;
    inst_remove = remove;
    inst_cid = cid;
    inst_key = key;
    do begin
      @(negedge clk);
    end while (!inst_ready);
    @(posedge clk);
    #0.1;
    inst_valid = 1'b0;
  endtask

  task automatic error_close(input logic [7:0] index, input logic [10:0] oldest);
    @(posedge clk);
    #0.1;
    err_valid = 1'b1;
    err_flow = index;
    err_oldest = oldest;
    do begin
      @(negedge clk);
    end while (!err_ready);
    @(posedge clk);
    #0.1;
    err_valid = 1'b0;
  endtask

  task automatic new_flow(input int f);
    logic [63:0] cid;
    logic        taken;
    do begin
      cid = {$urandom(), $urandom()};
      taken = 1'b0;
      for (int g = 0; g < FLOWS; g++) begin
        if (g != f && flow_index[g] == flow_hash(cid)) begin
          taken = 1'b1;
        end
      end
    end while (taken);
    flow_cid[f] = cid;
    flow_key[f] = random128();
    flow_index[f] = flow_hash(cid);
    flow_pn[f] = $urandom();
    flow_seglen[f] = 11'($urandom_range(1200, 248));
    flow_length[f] = int'($urandom_range(3)) + 1;
    install(flow_index[f], flow_cid[f], flow_key[f]);
  endtask

  task automatic settle(input int cycles = 40);
    do begin
      @(posedge clk);
    end while (feed_q.size() > 0 || parse_q.size() > 0 || hdr_valid || issue_full || frames_out != frames_in ||
               inst_valid || err_valid || busy);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // Core reset in mid-traffic: the model forgets everything, as the DUT does
  task automatic core_reset();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    inst_valid = 1'b0;
    err_valid = 1'b0;
    feed_q.delete();
    repeat (4) @(posedge clk);
    op_q.delete();
    exp_dec_q.delete();
    exp_opc_q.delete();
    exp_link_q.delete();
    slot_q.delete();
    for (int i = 0; i < 256; i++) begin
      m_cid[i] = '0;
      m_key[i] = '0;
      m_valid[i] = 1'b0;
      m_age[i] = '0;
      m_count[i] = '0;
      m_seglen[i] = '0;
      m_newest[i] = '0;
      m_oldest[i] = '0;
      m_expect[i] = '0;
    end
    m_eligible = 0;
    m_joined = 0;
    m_open = 0;
    last_decision = -10;
    last_issue = -10;
    #0.1;
    rst_n = 1'b1;
  endtask

  // A second connection ID on the same index: changing c0 by x and c1 by rotr(x,1) keeps the hash
  function automatic logic [63:0] colliding(input logic [63:0] cid);
    logic [63:0] other;
    other = cid;
    other[7:0] = cid[7:0] ^ 8'h5a;
    other[15:8] = cid[15:8] ^ 8'h2d;
    return other;
  endfunction

  // test sequence
  initial begin
    int f;
    int clear_cycles;
    logic [127:0] check;

    for (int i = 0; i < 256; i++) begin
      sbox_table[i] = sbox_compute(8'(i));
    end
    check = aes(wire16(128'h000102030405060708090a0b0c0d0e0f), wire16(128'h00112233445566778899aabbccddeeff));
    if (check != wire16(128'h69c4e0d86a7b0430d8cdb78070b4c55a)) begin
      fail("AES known answer");
    end
    check = aes(wire16(128'h9f50449e04a0e810283a1e9933adedd2), wire16(128'hd1b1c98dd7689fb8ec11d242b123dc9b));
    if (check[39:0] != 40'h36ec9a7b43) begin
      fail("header protection known answer");
    end

    errors = 0;
    cycle = 0;
    filler_percent = 10;
    egress_percent = 90;
    next_slot = 11'd0;
    slot_supply_on = 1'b1;
    link_ready_percent = 100;
    opc_ready_percent = 100;
    opc_hold_until = 0;
    last_decision = -10;
    last_issue = -10;
    last_kind = -1;
    for (int i = 0; i < 256; i++) begin
      m_cid[i] = '0;
      m_key[i] = '0;
      m_valid[i] = 1'b0;
      m_age[i] = '0;
      m_count[i] = '0;
      m_seglen[i] = '0;
      m_newest[i] = '0;
      m_oldest[i] = '0;
      m_expect[i] = '0;
    end
    for (int g = 0; g < FLOWS; g++) begin
      flow_index[g] = 8'd0;
    end
    hdr_valid = 1'b0;
    inst_valid = 1'b0;
    err_valid = 1'b0;
    cfg_sweep = 16'd0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    phase = "clear walk with a header waiting";
    clear_cycles = 0;
    send_raw({$urandom(), $urandom()}, random128(), 1'b1, 4, 32'h55, 11'd400);
    @(negedge clk);
    while (!ready) begin
      if (hdr_ready || inst_ready || err_ready) begin
        fail("a port accepts during the clear walk");
      end
      if (rst_n) begin
        clear_cycles++;
      end
      @(negedge clk);
    end
    if (!hdr_ready) begin
      fail("header not taken in the first cycle after the clear walk");
    end
    $display("clear walk %0d cycles", clear_cycles);
    settle();

    phase = "flows";
    for (int g = 0; g < FLOWS; g++) begin
      new_flow(g);
    end
    settle();

    phase = "full batch and the next opening";
    for (int i = 0; i < 17; i++) begin
      send(1);
    end
    settle();

    phase = "interleaved flows and mismatches";
    for (int i = 0; i < 6; i++) begin
      send(2);
      send(3);
    end
    send(2, 1'b1, 5);
    send(3, 1'b1, 0, 0, 7);
    send(2);
    send(2, 1'b0);
    send(3);
    send(3);
    settle();

    phase = "foreign and unknown connections";
    send_raw(colliding(flow_cid[4]), flow_key[4], 1'b1, 2, 32'h1234, 11'd300);
    send(4);
    send_raw(colliding(flow_cid[4]), flow_key[4], 1'b0, 2, 32'h1234, 11'd300);
    send_raw({$urandom(), $urandom()}, random128(), 1'b1, 4, 32'h55, 11'd400);
    settle();

    phase = "short packet after a join";
    send(5);
    send(5);
    send(5, 1'b0);
    send(5);
    send(5, 1'b0);
    settle();

    phase = "slot queue empty";
    slot_supply_on = 1'b0;
    for (int g = 6; g < 11; g++) begin
      send(g);
      send(g);
    end
    send(1);
    send(2);
    send(6);
    send(11);
    settle();
    slot_supply_on = 1'b1;
    idle(30);

    phase = "link events held back";
    link_ready_percent = 0;
    for (int g = 6; g < 12; g++) begin
      send(g);
    end
    idle(300);
    link_ready_percent = 100;
    settle();

    phase = "install over an open batch";
    send(7);
    send(7);
    settle();
    send(7);
    send(7);
    send(7);
    idle(3);
    f = 7;
    begin
      logic [63:0]  old_cid;
      logic [127:0] old_key;
      old_cid = flow_cid[f];
      old_key = flow_key[f];
      flow_cid[f] = colliding(old_cid);
      flow_key[f] = random128();
      install(flow_index[f], flow_cid[f], flow_key[f]);
      send_raw(old_cid, old_key, 1'b1, 4, flow_pn[f], flow_seglen[f]);
    end
    send(7);
    send(7);
    settle();

    phase = "install behind queued frames";
    send(7);
    settle();
    for (int i = 0; i < 8; i++) begin
      send(7);
    end
    wait (feed_q.size() == 0);
    idle(2);
    if (oldest_undecided() == frames_in) begin
      fail("no frame left undecided at the install");
    end
    flow_cid[7] = colliding(flow_cid[7]);
    flow_key[7] = random128();
    install(flow_index[7], flow_cid[7], flow_key[7]);
    send(7);
    send(7);
    settle();

    phase = "sweeper visits behind waiting headers";
    cfg_sweep = 16'd1;
    for (int i = 0; i < 3 * FLOWS; i++) begin
      send(i % FLOWS, ($urandom_range(3) != 0));
    end
    settle();
    cfg_sweep = 16'd0;
    settle();

    phase = "removal of an open flow";
    send(8);
    settle();
    install(flow_index[8], 64'd0, 128'd0, 1'b1);
    send(8);
    settle();
    new_flow(8);
    settle();

    phase = "error closes";
    send(9);
    send(9);
    settle();
    error_close(flow_index[9], m_oldest[flow_index[9]] + 11'd1);
    error_close(flow_index[9], m_oldest[flow_index[9]]);
    send(9);
    send(9);
    settle();
    error_close(flow_index[9], m_oldest[flow_index[9]]);
    error_close(flow_index[9], m_oldest[flow_index[9]]);
    settle();

    phase = "op closes against a stalled egress";
    for (int g = 0; g < FLOWS; g++) begin
      send(g);
    end
    settle();
    opc_hold_until = cycle + 1500;
    for (int g = 0; g < FLOWS; g++) begin
      error_close(flow_index[g], m_oldest[flow_index[g]]);
    end
    for (int g = 0; g < FLOWS; g++) begin
      send(g);
    end
    idle(100);
    for (int g = 0; g < FLOWS; g++) begin
      install(flow_index[g], flow_cid[g], flow_key[g]);
    end
    settle();

    phase = "error close with the op-close entries reserved";
    for (int g = 0; g < FLOWS; g++) begin
      send(g);
    end
    settle();
    opc_hold_until = cycle + 3000;
    cfg_sweep = 16'd0;
    installs_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 2; i++) begin
          for (int g = 0; g < FLOWS; g++) begin
            install(flow_index[g], flow_cid[g], flow_key[g]);
          end
        end
        installs_done = 1'b1;
      end
    join_none
    while (!(inst_valid && (u_dut.u_issue.opc_reserved == 5'd15))) begin
      @(posedge clk);
    end
    error_close(flow_index[0], 11'($urandom()));
    if (cycle >= opc_hold_until) begin
      fail("error close waited for op-close space");
    end
    wait (installs_done);
    settle();

    // Fifteen op closes held back leave no entry for an install, so it is due but cannot issue.
    // The frames that arrive after its hand-over must wait for it.
    phase = "install due with the op-close entries reserved";
    opc_hold_until = 1 << 30;
    f = 0;
    while (u_dut.u_issue.opc_reserved < 5'd15) begin
      send(f);
      wait (feed_q.size() == 0);
      install(flow_index[f], flow_cid[f], flow_key[f]);
      idle(LATENCY + 4);
      f = (f + 1) % FLOWS;
    end
    f = 10;
    for (int i = 0; i < 3; i++) begin
      send(f);
    end
    wait (feed_q.size() == 0);
    begin
      int held_before;
      int hand_over;
      flow_cid[f] = colliding(flow_cid[f]);
      flow_key[f] = random128();
      held_before = cov_header_held;
      fork
        install(flow_index[f], flow_cid[f], flow_key[f]);
      join_none
      wait (inst_valid);
      hand_over = cycle;
      @(negedge clk);
      for (int i = 0; i < 8; i++) begin
        send((i % 2 == 0) ? f : (f + i) % FLOWS);
      end
      idle(300);
      if (!inst_valid) begin
        fail("install issued while fifteen op-close entries were reserved");
      end
      if (cov_header_held == held_before) begin
        fail("no header waited for the due install");
      end
      opc_hold_until = cycle;
      while (inst_valid && cycle - opc_hold_until < 200) begin
        @(posedge clk);
      end
      if (inst_valid) begin
        fail($sformatf("install handed over in cycle %0d not taken 200 cycles after op closes resumed", hand_over));
      end
    end
    settle();

    phase = "sweeper ageing";
    for (int g = 0; g < FLOWS; g++) begin
      send(g);
      send(g);
    end
    settle();
    cfg_sweep = 16'd2;
    idle(6000);
    cfg_sweep = 16'd0;
    settle();
    if (open_batches_nonzero || m_open != 0) begin
      fail("batches left open after the sweeper ran");
    end

    // The visit waits behind a header, so we aim single packets at the sweeper's index to get
    // a visit and a packet of one flow decided two cycles apart
    phase = "sweeper visit beside a packet of its flow";
    cfg_sweep = 16'd1;
    for (int offset = 0; offset < 12; offset++) begin
      for (int eligible = 0; eligible < 2; eligible++) begin
        int opened;
        opened = cycle;
        send(5);
        wait (feed_q.size() == 0 && parse_q.size() == 0 && !hdr_valid && !issue_full);
        idle(30);
        // the sweeper stops while no batch is open
        while (u_dut.u_issue.sweep_index != flow_index[5] - 8'(offset)) begin
          if (!open_batches_nonzero && cycle - opened > 100) begin
            opened = cycle;
            send(5);
          end
          @(negedge clk);
        end
        send(5, 1'(eligible));
        wait (feed_q.size() == 0 && parse_q.size() == 0 && !hdr_valid && !issue_full);
        idle(30);
      end
    end
    cfg_sweep = 16'd0;
    settle();

    phase = "mixed traffic";
    cfg_sweep = 16'd1;
    link_ready_percent = 80;
    opc_ready_percent = 70;
    for (int i = 0; i < 3000; i++) begin
      int action;
      action = $urandom_range(99);
      f = $urandom_range(FLOWS - 1);
      if (action < 80) begin
        if ($urandom_range(9) == 0) begin
          send(f, 1'b1, $urandom_range(3));
        end else if ($urandom_range(19) == 0) begin
          send(f, 1'b1, 0, 0, 1);
        end else begin
          send(f, ($urandom_range(9) != 0));
        end
      end else if (action < 83) begin
        new_flow(f);
      end else if (action < 86) begin
        error_close(flow_index[f], ($urandom_range(1) == 0) ? m_oldest[flow_index[f]] : 11'($urandom()));
      end else if (action < 88) begin
        slot_supply_on = !slot_supply_on;
      end
      if (!slot_supply_on && $urandom_range(9) == 0) begin
        slot_supply_on = 1'b1;
      end
      if (feed_q.size() > 4) begin
        idle($urandom_range(30));
      end else begin
        idle($urandom_range(3));
      end
    end
    slot_supply_on = 1'b1;
    link_ready_percent = 100;
    opc_ready_percent = 100;
    settle();
    cfg_sweep = 16'd1;
    idle(5000);
    cfg_sweep = 16'd0;
    settle();

    phase = "core reset in mid-traffic";
    for (int g = 0; g < FLOWS; g++) begin
      send(g);
    end
    idle(12);
    error_close(flow_index[0], m_oldest[flow_index[0]]);
    core_reset();
    send(1);
    @(negedge clk);
    while (!ready) begin
      if (hdr_ready || inst_ready || err_ready || dec_valid || opc_valid || evt_link_valid) begin
        fail("activity during the clear walk after a reset");
      end
      @(negedge clk);
    end
    if (!hdr_ready) begin
      fail("header not taken in the first cycle after the reset");
    end
    settle();
    for (int g = 0; g < FLOWS; g++) begin
      new_flow(g);
    end
    for (int i = 0; i < 40; i++) begin
      send($urandom_range(FLOWS - 1));
    end
    settle();
    cfg_sweep = 16'd1;
    idle(5000);
    cfg_sweep = 16'd0;
    settle();

    phase = "final checks";
    if (exp_dec_q.size() != 0 || exp_opc_q.size() != 0 || exp_link_q.size() != 0 || op_q.size() != 0) begin
      fail("expected records left over");
    end
    if (cnt_eligible != 32'(m_eligible) || cnt_joined != 32'(m_joined)) begin
      fail($sformatf("counters %0d %0d, model %0d %0d", cnt_eligible, cnt_joined, m_eligible, m_joined));
    end
    if (open_batches_nonzero != (m_open != 0)) begin
      fail("open batch flag");
    end
    for (int i = 0; i < 256; i++) begin
      logic [63:0] word;
      word = '0;
      word[S_VALID] = m_valid[i];
      word[S_AGE +: 2] = m_age[i];
      word[S_COUNT +: 4] = m_count[i];
      word[S_SEGLEN +: 11] = m_seglen[i];
      word[S_NEWEST +: 11] = m_newest[i];
      word[S_OLDEST +: 11] = m_oldest[i];
      word[S_EXPECT +: 24] = m_expect[i];
      if (u_dut.u_state_ram.u_ram.mem[i] != word) begin
        fail($sformatf("state word %0d: %h, model %h", i, u_dut.u_state_ram.u_ram.mem[i], word));
      end
    end

    $display("since the last reset: eligible %0d, slots taken %0d; whole run: opens %0d, joins %0d", m_eligible, m_joined, cov_open, cov_join);
    $display("packet closes: mismatch %0d, full %0d, no_slot %0d", cov_reason[0], cov_reason[1], cov_reason[5]);
    $display("op closes: aged %0d, install %0d, error %0d, error without match %0d", cov_op_close[2], cov_op_close[3],
             cov_op_close[4], cov_error_miss);
    $display("passes: unknown flow %0d, no slot %0d; eligible with slot queue empty %0d, link FIFO full %0d",
             cov_pass_unknown, cov_pass_no_slot, cov_slot_empty, cov_link_full);
    $display("forwarded %0d: packet after packet %0d, sweep and packet %0d, with install %0d",
             cov_forward, cov_forward_packets, cov_forward_sweep_packet, cov_forward_install);
    $display("cycles waiting for the mask %0d, with op-close reservations full %0d, error closes on the last entry %0d",
             cov_mask_wait, cov_reserve_full, cov_error_last_entry);
    $display("op close references: issue register %0d, header queue or parser %0d, write pointer %0d, tag below the read pointer's %0d",
             cov_ref_register, cov_ref_pending, cov_ref_write, cov_ref_wrap);
    $display("cycles with the frame queue full %0d, install held by earlier frames %0d, header held by a due install %0d",
             cov_queue_full, cov_install_held, cov_header_held);
    $display("sweeper visit held by a header %0d", cov_sweep_held);
    $display("issue to decision %0d cycles, cycles run %0d", LATENCY, cycle);
    if (clear_cycles < 256) begin
      fail("clear walk too short");
    end
    if (cov_open == 0 || cov_join == 0 || cov_reason[0] == 0 || cov_reason[1] == 0 || cov_reason[5] == 0 ||
        cov_op_close[2] == 0 || cov_op_close[3] == 0 || cov_op_close[4] == 0 || cov_error_miss == 0 ||
        cov_pass_unknown == 0 || cov_pass_no_slot == 0 || cov_slot_empty == 0 || cov_link_full == 0 ||
        cov_forward_packets == 0 || cov_forward_sweep_packet == 0 || cov_forward_install == 0 ||
        cov_mask_wait == 0 || cov_reserve_full == 0 || cov_error_last_entry == 0 || cov_ref_register == 0 ||
        cov_ref_pending == 0 || cov_ref_write == 0 || cov_ref_wrap == 0 || cov_queue_full == 0 ||
        cov_install_held == 0 || cov_header_held == 0 || cov_sweep_held == 0) begin
      fail("a case was not reached");
    end
    if (errors == 0) begin
      $display("PASS rsc_ctx_tb");
    end else begin
      $display("FAIL rsc_ctx_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
