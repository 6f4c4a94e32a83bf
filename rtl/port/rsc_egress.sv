// Egress: streams decided frames from the delay line to the payload port, in arrival order.
// The issue stage reads one beat per cycle at the head frame, builds its lane descriptor and
// cuts a batched frame at its IP length. Read data lands a cycle later in a three-entry output
// buffer whose head drives pay_*. Once a frame's last beat is accepted we complete its frame
// queue entry and send its close, and send op closes from the context pipeline once every frame
// decided before them is complete. A bad batched frame's error close waits in its frame queue
// entry and then in a table of four until the context pipeline takes it. Until an error close
// is decided, closes with its oldest slot wait.
module rsc_egress
  import rsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // frame queue
  input  logic [5:0]   fq_write_ptr,
  input  logic [5:0]   fq_done_ptr,
  input  logic [5:0]   fq_read_ptr,
  output logic [5:0]   head_ptr,
  input  logic         head_decided,
  input  logic         head_batched,
  input  logic [10:0]  head_slot,
  input  logic [10:0]  head_prev,
  input  logic [10:0]  head_ip_last_byte,
  input  logic         head_ended,
  input  logic [6:0]   head_end_dl_ptr,
  input  logic [5:0]   head_last_beat_bytes,
  input  logic         head_mac_error,
  input  logic         head_sof_error,
  output logic         fq_complete,
  output logic         fq_complete_error,
  input  logic         tail_close_valid,
  input  logic [47:0]  tail_close_data,
  output logic         fq_moot_op,
  output logic [10:0]  fq_moot_op_oldest,
  output logic         fq_moot_done,
  output logic [10:0]  fq_moot_done_oldest,
  output logic         fq_release,
  input  logic         release_error,
  input  logic [7:0]   release_flow,
  input  logic [10:0]  release_oldest,

  // delay line
  input  logic [6:0]   dl_write_ptr,
  input  logic [6:0]   dl_read_ptr,
  output logic         dl_read,
  output logic         dl_skip,
  input  logic [255:0] dl_read_data,

  // payload
  output logic [255:0] pay_tdata,
  output logic [31:0]  pay_tkeep,
  output logic [63:0]  pay_tuser,
  output logic         pay_tvalid,
  input  logic         pay_tready,

  // close events
  output logic         evt_close_valid,
  output logic [63:0]  evt_close_data,
  input  logic         evt_close_ready,

  // context pipeline
  output logic         err_valid,
  input  logic         err_ready,
  output logic [7:0]   err_flow,
  output logic [10:0]  err_oldest,
  input  logic         err_done,
  input  logic         opc_valid,
  output logic         opc_ready,
  input  logic [63:0]  opc_data,
  input  logic [5:0]   opc_fq_ptr,

  output logic [31:0]  cnt_bad,
  output logic         busy
);

  localparam int LANE_BITS = 352;
  localparam int ERR_DEPTH = 4;

  // issue state
  logic        in_frame;
  logic        cut;
  logic [8:0]  beat_index;
  logic [13:0] frame_seq;
  logic [3:0]  outstanding;

  // issue decision
  logic        head_present;
  logic        beat_ready;
  logic        credit;
  logic        can_start;
  logic        can_continue;
  logic        act;
  logic        dropping;
  logic        send;
  logic [8:0]  index_now;
  logic        actual_last;
  logic        length_last;
  logic        bytes_match;
  logic        out_last;
  logic        out_bad;
  logic [5:0]  out_bytes;
  logic [63:0] descriptor;
  logic [31:0] keep;

  // read stage
  logic        read_valid;
  logic [63:0] read_descriptor;
  logic [31:0] read_keep;
  logic [LANE_BITS-1:0] lane_in;

  // output buffer
  logic [LANE_BITS-1:0] spare [2];
  logic        spare_write_ptr;
  logic        spare_read_ptr;
  logic [1:0]  spare_count;
  logic        head_load;
  logic [1:0]  buffer_fill;

  // completion
  logic        accept_last;
  logic        accept_bad;
  logic        accept_batched;
  logic        done_valid;
  logic        done_ready;
  logic [1:0]  done_flags;
  logic        done_bad;
  logic        done_batched;
  logic        entry_consumed;
  logic [5:0]  op_distance;
  logic        op_due;
  logic        close_free;
  logic        take_op;
  logic        take_done;
  logic        error_needed;
  logic        raise_error;
  logic        release_pending;
  logic        release_moot;
  logic        err_room;
  logic [1:0]  err_alloc;
  logic [10:0] closed_oldest;
  logic [10:0] op_oldest;
  logic        done_held;
  logic        op_held;
  logic [13:0] completed;
  logic [13:0] op_seq;

  // error closes
  logic [ERR_DEPTH-1:0] err_live;
  logic [ERR_DEPTH-1:0] err_issued;
  logic [7:0]  err_flow_table [ERR_DEPTH];
  logic [10:0] err_oldest_table [ERR_DEPTH];
  logic [ERR_DEPTH-1:0] err_match_done;
  logic [ERR_DEPTH-1:0] err_match_op;
  logic [ERR_DEPTH-1:0] err_moot;
  logic [ERR_DEPTH-1:0] err_live_next;
  logic [ERR_DEPTH-1:0] err_issued_next;
  logic [ERR_DEPTH-1:0] err_waiting_next;
  logic [1:0]  err_select;
  logic [1:0]  err_select_next;
  logic [1:0]  err_order [ERR_DEPTH];
  logic [2:0]  err_order_write;
  logic [2:0]  err_order_read;
  logic [1:0]  err_done_index;

  // Issue stage
  assign head_present = (head_ptr != fq_write_ptr);
  assign beat_ready = (dl_read_ptr != dl_write_ptr);
  assign buffer_fill = {1'b0, pay_tvalid} + spare_count + {1'b0, read_valid};
  assign credit = (buffer_fill != 2'd3);

  assign can_start = !in_frame && head_present && head_decided && beat_ready && credit && (outstanding < 4'd7);
  assign can_continue = in_frame && beat_ready && (cut || credit);
  assign act = can_start || can_continue;
  assign dropping = in_frame && cut;
  assign send = act && !dropping;
  assign index_now = in_frame ? beat_index : 9'd0;

  // frame end by tlast and by IP length
  assign actual_last = head_ended && ((dl_read_ptr + 7'd1) == head_end_dl_ptr);
  assign length_last = head_batched && !dropping && (index_now == {3'd0, head_ip_last_byte[10:5]});
  assign bytes_match = ((head_last_beat_bytes - 6'd1) == {1'b0, head_ip_last_byte[4:0]});
  assign out_last = actual_last || length_last;
  assign out_bytes = actual_last ? head_last_beat_bytes : 6'd32;

  always_comb begin
    if (head_batched) begin
      out_bad = out_last && (!(actual_last && length_last && bytes_match) || head_mac_error || head_sof_error);
    end else begin
      out_bad = actual_last && (head_mac_error || head_sof_error);
    end
  end

  // lane descriptor
  always_comb begin
    descriptor = 64'd0;
    descriptor[D_VALID] = 1'b1;
    descriptor[D_FIRST] = !in_frame;
    descriptor[D_LAST] = out_last;
    descriptor[D_PASS] = !head_batched;
    descriptor[D_BAD] = out_bad;
    descriptor[D_BYTES +: 6] = out_bytes;
    descriptor[D_BEAT +: 9] = index_now;
    descriptor[D_SLOT +: 11] = head_batched ? head_slot : 11'd0;
    descriptor[D_PREV +: 11] = (head_batched && !in_frame) ? head_prev : 11'd0;
    descriptor[D_SEQ +: 14] = in_frame ? 14'd0 : frame_seq;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep[i] = (6'(i) < out_bytes);
    end
  end

  assign dl_read = send;
  assign dl_skip = act && dropping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= 6'd0;
      in_frame <= 1'b0;
      cut <= 1'b0;
      beat_index <= 9'd0;
      frame_seq <= 14'd0;
    end else if (act) begin
      beat_index <= index_now + 9'd1;
      if (actual_last) begin
        head_ptr <= head_ptr + 6'd1;
        in_frame <= 1'b0;
        cut <= 1'b0;
      end else begin
        in_frame <= 1'b1;
        cut <= dropping || length_last;
      end
      if (can_start) begin
        frame_seq <= frame_seq + 14'd1;
      end
    end
  end

  // Frames whose last beat was read but whose completion is not done yet. Starting a frame
  // needs fewer than 7, so the completion FIFO of 8 never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + {3'd0, send && out_last} - {3'd0, take_done};
    end
  end

  // Read stage, one cycle of register file latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    read_descriptor <= descriptor;
    read_keep <= keep;
  end

  assign lane_in = {dl_read_data, read_keep, read_descriptor};

  // Output buffer. The head drives pay_* and two spares absorb the beats in flight when
  // pay_tready falls. Spares are written at the write pointer whenever a beat arrives, so
  // pay_tready only steers the head register and the spare pointers.
  assign head_load = !pay_tvalid || pay_tready;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      spare[spare_write_ptr] <= lane_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_tvalid <= 1'b0;
      spare_write_ptr <= 1'b0;
      spare_read_ptr <= 1'b0;
      spare_count <= 2'd0;
    end else if (head_load) begin
      if (spare_count != 2'd0) begin
        pay_tvalid <= 1'b1;
        spare_read_ptr <= !spare_read_ptr;
        if (read_valid) begin
          spare_write_ptr <= !spare_write_ptr;
        end else begin
          spare_count <= spare_count - 2'd1;
        end
      end else begin
        pay_tvalid <= read_valid;
      end
    end else if (read_valid) begin
      spare_write_ptr <= !spare_write_ptr;
      spare_count <= spare_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (spare_count != 2'd0) begin
        pay_tdata <= spare[spare_read_ptr][LANE_BITS-1:96];
      end else if (read_valid) begin
        pay_tdata <= lane_in[LANE_BITS-1:96];
      end
    end
  end

  // The descriptor and byte enables are reset, so pay_* carries no unknown control bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_tkeep <= 32'd0;
      pay_tuser <= 64'd0;
    end else if (head_load) begin
      if (spare_count != 2'd0) begin
        {pay_tkeep, pay_tuser} <= spare[spare_read_ptr][95:0];
      end else if (read_valid) begin
        {pay_tkeep, pay_tuser} <= lane_in[95:0];
      end
    end
  end

  // last beats accepted on pay_*
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_last <= 1'b0;
    end else begin
      accept_last <= pay_tvalid && pay_tready && pay_tuser[D_LAST];
    end
  end

  always_ff @(posedge clk) begin
    accept_bad <= pay_tuser[D_BAD];
    accept_batched <= !pay_tuser[D_PASS];
  end

  rsc_fifo #(
    .WIDTH(2),
    .DEPTH(8)
  ) u_done_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(accept_last),
    .in_ready(),
    .in_data({accept_bad, accept_batched}),
    .out_valid(done_valid),
    .out_ready(done_ready),
    .out_data(done_flags)
  );

  assign done_bad = done_flags[1];
  assign done_batched = done_flags[0];

  // Completion. An op close points at the oldest frame that was not decided when the op
  // issued. It waits until every entry before that one has completed, and goes ahead of the
  // frame completions behind it. The frame queue holds at most
  // 32 frames and an op close is seen within its decision latency, so the distance stays
  // below 32 and its sign is clear.
  assign entry_consumed = (fq_done_ptr != head_ptr);
  assign op_distance = fq_done_ptr - opc_fq_ptr;
  assign op_due = opc_valid && !op_distance[5];
  assign close_free = !evt_close_valid;

  // A bad frame that closed its batch itself, as the 15th segment, needs no error close.
  assign error_needed = done_bad && done_batched && !tail_close_valid;
  assign closed_oldest = tail_close_data[C_OLDEST - C_FLOW +: SLOT_BITS];
  assign op_oldest = opc_data[C_OLDEST +: SLOT_BITS];

  // A close with an outstanding error close's oldest slot waits until that error close is
  // decided. Sent earlier, it could bring the slot back through the host into a new batch of the
  // same flow, which the late error close would then close.
  always_comb begin
    for (int i = 0; i < ERR_DEPTH; i++) begin
      err_match_done[i] = err_live[i] && (err_oldest_table[i] == closed_oldest);
      err_match_op[i] = err_live[i] && (err_oldest_table[i] == op_oldest);
    end
  end

  assign done_held = tail_close_valid && (err_match_done != '0);
  assign op_held = (err_match_op != '0);
  assign err_room = (err_live != '1);

  assign take_op = op_due && close_free && !op_held;
  // A frame completes whatever the error close table holds. Its error close waits in the frame
  // queue instead, because the op closes that hold the context pipeline's op-close entries may
  // be waiting for this very frame.
  assign take_done = done_valid && entry_consumed && !op_due && (!tail_close_valid || close_free) && !done_held;
  assign done_ready = take_done;
  assign opc_ready = take_op;
  assign fq_complete = take_done;
  assign fq_complete_error = error_needed;

  // closes that make owed error closes moot
  assign fq_moot_op = op_due;
  assign fq_moot_op_oldest = op_oldest;
  assign fq_moot_done = !op_due && done_valid && entry_consumed && tail_close_valid;
  assign fq_moot_done_oldest = closed_oldest;

  // Completed entries are freed in order. An entry that owes an error close moves it into the
  // table first, unless a close of its batch is leaving now.
  assign release_pending = (fq_read_ptr != fq_done_ptr);
  assign release_moot = (fq_moot_op && (release_oldest == op_oldest)) || (fq_moot_done && (release_oldest == closed_oldest));
  assign fq_release = release_pending && (!release_error || release_moot || err_room);
  assign raise_error = release_pending && release_error && !release_moot && err_room;

  // The completion count and the frame queue read pointer advance together, so the sequence
  // number at an op's pointer shares its low six bits with the pointer itself.
  assign op_seq[5:0] = opc_fq_ptr;
  assign op_seq[13:6] = (opc_fq_ptr <= completed[5:0]) ? completed[13:6] : completed[13:6] - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= 14'd0;
      cnt_bad <= 32'd0;
    end else if (take_done) begin
      completed <= completed + 14'd1;
      if (done_bad) begin
        cnt_bad <= cnt_bad + 32'd1;
      end
    end
  end

  // close event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_close_valid <= 1'b0;
    end else if (take_op || (take_done && tail_close_valid)) begin
      evt_close_valid <= 1'b1;
    end else if (evt_close_ready) begin
      evt_close_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_op) begin
      evt_close_data <= {op_seq, opc_data[49:2], 2'd0};
    end else if (take_done && tail_close_valid) begin
      evt_close_data <= {completed + 14'd1, tail_close_data, 2'd0};
    end
  end

  // error close table
  // A held close is already decided and has closed the batch of every error close with its
  // oldest slot. Such an error close that has not issued yet is dropped, because it could
  // otherwise wait for op-close space behind the close it holds. The frame queue drops the
  // owed ones on the same terms.
  always_comb begin
    for (int i = 0; i < ERR_DEPTH; i++) begin
      err_moot[i] = err_live[i] && !err_issued[i] && !(err_ready && err_select == 2'(i)) &&
                    ((op_due && err_match_op[i]) ||
                     (!op_due && done_valid && entry_consumed && tail_close_valid && err_match_done[i]));
    end
  end

  always_comb begin
    err_alloc = 2'd0;
    for (int i = ERR_DEPTH - 1; i >= 0; i--) begin
      if (!err_live[i]) begin
        err_alloc = 2'(i);
      end
    end
  end

  assign err_done_index = err_order[err_order_read[1:0]];

  always_comb begin
    err_live_next = err_live & ~err_moot;
    err_issued_next = err_issued;
    if (raise_error) begin
      err_live_next[err_alloc] = 1'b1;
    end
    if (err_ready) begin
      err_issued_next[err_select] = 1'b1;
    end
    if (err_done) begin
      err_live_next[err_done_index] = 1'b0;
      err_issued_next[err_done_index] = 1'b0;
    end
  end

  assign err_waiting_next = err_live_next & ~err_issued_next;

  always_comb begin
    err_select_next = 2'd0;
    for (int i = ERR_DEPTH - 1; i >= 0; i--) begin
      if (err_waiting_next[i]) begin
        err_select_next = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_live <= '0;
      err_issued <= '0;
      err_valid <= 1'b0;
      err_select <= 2'd0;
      err_order_write <= 3'd0;
      err_order_read <= 3'd0;
    end else begin
      err_live <= err_live_next;
      err_issued <= err_issued_next;
      err_valid <= (err_waiting_next != '0);
      err_select <= err_select_next;
      if (err_ready) begin
        err_order_write <= err_order_write + 3'd1;
      end
      if (err_done) begin
        err_order_read <= err_order_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raise_error) begin
      err_flow_table[err_alloc] <= release_flow;
      err_oldest_table[err_alloc] <= release_oldest;
    end
    if (err_ready) begin
      err_order[err_order_write[1:0]] <= err_select;
    end
  end

  // The context pipeline decides error closes in the order they issue.
  assign err_flow = err_flow_table[err_select];
  assign err_oldest = err_oldest_table[err_select];

  assign busy = in_frame || read_valid || pay_tvalid || (spare_count != 2'd0) || accept_last || (outstanding != 4'd0) ||
                evt_close_valid || (err_live != '0) || opc_valid || release_pending;

endmodule
