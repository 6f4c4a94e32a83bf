// MAC-side driver of one receive port
module rsc_tb_rx (
  input  logic         clk,
  input  logic [1:0]   port,
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic [1:0]   tuser,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  import rsc_tb_pkg::*;

  int epoch;
  int position;
  int id;
  int beat;
  int beats;
  int gap_left;
  int pause_left;
  int repeat_left;
  bit active;
  bit stray;
  bit stray_pending;
  bit fired;
  real fired_ns;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tuser = '0;
    tlast = 1'b0;
    epoch = 0;
    position = 0;
    active = 1'b0;
    stray = 1'b0;
    stray_pending = 1'b0;
    gap_left = 0;
    pause_left = 0;
    repeat_left = 0;
  end

  always @(posedge clk) begin
    fired = tvalid && tready;
    fired_ns = $realtime;
  end

  // one beat a cycle, each held until taken
  always @(negedge clk) begin
    if (fired) begin
      fired = 1'b0;
      if (stray) begin
        stray = 1'b0;
      end else begin
        if (beat == 0) begin
          first_beat_time[id] = cycle;
          first_beat_ns[id] = fired_ns;
          ops_before[id] = ops_seen[port];
          // a bad batched frame adds its error close
          if (frames[id].quic) begin
            ops_seen[port] += (frames[id].bad && frames[id].outcome != 0) ? 2 : 1;
          end
        end
        if (beat == beats - 1) begin
          last_beat_time[id] = cycle;
          frame_accepted[id] = 1'b1;
          if (repeat_left > 1) begin
            repeat_left--;
            beat = 0;
          end else begin
            active = 1'b0;
            position++;
            stray_pending = frames[id].stray_after;
            gap_left = 0;
          end
        end else begin
          if (beat == 0 && frames[id].pause) begin
            pause_left = MAC_PAUSE;
          end
          beat++;
        end
      end
    end

    // A reset withdraws a frame that has not started, while a started one runs to its end.
    if (rx_hold && active && beat == 0 && !stray) begin
      active = 1'b0;
    end
    if (!active && !stray && epoch != epoch_now) begin
      epoch = epoch_now;
      position = 0;
      stray_pending = 1'b0;
      gap_left = 0;
    end

    if (!active && !stray && stray_pending && !rx_hold) begin
      stray = 1'b1;
      stray_pending = 1'b0;
    end

    if (!active && !stray && !rx_hold && traffic_on && position < list_size[epoch][port]) begin
      id = port_list[epoch][port][position];
      if (frames[id].wait_token == 0 || token_done[frames[id].wait_token]) begin
        if (gap_left < frames[id].gap) begin
          gap_left++;
        end else begin
          active = 1'b1;
          beat = 0;
          beats = beats_of(frames[id].wire_len);
          repeat_left = frames[id].repeat_count;
        end
      end
    end

    rx_mid_frame[port] = active && beat > 0 && beat < beats - 1;
    rx_position[port] = position;
    rx_epoch[port] = epoch;

    // the MAC holds the rest of the frame back
    if (active && pause_left > 0) begin
      pause_left--;
      tvalid = 1'b0;
    end else if (stray) begin
      tvalid = 1'b1;
      tdata = {8{32'hDEAD_BEEF}};
      tkeep = 32'hFFFF_FFFF;
      tuser = 2'b00;
      tlast = 1'b1;
    end else if (active) begin
      tvalid = 1'b1;
      tdata = frame_beat(id, beat);
      tkeep = keep_of(frames[id].wire_len, beat);
      tlast = (beat == beats - 1);
      tuser[1] = (beat == 0) || (frames[id].sof_at != 0 && beat == frames[id].sof_at);
      // the MAC error bit counts on the last beat only, so we set it elsewhere on some frames
      tuser[0] = tlast ? frames[id].mac_error : (beat == 1 && frames[id].seed[0]);
    end else begin
      tvalid = 1'b0;
      tdata = '0;
      tkeep = '0;
      tuser = '0;
      tlast = 1'b0;
    end
  end

endmodule
