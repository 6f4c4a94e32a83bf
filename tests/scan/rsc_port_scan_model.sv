// Scan view of the partition for the top's shift simulation: chain j is a shift register of FIRST_LENGTH + j flops
module rsc_port #(
  parameter int FIRST_LENGTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic [1:0]   rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  output logic [255:0] pay_tdata,
  output logic [31:0]  pay_tkeep,
  output logic [63:0]  pay_tuser,
  output logic         pay_tvalid,
  input  logic         pay_tready,

  output logic         evt_link_valid,
  output logic [49:0]  evt_link_data,
  input  logic         evt_link_ready,
  output logic         evt_close_valid,
  output logic [63:0]  evt_close_data,
  input  logic         evt_close_ready,

  input  logic         slot_valid,
  input  logic [10:0]  slot_data,
  output logic         slot_ready,
  input  logic         slot_built,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int CHAINS = 5;
  localparam int RING_CHAIN = 4;

  // functional outputs idle
  assign rx_tready = 1'b0;
  assign pay_tdata = '0;
  assign pay_tkeep = '0;
  assign pay_tuser = '0;
  assign pay_tvalid = 1'b0;
  assign evt_link_valid = 1'b0;
  assign evt_link_data = '0;
  assign evt_close_valid = 1'b0;
  assign evt_close_data = '0;
  assign slot_ready = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;

  // Each flop takes its scan input only while both scan_en and test_mode
  // are exactly 1 at the pins, and becomes unknown otherwise, so a missing
  // or wrong enable at the top corrupts every bit that passes.
  for (genvar j = 0; j < CHAINS; j++) begin : g_chain
    localparam int LENGTH = FIRST_LENGTH + j;

    logic shift_clock;
    logic [LENGTH-1:0] flops;

    assign shift_clock = j == RING_CHAIN ? ring_clk : clk;

    always_ff @(posedge shift_clock) begin
      if (scan_en === 1'b1 && test_mode === 1'b1) begin
        flops <= {flops[LENGTH-2:0], scan_in[j]};
      end else begin
        flops <= 'x;
      end
    end

    assign scan_out[j] = flops[LENGTH-1];
  end

endmodule
