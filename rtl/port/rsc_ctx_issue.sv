// Issue stage of the context pipeline: clear walk, lookup and op arbiter.
// After reset we write zero into every context word, then take at most one op every
// other cycle, in the order install, error close, packet header, sweeper visit. An install
// waits until every frame that arrived before the ring node handed it over has issued, and
// the frames that arrived later wait for the install. A sweeper visit waits while a header is
// in the issue register. A header waits there while we read its connection ID and key, and
// issues in a cycle whose lookup data belongs to it. Ops that may close a batch reserve an
// op-close entry, and the last entry is left to the error close.
module rsc_ctx_issue (
  input  logic         clk,
  input  logic         rst_n,

  // header issue
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [4:0]   hdr_tag,
  input  logic         hdr_eligible,
  input  logic [63:0]  hdr_cid,
  input  logic [127:0] hdr_sample,
  input  logic [7:0]   hdr_byte0,
  input  logic [31:0]  hdr_pn,
  input  logic [10:0]  hdr_seglen,

  // install
  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic [7:0]   inst_flow,
  input  logic         inst_remove,
  input  logic [63:0]  inst_cid,
  input  logic [127:0] inst_key,

  // error close
  input  logic         err_valid,
  output logic         err_ready,
  input  logic [7:0]   err_flow,
  input  logic [10:0]  err_oldest,

  // frame queue pointers, and the oldest frame still in the parser
  input  logic [5:0]   fq_wr_ptr,
  input  logic [5:0]   fq_rd_ptr,
  input  logic         pend_valid,
  input  logic [4:0]   pend_tag,

  // sweeper
  input  logic         sweep_pending,
  input  logic [7:0]   sweep_index,
  output logic         sweep_take,

  // mask unit
  input  logic         mask_accept,
  output logic         mask_valid,
  output logic [127:0] mask_key,
  output logic [127:0] mask_sample,

  // lookup SRAMs
  output logic         lookup_ce,
  output logic         lookup_we,
  output logic [7:0]   lookup_addr,
  output logic [63:0]  cid_wdata,
  output logic [63:0]  key_lo_wdata,
  output logic [63:0]  key_hi_wdata,
  input  logic [63:0]  cid_rdata,
  input  logic [63:0]  key_lo_rdata,
  input  logic [63:0]  key_hi_rdata,

  // op-close entries returned
  input  logic         opc_release,
  input  logic         opc_pop,

  // issued op
  output logic         op_valid,
  output logic         op_packet,
  output logic         op_sweep,
  output logic         op_install,
  output logic         op_remove,
  output logic         op_error,
  output logic         op_eligible,
  output logic         op_cid_match,
  output logic [7:0]   op_index,
  output logic [5:0]   op_ref,
  output logic [31:0]  op_number,
  output logic [1:0]   op_byte0,
  output logic [10:0]  op_seglen,

  // status
  output logic         ready,
  output logic         clear_active,
  output logic [7:0]   clear_index,
  output logic         header_waiting
);

  localparam int OPC_DEPTH = 16;

  logic         clearing;
  logic [7:0]   clear_addr;

  logic         head_valid;
  logic [4:0]   head_tag;
  logic         head_eligible;
  logic [63:0]  head_cid;
  logic [127:0] head_sample;
  logic [1:0]   head_byte0;
  logic [31:0]  head_pn;
  logic [10:0]  head_seglen;
  logic [7:0]   head_index;
  logic [7:0]   hdr_index;
  logic         head_load;

  logic         lookup_fresh;
  logic         lookup_read;
  logic         issued_last;
  logic [4:0]   opc_reserved;
  logic         reserve_ok;
  logic         error_reserve_ok;
  logic         can_issue;
  logic         install_go;
  logic         error_go;
  logic         header_go;
  logic         sweep_go;
  logic         reserve;
  logic [1:0]   returned;
  logic         undecided_valid;
  logic [4:0]   undecided_tag;
  logic [5:0]   undecided_ptr;
  logic         inst_seen;
  logic [5:0]   inst_barrier;
  logic [5:0]   inst_ahead;
  logic         inst_older;
  logic         inst_due;

  // clear walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;
  assign clear_active = clearing;
  assign clear_index = clear_addr;

  // arbiter
  // Egress can hold op closes back while its error close is outstanding, so installs and sweeper
  // visits leave the last op-close entry free. An error close then finds room unless an earlier
  // error close still holds that entry.
  assign reserve_ok = (opc_reserved < 5'(OPC_DEPTH - 1));
  assign error_reserve_ok = (opc_reserved != 5'(OPC_DEPTH));
  assign can_issue = !clearing && !issued_last;
  assign inst_due = inst_valid && !inst_older;
  assign install_go = can_issue && inst_due && reserve_ok;
  assign error_go = can_issue && err_valid && error_reserve_ok && !install_go;
  assign header_go = can_issue && head_valid && lookup_fresh && (!head_eligible || mask_accept) && !inst_due && !error_go;
  assign sweep_go = can_issue && sweep_pending && reserve_ok && !head_valid && !install_go && !error_go;

  assign inst_ready = install_go;
  assign err_ready = error_go;
  assign sweep_take = sweep_go;

  // header register
  rsc_ctx_hash u_hash (
    .cid(hdr_cid),
    .index(hdr_index)
  );

  assign hdr_ready = !clearing && (!head_valid || header_go);
  assign head_load = hdr_valid && hdr_ready;
  assign header_waiting = head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (header_go) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_tag <= hdr_tag;
      head_eligible <= hdr_eligible;
      head_cid <= hdr_cid;
      head_sample <= hdr_sample;
      head_byte0 <= hdr_byte0[1:0];
      head_pn <= hdr_pn;
      head_seglen <= hdr_seglen;
      head_index <= hdr_index;
    end
  end

  // lookup SRAM access
  // The waiting header is read again every cycle, because the SRAM does not hold its read data
  // through an idle cycle. An install write takes the cycle and the header reads one later.
  assign lookup_read = head_valid && !header_go && !install_go && !clearing;
  assign lookup_ce = clearing || install_go || lookup_read;
  assign lookup_we = clearing || install_go;
  assign lookup_addr = clearing ? clear_addr : (install_go ? inst_flow : head_index);
  assign cid_wdata = clearing ? 64'd0 : inst_cid;
  assign key_lo_wdata = clearing ? 64'd0 : inst_key[63:0];
  assign key_hi_wdata = clearing ? 64'd0 : inst_key[127:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_fresh <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      lookup_fresh <= lookup_read;
      issued_last <= op_valid;
    end
  end

  // mask unit input
  assign mask_valid = header_go && head_eligible;
  assign mask_key = {key_hi_rdata, key_lo_rdata};
  assign mask_sample = head_sample;

  // op-close reservations
  assign reserve = install_go || error_go || sweep_go;
  assign returned = {1'b0, opc_release} + {1'b0, opc_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opc_reserved <= '0;
    end else if (reserve || (returned != 2'd0)) begin
      opc_reserved <= opc_reserved + {4'd0, reserve} - {3'd0, returned};
    end
  end

  // issued op
  assign op_valid = install_go || error_go || header_go || sweep_go;
  assign op_packet = header_go;
  assign op_sweep = sweep_go;
  assign op_install = install_go;
  assign op_remove = install_go && inst_remove;
  assign op_error = error_go;
  assign op_eligible = head_eligible;
  assign op_cid_match = (cid_rdata == head_cid);
  assign op_byte0 = head_byte0;
  assign op_seglen = head_seglen;

  always_comb begin
    if (install_go) begin
      op_index = inst_flow;
    end else if (error_go) begin
      op_index = err_flow;
    end else if (header_go) begin
      op_index = head_index;
    end else begin
      op_index = sweep_index;
    end
  end

  // The tag of a packet and the frame-queue pointer of any other op share one field.
  // Another op points at the oldest frame whose header has not issued yet, since that frame
  // and every later one are decided after the op, so egress sends the op's close before
  // them. That frame is still queued, so its pointer is the read pointer plus 0 to 31.
  assign undecided_valid = head_valid || pend_valid;
  assign undecided_tag = head_valid ? head_tag : pend_tag;
  assign undecided_ptr = fq_rd_ptr + {1'b0, undecided_tag - fq_rd_ptr[4:0]};

  // install barrier
  // An install is ordered at the cycle the ring node hands it over, so the frames that had
  // arrived by then (below the write pointer of that cycle) issue first. The difference is 1
  // to 32 exactly when the oldest undecided frame lies below the barrier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_seen <= 1'b0;
    end else begin
      inst_seen <= inst_valid && !install_go;
    end
  end

  always_ff @(posedge clk) begin
    if (inst_valid && !inst_seen) begin
      inst_barrier <= fq_wr_ptr;
    end
  end

  assign inst_ahead = (inst_seen ? inst_barrier : fq_wr_ptr) - undecided_ptr;
  assign inst_older = undecided_valid && (inst_ahead != 6'd0) && (inst_ahead <= 6'd32);
  assign op_ref = header_go ? {1'b0, head_tag} : (undecided_valid ? undecided_ptr : fq_wr_ptr);
  assign op_number = error_go ? {21'd0, err_oldest} : head_pn;

endmodule
