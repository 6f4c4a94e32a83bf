// Frame queue: one entry per frame from its first beat until egress frees it.
// The receive side allocates and ends entries, the parser or the context pipeline decides
// them, and egress streams the entry at its own head pointer and completes entries in order.
// A completed bad frame that owes an error close keeps its entry, flow and oldest slot until
// egress takes the error close, so that close never needs room that a stalled close holds.
module rsc_frame_queue (
  input  logic         clk,
  input  logic         rst_n,

  // allocation and frame end
  input  logic         alloc,
  output logic [5:0]   write_ptr,
  input  logic         end_valid,
  input  logic [4:0]   end_tag,
  input  logic [6:0]   end_dl_ptr,
  input  logic [5:0]   end_bytes,
  input  logic         end_mac_error,
  input  logic         end_sof_error,

  // parser result
  input  logic         parse_valid,
  input  logic [4:0]   parse_tag,
  input  logic         parse_quic,
  input  logic [10:0]  parse_ip_last_byte,

  // decision from the context pipeline
  input  logic         dec_valid,
  input  logic [4:0]   dec_tag,
  input  logic         dec_batched,
  input  logic [10:0]  dec_slot,
  input  logic [10:0]  dec_prev,
  input  logic [7:0]   dec_flow,
  input  logic [10:0]  dec_oldest,
  input  logic         dec_close_valid,
  input  logic [63:0]  dec_close_data,

  // egress head
  input  logic [5:0]   head_ptr,
  output logic         head_decided,
  output logic         head_batched,
  output logic [10:0]  head_slot,
  output logic [10:0]  head_prev,
  output logic [10:0]  head_ip_last_byte,
  output logic         head_ended,
  output logic [6:0]   head_end_dl_ptr,
  output logic [5:0]   head_last_beat_bytes,
  output logic         head_mac_error,
  output logic         head_sof_error,

  // oldest entry not completed
  input  logic         complete_entry,
  input  logic         complete_error,
  output logic [5:0]   done_ptr,
  output logic         tail_close_valid,
  output logic [47:0]  tail_close_data,

  // error closes withdrawn by a close of their batch
  input  logic         moot_op,
  input  logic [10:0]  moot_op_oldest,
  input  logic         moot_done,
  input  logic [10:0]  moot_done_oldest,

  // oldest entry
  input  logic         release_entry,
  output logic [5:0]   read_ptr,
  output logic         release_error,
  output logic [7:0]   release_flow,
  output logic [10:0]  release_oldest,

  output logic         nearly_full,
  output logic         empty
);

  logic        decided [32];
  logic        batched [32];
  logic [10:0] slot [32];
  logic [10:0] prev [32];
  logic [7:0]  flow [32];
  logic [10:0] oldest [32];
  logic        close_valid [32];
  logic [39:0] close_data [32];
  logic [10:0] ip_last_byte [32];
  logic        ended [32];
  logic [6:0]  end_dl_ptr_q [32];
  logic [5:0]  last_beat_bytes [32];
  logic        mac_error [32];
  logic        sof_error [32];
  logic        error_owed [32];
  logic [5:0]  fill;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      done_ptr <= 6'd0;
      read_ptr <= 6'd0;
    end else begin
      if (alloc) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (complete_entry) begin
        done_ptr <= done_ptr + 6'd1;
      end
      if (release_entry) begin
        read_ptr <= read_ptr + 6'd1;
      end
    end
  end

  // Allocation clears the flags, except that a one-beat frame ends in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n) begin
        decided[i] <= 1'b0;
        ended[i] <= 1'b0;
      end else if (alloc && (write_ptr[4:0] == 5'(i))) begin
        decided[i] <= 1'b0;
        ended[i] <= end_valid && (end_tag == 5'(i));
      end else begin
        if ((parse_valid && !parse_quic && (parse_tag == 5'(i))) || (dec_valid && (dec_tag == 5'(i)))) begin
          decided[i] <= 1'b1;
        end
        if (end_valid && (end_tag == 5'(i))) begin
          ended[i] <= 1'b1;
        end
      end
    end
  end

  // frame end
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (end_valid && (end_tag == 5'(i))) begin
        end_dl_ptr_q[i] <= end_dl_ptr;
        last_beat_bytes[i] <= end_bytes;
        mac_error[i] <= end_mac_error;
        sof_error[i] <= end_sof_error;
      end
    end
  end

  // parser result and decision
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (parse_valid && (parse_tag == 5'(i))) begin
        ip_last_byte[i] <= parse_ip_last_byte;
      end
      if (parse_valid && !parse_quic && (parse_tag == 5'(i))) begin
        batched[i] <= 1'b0;
        close_valid[i] <= 1'b0;
      end else if (dec_valid && (dec_tag == 5'(i))) begin
        batched[i] <= dec_batched;
        close_valid[i] <= dec_close_valid;
      end
      if (dec_valid && (dec_tag == 5'(i))) begin
        slot[i] <= dec_slot;
        prev[i] <= dec_prev;
        flow[i] <= dec_flow;
        oldest[i] <= dec_oldest;
        close_data[i] <= dec_close_data[49:10];
      end
    end
  end

  // egress head
  assign head_decided = decided[head_ptr[4:0]];
  assign head_batched = batched[head_ptr[4:0]];
  assign head_slot = slot[head_ptr[4:0]];
  assign head_prev = prev[head_ptr[4:0]];
  assign head_ip_last_byte = ip_last_byte[head_ptr[4:0]];
  assign head_ended = ended[head_ptr[4:0]];
  assign head_end_dl_ptr = end_dl_ptr_q[head_ptr[4:0]];
  assign head_last_beat_bytes = last_beat_bytes[head_ptr[4:0]];
  assign head_mac_error = mac_error[head_ptr[4:0]];
  assign head_sof_error = sof_error[head_ptr[4:0]];

  // oldest entry not completed
  assign tail_close_valid = close_valid[done_ptr[4:0]];
  // A packet only ever closes its own flow's batch, so the close word takes its flow field
  // from the decision instead of a second copy.
  assign tail_close_data = {close_data[done_ptr[4:0]], flow[done_ptr[4:0]]};

  // owed error closes
  // A close that leaves egress with the oldest slot of an owed error close has closed that
  // error close's batch, so we drop the error close before the host can reuse the slot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n) begin
        error_owed[i] <= 1'b0;
      end else if (complete_entry && complete_error && (done_ptr[4:0] == 5'(i))) begin
        error_owed[i] <= 1'b1;
      end else if ((release_entry && (read_ptr[4:0] == 5'(i))) ||
                   (moot_op && (oldest[i] == moot_op_oldest)) ||
                   (moot_done && (oldest[i] == moot_done_oldest))) begin
        error_owed[i] <= 1'b0;
      end
    end
  end

  // oldest entry
  assign release_error = error_owed[read_ptr[4:0]];
  assign release_flow = flow[read_ptr[4:0]];
  assign release_oldest = oldest[read_ptr[4:0]];

  // At most two more frames start after rx_tready falls.
  assign fill = write_ptr - read_ptr;
  assign nearly_full = (fill >= 6'd30);
  assign empty = (fill == 6'd0);

endmodule
