// Shift simulation of the top netlist, with each partition as its scan model: a walking 1 and random bits through every chain
`timescale 1ps/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 23;
  localparam int PORTS = 4;
  localparam int PORT_CHAINS = 5;
  localparam int HEAD = 32;
  localparam int WORD = 64;
  localparam int MAX_LENGTH = 8192;
  localparam int HALF_PERIOD = 5000;
  localparam int REPORT_LIMIT = 5;

  logic clk;
  logic ring_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int top_length [0:CHAINS-1];
  int port_length [0:CHAINS-1];
  int length [0:CHAINS-1];
  int inversions [0:CHAINS-1];
  int compared [0:CHAINS-1];
  int wrong [0:CHAINS-1];
  logic [MAX_LENGTH-1:0] stream [0:CHAINS-1];

  rsc_top u_top (
    .clk(clk),
    .rst_n(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx0_tdata(256'd0),
    .rx0_tkeep(32'd0),
    .rx0_tuser(2'd0),
    .rx0_tlast(1'b0),
    .rx0_tvalid(1'b0),
    .rx0_tready(),
    .rx1_tdata(256'd0),
    .rx1_tkeep(32'd0),
    .rx1_tuser(2'd0),
    .rx1_tlast(1'b0),
    .rx1_tvalid(1'b0),
    .rx1_tready(),
    .rx2_tdata(256'd0),
    .rx2_tkeep(32'd0),
    .rx2_tuser(2'd0),
    .rx2_tlast(1'b0),
    .rx2_tvalid(1'b0),
    .rx2_tready(),
    .rx3_tdata(256'd0),
    .rx3_tkeep(32'd0),
    .rx3_tuser(2'd0),
    .rx3_tlast(1'b0),
    .rx3_tvalid(1'b0),
    .rx3_tready(),
    .hw0_tdata(),
    .hw0_tkeep(),
    .hw0_tuser(),
    .hw0_tvalid(),
    .hw0_tready(1'b0),
    .hw1_tdata(),
    .hw1_tkeep(),
    .hw1_tuser(),
    .hw1_tvalid(),
    .hw1_tready(1'b0),
    .cpl0_tdata(),
    .cpl0_tvalid(),
    .cpl0_tready(1'b0),
    .cpl1_tdata(),
    .cpl1_tvalid(),
    .cpl1_tready(1'b0),
    .rel0_tdata(22'd0),
    .rel0_tvalid(1'b0),
    .rel0_tready(),
    .rel1_tdata(22'd0),
    .rel1_tvalid(1'b0),
    .rel1_tready(),
    .ring_in_valid(1'b0),
    .ring_in_data(48'd0),
    .ring_in_ready(),
    .ring_out_valid(),
    .ring_out_data()
  );

  // partition chains of 2 to 21 flops (top chain i gets i + 2), all different, so a chain through the wrong one or none shows in its length
  defparam u_top.u_port0.FIRST_LENGTH = 2;
  defparam u_top.u_port1.FIRST_LENGTH = 7;
  defparam u_top.u_port2.FIRST_LENGTH = 12;
  defparam u_top.u_port3.FIRST_LENGTH = 17;

  // bits 4, 9, 14 and 19 are the partitions' ring_clk chains, bit 22 the top's
  function automatic logic on_ring(input int c);
    return c == CHAINS - 1 || (c < PORTS * PORT_CHAINS && c % PORT_CHAINS == PORT_CHAINS - 1);
  endfunction

  // Shifts every chain of one clock until its longest chain has passed
  // HEAD + WORD bits out. After k rising edges, scan_out of a chain of
  // length L holds bit k - L of its stream, inverted once per inversion.
  task automatic shift(input logic ring);
    int cycles;
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (on_ring(c) == ring && length[c] + HEAD + WORD > cycles) begin
        cycles = length[c] + HEAD + WORD;
      end
    end

    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (on_ring(c) == ring) begin
          if (k >= length[c]) begin
            compared[c]++;
            if (scan_out[c] !== (stream[c][k - length[c]] ^ (inversions[c] % 2 == 1))) begin
              wrong[c]++;
              if (wrong[c] <= REPORT_LIMIT) begin
                $display("chain %0d: bit %0d out as %b after %0d edges", c, k - length[c], scan_out[c], k);
              end
            end
          end
          scan_in[c] = stream[c][k];
        end
      end
      #HALF_PERIOD;
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #HALF_PERIOD;
      ring_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  initial begin
    string path;
    string route;
    int file;
    int chain;
    int read_length;
    int read_inversions;
    int chains_read;
    int seed;
    int failed;

    clk = 1'b0;
    ring_clk = 1'b0;
    scan_in = '0;

    // chain table from the database, partition chains from the model
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan shift: cannot read %s", path);
    end
    chains_read = 0;
    while ($fscanf(file, "%d %d %d\n", chain, read_length, read_inversions) == 3) begin
      if (chain != chains_read || read_length < 0) begin
        $fatal(1, "FAIL scan shift: bad line for chain %0d in %s", chain, path);
      end
      top_length[chain] = read_length;
      port_length[chain] = chain < PORTS * PORT_CHAINS ? chain + 2 : 0;
      length[chain] = top_length[chain] + port_length[chain];
      inversions[chain] = read_inversions;
      if (length[chain] < 1 || length[chain] + HEAD + WORD > MAX_LENGTH) begin
        $fatal(1, "FAIL scan shift: chain %0d of %0d flops in %s", chain, length[chain], path);
      end
      chains_read++;
    end
    if (!$feof(file) || chains_read != CHAINS) begin
      $fatal(1, "FAIL scan shift: %0d chains read from %s, %0d expected", chains_read, path, CHAINS);
    end
    $fclose(file);

    // walking 1, then random bits
    seed = 1;
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      wrong[c] = 0;
      for (int t = 0; t < MAX_LENGTH; t++) begin
        stream[c][t] = t < HEAD ? t == HEAD / 2 : $random(seed);
      end
    end

    // clk chains with ring_clk stopped, then the ring_clk chains with clk stopped
    shift(1'b0);
    shift(1'b1);

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (c < PORTS * PORT_CHAINS) begin
        route = $sformatf("u_port%0d chain %0d", c / PORT_CHAINS, c % PORT_CHAINS);
      end else begin
        route = "top";
      end
      if (wrong[c] != 0 || compared[c] < HEAD + WORD) begin
        failed++;
      end
      $display("%0s chain %0d on %0s through %0s: %0d flops (%0d top, %0d partition model), %0d inversions, %0d bits out, %0d wrong",
               wrong[c] == 0 && compared[c] >= HEAD + WORD ? "PASS" : "FAIL", c, on_ring(c) ? "ring_clk" : "clk",
               route, length[c], top_length[c], port_length[c], inversions[c], compared[c], wrong[c]);
    end
    if (failed != 0) begin
      $fatal(1, "FAIL scan shift: %0d of %0d chains broken", failed, CHAINS);
    end
    $display("PASS scan shift: %0d chains", CHAINS);
    $finish;
  end

endmodule
