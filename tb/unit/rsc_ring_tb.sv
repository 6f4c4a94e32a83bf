// Configuration ring: top node and four partition nodes, with stand-in cores
`timescale 1ps / 1ps

module rsc_ring_tb;
  import rsc_pkg::*;

  localparam int PORTS = 4;
  localparam int RING_HALF = 5000;
  localparam int WALK_CYCLES = 256;
  localparam int BUILD_CYCLES = 2048;
  localparam int MAX_LATENCY = 200;

  // An install held this many core cycles would keep a response that waited for it
  // past MAX_LATENCY ring cycles.
  localparam int LONG_DELAY = 3000;

  // Clocks
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  int   seed = 1;
  int   seed_state;
  int   phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    seed_state = seed;
    void'($urandom(seed_state));
    phase = $urandom_range(942, 0);
    #(phase);
    forever begin
      clk = 1'b1;
      #471;
      clk = 1'b0;
      #472;
    end
  end

  always #(RING_HALF) ring_clk = ~ring_clk;

  // Resets
  // The top sees both resets from its synchronisers, and the partitions get the
  // ring reset one register later and the core reset through two more registers.
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_ring_rst_n;
  logic [1:0] port_core_pipe;
  logic port_rst_n;

  always_ff @(posedge ring_clk) begin
    port_ring_rst_n <= ring_rst_n;
  end

  always_ff @(posedge clk) begin
    port_core_pipe <= {port_core_pipe[0], core_rst_n};
  end

  assign port_rst_n = port_core_pipe[1];

  // Ring wiring
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        hop_valid [PORTS + 1];
  logic [47:0] hop_data [PORTS + 1];

  // Top stand-ins
  logic        top_built;
  int          build_count;
  logic        top_ready_enable = 1'b1;
  logic [1:0]  slot_enable;
  logic [31:0] pop_count0 = 32'h1111_0001;
  logic [31:0] pop_count1 = 32'h2222_0002;
  logic [31:0] cpl_count0 = 32'h3333_0003;
  logic [31:0] cpl_count1 = 32'h4444_0004;
  logic [1:0]  live = 2'b10;
  logic [1:0]  empty = 2'b01;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      build_count <= 0;
      top_built <= 1'b0;
    end else if (build_count < BUILD_CYCLES) begin
      build_count <= build_count + 1;
    end else begin
      top_built <= 1'b1;
    end
  end

  rsc_top_ring u_top (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .to_port_valid(hop_valid[0]),
    .to_port_data(hop_data[0]),
    .from_port_valid(hop_valid[PORTS]),
    .from_port_data(hop_data[PORTS]),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(top_built & top_ready_enable),
    .slot_enable(slot_enable),
    .pop_count0(pop_count0),
    .pop_count1(pop_count1),
    .cpl_count0(cpl_count0),
    .cpl_count1(cpl_count1),
    .live(live),
    .empty(empty)
  );

  // Partition stand-ins
  logic [PORTS-1:0] slot_built = '1;
  logic [PORTS-1:0] walk_done;
  logic [PORTS-1:0] req_pending;
  logic [PORTS-1:0] gate_enable;
  logic [PORTS-1:0] gate_latch;
  logic [PORTS-1:0] gclk;
  logic [PORTS-1:0] inst_valid;
  logic [PORTS-1:0] inst_ready;
  logic [7:0]       inst_flow [PORTS];
  logic             inst_remove [PORTS];
  logic [63:0]      inst_cid [PORTS];
  logic [127:0]     inst_key [PORTS];
  logic [15:0]      cfg_udp_port [PORTS];
  logic [15:0]      cfg_sweep [PORTS];
  logic [31:0]      counters [PORTS][4];
  int               inst_delay [PORTS];
  int               inst_wait [PORTS];
  int               walk_count [PORTS];
  int               gated_edges [PORTS];

  // install log, one entry per taken install
  int               installs [PORTS];
  int               handovers [PORTS];
  logic [PORTS-1:0] presenting;
  logic [PORTS-1:0] release_at_start = '0;
  logic [7:0]       last_flow [PORTS];
  logic             last_remove [PORTS];
  logic [63:0]      last_cid [PORTS];
  logic [127:0]     last_key [PORTS];

  logic [PORTS-1:0] port_req;
  logic [PORTS-1:0] port_drain_wait;
  logic [PORTS-1:0] port_core_error;
  int               drain_waits = 0;
  int               core_errors = 0;

  always @(posedge ring_clk) begin
    if (port_drain_wait != '0) begin
      drain_waits <= drain_waits + 1;
    end
    if (port_core_error != '0) begin
      core_errors <= core_errors + 1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign port_req[p] = u_node.u_req_ack.req_q;
    assign port_drain_wait[p] = u_node.state_q == 2'd1 && !u_node.hs_idle;
    assign port_core_error[p] = u_node.state_q == 2'd2 && u_node.hs_done && u_node.hs_error;

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        walk_count[p] <= 0;
        walk_done[p] <= 1'b0;
      end else if (walk_count[p] < WALK_CYCLES) begin
        walk_count[p] <= walk_count[p] + 1;
      end else begin
        walk_done[p] <= 1'b1;
      end
    end

    // behavioural clock gate, enable latched while the clock is low
    // A waiting install holds the gate open, as the context pipeline's busy flag does in the
    // partition.
    assign gate_enable[p] = req_pending[p] | inst_valid[p] | ~port_rst_n | ~walk_done[p];

    always_latch begin
      if (!clk) begin
        gate_latch[p] = gate_enable[p];
      end
    end

    assign gclk[p] = clk & gate_latch[p];

    // A hand-over is the first cycle of an install on inst_*, also one that follows a taken
    // install without a gap. It is counted in reset too, because the reset may drop it after
    // its response has left.
    always @(posedge gclk[p]) begin
      gated_edges[p] <= gated_edges[p] + 1;
      presenting[p] <= port_rst_n && inst_valid[p] && !inst_ready[p];
      if (inst_valid[p] === 1'b1 && !presenting[p]) begin
        handovers[p] <= handovers[p] + 1;
      end
      if (!port_rst_n || !inst_valid[p] || inst_ready[p]) begin
        inst_wait[p] <= 0;
      end else begin
        inst_wait[p] <= inst_wait[p] + 1;
      end
      if (port_rst_n && inst_valid[p] && inst_ready[p]) begin
        installs[p] <= installs[p] + 1;
        last_flow[p] <= inst_flow[p];
        last_remove[p] <= inst_remove[p];
        last_cid[p] <= inst_cid[p];
        last_key[p] <= inst_key[p];
      end
    end

    // release_at_start takes a waiting install in the cycle the core side starts the next
    // INSTALL access
    assign inst_ready[p] = inst_valid[p] && (inst_wait[p] >= inst_delay[p] ||
                                             (release_at_start[p] && u_node.core_start &&
                                              u_node.core_addr == P_INSTALL));

    rsc_port_ring u_node (
      .ring_clk(ring_clk),
      .ring_rst_n(port_ring_rst_n),
      .ring_in_valid(hop_valid[p]),
      .ring_in_data(hop_data[p]),
      .ring_out_valid(hop_valid[p + 1]),
      .ring_out_data(hop_data[p + 1]),
      .clk_free(clk),
      .clk(gclk[p]),
      .rst_n(port_rst_n),
      .core_ready(walk_done[p] & slot_built[p]),
      .req_pending(req_pending[p]),
      .cfg_udp_port(cfg_udp_port[p]),
      .cfg_sweep(cfg_sweep[p]),
      .inst_valid(inst_valid[p]),
      .inst_ready(inst_ready[p]),
      .inst_flow(inst_flow[p]),
      .inst_remove(inst_remove[p]),
      .inst_cid(inst_cid[p]),
      .inst_key(inst_key[p]),
      .cnt_frames(counters[p][0]),
      .cnt_eligible(counters[p][1]),
      .cnt_joined(counters[p][2]),
      .cnt_bad(counters[p][3])
    );
  end

  // Error count and reporting
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Ring monitor
  // Counts cycles after the ring reset, checks the ready rule and the response
  // time, and keeps the last word that left on ring_out.
  int          ring_cycle = 0;
  int          since_reset = 0;
  int          ready_rise_cycle = -1;
  int          accept_cycle = -1;
  int          accepted = 0;
  int          responses = 0;
  int          max_latency = 0;
  int          response_cycle = -1;
  logic        outstanding = 1'b0;
  logic        ready_before = 1'b0;
  logic [47:0] last_response;
  int          ring_reset_epoch = 0;
  int          reset_cycles = 0;

  // The ready register falls one cycle after the synchronised reset, so a word
  // can still be taken in the first reset cycle, and is then dropped.
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_in_valid && ring_in_ready) begin
      accepted <= accepted + 1;
      accept_cycle <= ring_cycle;
    end
    if (!ring_rst_n) begin
      since_reset <= 0;
      reset_cycles <= reset_cycles + 1;
      outstanding <= 1'b0;
      if (ring_in_ready && reset_cycles > 0) begin
        fail("ring_in_ready high during ring reset");
      end
    end else begin
      reset_cycles <= 0;
      since_reset <= since_reset + 1;
      if (ring_in_ready && since_reset < 8) begin
        fail($sformatf("ring_in_ready high %0d cycles after ring reset", since_reset));
      end
      if (ring_in_ready && outstanding) begin
        fail("ring_in_ready high while a request is outstanding");
      end
      if (ring_in_ready && !ready_before) begin
        ready_rise_cycle <= ring_cycle;
      end
      if (ring_in_valid && ring_in_ready) begin
        outstanding <= 1'b1;
      end
      if (ring_out_valid) begin
        if (!outstanding) begin
          fail($sformatf("word %h on ring_out without a request", ring_out_data));
        end
        if (ring_cycle - accept_cycle > MAX_LATENCY) begin
          fail($sformatf("response after %0d ring cycles", ring_cycle - accept_cycle));
        end
        if (ring_cycle - accept_cycle > max_latency) begin
          max_latency <= ring_cycle - accept_cycle;
        end
        responses <= responses + 1;
        response_cycle <= ring_cycle;
        last_response <= ring_out_data;
        outstanding <= 1'b0;
      end
    end
    ready_before <= ring_in_ready;
  end

  // Unknown control outputs, seen only by a four-state simulator
  logic x_check = 1'b0;

  always @(posedge ring_clk) begin
    if (x_check && (^{ring_in_ready, ring_out_valid, hop_valid[0], hop_valid[1], hop_valid[2],
                      hop_valid[3], hop_valid[4]}) === 1'bx) begin
      fail("unknown ring control output");
    end
  end

  always @(posedge clk) begin
    if (x_check && (^{req_pending, inst_valid, slot_enable, gclk}) === 1'bx) begin
      fail("unknown core control output");
    end
  end

  // Host side
  function automatic logic [47:0] request_word(input logic [2:0] node, input logic [9:0] addr,
                                               input logic write, input logic [31:0] data);
    logic [47:0] word;
    word = '0;
    word[R_KIND +: 2] = KIND_REQUEST;
    word[R_WRITE] = write;
    word[R_NODE +: 3] = node;
    word[R_ADDR +: 10] = addr;
    word[R_DATA +: 32] = data;
    return word;
  endfunction

  // Offers a word and waits for the word that answers it. Returns with done clear
  // when a ring reset drops the word.
  task automatic ring_send(input logic [47:0] word, output logic [47:0] response, output logic done,
                           output int accept_at);
    int epoch;
    int start_accepted;
    int start_responses;
    epoch = ring_reset_epoch;
    start_accepted = accepted;
    start_responses = responses;
    done = 1'b0;
    response = '0;
    accept_at = -1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    while (accepted == start_accepted) begin
      @(negedge ring_clk);
      if (ring_reset_epoch != epoch) begin
        epoch = ring_reset_epoch;
      end
    end
    ring_in_valid = 1'b0;
    accept_at = accept_cycle;
    while (responses == start_responses) begin
      @(negedge ring_clk);
      if (ring_reset_epoch != epoch || !ring_rst_n) begin
        return;
      end
    end
    response = last_response;
    done = 1'b1;
  endtask

  task automatic access(input int node, input int addr, input logic write, input logic [31:0] data,
                        input logic [1:0] kind_expected, input logic [31:0] data_expected,
                        input logic check_data);
    logic [47:0] word;
    logic [47:0] response;
    logic        done;
    int          accept_at;
    word = request_word(3'(node), 10'(addr), write, data);
    ring_send(word, response, done, accept_at);
    checks++;
    if (!done) begin
      fail($sformatf("node %0d addr %h: no response", node, addr));
    end else if (response[R_KIND +: 2] != kind_expected
                 || response[R_WRITE] != write
                 || response[R_ADDR +: 10] != 10'(addr)
                 || response[R_NODE +: 3] != 3'd0
                 || (check_data && response[R_DATA +: 32] != data_expected)) begin
      fail($sformatf("node %0d addr %h write %0d: response %h, expected kind %0d data %h",
                     node, addr, write, response, kind_expected, data_expected));
    end
  endtask

  task automatic read_expect(input int node, input int addr, input logic [31:0] value);
    access(node, addr, 1'b0, $urandom(), KIND_RESPONSE, value, 1'b1);
  endtask

  task automatic write_expect(input int node, input int addr, input logic [31:0] value);
    access(node, addr, 1'b1, value, KIND_RESPONSE, value, 1'b1);
  endtask

  task automatic error_expect(input int node, input int addr, input logic write,
                              input logic [31:0] data);
    access(node, addr, write, data, KIND_ERROR, data, 1'b1);
  endtask

  task automatic read_value(input int node, input int addr, output logic [1:0] kind,
                            output logic [31:0] value);
    logic [47:0] response;
    logic        done;
    int          accept_at;
    ring_send(request_word(3'(node), 10'(addr), 1'b0, '0), response, done, accept_at);
    kind = response[R_KIND +: 2];
    value = response[R_DATA +: 32];
    if (!done) begin
      fail($sformatf("node %0d addr %h: no response", node, addr));
    end
  endtask

  task automatic wait_ready(input int node);
    logic [1:0]  kind;
    logic [31:0] value;
    int          polls;
    polls = 0;
    value = '0;
    while (!value[0]) begin
      read_value(node, 0, kind, value);
      polls++;
      if (polls > 1000) begin
        fail($sformatf("node %0d never ready", node));
        return;
      end
    end
  endtask

  task automatic wait_all_ready();
    for (int node = 0; node <= PORTS; node++) begin
      wait_ready(node);
    end
  endtask

  // Reference state
  logic [15:0] model_udp [PORTS];
  logic [15:0] model_sweep [PORTS];
  logic [31:0] model_stage [PORTS][6];
  logic [1:0]  model_slot_enable;

  task automatic model_core_reset();
    for (int p = 0; p < PORTS; p++) begin
      model_udp[p] = UDP_PORT_RESET;
      model_sweep[p] = SWEEP_RESET;
    end
    model_slot_enable = '0;
  endtask

  task automatic model_ring_reset();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 6; i++) begin
        model_stage[p][i] = '0;
      end
    end
  endtask

  // Reset drivers
  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    ring_reset_epoch++;
    repeat (cycles) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    model_ring_reset();
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    core_rst_n = 1'b1;
    model_core_reset();
  endtask

  // Register checks
  task automatic check_partition_registers(input int p);
    int          node;
    logic [31:0] value;
    node = p + 1;

    read_expect(node, P_UDP_PORT, {16'd0, model_udp[p]});
    read_expect(node, P_SWEEP, {16'd0, model_sweep[p]});
    for (int i = 0; i < 6; i++) begin
      read_expect(node, P_INST_CID0 + i, model_stage[p][i]);
    end

    value = $urandom();
    write_expect(node, P_UDP_PORT, value);
    model_udp[p] = value[15:0];
    read_expect(node, P_UDP_PORT, {16'd0, model_udp[p]});
    if (cfg_udp_port[p] != model_udp[p]) begin
      fail($sformatf("partition %0d cfg_udp_port %h", p, cfg_udp_port[p]));
    end

    value = $urandom();
    write_expect(node, P_SWEEP, value);
    model_sweep[p] = value[15:0];
    read_expect(node, P_SWEEP, {16'd0, model_sweep[p]});
    if (cfg_sweep[p] != model_sweep[p]) begin
      fail($sformatf("partition %0d cfg_sweep %h", p, cfg_sweep[p]));
    end

    for (int i = 0; i < 6; i++) begin
      value = $urandom();
      write_expect(node, P_INST_CID0 + i, value);
      model_stage[p][i] = value;
    end
    for (int i = 0; i < 6; i++) begin
      read_expect(node, P_INST_CID0 + i, model_stage[p][i]);
    end

    // read-only registers ignore writes
    write_expect(node, P_STATUS, 32'hffff_fffe);
    read_expect(node, P_STATUS, 32'd1);
    for (int i = 0; i < 4; i++) begin
      counters[p][i] = $urandom();
      read_expect(node, P_FRAMES + i, counters[p][i]);
      write_expect(node, P_FRAMES + i, $urandom());
      read_expect(node, P_FRAMES + i, counters[p][i]);
    end
    read_expect(node, P_INSTALL, 32'd0);
    for (int i = 0; i < 6; i++) begin
      read_expect(node, P_INST_CID0 + i, model_stage[p][i]);
    end

    // unknown addresses
    error_expect(node, 10'h003, 1'b0, $urandom());
    error_expect(node, 10'h00B, 1'b1, $urandom());
    error_expect(node, 10'h00F, 1'b0, $urandom());
    error_expect(node, 10'h014, 1'b1, $urandom());
    error_expect(node, 10'h3FF, 1'b0, $urandom());
    read_expect(node, P_UDP_PORT, {16'd0, model_udp[p]});
  endtask

  task automatic check_top_registers();
    logic [31:0] value;
    read_expect(0, T_STATUS, {27'd0, empty, live, 1'b1});
    write_expect(0, T_STATUS, 32'h0);
    read_expect(0, T_SLOT_ENABLE, {30'd0, model_slot_enable});
    write_expect(0, T_SLOT_ENABLE, 32'h1);
    model_slot_enable |= 2'b01;
    read_expect(0, T_SLOT_ENABLE, {30'd0, model_slot_enable});
    write_expect(0, T_SLOT_ENABLE, 32'h0);
    read_expect(0, T_SLOT_ENABLE, {30'd0, model_slot_enable});
    write_expect(0, T_SLOT_ENABLE, 32'hffff_fffe);
    model_slot_enable |= 2'b10;
    read_expect(0, T_SLOT_ENABLE, {30'd0, model_slot_enable});
    if (slot_enable != model_slot_enable) begin
      fail($sformatf("slot_enable %b", slot_enable));
    end
    pop_count0 = $urandom();
    pop_count1 = $urandom();
    cpl_count0 = $urandom();
    cpl_count1 = $urandom();
    read_expect(0, T_POP0, pop_count0);
    read_expect(0, T_POP1, pop_count1);
    read_expect(0, T_CPL0, cpl_count0);
    read_expect(0, T_CPL1, cpl_count1);
    value = $urandom();
    write_expect(0, T_POP0, value);
    write_expect(0, T_CPL1, value);
    read_expect(0, T_POP0, pop_count0);
    read_expect(0, T_CPL1, cpl_count1);
    error_expect(0, 10'h006, 1'b0, $urandom());
    error_expect(0, 10'h006, 1'b1, $urandom());
    error_expect(0, 10'h200, 1'b0, $urandom());
    live = 2'b01;
    empty = 2'b10;
    repeat (6) @(negedge ring_clk);
    read_expect(0, T_STATUS, {27'd0, empty, live, 1'b1});
  endtask

  // Requests that no node takes, and words that are not requests
  task automatic check_routing();
    logic [47:0] word;
    logic [47:0] response;
    logic [47:0] expected;
    logic        done;
    int          accept_at;
    for (int node = 5; node < 8; node++) begin
      word = request_word(3'(node), 10'h001, 1'($urandom()), $urandom());
      expected = word;
      expected[R_KIND +: 2] = KIND_ERROR;
      expected[R_NODE +: 3] = 3'(node - 5);
      ring_send(word, response, done, accept_at);
      checks++;
      if (!done || response != expected) begin
        fail($sformatf("request to node %0d: response %h, expected %h", node, response, expected));
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      if (kind == KIND_REQUEST) begin
        continue;
      end
      word = {$urandom(), $urandom()};
      word[R_KIND +: 2] = 2'(kind);
      ring_send(word, response, done, accept_at);
      checks++;
      if (!done || response != word) begin
        fail($sformatf("word %h of kind %0d came back as %h", word, kind, response));
      end
    end
  endtask

  // Flow install
  // The response to INSTALL leaves once the core side holds the install, whatever inst_ready
  // does. The install then waits on inst_* with the data staged at the write and is taken
  // exactly once.
  task automatic stage_random(input int p);
    for (int i = 0; i < 6; i++) begin
      model_stage[p][i] = $urandom();
      write_expect(p + 1, P_INST_CID0 + i, model_stage[p][i]);
    end
  endtask

  function automatic logic [63:0] staged_cid(input int p);
    return {model_stage[p][1], model_stage[p][0]};
  endfunction

  function automatic logic [127:0] staged_key(input int p);
    return {model_stage[p][5], model_stage[p][4], model_stage[p][3], model_stage[p][2]};
  endfunction

  task automatic install_write(input int p, input logic [31:0] data, input int delay,
                               output logic pending);
    int installs_before;
    int handovers_before;
    int latency;
    installs_before = installs[p];
    handovers_before = handovers[p];
    inst_delay[p] = delay;
    write_expect(p + 1, P_INSTALL, data);
    latency = response_cycle - accept_cycle;
    pending = inst_valid[p];
    checks++;
    if (latency > MAX_LATENCY) begin
      fail($sformatf("partition %0d: INSTALL answered after %0d ring cycles, inst_delay %0d", p,
                     latency, delay));
    end
    if (handovers[p] != handovers_before + 1) begin
      fail($sformatf("partition %0d: %0d hand-overs for one INSTALL", p,
                     handovers[p] - handovers_before));
    end
    if (delay >= LONG_DELAY && (installs[p] != installs_before || !pending)) begin
      fail($sformatf("partition %0d: INSTALL answered after its install was taken, inst_delay %0d",
                     p, delay));
    end else if (!(installs[p] == installs_before && pending)
                 && !(installs[p] == installs_before + 1 && !pending)) begin
      fail($sformatf("partition %0d: %0d installs taken and inst_valid %b at the INSTALL response",
                     p, installs[p] - installs_before, pending));
    end
    if (pending && (inst_flow[p] != data[7:0] || inst_remove[p] != data[8]
                    || inst_cid[p] != staged_cid(p) || inst_key[p] != staged_key(p))) begin
      fail($sformatf("partition %0d: waiting install flow %h remove %0d cid %h key %h, staged cid %h key %h",
                     p, inst_flow[p], inst_remove[p], inst_cid[p], inst_key[p], staged_cid(p),
                     staged_key(p)));
    end
  endtask

  task automatic install_taken(input int p, input int installs_before, input logic [31:0] data,
                               input logic [63:0] cid, input logic [127:0] key, input int limit);
    int cycles;
    cycles = 0;
    while (inst_valid[p] && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    checks++;
    if (inst_valid[p]) begin
      fail($sformatf("partition %0d: install not taken %0d core cycles after its response", p,
                     limit));
    end else if (installs[p] != installs_before + 1) begin
      fail($sformatf("partition %0d: %0d installs for one write", p, installs[p] - installs_before));
    end else if (last_flow[p] != data[7:0]
                 || last_remove[p] != data[8]
                 || last_cid[p] != cid
                 || last_key[p] != key) begin
      fail($sformatf("partition %0d: install flow %h remove %0d cid %h key %h, expected flow %h cid %h key %h",
                     p, last_flow[p], last_remove[p], last_cid[p], last_key[p], data[7:0], cid, key));
    end
  endtask

  // With a long delay the staging registers are written again while the install waits, which
  // the host may do once the response is in.
  task automatic check_install(input int p, input int delay, input logic remove);
    int           installs_before;
    logic [31:0]  data;
    logic [63:0]  cid;
    logic [127:0] key;
    logic         pending;
    stage_random(p);
    cid = staged_cid(p);
    key = staged_key(p);
    installs_before = installs[p];
    data = $urandom();
    data[8] = remove;
    install_write(p, data, delay, pending);
    if (pending && delay >= LONG_DELAY) begin
      stage_random(p);
    end
    install_taken(p, installs_before, data, cid, key, delay + 1000);
    inst_delay[p] = 0;
  endtask

  // A second INSTALL while the first waits is refused and leaves inst_* alone. Written again
  // once the first is taken, it is accepted.
  task automatic check_install_refused(input int p);
    int           installs_before;
    int           handovers_before;
    logic [31:0]  first_data;
    logic [31:0]  second_data;
    logic [63:0]  cid;
    logic [127:0] key;
    logic         pending;
    stage_random(p);
    cid = staged_cid(p);
    key = staged_key(p);
    installs_before = installs[p];
    first_data = $urandom();
    first_data[8] = 1'b0;
    install_write(p, first_data, LONG_DELAY + $urandom_range(3000, 0), pending);

    stage_random(p);
    second_data = $urandom();
    handovers_before = handovers[p];
    error_expect(p + 1, P_INSTALL, 1'b1, second_data);
    checks++;
    if (!inst_valid[p] || installs[p] != installs_before || handovers[p] != handovers_before) begin
      fail($sformatf("partition %0d: refused INSTALL found no waiting install (inst_valid %b, %0d taken, %0d hand-overs)",
                     p, inst_valid[p], installs[p] - installs_before, handovers[p] - handovers_before));
    end else if (inst_flow[p] != first_data[7:0] || inst_remove[p] != first_data[8]
                 || inst_cid[p] != cid || inst_key[p] != key) begin
      fail($sformatf("partition %0d: refused INSTALL changed the waiting one to flow %h remove %0d cid %h key %h",
                     p, inst_flow[p], inst_remove[p], inst_cid[p], inst_key[p]));
    end
    install_taken(p, installs_before, first_data, cid, key, inst_delay[p] + 1000);

    installs_before = installs[p];
    install_write(p, second_data, $urandom_range(40, 0), pending);
    install_taken(p, installs_before, second_data, staged_cid(p), staged_key(p), 1000);
    inst_delay[p] = 0;
  endtask

  // An INSTALL that reaches the core in the cycle the waiting install is taken is accepted.
  task automatic check_install_meets_take(input int p);
    int           installs_before;
    logic [31:0]  first_data;
    logic [31:0]  second_data;
    logic [63:0]  first_cid;
    logic [127:0] first_key;
    logic         pending;
    stage_random(p);
    first_cid = staged_cid(p);
    first_key = staged_key(p);
    installs_before = installs[p];
    first_data = $urandom();
    install_write(p, first_data, 20_000, pending);

    stage_random(p);
    second_data = $urandom();
    release_at_start[p] = 1'b1;
    access(p + 1, P_INSTALL, 1'b1, second_data, KIND_RESPONSE, second_data, 1'b1);
    release_at_start[p] = 1'b0;
    checks++;
    if (installs[p] != installs_before + 1 || last_flow[p] != first_data[7:0]
        || last_cid[p] != first_cid || last_key[p] != first_key) begin
      fail($sformatf("partition %0d: waiting install not taken as itself when the next INSTALL met it (%0d taken, flow %h)",
                     p, installs[p] - installs_before, last_flow[p]));
    end else if (!inst_valid[p] || inst_flow[p] != second_data[7:0] || inst_remove[p] != second_data[8]
                 || inst_cid[p] != staged_cid(p) || inst_key[p] != staged_key(p)) begin
      fail($sformatf("partition %0d: INSTALL that met the take of the waiting one is not held (inst_valid %b, flow %h)",
                     p, inst_valid[p], inst_flow[p]));
    end
    inst_delay[p] = 0;
    install_taken(p, installs_before + 1, second_data, staged_cid(p), staged_key(p), 1000);
  endtask

  // Core not ready
  task automatic check_not_ready(input int p);
    int          node;
    int          installs_before;
    logic [15:0] udp;
    logic [1:0]  kind;
    logic [31:0] value;
    node = p + 1;
    slot_built[p] = 1'b0;
    value = 32'd1;
    while (value[0]) begin
      read_value(node, P_STATUS, kind, value);
    end
    udp = cfg_udp_port[p];
    installs_before = installs[p];
    error_expect(node, P_UDP_PORT, 1'b0, $urandom());
    error_expect(node, P_UDP_PORT, 1'b1, $urandom());
    error_expect(node, P_FRAMES, 1'b0, $urandom());
    error_expect(node, P_INSTALL, 1'b1, $urandom());
    write_expect(node, P_INST_KEY2, 32'h5a5a_0f0f);
    model_stage[p][4] = 32'h5a5a_0f0f;
    read_expect(node, P_INST_KEY2, 32'h5a5a_0f0f);
    repeat (20) @(negedge clk);
    if (cfg_udp_port[p] != udp || installs[p] != installs_before || inst_valid[p]) begin
      fail($sformatf("partition %0d acted on a request while not ready", p));
    end
    slot_built[p] = 1'b1;
    wait_ready(node);
    read_expect(node, P_UDP_PORT, {16'd0, model_udp[p]});
  endtask

  task automatic check_top_not_ready();
    logic [1:0]  kind;
    logic [31:0] value;
    top_ready_enable = 1'b0;
    value = 32'd1;
    while (value[0]) begin
      read_value(0, T_STATUS, kind, value);
    end
    error_expect(0, T_SLOT_ENABLE, 1'b1, 32'h3);
    error_expect(0, T_CPL0, 1'b0, 32'h0);
    if (slot_enable != model_slot_enable) begin
      fail("slot_enable written while the top was not ready");
    end
    top_ready_enable = 1'b1;
    wait_ready(0);
  endtask

  // Ready falls while an access is in flight
  // We drop slot_built when the core clock first sees the node's request. The core
  // side then takes the request with ready low, or the ring side sees ready fall
  // first, and both must give an error with nothing written. Dropped later, the
  // write may land, and then the response must be a normal one.
  task automatic check_ready_falls(input int p, input int delay, input logic write);
    int          node;
    logic [15:0] udp;
    logic [31:0] value;
    logic [47:0] response;
    logic        done;
    int          accept_at;
    node = p + 1;
    udp = cfg_udp_port[p];
    value = $urandom();
    fork
      ring_send(request_word(3'(node), P_UDP_PORT, write, value), response, done, accept_at);
      begin
        @(posedge clk);
        while (!port_req[p]) begin
          @(posedge clk);
        end
        repeat (delay) @(posedge clk);
        slot_built[p] = 1'b0;
      end
    join
    checks++;
    if (!done) begin
      fail("no response while ready fell");
    end else if (response[R_KIND +: 2] == KIND_ERROR) begin
      if (cfg_udp_port[p] != udp || response[R_DATA +: 32] != value) begin
        fail($sformatf("error response %h while ready fell, udp %h", response, cfg_udp_port[p]));
      end
    end else if (delay == 0) begin
      fail($sformatf("access answered %h after ready fell", response));
    end else if (write && cfg_udp_port[p] != value[15:0]) begin
      fail("write answered normally but not taken");
    end else if (!write && response[R_DATA +: 32] != {16'd0, udp}) begin
      fail($sformatf("read answered %h while ready fell", response));
    end else if (write) begin
      model_udp[p] = value[15:0];
    end
    slot_built[p] = 1'b1;
    wait_ready(node);
  endtask

  // Ring reset in the middle of an access
  // The dropped access may or may not have reached the core, so a dropped write
  // may or may not land, and a dropped install is taken at most once, with the
  // data staged before the reset. The next access is offered during the reset
  // and must be taken in the first cycle of ring_in_ready.
  int installs_completed_after_reset = 0;

  task automatic check_ring_reset(input int p, input int kind, input int wait_cycles,
                                  input logic read_first);
    int          node;
    int          installs_before;
    int          accept_at;
    logic [47:0] response;
    logic        done;
    logic [31:0] value;
    logic [31:0] new_value;
    logic [31:0] stage_before [6];
    logic [1:0]  read_kind;
    logic [31:0] read_data;
    logic [31:0] install_data;
    int          epoch;
    node = p + 1;
    value = $urandom();
    new_value = $urandom();
    installs_before = installs[p];
    inst_delay[p] = (kind == 2) ? $urandom_range(600, 0) : 0;
    install_data = $urandom();
    for (int i = 0; i < 6; i++) begin
      stage_before[i] = model_stage[p][i];
    end
    epoch = ring_reset_epoch;

    fork
      begin
        case (kind)
          0: ring_send(request_word(3'(node), P_UDP_PORT, 1'b0, '0), response, done, accept_at);
          1: ring_send(request_word(3'(node), P_UDP_PORT, 1'b1, value), response, done, accept_at);
          default: ring_send(request_word(3'(node), P_INSTALL, 1'b1, install_data), response, done,
                             accept_at);
        endcase
      end
      begin
        repeat (wait_cycles + 1) @(negedge ring_clk);
        ring_reset(4 + $urandom_range(3, 0));
      end
      begin
        while (ring_reset_epoch == epoch || ring_in_valid) begin
          @(negedge ring_clk);
        end
        if (read_first) begin
          read_expect(node, P_UDP_PORT, {16'd0, model_udp[p]});
        end else begin
          write_expect(node, P_UDP_PORT, new_value);
        end
        checks++;
        if (accept_cycle != ready_rise_cycle) begin
          fail($sformatf("first access after ring reset taken at %0d, ready rose at %0d",
                         accept_cycle, ready_rise_cycle));
        end
      end
    join

    if (read_first) begin
      write_expect(node, P_UDP_PORT, new_value);
    end
    checks++;
    if (cfg_udp_port[p] != new_value[15:0]) begin
      fail("write after ring reset lost");
    end
    model_udp[p] = new_value[15:0];
    read_expect(node, P_UDP_PORT, {16'd0, model_udp[p]});
    for (int i = 0; i < 6; i++) begin
      read_expect(node, P_INST_CID0 + i, 32'd0);
    end

    if (kind == 2) begin
      while (inst_valid[p]) begin
        @(negedge clk);
      end
      checks++;
      if (installs[p] > installs_before + 1) begin
        fail("dropped install taken twice");
      end else if (installs[p] == installs_before + 1
                   && (last_flow[p] != install_data[7:0]
                       || last_cid[p] != {stage_before[1], stage_before[0]}
                       || last_key[p] != {stage_before[5], stage_before[4],
                                          stage_before[3], stage_before[2]})) begin
        fail("dropped install used changed staging data");
      end
      if (installs[p] == installs_before + 1) begin
        installs_completed_after_reset++;
      end
    end
    inst_delay[p] = 0;
    read_value(node, P_SWEEP, read_kind, read_data);
    if (read_kind != KIND_RESPONSE || read_data != {16'd0, model_sweep[p]}) begin
      fail("partition lost its handshake after a ring reset");
    end
  endtask

  function automatic logic kind_read_first(input int n);
    return n % 3 == 2 && (n / 3) % 2 == 0;
  endfunction

  // Ring reset in the middle of an access to the top
  task automatic check_top_ring_reset(input int kind, input int wait_cycles);
    logic [47:0] response;
    logic        done;
    int          accept_at;
    logic [1:0]  bit_value;
    int          epoch;
    bit_value = (model_slot_enable == 2'b11) ? 2'b11 : ~model_slot_enable;
    epoch = ring_reset_epoch;
    fork
      begin
        if (kind == 0) begin
          ring_send(request_word(3'd0, T_CPL0, 1'b0, '0), response, done, accept_at);
        end else begin
          ring_send(request_word(3'd0, T_SLOT_ENABLE, 1'b1, {30'd0, bit_value}), response, done,
                    accept_at);
        end
      end
      begin
        repeat (wait_cycles + 1) @(negedge ring_clk);
        ring_reset(4);
      end
      begin
        while (ring_reset_epoch == epoch || ring_in_valid) begin
          @(negedge ring_clk);
        end
        read_expect(0, T_CPL1, cpl_count1);
        checks++;
        if (accept_cycle != ready_rise_cycle) begin
          fail("first access to the top after ring reset was late");
        end
      end
    join
    if (kind == 1 && slot_enable != model_slot_enable) begin
      checks++;
      if (slot_enable != (model_slot_enable | bit_value)) begin
        fail($sformatf("slot_enable %b after a dropped write", slot_enable));
      end
      model_slot_enable = slot_enable;
    end
    read_expect(0, T_SLOT_ENABLE, {30'd0, model_slot_enable});
  endtask

  // Core reset in the middle of an access
  // An INSTALL may be answered normally only once the core side holds it, and the reset then
  // drops it before it is taken.
  int core_reset_errors = 0;
  int core_reset_dropped = 0;

  task automatic check_core_reset(input int p, input int kind, input int wait_cycles);
    int          node;
    int          installs_before;
    int          handovers_before;
    int          accept_at;
    logic [47:0] response;
    logic        done;
    logic [1:0]  read_kind;
    logic [31:0] read_data;
    node = p + 1;
    inst_delay[p] = (kind == 2) ? 400 : 0;
    installs_before = installs[p];
    handovers_before = handovers[p];

    fork
      begin
        case (kind)
          0: ring_send(request_word(3'(node), P_FRAMES, 1'b0, '0), response, done, accept_at);
          1: ring_send(request_word(3'(node), P_SWEEP, 1'b1, 32'h0000_1234), response, done,
                       accept_at);
          default: ring_send(request_word(3'(node), P_INSTALL, 1'b1, 32'h0000_0042), response,
                             done, accept_at);
        endcase
      end
      begin
        repeat (wait_cycles) @(negedge ring_clk);
        core_reset(4 + $urandom_range(4, 0));
      end
    join

    checks++;
    if (!done) begin
      fail("no response to an access cut by a core reset");
    end else if (kind == 2 && response[R_KIND +: 2] == KIND_RESPONSE) begin
      if (handovers[p] == handovers_before) begin
        fail($sformatf("install cut by a core reset answered %h before the core took it", response));
      end
      core_reset_dropped++;
    end else if (kind == 2 && response[R_KIND +: 2] != KIND_ERROR) begin
      fail($sformatf("install cut by a core reset answered %h", response));
    end
    if (response[R_KIND +: 2] == KIND_ERROR) begin
      core_reset_errors++;
    end

    // first access after the reset, while the core walks
    error_expect(node, P_UDP_PORT, 1'b0, 32'h0);
    wait_all_ready();
    inst_delay[p] = 0;
    checks++;
    if (installs[p] != installs_before || inst_valid[p]) begin
      fail("install cut by a core reset was taken");
    end
    read_expect(node, P_SWEEP, {16'd0, SWEEP_RESET});
    read_expect(node, P_UDP_PORT, {16'd0, UDP_PORT_RESET});
    read_expect(0, T_SLOT_ENABLE, 32'd0);
    for (int i = 0; i < 6; i++) begin
      read_expect(node, P_INST_CID0 + i, model_stage[p][i]);
    end
  endtask

  // Core reset while an answered install waits
  task automatic check_install_core_reset(input int p);
    int          installs_before;
    logic [31:0] data;
    logic        pending;
    stage_random(p);
    installs_before = installs[p];
    data = $urandom();
    install_write(p, data, LONG_DELAY, pending);
    core_reset(4 + $urandom_range(4, 0));
    wait_all_ready();
    inst_delay[p] = 0;
    checks++;
    if (installs[p] != installs_before || inst_valid[p]) begin
      fail($sformatf("partition %0d: answered install not dropped by a core reset (%0d taken, inst_valid %b)",
                     p, installs[p] - installs_before, inst_valid[p]));
    end
    for (int i = 0; i < 6; i++) begin
      read_expect(p + 1, P_INST_CID0 + i, model_stage[p][i]);
    end
    check_install(p, $urandom_range(40, 0), 1'b0);
  endtask

  // Core reset in the middle of an access to the top
  task automatic check_top_core_reset(input int wait_cycles);
    logic [47:0] response;
    logic        done;
    int          accept_at;
    fork
      ring_send(request_word(3'd0, T_SLOT_ENABLE, 1'b1, 32'h3), response, done, accept_at);
      begin
        repeat (wait_cycles) @(negedge ring_clk);
        core_reset(4 + $urandom_range(4, 0));
      end
    join
    checks++;
    if (!done) begin
      fail("no response from the top to an access cut by a core reset");
    end
    error_expect(0, T_SLOT_ENABLE, 1'b0, 32'h0);
    wait_all_ready();
    read_expect(0, T_SLOT_ENABLE, 32'd0);
    if (slot_enable != 2'b00) begin
      fail("slot_enable set after a core reset");
    end
  endtask

  // Random traffic
  task automatic random_traffic(input int count);
    int          node;
    int          p;
    int          choice;
    logic [31:0] value;
    for (int n = 0; n < count; n++) begin
      node = $urandom_range(PORTS, 0);
      choice = $urandom_range(5, 0);
      value = $urandom();
      if (node == 0) begin
        case (choice)
          0: read_expect(0, T_SLOT_ENABLE, {30'd0, model_slot_enable});
          1: read_expect(0, T_CPL0, cpl_count0);
          2: read_expect(0, T_POP1, pop_count1);
          3: error_expect(0, 10'h010, 1'b0, value);
          default: read_expect(0, T_STATUS, {27'd0, empty, live, 1'b1});
        endcase
      end else begin
        p = node - 1;
        case (choice)
          0: begin
            write_expect(node, P_UDP_PORT, value);
            model_udp[p] = value[15:0];
          end
          1: read_expect(node, P_UDP_PORT, {16'd0, model_udp[p]});
          2: begin
            write_expect(node, P_SWEEP, value);
            model_sweep[p] = value[15:0];
          end
          3: read_expect(node, P_SWEEP, {16'd0, model_sweep[p]});
          4: check_install(p, $urandom_range(30, 0), 1'($urandom()));
          default: begin
            choice = $urandom_range(3, 0);
            read_expect(node, P_FRAMES + choice, counters[p][choice]);
          end
        endcase
      end
    end
  endtask

  // Sequence
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      inst_delay[p] = 0;
      installs[p] = 0;
      handovers[p] = 0;
      gated_edges[p] = 0;
      for (int i = 0; i < 4; i++) begin
        counters[p][i] = 32'h1000_0000 * (p + 1) + i;
      end
    end
    model_core_reset();
    model_ring_reset();

    // both resets, released in turn
    repeat (6) @(negedge ring_clk);
    fork
      begin
        repeat ($urandom_range(20, 1)) @(negedge clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat ($urandom_range(3, 1)) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (2) @(negedge ring_clk);
    x_check = 1'b1;
    wait_all_ready();
    $display("ring ready at cycle %0d", ring_cycle);

    check_top_registers();
    for (int p = 0; p < PORTS; p++) begin
      check_partition_registers(p);
    end
    check_routing();
    $display("registers and routing checked, %0d errors", errors);

    for (int p = 0; p < PORTS; p++) begin
      check_install(p, 0, 1'b0);
      check_install(p, $urandom_range(40, 1), 1'b1);
      check_install(p, LONG_DELAY + $urandom_range(5000, 0), 1'($urandom()));
      check_install_refused(p);
      check_install_meets_take(p);
    end
    $display("installs checked, %0d errors", errors);

    check_not_ready(2);
    check_top_not_ready();
    for (int n = 0; n < 32; n++) begin
      check_ready_falls(n % PORTS, n / PORTS, 1'(n / 2));
    end
    $display("not-ready errors checked, %0d answered by the core side, %0d errors", core_errors,
             errors);
    if (core_errors == 0) begin
      fail("no error came back from the core side");
    end

    for (int n = 0; n < 60; n++) begin
      check_ring_reset(n % PORTS, n % 3, (n % 2 == 0) ? $urandom_range(24, 0) : $urandom_range(24, 10),
                       kind_read_first(n));
    end
    for (int n = 0; n < 12; n++) begin
      check_top_ring_reset(n % 2, $urandom_range(12, 0));
    end
    // Every core access now ends within a few core cycles, so a dropped one has drained before
    // ring_in_ready rises again and drain waits are counted but not required.
    $display("ring resets checked, %0d dropped installs completed, %0d waits for a drain, %0d errors",
             installs_completed_after_reset, drain_waits, errors);

    for (int n = 0; n < 18; n++) begin
      check_core_reset(n % PORTS, n % 3, (n % 3 == 2) ? $urandom_range(24, 1) : $urandom_range(12, 1));
    end
    for (int n = 0; n < 6; n++) begin
      check_top_core_reset($urandom_range(6, 0));
    end
    for (int p = 0; p < PORTS; p++) begin
      check_install_core_reset(p);
    end
    $display("core resets checked, %0d answered with an error, %0d answered installs dropped, %0d errors",
             core_reset_errors, core_reset_dropped, errors);

    random_traffic(200);

    $display("checks %0d, responses %0d, longest response %0d ring cycles, gated edges %0d %0d %0d %0d",
             checks, responses, max_latency, gated_edges[0], gated_edges[1], gated_edges[2],
             gated_edges[3]);
    if (errors == 0) begin
      $display("PASS seed %0d", seed);
    end else begin
      $display("FAIL seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    $display("FAIL timeout");
    $finish;
  end

endmodule
