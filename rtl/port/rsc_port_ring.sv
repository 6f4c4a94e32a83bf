// Ring node of a partition, with the partition's registers.
// A word is registered on the way in and on the way out. A request with node 0 is
// ours: STATUS and the install staging registers answer at once, and every other
// register is reached in the core clock through the request/acknowledge crossing.
// An INSTALL is answered as soon as the core has taken it over, and then waits in the
// core for its place in the decision order.
// Other requests leave with node decreased by one, and other words leave unchanged.
module rsc_port_ring
  import rsc_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         clk_free,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,
  output logic         req_pending,
  output logic [15:0]  cfg_udp_port,
  output logic [15:0]  cfg_sweep,
  output logic         inst_valid,
  input  logic         inst_ready,
  output logic [7:0]   inst_flow,
  output logic         inst_remove,
  output logic [63:0]  inst_cid,
  output logic [127:0] inst_key,
  input  logic [31:0]  cnt_frames,
  input  logic [31:0]  cnt_eligible,
  input  logic [31:0]  cnt_joined,
  input  logic [31:0]  cnt_bad
);

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_PENDING,
    NODE_WAIT
  } node_state_t;

  localparam int STAGE_WORDS = 6;

  node_state_t state_q;
  node_state_t state_d;

  logic        in_valid_q;
  logic [47:0] in_data_q;
  logic [1:0]  in_kind;
  logic [2:0]  in_node;
  logic [9:0]  in_addr;
  logic        in_write;
  logic [31:0] in_wdata;
  logic        ours;

  logic        addr_status;
  logic        addr_stage;
  logic        addr_core;
  logic [2:0]  stage_index;
  logic [31:0] stage_q [STAGE_WORDS];
  logic [31:0] ring_rdata;

  logic        out_valid_d;
  logic [47:0] out_data_d;

  logic        core_ready_q;
  logic        ready_sync;

  logic        hs_start;
  logic        hs_idle;
  logic        hs_done;
  logic [31:0] hs_rdata;
  logic        hs_error;
  logic        core_start;
  logic [9:0]  core_addr;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_access;
  logic        install_start;
  logic        install_held;
  logic        install_take;

  // Input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_data_q <= ring_in_data;
    end
  end

  assign in_kind = in_data_q[R_KIND +: 2];
  assign in_node = in_data_q[R_NODE +: 3];
  assign in_addr = in_data_q[R_ADDR +: 10];
  assign in_write = in_data_q[R_WRITE];
  assign in_wdata = in_data_q[R_DATA +: 32];
  assign ours = in_valid_q && in_kind == KIND_REQUEST && in_node == 3'd0;

  // Address decode
  assign addr_status = in_addr == P_STATUS;
  assign addr_stage = in_addr >= P_INST_CID0 && in_addr <= P_INST_KEY3;
  assign addr_core = in_addr == P_UDP_PORT
                  || in_addr == P_SWEEP
                  || in_addr == P_INSTALL
                  || (in_addr >= P_FRAMES && in_addr <= P_BAD);
  assign stage_index = 3'(in_addr - P_INST_CID0);

  // Ring-domain registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < STAGE_WORDS; i++) begin
        stage_q[i] <= '0;
      end
    end else if (state_q == NODE_IDLE && ours && addr_stage && in_write) begin
      stage_q[stage_index] <= in_wdata;
    end
  end

  always_comb begin
    ring_rdata = '0;
    if (addr_status) begin
      ring_rdata[0] = ready_sync;
    end else if (addr_stage) begin
      ring_rdata = stage_q[stage_index];
    end
  end

  // Node control
  // Only one request is on the ring at a time, so no word arrives while we are
  // serving a core access, and we need no slot arbitration on the way out.
  always_comb begin
    state_d = state_q;
    out_valid_d = 1'b0;
    out_data_d = in_data_q;
    hs_start = 1'b0;

    case (state_q)
      NODE_IDLE: begin
        if (in_valid_q) begin
          out_valid_d = 1'b1;
          if (ours) begin
            if (addr_status || addr_stage) begin
              out_data_d[R_KIND +: 2] = KIND_RESPONSE;
              if (!in_write) begin
                out_data_d[R_DATA +: 32] = ring_rdata;
              end
            end else if (addr_core) begin
              out_valid_d = 1'b0;
              state_d = NODE_PENDING;
            end else begin
              out_data_d[R_KIND +: 2] = KIND_ERROR;
            end
          end else if (in_kind == KIND_REQUEST) begin
            out_data_d[R_NODE +: 3] = in_node - 3'd1;
          end
        end
      end

      NODE_PENDING: begin
        if (!ready_sync) begin
          out_valid_d = 1'b1;
          out_data_d[R_KIND +: 2] = KIND_ERROR;
          state_d = NODE_IDLE;
        end else if (hs_idle && ring_rst_n) begin
          // A ring reset in this cycle drops the word, so its access must not start.
          hs_start = 1'b1;
          state_d = NODE_WAIT;
        end
      end

      NODE_WAIT: begin
        if (hs_done) begin
          out_valid_d = 1'b1;
          if (hs_error) begin
            out_data_d[R_KIND +: 2] = KIND_ERROR;
          end else begin
            out_data_d[R_KIND +: 2] = KIND_RESPONSE;
            if (!in_write) begin
              out_data_d[R_DATA +: 32] = hs_rdata;
            end
          end
          state_d = NODE_IDLE;
        end else if (!ready_sync) begin
          out_valid_d = 1'b1;
          out_data_d[R_KIND +: 2] = KIND_ERROR;
          state_d = NODE_IDLE;
        end
      end

      default: begin
        state_d = NODE_IDLE;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state_q <= NODE_IDLE;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      state_q <= state_d;
      ring_out_valid <= out_valid_d;
      if (out_valid_d) begin
        ring_out_data <= out_data_d;
      end
    end
  end

  // Core ready into the ring domain
  // We register the flag on the free clock because slot_built can rise while the
  // partition clock is stopped.
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  rsc_sync u_ready_sync (
    .clk(ring_clk),
    .d(core_ready_q),
    .q(ready_sync)
  );

  // Crossing into the core clock
  // Only the request synchroniser and core_ready_q run on clk_free. The rest of the
  // core side runs on the gated clock, which req_pending holds open while a request
  // waits or is being served.
  rsc_req_ack u_req_ack (
    .ring_clk(ring_clk),
    .ring_ready(ready_sync),
    .ring_start(hs_start),
    .ring_addr(in_addr),
    .ring_write(in_write),
    .ring_wdata(in_wdata),
    .ring_idle(hs_idle),
    .ring_done(hs_done),
    .ring_rdata(hs_rdata),
    .ring_error(hs_error),
    .clk_free(clk_free),
    .clk(clk),
    .rst_n(rst_n),
    .core_start(core_start),
    .core_addr(core_addr),
    .core_write(core_write),
    .core_wdata(core_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .core_error(~core_ready_q | (install_start & install_held)),
    .core_pending(req_pending)
  );

  // Core-domain registers
  // An access that reaches a core still in its reset walk does nothing and is
  // answered with an error, so a late install cannot be wiped by the walk. An
  // INSTALL that finds an earlier one still waiting for the issue stage is
  // refused the same way, because its wait has no bound.
  assign core_access = core_start & core_ready_q;
  assign install_start = core_access & core_write & (core_addr == P_INSTALL);
  assign install_held = inst_valid & ~inst_ready;
  assign install_take = install_start & ~install_held;
  assign core_done = core_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_udp_port <= UDP_PORT_RESET;
      cfg_sweep <= SWEEP_RESET;
    end else if (core_access && core_write) begin
      if (core_addr == P_UDP_PORT) begin
        cfg_udp_port <= core_wdata[15:0];
      end
      if (core_addr == P_SWEEP) begin
        cfg_sweep <= core_wdata[15:0];
      end
    end
  end

  always_comb begin
    case (core_addr)
      P_UDP_PORT: core_rdata = {16'd0, cfg_udp_port};
      P_SWEEP: core_rdata = {16'd0, cfg_sweep};
      P_FRAMES: core_rdata = cnt_frames;
      P_ELIGIBLE: core_rdata = cnt_eligible;
      P_JOINED: core_rdata = cnt_joined;
      P_BAD: core_rdata = cnt_bad;
      default: core_rdata = '0;
    endcase
  end

  // Flow install
  // The staging registers are sampled here once, when the request arrives. They can
  // change only on a ring reset, and no request starts in a reset cycle, so they change
  // at least one ring cycle after req rises. By then the synchronised req has reached us
  // with several core cycles to spare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid <= 1'b0;
    end else if (install_take) begin
      inst_valid <= 1'b1;
    end else if (inst_ready) begin
      inst_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (install_take) begin
      inst_flow <= core_wdata[7:0];
      inst_remove <= core_wdata[8];
      inst_cid <= {stage_q[1], stage_q[0]};
      inst_key <= {stage_q[5], stage_q[4], stage_q[3], stage_q[2]};
    end
  end

endmodule
