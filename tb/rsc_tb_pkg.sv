// Shared state of the Cuitzeo-RSC testbench: test cases, expectations and scoreboards
package rsc_tb_pkg;

  localparam int MAX_FRAMES = 16384;
  localparam int MAX_TEMPLATES = 2048;
  localparam int MAX_INSTALLS = 1024;
  localparam int EPOCHS = 3;
  localparam int SEQ_MOD = 16384;
  localparam int REASON_MISMATCH = 0;
  localparam int REASON_FULL = 1;
  localparam int REASON_AGED = 2;
  localparam int REASON_INSTALL = 3;
  localparam int REASON_NO_SLOT = 5;
  localparam int REASON_OPEN = 7;
  localparam int SWEEP_VISITS = 256;
  // decision, egress and completion latency on top of four sweeps
  localparam int AGE_MARGIN = 300;
  // decision slots are two cycles apart, and a visit waits for each op ahead of it
  localparam int OP_SLOT = 2;
  // idle cycles after the first beat of a frame marked pause
  localparam int MAC_PAUSE = 3200;
  localparam int RING_RESPONSE_LIMIT = 200;

  // test case images
  logic [255:0] frame_mem [MAX_FRAMES];
  logic [255:0] template_mem [3 * MAX_TEMPLATES];
  logic [255:0] install_mem [MAX_INSTALLS];
  logic [255:0] count_mem [16];
  int frame_total;
  int install_total;

  typedef struct {
    int port;
    int epoch;
    int template_index;
    int wire_len;
    bit mac_error;
    bit override;
    logic [7:0] b0;
    int fill_from;
    logic [31:0] pn_wire;
    logic [15:0] seed;
    int gap;
    int wait_token;
    bit stray_after;
    int sof_at;
    int outcome;
    bit may_split;
    bit bad;
    int out_len;
    int batch_count;
    int batch_reason;
    int flow;
    bit eligible;
    logic [31:0] check;
    int u;
    int seglen;
    bit quic;
    int batch_id;
    int repeat_count;
    int split_after;
    int split_reason;
    bit may_pass;
    bit pause;
  } frame_t;

  typedef struct {
    int epoch;
    int node;
    int index;
    bit remove;
    int after;
    int token;
    logic [63:0] cid;
    logic [127:0] key;
    bit register_write;
    bit probe;
    bit early;
    int offset;
    int gate;
    bit follow;
    int number;
  } install_t;

  frame_t frames [MAX_FRAMES];
  install_t installs [MAX_INSTALLS];

  // per port and epoch frame lists, in sending order
  localparam int PORT_FRAMES = 4096;
  int port_list [EPOCHS][4][PORT_FRAMES];
  int list_size [EPOCHS][4];

  // run control
  longint cycle;
  int epoch_now;
  bit token_done [256];
  bit traffic_on;
  bit rx_hold;
  bit in_reset;
  bit outputs_judged;
  int sweep_value;
  int sweep_port [4];
  int errors;
  bit verbose;
  bit age_bound_check;
  real clock_period_ns;

  // receive side
  longint first_beat_time [MAX_FRAMES];
  longint ops_before [MAX_FRAMES];
  longint ops_seen [4];
  longint last_beat_time [MAX_FRAMES];
  real first_beat_ns [MAX_FRAMES];
  // when ring_in took each INSTALL write and when it was answered, 0 if it was not written
  real install_taken_ns [MAX_INSTALLS];
  real install_answered_ns [MAX_INSTALLS];
  longint install_taken_cycle [MAX_INSTALLS];
  bit frame_accepted [MAX_FRAMES];
  bit rx_mid_frame [4];
  int rx_position [4];
  int rx_epoch [4];

  // host side
  bit hw_stall_enable [2];
  bit hw_hold [2];
  bit cpl_stall [2];
  bit release_hold [2];
  int release_delay [2];
  int release_quantum [2];
  int release_spread [2];
  bit out_in_frame [4];
  int out_id [4];
  int out_beat [4];
  int out_slot [4];
  bit out_pass [4];
  longint out_frames [4];
  longint done_frames [4];
  int out_pos [4];
  int out_repeat [4];
  int passed_eligible;
  int slot_misses [4];
  bit took_slot [MAX_FRAMES];
  // sequence number of the port's last completion, -1 before the first
  longint last_close_seq [4];
  int completions [2];
  // the batch that the frame opened has its completion
  bit opener_closed [MAX_FRAMES];
  bit send_stale [2];
  int stale_left [2];

  class Batch;
    int port;
    int opener;
    int newest;
    int oldest;
    int count;
    int expect_count;
    int expect_reason;
    int seglen;
    int flow;
    longint first_abs;
    longint last_abs;
    // sequence number of the frame that opened the next batch at the same flow index, -1 if none yet
    longint next_open;
    longint last_time;
    longint last_ops;
    int slots[$];
  endclass

  Batch model_map [int];
  Batch newest_map [2][int];
  bit slot_used [2][2048];

  class Release;
    longint due;
    Batch batch;
    bit stale;
  endclass

  Release held [2][$];
  Release pending [2][$];

  function automatic void error(string message);
    if (errors >= 10) begin
      return;
    end
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors == 10) begin
      $display("BENCH FAIL: 10 errors, the first reported above");
      $finish;
    end
  endfunction

  // payload bytes beyond the header image
  function automatic logic [7:0] fill_byte(logic [15:0] seed, int offset);
    logic [31:0] x;
    x = 32'(seed) * 32'd40503 + 32'(offset) * 32'd2654435761;
    x = x ^ (x >> 15);
    return x[7:0] ^ x[23:16];
  endfunction

  function automatic logic [7:0] frame_byte(int id, int offset);
    frame_t f;
    logic [255:0] line;
    f = frames[id];
    if (offset >= f.fill_from) begin
      return fill_byte(f.seed, offset);
    end
    if (f.override && offset == f.u) begin
      return f.b0;
    end
    if (f.override && offset >= f.u + 9 && offset < f.u + 13) begin
      return f.pn_wire[8 * (offset - f.u - 9) +: 8];
    end
    line = template_mem[3 * f.template_index + offset / 32];
    return line[8 * (offset % 32) +: 8];
  endfunction

  function automatic logic [255:0] frame_beat(int id, int beat);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) begin
      data[8 * i +: 8] = frame_byte(id, 32 * beat + i);
    end
    return data;
  endfunction

  function automatic int beats_of(int length);
    return (length + 31) / 32;
  endfunction

  function automatic logic [31:0] keep_of(int length, int beat);
    int bytes;
    bytes = length - 32 * beat;
    if (bytes >= 32) begin
      return 32'hFFFF_FFFF;
    end
    return (32'd1 << bytes) - 1;
  endfunction

  function automatic frame_t unpack_frame(logic [255:0] w);
    frame_t f;
    f.port = int'(w[2:1]);
    f.epoch = int'(w[4:3]);
    f.template_index = int'(w[16:5]);
    f.wire_len = int'(w[30:17]);
    f.mac_error = w[31];
    f.override = w[32];
    f.b0 = w[40:33];
    f.fill_from = int'(w[47:41]);
    f.pn_wire = w[79:48];
    f.seed = w[95:80];
    f.gap = int'(w[111:96]);
    f.wait_token = int'(w[119:112]);
    f.stray_after = w[120];
    f.sof_at = int'(w[126:121]);
    f.outcome = int'(w[128:127]);
    f.may_split = w[129];
    f.bad = w[130];
    f.out_len = int'(w[144:131]);
    f.batch_count = int'(w[148:145]);
    f.batch_reason = int'(w[151:149]);
    f.flow = int'(w[159:152]);
    f.eligible = w[160];
    f.check = w[192:161];
    f.u = int'(w[199:193]);
    f.seglen = int'(w[210:200]);
    f.quic = w[211];
    f.batch_id = int'(w[227:212]);
    f.repeat_count = int'(w[247:232]) + 1;
    f.split_after = 0;
    f.may_pass = w[248];
    f.split_reason = int'(w[251:249]);
    f.pause = w[228];
    return f;
  endfunction

  function automatic install_t unpack_install(logic [255:0] w);
    install_t r;
    r.epoch = int'(w[2:1]);
    r.node = int'(w[5:3]);
    r.index = int'(w[13:6]);
    r.remove = w[14];
    r.after = int'(w[30:15]);
    r.token = int'(w[38:31]);
    r.cid = w[102:39];
    r.key = w[230:103];
    r.register_write = w[231];
    r.probe = w[232];
    r.early = w[233];
    r.offset = int'(w[238:234]);
    r.gate = int'(w[246:239]);
    r.follow = w[247];
    return r;
  endfunction

  // loads one test case and checks that the frames build to the bytes the model saw
  function automatic void load_case(string name);
    logic [31:0] h;
    int epoch;
    int port;
    for (int e = 0; e < EPOCHS; e++) begin
      for (int p = 0; p < 4; p++) begin
        list_size[e][p] = 0;
      end
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_mem[i] = '0;
    end
    for (int i = 0; i < MAX_INSTALLS; i++) begin
      install_mem[i] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      count_mem[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".frames.hex"}, frame_mem);
    $readmemh({"tests/cases/", name, ".tpl.hex"}, template_mem);
    $readmemh({"tests/cases/", name, ".inst.hex"}, install_mem);
    $readmemh({"tests/cases/", name, ".count.hex"}, count_mem);
    frame_total = 0;
    while (frame_total < MAX_FRAMES && frame_mem[frame_total][0] === 1'b1) begin
      frames[frame_total] = unpack_frame(frame_mem[frame_total]);
      epoch = frames[frame_total].epoch;
      port = frames[frame_total].port;
      port_list[epoch][port][list_size[epoch][port]] = frame_total;
      list_size[epoch][port]++;
      frame_total++;
    end
    // a batch that the sweeper or an error close may close early, after how many segments and why
    for (int id = 0; id < frame_total; id++) begin
      if (frames[id].may_split) begin
        frames[frames[id].batch_id].split_reason = frames[id].split_reason;
        for (int j = frames[id].batch_id; j < id; j++) begin
          if (frames[j].outcome != 0 && frames[j].batch_id == frames[id].batch_id) begin
            frames[frames[id].batch_id].split_after++;
          end
        end
      end
    end
    install_total = 0;
    while (install_total < MAX_INSTALLS && install_mem[install_total][0] === 1'b1) begin
      installs[install_total] = unpack_install(install_mem[install_total]);
      installs[install_total].number = install_total;
      install_total++;
    end
    if (frame_total == 0) begin
      error($sformatf("no frames in test case %s", name));
    end
    for (int id = 0; id < frame_total; id++) begin
      h = 0;
      for (int i = 0; i < frames[id].wire_len; i++) begin
        h = h * 32'd31 + 32'(frame_byte(id, i));
      end
      if (h != frames[id].check) begin
        error($sformatf("frame %0d builds differently from the case file", id));
      end
    end
  endfunction

  function automatic logic [63:0] frame_cid(int id);
    logic [63:0] cid;
    for (int i = 0; i < 8; i++) begin
      cid[8 * i +: 8] = frame_byte(id, frames[id].u + 1 + i);
    end
    return cid;
  endfunction

  // An outcome that differs from the model at an index that an install changed during traffic is
  // reported as an ordering fault when the frame was decided on the wrong side of that install.
  function automatic bit install_order_fault(int port, int id, bit took, string name);
    frame_t f;
    logic [63:0] cid;
    int next_install;
    int last_install;
    bit same_flow;
    string outcome;
    f = frames[id];
    if (!f.quic || first_beat_time[id] == 0) begin
      return 1'b0;
    end
    cid = frame_cid(id);
    next_install = -1;
    last_install = -1;
    for (int i = 0; i < install_total; i++) begin
      if (installs[i].node == port + 1 && installs[i].index == f.flow && installs[i].epoch == f.epoch
          && installs[i].after != 0 && !installs[i].register_write && install_taken_ns[i] != 0.0) begin
        if (next_install < 0 && first_beat_ns[id] < install_taken_ns[i]) begin
          next_install = i;
        end
        if (install_answered_ns[i] < first_beat_ns[id]) begin
          last_install = i;
        end
      end
    end
    outcome = took ? "expected pass, got a slot" : $sformatf("expected %s, got pass", f.outcome == 1 ? "open" : "join");
    if (next_install >= 0) begin
      same_flow = !installs[next_install].remove && installs[next_install].cid == cid;
      if (took == same_flow) begin
        error($sformatf("%s: decided against the new flow of index %0d, though its first beat was taken %0d cycles before ring_in took the INSTALL write (cycle %0d); %s",
                        name, f.flow, install_taken_cycle[next_install] - first_beat_time[id], install_taken_cycle[next_install], outcome));
        return 1'b1;
      end
    end else if (last_install >= 0) begin
      same_flow = !installs[last_install].remove && installs[last_install].cid == cid;
      if (took != same_flow) begin
        error($sformatf("%s: decided against the old flow of index %0d, though the INSTALL write taken at cycle %0d was answered before its first beat (cycle %0d); %s",
                        name, f.flow, install_taken_cycle[last_install], first_beat_time[id], outcome));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An install close short of segments names a segment of the batch that arrived before the
  // INSTALL write and was not decided against the old flow.
  function automatic bit install_close_fault(Batch b, string name);
    int last;
    last = -1;
    for (int i = 0; i < install_total; i++) begin
      if (installs[i].node == b.port + 1 && installs[i].index == b.flow && installs[i].after != 0
          && !installs[i].register_write && install_taken_ns[i] != 0.0) begin
        last = i;
      end
    end
    if (last < 0) begin
      return 1'b0;
    end
    for (int id = b.opener; id < frame_total; id++) begin
      if (frames[id].batch_id == b.opener && frames[id].outcome == 2 && frames[id].epoch == installs[last].epoch
          && frames[id].port == b.port && !took_slot[id] && first_beat_time[id] != 0
          && first_beat_ns[id] < install_taken_ns[last]) begin
        error($sformatf("%s: install close with %0d segments, expected %0d; frame %0d, whose first beat was taken %0d cycles before ring_in took the INSTALL write (cycle %0d), was decided against the new flow",
                        name, b.count, b.expect_count, id, install_taken_cycle[last] - first_beat_time[id], install_taken_cycle[last]));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // visits come at most every SWEEP cycles and never in consecutive cycles
  function automatic int sweep_interval(int port);
    return sweep_port[port] > 2 ? sweep_port[port] : 2;
  endfunction

  function automatic int slowest_sweep();
    int slowest;
    slowest = 2;
    for (int p = 0; p < 4; p++) begin
      slowest = sweep_interval(p) > slowest ? sweep_interval(p) : slowest;
    end
    return slowest;
  endfunction

  function automatic int expected_counter(int epoch, int port, int which);
    for (int i = 0; i < 16; i++) begin
      if (count_mem[i][0] === 1'b1 && int'(count_mem[i][2:1]) == port && int'(count_mem[i][4:3]) == epoch) begin
        return int'(count_mem[i][5 + 32 * which +: 32]);
      end
    end
    return 0;
  endfunction

  // every variable is set here, since gate-level runs start them at random
  function automatic void init_state();
    cycle = 0;
    epoch_now = 0;
    traffic_on = 1'b0;
    rx_hold = 1'b0;
    in_reset = 1'b0;
    outputs_judged = 1'b0;
    sweep_value = 16;
    sweep_port = '{16, 16, 16, 16};
    errors = 0;
    verbose = $test$plusargs("verbose");
    age_bound_check = 1'b0;
    clock_period_ns = 0.943;
    passed_eligible = 0;
    for (int i = 0; i < 256; i++) begin
      token_done[i] = 1'b0;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      first_beat_time[i] = 0;
      ops_before[i] = 0;
      last_beat_time[i] = 0;
      first_beat_ns[i] = 0.0;
      frame_accepted[i] = 1'b0;
      took_slot[i] = 1'b0;
      opener_closed[i] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      ops_seen[p] = 0;
      rx_mid_frame[p] = 1'b0;
      rx_position[p] = 0;
      rx_epoch[p] = 0;
    end
    for (int q = 0; q < 2; q++) begin
      hw_stall_enable[q] = 1'b0;
      hw_hold[q] = 1'b0;
      cpl_stall[q] = 1'b0;
      release_hold[q] = 1'b0;
      release_delay[q] = 100;
      release_quantum[q] = 1;
      release_spread[q] = 0;
      send_stale[q] = 1'b0;
      stale_left[q] = 0;
      held[q].delete();
      pending[q].delete();
    end
    forget_design_state();
  endfunction

  // after a core reset the design holds nothing
  function automatic void forget_design_state();
    model_map.delete();
    for (int pair = 0; pair < 2; pair++) begin
      newest_map[pair].delete();
      for (int s = 0; s < 2048; s++) begin
        slot_used[pair][s] = 1'b0;
      end
      while (pending[pair].size() > 0) begin
        pending[pair][0].stale = 1'b1;
        held[pair].push_back(pending[pair].pop_front());
      end
      foreach (held[pair][i]) begin
        held[pair][i].stale = 1'b1;
      end
      completions[pair] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      slot_misses[p] = 0;
      last_close_seq[p] = -1;
      out_in_frame[p] = 1'b0;
      out_repeat[p] = 0;
      out_frames[p] = 0;
      done_frames[p] = 0;
      out_pos[p] = 0;
    end
  endfunction

endpackage
