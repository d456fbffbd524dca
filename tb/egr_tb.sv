// Self-checking top-level testbench of the egress controller chip.
`timescale 1ns/1ps

module egr_tb;

  import egr_model::*;

  // PINS
  logic [31:0] host_data;
  logic host_valid;
  logic host_sop;
  logic host_eop;
  logic [1:0] host_bytes;
  wire host_ready;
  wire [1:0] txa_txd;
  wire txa_tx_en;
  wire [1:0] txb_txd;
  wire txb_tx_en;
  logic core_clk;
  logic io_clk;
  logic core_rst_n;
  logic io_rst_n;
  logic cycle_start;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  egr_chip dut (
    .host_data(host_data),
    .host_valid(host_valid),
    .host_sop(host_sop),
    .host_eop(host_eop),
    .host_bytes(host_bytes),
    .host_ready(host_ready),
    .txa_txd(txa_txd),
    .txa_tx_en(txa_tx_en),
    .txb_txd(txb_txd),
    .txb_tx_en(txb_tx_en),
    .core_clk(core_clk),
    .io_clk(io_clk),
    .core_rst_n(core_rst_n),
    .io_rst_n(io_rst_n),
    .cycle_start(cycle_start),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  localparam int ENTRIES_BUILT = 24;      // Interface, Eligibility and selection
  string test;
  real core_period;
  real io_period;
  real tick_ns;
  real watchdog_ns;
  bit clocks_ready;
  bit armed;
  bit finished;
  bit trace;
  egr_scoreboard board;
  egr_host_parser parser;

  real sync_ns;
  real launch_ns;

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    io_clk = 1'b0;
    wait (clocks_ready);
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(io_period / 4.0);
        forever begin
          #(io_period / 2.0);
          io_clk = ~io_clk;
        end
      end
    join
  end

  longint core_cycles;

  initial
    core_cycles = 0;

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // MONITORS
  egr_rmii_monitor #(.CHANNEL(0)) u_monitor_a (
    .io_clk(io_clk),
    .tx_en(txa_tx_en),
    .txd(txa_txd),
    .armed(armed)
  );

  egr_rmii_monitor #(.CHANNEL(1)) u_monitor_b (
    .io_clk(io_clk),
    .tx_en(txb_tx_en),
    .txd(txb_txd),
    .armed(armed)
  );

  // HOST DRIVER
  typedef struct {
    host_beat_t beat;
    int idle;
  } host_slot_t;

  host_slot_t host_queue[$];
  host_slot_t presented;
  bit presenting;
  bit ready_seen;
  bit io_reset_seen;
  bit core_reset_seen;
  int expectations[int unsigned];
  int unsigned next_tag;
  longint packets_taken;
  real last_taken_ns;
  real frame_taken_ns[$];

  initial begin
    host_data = '0;
    host_valid = 1'b0;
    host_sop = 1'b0;
    host_eop = 1'b0;
    host_bytes = 2'd0;
    presenting = 0;
    ready_seen = 0;
    io_reset_seen = 0;
    core_reset_seen = 0;
    next_tag = 32'h0100_0001;
    packets_taken = 0;
    last_taken_ns = 0.0;
  end

  always @(negedge io_rst_n)
    io_reset_seen = 1;

  always @(negedge core_rst_n)
    core_reset_seen = 1;

  // The host drives on the falling edge. host_ready is registered, so the
  // value read here is the one that the next rising edge samples.
  always @(negedge io_clk) begin
    if (presenting && ready_seen && !io_reset_seen) begin
      presenting = 0;
      if (core_reset_seen || !core_rst_n) begin
        if (trace)
          $display("%0.1f ns: host word %08h taken while core_rst_n is low", $realtime - io_period / 2.0,
                   presented.beat.data);
        parser.clear();
      end else begin
        host_taken(presented.beat);
      end
    end
    if (trace && ready_seen != (host_ready === 1'b1))
      $display("%0.1f ns: host_ready %0d, %0d words queued", $realtime, host_ready, host_queue.size());
    ready_seen = host_ready === 1'b1;
    io_reset_seen = !io_rst_n;
    core_reset_seen = !core_rst_n;
    if (!presenting && host_queue.size() > 0) begin
      if (host_queue[0].idle > 0) begin
        host_queue[0].idle--;
      end else begin
        presented = host_queue.pop_front();
        presenting = 1;
      end
    end
    host_valid = presenting;
    if (presenting) begin
      host_data = presented.beat.data;
      host_sop = presented.beat.sop;
      host_eop = presented.beat.eop;
      host_bytes = presented.beat.bytes;
    end
  end

  function automatic void host_taken(host_beat_t beat);
    egr_host_packet packet;
    int unsigned tag;
    int expectation;
    real taken;
    taken = $realtime - io_period / 2.0;
    last_taken_ns = taken;
    if (trace)
      $display("%0.1f ns: host word %08h sop %0d eop %0d bytes %0d", taken, beat.data, beat.sop, beat.eop, beat.bytes);
    packet = parser.take(beat, taken);
    if (packet == null)
      return;
    packets_taken++;
    if (packet.is_config) begin
      void'(board.host_packet(packet, EXPECT_AUTO));
      return;
    end
    frame_taken_ns.push_back(taken);
    tag = frame_tag(packet.frame, 0);
    expectation = expectations.exists(tag) ? expectations[tag] : EXPECT_AUTO;
    void'(board.host_packet(packet, expectation));
  endfunction

  function automatic bit host_idle();
    return host_queue.size() == 0 && !presenting;
  endfunction

  task automatic wait_host_idle();
    while (!host_idle())
      @(negedge io_clk);
  endtask

  function automatic void push_beats(const ref host_beat_t beats[$], input int idle_first, input int idle_each);
    host_slot_t slot;
    foreach (beats[i]) begin
      slot.beat = beats[i];
      slot.idle = (i == 0) ? idle_first : idle_each;
      host_queue.push_back(slot);
    end
  endfunction

  // PACKETS
  bit [63:0] staged[$];

  function automatic int identifier_of(int link);
    return 16'hA000 ^ (link * 16'd97);
  endfunction

  function automatic void stage(bit [3:0] op, int index, bit [31:0] data);
    staged.push_back(command(op, 16'(index), data));
  endfunction

  function automatic void stage_link(int link, link_config_t word);
    stage(OP_LINK_LOW, link, word[31:0]);
    stage(OP_LINK_HIGH, link, word[63:32]);
  endfunction

  function automatic void stage_register(int index, bit [31:0] value);
    stage(OP_REGISTER, index, value);
  endfunction

  function automatic void send_config(input int idle = 0);
    host_beat_t beats[$];
    config_packet(staged, $urandom, beats);
    push_beats(beats, idle, 0);
    staged.delete();
  endfunction

  function automatic link_config_t simple_link(int link, bit channel_a, bit channel_b, int link_priority, int credit,
                                               int bag);
    return link_word(1'b1, credit, link_priority, channel_a, channel_b, identifier_of(link), LENGTH_MAX, bag);
  endfunction

  function automatic int unsigned new_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic int unsigned send_frame(int link, int length, int expectation = EXPECT_AUTO, int idle = 0,
                                             int idle_each = 0, int identifier = -1);
    byte unsigned frame[$];
    host_beat_t beats[$];
    int unsigned tag;
    tag = new_tag();
    make_frame(tag, (identifier < 0) ? identifier_of(link) : identifier, length, frame);
    data_packet(link, frame, $urandom, beats);
    push_beats(beats, idle, idle_each);
    if (expectation != EXPECT_AUTO)
      expectations[tag] = expectation;
    return tag;
  endfunction

  function automatic egr_frame record_of(int unsigned tag);
    return board.by_tag.exists(tag) ? board.by_tag[tag] : null;
  endfunction

  // RESETS
  real core_release_ns;

  // Both resets fall at 1 ns so that an asynchronous reset sees an edge whatever the start state
  initial begin
    core_rst_n = 1'b1;
    io_rst_n = 1'b1;
    #(1.0);
    core_rst_n = 1'b0;
    io_rst_n = 1'b0;
  end

  initial begin
    cycle_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_release_ns = 0.0;
  end

  task automatic reset_pulse(bit core, bit io, real length_ns);
    poll_wire();
    if (trace)
      $display("%0.1f ns: reset core %0d io %0d for %0.1f ns", $realtime, core, io, length_ns);
    if (core) begin
      board.reset_asserted(1, $realtime);
      windows_off($realtime);
      core_rst_n = 1'b0;
    end
    if (io) begin
      board.reset_asserted(0, $realtime);
      io_rst_n = 1'b0;
    end
    parser.clear();
    #(length_ns);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
      board.reset_released(1, $realtime);
    end
    if (io) begin
      io_rst_n = 1'b1;
      board.reset_released(0, $realtime);
    end
  endtask

  // Moves a time away from both clock edges, for asynchronous inputs
  task automatic settle_async();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic wait_ready(real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (host_ready !== 1'b1 && $realtime < limit)
      @(negedge io_clk);
    if (host_ready !== 1'b1)
      board.error($sformatf("host_ready still low %0.1f ns after the reset", timeout_ns));
  endtask

  function automatic real shortest_reset();
    return 4.0 * ((io_period > core_period) ? io_period : core_period) + 1.0;
  endfunction

  // Both resets from power-up, held for the shortest length once both clocks run
  task automatic power_up();
    repeat (2)
      @(posedge io_clk);
    #(shortest_reset());
    core_rst_n = 1'b1;
    io_rst_n = 1'b1;
    core_release_ns = $realtime;
    armed = 1;
    wait_ready(INIT_CYCLES * core_period + 2000.0);
  endtask

  // PIN CHECKS WHILE RESET
  int core_low_edges;
  int io_edges;

  initial begin
    core_low_edges = 0;
    io_edges = 0;
  end

  always @(negedge io_clk) begin
    if (armed) begin
      core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
      if (!io_rst_n && (txa_tx_en !== 1'b0 || txb_tx_en !== 1'b0))
        board.error("tx_en is not low while io_rst_n is low");
      if (core_low_edges > 3 && (txa_tx_en !== 1'b0 || txb_tx_en !== 1'b0))
        board.error("tx_en is not low while core_rst_n is low");
      if (core_rst_n && $realtime - core_release_ns > (INIT_CYCLES + 64) * core_period && io_edges >= 1
          && io_edges <= 5 && host_ready !== (io_edges == 5))
        board.error($sformatf("host_ready is %0d after rising edge %0d since io_rst_n rose, high from edge 5",
                              host_ready, io_edges));
      if (core_rst_n && $realtime - core_release_ns < INIT_CYCLES * core_period && host_ready !== 1'b0)
        board.error($sformatf("host_ready rose %0.1f ns after the core reset, before initialization",
                              $realtime - core_release_ns));
      if (scan_out !== 4'b0000)
        board.error("scan_out is not low outside test mode");
    end
  end

  // host_ready falls within a pad delay of either reset, whatever the phase of io_clk, and stays low
  localparam real READY_SETTLE_NS = 3.0;
  real reset_fall_ns;

  initial
    reset_fall_ns = 0.0;

  task automatic ready_after_fall(string name);
    real fall_ns;
    fall_ns = $realtime;
    reset_fall_ns = fall_ns;
    #(READY_SETTLE_NS);
    if (armed && host_ready !== 1'b0)
      board.error($sformatf("host_ready is %b %0.1f ns after %s fell at %0.1f ns", host_ready, READY_SETTLE_NS, name,
                            fall_ns));
  endtask

  always @(negedge core_rst_n)
    ready_after_fall("core_rst_n");

  always @(negedge io_rst_n)
    ready_after_fall("io_rst_n");

  always @(host_ready)
    if (armed && host_ready !== 1'b0 && (!core_rst_n || !io_rst_n) && $realtime > reset_fall_ns + READY_SETTLE_NS)
      board.error($sformatf("host_ready changed to %b at %0.1f ns while %s is low", host_ready, $realtime,
                            core_rst_n ? "io_rst_n" : "core_rst_n"));

  // No transfer is accepted while the logic behind the port is in reset
  always @(posedge io_clk) begin
    if (armed && (!core_rst_n || !io_rst_n) && host_ready !== 1'b0)
      board.error($sformatf("host_ready high at a rising io_clk edge while %s is low", core_rst_n ? "io_rst_n" :
                            "core_rst_n"));
    io_edges = io_rst_n ? io_edges + 1 : 0;
  end

  // WINDOWS
  real last_cycle_ns;

  function automatic void new_cycle(real cs_ns, int predicted);
    board.new_cycle(cs_ns, predicted);
    last_cycle_ns = cs_ns;
  endfunction

  function automatic void windows_off(real now_ns);
    board.windows_off(now_ns);
  endfunction

  task automatic cycle_pulse(int predicted = 1);
    settle_async();
    cycle_start = 1'b1;
    if (trace)
      $display("%0.1f ns: cycle_start", $realtime);
    new_cycle($realtime, predicted);
    repeat (3)
      @(posedge core_clk);
    #(core_period / 4.0);
    cycle_start = 1'b0;
  endtask

  // WIRE
  egr_wire_frame wire_log[2][$];
  real last_activity_ns;

  initial begin
    last_activity_ns = 0.0;
  end

  function automatic void take_wire(egr_wire_frame w);
    bit whole;
    whole = board.image_whole(w);
    if (trace)
      $display("%0.1f ns: channel %s frame from %0.1f ns, %0d bytes, tag %0d, %s", $realtime, w.channel ? "B" : "A",
               w.start_ns, w.data.size(), frame_tag(w.data, 8), whole ? "whole" : "cut");
    board.check_windows(w, whole);
    board.wire_frame(w);
    wire_log[w.channel].push_back(w);
    if (wire_log[w.channel].size() > 64)
      void'(wire_log[w.channel].pop_front());
  endfunction

  function automatic void poll_wire();
    while (u_monitor_a.received.size() > 0)
      take_wire(u_monitor_a.received.pop_front());
    while (u_monitor_b.received.size() > 0)
      take_wire(u_monitor_b.received.pop_front());
  endfunction

  real rises[2][$];
  bit was_high[2];

  initial begin
    was_high[0] = 0;
    was_high[1] = 0;
  end

  always @(negedge io_clk) begin
    if (txa_tx_en === 1'b1 || txb_tx_en === 1'b1)
      last_activity_ns = $realtime;
    if (txa_tx_en === 1'b1 && !was_high[0])
      rises[0].push_back($realtime);
    if (txb_tx_en === 1'b1 && !was_high[1])
      rises[1].push_back($realtime);
    was_high[0] = txa_tx_en === 1'b1;
    was_high[1] = txb_tx_en === 1'b1;
    if (rises[0].size() > 256)
      void'(rises[0].pop_front());
    if (rises[1].size() > 256)
      void'(rises[1].pop_front());
    poll_wire();
  end

  // First rise of tx_en at or after a time, negative if none yet
  function automatic real first_rise(int channel, real since_ns);
    foreach (rises[channel][i])
      if (rises[channel][i] >= since_ns)
        return rises[channel][i];
    return -1.0;
  endfunction

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // Waits until every frame that must go out has gone and both channels have been quiet a while
  task automatic drain(real quiet_ns, real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    wait_host_idle();
    forever begin
      repeat (25)
        @(negedge io_clk);
      if (board.waiting_all() == 0 && $realtime - last_activity_ns > quiet_ns && host_idle())
        break;
      if ($realtime > limit) begin
        board.error($sformatf("%0d frames still waiting after %0.1f ns of drain", board.waiting_all(),
                              timeout_ns));
        break;
      end
    end
  endtask

  // Start time of a frame on a channel, negative while not seen
  function automatic real start_of(int unsigned tag, int channel);
    egr_frame frame;
    frame = record_of(tag);
    if (frame == null)
      return -1.0;
    if (!frame.seen[channel])
      return -1.0;
    return frame.start_ns[channel];
  endfunction

  task automatic wait_sent(int unsigned tag, int channel, real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (start_of(tag, channel) < 0 && $realtime < limit)
      @(negedge io_clk);
    if (start_of(tag, channel) < 0)
      board.error($sformatf("tag %0d not sent on channel %s within %0.1f ns", tag, channel ? "B" : "A",
                            timeout_ns));
  endtask

  task automatic wait_taken(int unsigned tag, real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (record_of(tag) == null && $realtime < limit)
      @(negedge io_clk);
    if (record_of(tag) == null)
      board.error($sformatf("tag %0d not taken by the host bus within %0.1f ns", tag, timeout_ns));
  endtask

  // WATCHDOG
  initial begin
    watchdog_ns = 5.0e6;
    finished = 0;
    wait (clocks_ready);
    while (!finished && $realtime < watchdog_ns)
      #(1000.0);
    if (!finished) begin
      board.error($sformatf("watchdog: run %s still going at %0.1f ns", test, $realtime));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // TRAFFIC
  int traffic_links[$];
  int traffic_min_length;
  int traffic_max_length;
  int traffic_idle;
  int traffic_room_percent;
  bit traffic_on;

  initial begin
    traffic_on = 0;
    traffic_min_length = LENGTH_MIN;
    traffic_max_length = 128;
    traffic_idle = 0;
    traffic_room_percent = 75;
  end

  // Frames of a link that may still be queued, as far as the pins tell
  function automatic int held_estimate(int link);
    int count;
    count = 0;
    void'(board.waiting(link));
    for (int i = board.open_from[link]; i < board.queue[link].size(); i++) begin
      egr_frame frame;
      frame = board.queue[link][i];
      if (frame.epoch == board.epoch && frame.expectation != EXPECT_DROP && frame.resolved != RESOLVED_DROP &&
          frame.first_start() < 0)
        count++;
    end
    return count;
  endfunction

  function automatic int pick_link();
    int with_room[$];
    if ($urandom_range(99) < traffic_room_percent) begin
      foreach (traffic_links[i])
        if (held_estimate(traffic_links[i]) < int'(board.links[traffic_links[i]].credit))
          with_room.push_back(traffic_links[i]);
      if (with_room.size() > 0)
        return with_room[$urandom_range(with_room.size() - 1)];
    end
    return traffic_links[$urandom_range(traffic_links.size() - 1)];
  endfunction

  function automatic int pick_length();
    if ($urandom_range(3) == 0)
      return $urandom_range(PAD_TO, traffic_min_length);
    return $urandom_range(traffic_max_length, traffic_min_length);
  endfunction

  task automatic traffic_process();
    while (traffic_on) begin
      @(negedge io_clk);
      if (traffic_on && host_queue.size() < 8)
        void'(send_frame(pick_link(), pick_length(), EXPECT_AUTO, traffic_idle, traffic_idle));
    end
  endtask

  task automatic traffic_start();
    traffic_on = 1;
    fork
      traffic_process();
    join_none
  endtask

  // Keeps depth frames queued on each traffic link, whatever their channels are doing
  task automatic queue_process(int depth);
    while (traffic_on) begin
      @(negedge io_clk);
      if (traffic_on && host_idle())
        foreach (traffic_links[i])
          if (held_estimate(traffic_links[i]) < depth)
            void'(send_frame(traffic_links[i], $urandom_range(traffic_max_length, traffic_min_length), EXPECT_ADMIT));
    end
  endtask

  task automatic keep_queued(int depth);
    traffic_on = 1;
    fork
      queue_process(depth);
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    @(negedge io_clk);
    wait_host_idle();
  endtask

  // LOAD MEASURES
  real busy_from[2];
  real steady_from_ns;

  function automatic void measure_start();
    steady_from_ns = $realtime;
    for (int c = 0; c < 2; c++)
      busy_from[c] = board.busy_ns[c];
  endfunction

  function automatic real utilization(int c);
    return (board.busy_ns[c] - busy_from[c]) / ($realtime - steady_from_ns);
  endfunction

  function automatic void measure_report(real low, real high);
    $display("FIGURE steady_from_ns %0.0f", steady_from_ns);
    $display("FIGURE steady_to_ns %0.0f", $realtime);
    for (int c = 0; c < 2; c++) begin
      $display("run %s: channel %s busy %0.1f%% of the steady phase", test, c ? "B" : "A", 100.0 * utilization(c));
      if (utilization(c) < low || utilization(c) > high)
        board.error($sformatf("channel %s busy %0.1f%%, outside %0.0f%% to %0.0f%%", c ? "B" : "A",
                              100.0 * utilization(c), 100.0 * low, 100.0 * high));
    end
  endfunction

  // Links that hold frames, sampled through the steady phase
  real backlog_sum;
  int backlog_samples;

  task automatic sample_backlog(real until_ns);
    backlog_sum = 0.0;
    backlog_samples = 0;
    while ($realtime < until_ns) begin
      int busy;
      #(1000.0);
      busy = 0;
      foreach (traffic_links[i])
        if (held_estimate(traffic_links[i]) > 0)
          busy++;
      backlog_sum += busy;
      backlog_samples++;
    end
  endtask

  function automatic real wire_ns(int length);
    return real'(4 * wire_bytes(length)) * io_period;
  endfunction

  // WORKLOAD
  // A-only, B-only and two-channel links at full load, with one two-channel link at the top priority
  localparam int DUAL_TOP = 7;

  task automatic setup_load_links(int a_only, int b_only, int dual, int first, int credit_max, int bag_max,
                                  int priority_max);
    int link;
    traffic_links.delete();
    link = first;
    for (int i = 0; i < a_only + b_only + dual; i++) begin
      bit a;
      bit b;
      a = i < a_only || i >= a_only + b_only;
      b = i >= a_only;
      stage_link(link, simple_link(link, a, b, $urandom_range(priority_max), $urandom_range(credit_max, 1),
                                   $urandom_range(bag_max, 1)));
      traffic_links.push_back(link);
      link++;
      if (staged.size() >= 32)
        send_config();
    end
  endtask

  task automatic run_workload();
    real load_ns;
    real finish_ns;
    load_ns = 400000.0;
    watchdog_ns = 4.0e6;
    stage_link(DUAL_TOP, simple_link(DUAL_TOP, 1, 1, 7, 3, 150));
    setup_load_links(12, 12, 13, 10, 2, 40, 6);
    send_config();
    traffic_links.push_back(DUAL_TOP);
    traffic_min_length = LENGTH_MIN;
    traffic_max_length = 160;
    traffic_idle = 0;
    traffic_room_percent = 80;
    traffic_start();
    wait_ns(30000.0);
    measure_start();
    finish_ns = $realtime + load_ns;
    sample_backlog(finish_ns);
    measure_report(0.80, 1.05);
    $display("run %s: %0.1f links held frames on average, %0d frames taken", test,
             backlog_sum / backlog_samples, board.frames_taken);
    traffic_stop();
    drain(20000.0, 1.0e6);
    board.check_wait(DUAL_TOP, wire_ns(traffic_max_length) + 5000.0);
    board.final_check(1);
  endtask

  // QUARTER LOAD
  // Eight links of the 32 entries, the host at a quarter of its rate, each channel busy a quarter of the time
  task automatic run_quarter();
    real load_ns;
    real finish_ns;
    load_ns = 500000.0;
    watchdog_ns = 3.0e6;
    traffic_links.delete();
    for (int i = 0; i < 8; i++) begin
      int link;
      link = 100 + i;
      stage_link(link, simple_link(link, i < 3 || i >= 6, i >= 3, $urandom_range(7), 2, 2250));
      traffic_links.push_back(link);
    end
    send_config();
    traffic_min_length = 60;
    traffic_max_length = 100;
    traffic_idle = 3;
    traffic_room_percent = 50;
    traffic_start();
    wait_ns(20000.0);
    measure_start();
    finish_ns = $realtime + load_ns;
    sample_backlog(finish_ns);
    measure_report(0.15, 0.40);
    $display("run %s: %0.1f links held frames on average", test, backlog_sum / backlog_samples);
    traffic_stop();
    board.final_check(0);
  endtask

  // IDLE
  task automatic run_idle();
    real finish_ns;
    watchdog_ns = 2.0e6;
    for (int link = 0; link < 8; link++)
      stage_link(link, simple_link(link, link % 2 == 0, link % 3 != 0, link, 2, 100));
    stage(OP_SCHEDULE, 0, window_start_entry(100, 1, 0, 0, 0));
    stage(OP_SCHEDULE, 1, 32'd300);
    stage(OP_SCHEDULE, 2, window_start_entry(400, 0, 1, 1, 0));
    stage(OP_SCHEDULE, 3, 32'd650);
    stage(OP_SCHEDULE, 4, window_start_entry(700, 1, 1, 0, 1));
    stage(OP_SCHEDULE, 5, 32'd900);
    stage_register(REG_CYCLE_LENGTH, 1000);
    stage_register(REG_CONTROL, 1);
    send_config();
    wait_host_idle();
    wait_ns(5000.0);
    measure_start();
    finish_ns = $realtime + 300000.0;
    while ($realtime < finish_ns) begin
      cycle_pulse(1);
      wait_ns(1000.0 * tick_ns - 4.0 * core_period);
    end
    if (board.frames_received[0] + board.frames_received[1] + board.frames_cut[0] + board.frames_cut[1] != 0
        || last_activity_ns > steady_from_ns)
      board.error("a frame went out with no traffic");
    if (host_ready !== 1'b1)
      board.error("host_ready is low with no traffic");
    $display("FIGURE steady_from_ns %0.0f", steady_from_ns);
    $display("FIGURE steady_to_ns %0.0f", $realtime);
    board.final_check(1);
  endtask

  // CAPACITY
  // Frames of 52 bytes are eight core words with the descriptor and take the shortest time on the wire.
  // The clocks run at exactly two io cycles to a core cycle, so the end words of a steady stream are
  // taken at a fixed phase and the window of 1024 frames is known to half a core cycle.
  localparam int STREAM_SKIP = 64;
  localparam int STREAM_FRAMES = 1024;
  localparam real STREAM_TOLERANCE = 0.001;

  task automatic capacity_stream(const ref int links[$], input string what, output real cycles);
    real core_ns;
    core_ns = tick_ns / TICK_CYCLES;
    frame_taken_ns.delete();
    for (int i = 0; i < STREAM_SKIP + STREAM_FRAMES + 8; i++) begin
      void'(send_frame(links[i % links.size()], 52));
      while (host_queue.size() > 64)
        @(negedge io_clk);
    end
    wait_host_idle();
    cycles = 0.0;
    if (frame_taken_ns.size() < STREAM_SKIP + STREAM_FRAMES + 1) begin
      board.error($sformatf("%s: only %0d frames taken", what, frame_taken_ns.size()));
      return;
    end
    cycles = (frame_taken_ns[STREAM_SKIP + STREAM_FRAMES] - frame_taken_ns[STREAM_SKIP]) /
             (core_ns * real'(STREAM_FRAMES));
    $display("run %s: %s: %0.4f core cycles per frame over %0d frames", test, what, cycles, STREAM_FRAMES);
    if (cycles > 8.0 + STREAM_TOLERANCE)
      board.error($sformatf("%s: %0.4f core cycles per frame, more than 8", what, cycles));
  endtask

  task automatic run_capacity();
    int single[$];
    real finish_ns;
    real cycles;
    watchdog_ns = 4.0e6;
    traffic_links.delete();
    for (int i = 0; i < 8; i++) begin
      stage_link(120 + i, simple_link(120 + i, i < 4, i >= 4, 3, 2, 1));
      traffic_links.push_back(120 + i);
    end
    send_config();
    wait_host_idle();
    capacity_stream(traffic_links, "eight links", cycles);
    $display("FIGURE core_cycles_per_frame %0.2f", cycles);
    drain(5000.0, 200000.0);

    // frames that are all dropped: no credit, a disabled link, a link whose credit is held behind a closed A
    stage_link(152, simple_link(152, 1, 0, 3, 0, 1));
    stage_link(153, link_word(1'b0, 8, 3, 1'b1, 1'b0, identifier_of(153), LENGTH_MAX, 1));
    stage_link(154, simple_link(154, 1, 0, 3, 2, 1));
    stage_link(155, simple_link(155, 1, 0, 3, 63, 1));
    send_config();
    single = '{152};
    capacity_stream(single, "link without credit", cycles);
    single = '{153};
    capacity_stream(single, "disabled link", cycles);
    window(0, 10, 32'h7FFF00, 1, 0, 0, 1);
    send_config();
    schedule_on(32'h7FFFFF);
    cycle_pulse(0);
    wait_ns(20.0 * tick_ns);
    single = '{154};
    capacity_stream(single, "link with its credit held", cycles);
    schedule_off();
    drain(5000.0, 200000.0);

    // one link with credit 63 and a BAG of one tick, which drops most of the stream
    single = '{155};
    capacity_stream(single, "one link", cycles);
    drain(5000.0, 1000000.0);
    identifier_behind_frame();
    one_link_bursts();

    // the sequence number of a two-channel link wraps from 255 to 1, on the fast wire
    stage_link(130, simple_link(130, 1, 1, 7, 4, 1));
    send_config();
    for (int i = 0; i < 270; i++) begin
      int unsigned tag;
      while (board.waiting(130) >= 3)
        @(negedge io_clk);
      tag = send_frame(130, LENGTH_MIN, EXPECT_ADMIT);
      wait_taken(tag, 10000.0);
    end
    drain(5000.0, 200000.0);
    if (board.last_sequence[130] != 14)
      board.error($sformatf("link 130 ends at sequence %0d after 270 frames, expected 14", board.last_sequence[130]));

    // Shortest frames at the host's full rate to two-channel links 134 and 137. A release comes with
    // the second copy's grant, and it often waits in the event queue behind an enqueue of its own
    // link.
    stage_link(134, simple_link(134, 1, 1, 3, 2, 1));
    stage_link(137, simple_link(137, 1, 1, 3, 2, 1));
    send_config();
    wait_host_idle();
    finish_ns = $realtime + 200000.0;
    while ($realtime < finish_ns) begin
      void'(send_frame($urandom_range(1) ? 137 : 134, LENGTH_MIN));
      while (host_queue.size() > 16)
        @(negedge io_clk);
    end
    drain(5000.0, 300000.0);

    // frames of 1 to 12 pages on A-only, B-only and two-channel links, then a fill of all pages
    traffic_links.delete();
    for (int i = 0; i < 12; i++) begin
      stage_link(140 + i, simple_link(140 + i, i % 3 != 1, i % 3 != 0, $urandom_range(7), 3, 1));
      traffic_links.push_back(140 + i);
    end
    send_config();
    traffic_min_length = LENGTH_MIN;
    traffic_max_length = 12 * PAGE_BYTES;
    traffic_idle = 0;
    traffic_room_percent = 90;
    traffic_start();
    wait_ns(150000.0);
    traffic_stop();
    drain(5000.0, 300000.0);
    board.final_check(1);
    page_fill(160);
  endtask

  // IDENTIFIER WRITE BEHIND A FRAME
  // Short frames on links 156 and 157 run back to back, and a frame of link 157 is followed at once by a
  // packet that gives the link a new identifier. The frame before the packet carries the old identifier
  // and must be admitted, or, as a probe, the new one and must be dropped. A runt-length frame of link
  // 157 with a foreign identifier goes just ahead of it, so that its enqueue waits behind one of its
  // own link.
  task automatic identifier_behind_frame();
    localparam int ROUNDS = 160;
    localparam int FOREIGN = 16'h5555;
    link_config_t word;
    int identifier;
    int admitted;
    int probes;
    identifier = identifier_of(157);
    stage_link(156, simple_link(156, 0, 1, 3, 8, 1));
    stage_link(157, simple_link(157, 1, 0, 3, 20, 1));
    send_config();
    wait_host_idle();
    admitted = 0;
    probes = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      bit probe;
      int fresh;
      probe = $urandom_range(1);
      fresh = identifier ^ 16'h0F0F;
      while (!probe && held_estimate(157) >= 18)
        @(negedge io_clk);
      repeat ($urandom_range(2))
        void'(send_frame($urandom_range(1) ? 156 : 157, $urandom_range(56, LENGTH_MIN), EXPECT_AUTO, 0, 0,
                         FOREIGN));
      void'(send_frame(156, $urandom_range(56, LENGTH_MIN)));
      void'(send_frame(157, $urandom_range(24, LENGTH_MIN), EXPECT_DROP, 0, 0, FOREIGN));
      if (probe) begin
        void'(send_frame(157, $urandom_range(56, LENGTH_MIN), EXPECT_DROP, 0, 0, fresh));
        probes++;
      end else begin
        void'(send_frame(157, $urandom_range(56, LENGTH_MIN), EXPECT_ADMIT, 0, 0, identifier));
        admitted++;
      end
      word = simple_link(157, 1, 0, 3, 20, 1);
      word.identifier = 16'(fresh);
      stage_link(157, word);
      send_config();
      identifier = fresh;
      while (host_queue.size() > 32)
        @(negedge io_clk);
    end
    wait_host_idle();
    drain(5000.0, 1000000.0);
    $display("run %s: %0d frames with the old identifier and %0d probes with the new one ahead of a link write",
             test, admitted, probes);
  endtask

  // SHORT FRAMES ON ONE LINK
  // Frames of 17 to 24 bytes are four core words, so in a burst on one link each end word follows the
  // last by about the four cycles in which the state pipeline keeps two enqueues of one link apart. Any
  // release, completion or scrub in between leaves the next enqueue held in ingress behind the one
  // waiting. Each burst stays within the link's credit, so every frame must go out in order. Odd bursts
  // also send on B, which adds a release at each second grant.
  task automatic one_link_bursts();
    localparam int LINK = 158;
    localparam int BURSTS = 8;
    localparam int BURST_FRAMES = 40;
    for (int burst = 0; burst < BURSTS; burst++) begin
      stage_link(LINK, simple_link(LINK, 1, burst % 2, 3, 63, 1));
      send_config();
      for (int i = 0; i < BURST_FRAMES; i++)
        void'(send_frame(LINK, $urandom_range(24, LENGTH_MIN), EXPECT_ADMIT));
      drain(5000.0, 200000.0);
    end
  endtask

  // PAGE FILL
  function automatic int fill_length(int pages);
    int shortest;
    int longest;
    shortest = (pages == 1) ? LENGTH_MIN : (pages - 1) * PAGE_BYTES + 1;
    longest = (pages * PAGE_BYTES > LENGTH_MAX) ? LENGTH_MAX : pages * PAGE_BYTES;
    return $urandom_range(longest, shortest);
  endfunction

  // With both channels closed, frames of 1 to 24 pages on A-only, B-only and two-channel links are
  // admitted until 4 to 23 pages are left. A 24-page frame then finds too few and is dropped on the way.
  // Frames of the pages left to a disabled link and to a link without channels are refused when they
  // open, so a frame of exactly those pages right behind them still finds every page. A one-page frame
  // then finds none. Once both channels open, every held frame goes out whole.
  task automatic page_fill(int first);
    int left;
    int pages;
    int count;
    window(0, 10, 32'h7FFF00, 1, 1, 0, 1);
    for (int i = 0; i < 12; i++) begin
      stage_link(first + i, simple_link(first + i, i % 3 != 1, i % 3 != 0, $urandom_range(7), 40, 1));
      if (staged.size() >= 32)
        send_config();
    end
    stage_link(first + 12, link_word(1'b0, 8, 5, 1'b1, 1'b1, identifier_of(first + 12), LENGTH_MAX, 1));
    stage_link(first + 13, link_word(1'b1, 8, 5, 1'b0, 1'b0, identifier_of(first + 13), LENGTH_MAX, 1));
    send_config();
    schedule_on(32'h7FFFFF);
    cycle_pulse(0);
    wait_ns(20.0 * tick_ns);
    left = PAGES;
    count = 0;
    while (left >= FRAME_PAGES_MAX) begin
      pages = ($urandom_range(3) == 0) ? $urandom_range(FRAME_PAGES_MAX, 9) : $urandom_range(8, 1);
      if (pages > left - 4)
        pages = left - 4;
      void'(send_frame(first + $urandom_range(11), fill_length(pages), EXPECT_ADMIT));
      left -= pages;
      count++;
    end
    void'(send_frame(first, LENGTH_MAX, EXPECT_DROP));
    void'(send_frame(first + 12, fill_length(left), EXPECT_DROP, int'(ADMIT_LATENCY_NS / io_period)));
    void'(send_frame(first + 13, fill_length(left), EXPECT_DROP));
    void'(send_frame(first + 1, fill_length(left), EXPECT_ADMIT));
    void'(send_frame(first + 2, LENGTH_MIN, EXPECT_DROP));
    $display("run %s: %0d frames fill the buffer, the last of %0d pages", test, count + 1, left);
    wait_host_idle();
    wait_ns(ADMIT_LATENCY_NS);
    schedule_off();
    drain(5000.0, 2000000.0);
    board.final_check(1);
  endtask

  // CONFIG
  task automatic run_config();
    int unsigned tag;
    int unsigned held;
    real load_taken;
    real estimate;
    host_beat_t beats[$];
    byte unsigned frame[$];
    bit [3:0] decoys[$];
    watchdog_ns = 2.0e6;

    // an unwritten link drops after reset
    void'(send_frame(3, 64, EXPECT_DROP));

    // Each op that is not a command carries a write that would show if it were
    // decoded from some of its bits. Link 3 would lose its length and link 4 its
    // enable, and the schedule would close both channels.
    stage(OP_SCHEDULE, 0, window_start_entry(0, 1, 1, 0, 1));
    stage(OP_SCHEDULE, 1, 32'h7FFFFF);
    stage_link(3, simple_link(3, 1, 0, 4, 4, 1));
    stage_link(4, simple_link(4, 0, 1, 4, 4, 1));
    decoys = '{4'd0, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    foreach (decoys[i]) begin
      stage(decoys[i], 3, 32'h0);
      stage(decoys[i], 4, 32'h0);
      stage(decoys[i], 0, 32'h1);
    end
    send_config();
    for (int i = 0; i < 4; i++) begin
      void'(send_frame(3, $urandom_range(200, LENGTH_MIN), EXPECT_ADMIT));
      void'(send_frame(4, $urandom_range(200, LENGTH_MIN), EXPECT_ADMIT));
    end
    wait_host_idle();
    cycle_pulse(0);
    drain(5000.0, 200000.0);

    // index bits above the table size
    stage(OP_LINK_LOW, 16'h0200 | 5, 32'(simple_link(5, 1, 1, 2, 2, 1)));
    stage(OP_LINK_HIGH, 16'hFE00 | 5, 32'(simple_link(5, 1, 1, 2, 2, 1) >> 32));
    send_config();
    void'(send_frame(5, 100, EXPECT_ADMIT));
    void'(send_frame(5, 90, EXPECT_ADMIT));
    drain(5000.0, 200000.0);

    // two writes to one link in a packet, the second wins
    stage(OP_LINK_HIGH, 9, 32'(simple_link(9, 1, 0, 1, 2, 1) >> 32) & 32'h7FFFFFFF);
    stage(OP_LINK_LOW, 9, 32'(simple_link(9, 1, 0, 1, 2, 1)));
    stage(OP_LINK_HIGH, 9, 32'(simple_link(9, 1, 0, 1, 2, 1) >> 32));
    stage_link(10, simple_link(10, 0, 1, 1, 2, 1));
    stage(OP_LINK_HIGH, 10, 32'(simple_link(10, 0, 1, 1, 2, 1) >> 32) & 32'h7FFFFFFF);
    send_config();
    void'(send_frame(9, 64, EXPECT_ADMIT));
    void'(send_frame(10, 64, EXPECT_DROP));

    // each command acts before the next packet
    stage(OP_LINK_HIGH, 4, 32'(simple_link(4, 0, 1, 4, 4, 1) >> 32) & 32'h7FFFFFFF);
    send_config();
    void'(send_frame(4, 64, EXPECT_DROP));
    stage(OP_LINK_HIGH, 4, 32'(simple_link(4, 0, 1, 4, 4, 1) >> 32));
    send_config();
    void'(send_frame(4, 64, EXPECT_ADMIT));

    // the low half alone changes the length limit and keeps the identifier
    stage(OP_LINK_LOW, 3, 32'(link_word(1'b1, 4, 4, 1'b1, 1'b0, identifier_of(3), 40, 1)));
    send_config();
    void'(send_frame(3, 41, EXPECT_DROP));
    void'(send_frame(3, 40, EXPECT_ADMIT));
    void'(send_frame(3, 30, EXPECT_DROP, 0, 0, identifier_of(3) ^ 16'h0100));
    void'(send_frame(3, 30, EXPECT_ADMIT));
    drain(5000.0, 200000.0);

    // A lone low word ends the packet. The next descriptor reads as op 1 for
    // link 8, so a receiver that kept the word would set a 17-byte limit.
    stage_link(8, simple_link(8, 1, 0, 3, 4, 1));
    config_packet(staged, 32'h1234_5600, beats);
    staged.delete();
    beats[beats.size() - 1].eop = 1'b0;
    push_word(beats, 32'(link_word(1'b1, 4, 3, 1'b1, 1'b0, identifier_of(8), LENGTH_MIN, 1)), 1'b0, 1'b1, 2'd0);
    push_beats(beats, 0, 0);
    beats.delete();
    tag = new_tag();
    make_frame(tag, identifier_of(8), 64, frame);
    data_packet(8, frame, 32'h1000_0000, beats);
    push_beats(beats, 0, 0);
    expectations[tag] = EXPECT_ADMIT;
    beats.delete();

    // configuration packets that end before word 2
    push_word(beats, 32'(CONFIG_LINK), 1'b1, 1'b1, 2'd0);
    push_word(beats, 32'(CONFIG_LINK), 1'b1, 1'b0, 2'd0);
    push_word(beats, 32'h4000_0000, 1'b0, 1'b1, 2'd0);
    push_beats(beats, 2, 0);
    beats.delete();
    void'(send_frame(8, 100, EXPECT_ADMIT));
    drain(5000.0, 200000.0);

    // schedule entries through index bits above 8, and an ignored register 3 inside the window
    stage(OP_SCHEDULE, 16'h0100, window_start_entry(60, 1, 0, 0, 1));
    stage(OP_SCHEDULE, 16'hFF01, 32'd400);
    stage_register(REG_CYCLE_LENGTH, 32'h0010_0000);
    stage_register(REG_CONTROL, 1);
    send_config();
    wait_host_idle();
    wait_ns(3000.0);
    cycle_pulse(0);
    wait_ns(100.0 * tick_ns);
    tag = send_frame(3, 40, EXPECT_ADMIT);
    stage_register(3, 0);
    stage_register(7, 0);
    stage_register(16'hFFFF, 0);
    send_config();
    wait_sent(tag, 0, 500.0 * tick_ns);
    if (start_of(tag, 0) >= 0 && start_of(tag, 0) < last_cycle_ns + 399.0 * tick_ns)
      board.error($sformatf("link 3 frame started %0.1f ns after the cycle start, inside its window",
                            start_of(tag, 0) - last_cycle_ns));
    stage_register(REG_CONTROL, 0);
    send_config();
    wait_host_idle();
    windows_off(last_taken_ns);

    // a write that disables a link does not touch its frame on the wire
    stage_link(11, simple_link(11, 1, 0, 3, 2, 1));
    send_config();
    tag = send_frame(11, 1000, EXPECT_ADMIT);
    wait_taken(tag, 50000.0);
    while (txa_tx_en !== 1'b1)
      @(negedge io_clk);
    wait_ns(20000.0);
    stage(OP_LINK_HIGH, 11, 32'(simple_link(11, 1, 0, 3, 2, 1) >> 32) & 32'h7FFFFFFF);
    send_config();
    wait_sent(tag, 0, 200000.0);
    drain(5000.0, 200000.0);

    // time_load moves the time past a long BAG
    stage_link(6, simple_link(6, 1, 0, 6, 3, 5000));
    stage_register(REG_TIME_LOAD, 1000);
    send_config();
    wait_host_idle();
    load_taken = last_taken_ns;
    tag = send_frame(6, 64, EXPECT_ADMIT);
    wait_sent(tag, 0, 50000.0);
    held = send_frame(6, 64, EXPECT_ADMIT);
    wait_ns(40000.0);
    if (start_of(held, 0) >= 0)
      board.error("link 6 sent its second frame before its BAG of 5000 ticks");
    estimate = 1000.0 + (start_of(tag, 0) - load_taken) / tick_ns + 5000.0;
    stage_register(REG_TIME_LOAD, int'(estimate) + 200);
    send_config();
    wait_sent(held, 0, 40000.0);
    drain(5000.0, 200000.0);
    board.final_check(1);
  endtask

  // POLICER
  task automatic run_policer();
    int unsigned tags[$];
    int unsigned tag;
    host_beat_t beats[$];
    byte unsigned frame[$];
    real load_taken;
    real time_value;
    watchdog_ns = 3.0e6;
    stage_link(20, link_word(1'b1, 8, 5, 1'b1, 1'b0, identifier_of(20), 100, 1));
    stage_link(21, link_word(1'b1, 8, 5, 1'b0, 1'b1, identifier_of(21), 2047, 1));
    stage_link(22, link_word(1'b0, 8, 5, 1'b1, 1'b0, identifier_of(22), 1513, 1));
    stage_link(23, link_word(1'b1, 8, 5, 1'b0, 1'b0, identifier_of(23), 1513, 1));
    stage_link(24, link_word(1'b1, 0, 5, 1'b1, 1'b0, identifier_of(24), 1513, 1));
    stage_link(25, link_word(1'b1, 3, 7, 1'b1, 1'b0, identifier_of(25), 1513, 1000000));
    send_config();

    // runts and lengths at the limits
    void'(send_frame(20, 16, EXPECT_DROP));
    void'(send_frame(20, 17, EXPECT_ADMIT));
    void'(send_frame(20, 1, EXPECT_DROP));
    void'(send_frame(20, 101, EXPECT_DROP));
    void'(send_frame(20, 100, EXPECT_ADMIT));
    void'(send_frame(21, 1600, EXPECT_DROP));
    void'(send_frame(21, 1537, EXPECT_DROP));
    void'(send_frame(21, 1513, EXPECT_ADMIT));

    // identifier, enable, channels, zero credit
    void'(send_frame(20, 64, EXPECT_DROP, 0, 0, identifier_of(20) ^ 16'h8000));
    void'(send_frame(20, 64, EXPECT_DROP, 0, 0, identifier_of(20) ^ 16'h0001));
    void'(send_frame(22, 64, EXPECT_DROP));
    void'(send_frame(23, 64, EXPECT_DROP));
    void'(send_frame(24, 64, EXPECT_DROP));
    void'(send_frame(20, 64, EXPECT_ADMIT));

    // a missing end, then a start that drops the open frame
    tag = new_tag();
    make_frame(tag, identifier_of(20), 80, frame);
    data_packet(20, frame, $urandom, beats);
    beats[beats.size() - 1].eop = 1'b0;
    push_beats(beats, 0, 0);
    beats.delete();
    void'(send_frame(20, 50, EXPECT_ADMIT));

    // missing end far past 24 pages, then idle before the next start
    tag = new_tag();
    make_frame(tag, identifier_of(21), 3000, frame);
    data_packet(21, frame, $urandom, beats);
    beats[beats.size() - 1].eop = 1'b0;
    push_beats(beats, 0, 0);
    beats.delete();
    void'(send_frame(21, 200, EXPECT_ADMIT, 40));

    // words of a packet without a start are discarded
    tag = new_tag();
    make_frame(tag, identifier_of(20), 60, frame);
    data_packet(20, frame, $urandom, beats);
    beats[0].sop = 1'b0;
    push_beats(beats, 3, 0);
    beats.delete();
    void'(send_frame(20, 60, EXPECT_ADMIT, 3));
    drain(5000.0, 400000.0);

    // credit 3 behind a long BAG, with the first frame going at once
    stage_register(REG_TIME_LOAD, 1000);
    send_config();
    wait_host_idle();
    load_taken = last_taken_ns;
    time_value = 1000.0;
    tags.delete();
    tags.push_back(send_frame(25, 64, EXPECT_ADMIT));
    wait_sent(tags[0], 0, 50000.0);
    for (int i = 0; i < 3; i++)
      tags.push_back(send_frame(25, 64 + i, EXPECT_ADMIT));
    void'(send_frame(25, 64, EXPECT_DROP));
    void'(send_frame(25, 64, EXPECT_DROP));
    wait_host_idle();
    wait_ns(20000.0);
    if (start_of(tags[1], 0) >= 0)
      board.error("link 25 sent a frame before its BAG");

    // each time_load past the BAG lets one frame go, which makes room for one more
    for (int i = 1; i <= 4; i++) begin
      time_value = time_value + (start_of(tags[i - 1], 0) - load_taken) / tick_ns + 1000000.0 + 50.0;
      stage_register(REG_TIME_LOAD, int'(time_value) & TIME_MASK);
      send_config();
      wait_host_idle();
      load_taken = last_taken_ns;
      wait_sent(tags[i], 0, 40000.0);
      if (i == 1) begin
        tags.push_back(send_frame(25, 70, EXPECT_ADMIT));
        void'(send_frame(25, 70, EXPECT_DROP));
        wait_host_idle();
      end
    end
    drain(5000.0, 200000.0);

    board.final_check(1);
    buffer_probe(21);
  endtask

  // BUFFER PROBE
  // Fills the buffer while channel A is closed. 21 frames of 24 pages and one of 8 take all 512 pages,
  // which shows that every frame dropped or sent before gave its pages back. A 24-page frame that finds
  // only 8 pages free is dropped on the way. The two probes at priority 7 go first once A opens, and a
  // frame on a B link finds no page. A core reset then discards the held frames.
  task automatic buffer_probe(int b_link);
    int unsigned tag;
    window(0, 1, 32'h7FFF00, 1, 0, 0, 1);
    stage_register(REG_CYCLE_LENGTH, 32'h7FFFFF);
    stage_register(REG_CONTROL, 1);
    for (int link = 30; link <= 53; link++)
      stage_link(link, simple_link(link, 1, 0, (link == 51 || link == 52) ? 7 : 0, 1, 1));
    send_config();
    wait_host_idle();
    cycle_pulse(0);
    wait_ns(2.0 * tick_ns);
    for (int link = 30; link <= 50; link++)
      void'(send_frame(link, LENGTH_MAX, EXPECT_ADMIT));
    void'(send_frame(53, LENGTH_MAX, EXPECT_DROP));
    tag = send_frame(51, 7 * PAGE_BYTES + 1, EXPECT_ADMIT);
    void'(send_frame(52, LENGTH_MIN, EXPECT_DROP));
    void'(send_frame(b_link, LENGTH_MIN, EXPECT_DROP));
    wait_host_idle();
    wait_ns(5000.0);
    schedule_off();
    wait_sent(tag, 0, 60000.0);
    wait_ns(wire_ns(7 * PAGE_BYTES + 1) + wire_ns(LENGTH_MIN) + 5000.0);
    reset_pulse(1, 0, 200.0);
    wait_ready(INIT_CYCLES * core_period + 4000.0);
  endtask

  // WINDOWS
  localparam int DENSITY_LINK_A = 75;
  localparam int DENSITY_LINK_B = 85;

  function automatic real cycle_time(real cs_ns, int ticks);
    return cs_ns + real'(ticks) * tick_ns;
  endfunction

  task automatic wait_until(real when_ns);
    if (when_ns > $realtime)
      #(when_ns - $realtime);
  endtask

  function automatic void window(int index, int start, int finish, bit close_a, bit close_b, bit shuffle, bit last);
    stage(OP_SCHEDULE, 2 * index, window_start_entry(start, close_a, close_b, shuffle, last));
    stage(OP_SCHEDULE, 2 * index + 1, 32'(finish));
  endfunction

  task automatic schedule_off();
    stage_register(REG_CONTROL, 0);
    send_config();
    wait_host_idle();
    windows_off(last_taken_ns);
  endtask

  task automatic schedule_on(int cycle_length);
    stage_register(REG_CYCLE_LENGTH, cycle_length);
    stage_register(REG_CONTROL, 1);
    send_config();
    wait_host_idle();
    wait_ns(2000.0);
  endtask

  task automatic run_windows();
    real cs;
    real deadline;
    int unsigned tag;
    int unsigned first;
    int unsigned second;
    int unsigned z;
    int unsigned x;
    int unsigned y[$];
    int unsigned order[$];
    int length;
    int dur;
    watchdog_ns = 26.0e6;

    // Block, shuffle and overlapping windows under traffic, the second cycle
    // predicted, and a cycle start inside a window of the third.
    traffic_links.delete();
    for (int i = 0; i < 6; i++) begin
      stage_link(60 + i, simple_link(60 + i, i < 2 || i >= 4, i >= 2, $urandom_range(6), 3, 1));
      traffic_links.push_back(60 + i);
    end
    window(0, 200, 500, 1, 0, 0, 0);
    window(1, 700, 1000, 0, 1, 1, 0);
    window(2, 1200, 1400, 1, 1, 0, 0);
    window(3, 1300, 1500, 1, 0, 0, 0);
    window(4, 1700, 1800, 0, 1, 0, 1);
    send_config();
    schedule_on(2000);
    traffic_min_length = LENGTH_MIN;
    traffic_max_length = 400;
    traffic_idle = 1;
    traffic_room_percent = 90;
    traffic_start();
    cycle_pulse(3);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 2 * 2000 + 1300));
    cycle_pulse(1);
    wait_until(cycle_time(last_cycle_ns, 900));
    traffic_stop();
    schedule_off();
    drain(5000.0, 300000.0);

    // A frame that would end inside the next window by less than the wire delay is held,
    // one that ends a tick before it goes at the window end.
    length = 60;
    dur = duration(length);
    stage_link(66, simple_link(66, 1, 0, 7, 4, 1));
    window(0, 100, 300, 1, 0, 0, 0);
    window(1, 300 + WIRE_DELAY + dur - 1, 300 + WIRE_DELAY + dur + 100, 1, 0, 0, 0);
    window(2, 900, 1100, 1, 0, 0, 0);
    window(3, 1100 + WIRE_DELAY + dur + 1, 1500, 1, 0, 0, 1);
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 150));
    first = send_frame(66, length, EXPECT_ADMIT);
    wait_until(cycle_time(cs, 950));
    second = send_frame(66, length, EXPECT_ADMIT);
    wait_until(cycle_time(cs, 1200));
    if (first_rise(0, cs) >= 0 && first_rise(0, cs) < cycle_time(cs, 300 + WIRE_DELAY + dur + 99))
      board.error($sformatf("frame started %0.1f ticks after the cycle start, at a window end, although it would end inside the next window",
                            (first_rise(0, cs) - cs) / tick_ns));
    deadline = cycle_time(cs, 1101) + sync_ns + launch_ns;
    if (first_rise(0, cycle_time(cs, 1000)) < 0 || first_rise(0, cycle_time(cs, 1000)) > deadline)
      board.error($sformatf("frame that fits before the next window did not start at the window end (start %0.1f ticks after the cycle start)",
                            (first_rise(0, cycle_time(cs, 1000)) - cs) / tick_ns));
    wait_sent(first, 0, 50000.0);
    wait_sent(second, 0, 50000.0);

    // With cycle_length set, a frame released near the end of a cycle would end 20 ticks
    // into the next cycle's first window, whose cycle_start never arrives. It waits for that
    // window's end.
    window(0, 30, 100, 1, 0, 0, 0);
    window(1, 300, 1000 + 30 + 20 - WIRE_DELAY - dur, 1, 0, 0, 1);
    send_config();
    schedule_on(1000);
    cycle_pulse(1);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 400));
    tag = send_frame(66, length, EXPECT_ADMIT);
    deadline = cycle_time(cs, 1101) + sync_ns + launch_ns;
    wait_until(deadline + io_period);
    if (first_rise(0, cycle_time(cs, 900)) >= 0 && first_rise(0, cycle_time(cs, 900)) < cycle_time(cs, 1099))
      board.error($sformatf("frame started %0.1f ticks after the cycle start, into the next cycle's first window",
                            (first_rise(0, cycle_time(cs, 900)) - cs) / tick_ns));
    else if (first_rise(0, cycle_time(cs, 900)) < 0 || first_rise(0, cycle_time(cs, 900)) > deadline)
      board.error("frame held at the end of a cycle did not start at the end of the next cycle's first window");
    wait_sent(tag, 0, 50000.0);
    schedule_off();

    // A cycle start inside a window ends it. The first window of the new cycle is
    // shuffling, so the held frame starts at once.
    window(0, 50, 1000, 1, 0, 1, 1);
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 100));
    tag = send_frame(66, length, EXPECT_ADMIT);
    wait_until(cycle_time(cs, 300));
    if (first_rise(0, cs) >= 0)
      board.error("frame started inside a window");
    cycle_pulse(0);
    deadline = last_cycle_ns + tick_ns + sync_ns + launch_ns;
    wait_until(deadline + io_period);
    if (first_rise(0, last_cycle_ns) < 0 || first_rise(0, last_cycle_ns) > deadline)
      board.error("a cycle start inside a window did not end it");
    wait_sent(tag, 0, 50000.0);
    schedule_off();
    drain(5000.0, 100000.0);

    // While A is blocked, B sends the two-channel winner and then a lower B-only link.
    stage_link(67, simple_link(67, 1, 1, 7, 2, 1));
    stage_link(68, simple_link(68, 1, 0, 6, 2, 1));
    stage_link(69, simple_link(69, 0, 1, 1, 4, 1));
    window(0, 20, 1500, 1, 0, 0, 1);
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 40));
    z = send_frame(67, 60, EXPECT_ADMIT);
    x = send_frame(68, 60, EXPECT_ADMIT);
    y.delete();
    for (int i = 0; i < 4; i++)
      y.push_back(send_frame(69, 60, EXPECT_ADMIT));
    wait_until(cycle_time(cs, 1500));
    if (start_of(z, 1) < 0)
      board.error("two-channel frame blocked on A did not go on B");
    foreach (y[i])
      if (start_of(y[i], 1) < 0)
        board.error($sformatf("B-only frame %0d waited behind a winner blocked on A", i));
    if (start_of(z, 0) >= 0 || start_of(x, 0) >= 0)
      board.error("frame started on A inside its window");
    wait_sent(x, 0, 50000.0);
    if (start_of(z, 0) < 0 || start_of(z, 0) > start_of(x, 0))
      board.error("the two-channel frame at priority 7 did not go first on A after the window");
    schedule_off();
    drain(5000.0, 100000.0);

    // Starts on both channels at one window end under full ingress, in the order of
    // priority, then oldest eligible time. Link 72 was released before link 71.
    for (int link = 70; link <= 73; link++)
      stage_link(link, simple_link(link, 1, 0, (link == 70) ? 6 : (link == 73) ? 3 : 5, 2, 10));
    stage_link(74, simple_link(74, 0, 1, 7, 2, 10));
    stage_link(76, simple_link(76, 0, 1, 2, 2, 10));
    stage_link(77, simple_link(77, 1, 1, 0, 8, 1));
    window(0, 30, 600, 1, 1, 0, 1);
    send_config();
    tag = send_frame(72, 40, EXPECT_ADMIT);
    wait_sent(tag, 0, 30000.0);
    tag = send_frame(71, 40, EXPECT_ADMIT);
    wait_sent(tag, 0, 30000.0);
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 50));
    order.delete();
    order.push_back(send_frame(70, 100, EXPECT_ADMIT));
    order.push_back(send_frame(72, 100, EXPECT_ADMIT));
    order.push_back(send_frame(71, 100, EXPECT_ADMIT));
    order.push_back(send_frame(73, 100, EXPECT_ADMIT));
    first = send_frame(74, 100, EXPECT_ADMIT);
    second = send_frame(76, 100, EXPECT_ADMIT);
    wait_host_idle();

    // frames with a foreign identifier are written into the buffer and dropped at their end
    wait_until(cycle_time(cs, 560));
    for (int i = 0; i < 12; i++)
      void'(send_frame(77, 200, EXPECT_DROP, 0, 0, 16'h5555));
    wait_until(cycle_time(cs, 600));
    deadline = cycle_time(cs, 600) + sync_ns + launch_ns;
    wait_until(deadline + io_period);
    for (int c = 0; c < 2; c++)
      if (first_rise(c, cycle_time(cs, 590)) < 0 || first_rise(c, cycle_time(cs, 590)) > deadline)
        board.error($sformatf("channel %s did not start by %0.1f ns after a window end", c ? "B" : "A",
                              deadline - cycle_time(cs, 600)));
    wait_sent(order[3], 0, 100000.0);
    wait_sent(second, 1, 100000.0);
    for (int i = 1; i < order.size(); i++)
      if (start_of(order[i], 0) < start_of(order[i - 1], 0))
        board.error($sformatf("frame %0d of the priority order on A went before frame %0d", i, i - 1));
    if (start_of(second, 1) < start_of(first, 1))
      board.error("priority order on B not kept");
    schedule_off();
    drain(5000.0, 100000.0);

    // A schedule written while enabled takes effect from the next cycle start, and
    // a cycle_length of 0 predicts no further cycle.
    window(0, 400, 600, 1, 0, 0, 1);
    send_config();
    schedule_on(0);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 20));
    window(0, 30, 600, 1, 0, 0, 1);
    send_config();
    wait_until(cycle_time(cs, 100));
    tag = send_frame(66, 60, EXPECT_ADMIT);
    wait_until(cycle_time(cs, 200));
    if (first_rise(0, cycle_time(cs, 90)) < 0)
      board.error("a schedule write took effect before the next cycle start");
    wait_sent(tag, 0, 20000.0);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 100));
    tag = send_frame(66, 60, EXPECT_ADMIT);
    wait_sent(tag, 0, 60000.0);
    if (start_of(tag, 0) >= 0 && start_of(tag, 0) < cycle_time(cs, 599))
      board.error("the window written while enabled did not apply from the next cycle start");
    wait_until(cycle_time(cs, 1200));
    tag = send_frame(66, 60, EXPECT_ADMIT);
    wait_taken(tag, 20000.0);
    deadline = last_taken_ns + ADMIT_LATENCY_NS;
    wait_sent(tag, 0, 20000.0);
    if (start_of(tag, 0) > deadline)
      board.error("with a cycle_length of 0 a window closed A after the cycle");
    schedule_off();

    // Links 78 on A and 79 on B start at one window end, so both are released in one
    // tick. With 79 moved to A, their next frames become eligible in one tick, and the
    // lower link index goes first although link 79's frame arrived first.
    stage_link(78, simple_link(78, 1, 0, 4, 2, 200));
    stage_link(79, simple_link(79, 0, 1, 4, 2, 200));
    window(0, 30, 300, 1, 1, 0, 1);
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 50));
    first = send_frame(78, 60, EXPECT_ADMIT);
    second = send_frame(79, 60, EXPECT_ADMIT);
    wait_sent(first, 0, 50000.0);
    wait_sent(second, 1, 50000.0);
    stage_link(79, simple_link(79, 1, 0, 4, 2, 200));
    send_config();
    y.delete();
    y.push_back(send_frame(79, 60, EXPECT_ADMIT));
    y.push_back(send_frame(78, 60, EXPECT_ADMIT));
    wait_sent(y[0], 0, 100000.0);
    wait_sent(y[1], 0, 100000.0);
    if (start_of(first, 0) - start_of(second, 1) > io_period || start_of(second, 1) - start_of(first, 0) > io_period)
      $display("run %s: the two starts at one window end were %0.1f ns apart, tie not judged", test,
               start_of(first, 0) - start_of(second, 1));
    else if (start_of(y[0], 0) < start_of(y[1], 0))
      board.error("with equal priority and eligible time, link 79 went before link 78");
    schedule_off();
    drain(5000.0, 100000.0);

    // A long frame released before a shuffling window may run into it, but it would also run into the
    // blocking window behind it from any start before the shuffling one, so it waits for the end of both.
    length = 1400;
    stage_link(75, simple_link(75, 1, 0, 0, 2, 1));
    window(0, 1000, 1100, 1, 0, 1, 0);
    window(1, 1200, 1300, 1, 0, 0, 1);
    send_config();
    schedule_on(0);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 20));
    tag = send_frame(75, length, EXPECT_ADMIT);
    wait_sent(tag, 0, cycle_time(cs, 1300 + duration(length)) - $realtime);
    if (start_of(tag, 0) >= 0 && start_of(tag, 0) < cycle_time(cs, 1300) - tick_ns)
      board.error($sformatf("a %0d-tick frame started %0.1f ticks after the cycle start, before a shuffling window at 1000 and a blocking one from 1200 to 1300",
                            duration(length), (start_of(tag, 0) - cs) / tick_ns));
    schedule_off();
    drain(5000.0, 200000.0);
    shuffle_guard();
    edge_before_shuffling(2, 8);
    edge_before_shuffling(2, 40);
    edge_before_shuffling(2, 120);
    edge_before_shuffling(6, 40);
    edge_before_shuffling(6, 120);
    held_behind_shuffling(2);
    held_behind_shuffling(6);
    edge_at_density(5);
    edge_at_density(6);
    edge_at_density(4);

    // Entries that either channel walks around the edge, with the frame on A and on B. The chip starts
    // its schedule reads in the cycle in which it sees cycle_start, but its window ends fall on ticks,
    // so each case runs with cycle_start in every core cycle of a tick.
    stage_link(DENSITY_LINK_B, simple_link(DENSITY_LINK_B, 0, 1, 0, 2, 1));
    for (int channel = 0; channel < 2; channel++)
      for (int phase = 0; phase < TICK_CYCLES; phase++) begin
        edge_at_density(8, .own_behind(20), .shuffle_ticks(10), .channel(channel), .phase(phase));
        edge_at_density(8, .own_behind(10), .shuffle_ticks(10), .channel(channel), .phase(phase));
        edge_at_density(5, .own_behind(10), .shuffle_ticks(10), .channel(channel), .phase(phase));
        edge_at_density(8, .other_after(3), .shuffle_ticks(10), .channel(channel), .phase(phase));
        edge_at_density(5, .other_after(3), .shuffle_ticks(10), .channel(channel), .phase(phase));
      end
    held_in_predicted_cycle();
    restart_late();
    restart_early();
    board.final_check(1);
    window_edge_report();
  endtask

  // BLOCKING WINDOW OF A LATER PREDICTED CYCLE
  // The schedule repeats every 3000 ticks after a single cycle_start. Windows of both channels shuffle
  // from 100 to 420, 450 to 460 and 480 to 490, and the only blocking one runs from 1000 to 1002. In the
  // second predicted cycle, longest frames on A and B arrive inside window 0 and would run into the
  // blocking window from its end, so they wait for the blocking window's end and start within the edge
  // bound. The second predicted cycle is used because it is the first whose blocking window the chip
  // can read only after a predicted cycle start.
  task automatic held_in_predicted_cycle();
    localparam int CYCLE = 3000;
    localparam int BLOCK_START = 1000;
    localparam int BLOCK_END = 1002;
    int unsigned tags[2];
    real cs;
    string what;

    // schedule
    window(0, 100, 420, 1, 1, 1, 0);
    window(1, 450, 460, 1, 1, 1, 0);
    window(2, 480, 490, 1, 1, 1, 0);
    window(3, BLOCK_START, BLOCK_END, 1, 1, 0, 1);
    send_config();
    schedule_on(CYCLE);
    cycle_pulse(2);
    cs = cycle_time(last_cycle_ns, 2 * CYCLE);

    // frames waiting at the end of window 0
    wait_until(cycle_time(cs, 110));
    tags[1] = send_frame(DENSITY_LINK_B, LENGTH_MAX, EXPECT_ADMIT);
    tags[0] = send_frame(DENSITY_LINK_A, LENGTH_MAX, EXPECT_ADMIT);
    for (int c = 0; c < 2; c++) begin
      what = $sformatf("blocking window of the second predicted cycle, frame on %s", c ? "B" : "A");
      wait_sent(tags[c], c, cycle_time(cs, BLOCK_END + duration(LENGTH_MAX) + 100) - $realtime);
      if (start_of(tags[c], c) >= 0 && start_of(tags[c], c) < cycle_time(cs, BLOCK_END) - tick_ns)
        board.error($sformatf("%s: a %0d-tick frame started %0.1f ticks after the cycle start, before the blocking window at %0d",
                              what, duration(LENGTH_MAX), (start_of(tags[c], c) - cs) / tick_ns, BLOCK_START));
      edge_rise(c, cycle_time(cs, BLOCK_END), what);
    end
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  // SHUFFLING WINDOW AHEAD
  // A frame that would run into a shuffling window but ends before the next blocking window starts at
  // once. The blocking window follows in the same cycle, in the predicted one, or not at all. A frame
  // that would run into the blocking window waits for its end.
  task automatic shuffle_guard();
    localparam int LINK = 75;
    localparam int LENGTH = 600;
    int unsigned tag;
    real cs;

    // blocking window later in the cycle
    window(0, 600, 800, 1, 0, 1, 0);
    window(1, 2500, 2600, 1, 0, 0, 1);
    send_config();
    schedule_on(0);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 20));
    tag = send_frame(LINK, LENGTH, EXPECT_ADMIT);
    wait_sent(tag, 0, 200000.0);
    if (start_of(tag, 0) >= cycle_time(cs, 600))
      board.error($sformatf("a frame that ends before a blocking window at 2500 waited for a shuffling window at 600, start %0.1f ticks after the cycle start",
                            (start_of(tag, 0) - cs) / tick_ns));
    wait_until(cycle_time(cs, 1000));
    tag = send_frame(LINK, LENGTH_MAX, EXPECT_ADMIT);
    wait_sent(tag, 0, cycle_time(cs, 2600) + 200000.0 - $realtime);
    if (start_of(tag, 0) >= 0 && start_of(tag, 0) < cycle_time(cs, 2600) - tick_ns)
      board.error($sformatf("a %0d-tick frame started %0.1f ticks after the cycle start, into a blocking window at 2500",
                            duration(LENGTH_MAX), (start_of(tag, 0) - cs) / tick_ns));
    schedule_off();
    drain(5000.0, 100000.0);

    // no blocking window at all
    window(0, 600, 800, 1, 0, 1, 1);
    send_config();
    schedule_on(0);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 20));
    tag = send_frame(LINK, LENGTH, EXPECT_ADMIT);
    wait_sent(tag, 0, 200000.0);
    if (start_of(tag, 0) >= cycle_time(cs, 600))
      board.error($sformatf("with no blocking window, a frame waited for a shuffling window at 600, start %0.1f ticks after the cycle start",
                            (start_of(tag, 0) - cs) / tick_ns));
    schedule_off();
    drain(5000.0, 100000.0);

    // blocking window in the predicted cycle, 1550 ticks after this cycle start
    window(0, 50, 100, 1, 0, 0, 0);
    window(1, 700, 800, 1, 0, 1, 1);
    send_config();
    schedule_on(1500);
    cycle_pulse(2);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 150));
    tag = send_frame(LINK, LENGTH, EXPECT_ADMIT);
    wait_sent(tag, 0, 200000.0);
    if (start_of(tag, 0) >= cycle_time(cs, 700))
      board.error($sformatf("a frame that ends before the next cycle's blocking window waited for a shuffling window at 700, start %0.1f ticks after the cycle start",
                            (start_of(tag, 0) - cs) / tick_ns));
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  // EDGE AHEAD OF SHUFFLING WINDOWS
  // Window 0 blocks A for a few ticks from 300, and shuffling windows of 10 ticks every 30 ticks from
  // 1200 lead up to a blocking window at 5000. A longest frame that waits at the end of window 0 ends
  // before 5000, so it starts within the edge bound however many shuffling windows lie between.
  task automatic edge_before_shuffling(int closed_ticks, int shuffling);
    localparam int LINK = 75;
    localparam int BLOCK_START = 5000;
    int unsigned tag;
    real cs;
    real edge_ns;
    real rise;
    real gap_end;

    // schedule
    window(0, 300, 300 + closed_ticks, 1, 0, 0, 0);
    for (int k = 1; k <= shuffling; k++) begin
      window(k, 1200 + 30 * (k - 1), 1210 + 30 * (k - 1), 1, 0, 1, 0);
      if (staged.size() >= 32)
        send_config();
    end
    window(shuffling + 1, BLOCK_START, BLOCK_START + 100, 1, 0, 0, 1);
    send_config();
    schedule_on(0);
    cycle_pulse(0);
    cs = last_cycle_ns;

    // frame waiting at the end of window 0
    wait_until(cycle_time(cs, 5));
    tag = send_frame(LINK, LENGTH_MAX, EXPECT_ADMIT);
    edge_ns = cycle_time(cs, 300 + closed_ticks);
    wait_sent(tag, 0, cycle_time(cs, BLOCK_START) - $realtime);
    rise = first_rise(0, edge_ns - tick_ns);
    if (rise < 0)
      board.error($sformatf("window 0 of %0d ticks ahead of %0d shuffling windows: tx_en on A did not rise after its end",
                            closed_ticks, shuffling));
    else if (rise - edge_ns > edge_bound_ns)
      board.error($sformatf("window 0 of %0d ticks ahead of %0d shuffling windows: tx_en on A rose %0.1f ns after its end, bound %0.1f ns",
                            closed_ticks, shuffling, rise - edge_ns, edge_bound_ns));
    if (start_of(tag, 0) >= 0) begin
      gap_end = record_of(tag).end_ns[0] - io_period / 2.0 + GAP_CYCLES * io_period;
      if (gap_end > cycle_time(cs, BLOCK_START) + sync_ns + tick_ns)
        board.error($sformatf("window 0 of %0d ticks ahead of %0d shuffling windows: the %0d-tick frame ends with its gap %0.1f ticks after the cycle start, into the blocking window at %0d",
                              closed_ticks, shuffling, duration(LENGTH_MAX), (gap_end - cs) / tick_ns, BLOCK_START));
    end
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  // Time from a window end to the first rise of tx_en, checked against the edge bound
  function automatic void edge_rise(int channel, real edge_ns, string what);
    real rise;
    rise = first_rise(channel, edge_ns - tick_ns);
    if (rise < 0)
      board.error($sformatf("%s: tx_en on %s did not rise after the window end", what, channel ? "B" : "A"));
    else if (rise - edge_ns > edge_bound_ns)
      board.error($sformatf("%s: tx_en on %s rose %0.1f ns after the window end, bound %0.1f ns", what,
                            channel ? "B" : "A", rise - edge_ns, edge_bound_ns));
  endfunction

  // BLOCKING WINDOW BEHIND SHUFFLING WINDOWS
  // Window 0 blocks A from 300 to 302 ticks, shuffling windows of 10 ticks follow every 30 ticks from
  // 1000, and a blocking window runs from 1200 to 1300. A longest frame that waits at the end of
  // window 0 would run into the blocking window from any start before it, so it must wait for its
  // end and then start within the edge bound.
  task automatic held_behind_shuffling(int shuffling);
    localparam int LINK = 75;
    localparam int BLOCK_START = 1200;
    localparam int BLOCK_END = 1300;
    int unsigned tag;
    real cs;
    string what;
    what = $sformatf("blocking window behind %0d shuffling windows", shuffling);

    // schedule
    window(0, 300, 302, 1, 0, 0, 0);
    for (int k = 1; k <= shuffling; k++)
      window(k, 1000 + 30 * (k - 1), 1010 + 30 * (k - 1), 1, 0, 1, 0);
    window(shuffling + 1, BLOCK_START, BLOCK_END, 1, 0, 0, 1);
    send_config();
    schedule_on(0);
    cycle_pulse(0);
    cs = last_cycle_ns;

    // frame waiting through all windows
    wait_until(cycle_time(cs, 5));
    tag = send_frame(LINK, LENGTH_MAX, EXPECT_ADMIT);
    wait_sent(tag, 0, cycle_time(cs, BLOCK_END + duration(LENGTH_MAX) + 100) - $realtime);
    if (start_of(tag, 0) >= 0 && start_of(tag, 0) < cycle_time(cs, BLOCK_END) - tick_ns)
      board.error($sformatf("%s: a %0d-tick frame started %0.1f ticks after the cycle start, before the blocking window at %0d",
                            what, duration(LENGTH_MAX), (start_of(tag, 0) - cs) / tick_ns, BLOCK_START));
    edge_rise(0, cycle_time(cs, BLOCK_END), what);
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  // SCHEDULE DENSITY OF THE EDGE BOUND
  // Window 0 closes both channels from 400 ticks. Window 1 closes the frame's channel from spacing ticks
  // later, and shuffling windows every 30 ticks from window 1's start and a blocking one at 2400 follow
  // on that channel. With the two shuffling windows of the plain case, four windows run from window 1
  // to the blocking one, so the bound at the end of window 1 needs a spacing of 4 ticks. The other
  // channel's next window comes after all of them, so the chip reads the same entries for it while it
  // reads ahead for the frame's channel. A longest frame waits at the end of window 1 and fits before
  // 2400. Where the schedule has the density that the edge bound needs, it must start within that
  // bound, and a denser schedule is held only to the windows. Shuffling windows of the frame's channel
  // behind the blocking one add entries that the density leaves out, and those of the other channel
  // after window 1 add to its count. The other channel's next window then moves to 3500. A phase from
  // 0 puts cycle_start in that core cycle of a tick, as the bench counts them.
  task automatic edge_at_density(int spacing, int closed_ticks = 1, int other_after = 0, int own_behind = 0,
                                 int shuffling = 2, int shuffle_ticks = 2, int channel = 0, int phase = -1);
    localparam int FIRST = 400;
    localparam int BLOCK_START = 2400;
    int unsigned tag;
    int link;
    int index;
    int other_start;
    bit own_a;
    bit own_b;
    bit dense;
    real cs;
    real edge_ns;
    real rise;
    real gap_end;
    string own;
    string other;
    string what;
    link = channel ? DENSITY_LINK_B : DENSITY_LINK_A;
    own_a = (channel == 0);
    own_b = (channel == 1);
    own = channel ? "B" : "A";
    other = channel ? "A" : "B";

    // case name
    what = $sformatf("window end %0d ticks after the window before it", spacing);
    if (closed_ticks > 1)
      what = $sformatf("%s, window 1 of %0d ticks", what, closed_ticks);
    else if (other_after != 0 || own_behind != 0 || shuffling != 2 || shuffle_ticks != 2)
      what = $sformatf("%s, window 1 of 1 tick", what);
    if (shuffling != 2 || shuffle_ticks != 2)
      what = $sformatf("%s, %0d shuffling windows of %0d ticks ahead of the blocking one", what, shuffling,
                       shuffle_ticks);
    if (other_after != 0)
      what = $sformatf("%s, %0d shuffling windows of %s after it", what, other_after, other);
    if (own_behind != 0)
      what = $sformatf("%s, %0d shuffling windows of %s behind the blocking one", what, own_behind, own);
    if (channel == 1)
      what = $sformatf("%s, frame on B", what);
    if (phase >= 0)
      what = $sformatf("%s, cycle start in core cycle %0d of a tick", what, phase);
    other_start = (other_after != 0 || own_behind != 0 || shuffling != 2 || shuffle_ticks != 2) ? 3500 :
                  BLOCK_START + 200;

    // schedule
    window(0, FIRST, FIRST + 2, 1, 1, 0, 0);
    window(1, FIRST + spacing, FIRST + spacing + closed_ticks, own_a, own_b, 0, 0);
    index = 2;
    for (int k = 0; k < other_after; k++) begin
      window(index, FIRST + spacing + closed_ticks + 2 + 4 * k, FIRST + spacing + closed_ticks + 4 + 4 * k, own_b,
             own_a, 1, 0);
      index++;
    end
    for (int k = 1; k <= shuffling; k++) begin
      window(index, FIRST + spacing + 30 * k, FIRST + spacing + 30 * k + shuffle_ticks, own_a, own_b, 1, 0);
      index++;
      if (staged.size() >= 32)
        send_config();
    end
    window(index, BLOCK_START, BLOCK_START + 100, own_a, own_b, 0, 0);
    index++;
    for (int k = 0; k < own_behind; k++) begin
      window(index, BLOCK_START + 200 + 30 * k, BLOCK_START + 202 + 30 * k, own_a, own_b, 1, 0);
      index++;
      if (staged.size() >= 32)
        send_config();
    end
    window(index, other_start, other_start + 100, own_b, own_a, 0, 1);
    send_config();
    schedule_on(0);
    while (phase >= 0 && core_cycles % TICK_CYCLES != phase)
      @(posedge core_clk);
    cycle_pulse(0);
    cs = last_cycle_ns;

    // frame waiting at the end of window 1
    wait_until(cycle_time(cs, 5));
    tag = send_frame(link, LENGTH_MAX, EXPECT_ADMIT);
    edge_ns = cycle_time(cs, FIRST + spacing + closed_ticks);
    wait_sent(tag, channel, cycle_time(cs, BLOCK_START) - $realtime);
    if (start_of(tag, channel) >= 0) begin
      gap_end = record_of(tag).end_ns[channel] - io_period / 2.0 + GAP_CYCLES * io_period;
      if (gap_end > cycle_time(cs, BLOCK_START) + sync_ns + tick_ns)
        board.error($sformatf("%s: the frame ends with its gap %0.1f ticks after the cycle start, into the blocking window at %0d",
                              what, (gap_end - cs) / tick_ns, BLOCK_START));
    end

    // edge delay
    dense = !board.read_in_time_at(channel, edge_ns);
    rise = first_rise(channel, edge_ns - tick_ns);
    if (every_density && rise >= 0)
      $display("run %s: %s: tx_en on %s rose %0.1f ns after the window end", test, what, own, rise - edge_ns);
    if (every_density && dense && rise - edge_ns > dense_worst_ns)
      dense_worst_ns = rise - edge_ns;
    if (every_density && dense)
      dense_edges++;
    if (every_density || !dense)
      edge_rise(channel, edge_ns, what);
    else if (start_of(tag, channel) >= 0)
      $display("run %s: %s: tx_en on %s rose %0.1f ns after it, not judged", test, what, own, rise - edge_ns);
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  // DENSITY MISSES
  // Schedules at and below the density of the edge bound, every edge judged. The chip misses the
  // bound below that density, so the run is kept out of the bench list and ends with BENCH FAIL.
  task automatic run_density_miss();
    watchdog_ns = 8.0e6;
    every_density = 1;
    stage_link(DENSITY_LINK_A, simple_link(DENSITY_LINK_A, 1, 0, 0, 2, 1));
    send_config();

    // shuffling windows of A behind its blocking window
    edge_at_density(5, 1, 0, 10);
    edge_at_density(5, 2, 0, 10);
    edge_at_density(5, 4, 0, 10);
    edge_at_density(5, 8, 0, 10);
    edge_at_density(8, 1, 0, 10);
    edge_at_density(8, 2, 0, 10);
    for (int closed_ticks = 1; closed_ticks <= 3; closed_ticks++)
      edge_at_density(8, closed_ticks, 0, 20);

    // shuffling windows of B after window 1
    edge_at_density(5, 1, 3, 0);
    edge_at_density(6, 1, 3, 0);
    edge_at_density(8, 1, 3, 0);
    edge_at_density(5, 2, 3, 0);
    edge_at_density(8, 2, 3, 0);

    // dense shuffling windows after window 1
    for (int phase = 0; phase < TICK_CYCLES; phase++) begin
      edge_at_density(2, .shuffling(40), .shuffle_ticks(10), .phase(phase));
      edge_at_density(3, .shuffling(40), .shuffle_ticks(10), .phase(phase));
      edge_at_density(3, .shuffling(8), .shuffle_ticks(10), .phase(phase));
    end
    board.final_check(1);
    window_edge_report();
  endtask

  // CYCLE START AFTER ITS PREDICTION
  // Window 0 closes A and B for the first 2500 ticks of every 3000-tick cycle. Short frames of links 110
  // (A), 111 (B) and 112 (both) fill the open stretch, so at every cycle end the frame that did not fit
  // waits for the next open stretch. Four times, one cycle_start rises two core cycles after the start
  // that the previous one predicts, and the next rises exactly one cycle length later. Each late rise moves
  // the chip's sight of cycle_start on by two core cycles within its tick, so in some of the cycles it sees
  // the rise a few core cycles after its own predicted start. The waiting frames must not start inside
  // window 0.
  task automatic restart_late();
    localparam int CYCLE = 3000;
    localparam int CLOSED = 2500;
    real cs;
    real core_cycle;
    core_cycle = tick_ns / TICK_CYCLES;

    traffic_links = '{110, 111, 112};
    stage_link(110, simple_link(110, 1, 0, 2, 8, 1));
    stage_link(111, simple_link(111, 0, 1, 3, 8, 1));
    stage_link(112, simple_link(112, 1, 1, 1, 8, 1));
    window(0, 0, CLOSED, 1, 1, 0, 1);
    send_config();
    schedule_on(CYCLE);
    cycle_pulse(1);
    cs = last_cycle_ns;
    traffic_min_length = LENGTH_MIN;
    traffic_max_length = 100;
    keep_queued(2);

    // cycle_pulse rises a quarter cycle after a core edge, so calling it half a cycle ahead of a time
    // on that grid makes it rise exactly then.
    for (int step = 0; step < TICK_CYCLES / 2; step++) begin
      wait_until(cycle_time(cs, CYCLE) + 1.5 * core_cycle);
      cycle_pulse(1);
      cs = last_cycle_ns;
      wait_until(cycle_time(cs, CYCLE) - core_cycle / 2.0);
      cycle_pulse(1);
      cs = last_cycle_ns;
    end

    wait_until(cycle_time(cs, CYCLE - 100));
    traffic_stop();
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  // CYCLE STARTS INSIDE WINDOW 0
  // Window 0 closes A and B from 200 to 3000 ticks of a 6000-tick cycle. After the first cycle_start, five
  // more come 1324, 2423, 1147, 2302 and 2187 ticks after the one before, each inside window 0 of the
  // cycle that it ends. Links 90 (A), 91 (B) and 92 (both) keep three frames of 1000 to 1513 bytes
  // queued, none of which fits in the 200 ticks ahead of a window, so nothing may start from the first
  // cycle_start until window 0 of the last cycle ends.
  task automatic restart_early();
    localparam int CYCLE = 6000;
    int spacing[5];
    real cs;
    spacing = '{1324, 2423, 1147, 2302, 2187};

    traffic_links = '{90, 91, 92};
    stage_link(90, simple_link(90, 1, 0, 2, 8, 1));
    stage_link(91, simple_link(91, 0, 1, 3, 8, 1));
    stage_link(92, simple_link(92, 1, 1, 1, 8, 1));
    window(0, 200, 3000, 1, 1, 0, 1);
    send_config();
    schedule_on(CYCLE);
    cycle_pulse(1);
    cs = last_cycle_ns;
    traffic_min_length = 1000;
    traffic_max_length = LENGTH_MAX;
    keep_queued(3);

    foreach (spacing[k]) begin
      wait_until(cycle_time(cs, spacing[k]));
      cycle_pulse(1);
      cs = last_cycle_ns;
    end

    wait_until(cycle_time(cs, 3000));
    traffic_stop();
    schedule_off();
    drain(5000.0, 1000000.0);
  endtask

  // TIME LOAD WHILE A FRAME WAITS
  // Window 0 closes A from 2000 to 3000 ticks of a 6000-tick cycle, and link 22 keeps three longest frames
  // (1780 ticks) queued on A. In the second cycle, the frame before frees A some 560 ticks into the cycle,
  // and the next one does not fit before 2000 and waits. At 1035 ticks the time base is loaded 3966 ticks
  // back. The load keeps the position in the cycle, so the frame must still wait for the end of window 0.
  task automatic load_wait();
    localparam int CYCLE = 6000;
    localparam int LOAD_AT = 1035;
    localparam int BACK = 3966;
    real cs;
    real half_cycle;
    half_cycle = tick_ns / (2.0 * TICK_CYCLES);

    traffic_links = '{22};
    stage_link(22, simple_link(22, 1, 0, 3, 8, 1));
    window(0, 2000, 3000, 1, 0, 0, 1);
    send_config();
    time_load(100000);
    schedule_on(CYCLE);
    cycle_pulse(1);
    cs = last_cycle_ns;
    traffic_min_length = LENGTH_MAX;
    traffic_max_length = LENGTH_MAX;
    keep_queued(3);

    wait_until(cycle_time(cs, CYCLE) - half_cycle);
    cycle_pulse(1);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, LOAD_AT));
    time_load(load_value_for(time_at($realtime), BACK));

    wait_until(cycle_time(cs, 3000));
    traffic_stop();
    schedule_off();
    drain(5000.0, 1000000.0);
  endtask

  // The cases above also run alone, outside the bench list, for a quick check of the window guard
  task automatic run_restart_late();
    restart_late();
    board.final_check(1);
  endtask

  task automatic run_restart_early();
    restart_early();
    board.final_check(1);
  endtask

  task automatic run_load_wait();
    load_wait();
    board.final_check(1);
  endtask

  // RESETS
  task automatic resets_configure();
    traffic_links = '{80, 81, 82};
    stage_link(80, simple_link(80, 1, 0, 3, 3, 1));
    stage_link(81, simple_link(81, 0, 1, 4, 3, 1));
    stage_link(82, simple_link(82, 1, 1, 5, 3, 1));
  endtask

  // Asserts the resets between host samples. A new packet is held on the bus from
  // the time host_ready is low, so the first cycle after the reset carries a transfer.
  // Under traffic its link may be full, so it must be admitted only when traffic is off.
  task automatic reset_restart(bit core, bit io, real length_ns, bit aligned = 1);
    real release_at;
    if (aligned) begin
      @(negedge io_clk);
      #(1.0 + $urandom_range(int'(io_period / 2.0) - 3));
    end
    host_queue.delete();
    presenting = 0;
    host_valid = 1'b0;
    release_at = $realtime + length_ns;
    fork
      reset_pulse(core, io, length_ns);
      begin
        while (host_ready !== 1'b0 && $realtime < release_at - io_period)
          @(negedge io_clk);
        #(1.0);
        if (core) begin
          resets_configure();
          send_config();
        end else begin
          void'(send_frame(80 + $urandom_range(2), $urandom_range(200, 60),
                           traffic_on ? EXPECT_AUTO : EXPECT_ADMIT));
        end
      end
    join
  endtask

  function automatic int cuts_and_ends(real since_ns);
    int count;
    count = board.frames_cut[0] + board.frames_cut[1];
    for (int c = 0; c < 2; c++)
      foreach (wire_log[c][i])
        if (wire_log[c][i].end_ns >= since_ns && board.image_whole(wire_log[c][i]))
          count++;
    return count;
  endfunction

  task automatic reset_in_traffic(bit core, bit io, real length_ns);
    real limit;
    int cuts_before;
    real at;
    bit on_wire;
    limit = $realtime + 100000.0;
    while (!(txa_tx_en === 1'b1 && presenting && !presented.beat.sop) && $realtime < limit)
      @(negedge io_clk);
    poll_wire();
    cuts_before = board.frames_cut[0] + board.frames_cut[1];
    at = $realtime;
    on_wire = txa_tx_en === 1'b1 || txb_tx_en === 1'b1;
    reset_restart(core, io, length_ns);
    repeat (12)
      @(negedge io_clk);
    poll_wire();
    if (on_wire && cuts_and_ends(at) == cuts_before)
      board.error("reset in mid-frame showed no cut frame");
    wait_ready(INIT_CYCLES * core_period + 4000.0);
    wait_ns(20000.0);
  endtask

  // TRANSMIT FIFO BEHIND A CORE RESET
  // A core reset alone is swept over the io cycles in which the serializer takes the second word of a
  // frame from the transmit FIFO. The dibits that leave before the cut must be the frame's own. Each
  // frame is picked so that the low dibit of its byte 8 is not zero, which a cleared word would show.
  task automatic transmit_clear_sweep(real length_ns);
    localparam int LINK = 81;
    localparam int LENGTH = 120;
    localparam real SECOND_WORD = 4.0 * (8 + 8);   // io cycles from the first dibit to frame byte 8
    byte unsigned frame[$];
    real first_ns;
    for (int k = 0; k < 12; k++) begin
      make_frame(next_tag + 1, identifier_of(LINK), LENGTH, frame);
      while ((frame[8] & 8'd3) == 8'd0) begin
        next_tag++;
        make_frame(next_tag + 1, identifier_of(LINK), LENGTH, frame);
      end
      void'(send_frame(LINK, LENGTH));
      while (txb_tx_en !== 1'b1)
        @(negedge io_clk);
      first_ns = $realtime;
      wait_until(first_ns + (SECOND_WORD - 3.25 + 0.5 * k) * io_period);
      reset_restart(1, 0, length_ns, 0);
      wait_ready(INIT_CYCLES * core_period + 4000.0);
      drain(3000.0, 100000.0);
    end
  endtask

  // HOST FIFO BEHIND AN IO RESET
  // An io reset alone is swept in half core cycles over the time in which the end word of a frame, or the
  // command word of a configuration packet, waits in the host FIFO. The frame leaves whole with its own
  // bytes or not at all. The command gives link 84 a new identifier, and probes after the reset must show
  // that the link holds either its old word or the new one.
  task automatic link_probe(int link, link_config_t held, link_config_t written, output bit applied);
    int unsigned tag;
    egr_frame frame;
    tag = send_frame(link, 64, EXPECT_EITHER, 0, 0, written.identifier);
    drain(3000.0, 100000.0);
    frame = record_of(tag);
    applied = frame != null && frame.seen[0];
    if (applied) begin
      void'(send_frame(link, 64, EXPECT_DROP, 0, 0, held.identifier));
    end else begin
      if (frame != null) begin
        frame.expectation = EXPECT_DROP;
        frame.drop_reason = DROP_IDENTIFIER;
        frame.resolved = RESOLVED_DROP;
      end
      board.links[link] = held;
      void'(send_frame(link, 64, EXPECT_ADMIT, 0, 0, held.identifier));
    end
    drain(3000.0, 100000.0);
  endtask

  task automatic host_clear_sweep(real length_ns);
    localparam int LINK = 84;
    link_config_t words[2];
    int holds;
    int applied_count;
    bit applied;
    words[0] = simple_link(LINK, 1, 0, 3, 3, 1);
    words[1] = words[0];
    words[1].identifier = 16'(identifier_of(LINK) ^ 16'h0F0F);
    stage_link(LINK, words[0]);
    send_config();
    wait_host_idle();
    wait_ns(3000.0);
    holds = 0;
    applied_count = 0;
    for (int k = 0; k < 20; k++) begin
      longint taken;
      wait_host_idle();
      taken = packets_taken;
      void'(send_frame(80, $urandom_range(120, 40)));
      while (packets_taken == taken)
        @(negedge io_clk);
      @(posedge core_clk);
      #(real'(k) * core_period / 2.0 + core_period / 4.0);
      reset_restart(0, 1, length_ns, 0);
      wait_ready(2000.0);
      drain(3000.0, 100000.0);

      stage(OP_LINK_HIGH, LINK, words[1 - holds][63:32]);
      wait_host_idle();
      taken = packets_taken;
      send_config();
      while (packets_taken == taken)
        @(negedge io_clk);
      @(posedge core_clk);
      #(real'(k) * core_period / 2.0 + core_period / 4.0);
      reset_restart(0, 1, length_ns, 0);
      wait_ready(2000.0);
      link_probe(LINK, words[holds], words[1 - holds], applied);
      if (applied) begin
        holds = 1 - holds;
        applied_count++;
      end
    end
    $display("run %s: %0d of 20 link writes cut by an io reset took effect", test, applied_count);
  endtask

  // IO RESET BESIDE A GRANT
  // An io reset alone is swept in quarter io cycles around the time at which channel A frees for a
  // waiting frame, after the gap of the frame before it and at the end of a window. At some step the
  // core sees the peer reset in the cycle in which it registers the grant. The frame behind a gap is
  // decided before the gap ends, so that sweep starts six io cycles early.
  task automatic grant_reset_sweep(real length_ns);
    localparam int LINK = 80;
    localparam int STEPS = 24;
    real from_ns;
    real cs;
    for (int k = 0; k < STEPS; k++) begin
      void'(send_frame(LINK, LENGTH_MIN));
      void'(send_frame(LINK, LENGTH_MIN));
      while (txa_tx_en !== 1'b1)
        @(negedge io_clk);
      while (txa_tx_en === 1'b1)
        @(negedge io_clk);
      wait_until($realtime + (GAP_CYCLES - 6) * io_period);
      @(posedge core_clk);
      from_ns = $realtime;
      wait_until(from_ns + real'(k) * io_period / 4.0);
      reset_pulse(0, 1, length_ns);
      wait_ready(2000.0);
      drain(3000.0, 100000.0);
    end

    // The cycle starts in the same core cycle of a tick each time, so the window end falls at one place
    // relative to the bench's edge.
    window(0, 10, 40, 1, 0, 0, 1);
    send_config();
    schedule_on(0);
    for (int k = 0; k < STEPS; k++) begin
      while (core_cycles % TICK_CYCLES != 0)
        @(posedge core_clk);
      cycle_pulse(0);
      cs = last_cycle_ns;
      wait_until(cycle_time(cs, 15));
      void'(send_frame(LINK, LENGTH_MIN));
      wait_until(cycle_time(cs, 40) + real'(k - STEPS / 4) * io_period / 4.0);
      reset_pulse(0, 1, length_ns);
      wait_ready(2000.0);
      drain(3000.0, 100000.0);
    end
    schedule_off();
    drain(3000.0, 100000.0);
  endtask

  task automatic run_resets();
    real min_length;
    int unsigned tag;
    host_beat_t beats[$];
    host_beat_t first_beat[$];
    byte unsigned frame[$];
    watchdog_ns = 4.0e6;
    min_length = shortest_reset();
    board.credit_checks = 0;
    resets_configure();
    send_config();
    traffic_min_length = 100;
    traffic_max_length = 300;
    traffic_idle = 0;
    traffic_room_percent = 100;
    traffic_start();
    wait_ns(20000.0);

    // each reset alone and both together, in mid-frame and mid-packet
    reset_in_traffic(0, 1, min_length);
    reset_in_traffic(1, 0, min_length);
    reset_in_traffic(1, 1, min_length);
    reset_in_traffic(0, 1, 1000.0);
    reset_in_traffic(1, 0, 1000.0);
    traffic_stop();
    drain(5000.0, 200000.0);

    // A frame open on the host bus with the FIFO already drained must not leave as a truncated frame.
    // The io reset is repeated on a two-channel link, and the next whole frame must follow.
    for (int kind = 0; kind < 3; kind++) begin
      int link;
      int unsigned open_tag;
      real at;
      link = (kind == 2) ? 82 : 80;
      open_tag = new_tag();
      make_frame(open_tag, identifier_of(link), 200, frame);
      data_packet(link, frame, $urandom, beats);
      while (beats.size() > 12)
        void'(beats.pop_back());
      push_beats(beats, 0, 0);
      beats.delete();
      wait_host_idle();
      wait_ns(3000.0);
      at = $realtime;
      reset_restart(kind == 1, kind != 1, min_length);
      wait_ready(INIT_CYCLES * core_period + 4000.0);
      tag = send_frame(link, 64, EXPECT_ADMIT);
      wait_taken(tag, 30000.0);
      for (int c = 0; c < 2; c++)
        if (board.links[link][48 + c])
          wait_sent(tag, c, 30000.0);
      drain(5000.0, 100000.0);
      for (int c = 0; c < 2; c++)
        foreach (wire_log[c][i])
          if (wire_log[c][i].start_ns > at && (!board.image_whole(wire_log[c][i]) ||
                                                frame_tag(wire_log[c][i].data, 8) == open_tag))
            board.error($sformatf("channel %s sent part of a host frame open at a reset, from %0.1f ns", c ? "B" :
                                  "A", wire_log[c][i].start_ns));
    end

    // resets swept over the core cycles of a host word crossing into the core
    for (int k = 0; k < 8; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        longint taken;
        taken = packets_taken;
        void'(send_frame(80 + kind, 40));
        while (packets_taken == taken)
          @(negedge io_clk);
        @(posedge core_clk);
        repeat (k)
          @(posedge core_clk);
        #(core_period / 4.0);
        reset_restart(kind == 1, kind == 0, min_length, 0);
        wait_ready(INIT_CYCLES * core_period + 4000.0);
        void'(send_frame(81, 64, EXPECT_ADMIT));
        drain(3000.0, 100000.0);
      end
    end

    // io resets swept over the io cycles in which a frame's first words reach the wire
    for (int k = 0; k < 6; k++) begin
      tag = send_frame(81, 120, EXPECT_AUTO);
      while (txb_tx_en !== 1'b1)
        @(negedge io_clk);
      repeat (k)
        @(negedge io_clk);
      reset_restart(0, 1, min_length);
      wait_ready(2000.0);
      drain(3000.0, 100000.0);
    end

    transmit_clear_sweep(min_length);
    host_clear_sweep(min_length);
    grant_reset_sweep(min_length);

    // A configuration descriptor waits in host_rx for the word that pairs with it when a core reset
    // comes. The rest of its packet follows the reset without a start, so the framing rules discard
    // it, and link 83 stays unconfigured.
    stage_link(83, simple_link(83, 1, 0, 3, 3, 1));
    config_packet(staged, $urandom, beats);
    staged.delete();
    first_beat.push_back(beats.pop_front());
    push_beats(first_beat, 0, 0);
    first_beat.delete();
    wait_host_idle();
    wait_ns(1000.0);
    reset_pulse(1, 0, min_length);
    wait_ready(INIT_CYCLES * core_period + 4000.0);
    push_beats(beats, 0, 0);
    beats.delete();
    resets_configure();
    send_config();
    void'(send_frame(83, 64, EXPECT_DROP));
    tag = send_frame(80, 64, EXPECT_ADMIT);
    wait_sent(tag, 0, 30000.0);
    drain(3000.0, 100000.0);

    // a core reset clears the schedule, so frames flow at once although both channels were closed
    window(0, 10, 32'h7FFF00, 1, 1, 0, 1);
    send_config();
    schedule_on(32'h7FFFFF);
    cycle_pulse(0);
    wait_ns(20.0 * tick_ns);
    reset_restart(1, 0, min_length);
    wait_ready(INIT_CYCLES * core_period + 4000.0);
    tag = send_frame(80, 64, EXPECT_ADMIT);
    wait_sent(tag, 0, 30000.0);
    tag = send_frame(81, 64, EXPECT_ADMIT);
    wait_sent(tag, 1, 30000.0);
    drain(3000.0, 100000.0);
    board.final_check(1);
    buffer_probe(81);
  endtask

  // WRAP
  // The time value that the chip holds at a given moment, from the last load
  real load_ns;
  real load_value;

  task automatic time_load(int value);
    stage_register(REG_TIME_LOAD, value & TIME_MASK);
    send_config();
    wait_host_idle();
    load_ns = last_taken_ns;
    load_value = real'(value);
  endtask

  function automatic real time_at(real when_ns);
    return load_value + (when_ns - load_ns) / tick_ns;
  endfunction

  // The moment at which the chip's time base reaches a value, from the last load
  function automatic real moment_of(real time_value);
    return load_ns + (time_value - load_value) * tick_ns;
  endfunction

  // Load value that puts a given time base value ahead by a number of ticks
  function automatic int load_value_for(real time_value, int ticks);
    return int'(time_value - real'(ticks)) & TIME_MASK;
  endfunction

  // LOADS BESIDE A DECISION
  // A stream of shortest frames keeps channel A busy, and a time load lands just before each frame
  // is decided at the end of the previous gap. Each load leaves the time 51 ticks short of a
  // multiple of 2^13, so the end time of that decision takes the upper bits with their carry, whose
  // bit 3 (2^16 ticks) is 0. The next window starts 20,000 ticks into the cycle, so every frame fits.
  task automatic load_sweep();
    localparam int LINK = 73;
    localparam int TRIALS = 24;
    localparam int FRAME_IO_CYCLES = 4 * (wire_bytes(LENGTH_MIN) - 12);
    // The packet starts this many io cycles before the gap ends, which puts the load two core
    // cycles ahead of the grant.
    localparam int LOAD_LEAD = 9;
    int unsigned stream[$];
    int block;
    real start;
    stage_link(LINK, simple_link(LINK, 1, 0, 7, 3, 1));
    window(0, 20000, 20100, 1, 0, 0, 1);
    send_config();
    schedule_on(0);
    cycle_pulse(0);
    block = 0;
    stream.push_back(send_frame(LINK, LENGTH_MIN, EXPECT_ADMIT));
    stream.push_back(send_frame(LINK, LENGTH_MIN, EXPECT_ADMIT));
    for (int k = 0; k < TRIALS; k++) begin
      wait_sent(stream[k], 0, 50000.0);
      start = start_of(stream[k], 0);
      stream.push_back(send_frame(LINK, LENGTH_MIN, EXPECT_ADMIT));
      wait_host_idle();
      wait_until(start + real'(FRAME_IO_CYCLES + GAP_CYCLES - LOAD_LEAD) * io_period);
      block++;
      while (((block + 1) & 15) >= 8)
        block++;
      time_load(block * 8192 + 8141);
    end
    wait_sent(stream[stream.size() - 1], 0, 50000.0);
    for (int k = 1; k < stream.size(); k++) begin
      real idle;
      if (start_of(stream[k], 0) < 0 || start_of(stream[k - 1], 0) < 0)
        continue;
      idle = start_of(stream[k], 0) - record_of(stream[k - 1]).end_ns[0] - GAP_CYCLES * io_period;
      if (idle > launch_ns + tick_ns)
        board.error($sformatf("frame %0d of the stream started %0.1f ns after the gap, bound %0.1f ns", k, idle,
                              launch_ns + tick_ns));
    end
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  task automatic run_wrap();
    int unsigned first;
    int unsigned second;
    int unsigned tag;
    int unsigned stream[$];
    real eligible;
    real expected;
    real sweep_ns;
    localparam int BAG_LONG = 1840000;
    localparam int BAG_STREAM = 300;
    watchdog_ns = 5.0e6;
    stage_link(70, simple_link(70, 1, 0, 7, 4, BAG_LONG));
    stage_link(71, simple_link(71, 0, 1, 7, 3, BAG_STREAM));
    stage_link(72, simple_link(72, 1, 0, 6, 2, 100));
    send_config();

    // a 128 ms BAG across the wrap
    time_load(TIME_MASK + 1 - 2000);
    first = send_frame(70, 64, EXPECT_ADMIT);
    wait_sent(first, 0, 30000.0);
    second = send_frame(70, 64, EXPECT_ADMIT);

    // a short BAG streams on B through the wrap at its BAG
    stream.delete();
    for (int i = 0; i < 10; i++) begin
      while (board.waiting(71) >= 2)
        @(negedge io_clk);
      stream.push_back(send_frame(71, 80, EXPECT_ADMIT));
      wait_host_idle();
    end
    wait_sent(stream[9], 1, 100000.0);
    for (int i = 1; i < stream.size(); i++) begin
      real spacing;
      spacing = start_of(stream[i], 1) - start_of(stream[i - 1], 1);
      if (start_of(stream[i], 1) >= 0 && start_of(stream[i - 1], 1) >= 0 &&
          (spacing < (BAG_STREAM - 1) * tick_ns - board.spread_ns || spacing > (BAG_STREAM + 2) * tick_ns +
           board.spread_ns))
        board.error($sformatf("frames %0d and %0d of a %0d-tick BAG started %0.1f ns apart, at time %0.0f", i - 1,
                              i, BAG_STREAM, spacing, time_at(start_of(stream[i], 1))));
    end
    if (time_at($realtime) < TIME_MASK + 1)
      board.error("the time base did not pass the wrap during the stream");
    if (start_of(second, 0) >= 0)
      board.error("a 128 ms BAG was not kept across the wrap");

    // jump to just before the long BAG ends
    eligible = time_at(start_of(first, 0)) + BAG_LONG;
    time_load(load_value_for(eligible, 300));
    expected = load_ns + 300.0 * tick_ns;
    wait_sent(second, 0, 600.0 * tick_ns);
    if (start_of(second, 0) >= 0 && (start_of(second, 0) < expected - 20.0 * tick_ns || start_of(second, 0) >
        expected + 20.0 * tick_ns))
      board.error($sformatf("a 128 ms BAG ended %0.1f ns away from its expected time",
                            start_of(second, 0) - expected));

    // A link idle for more than half the range is eligible at once. The scrub marks it
    // passed during one sweep of every link, then the time base moves on by 2^23.
    tag = send_frame(72, 64, EXPECT_ADMIT);
    wait_sent(tag, 0, 30000.0);
    eligible = time_at(start_of(tag, 0)) + 100.0;
    time_load(int'(eligible) + 1000);
    sweep_ns = 1.1 * 512.0 * 64.0 * core_period;
    wait_ns(sweep_ns);
    time_load(int'(eligible) + TIME_HALF + 5000);
    tag = send_frame(72, 64, EXPECT_ADMIT);
    wait_sent(tag, 0, 30000.0);
    drain(5000.0, 100000.0);
    load_sweep();
    age_past_half();
    aged_link_order(0);
    aged_link_order(1);
    age_after_load(0);
    age_after_load(1);
    load_wait();
    board.final_check(1);
  endtask

  // AGE PAST HALF THE RANGE
  // Frame X of link 200 waits for a closed A. The time base is then loaded 2^23 + 400 ticks ahead, and
  // frame Y of link 300 becomes eligible after the load. X has been eligible for longer than 2^23 ticks,
  // so it counts as the oldest and starts first when A opens. Link 200 sends a frame first, so that the
  // eligible time of X is known. Link 300 sends its first frame after the load, so it is eligible at once.
  task automatic age_past_half();
    int unsigned x;
    int unsigned y;
    int unsigned tag;
    real cs;
    stage_link(200, simple_link(200, 1, 0, 3, 2, 10));
    stage_link(300, simple_link(300, 0, 1, 3, 2, 10));
    window(0, 100, 3000, 1, 0, 0, 1);
    send_config();
    tag = send_frame(200, LENGTH_MIN, EXPECT_ADMIT);
    wait_sent(tag, 0, 30000.0);
    schedule_on(0);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 110));
    x = send_frame(200, LENGTH_MIN, EXPECT_ADMIT);
    wait_until(cycle_time(cs, 310));
    time_load(int'(time_at($realtime)) + TIME_HALF + 400);
    tag = send_frame(300, LENGTH_MIN, EXPECT_ADMIT);
    wait_sent(tag, 1, 30000.0);
    stage_link(300, simple_link(300, 1, 0, 3, 2, 10));
    send_config();
    y = send_frame(300, LENGTH_MIN, EXPECT_ADMIT);
    wait_sent(x, 0, cycle_time(cs, 3500) - $realtime);
    wait_sent(y, 0, 30000.0);
    if (start_of(x, 0) >= 0 && start_of(y, 0) >= 0 && start_of(y, 0) < start_of(x, 0))
      board.error("after a load of 2^23 + 400 ticks, link 300 started on A before link 200, which had waited longer");
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  // AGED FRAMES BY LINK
  // Every entry holds an A-only link of one priority while A is closed, and the time base is then loaded
  // 2^23 + 400 ticks ahead, so all of them count as equally old and must start in the order of their
  // link indices. Within each group of four, the links arrive highest first and so take the entries in
  // reverse order. Links of a group differ only in bits 1:0, with bit 2 clear. The shift moves the groups
  // along the entries, so that every entry but the first holds a link below one loaded before it.
  task automatic aged_link_order(int shift);
    localparam int FIRST = 256;
    localparam int BAG_AGED = 10;
    int links[ENTRIES_BUILT];
    int unsigned firsts[ENTRIES_BUILT];
    int unsigned tags[ENTRIES_BUILT];
    int order[$];
    real cs;
    for (int e = 0; e < ENTRIES_BUILT; e++) begin
      int position;
      position = e + shift;
      links[e] = FIRST + 64 * shift + 8 * (position / 4) + 3 - position % 4;
      stage_link(links[e], simple_link(links[e], 1, 0, 3, 2, BAG_AGED));
      if (staged.size() >= 32)
        send_config();
    end
    window(0, 100, 3000, 1, 0, 0, 1);
    send_config();

    // one frame each, so that the next frame's eligible time is known
    foreach (links[e])
      firsts[e] = send_frame(links[e], LENGTH_MIN, EXPECT_ADMIT);
    foreach (firsts[e])
      wait_sent(firsts[e], 0, 400000.0);

    // one link at a time, so that each takes the lowest free entry
    schedule_on(0);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 110));
    foreach (links[e]) begin
      tags[e] = send_frame(links[e], LENGTH_MIN, EXPECT_ADMIT);
      wait_taken(tags[e], 20000.0);
      wait_ns(1500.0);
    end
    time_load(int'(time_at($realtime)) + TIME_HALF + 400);
    if ($realtime > cycle_time(cs, 2900))
      board.error("the aged frames were loaded after their window ended");

    foreach (tags[e])
      wait_sent(tags[e], 0, cycle_time(cs, 3000) + 400000.0 - $realtime);
    foreach (links[e])
      order.push_back(e);
    order.sort() with (links[item]);
    for (int k = 1; k < order.size(); k++)
      if (start_of(tags[order[k]], 0) >= 0 && start_of(tags[order[k - 1]], 0) >= 0
          && start_of(tags[order[k]], 0) < start_of(tags[order[k - 1]], 0))
        board.error($sformatf("aged frames of one priority: link %0d (arrival %0d) started before link %0d (arrival %0d)",
                              links[order[k]], order[k], links[order[k - 1]], order[k - 1]));
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  // AGE AFTER A LOAD BACK
  // Links 200 and 300 send a frame on B and are then moved to A, where their next frames wait for a
  // closed A. The BAG of 300 ticks puts each eligible time after the frame's arrival, so it is the link's
  // next eligible time under either reading of the bench. With one load, the time base is set 50 ticks
  // before link 300's eligible time and passes it again long before A opens, so link 200's frame is the
  // older. With two, the first load takes both frames past 2^23 ticks of age and the second sets the time
  // base 500 ticks after link 200's eligible time, so link 300's frame still counts as 2^23-1 when A opens.
  task automatic age_after_load(bit twice);
    localparam int BAG_AGE = 300;
    int links[2];
    int unsigned released[2];
    int unsigned tags[2];
    real eligible[2];
    int age[2];
    int apart;
    int opens;
    int older;
    real cs;
    real launch_ticks;
    string name;
    links = '{200, 300};
    apart = twice ? 1300 : 300;
    opens = twice ? 2300 : 1400;
    name = twice ? "two loads" : "one load back";
    launch_ticks = (LAUNCH_MIN_TICKS + LAUNCH_MAX_TICKS) / 2.0;
    wait_ns(real'(BAG_AGE) * tick_ns);
    foreach (links[i])
      stage_link(links[i], simple_link(links[i], 0, 1, 3, 2, BAG_AGE));
    window(0, 20, opens, 1, 0, 0, 1);
    send_config();
    schedule_on(0);
    cycle_pulse(0);
    cs = last_cycle_ns;

    // one frame on B, then the next on A ahead of its eligible time
    wait_until(cycle_time(cs, 30));
    foreach (links[i]) begin
      if (i > 0)
        wait_until(start_of(released[0], 1) + real'(apart) * tick_ns);
      released[i] = send_frame(links[i], LENGTH_MIN, EXPECT_ADMIT);
      wait_sent(released[i], 1, 30000.0);
      eligible[i] = time_at(start_of(released[i], 1)) - launch_ticks + real'(BAG_AGE);
      stage_link(links[i], simple_link(links[i], 1, 0, 3, 2, BAG_AGE));
      send_config();
      tags[i] = send_frame(links[i], LENGTH_MIN, EXPECT_ADMIT);
      wait_taken(tags[i], 20000.0);
      if (record_of(tags[i]) != null && moment_of(eligible[i]) < record_of(tags[i]).taken_ns + ADMIT_LATENCY_NS)
        board.error($sformatf("%s: link %0d's frame on A may have been admitted after its eligible time", name,
                              links[i]));
    end

    // loads while both frames wait
    if (twice) begin
      wait_until(moment_of(eligible[1] + 50.0));
      time_load(int'(eligible[1]) + TIME_HALF + 100);
      if ($realtime > cycle_time(cs, opens - 500))
        board.error($sformatf("%s: the first load came %0.1f ticks after the cycle start, too close to the second",
                              name, ($realtime - cs) / tick_ns));
      wait_until(cycle_time(cs, opens - 400));
      time_load(int'(eligible[0]) + 500);
    end else begin
      wait_until(moment_of(eligible[1] + 122.0));
      time_load(int'(eligible[1]) - 50);
      if ($realtime > cycle_time(cs, opens - 500))
        board.error($sformatf("%s: the load came %0.1f ticks after the cycle start, too close to the window end",
                              name, ($realtime - cs) / tick_ns));
    end

    // ages when A opens, 2^23 ticks or more counting as 2^23-1
    foreach (links[i]) begin
      age[i] = int'(time_at(cycle_time(cs, opens)) - eligible[i]) & TIME_MASK;
      if (age[i] >= TIME_HALF)
        age[i] = TIME_HALF - 1;
    end
    older = (age[1] > age[0]) ? 1 : 0;
    if (older != int'(twice))
      board.error($sformatf("%s: ages %0d and %0d ticks when A opens, not the case intended", name, age[0], age[1]));
    foreach (tags[i])
      wait_sent(tags[i], 0, cycle_time(cs, opens) + 30000.0 - $realtime);
    if (start_of(tags[0], 0) >= 0 && start_of(tags[1], 0) >= 0 && start_of(tags[1 - older], 0) < start_of(tags[older], 0))
      board.error($sformatf("%s: link %0d's frame, %0d ticks old when A opened, started before link %0d's, %0d ticks old",
                            name, links[1 - older], age[1 - older], links[older], age[older]));
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  // SAME LINK
  // New frames reach the link while its head is released, at every offset of a sweep
  task automatic same_link_feeder(int link, int channel, int rounds);
    for (int round = 0; round < rounds; round++) begin
      real limit;
      limit = $realtime + 30000.0;
      while ((channel ? txb_tx_en : txa_tx_en) !== 1'b1 && $realtime < limit)
        @(negedge io_clk);
      while ((channel ? txb_tx_en : txa_tx_en) === 1'b1)
        @(negedge io_clk);
      repeat ((round * 5) % 64)
        @(negedge io_clk);
      void'(send_frame(link, $urandom_range(40, LENGTH_MIN)));
      if (round % 4 == 3)
        repeat (3)
          void'(send_frame(link, LENGTH_MIN));
    end
  endtask

  // COMPLETION BESIDE A WAITING RELEASE
  // Events that the event queue has taken since the last core reset: one release for every frame
  // granted on all its channels and one completion for every copy sent. No run here displaces an
  // entry, so there is no save.
  function automatic int events_taken();
    int count;
    count = 0;
    foreach (board.used[l])
      foreach (board.queue[l][i]) begin
        egr_frame frame;
        int copies;
        frame = board.queue[l][i];
        copies = 0;
        for (int c = 0; c < 2; c++)
          if (frame.seen[c])
            copies++;
        if (frame.epoch == board.epoch && copies > 0)
          count += 1 + copies;
      end
    return count;
  endfunction

  task automatic wait_all_sent(const ref int unsigned tags[$]);
    foreach (tags[i]) begin
      egr_frame frame;
      frame = record_of(tags[i]);
      if (frame == null)
        board.error($sformatf("tag %0d not taken by the host bus", tags[i]));
      else
        for (int c = 0; c < 2; c++)
          if (frame.channels[c])
            wait_sent(tags[i], c, 100000.0);
    end
  endtask

  // Link 93 leaves a window on A one tick before a B link leaves its window on B, so the
  // completion of its three-word frame reaches the event queue in the cycle of the B release. That
  // release waits behind enqueues of runts to its own link, whose phase moves from round to round.
  // After each edge, frames on link 95 (both channels, three events) and on the other B link (two
  // events) bring the count of events to one more than a multiple of four, so that the next B
  // release takes slot 2. The B links 96 and 104 differ in bit 3, and each round picks one.
  task automatic completion_beside_release();
    localparam int ROUNDS = 40;
    localparam int SPACING = 400;
    localparam int OPEN_A = 70;
    int unsigned tags[$];
    real cs;
    real edge_b;
    stage_link(93, simple_link(93, 1, 0, 7, 2, 1));
    stage_link(95, simple_link(95, 1, 1, 0, 2, 1));
    stage_link(96, simple_link(96, 0, 1, 6, 2, 1));
    stage_link(104, simple_link(104, 0, 1, 6, 2, 1));
    for (int k = 0; k < ROUNDS; k++) begin
      window(2 * k, SPACING * k + 10, SPACING * k + OPEN_A, 1, 0, 0, 0);
      window(2 * k + 1, SPACING * k + 10, SPACING * k + OPEN_A + 1, 0, 1, 0, k == ROUNDS - 1);
      if (staged.size() >= 32)
        send_config();
    end
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    for (int k = 0; k < ROUNDS; k++) begin
      int link;
      int other;
      int residue;
      int missing;
      link = $urandom_range(1) ? 96 : 104;
      other = (link == 96) ? 104 : 96;
      wait_all_sent(tags);
      residue = events_taken() % 4;
      wait_until(cycle_time(cs, SPACING * k + 12));
      tags.push_back(send_frame(93, LENGTH_MIN, EXPECT_ADMIT));
      tags.push_back(send_frame(link, LENGTH_MIN, EXPECT_ADMIT));
      edge_b = cycle_time(cs, SPACING * k + OPEN_A + 1);
      wait_until(edge_b - 1000.0 + real'(k % 3) * io_period);
      while ($realtime < edge_b + 500.0) begin
        if (host_queue.size() < 4)
          void'(send_frame(link, 4, EXPECT_DROP));
        @(negedge io_clk);
      end
      missing = (5 - residue) % 4;
      if (missing == 1 || missing == 3)
        tags.push_back(send_frame(95, LENGTH_MIN, EXPECT_ADMIT));
      if (missing == 1 || missing == 2)
        tags.push_back(send_frame(other, LENGTH_MIN, EXPECT_ADMIT));
    end
    wait_host_idle();
    wait_all_sent(tags);
    schedule_off();
    drain(5000.0, 100000.0);
  endtask

  task automatic run_same_link();
    watchdog_ns = 4.0e6;
    stage_link(90, simple_link(90, 1, 0, 7, 1, 1));
    stage_link(91, simple_link(91, 0, 1, 7, 2, 1));
    stage_link(92, simple_link(92, 1, 1, 6, 1, 1));
    send_config();
    void'(send_frame(90, 40));
    void'(send_frame(91, 40));
    fork
      same_link_feeder(90, 0, 50);
      same_link_feeder(91, 1, 50);
      begin
        for (int round = 0; round < 40; round++) begin
          wait_ns(real'($urandom_range(8000, 2000)));
          void'(send_frame(92, $urandom_range(40, LENGTH_MIN)));
        end
      end
    join
    drain(5000.0, 300000.0);
    completion_beside_release();
    board.final_check(1);
    buffer_probe(91);
  endtask

  // SELECTION ORDER
  // Frames that wait together for one channel start in the order of highest priority, then oldest
  // eligible time, then lowest link index. The pins give each eligible time as an interval. Two
  // frames of one priority are judged by time only where their intervals lie more than a tick apart,
  // and by index only where their links were released in one tick with equal BAGs.
  typedef struct {
    int unsigned tag;
    int link;
    int link_priority;
    real eligible_from;
    real eligible_to;
    int tie;
  } order_entry_t;

  order_entry_t order_set[$];

  // A link that was never released is eligible once its frame is admitted. Its eligible time is no
  // later than that, and the pins tell nothing more.
  function automatic void order_fresh(int unsigned tag, int link, int link_priority);
    order_entry_t entry;
    egr_frame frame;
    frame = record_of(tag);
    if (frame == null) begin
      board.error($sformatf("tag %0d of the order set was never taken", tag));
      return;
    end
    entry.tag = tag;
    entry.link = link;
    entry.link_priority = link_priority;
    entry.eligible_from = -1.0e30;
    entry.eligible_to = frame.taken_ns + ADMIT_LATENCY_NS;
    entry.tie = -1;
    order_set.push_back(entry);
  endfunction

  // A frame taken before its link's eligible time, the grant of the previous frame plus the BAG
  function automatic void order_released(int unsigned tag, int link, int link_priority, int unsigned previous,
                                         int channel, int bag, int tie);
    order_entry_t entry;
    egr_frame frame;
    real decided;
    frame = record_of(tag);
    decided = start_of(previous, channel);
    if (frame == null || decided < 0) begin
      board.error($sformatf("tag %0d of the order set or its previous frame is missing", tag));
      return;
    end
    entry.tag = tag;
    entry.link = link;
    entry.link_priority = link_priority;
    entry.eligible_from = decided - launch_ns + real'(bag - 1) * tick_ns;
    entry.eligible_to = decided - LAUNCH_MIN_TICKS * tick_ns + real'(bag) * tick_ns;
    if (frame.taken_ns + ADMIT_LATENCY_NS > entry.eligible_from) begin
      if (frame.taken_ns + ADMIT_LATENCY_NS > entry.eligible_to)
        entry.eligible_to = frame.taken_ns + ADMIT_LATENCY_NS;
      tie = -1;
    end
    entry.tie = tie;
    order_set.push_back(entry);
  endfunction

  function automatic void order_check(int channel, string what);
    int judged;
    judged = 0;
    for (int i = 0; i < order_set.size(); i++)
      for (int j = i + 1; j < order_set.size(); j++) begin
        order_entry_t a;
        order_entry_t b;
        real start_a;
        real start_b;
        bit a_first;
        a = order_set[i];
        b = order_set[j];
        start_a = start_of(a.tag, channel);
        start_b = start_of(b.tag, channel);
        if (start_a < 0 || start_b < 0)
          continue;
        if (a.link_priority != b.link_priority)
          a_first = a.link_priority > b.link_priority;
        else if (a.eligible_to + tick_ns < b.eligible_from)
          a_first = 1;
        else if (b.eligible_to + tick_ns < a.eligible_from)
          a_first = 0;
        else if (a.tie >= 0 && a.tie == b.tie)
          a_first = a.link < b.link;
        else
          continue;
        judged++;
        if ((start_a < start_b) != a_first)
          board.error($sformatf("%s: link %0d (priority %0d) started %s link %0d (priority %0d) on %s", what,
                                a_first ? b.link : a.link, a_first ? b.link_priority : a.link_priority,
                                "before", a_first ? a.link : b.link,
                                a_first ? a.link_priority : b.link_priority, channel ? "B" : "A"));
      end
    $display("run %s: %s, %0d frames, %0d pairs judged", test, what, order_set.size(), judged);
  endfunction

  // Pairs of links start at one window end on A and B, so each pair is released in one tick. With
  // the B link of each pair moved to A, their next frames become eligible in one tick while A is
  // free, and the lower link index goes first. Every other pair sends the higher index first, so the
  // lower index takes the higher entry of the two in half of the pairs.
  task automatic order_ties();
    localparam int PAIRS = 6;
    localparam int SPACING = 300;
    localparam int BAG_PAIR = 2000;
    localparam int FIRST = 250;
    int pair_priority[PAIRS];
    int unsigned first_a[PAIRS];
    int unsigned first_b[PAIRS];
    int unsigned next_lo[PAIRS];
    int unsigned next_hi[PAIRS];
    int judged;
    real cs;
    for (int k = 0; k < PAIRS; k++) begin
      pair_priority[k] = $urandom_range(7);
      stage_link(FIRST + 2 * k, simple_link(FIRST + 2 * k, 1, 0, pair_priority[k], 2, BAG_PAIR));
      stage_link(FIRST + 2 * k + 1, simple_link(FIRST + 2 * k + 1, 0, 1, pair_priority[k], 2, BAG_PAIR));
      window(k, SPACING * k + 10, SPACING * k + 60, 1, 1, 0, k == PAIRS - 1);
      if (staged.size() >= 32)
        send_config();
    end
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    for (int k = 0; k < PAIRS; k++) begin
      wait_until(cycle_time(cs, SPACING * k + 20));
      first_a[k] = send_frame(FIRST + 2 * k, LENGTH_MIN, EXPECT_ADMIT);
      first_b[k] = send_frame(FIRST + 2 * k + 1, LENGTH_MIN, EXPECT_ADMIT);
    end
    wait_until(cycle_time(cs, SPACING * PAIRS));
    schedule_off();

    for (int k = 0; k < PAIRS; k++)
      stage_link(FIRST + 2 * k + 1, simple_link(FIRST + 2 * k + 1, 1, 0, pair_priority[k], 2, BAG_PAIR));
    send_config();
    for (int k = 0; k < PAIRS; k++) begin
      if (k % 2 == 0) begin
        next_hi[k] = send_frame(FIRST + 2 * k + 1, LENGTH_MIN, EXPECT_ADMIT);
        next_lo[k] = send_frame(FIRST + 2 * k, LENGTH_MIN, EXPECT_ADMIT);
      end else begin
        next_lo[k] = send_frame(FIRST + 2 * k, LENGTH_MIN, EXPECT_ADMIT);
        next_hi[k] = send_frame(FIRST + 2 * k + 1, LENGTH_MIN, EXPECT_ADMIT);
      end
    end
    wait_host_idle();
    if ($realtime > cycle_time(cs, BAG_PAIR))
      board.error("the frames of the tie pairs arrived after their links became eligible");

    judged = 0;
    for (int k = 0; k < PAIRS; k++) begin
      wait_sent(next_lo[k], 0, 400000.0);
      wait_sent(next_hi[k], 0, 400000.0);
      if (start_of(first_a[k], 0) < 0 || start_of(first_b[k], 1) < 0 || start_of(next_lo[k], 0) < 0 ||
          start_of(next_hi[k], 0) < 0)
        continue;
      if (start_of(first_a[k], 0) - start_of(first_b[k], 1) > io_period ||
          start_of(first_b[k], 1) - start_of(first_a[k], 0) > io_period) begin
        $display("run %s: pair %0d started %0.1f ns apart at one window end, tie not judged", test, k,
                 start_of(first_a[k], 0) - start_of(first_b[k], 1));
        continue;
      end
      judged++;
      if (start_of(next_hi[k], 0) < start_of(next_lo[k], 0))
        board.error($sformatf("with equal priority and eligible time, link %0d went before link %0d, pair %0d",
                              FIRST + 2 * k + 1, FIRST + 2 * k, k));
    end
    $display("run %s: %0d of %0d tie pairs judged", test, judged, PAIRS);
    drain(5000.0, 200000.0);
  endtask

  // More links than entries, each released once on B and then moved to A, so that the frames that
  // follow have known eligible times. These arrive in a shuffled order while a window closes A. Each
  // frame on A then lasts longer than one pass of the backlog, so the entries hold the highest-ranked
  // links at every decision.
  task automatic order_backlog();
    localparam int LINKS_WAITING = 28;
    localparam int FIRST = 360;
    localparam int BAG_WAIT = 3400;
    localparam int WINDOW_END = 6600;
    int link_priority[LINKS_WAITING];
    int order[$];
    int unsigned firsts[LINKS_WAITING];
    int unsigned tags[LINKS_WAITING];
    real cs;
    real latest;
    for (int i = 0; i < LINKS_WAITING; i++) begin
      link_priority[i] = $urandom_range(6);
      stage_link(FIRST + i, simple_link(FIRST + i, 0, 1, $urandom_range(7), 2, BAG_WAIT));
      order.push_back(i);
      if (staged.size() >= 32)
        send_config();
    end
    window(0, 10, WINDOW_END, 1, 0, 0, 1);
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    foreach (firsts[i])
      firsts[i] = send_frame(FIRST + i, LENGTH_MIN, EXPECT_ADMIT);
    latest = 0.0;
    foreach (firsts[i]) begin
      wait_sent(firsts[i], 1, 400000.0);
      if (start_of(firsts[i], 1) > latest)
        latest = start_of(firsts[i], 1);
    end
    for (int i = 0; i < LINKS_WAITING; i++) begin
      stage_link(FIRST + i, simple_link(FIRST + i, 1, 0, link_priority[i], 2, BAG_WAIT));
      if (staged.size() >= 32)
        send_config();
    end
    send_config();
    order.shuffle();
    foreach (order[k])
      tags[order[k]] = send_frame(FIRST + order[k], $urandom_range(160, 120), EXPECT_ADMIT);
    wait_host_idle();
    if (latest + real'(BAG_WAIT) * tick_ns + 20000.0 > cycle_time(cs, WINDOW_END))
      $display("run %s: the last frame is eligible %0.1f ns before A opens", test,
               cycle_time(cs, WINDOW_END) - latest - real'(BAG_WAIT) * tick_ns);
    foreach (tags[i])
      wait_sent(tags[i], 0, 1200000.0);
    order_set.delete();
    foreach (tags[i])
      order_released(tags[i], FIRST + i, link_priority[i], firsts[i], 1, BAG_WAIT, -1);
    order_check(0, "order with more links than entries");
    schedule_off();
    drain(5000.0, 200000.0);
  endtask

  // Six links at each priority from 7 to 0, twice as many as the entries, with link indices and
  // arrivals in order of rank while a window closes A: highest first, or lowest first. Each start on
  // A frees an entry for a waiting link that ranks below all others in the entries.
  task automatic order_ranked(bit highest_first);
    localparam int PER_LEVEL = 6;
    localparam int COUNT = 8 * PER_LEVEL;
    localparam int FIRST = 410;
    int level[COUNT];
    int unsigned tags[COUNT];
    real cs;
    for (int i = 0; i < COUNT; i++) begin
      level[i] = highest_first ? 7 - i / PER_LEVEL : i / PER_LEVEL;
      stage_link(FIRST + i, simple_link(FIRST + i, 1, 0, level[i], 1, 1));
      if (staged.size() >= 32)
        send_config();
    end
    window(0, 10, 1000, 1, 0, 0, 1);
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    wait_until(cycle_time(cs, 20));
    foreach (tags[i])
      tags[i] = send_frame(FIRST + i, $urandom_range(120, 90), EXPECT_ADMIT);
    wait_host_idle();
    foreach (tags[i])
      wait_sent(tags[i], 0, 1000000.0);
    order_set.delete();
    foreach (tags[i])
      order_fresh(tags[i], FIRST + i, level[i]);
    order_check(0, highest_first ? "order with links arriving highest first" : "order with links arriving lowest first");
    schedule_off();
    drain(5000.0, 200000.0);
  endtask

  // BACKLOG
  task automatic run_backlog();
    int unsigned tag;
    int unsigned seconds[$];
    int unsigned y[$];
    int unsigned on_b[$];
    real bound;
    real cs;
    watchdog_ns = 8.0e6;

    // A priority-7 link gets in while every entry holds an eligible lower-priority link.
    traffic_links.delete();
    for (int i = 0; i < 36; i++) begin
      stage_link(200 + i, simple_link(200 + i, i < 18, i >= 18, $urandom_range(2), 1, 1));
      traffic_links.push_back(200 + i);
      if (staged.size() >= 32)
        send_config();
    end
    stage_link(240, simple_link(240, 1, 0, 7, 1, 1));
    stage_link(241, simple_link(241, 0, 1, 7, 1, 1));
    stage_link(242, simple_link(242, 1, 1, 7, 1, 1));
    send_config();
    traffic_min_length = LENGTH_MIN;
    traffic_max_length = 60;
    traffic_idle = 0;
    traffic_room_percent = 100;
    traffic_start();
    wait_ns(40000.0);
    bound = ADMIT_LATENCY_NS + 2.0 * wire_ns(60) + 5000.0;
    for (int round = 0; round < 3; round++)
      for (int link = 240; link <= 242; link++) begin
        tag = send_frame(link, 60, EXPECT_ADMIT);
        wait_taken(tag, 20000.0);
        for (int c = 0; c < 2; c++)
          if (board.links[link][48 + c]) begin
            wait_sent(tag, c, bound);
          end
        wait_ns(5000.0);
      end
    traffic_stop();
    drain(5000.0, 400000.0);

    // Forty links, more than the entries, each hold a second frame that is not eligible
    // for 2 ms. A newly eligible link in the backlog still goes at once.
    for (int i = 0; i < 40; i++) begin
      stage_link(200 + i, simple_link(200 + i, i < 20, i >= 20, 3, 2, 30000));
      if (staged.size() >= 32)
        send_config();
    end
    stage_link(243, simple_link(243, 1, 0, 0, 1, 1));
    stage_link(244, simple_link(244, 0, 1, 0, 1, 1));
    send_config();
    time_load(1000);
    seconds.delete();
    y.delete();
    for (int i = 0; i < 40; i++) begin
      y.push_back(send_frame(200 + i, LENGTH_MIN, EXPECT_ADMIT));
      seconds.push_back(send_frame(200 + i, LENGTH_MIN, EXPECT_ADMIT));
    end
    foreach (y[i])
      wait_sent(y[i], i >= 20, 400000.0);
    wait_ns(5000.0);
    for (int c = 0; c < 2; c++) begin
      tag = send_frame(243 + c, LENGTH_MIN, EXPECT_ADMIT);
      wait_sent(tag, c, ADMIT_LATENCY_NS + wire_ns(LENGTH_MIN) + 5000.0);
    end
    foreach (seconds[i])
      if (start_of(seconds[i], i >= 20) >= 0)
        board.error($sformatf("link %0d sent its second frame before its BAG", 200 + i));
    time_load(int'(time_at($realtime)) + 40000);
    drain(5000.0, 400000.0);

    // With A closed for a long window and the entries full of A-only links, B-only links
    // displace them and B keeps sending. Two-channel links send their B copy in the window,
    // may be displaced while only A is pending, and send the A copy alone once A opens.
    for (int i = 0; i < 36; i++) begin
      stage_link(300 + i, simple_link(300 + i, 1, 0, 5, 1, 1));
      if (staged.size() >= 32)
        send_config();
    end
    for (int i = 0; i < 8; i++)
      stage_link(340 + i, simple_link(340 + i, 0, 1, 0, 2, 1));
    for (int i = 0; i < 4; i++)
      stage_link(350 + i, simple_link(350 + i, 1, 1, 6, 1, 1));
    window(0, 10, 2500, 1, 0, 0, 1);
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    for (int i = 0; i < 36; i++)
      void'(send_frame(300 + i, LENGTH_MIN, EXPECT_ADMIT));
    wait_host_idle();
    wait_ns(5000.0);
    on_b.delete();
    for (int i = 0; i < 4; i++)
      on_b.push_back(send_frame(350 + i, LENGTH_MIN, EXPECT_ADMIT));
    for (int i = 0; i < 16; i++)
      on_b.push_back(send_frame(340 + i % 8, LENGTH_MIN, EXPECT_ADMIT));
    wait_until(cycle_time(cs, 2500) - tick_ns);
    foreach (on_b[i])
      if (start_of(on_b[i], 1) < 0)
        board.error($sformatf("B frame %0d waited while A was closed and the entries held A-only links", i));
    schedule_off();
    drain(5000.0, 600000.0);

    // selection order at a window end, then with more links than entries
    order_ties();
    order_backlog();
    order_ranked(1);
    order_ranked(0);
    board.final_check(1);
  endtask

  // DISPLACE
  localparam int DISPLACE_FIRST = 400;
  localparam int DISPLACE_LINKS = 60;
  localparam int DISPLACE_TOP = 470;

  // Longest idle time of a channel after a frame's gap while a frame of the set
  // had been taken and had not started there yet
  function automatic real longest_idle(const ref int unsigned tags[$], input int channel, output real total_ns);
    real starts[$];
    real ends[$];
    real longest;
    longest = 0.0;
    total_ns = 0.0;
    foreach (tags[i])
      if (start_of(tags[i], channel) >= 0) begin
        starts.push_back(record_of(tags[i]).start_ns[channel]);
        ends.push_back(record_of(tags[i]).end_ns[channel]);
      end
    starts.sort();
    ends.sort();
    for (int i = 1; i < starts.size(); i++) begin
      real free_ns;
      real waiting_ns;
      real idle;
      free_ns = ends[i - 1] + GAP_CYCLES * io_period;
      waiting_ns = starts[i];
      foreach (tags[k]) begin
        egr_frame frame;
        frame = record_of(tags[k]);
        if (frame != null && (!frame.seen[channel] || frame.start_ns[channel] >= free_ns) &&
            frame.taken_ns < waiting_ns)
          waiting_ns = frame.taken_ns;
      end
      idle = starts[i] - ((waiting_ns > free_ns) ? waiting_ns : free_ns);
      if (idle > 0.0)
        total_ns += idle;
      if (idle > longest)
        longest = idle;
    end
    return longest;
  endfunction

  // Two-channel links at minimum length, one frame each, while a window closes one channel
  task automatic displace_start(int closed, bit mixed, int window_ticks, output real cs, output real window_end,
                                ref int unsigned tags[$]);
    for (int i = 0; i < DISPLACE_LINKS; i++) begin
      stage_link(DISPLACE_FIRST + i, simple_link(DISPLACE_FIRST + i, 1, 1, mixed ? $urandom_range(5) : 3, 1, 1));
      if (staged.size() >= 32)
        send_config();
    end
    window(0, 10, 10 + window_ticks, closed == 0, closed == 1, 0, 1);
    send_config();
    schedule_on(32'h100000);
    cycle_pulse(0);
    cs = last_cycle_ns;
    window_end = cycle_time(cs, 10 + window_ticks);
    wait_until(cycle_time(cs, 20));
    tags.delete();
    for (int i = 0; i < DISPLACE_LINKS; i++)
      tags.push_back(send_frame(DISPLACE_FIRST + i, LENGTH_MIN, EXPECT_ADMIT));
  endtask

  // Every copy goes out, then the open channel's idle time is judged
  task automatic displace_finish(int closed, real cs, real window_end, real bound_ns, ref int unsigned tags[$]);
    int open;
    int in_window;
    real longest;
    real total;
    open = 1 - closed;
    wait_until(window_end);
    foreach (tags[i])
      for (int c = 0; c < 2; c++)
        wait_sent(tags[i], c, 600000.0);
    in_window = 0;
    foreach (tags[i])
      if (start_of(tags[i], open) >= 0 && start_of(tags[i], open) < window_end)
        in_window++;
    longest = longest_idle(tags, open, total);
    $display("run %s: %s closed, %0d of %0d frames on %s in the window, idle %0.1f ns in all, longest %0.1f ns against %0.1f ns",
             test, closed ? "B" : "A", in_window, tags.size(), open ? "B" : "A", total, longest, bound_ns);
    if (longest > bound_ns)
      board.error($sformatf("channel %s idled %0.1f ns while frames waited for it, bound %0.1f ns", open ? "B" : "A",
                            longest, bound_ns));
    schedule_off();
    drain(5000.0, 200000.0);
  endtask

  // LOWEST ENTRY
  localparam int LOW_FIRST = 480;

  // The entries are full: ENTRIES_BUILT - 1 links wait for a closed B and a priority-0 link waits for a
  // closed A. A priority-1 link for A then ranks above the priority-0 link alone, so it replaces it
  // and starts first when A opens. The priority-0 link takes each place in turn, by link index and by
  // arrival, and a core reset clears the held B frames after each round.
  task automatic lowest_entry_sweep();
    int unsigned low;
    int unsigned high;
    real cs;
    for (int position = 0; position < ENTRIES_BUILT; position++) begin
      for (int i = 0; i < ENTRIES_BUILT; i++) begin
        if (i == position)
          stage_link(LOW_FIRST + i, simple_link(LOW_FIRST + i, 1, 0, 0, 1, 1));
        else
          stage_link(LOW_FIRST + i, simple_link(LOW_FIRST + i, 0, 1, $urandom_range(7, 2), 1, 1));
        if (staged.size() >= 32)
          send_config();
      end
      stage_link(LOW_FIRST + ENTRIES_BUILT, simple_link(LOW_FIRST + ENTRIES_BUILT, 1, 0, 1, 1, 1));
      window(0, 10, 600, 1, 1, 0, 0);
      window(1, 590, 32'h7FFF00, 0, 1, 0, 1);
      send_config();
      schedule_on(32'h100000);
      cycle_pulse(0);
      cs = last_cycle_ns;
      wait_until(cycle_time(cs, 20));
      for (int i = 0; i < ENTRIES_BUILT; i++) begin
        if (i == position)
          low = send_frame(LOW_FIRST + i, LENGTH_MIN, EXPECT_ADMIT);
        else
          void'(send_frame(LOW_FIRST + i, LENGTH_MIN, EXPECT_ADMIT));
      end
      wait_host_idle();
      wait_ns(12000.0);
      high = send_frame(LOW_FIRST + ENTRIES_BUILT, LENGTH_MIN, EXPECT_ADMIT);
      wait_sent(high, 0, 100000.0);
      wait_sent(low, 0, 100000.0);
      if (start_of(low, 0) >= 0 && start_of(high, 0) >= 0 && start_of(low, 0) < start_of(high, 0))
        board.error($sformatf("with the priority-0 link at place %0d of %0d, it started on A before the priority-1 link that ranks above it",
                              position, ENTRIES_BUILT));
      reset_pulse(1, 0, shortest_reset());
      wait_ready(INIT_CYCLES * core_period + 4000.0);
    end
  endtask

  // WINDOW EDGE BOUND
  real edge_bound_ns;
  bit every_density = 0;         // judge and print every density case, whatever its spacing
  real dense_worst_ns = 0.0;     // cases denser than the edge bound needs, which the model leaves out
  int dense_edges = 0;

  function automatic void window_edge_report();
    real worst;
    int judged;
    board.check_window_edges(edge_bound_ns, $realtime, ENTRIES_BUILT, worst, judged);
    if (dense_worst_ns > worst)
      worst = dense_worst_ns;
    judged += dense_edges;
    $display("run %s: window edge to tx_en: worst %0.2f io cycles (%0.1f ns) over %0d edges, bound %0.2f io cycles (%0.1f ns)",
             test, worst / io_period, worst, judged, edge_bound_ns / io_period, edge_bound_ns);
    if (judged == 0)
      board.error("no window end with a waiting frame was judged");
  endfunction

  // The backlog offers one link every few hundred nanoseconds, so one pass over
  // 61 waiting links at 330 ns each bounds the time to find one for a free channel.
  task automatic run_displace();
    int unsigned tags[$];
    int unsigned top;
    real cs;
    real window_end;
    real sweep_ns;
    real top_bound;
    real top_wait;
    watchdog_ns = 5.0e6;
    sweep_ns = 20000.0;

    // Equal priority, B closed for 500 us: A keeps sending although every entry
    // soon holds a link whose A copy was already granted.
    displace_start(1, 0, 7188, cs, window_end, tags);
    displace_finish(1, cs, window_end, sweep_ns, tags);

    // Mixed priorities, A closed. Once more links than entries have sent on B,
    // every entry holds an eligible lower-priority link, and a priority-7 link
    // still gets in: admission, one pass of the backlog, the frame on the wire.
    stage_link(DISPLACE_TOP, simple_link(DISPLACE_TOP, 1, 1, 7, 1, 1));
    displace_start(0, 1, 5750, cs, window_end, tags);
    wait_until(cycle_time(cs, 10) + 240000.0);
    top = send_frame(DISPLACE_TOP, LENGTH_MIN, EXPECT_ADMIT);
    tags.push_back(top);
    top_bound = ADMIT_LATENCY_NS + sweep_ns + wire_ns(LENGTH_MIN) + launch_ns;
    displace_finish(0, cs, window_end, sweep_ns, tags);
    if (record_of(top) != null && start_of(top, 1) >= 0) begin
      top_wait = start_of(top, 1) - record_of(top).taken_ns;
      $display("run %s: priority-7 frame started on B %0.1f ns after its end word, bound %0.1f ns", test, top_wait,
               top_bound);
      if (top_wait > top_bound)
        board.error($sformatf("priority-7 frame waited %0.1f ns for B, bound %0.1f ns", top_wait, top_bound));
    end
    board.final_check(1);

    // the lowest-ranked entry is the one replaced, wherever it was loaded
    lowest_entry_sweep();
    board.final_check(1);
    stage_link(DISPLACE_TOP, simple_link(DISPLACE_TOP, 0, 1, 0, 1, 1));
    send_config();
    buffer_probe(DISPLACE_TOP);
  endtask

  // MAIN
  initial begin
    int seed;
    armed = 0;
    clocks_ready = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    core_period = 8.695;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    io_period = (test == "capacity") ? 4.348 : 20.0;

    // Each half period is rounded to the 1 ps precision (8.695 ns runs as 8.696 ns), and the time
    // base counts the clock as it runs, so ticks are taken from the rounded period.
    tick_ns = TICK_CYCLES * 2.0 * real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;

    // Interface, "Window edge at the pins": ten core and six io_clk cycles, and half an io_clk
    // cycle more to the sample on the falling edge
    edge_bound_ns = 10.0 * tick_ns / TICK_CYCLES + 6.5 * io_period;
    if ($value$plusargs("edge_bound_ns=%f", edge_bound_ns))
      $display("run %s: window edge bound set to %0.1f ns", test, edge_bound_ns);

    board = new(tick_ns, io_period);
    sync_ns = board.sync_ns;
    launch_ns = board.launch_ns;
    parser = new();
    last_cycle_ns = 0.0;
    clocks_ready = 1;
    $display("run %s: core_clk %0.3f ns, io_clk %0.3f ns", test, core_period, io_period);

    power_up();
    case (test)
      "workload": run_workload();
      "quarter": run_quarter();
      "idle": run_idle();
      "capacity": run_capacity();
      "config": run_config();
      "policer": run_policer();
      "windows": run_windows();
      "resets": run_resets();
      "wrap": run_wrap();
      "same_link": run_same_link();
      "backlog": run_backlog();
      "displace": run_displace();
      "restart_late": run_restart_late();
      "restart_early": run_restart_early();
      "load_wait": run_load_wait();
      "density_miss": run_density_miss();
      default: board.error($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    poll_wire();
    finished = 1;
    $display("run %s: %0d packets taken, %0d frames on A, %0d on B, %0d cut, %0d core cycles", test, packets_taken,
             board.frames_received[0], board.frames_received[1], board.frames_cut[0] + board.frames_cut[1],
             core_cycles);
    if (board.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("run %s: %0d errors", test, board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
