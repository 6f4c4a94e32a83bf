// Host model of one port pair: host-write and completion sinks, slot release source
module rsc_tb_host (
  input  logic         clk,
  input  logic         pair,
  input  logic [511:0] hw_tdata,
  input  logic [63:0]  hw_tkeep,
  input  logic [127:0] hw_tuser,
  input  logic         hw_tvalid,
  output logic         hw_tready,
  input  logic [63:0]  cpl_tdata,
  input  logic         cpl_tvalid,
  output logic         cpl_tready,
  output logic [21:0]  rel_tdata,
  output logic         rel_tvalid,
  input  logic         rel_tready
);

  import rsc_tb_pkg::*;

  bit hw_fired;
  bit cpl_fired;
  bit rel_fired;
  logic [511:0] hw_data;
  logic [63:0] hw_keep;
  logic [127:0] hw_user;
  logic [63:0] cpl_word;
  int stall_left;
  int run_left;
  Release offered;

  initial begin
    hw_tready = 1'b0;
    cpl_tready = 1'b0;
    rel_tvalid = 1'b0;
    rel_tdata = '0;
    stall_left = 0;
    run_left = 0;
    offered = null;
  end

  // sample transfers at the clock edge
  always @(posedge clk) begin
    hw_fired = hw_tvalid === 1'b1 && hw_tready;
    cpl_fired = cpl_tvalid === 1'b1 && cpl_tready;
    rel_fired = rel_tvalid && rel_tready === 1'b1;
    hw_data = hw_tdata;
    hw_keep = hw_tkeep;
    hw_user = hw_tuser;
    cpl_word = cpl_tdata;
    if (!outputs_judged) begin
      hw_fired = 1'b0;
      cpl_fired = 1'b0;
      rel_fired = 1'b0;
    end
    if (outputs_judged && !in_reset) begin
      if ($isunknown({hw_tvalid, cpl_tvalid, rel_tready})) begin
        error($sformatf("pair %0d: unknown handshake output", pair));
      end
      if (hw_tvalid === 1'b1 && $isunknown({hw_tuser, hw_tkeep})) begin
        error($sformatf("pair %0d: unknown host-write descriptor", pair));
      end
      if (cpl_tvalid === 1'b1 && $isunknown(cpl_tdata)) begin
        error($sformatf("pair %0d: unknown completion", pair));
      end
    end
    if (in_reset && (hw_tvalid === 1'b1 || cpl_tvalid === 1'b1)) begin
      error($sformatf("pair %0d: output valid during core reset", pair));
    end
  end

  function automatic void check_first(int p, int id, logic [63:0] d);
    frame_t f;
    int slot;
    int prev;
    Batch b;
    Batch old;
    string name;
    f = frames[id];
    slot = int'(d[32:22]);
    prev = int'(d[43:33]);
    name = $sformatf("port %0d seq %0d (frame %0d)", p, out_frames[p] % SEQ_MOD, id);
    if (d[5]) begin
      if (f.outcome != 0 && f.may_pass) begin
        // a one-segment batch that found no slot or no room for its link event
        slot_misses[p]++;
      end else if (f.outcome != 0 && !install_order_fault(p, id, 1'b0, name)) begin
        error($sformatf("%s: expected %s, got pass", name, f.outcome == 1 ? "open" : "join"));
      end
      if (slot != 0 || prev != 0) begin
        error($sformatf("%s: passing frame with slot %0d prev %0d", name, slot, prev));
      end
      if (f.eligible) begin
        passed_eligible++;
      end
      return;
    end
    if (f.outcome == 0) begin
      if (!install_order_fault(p, id, 1'b1, name)) begin
        error($sformatf("%s: expected pass, got slot %0d prev %0d", name, slot, prev));
      end
      return;
    end
    slot_owned : assert (!slot_used[pair][slot]) else begin
      error($sformatf("%s: slot %0d of pair %0d handed out again before its release", name, slot, pair));
    end
    slot_used[pair][slot] = 1'b1;
    took_slot[id] = 1'b1;

    if (prev == slot) begin
      if (f.outcome == 2 && !f.may_split) begin
        error($sformatf("%s: expected join, opened a batch", name));
        return;
      end
      b = new();
      if (f.outcome == 2) begin
        // the sweeper or an error close closed the batch first, which the rules allow
        if (model_map.exists(f.batch_id)) begin
          old = model_map[f.batch_id];
          old.expect_reason = f.split_reason;
          old.expect_count = old.count;
        end
        b.expect_count = frames[f.batch_id].batch_count - frames[f.batch_id].split_after;
        b.expect_reason = frames[f.batch_id].batch_reason;
        b.opener = f.batch_id;
      end else begin
        if (model_map.exists(id)) begin
          error($sformatf("%s: opened twice", name));
        end
        b.expect_count = f.batch_count;
        b.expect_reason = f.batch_reason;
        b.opener = id;
      end
      if (newest_map[pair].exists(slot)) begin
        error($sformatf("%s: slot %0d is already the newest of an open batch", name, slot));
      end
      b.port = p;
      b.newest = slot;
      b.oldest = slot;
      b.count = 1;
      b.seglen = f.seglen;
      b.flow = f.flow;
      b.first_abs = out_frames[p];
      b.next_open = -1;
      model_map[b.opener] = b;

      // the batch before this one at the flow index was closed ahead of this frame's decision
      foreach (newest_map[pair][s]) begin
        if (newest_map[pair][s].port == p && newest_map[pair][s].flow == f.flow && newest_map[pair][s].next_open < 0) begin
          newest_map[pair][s].next_open = out_frames[p];
        end
      end
    end else begin
      if (f.outcome != 2) begin
        error($sformatf("%s: expected open, joined after slot %0d", name, prev));
        return;
      end
      // the host follows prev alone, then compares with the model's batch
      if (!newest_map[pair].exists(prev) || newest_map[pair][prev].port != p) begin
        error($sformatf("%s: prev %0d is the newest slot of no open batch of the port", name, prev));
        return;
      end
      b = newest_map[pair][prev];
      if (!model_map.exists(f.batch_id) || model_map[f.batch_id] != b) begin
        error($sformatf("%s: joins the batch opened by frame %0d, expected the one opened by frame %0d", name, b.opener, f.batch_id));
        return;
      end
      newest_map[pair].delete(b.newest);
      b.newest = slot;
      b.count++;
      if (b.count > 15) begin
        error($sformatf("%s: batch grew past 15 segments", name));
      end
    end
    b.slots.push_back(slot);
    b.last_abs = out_frames[p];
    b.last_time = first_beat_time[id];
    b.last_ops = ops_before[id];
    newest_map[pair][slot] = b;
  endfunction

  function automatic void check_lane(logic [255:0] data, logic [31:0] keep, logic [63:0] d);
    int p;
    int id;
    int bytes;
    int beat;
    int out_beats;
    int last_bytes;
    frame_t f;
    string name;
    p = int'(d[2:1]);
    bytes = int'(d[12:7]);
    beat = int'(d[21:13]);
    if (p / 2 != int'(pair)) begin
      error($sformatf("pair %0d: lane of port %0d", pair, p));
      return;
    end
    if (d[63:58] != 0) begin
      error($sformatf("port %0d: descriptor bits 63:58 set", p));
    end
    if (!out_in_frame[p]) begin
      if (!d[3] || beat != 0) begin
        error($sformatf("port %0d: beat %0d arrives outside a frame", p, beat));
        return;
      end
      if (out_pos[p] >= list_size[epoch_now][p]) begin
        error($sformatf("port %0d: frame seq %0d that was never sent", p, d[57:44]));
        return;
      end
      id = port_list[epoch_now][p][out_pos[p]];
      out_repeat[p]++;
      if (out_repeat[p] == frames[id].repeat_count) begin
        out_repeat[p] = 0;
        out_pos[p]++;
      end
      if (int'(d[57:44]) != int'(out_frames[p] % SEQ_MOD)) begin
        error($sformatf("port %0d frame %0d: seq %0d, expected %0d", p, id, d[57:44], out_frames[p] % SEQ_MOD));
      end
      check_first(p, id, d);
      out_frames[p]++;
      out_in_frame[p] = 1'b1;
      out_id[p] = id;
      out_beat[p] = 0;
      out_slot[p] = int'(d[32:22]);
      out_pass[p] = d[5];
    end else begin
      id = out_id[p];
      if (d[3]) begin
        error($sformatf("port %0d frame %0d: first flag on beat %0d", p, id, out_beat[p]));
      end
      if (beat != out_beat[p] % 512) begin
        error($sformatf("port %0d frame %0d: beat index %0d, expected %0d", p, id, beat, out_beat[p] % 512));
      end
      if (d[57:33] != 0) begin
        error($sformatf("port %0d frame %0d: prev or seq on beat %0d", p, id, beat));
      end
      if (int'(d[32:22]) != out_slot[p] || d[5] != out_pass[p]) begin
        error($sformatf("port %0d frame %0d: slot or pass changes within the frame", p, id));
      end
    end
    f = frames[id];
    name = $sformatf("port %0d frame %0d beat %0d", p, id, out_beat[p]);
    out_beats = beats_of(f.out_len);
    last_bytes = f.out_len - 32 * (out_beats - 1);
    if (out_beat[p] < out_beats - 1) begin
      if (bytes != 32 || d[4] || d[6]) begin
        error($sformatf("%s: bytes %0d last %0d bad %0d inside the frame", name, bytes, d[4], d[6]));
      end
    end else begin
      // a cut frame's last beat leaves as it was received
      if (f.out_len < f.wire_len) begin
        last_bytes = f.wire_len - 32 * (out_beats - 1);
        last_bytes = last_bytes > 32 ? 32 : last_bytes;
      end
      if (bytes != last_bytes) begin
        error($sformatf("%s: last beat has %0d bytes, expected %0d", name, bytes, last_bytes));
      end
      if (!d[4]) begin
        error($sformatf("%s: frame runs past %0d bytes", name, f.out_len));
      end
      if (d[6] != f.bad) begin
        error($sformatf("%s: bad %0d, expected %0d", name, d[6], f.bad));
      end
    end
    if (keep != keep_of(bytes, 0)) begin
      error($sformatf("%s: tkeep %h for %0d bytes", name, keep, bytes));
    end
    for (int i = 0; i < bytes && 32 * out_beat[p] + i < f.wire_len; i++) begin
      if (data[8 * i +: 8] != frame_byte(id, 32 * out_beat[p] + i)) begin
        error($sformatf("%s: byte %0d is %h, expected %h", name, i, data[8 * i +: 8], frame_byte(id, 32 * out_beat[p] + i)));
        break;
      end
    end
    if (d[4]) begin
      out_in_frame[p] = 1'b0;
      done_frames[p]++;
    end else begin
      out_beat[p]++;
    end
  endfunction

  function automatic void check_completion(logic [63:0] c);
    int p;
    int newest;
    int reason;
    longint done;
    longint seq_abs;
    longint age;
    longint age_limit;
    bit packet_close;
    Batch b;
    Batch older;
    Release r;
    string name;
    int place;
    p = int'(c[1:0]);
    newest = int'(c[20:10]);
    reason = int'(c[49:47]);
    name = $sformatf("completion port %0d newest %0d", p, newest);
    if (p / 2 != int'(pair)) begin
      error($sformatf("pair %0d: %s", pair, name));
      return;
    end
    if (!newest_map[pair].exists(newest)) begin
      error($sformatf("%s: no open batch has that newest slot", name));
      return;
    end
    b = newest_map[pair][newest];
    name = $sformatf("%s (batch opened by frame %0d)", name, b.opener);
    if (verbose) begin
      $display("cycle %0d: %s count %0d reason %0d seq %0d, %0d cycles after its last segment",
               cycle, name, c[35:32], reason, c[63:50], cycle - b.last_time);
    end
    if (b.port != p) begin
      error($sformatf("%s: the batch belongs to port %0d", name, b.port));
    end
    if (int'(c[31:21]) != b.oldest || int'(c[35:32]) != b.count) begin
      error($sformatf("%s: oldest %0d count %0d, host saw oldest %0d count %0d", name, c[31:21], c[35:32], b.oldest, b.count));
    end
    if (int'(c[46:36]) != b.seglen || int'(c[9:2]) != b.flow) begin
      error($sformatf("%s: seglen %0d flow %0d, expected %0d and %0d", name, c[46:36], c[9:2], b.seglen, b.flow));
    end
    // the sweeper or an error close may close a batch just before a packet that the model lets join
    if (reason == frames[b.opener].split_reason && frames[b.opener].split_after != 0 && b.count == frames[b.opener].split_after
        && model_map.exists(b.opener) && model_map[b.opener] == b) begin
      b.expect_reason = reason;
      b.expect_count = b.count;
    end
    if (b.expect_reason == REASON_OPEN) begin
      if (reason != REASON_AGED) begin
        error($sformatf("%s: reason %0d for a batch that only the sweeper may close", name, reason));
      end
    end else if (reason != b.expect_reason) begin
      error($sformatf("%s: reason %0d, expected %0d", name, reason, b.expect_reason));
    end
    if (b.count != b.expect_count && !(reason == REASON_INSTALL && install_close_fault(b, name))) begin
      error($sformatf("%s: %0d segments, expected %0d", name, b.count, b.expect_count));
    end
    // Three to four sweeps after the last segment. Each packet or error close of the port can hold a
    // visit back by one decision slot. Installs are not counted, so runs that install during traffic
    // leave the upper bound off.
    if (reason == REASON_AGED) begin
      age = cycle - b.last_time;
      age_limit = 4 * SWEEP_VISITS * sweep_interval(p) + OP_SLOT * (ops_seen[p] - b.last_ops) + AGE_MARGIN;
      if (sweep_port[p] == 0) begin
        error($sformatf("%s: aged with the sweeper stopped", name));
      end else if (age < longint'(3 * SWEEP_VISITS * sweep_interval(p))) begin
        error($sformatf("%s: aged %0d cycles after its last segment, three sweeps of SWEEP %0d are %0d",
                        name, age, sweep_port[p], 3 * SWEEP_VISITS * sweep_interval(p)));
      end else if (age_bound_check && age > age_limit) begin
        error($sformatf("%s: aged %0d cycles after its last segment, more than four sweeps of SWEEP %0d and %0d ops (%0d)",
                        name, age, sweep_port[p], ops_seen[p] - b.last_ops, age_limit));
      end
    end

    // every frame below the completion's seq has left, and the batch's last frame is among them
    done = done_frames[p];
    seq_abs = done - ((done - longint'(c[63:50])) % SEQ_MOD + SEQ_MOD) % SEQ_MOD;
    if (seq_abs < b.last_abs + 1) begin
      error($sformatf("%s: seq %0d does not cover its last frame (seq %0d, %0d frames done)", name, c[63:50], b.last_abs % SEQ_MOD, done));
    end

    // Closes leave in decision order, and a context holds one batch at a time. So the older batch
    // at a flow index completes first, and the frame that opened the next one is not counted.
    foreach (newest_map[pair][s]) begin
      older = newest_map[pair][s];
      if (older != b && older.port == p && older.flow == b.flow && older.first_abs < b.first_abs) begin
        error($sformatf("%s: leaves before the completion of the older batch at its flow index, opened at seq %0d",
                        name, older.first_abs % SEQ_MOD));
      end
    end
    if (b.next_open >= 0 && seq_abs > b.next_open) begin
      error($sformatf("%s: reason %0d seq %0d counts the frame with seq %0d, which opened the next batch at its flow index",
                      name, reason, c[63:50], b.next_open % SEQ_MOD));
    end

    // A packet's close counts the packet, so its seq is above that of every close decided before it.
    packet_close = reason == REASON_MISMATCH || reason == REASON_FULL || reason == REASON_NO_SLOT;
    if (last_close_seq[p] >= 0 && (seq_abs < last_close_seq[p] || (packet_close && seq_abs == last_close_seq[p]))) begin
      error($sformatf("%s: reason %0d seq %0d follows a completion of the port with seq %0d",
                      name, reason, c[63:50], last_close_seq[p] % SEQ_MOD));
    end
    last_close_seq[p] = seq_abs;

    newest_map[pair].delete(newest);
    if (model_map.exists(b.opener) && model_map[b.opener] == b) begin
      model_map.delete(b.opener);
    end
    completions[pair]++;
    opener_closed[b.opener] = 1'b1;
    r = new();
    r.batch = b;
    r.stale = 1'b0;
    if (release_hold[pair]) begin
      held[pair].push_back(r);
    end else begin
      // a quantum above 1 gathers the releases into bursts
      r.due = (cycle + release_delay[pair] + release_quantum[pair] - 1) / release_quantum[pair] * release_quantum[pair];
      if (release_spread[pair] > 0) begin
        r.due += $urandom_range(release_spread[pair]);
      end
      place = pending[pair].size();
      while (place > 0 && pending[pair][place - 1].due > r.due) begin
        place--;
      end
      pending[pair].insert(place, r);
    end
  endfunction

  // host-write and completion streams, then the release source
  always @(negedge clk) begin
    if (hw_fired && !in_reset) begin
      hw_fired = 1'b0;
      if (!hw_user[0] && (hw_user[64] || hw_keep[31:0] != 0)) begin
        error($sformatf("pair %0d: lane 1 used while lane 0 is empty", pair));
      end
      if (!hw_user[64] && hw_keep[63:32] != 0) begin
        error($sformatf("pair %0d: empty lane 1 with tkeep set", pair));
      end
      if (hw_user[0]) begin
        check_lane(hw_data[255:0], hw_keep[31:0], hw_user[63:0]);
      end
      if (hw_user[64]) begin
        check_lane(hw_data[511:256], hw_keep[63:32], hw_user[127:64]);
      end
    end
    if (cpl_fired && !in_reset) begin
      cpl_fired = 1'b0;
      check_completion(cpl_word);
    end

    if (rel_fired) begin
      rel_fired = 1'b0;
      if (offered != null) begin
        if (offered.stale) begin
          stale_left[pair]--;
        end else begin
          foreach (offered.batch.slots[i]) begin
            slot_used[pair][offered.batch.slots[i]] = 1'b0;
          end
        end
      end
      offered = null;
    end

    // an offer pending at a core reset goes back to the host as stale
    if (in_reset && offered != null) begin
      offered.stale = 1'b1;
      held[pair].push_front(offered);
      offered = null;
    end
    if (offered == null) begin
      if (send_stale[pair] && held[pair].size() > 0 && held[pair][0].stale) begin
        offered = held[pair].pop_front();
      end else if (!in_reset && pending[pair].size() > 0 && pending[pair][0].due <= cycle) begin
        offered = pending[pair].pop_front();
      end
    end
    if (offered != null) begin
      rel_tvalid = 1'b1;
      rel_tdata = {11'(offered.batch.newest), 11'(offered.batch.oldest)};
    end else begin
      rel_tvalid = 1'b0;
      rel_tdata = '0;
    end

    // long host stalls, with single-cycle gaps in between
    if (!outputs_judged || hw_hold[pair]) begin
      hw_tready = 1'b0;
    end else if (hw_stall_enable[pair]) begin
      if (stall_left > 0) begin
        stall_left--;
        hw_tready = 1'b0;
      end else if (run_left > 0) begin
        run_left--;
        hw_tready = ($urandom_range(7) != 0);
      end else begin
        stall_left = $urandom_range(600, 60);
        run_left = $urandom_range(500, 100);
        hw_tready = 1'b0;
      end
    end else begin
      hw_tready = 1'b1;
    end
    cpl_tready = outputs_judged && !cpl_stall[pair];
  end

endmodule
