// Top-level testbench of Cuitzeo-RSC
`timescale 1ns/1ps

module rsc_tb;

  import rsc_tb_pkg::*;

  localparam int NODE_TOP = 0;
  localparam int STATUS = 'h000;
  localparam int SLOT_ENABLE = 'h001;
  localparam int POP0 = 'h002;
  localparam int CPL0 = 'h004;
  localparam int UDP_PORT = 'h001;
  localparam int SWEEP = 'h002;
  localparam int INST_CID0 = 'h004;
  localparam int INSTALL = 'h00A;
  localparam int FRAMES = 'h010;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_ERROR = 3;
  localparam int KIND_DROPPED = 0;
  // the free-list build writes 2048 link entries, one a cycle, before any beat or release may be taken
  localparam int FREE_LIST_BUILD = 2048;
  localparam int WARMUP_FRAMES = 64;
  localparam int INSTALL_TRIES = 100;
  // host-write hold after an install behind held closes, about 280 ring cycles
  localparam int INSTALL_HOLD = 3000;
  // The last phase of errors starts at token BURST_TOKEN. Its short bad segments must leave fast
  // enough that five are out before the first one's error close, about 25 cycles, is decided.
  localparam int BURST_TOKEN = 80;
  localparam int BURST_SETTLE = 100;
  localparam int BURST_SPAN = 20;
  localparam real RING_PERIOD_NS = 10.0;
  // Once a host-write hold ends, the closes held back must complete within RECOVERY_CYCLES, plus
  // two sweeps where the sweeper may have been held back too, and rx_tready may stay low for at
  // most READY_LOW_LIMIT cycles while the port has frames to send.
  localparam int RECOVERY_CYCLES = 2000;
  localparam int READY_LOW_LIMIT = 2000;
  localparam int FURTHER_FRAMES_LIMIT = 6000;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [22:0] scan_in;
  logic [22:0] scan_out;

  logic [3:0][255:0] rx_tdata;
  logic [3:0][31:0] rx_tkeep;
  logic [3:0][1:0] rx_tuser;
  logic [3:0] rx_tlast;
  logic [3:0] rx_tvalid;
  logic [3:0] rx_tready;

  logic [1:0][511:0] hw_tdata;
  logic [1:0][63:0] hw_tkeep;
  logic [1:0][127:0] hw_tuser;
  logic [1:0] hw_tvalid;
  logic [1:0] hw_tready;
  logic [1:0][63:0] cpl_tdata;
  logic [1:0] cpl_tvalid;
  logic [1:0] cpl_tready;
  logic [1:0][21:0] rel_tdata;
  logic [1:0] rel_tvalid;
  logic [1:0] rel_tready;

  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  rsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx0_tdata(rx_tdata[0]),
    .rx0_tkeep(rx_tkeep[0]),
    .rx0_tuser(rx_tuser[0]),
    .rx0_tlast(rx_tlast[0]),
    .rx0_tvalid(rx_tvalid[0]),
    .rx0_tready(rx_tready[0]),
    .rx1_tdata(rx_tdata[1]),
    .rx1_tkeep(rx_tkeep[1]),
    .rx1_tuser(rx_tuser[1]),
    .rx1_tlast(rx_tlast[1]),
    .rx1_tvalid(rx_tvalid[1]),
    .rx1_tready(rx_tready[1]),
    .rx2_tdata(rx_tdata[2]),
    .rx2_tkeep(rx_tkeep[2]),
    .rx2_tuser(rx_tuser[2]),
    .rx2_tlast(rx_tlast[2]),
    .rx2_tvalid(rx_tvalid[2]),
    .rx2_tready(rx_tready[2]),
    .rx3_tdata(rx_tdata[3]),
    .rx3_tkeep(rx_tkeep[3]),
    .rx3_tuser(rx_tuser[3]),
    .rx3_tlast(rx_tlast[3]),
    .rx3_tvalid(rx_tvalid[3]),
    .rx3_tready(rx_tready[3]),
    .hw0_tdata(hw_tdata[0]),
    .hw0_tkeep(hw_tkeep[0]),
    .hw0_tuser(hw_tuser[0]),
    .hw0_tvalid(hw_tvalid[0]),
    .hw0_tready(hw_tready[0]),
    .hw1_tdata(hw_tdata[1]),
    .hw1_tkeep(hw_tkeep[1]),
    .hw1_tuser(hw_tuser[1]),
    .hw1_tvalid(hw_tvalid[1]),
    .hw1_tready(hw_tready[1]),
    .cpl0_tdata(cpl_tdata[0]),
    .cpl0_tvalid(cpl_tvalid[0]),
    .cpl0_tready(cpl_tready[0]),
    .cpl1_tdata(cpl_tdata[1]),
    .cpl1_tvalid(cpl_tvalid[1]),
    .cpl1_tready(cpl_tready[1]),
    .rel0_tdata(rel_tdata[0]),
    .rel0_tvalid(rel_tvalid[0]),
    .rel0_tready(rel_tready[0]),
    .rel1_tdata(rel_tdata[1]),
    .rel1_tvalid(rel_tvalid[1]),
    .rel1_tready(rel_tready[1]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  for (genvar p = 0; p < 4; p++) begin : g_rx
    rsc_tb_rx u_rx (
      .clk(clk),
      .port(2'(p)),
      .tdata(rx_tdata[p]),
      .tkeep(rx_tkeep[p]),
      .tuser(rx_tuser[p]),
      .tlast(rx_tlast[p]),
      .tvalid(rx_tvalid[p]),
      .tready(rx_tready[p])
    );
  end

  for (genvar q = 0; q < 2; q++) begin : g_host
    rsc_tb_host u_host (
      .clk(clk),
      .pair(1'(q)),
      .hw_tdata(hw_tdata[q]),
      .hw_tkeep(hw_tkeep[q]),
      .hw_tuser(hw_tuser[q]),
      .hw_tvalid(hw_tvalid[q]),
      .hw_tready(hw_tready[q]),
      .cpl_tdata(cpl_tdata[q]),
      .cpl_tvalid(cpl_tvalid[q]),
      .cpl_tready(cpl_tready[q]),
      .rel_tdata(rel_tdata[q]),
      .rel_tvalid(rel_tvalid[q]),
      .rel_tready(rel_tready[q])
    );
  end

  // clocks
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // core-side monitors
  longint reset_age;
  longint since_release;
  longint rx_stall_cycles;
  longint rx_refused [4];
  longint watchdog_limit;
  longint last_progress;
  bit stall_armed;
  bit ever_reset;
  // slots left in a pair's two slot queues when its free list is empty at the end, -1 if unknown
  int queued_at_end [2];
  real core_rise_ns;
  // rx_tready low while the port still has frames to send
  bit ready_watch;
  longint ready_low [4];
  longint ready_low_first [4];
  // a port that stopped taking or sending frames, or completing its batches
  bit port_stuck [4];

  always @(posedge clk) begin
    cycle++;
    core_rise_ns = $realtime;
    reset_age = rst_n ? 0 : reset_age + 1;
    since_release = rst_n ? since_release + 1 : 0;
    for (int p = 0; p < 4; p++) begin
      if (rx_tvalid[p] && rx_tready[p] === 1'b1) begin
        last_progress = cycle;
        if (traffic_on) begin
          stall_armed = 1'b1;
        end
        if (ever_reset && rst_n && since_release < FREE_LIST_BUILD) begin
          error($sformatf("port %0d took a beat %0d cycles after the core reset ended", p, since_release));
        end
      end
      if (rx_tvalid[p] && rx_tready[p] !== 1'b1) begin
        rx_refused[p]++;
      end
      if (ready_watch && rx_position[p] < list_size[epoch_now][p] && rx_tready[p] !== 1'b1) begin
        if (ready_low[p] == 0) begin
          ready_low_first[p] = cycle;
        end
        ready_low[p]++;
      end
      if (reset_age > 8 && rx_tready[p] !== 1'b0) begin
        error($sformatf("rx%0d_tready is not low during the core reset", p));
      end
    end
    if (stall_armed && traffic_on && (rx_tvalid & ~rx_tready) != 0) begin
      rx_stall_cycles++;
    end
    for (int q = 0; q < 2; q++) begin
      if (reset_age > 8 && rel_tready[q] !== 1'b0) begin
        error($sformatf("rel%0d_tready is not low during the core reset", q));
      end
      if (ever_reset && rst_n && since_release < FREE_LIST_BUILD && rel_tready[q] !== 1'b0) begin
        error($sformatf("rel%0d_tready is high %0d cycles after the core reset ended", q, since_release));
      end
      if ((hw_tvalid[q] && hw_tready[q]) || (cpl_tvalid[q] && cpl_tready[q])) begin
        last_progress = cycle;
      end
    end
    if (ever_reset && rst_n && since_release == 1 && cycle > 1000) begin
      $display("first cycle after the core reset: rx_tvalid %b rx_tready %b", rx_tvalid, rx_tready);
    end
    if (ever_reset && rst_n && since_release > 16 && $isunknown(rx_tready)) begin
      error("unknown rx_tready");
    end
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog, run exceeded %0d cycles", watchdog_limit);
      $finish;
    end
    if (cycle - last_progress > 80000) begin
      for (int p = 0; p < 4; p++) begin
        $display("port %0d: %0d of %0d frames sent, %0d out", p, rx_position[p], list_size[epoch_now][p], out_pos[p]);
      end
      $display("BENCH FAIL: watchdog, no transfer for 80000 cycles");
      $finish;
    end
  end

  // ring master
  longint ring_cycle;
  longint ring_reset_age;
  longint ring_accept_cycle;
  longint ring_accept_core;
  real ring_accept_ns;
  real ring_answer_ns;
  real ring_rise_ns;
  bit ring_lock;
  bit ring_waiting;
  bit ring_accepted;
  bit ring_answered;
  bit ring_dropped;
  bit ring_lost;
  bit ring_now;
  // a token that is set when the ring takes the next request, 0 for none
  int accept_token;
  // the install whose INSTALL write is offered, -1 for none
  int install_writing;
  // SLOT_ENABLE bits that a write across a ring reset set before bring-up
  logic [1:0] enabled_early;
  logic [47:0] ring_request;
  logic [47:0] ring_response;
  logic [31:0] stage_cache [5][6];
  int install_refused;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_rise_ns = $realtime;
    ring_reset_age = ring_rst_n ? 0 : ring_reset_age + 1;
    if (ring_out_valid === 1'b1) begin
      last_progress = cycle;
      if (!ring_rst_n) begin
        // a word may still leave while the reset passes the synchroniser
        if (ring_reset_age > 3) begin
          error("ring response during the ring reset");
        end
      end else if (!ring_waiting) begin
        error($sformatf("ring response %h with no request outstanding", ring_out_data));
      end else begin
        if (ring_cycle - ring_accept_cycle > RING_RESPONSE_LIMIT) begin
          error($sformatf("ring response to node %0d addr %h (write %0d) left %0d ring cycles after ring_in took the request, more than %0d",
                          ring_request[44:42], ring_request[41:32], ring_request[45], ring_cycle - ring_accept_cycle,
                          RING_RESPONSE_LIMIT));
        end
        ring_response = ring_out_data;
        ring_answer_ns = $realtime;
        ring_answered = 1'b1;
        if (install_writing >= 0 && ring_out_data[47:46] == 2'(KIND_RESPONSE)) begin
          install_answered_ns[install_writing] = $realtime;
        end
        ring_waiting = 1'b0;
      end
    end
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      if (ring_waiting) begin
        error("ring request accepted while another waits for its response");
      end
      ring_waiting = 1'b1;
      ring_accepted = 1'b1;
      ring_request = ring_in_data;
      ring_accept_cycle = ring_cycle;
      ring_accept_core = cycle;
      ring_accept_ns = $realtime;
      if (install_writing >= 0) begin
        install_taken_ns[install_writing] = $realtime;
        install_taken_cycle[install_writing] = cycle;
      end
      if (accept_token != 0) begin
        token_done[accept_token] = 1'b1;
        accept_token = 0;
      end
    end else if (ring_waiting && ring_in_ready === 1'b1) begin
      error("ring_in_ready high before the response was sent");
    end
    // a late response is reported with its delay when it comes, a missing one here
    if (ring_waiting && ring_cycle - ring_accept_cycle > 10 * RING_RESPONSE_LIMIT) begin
      error($sformatf("no ring response to node %0d addr %h within %0d ring cycles",
                      ring_request[44:42], ring_request[41:32], 10 * RING_RESPONSE_LIMIT));
      ring_waiting = 1'b0;
      ring_lost = 1'b1;
    end
    if (ring_reset_age > 3 && ring_in_ready !== 1'b0) begin
      error("ring_in_ready is not low during the ring reset");
    end
    if (ever_reset && ring_rst_n && $isunknown({ring_in_ready, ring_out_valid})) begin
      error("unknown ring handshake output");
    end
  end

  // the response just taken, checked against its request
  function automatic void take_response(input int node, input int addr, input bit write, input logic [31:0] data,
                                        output int kind, output logic [31:0] rdata);
    kind = int'(ring_response[47:46]);
    rdata = ring_response[31:0];
    if (kind != KIND_RESPONSE && kind != KIND_ERROR) begin
      error($sformatf("ring response kind %0d", kind));
    end
    if (ring_response[45] != write || int'(ring_response[41:32]) != addr) begin
      error($sformatf("ring response %h does not match request node %0d addr %h", ring_response, node, addr));
    end
    if (write && kind == KIND_RESPONSE && rdata != data) begin
      error($sformatf("write response to node %0d addr %h echoes %h, not %h", node, addr, rdata, data));
    end
  endfunction

  task automatic ring_access(input int node, input int addr, input bit write, input logic [31:0] data,
                             output int kind, output logic [31:0] rdata);
    while (ring_lock) begin
      @(negedge ring_clk);
    end
    ring_lock = 1'b1;
    if (ring_now) begin
      ring_now = 1'b0;
    end else begin
      @(negedge ring_clk);
    end
    ring_accepted = 1'b0;
    ring_answered = 1'b0;
    ring_lost = 1'b0;
    ring_in_data = {2'd1, write, 3'(node), 10'(addr), data};
    ring_in_valid = 1'b1;
    while (!ring_accepted && !ring_dropped) begin
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    while (!ring_answered && !ring_dropped && !ring_lost) begin
      @(negedge ring_clk);
    end
    if (verbose) begin
      $display("ring node %0d addr %h write %0d: accepted at ring cycle %0d, answered %0d cycles later",
               node, addr, write, ring_accept_cycle, ring_cycle - ring_accept_cycle);
    end
    if (ring_dropped || ring_lost) begin
      kind = KIND_DROPPED;
      rdata = '0;
    end else begin
      take_response(node, addr, write, data, kind, rdata);
    end
    ring_lock = 1'b0;
  endtask

  // Two reads, the second offered from the cycle after the first is taken. ring_in_ready must
  // hold the second off until the first response has left.
  task automatic ring_read_overlap(input int node, input int addr, input int next_node, input int next_addr,
                                   output int kind, output logic [31:0] rdata,
                                   output int next_kind, output logic [31:0] next_rdata);
    bit first_answered;
    int refused;
    while (ring_lock) begin
      @(negedge ring_clk);
    end
    ring_lock = 1'b1;
    @(negedge ring_clk);
    ring_accepted = 1'b0;
    ring_answered = 1'b0;
    ring_in_data = {2'd1, 1'b0, 3'(node), 10'(addr), 32'd0};
    ring_in_valid = 1'b1;
    while (!ring_accepted) begin
      @(negedge ring_clk);
    end

    ring_accepted = 1'b0;
    ring_in_data = {2'd1, 1'b0, 3'(next_node), 10'(next_addr), 32'd0};
    first_answered = 1'b0;
    refused = 0;
    kind = KIND_DROPPED;
    rdata = '0;
    while (!ring_accepted) begin
      @(negedge ring_clk);
      if (!ring_accepted) begin
        refused++;
      end
      if (ring_answered && !first_answered) begin
        take_response(node, addr, 1'b0, '0, kind, rdata);
        ring_answered = 1'b0;
        first_answered = 1'b1;
      end
    end
    ring_in_valid = 1'b0;
    $display("ring request offered behind another refused for %0d ring cycles", refused);
    if (!first_answered) begin
      error($sformatf("ring request to node %0d taken before the response of the one ahead of it", next_node));
    end

    while (!ring_answered) begin
      @(negedge ring_clk);
    end
    take_response(next_node, next_addr, 1'b0, '0, next_kind, next_rdata);
    ring_lock = 1'b0;
  endtask

  task automatic ring_write(input int node, input int addr, input logic [31:0] data);
    int kind;
    logic [31:0] rdata;
    ring_access(node, addr, 1'b1, data, kind, rdata);
    if (kind != KIND_RESPONSE) begin
      error($sformatf("write to node %0d addr %h: kind %0d", node, addr, kind));
    end
  endtask

  task automatic ring_read(input int node, input int addr, output logic [31:0] data);
    int kind;
    ring_access(node, addr, 1'b0, '0, kind, data);
    if (kind != KIND_RESPONSE) begin
      error($sformatf("read of node %0d addr %h: kind %0d", node, addr, kind));
    end
  endtask

  task automatic expect_kind(input int node, input int addr, input bit write, input int want, input string what);
    int kind;
    logic [31:0] rdata;
    ring_access(node, addr, write, 32'h0000_1234, kind, rdata);
    if (kind != want) begin
      error($sformatf("%s: kind %0d, expected %0d", what, kind, want));
    end
  endtask

  task automatic wait_ready(input int node, input int mask);
    int kind;
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      ring_access(node, STATUS, 1'b0, '0, kind, data);
      if (kind == KIND_RESPONSE && (int'(data) & mask) == mask) begin
        break;
      end
      tries++;
      if (tries > 2000) begin
        error($sformatf("node %0d STATUS never showed %h", node, mask));
        break;
      end
      repeat (4) @(negedge ring_clk);
    end
  endtask

  // writes only the staging words that changed
  task automatic stage_flow(input install_t r);
    logic [31:0] words [6];
    words[0] = r.cid[31:0];
    words[1] = r.cid[63:32];
    for (int i = 0; i < 4; i++) begin
      words[2 + i] = r.key[32 * i +: 32];
    end
    for (int i = 0; i < 6; i++) begin
      if (stage_cache[r.node][i] !== words[i]) begin
        ring_write(r.node, INST_CID0 + i, words[i]);
        stage_cache[r.node][i] = words[i];
      end
    end
  endtask

  // The ring master notes when the write is taken and answered. An INSTALL answered with an error
  // had no effect, because the partition still held an earlier install, so we write it again.
  task automatic install_write(input install_t r, output int kind);
    logic [31:0] rdata;
    int refused;
    refused = 0;
    forever begin
      install_writing = r.number;
      ring_access(r.node, INSTALL, 1'b1, {23'd0, r.remove, 8'(r.index)}, kind, rdata);
      install_writing = -1;
      if (kind != KIND_ERROR || refused == INSTALL_TRIES) begin
        break;
      end
      refused++;
      install_refused++;
      repeat (4) @(negedge ring_clk);
    end
    if (refused != 0) begin
      $display("INSTALL of index %0d at node %0d answered with an error %0d times before it was taken", r.index, r.node, refused);
    end
    if (kind != KIND_RESPONSE) begin
      install_taken_ns[r.number] = 0.0;
      install_answered_ns[r.number] = 0.0;
    end
  endtask

  task automatic install_flow(input install_t r);
    int kind;
    stage_flow(r);
    // some frames are timed from the cycle the ring takes the INSTALL write
    if (r.early) begin
      accept_token = r.token;
    end
    install_write(r, kind);
    if (kind != KIND_RESPONSE) begin
      error($sformatf("install at node %0d index %0d: kind %0d", r.node, r.index, kind));
    end
  endtask

  // An INSTALL write timed from the first beat of the segment that the case puts ahead of it.
  // Aimed, the gated frames go so that the ring takes the write offset cycles after that beat as
  // long as rx_tready stays high. Following, the traffic runs on and the write is offered at once
  // after the beat, so that the ring takes it at its next edge.
  task automatic timed_install(input install_t r);
    int port;
    int segment;
    int gate_position;
    int lead;
    int id;
    int kind;
    real ring_edge;
    real aim;
    real first_edge;
    real remainder;
    port = r.node - 1;
    segment = r.after - 1;
    stage_flow(r);

    if (r.follow) begin
      while (first_beat_time[segment] == 0) begin
        @(negedge clk);
        #0.01;
      end
      ring_now = 1'b1;
      install_write(r, kind);
    end else begin
      gate_position = first_waiting(port, r.gate);
      lead = 0;
      for (int k = gate_position; port_list[epoch_now][port][k] != segment; k++) begin
        id = port_list[epoch_now][port][k];
        lead += beats_of(frames[id].wire_len) * frames[id].repeat_count + frames[port_list[epoch_now][port][k + 1]].gap;
      end
      while (rx_position[port] < gate_position) begin
        @(negedge clk);
      end
      while (ring_lock) begin
        @(negedge ring_clk);
      end
      @(negedge clk);

      // the first ring edge far enough ahead that is not within 50 ps of a core edge
      ring_edge = ring_rise_ns;
      while (ring_edge < $realtime + 8.0 || ring_edge < $realtime + real'(r.offset + lead + 3) * clock_period_ns) begin
        ring_edge += RING_PERIOD_NS;
      end
      forever begin
        aim = ring_edge - real'(r.offset) * clock_period_ns;
        remainder = aim - core_rise_ns - $floor((aim - core_rise_ns) / clock_period_ns) * clock_period_ns;
        if (remainder > 0.05 && remainder < clock_period_ns - 0.05) begin
          break;
        end
        ring_edge += RING_PERIOD_NS;
      end
      first_edge = aim - remainder - real'(lead) * clock_period_ns;

      // The gate process gets its own copies, because Verilator shares the task variables that a
      // forked branch reads between concurrent calls.
      fork
        automatic int gate = r.gate;
        automatic real release_ns = first_edge - clock_period_ns + 0.1;
        begin
          #(release_ns - $realtime);
          token_done[gate] = 1'b1;
        end
      join_none
      #(ring_edge - 7.5 - $realtime);
      install_write(r, kind);
    end
    if (kind != KIND_RESPONSE) begin
      error($sformatf("install at node %0d index %0d: kind %0d", r.node, r.index, kind));
    end
    $display("INSTALL of index %0d taken at cycle %0d, %0d cycles after the first beat of frame %0d%s",
             r.index, ring_accept_core, ring_accept_core - first_beat_time[segment], segment,
             r.follow ? "" : $sformatf(" (aimed at %0d)", r.offset));
  endtask

  task automatic install_thread(input int node, input int ep);
    for (int i = 0; i < install_total; i++) begin
      if (installs[i].epoch == ep && installs[i].node == node && (installs[i].gate != 0 || installs[i].follow)) begin
        timed_install(installs[i]);
        token_done[installs[i].token] = 1'b1;
      end else if (installs[i].epoch == ep && installs[i].node == node && installs[i].after != 0) begin
        while (!frame_accepted[installs[i].after - 1]) begin
          @(negedge clk);
        end
        if (installs[i].register_write) begin
          ring_write(node, installs[i].index, installs[i].cid[31:0]);
        end else begin
          install_flow(installs[i]);
        end
        token_done[installs[i].token] = 1'b1;
      end
    end
  endtask

  task automatic start_install_threads(input int ep);
    for (int n = 1; n <= 4; n++) begin
      fork
        automatic int node = n;
        install_thread(node, ep);
      join_none
    end
  endtask

  // power-on reset of both domains
  task automatic power_on;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (8) @(negedge clk);
    in_reset = 1'b1;
    outputs_judged = 1'b1;
    repeat (8) @(negedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
    rst_n = 1'b1;
    ever_reset = 1'b1;
  endtask

  task automatic bring_up(input int ep);
    logic [31:0] data;
    wait_ready(NODE_TOP, 1);
    for (int n = 1; n <= 4; n++) begin
      wait_ready(n, 1);
      sweep_port[n - 1] = sweep_value;
      if (sweep_value != 16) begin
        ring_write(n, SWEEP, 32'(sweep_value));
      end
    end
    for (int i = 0; i < install_total; i++) begin
      if (installs[i].epoch == ep && installs[i].after == 0 && !installs[i].probe) begin
        install_flow(installs[i]);
      end
    end

    // releases from before a core reset must be taken and dropped before SLOT_ENABLE
    for (int q = 0; q < 2; q++) begin
      stale_left[q] = held[q].size();
      send_stale[q] = 1'b1;
    end
    while (stale_left[0] != 0 || stale_left[1] != 0) begin
      @(negedge clk);
    end
    send_stale[0] = 1'b0;
    send_stale[1] = 1'b0;

    ring_read(NODE_TOP, STATUS, data);
    if ((data[2:1] & ~enabled_early) != 2'b00) begin
      error($sformatf("top STATUS %h: slot supply live before SLOT_ENABLE", data));
    end
    ring_write(NODE_TOP, SLOT_ENABLE, 32'd3);
    wait_ready(NODE_TOP, 32'h7);
    repeat (400) @(negedge clk);
  endtask

  // core reset with traffic running
  task automatic core_reset(input int hold_cycles);
    rx_hold = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    in_reset = 1'b1;
    forget_design_state();
    repeat (hold_cycles) @(negedge clk);
    rx_hold = 1'b0;
    epoch_now++;
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  function automatic bit all_out();
    for (int p = 0; p < 4; p++) begin
      if (rx_epoch[p] != epoch_now || rx_position[p] < list_size[epoch_now][p]) begin
        return 1'b0;
      end
      if (out_pos[p] < list_size[epoch_now][p] || out_in_frame[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit closes_pending();
    for (int q = 0; q < 2; q++) begin
      foreach (newest_map[q][s]) begin
        if (newest_map[q][s].expect_reason != REASON_OPEN) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // all frames out, then every batch that must close has its completion
  task automatic drain;
    longint start;
    start = cycle;
    while (!all_out()) begin
      @(negedge clk);
      if (cycle - start > 60000) begin
        for (int p = 0; p < 4; p++) begin
          $display("port %0d: sent %0d of %0d, out %0d", p, rx_position[p], list_size[epoch_now][p], out_pos[p]);
        end
        error("frames missing on the host-write streams");
        return;
      end
    end
    start = cycle;
    while (closes_pending()) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        report_open_batches();
        return;
      end
    end
  endtask

  function automatic void report_open_batches();
    for (int q = 0; q < 2; q++) begin
      foreach (newest_map[q][s]) begin
        if (newest_map[q][s].expect_reason != REASON_OPEN) begin
          error($sformatf("no completion for the batch opened by frame %0d (reason %0d expected)",
                          newest_map[q][s].opener, newest_map[q][s].expect_reason));
        end
      end
    end
  endfunction

  task automatic check_counters(input int ep);
    logic [31:0] data;
    logic [31:0] status;
    int count_before;
    int want;
    int joined [4];
    int queued;
    string names [4];
    names = '{"FRAMES", "ELIGIBLE", "JOINED", "BAD"};
    for (int p = 0; p < 4; p++) begin
      for (int which = 0; which < 4; which++) begin
        ring_read(p + 1, FRAMES + which, data);
        want = expected_counter(ep, p, which);
        if (which == 2) begin
          want -= slot_misses[p];
          joined[p] = int'(data);
        end
        if (int'(data) != want) begin
          error($sformatf("port %0d %s reads %0d, expected %0d", p, names[which], data, want));
        end
      end
    end

    // every pushed slot is either taken by a joining packet or still queued
    ring_read(NODE_TOP, STATUS, status);
    for (int q = 0; q < 2; q++) begin
      queued = status[3 + q] ? queued_at_end[q] : 16;
      ring_read(NODE_TOP, POP0 + q, data);
      if (queued >= 0 && int'(data) != joined[2 * q] + joined[2 * q + 1] + queued) begin
        error($sformatf("POP%0d reads %0d, expected %0d joined and %0d queued", q, data,
                        joined[2 * q] + joined[2 * q + 1], queued));
      end
    end
    for (int q = 0; q < 2; q++) begin
      count_before = completions[q];
      ring_read(NODE_TOP, CPL0 + q, data);
      if (int'(data) < count_before || int'(data) > completions[q]) begin
        error($sformatf("CPL%0d reads %0d, host received %0d", q, data, completions[q]));
      end
    end
  endtask

  // figures of the sustained workload
  task automatic workload_figures;
    real rate;
    real slowest;
    int count;
    longint first;
    longint last;
    slowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      count = list_size[0][p] - WARMUP_FRAMES;
      first = first_beat_time[port_list[0][p][WARMUP_FRAMES]];
      last = last_beat_time[port_list[0][p][list_size[0][p] - 1]];
      rate = real'(count) * 1000.0 / real'(last - first + 1);
      $display("port %0d: %0d eligible packets in %0d cycles", p, count, last - first + 1);
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE load_start_ns %0.1f", real'(first_beat_time[port_list[0][0][WARMUP_FRAMES]]) * period_ns);
    $display("FIGURE load_end_ns %0.1f", real'(last_beat_time[port_list[0][0][list_size[0][0] - 1]]) * period_ns);
    $display("FIGURE rx_stall_cycles %0d", rx_stall_cycles);
    $display("FIGURE passed_eligible %0d", passed_eligible);
    $display("FIGURE eligible_per_kcycle %0.3f", slowest);
    if (rx_stall_cycles != 0 || passed_eligible != 0) begin
      error($sformatf("sustained workload: %0d stall cycles and %0d eligible packets passed, both must be 0",
                      rx_stall_cycles, passed_eligible));
    end
    if (slowest < 90.9) begin
      error($sformatf("sustained workload: %0.3f eligible packets per 1000 cycles, at least 90.9 required", slowest));
    end
  endtask

  // runs

  task automatic run_workload;
    sweep_value = 16;
    release_delay = '{400, 400};
    bring_up(0);
    traffic_on = 1'b1;
    drain();
    traffic_on = 1'b0;
    check_counters(0);
    workload_figures();
  endtask

  task automatic run_errors;
    int start [4];
    int finish [4];
    int burst [4];
    longint held_out [4];
    int fifth [4];
    int count;
    int bad;
    longint first;
    longint last;
    sweep_value = 0;
    release_delay = '{150, 150};
    bring_up(0);
    start_install_threads(0);
    traffic_on = 1'b1;
    wait_phase(1);

    // the phase's flows go in during the traffic ahead of it
    for (int i = 0; i < install_total; i++) begin
      while (installs[i].after != 0 && !token_done[installs[i].token]) begin
        @(negedge clk);
      end
    end

    // One eligible packet every 12 cycles per port, with MAC errors on some or all of them, must
    // never lower rx_tready.
    release_delay = '{100, 100};
    release_spread = '{2900, 2900};
    for (int p = 0; p < 4; p++) begin
      start[p] = first_waiting(p, 1);
      finish[p] = first_waiting(p, BURST_TOKEN);
      burst[p] = first_waiting(p, BURST_TOKEN + 1);
    end
    ready_watch = 1'b1;
    token_done[1] = 1'b1;
    wait_out(finish);
    ready_watch = 1'b0;

    for (int p = 0; p < 4; p++) begin
      count = finish[p] - start[p];
      bad = 0;
      for (int k = start[p]; k < finish[p]; k++) begin
        bad += frames[port_list[0][p][k]].mac_error;
      end
      first = first_beat_time[port_list[0][p][start[p]]];
      last = first_beat_time[port_list[0][p][finish[p] - 1]];
      $display("port %0d: %0d segments, %0d with a MAC error, one every %0.2f cycles, rx_tready low for %0d cycles",
               p, count, bad, real'(last - first) / real'(count - 1), ready_low[p]);
      if (ready_low[p] != 0) begin
        error($sformatf("port %0d with MAC errors on %0d of %0d segments: rx_tready low for %0d cycles from cycle %0d, with one eligible packet every 12 cycles",
                        p, bad, count, ready_low[p], ready_low_first[p]));
      end
    end

    // Short bad segments of eight open batches per port wait in the egress behind a hold of both
    // host-write streams. Released, they leave one every 3 cycles, so their error closes are raised
    // faster than they are decided and the fifth waits for room in the error close table.
    token_done[BURST_TOKEN] = 1'b1;
    wait_out(burst);
    hw_hold = '{1'b1, 1'b1};
    token_done[BURST_TOKEN + 1] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      while (rx_position[p] < first_from(p, BURST_TOKEN + 2)) begin
        @(negedge clk);
      end
    end
    repeat (BURST_SETTLE) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      held_out[p] = done_frames[p];
      fifth[p] = 0;
    end
    hw_hold = '{1'b0, 1'b0};
    first = cycle;
    while ((fifth[0] == 0 || fifth[1] == 0 || fifth[2] == 0 || fifth[3] == 0) && cycle - first < 1000) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        if (fifth[p] == 0 && done_frames[p] - held_out[p] >= 5) begin
          fifth[p] = int'(cycle - first);
        end
      end
    end
    // bad frames behind long host-write holds, while other closes wait behind them
    wait_phase(BURST_TOKEN + 2);
    stall_phases(BURST_TOKEN + 2);
    if (!(port_stuck[0] || port_stuck[1] || port_stuck[2] || port_stuck[3])) begin
      drain();
      check_counters(0);
    end

    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d short bad segments held, the fifth out %0d cycles after the host-write hold ended",
               p, first_from(p, BURST_TOKEN + 2) - burst[p], fifth[p]);
      if (fifth[p] == 0 || fifth[p] > BURST_SPAN) begin
        error($sformatf("port %0d: the fifth short bad segment left %0d cycles after the host-write hold ended, more than %0d",
                        p, fifth[p], BURST_SPAN));
      end
    end
  endtask

  task automatic run_install;
    int segment;
    int early;
    int joined;
    sweep_value = 16;
    release_delay = '{200, 300};
    bring_up(0);
    start_install_threads(0);
    traffic_on = 1'b1;
    wait_phase(64);

    // Port 0 alone at SWEEP 1, with every install written while segments of the old flow arrive
    // at its index. A segment whose first beat was taken before ring_in took the write must be
    // decided against the old flow.
    write_sweep(0, 1);
    token_done[64] = 1'b1;
    drain();
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());
    check_counters(0);

    early = 0;
    joined = 0;
    for (int i = 0; i < install_total; i++) begin
      if ((installs[i].gate != 0 || installs[i].follow) && frames[installs[i].after - 1].flow == installs[i].index) begin
        segment = installs[i].after - 1;
        if (first_beat_ns[segment] < install_taken_ns[i]) begin
          early++;
          joined += took_slot[segment];
        end
      end
    end

    // an install behind a held header must be taken while the MAC still holds it
    for (int i = 0; i < install_total; i++) begin
      segment = installs[i].after - 1;
      if (installs[i].follow && frames[segment].pause && install_taken_cycle[i] > first_beat_time[segment] + MAC_PAUSE) begin
        error($sformatf("INSTALL of index %0d taken %0d cycles after the first beat of frame %0d, after the MAC resumed it",
                        installs[i].index, install_taken_cycle[i] - first_beat_time[segment], segment));
      end
    end
    $display("%0d segments arrived before their index's INSTALL write, %0d of them joined the old flow's batch", early, joined);
    if (early < 20) begin
      error($sformatf("only %0d segments arrived before their index's INSTALL write, the run needs 20", early));
    end
  endtask

  task automatic run_core_reset;
    int kind;
    logic [31:0] data;
    sweep_value = 16;
    release_delay = '{3000, 3000};
    bring_up(0);
    traffic_on = 1'b1;
    while (rx_position[0] < 150) begin
      @(negedge clk);
    end

    // a core register read in flight when the reset comes
    fork
      begin
        int k;
        logic [31:0] d;
        ring_access(4, FRAMES, 1'b0, '0, k, d);
        $display("read in flight at the core reset answered at cycle %0d with kind %0d", cycle, k);
      end
    join_none

    // aimed at the read's handshake into the core of partition 3, about 8 ring cycles after it was taken
    repeat (10) @(negedge ring_clk);
    while (!(rx_mid_frame[0] && rx_mid_frame[2])) begin
      @(negedge clk);
    end
    $display("core reset at cycle %0d", cycle);

    // an install offered in the first ring cycle after the reset
    fork
      begin
        longint released;
        @(posedge rst_n);
        released = ring_cycle;
        if (ring_lock) begin
          error("ring still busy when the core reset ended");
        end
        // offered at once, so that it is taken on the first ring clock edge after the reset
        ring_now = 1'b1;
        ring_access(1, INSTALL, 1'b1, {24'd0, 8'(installs[0].index)}, kind, data);
        $display("install after the core reset taken %0d ring cycles after the reset ended", ring_accept_cycle - released);
        if (kind != KIND_ERROR) begin
          error($sformatf("install right after the core reset answered with kind %0d", kind));
        end
        ring_access(2, FRAMES, 1'b0, '0, kind, data);
        if (kind != KIND_ERROR) begin
          error($sformatf("counter read during the clear walk answered with kind %0d", kind));
        end
        ring_access(1, STATUS, 1'b0, '0, kind, data);
        if (kind != KIND_RESPONSE) begin
          error($sformatf("STATUS read after the core reset answered with kind %0d", kind));
        end
      end
    join_none
    // core registers answer with errors while the core is in reset
    fork
      begin
        int first_kind;
        int next_kind;
        logic [31:0] first_data;
        logic [31:0] next_data;
        while (!in_reset) begin
          @(negedge clk);
        end
        ring_read_overlap(3, UDP_PORT, NODE_TOP, CPL0, first_kind, first_data, next_kind, next_data);
        if (first_kind != KIND_ERROR || next_kind != KIND_ERROR) begin
          error($sformatf("UDP_PORT and CPL0 reads during the core reset: kinds %0d and %0d, expected %0d",
                          first_kind, next_kind, KIND_ERROR));
        end
        expect_kind(NODE_TOP, SLOT_ENABLE, 1'b1, KIND_ERROR, "SLOT_ENABLE write during the core reset");
      end
    join_none

    // long enough for these accesses to finish, so that the ring is free when the reset ends
    core_reset(1200);
    repeat (3) @(negedge ring_clk);
    bring_up(1);
    token_done[1] = 1'b1;
    drain();
    check_counters(1);
  endtask

  task automatic run_ring_reset;
    logic [31:0] data;
    int kind;
    logic [31:0] next_data;
    int next_kind;
    bit answered;
    sweep_value = 20;
    release_delay = '{250, 250};

    // A SLOT_ENABLE write taken after ring_rst_n was asserted cannot have crossed into the core
    // before the reset, so it must be dropped with no effect. With a lead of 0 the reset acts in
    // the cycle in which the top's node would start the write's core access.
    wait_ready(NODE_TOP, 1);
    for (int lead = -1; lead <= 0; lead++) begin
      write_across_ring_reset(NODE_TOP, SLOT_ENABLE, 32'd1, lead, answered);
      ring_read(NODE_TOP, SLOT_ENABLE, data);
      if (answered || data[0]) begin
        error($sformatf("SLOT_ENABLE write taken after ring_rst_n was asserted (lead %0d): answered %0d, SLOT_ENABLE reads %h",
                        lead, answered, data));
      end
      enabled_early = data[1:0];
    end
    bring_up(0);

    // register map and ring errors
    ring_read(NODE_TOP, STATUS, data);
    if (data[4:0] != 5'b00111) begin
      error($sformatf("top STATUS %h after bring-up", data));
    end
    ring_read(NODE_TOP, SLOT_ENABLE, data);
    if (data[1:0] != 2'b11) begin
      error($sformatf("SLOT_ENABLE reads %h", data));
    end
    ring_write(NODE_TOP, SLOT_ENABLE, 32'd0);
    ring_read(NODE_TOP, SLOT_ENABLE, data);
    if (data[1:0] != 2'b11) begin
      error($sformatf("SLOT_ENABLE reads %h after a write of 0", data));
    end
    // top counters before traffic, each core read right behind one that returns another value
    for (int q = 0; q < 2; q++) begin
      ring_read(NODE_TOP, POP0 + q, data);
      if (data != 32'd16) begin
        error($sformatf("POP%0d reads %0d before traffic, not the 16 slots of two full slot queues", q, data));
      end
      ring_read(NODE_TOP, CPL0 + q, data);
      if (data != 0) begin
        error($sformatf("CPL%0d reads %0d before traffic", q, data));
      end
    end
    for (int n = 1; n <= 4; n++) begin
      ring_read(n, UDP_PORT, data);
      if (data[15:0] != 16'd443) begin
        error($sformatf("node %0d UDP_PORT reads %0d", n, data));
      end
      ring_read(n, SWEEP, data);
      if (data[15:0] != 16'd20) begin
        error($sformatf("node %0d SWEEP reads %0d", n, data));
      end
    end
    expect_kind(1, 'h003, 1'b0, KIND_ERROR, "read of a missing partition address");
    expect_kind(2, 'h3FF, 1'b1, KIND_ERROR, "write of a missing partition address");
    expect_kind(NODE_TOP, 'h006, 1'b0, KIND_ERROR, "read of a missing top address");
    expect_kind(5, STATUS, 1'b0, KIND_ERROR, "request past the last node");
    expect_kind(7, STATUS, 1'b0, KIND_ERROR, "request to node 7");
    expect_kind(3, FRAMES, 1'b1, KIND_RESPONSE, "write to FRAMES");
    ring_read(3, FRAMES, data);
    if (data != 0) begin
      error($sformatf("FRAMES changed to %h by a write", data));
    end
    expect_kind(NODE_TOP, STATUS, 1'b1, KIND_RESPONSE, "write to top STATUS");
    ring_read(NODE_TOP, STATUS, data);
    if (data[4:0] != 5'b00111) begin
      error($sformatf("top STATUS changed to %h by a write", data));
    end
    for (int n = 1; n <= 4; n++) begin
      ring_read(n, INST_CID0 + 5, data);
      if (data != stage_cache[n][5]) begin
        error($sformatf("node %0d INST_KEY3 reads %h, written %h", n, data, stage_cache[n][5]));
      end
    end

    // a request offered while the one ahead of it travels to the last partition
    ring_read_overlap(4, UDP_PORT, 1, SWEEP, kind, data, next_kind, next_data);
    if (kind != KIND_RESPONSE || data[15:0] != 16'd443 || next_kind != KIND_RESPONSE || next_data[15:0] != 16'd20) begin
      error($sformatf("overlapped reads of UDP_PORT and SWEEP: kinds %0d %0d, data %0d %0d",
                      kind, next_kind, data, next_data));
    end

    start_install_threads(0);
    traffic_on = 1'b1;
    while (rx_position[0] < 150) begin
      @(negedge clk);
    end

    // a read in flight, which the ring reset drops
    fork
      begin
        int k;
        logic [31:0] d;
        ring_access(4, FRAMES, 1'b0, '0, k, d);
        if (k != KIND_DROPPED) begin
          error("read in flight across the ring reset was answered");
        end
      end
    join_none
    repeat (3) @(negedge ring_clk);
    start_ring_reset();

    // this request is offered during the reset, so it goes in on the first ready cycle
    fork
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_none
    ring_read(2, STATUS, data);
    if (data[0] != 1'b1) begin
      error($sformatf("partition 1 STATUS %h after the ring reset", data));
    end
    for (int n = 1; n <= 4; n++) begin
      ring_read(n, INST_CID0, data);
      if (data != 0) begin
        error($sformatf("node %0d INST_CID0 reads %h after the ring reset", n, data));
      end
      ring_read(n, SWEEP, data);
      if (data[15:0] != 16'd20) begin
        error($sformatf("node %0d SWEEP reads %0d after the ring reset", n, data));
      end
    end
    install_cut_by_ring_reset();
    drain();
    check_counters(0);
  endtask

  // Each probe install stages a flow at the index of an installed flow without a batch, and a ring
  // reset starts 0 to 4 ring cycles after the INSTALL write was offered. Then a segment and a short
  // packet of the old flow and of the staged flow arrive, and exactly one of the two segments must
  // take a slot: the old flow's if the write was dropped, the staged flow's if it had crossed.
  task automatic install_cut_by_ring_reset;
    int token;
    int position;
    int lead;
    int old_segment;
    int new_segment;
    int probes [$];
    bit answered [$];
    bit reply;
    token = 0;
    for (int i = 0; i < list_size[0][0] && token == 0; i++) begin
      if (frames[port_list[0][0][i]].may_pass) begin
        token = frames[port_list[0][0][i]].wait_token;
      end
    end
    wait_phase(token);

    lead = 0;
    for (int i = 0; i < install_total; i++) begin
      if (installs[i].probe) begin
        stage_flow(installs[i]);
        write_across_ring_reset(installs[i].node, INSTALL, {23'd0, installs[i].remove, 8'(installs[i].index)}, lead, reply);
        probes.push_back(i);
        answered.push_back(reply);
        lead++;
      end
    end
    token_done[token] = 1'b1;
    drain();

    // the old flow's segment and the staged flow's are the may-pass frames, in pairs
    position = first_waiting(0, token);
    foreach (probes[k]) begin
      while (!frames[port_list[0][0][position]].may_pass) begin
        position++;
      end
      old_segment = port_list[0][0][position];
      position++;
      while (!frames[port_list[0][0][position]].may_pass) begin
        position++;
      end
      new_segment = port_list[0][0][position];
      position++;
      $display("install at index %0d with a ring reset %0d ring cycles after the write: answered %0d, old flow coalesced %0d, staged flow coalesced %0d",
               installs[probes[k]].index, k, answered[k], took_slot[old_segment], took_slot[new_segment]);
      if (took_slot[old_segment] == took_slot[new_segment] || (answered[k] && !took_slot[new_segment])) begin
        error($sformatf("install at index %0d cut by a ring reset %0d ring cycles after the write: answered %0d, old flow coalesced %0d, staged flow coalesced %0d",
                        installs[probes[k]].index, k, answered[k], took_slot[old_segment], took_slot[new_segment]));
      end
    end
  endtask

  // asserts ring_rst_n and forgets the word in flight and the staging registers
  task automatic start_ring_reset;
    $display("ring reset at cycle %0d", cycle);
    ring_dropped = 1'b1;
    ring_rst_n = 1'b0;
    ring_waiting = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_dropped = 1'b0;
    for (int n = 0; n <= 4; n++) begin
      for (int i = 0; i < 6; i++) begin
        stage_cache[n][i] = '0;
      end
    end
  endtask

  // Offers one write and asserts ring_rst_n for 5 ring cycles from lead ring cycles after the offer.
  // The word is taken on the edge after the offer, so with a lead of 0 or less the reset comes first.
  task automatic write_across_ring_reset(input int node, input int addr, input logic [31:0] data, input int lead,
                                         output bit answered);
    while (ring_lock) begin
      @(negedge ring_clk);
    end
    ring_lock = 1'b1;
    @(negedge ring_clk);
    while (ring_in_ready !== 1'b1) begin
      @(negedge ring_clk);
    end
    ring_accepted = 1'b0;
    ring_answered = 1'b0;
    for (int n = (lead < 0 ? lead : 0); n < lead + 30; n++) begin
      if (n == 0) begin
        ring_in_data = {2'd1, 1'b1, 3'(node), 10'(addr), data};
        ring_in_valid = 1'b1;
      end
      if (n == lead) begin
        $display("ring reset %0d ring cycles after a write to node %0d addr %h was offered", lead, node, addr);
        ring_rst_n = 1'b0;
        for (int m = 0; m <= 4; m++) begin
          for (int i = 0; i < 6; i++) begin
            stage_cache[m][i] = '0;
          end
        end
      end
      if (n == lead + 5) begin
        ring_rst_n = 1'b1;
      end
      @(negedge ring_clk);
      if (ring_accepted) begin
        ring_in_valid = 1'b0;
      end
      // a dropped word leaves nothing outstanding
      if (!ring_rst_n && !ring_answered) begin
        ring_waiting = 1'b0;
      end
    end
    if (!ring_accepted) begin
      error($sformatf("write to node %0d addr %h offered around a ring reset was not taken", node, addr));
    end
    answered = ring_answered;
    ring_lock = 1'b0;
  endtask

  task automatic run_sweeper;
    int stalled [4];
    int fastest [4];
    int plug [4];
    int late;
    logic [31:0] data;
    sweep_value = 2;
    age_bound_check = 1'b1;
    release_delay = '{100, 700};
    bring_up(0);
    traffic_on = 1'b1;
    for (int p = 0; p < 4; p++) begin
      stalled[p] = first_waiting(p, 1);
      fastest[p] = first_waiting(p, 2);
    end

    // batches age while host stalls hold frames ahead of their closes
    wait_out(stalled);
    age_bound_check = 1'b0;
    hw_stall_enable = '{1'b1, 1'b1};
    token_done[1] = 1'b1;
    wait_out(fastest);
    hw_stall_enable = '{1'b0, 1'b0};
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());

    // one more batch per port ages with the sweeper at its fastest setting
    age_bound_check = 1'b1;
    for (int p = 0; p < 4; p++) begin
      write_sweep(p, 1);
    end
    token_done[2] = 1'b1;
    wait_phase(3);
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());

    // Batches of 23 flows per port age behind a long frame that the host holds in the egress.
    // Their closes take every op-close entry while an install to partition 0 is written and a ring
    // reset follows, so the install waits in the core across the reset. Its response may leave
    // before the reset or be dropped, and the next access there must still be answered.
    age_bound_check = 1'b0;
    for (int p = 0; p < 4; p++) begin
      plug[p] = first_waiting(p, 4);
    end
    token_done[3] = 1'b1;
    wait_out(plug);
    hw_hold = '{1'b1, 1'b1};
    token_done[4] = 1'b1;
    repeat (4 * SWEEP_VISITS * slowest_sweep() + AGE_MARGIN) @(negedge clk);
    fork
      begin
        int kind;
        logic [31:0] rdata;
        ring_access(1, INSTALL, 1'b1, {23'd0, 1'b1, 8'(free_index(1))}, kind, rdata);
        $display("install held in the core across the ring reset: kind %0d", kind);
        if (kind == KIND_ERROR) begin
          error("install held in the core across the ring reset was answered with an error");
        end
      end
    join_none
    repeat (12) @(negedge ring_clk);
    start_ring_reset();

    // The write reaches partition 0 about 15 ring cycles after the reset ends, so it waits there
    // until the hold ends and the install goes in.
    fork
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (40) @(negedge ring_clk);
        hw_hold = '{1'b0, 1'b0};
      end
    join_none
    ring_write(1, UDP_PORT, 32'd4433);
    ring_read(1, UDP_PORT, data);
    if (data[15:0] != 16'd4433) begin
      error($sformatf("UDP_PORT of partition 0 reads %0d after a write behind the held install", data));
    end
    ring_write(1, UDP_PORT, 32'd443);
    wait_phase(5);
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());

    // Three batches per port age while a short frame waits in the top behind a host-write hold.
    // The completion path takes two of their closes, and the third waits at a partition that has
    // nothing else to do. Each must reach the host exactly once when the hold ends.
    for (int p = 0; p < 4; p++) begin
      plug[p] = first_waiting(p, 6);
    end
    token_done[5] = 1'b1;
    wait_out(plug);
    hw_hold = '{1'b1, 1'b1};
    token_done[6] = 1'b1;
    repeat (4 * SWEEP_VISITS * slowest_sweep() + AGE_MARGIN) @(negedge clk);
    hw_hold = '{1'b0, 1'b0};
    wait_phase(7);
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());

    // Port 3 alone: single batches age while the flow's next segment waits for the mask unit
    // behind other eligible packets and a short packet of the flow follows it.
    token_done[7] = 1'b1;
    wait_phase(8);
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());

    // Batches of port 3's 24 flows age while a short frame waits in the egress behind a hold of
    // host-write stream 1, so their closes take the op-close entries. An install of a 25th flow
    // written then must be answered in time and wait in the core.
    for (int p = 0; p < 4; p++) begin
      plug[p] = first_waiting(p, 9);
    end
    token_done[8] = 1'b1;
    wait_out(plug);
    hw_hold[1] = 1'b1;
    token_done[9] = 1'b1;
    repeat (4 * SWEEP_VISITS * slowest_sweep() + AGE_MARGIN) @(negedge clk);
    late = late_install(4);
    stage_flow(installs[late]);
    fork
      begin
        repeat (INSTALL_HOLD) @(negedge clk);
        hw_hold[1] = 1'b0;
      end
    join_none
    install_flow(installs[late]);
    $display("INSTALL of index %0d behind the held closes answered %0.0f ring cycles after ring_in took it, hw1_tready %s",
             installs[late].index, (install_answered_ns[late] - install_taken_ns[late]) / RING_PERIOD_NS,
             hw_hold[1] ? "still held" : "released");

    // the same write again, refused while the first waits or taken as a repeat of it
    install_flow(installs[late]);
    token_done[installs[late].token] = 1'b1;
    drain();
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());
    check_counters(0);
  endtask

  // the one install of the node that the case orders among the frames
  function automatic int late_install(input int node);
    for (int i = 0; i < install_total; i++) begin
      if (installs[i].node == node && installs[i].after != 0) begin
        return i;
      end
    end
    error($sformatf("no install of node %0d during traffic in the test case", node));
    return 0;
  endfunction

  // a flow index of the node that no install of the test case uses
  function automatic int free_index(input int node);
    bit used [256];
    used = '{default: 1'b0};
    for (int i = 0; i < install_total; i++) begin
      if (installs[i].node == node) begin
        used[installs[i].index] = 1'b1;
      end
    end
    for (int index = 0; index < 256; index++) begin
      if (!used[index]) begin
        return index;
      end
    end
    return 0;
  endfunction

  // the port's first frame that waits for the token or a later one
  function automatic int first_from(input int port, input int token);
    int position;
    position = list_size[epoch_now][port];
    for (int later = 255; later >= token; later--) begin
      position = first_waiting(port, later) < position ? first_waiting(port, later) : position;
    end
    return position;
  endfunction

  function automatic int first_waiting(input int port, input int token);
    for (int i = 0; i < list_size[epoch_now][port]; i++) begin
      if (frames[port_list[epoch_now][port][i]].wait_token == token) begin
        return i;
      end
    end
    return list_size[epoch_now][port];
  endfunction

  // every frame of each port ahead of the given list positions has left
  task automatic wait_out(input int position [4]);
    for (int p = 0; p < 4; p++) begin
      while (out_pos[p] < position[p] || out_in_frame[p]) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic wait_batches_closed(input longint limit);
    longint start;
    start = cycle;
    while (newest_map[0].size() != 0 || newest_map[1].size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        error($sformatf("batches still open %0d cycles after the traffic stopped", limit));
        break;
      end
    end
  endtask

  // every frame ahead of the token's first has left, and every batch that must close has closed
  task automatic wait_phase(input int token);
    int position [4];
    longint start;
    // a port without this token stops at its next one
    for (int p = 0; p < 4; p++) begin
      position[p] = list_size[epoch_now][p];
      for (int later = 255; later >= token; later--) begin
        if (first_waiting(p, later) < position[p]) begin
          position[p] = first_waiting(p, later);
        end
      end
    end
    wait_out(position);
    start = cycle;
    while (closes_pending()) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        report_open_batches();
        return;
      end
    end
  endtask

  task automatic wait_releases(input int q);
    longint start;
    start = cycle;
    while (pending[q].size() > 0) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        error($sformatf("pair %0d: %0d releases still waiting to be taken", q, pending[q].size()));
        return;
      end
    end
    repeat (100) @(negedge clk);
  endtask

  task automatic write_sweep(input int port, input int value);
    ring_write(port + 1, SWEEP, 32'(value));
    sweep_port[port] = value;
  endtask

  // Ports 2 and 3 sweep every third cycle, so ops that delay a visit move it to either phase.
  task automatic run_ctx_collide;
    int sweep_values [4];
    int start [4];
    int count;
    longint first;
    longint last;
    sweep_value = 1;
    age_bound_check = 1'b1;
    release_delay = '{120, 60};
    bring_up(0);
    write_sweep(2, 3);
    write_sweep(3, 3);
    traffic_on = 1'b1;
    wait_phase(1);
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());

    // Ports 0 to 3 sweep every 1, 2, 3 and 5 cycles while each takes one eligible packet every 12
    // cycles, which must never lower rx_tready.
    sweep_values = '{1, 2, 3, 5};
    release_delay = '{100, 100};
    release_spread = '{2900, 2900};
    for (int p = 0; p < 4; p++) begin
      write_sweep(p, sweep_values[p]);
      start[p] = first_waiting(p, 1);
    end
    ready_watch = 1'b1;
    token_done[1] = 1'b1;
    drain();
    ready_watch = 1'b0;
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());
    check_counters(0);

    for (int p = 0; p < 4; p++) begin
      count = list_size[0][p] - start[p];
      first = first_beat_time[port_list[0][p][start[p]]];
      last = first_beat_time[port_list[0][p][list_size[0][p] - 1]];
      $display("port %0d SWEEP %0d: %0d segments, one every %0.2f cycles, rx_tready low for %0d cycles",
               p, sweep_values[p], count, real'(last - first) / real'(count - 1), ready_low[p]);
      if (ready_low[p] != 0) begin
        error($sformatf("port %0d with SWEEP %0d: rx_tready low for %0d cycles from cycle %0d, with one eligible packet every 12 cycles",
                        p, sweep_values[p], ready_low[p], ready_low_first[p]));
      end
    end
  endtask

  task automatic run_error_reuse;
    sweep_value = 2;
    age_bound_check = 1'b1;
    release_delay = '{0, 0};
    release_hold = '{1'b1, 1'b1};
    bring_up(0);
    traffic_on = 1'b1;

    // ports 0 and 2 keep one slot, and the host keeps every other
    wait_phase(1);
    token_done[1] = 1'b1;
    wait_phase(2);

    // from here the host releases each batch as soon as its completion arrives
    release_hold = '{1'b0, 1'b0};
    token_done[2] = 1'b1;
    drain();
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());
    $display("new batches that found no slot: port 0 %0d, port 2 %0d", slot_misses[0], slot_misses[2]);
    // the reused slot, and the full queue of the idle port of each pair
    queued_at_end = '{9, 9};
    check_counters(0);
  endtask

  task automatic run_pop_splice;
    logic [31:0] data;
    int taken;
    sweep_value = 16;
    release_delay = '{0, 0};
    release_quantum = '{48, 48};
    bring_up(0);
    traffic_on = 1'b1;
    wait_phase(1);
    wait_releases(0);
    $display("one-segment batches that found no slot or link room: %0d %0d %0d %0d",
             slot_misses[0], slot_misses[1], slot_misses[2], slot_misses[3]);

    // the host keeps pair 0's batches until 18 slots are left
    release_hold[0] = 1'b1;
    token_done[1] = 1'b1;
    wait_phase(2);
    release_hold[0] = 1'b0;
    token_done[2] = 1'b1;
    wait_phase(3);
    wait_releases(0);
    $display("one-segment batches that found no slot with 18 in use: port 0 %0d, port 1 %0d", slot_misses[0], slot_misses[1]);
    ring_read(NODE_TOP, STATUS, data);
    if (data[3] != 1'b0) begin
      error($sformatf("top STATUS %h: pair 0 free list empty with two slots returned", data));
    end

    // every slot of pair 0 must now reach the host exactly once
    release_hold[0] = 1'b1;
    token_done[3] = 1'b1;
    wait_phase(4);
    token_done[4] = 1'b1;
    drain();
    taken = 0;
    for (int slot = 0; slot < 2048; slot++) begin
      taken += slot_used[0][slot];
    end
    if (taken != 2048) begin
      error($sformatf("the host holds %0d slots of pair 0 after its pool ran out, not 2048", taken));
    end
    ring_read(NODE_TOP, STATUS, data);
    if (data[3] != 1'b1) begin
      error($sformatf("top STATUS %h: pair 0 free list not empty with every slot held", data));
    end
    queued_at_end[0] = 0;
    check_counters(0);
  endtask

  task automatic run_stalls;
    longint refused;
    int delivered;
    int held_back [4];
    int cut [4];
    sweep_value = 16;
    release_delay = '{300, 300};
    release_quantum = '{2048, 2048};
    bring_up(0);
    hw_stall_enable = '{1'b1, 1'b1};
    traffic_on = 1'b1;
    for (int p = 0; p < 4; p++) begin
      held_back[p] = first_waiting(p, 1);
      cut[p] = first_waiting(p, 2);
    end
    wait_out(held_back);

    // completions held back until the egress stalls and rx_tready falls
    hw_stall_enable = '{1'b0, 1'b0};
    cpl_stall = '{1'b1, 1'b1};
    repeat (2) @(negedge clk);
    delivered = completions[0];
    refused = rx_refused[0] + rx_refused[1];
    token_done[1] = 1'b1;
    repeat (9000) @(negedge clk);
    if (rx_refused[0] + rx_refused[1] == refused) begin
      error("rx_tready never fell while the completion stream was stalled");
    end
    if (completions[0] != delivered) begin
      error("completions delivered while cpl0_tready was low");
    end
    cpl_stall = '{1'b0, 1'b0};
    wait_out(cut);
    while (closes_pending()) begin
      @(negedge clk);
    end

    // a core reset while completions wait in the FIFO drops them all
    cpl_stall = '{1'b1, 1'b1};
    token_done[2] = 1'b1;
    refused = rx_refused[0];
    while (rx_refused[0] - refused < 200) begin
      @(negedge clk);
      if (cycle - last_progress > 20000) begin
        error("rx_tready never fell while the completion stream was stalled again");
        break;
      end
    end
    $display("core reset with %0d frames of port 0 out and completions held back", out_pos[0]);
    core_reset(20);
    cpl_stall = '{1'b0, 1'b0};
    bring_up(1);
    token_done[3] = 1'b1;
    drain();
    check_counters(1);
  endtask

  task automatic run_slots;
    logic [31:0] data;
    int first_late;
    sweep_value = 16;
    release_delay = '{200, 200};
    release_hold = '{1'b1, 1'b0};
    bring_up(0);
    traffic_on = 1'b1;
    drain();
    repeat (200) @(negedge clk);
    $display("host holds %0d batches of pair 0 at the core reset (%0d completions)", held[0].size(), completions[0]);

    // a top core register read whose handshake the reset cuts
    fork
      begin
        int k;
        logic [31:0] d;
        ring_access(NODE_TOP, CPL0, 1'b0, '0, k, d);
        $display("top read in flight at the core reset answered with kind %0d", k);
      end
    join_none
    repeat (4) @(negedge ring_clk);
    core_reset(400);
    bring_up(1);
    hw_stall_enable = '{1'b1, 1'b1};
    token_done[1] = 1'b1;

    // port 0 drains the pool while the host keeps every batch
    first_late = first_waiting(0, 2);
    while (rx_position[0] < first_late || out_pos[0] < first_late) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    ring_read(NODE_TOP, STATUS, data);
    if (data[3] != 1'b1) begin
      error($sformatf("top STATUS %h: pair 0 free list not empty with every slot held", data));
    end
    ring_read(NODE_TOP, POP0, data);
    $display("pool drained: POP0 %0d, %0d batches held", data, held[0].size());

    // late release of everything
    hw_stall_enable = '{1'b0, 1'b0};
    release_hold[0] = 1'b0;
    while (held[0].size() > 0) begin
      Release r;
      r = held[0].pop_front();
      r.due = cycle;
      pending[0].push_back(r);
    end
    while (pending[0].size() > 0) begin
      @(negedge clk);
    end
    repeat (400) @(negedge clk);
    ring_read(NODE_TOP, STATUS, data);
    if (data[3] != 1'b0) begin
      error($sformatf("top STATUS %h: pair 0 free list empty after the release", data));
    end
    token_done[2] = 1'b1;
    drain();
    check_counters(1);
  endtask

  task automatic run_sleep;
    sweep_value = 1;
    release_delay = '{100, 100};
    bring_up(0);
    repeat (3000) @(negedge clk);
    traffic_on = 1'b1;
    drain();
    wait_batches_closed(3 * 4 * SWEEP_VISITS * slowest_sweep());
    repeat (3000) @(negedge clk);
    $display("core reset while asleep at cycle %0d", cycle);
    release_hold = '{1'b1, 1'b1};
    core_reset(8);
    bring_up(1);
    repeat (3000) @(negedge clk);
    token_done[1] = 1'b1;
    drain();
    check_counters(1);
  endtask

  task automatic wait_port_out(input int port, input int position);
    while (out_pos[port] < position || out_in_frame[port]) begin
      @(negedge clk);
    end
  endtask

  // batches opened from list position first up to last that must close, and how many have
  function automatic int closes_between(input int port, input int first, input int last, input bit closed);
    int count;
    int id;
    count = 0;
    for (int k = first; k < last; k++) begin
      id = port_list[epoch_now][port][k];
      if (frames[id].outcome == 1 && frames[id].batch_reason != REASON_OPEN && (!closed || opener_closed[id])) begin
        count++;
      end
    end
    return count;
  endfunction

  // After a host-write hold ends, the batches opened by the frames from list position first up to
  // the token's first must complete. Then the port must take and send the rest of its frames.
  task automatic expect_recovery(input int port, input int first, input int token, input longint released,
                                 input longint limit);
    int plain;
    int last;
    int expected;
    longint start;
    longint low;
    longint longest;
    plain = first_waiting(port, token);
    last = list_size[epoch_now][port];
    expected = closes_between(port, first, plain, 1'b0);
    while (closes_between(port, first, plain, 1'b1) < expected && cycle - released < limit) begin
      @(negedge clk);
    end
    if (closes_between(port, first, plain, 1'b1) < expected) begin
      port_stuck[port] = 1'b1;
      error($sformatf("port %0d hangs: %0d of %0d completions within %0d cycles after hw%0d_tready rose at cycle %0d",
                      port, closes_between(port, first, plain, 1'b1), expected, limit, port / 2, released));
    end else begin
      $display("port %0d: %0d completions, the last %0d cycles after hw%0d_tready rose",
               port, expected, cycle - released, port / 2);
    end

    token_done[token] = 1'b1;
    start = cycle;
    low = 0;
    longest = 0;
    while (out_pos[port] < last || out_in_frame[port]) begin
      @(negedge clk);
      low = (rx_position[port] < last && rx_tready[port] !== 1'b1) ? low + 1 : 0;
      longest = low > longest ? low : longest;
      if (low > READY_LOW_LIMIT || cycle - start > FURTHER_FRAMES_LIMIT) begin
        port_stuck[port] = 1'b1;
        error($sformatf("port %0d hangs: %0d of %0d further frames taken and %0d frames of the port still to send after %0d cycles, rx%0d_tready low for the last %0d",
                        port, rx_position[port] - plain, last - plain, last - out_pos[port], cycle - start, port, low));
        return;
      end
    end
    $display("port %0d: %0d further frames taken and sent, rx%0d_tready low for at most %0d cycles at a time",
             port, last - plain, port, longest);
  endtask

  // The port's aging batches close while its bad segments wait in the egress behind a hold of its
  // host-write stream. The hold starts hold_after cycles after the first beat of the last segment
  // that opened an aging batch.
  task automatic aged_behind_errors(input int port, input int token, input int hold_after, input int hold_cycles);
    int first;
    int bad;
    int plain;
    int aging_last;
    longint hold_start;
    first = first_waiting(port, token);
    bad = first_waiting(port, token + 1);
    plain = first_waiting(port, token + 2);
    aging_last = 0;
    for (int k = first; k < bad; k++) begin
      if (frames[port_list[epoch_now][port][k]].outcome == 1 && frames[port_list[epoch_now][port][k]].batch_reason == REASON_AGED) begin
        aging_last = port_list[epoch_now][port][k];
      end
    end
    token_done[token] = 1'b1;
    wait_port_out(port, bad);
    if (cycle > first_beat_time[aging_last] + hold_after) begin
      error($sformatf("port %0d: first segments out %0d cycles after the last aging batch opened, later than the hold",
                      port, cycle - first_beat_time[aging_last]));
    end
    while (cycle < first_beat_time[aging_last] + hold_after) begin
      @(negedge clk);
    end

    hw_hold[port / 2] = 1'b1;
    hold_start = cycle;
    token_done[token + 1] = 1'b1;
    repeat (hold_cycles) @(negedge clk);
    $display("port %0d with SWEEP %0d: hw%0d_tready low from cycle %0d for %0d cycles, %0d of %0d bad segments taken, %0d completions meanwhile",
             port, sweep_port[port], port / 2, hold_start, hold_cycles, rx_position[port] - bad, plain - bad,
             closes_between(port, first, plain, 1'b1));
    hw_hold[port / 2] = 1'b0;
    expect_recovery(port, first, token + 2, cycle, RECOVERY_CYCLES + 2 * SWEEP_VISITS * sweep_interval(port));
  endtask

  // Short bad frames of many flows, each in a batch of its own, wait behind a hold of the port's
  // host-write stream.
  task automatic errors_behind_hold(input int port, input int token, input int hold_cycles);
    int first;
    int bad;
    int plain;
    first = first_waiting(port, token);
    bad = first_waiting(port, token + 1);
    plain = first_waiting(port, token + 2);
    token_done[token] = 1'b1;
    wait_port_out(port, bad);

    hw_hold[port / 2] = 1'b1;
    token_done[token + 1] = 1'b1;
    repeat (hold_cycles) @(negedge clk);
    $display("port %0d with SWEEP %0d: hw%0d_tready low for %0d cycles, %0d of %0d short bad frames taken, %0d completions meanwhile",
             port, sweep_port[port], port / 2, hold_cycles, rx_position[port] - bad, plain - bad,
             closes_between(port, first, plain, 1'b1));
    hw_hold[port / 2] = 1'b0;
    expect_recovery(port, first, token + 2, cycle, RECOVERY_CYCLES);
  endtask

  // the three stall phases, from the given token on
  task automatic stall_phases(input int token);
    // port 2 at SWEEP 1: 30 batches age behind 6 bad segments
    write_sweep(2, 1);
    aged_behind_errors(2, token, 1020, 1400);

    // port 1 at SWEEP 16: 30 batches age behind 8 bad segments
    write_sweep(1, 16);
    aged_behind_errors(1, token + 3, 4800, 12000);

    // port 3 without the sweeper: 32 short bad frames
    write_sweep(3, 0);
    errors_behind_hold(3, token + 6, 3000);
  endtask

  // The case's order of each install among the frames at its index must follow the ring: a frame
  // whose first beat came before ring_in took the write goes before it, and one that came after
  // the response goes after it.
  task automatic check_case_order;
    int position;
    int after_position;
    int id;
    int port;
    for (int i = 0; i < install_total; i++) begin
      if (install_taken_ns[i] == 0.0 || installs[i].register_write) begin
        continue;
      end
      port = installs[i].node - 1;
      after_position = -1;
      for (position = 0; position < list_size[installs[i].epoch][port]; position++) begin
        if (port_list[installs[i].epoch][port][position] == installs[i].after - 1) begin
          after_position = position;
        end
      end
      for (position = 0; position < list_size[installs[i].epoch][port]; position++) begin
        id = port_list[installs[i].epoch][port][position];
        if (!frames[id].quic || frames[id].flow != installs[i].index || first_beat_time[id] == 0) begin
          continue;
        end
        if ((first_beat_ns[id] < install_taken_ns[i] && position > after_position)
            || (first_beat_ns[id] > install_answered_ns[i] && position <= after_position)) begin
          error($sformatf("test case orders frame %0d %s the install at index %0d of port %0d, against its arrival",
                          id, position > after_position ? "after" : "before", installs[i].index, port));
        end
      end
    end
  endtask

  // run selection
  string test;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    init_state();
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    reset_age = 0;
    since_release = 0;
    rx_stall_cycles = 0;
    rx_refused = '{0, 0, 0, 0};
    stall_armed = 1'b0;
    ever_reset = 1'b0;
    queued_at_end = '{-1, -1};
    ready_watch = 1'b0;
    ready_low = '{0, 0, 0, 0};
    ready_low_first = '{0, 0, 0, 0};
    port_stuck = '{0, 0, 0, 0};
    core_rise_ns = 0.0;
    last_progress = 0;
    watchdog_limit = 400000;
    ring_cycle = 0;
    ring_reset_age = 0;
    ring_accept_cycle = 0;
    ring_accept_core = 0;
    ring_accept_ns = 0.0;
    ring_answer_ns = 0.0;
    ring_rise_ns = 0.0;
    ring_lock = 1'b0;
    ring_waiting = 1'b0;
    ring_accepted = 1'b0;
    ring_answered = 1'b0;
    ring_dropped = 1'b0;
    ring_lost = 1'b0;
    ring_now = 1'b0;
    accept_token = 0;
    install_writing = -1;
    enabled_early = 2'b00;
    ring_request = '0;
    ring_response = '0;
    install_refused = 0;
    for (int n = 0; n <= 4; n++) begin
      for (int i = 0; i < 6; i++) begin
        stage_cache[n][i] = '0;
      end
    end
    for (int i = 0; i < MAX_INSTALLS; i++) begin
      install_taken_ns[i] = 0.0;
      install_answered_ns[i] = 0.0;
      install_taken_cycle[i] = 0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    load_case(test);
    $display("test %s: %0d frames, %0d installs", test, frame_total, install_total);
    power_on();
    case (test)
      "workload": run_workload();
      "errors": run_errors();
      "install": run_install();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "sweeper": run_sweeper();
      "stalls": run_stalls();
      "slots": run_slots();
      "sleep": run_sleep();
      "ctx_collide": run_ctx_collide();
      "error_reuse": run_error_reuse();
      "pop_splice": run_pop_splice();
      default: error($sformatf("unknown test %s", test));
    endcase
    check_case_order();
    if (install_refused != 0) begin
      $display("%0d INSTALL writes were answered with an error and written again", install_refused);
    end
    $display("checked %0d frames on the host-write streams and %0d completions",
             out_frames[0] + out_frames[1] + out_frames[2] + out_frames[3], completions[0] + completions[1]);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
