// Transaction-level reference model of the egress controller, with its scoreboard.

package egr_model;

  // SIZES
  localparam int LINKS = 512;
  localparam int CONFIG_LINK = 511;
  localparam int SCHEDULE_ENTRIES = 256;
  localparam int PAGES = 512;
  localparam int PAGE_BYTES = 64;
  localparam int FRAME_PAGES_MAX = 24;
  localparam int LENGTH_MIN = 17;
  localparam int LENGTH_MAX = 1513;
  localparam int PAD_TO = 59;
  localparam int GAP_CYCLES = 48;
  localparam int INIT_CYCLES = 512;

  // TIME BASE
  localparam int TICK_CYCLES = 8;
  localparam int WIRE_DELAY = 2;
  localparam int TIME_MASK = 24'hFFFFFF;
  localparam int TIME_HALF = 24'h800000;

  // COMMANDS
  localparam bit [3:0] OP_LINK_LOW = 4'd1;
  localparam bit [3:0] OP_LINK_HIGH = 4'd2;
  localparam bit [3:0] OP_SCHEDULE = 4'd3;
  localparam bit [3:0] OP_REGISTER = 4'd4;
  localparam int REG_CONTROL = 0;
  localparam int REG_TIME_LOAD = 1;
  localparam int REG_CYCLE_LENGTH = 2;

  // OUTCOMES
  localparam int EXPECT_AUTO = 0;
  localparam int EXPECT_ADMIT = 1;
  localparam int EXPECT_DROP = 2;
  localparam int EXPECT_EITHER = 3;

  localparam int RESOLVED_NONE = 0;
  localparam int RESOLVED_ADMIT = 1;
  localparam int RESOLVED_DROP = 2;

  localparam int DROP_NONE = 0;
  localparam int DROP_DISABLED = 1;
  localparam int DROP_LONG = 2;
  localparam int DROP_PAGES = 3;
  localparam int DROP_RUNT = 4;
  localparam int DROP_IDENTIFIER = 5;

  // Bound on the time from an end word to its admission, which the pins do not
  // show. It only widens the range of outcomes that the scoreboard accepts.
  localparam real ADMIT_LATENCY_NS = 3000.0;

  // Start decision to the first preamble dibit, in ticks
  localparam real LAUNCH_MIN_TICKS = 2.1;
  localparam real LAUNCH_MAX_TICKS = 2.6;

  typedef struct packed {
    bit enable;
    bit [3:0] reserved;
    bit [5:0] credit;
    bit [2:0] link_priority;
    bit channel_b;
    bit channel_a;
    bit [15:0] identifier;
    bit [10:0] max_length;
    bit [20:0] bag;
  } link_config_t;

  typedef struct packed {
    bit [31:0] data;
    bit sop;
    bit eop;
    bit [1:0] bytes;
  } host_beat_t;

  typedef byte unsigned byte_queue_t[$];

  // ENCODING
  function automatic link_config_t link_word(bit enable, int credit, int link_priority, bit channel_a,
                                            bit channel_b, int identifier, int max_length, int bag);
    link_config_t word;
    word = '0;
    word.enable = enable;
    word.credit = 6'(credit);
    word.link_priority = 3'(link_priority);
    word.channel_a = channel_a;
    word.channel_b = channel_b;
    word.identifier = 16'(identifier);
    word.max_length = 11'(max_length);
    word.bag = 21'(bag);
    return word;
  endfunction

  function automatic bit [63:0] command(bit [3:0] op, bit [15:0] index, bit [31:0] data);
    return {op, 12'h000, index, data};
  endfunction

  function automatic bit [31:0] window_start_entry(int start, bit close_a, bit close_b, bit shuffle, bit last);
    return {last, 4'h0, shuffle, close_b, close_a, 24'(start)};
  endfunction

  // WIRE FORMAT
  function automatic bit [31:0] crc32(const ref byte_queue_t bytes, input int first, input int count);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ 32'(bytes[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic int wire_bytes(int length);
    return 8 + ((length > PAD_TO) ? length : PAD_TO) + 1 + 4 + 12;
  endfunction

  function automatic int duration(int length);
    int bytes;
    bytes = wire_bytes(length);
    return bytes + bytes / 8 + bytes / 32 + 2;
  endfunction

  function automatic int page_count(int length);
    return (length + PAGE_BYTES - 1) / PAGE_BYTES;
  endfunction

  function automatic int sequence_after(int sequence_number);
    if (sequence_number < 0)
      return 0;
    if (sequence_number == 255)
      return 1;
    return sequence_number + 1;
  endfunction

  // Preamble, start delimiter, frame, pad, sequence number and FCS, without the gap
  function automatic void wire_image(const ref byte_queue_t frame, input int sequence_number, ref byte_queue_t image);
    bit [31:0] fcs;
    int covered;
    image.delete();
    repeat (7)
      image.push_back(8'h55);
    image.push_back(8'hD5);
    foreach (frame[i])
      image.push_back(frame[i]);
    for (int i = frame.size(); i < PAD_TO; i++)
      image.push_back(8'h00);
    image.push_back(8'(sequence_number));
    covered = image.size() - 8;
    fcs = crc32(image, 8, covered);
    for (int i = 0; i < 4; i++)
      image.push_back(fcs[8*i +: 8]);
  endfunction

  // A byte image as dibits in wire order
  function automatic void dibits_of(const ref byte_queue_t image, ref byte_queue_t dibits);
    dibits.delete();
    foreach (image[i])
      for (int d = 0; d < 4; d++)
        dibits.push_back(8'((image[i] >> (2 * d)) & 3));
  endfunction

  // TIME
  // True when a lies in the future of now by less than half the range
  function automatic bit time_after(int a, int now);
    int ahead;
    ahead = (a - now) & TIME_MASK;
    return ahead != 0 && ahead < TIME_HALF;
  endfunction

  // FRAMES
  // Frame bytes 0 to 3 carry the bench's tag, 4 and 5 the identifier, the rest a pattern from the tag
  function automatic void make_frame(int unsigned tag, int identifier, int length, ref byte_queue_t frame);
    int unsigned pattern;
    frame.delete();
    pattern = tag * 32'd2654435761 + 32'd12345;
    for (int i = 0; i < length; i++) begin
      pattern = pattern * 32'd1103515245 + 32'd12345;
      case (i)
        0: frame.push_back(tag[31:24]);
        1: frame.push_back(tag[23:16]);
        2: frame.push_back(tag[15:8]);
        3: frame.push_back(tag[7:0]);
        4: frame.push_back(8'(identifier >> 8));
        5: frame.push_back(8'(identifier));
        default: frame.push_back(pattern[23:16]);
      endcase
    end
  endfunction

  function automatic int unsigned frame_tag(const ref byte_queue_t frame, input int offset);
    if (frame.size() < offset + 4)
      return 0;
    return {frame[offset], frame[offset + 1], frame[offset + 2], frame[offset + 3]};
  endfunction

  // HOST PACKETS
  function automatic void push_word(ref host_beat_t beats[$], input bit [31:0] data, input bit sop, input bit eop,
                                    input bit [1:0] bytes);
    host_beat_t beat;
    beat.data = data;
    beat.sop = sop;
    beat.eop = eop;
    beat.bytes = bytes;
    beats.push_back(beat);
  endfunction

  function automatic void data_packet(int link, const ref byte_queue_t frame, input bit [31:0] filler,
                                      ref host_beat_t beats[$]);
    int words;
    bit [31:0] word;
    words = (frame.size() + 3) / 4;
    push_word(beats, {filler[31:9], 9'(link)}, 1'b1, 1'b0, 2'd0);
    push_word(beats, ~filler, 1'b0, words == 0, 2'd0);
    for (int w = 0; w < words; w++) begin
      word = '0;
      for (int b = 0; b < 4; b++)
        if (4 * w + b < frame.size())
          word[8*b +: 8] = frame[4*w + b];
      push_word(beats, word, 1'b0, w == words - 1, 2'(frame.size() - 4 * w));
    end
  endfunction

  function automatic void config_packet(const ref bit [63:0] commands[$], input bit [31:0] filler,
                                        ref host_beat_t beats[$]);
    push_word(beats, {filler[31:9], 9'(CONFIG_LINK)}, 1'b1, 1'b0, 2'd0);
    push_word(beats, ~filler, 1'b0, commands.size() == 0, 2'd0);
    foreach (commands[i]) begin
      push_word(beats, commands[i][31:0], 1'b0, 1'b0, 2'd0);
      push_word(beats, commands[i][63:32], 1'b0, i == commands.size() - 1, 2'd0);
    end
  endfunction

  // A packet as the host receiver sees it once its end word is taken
  class egr_host_packet;
    bit is_config;
    int link;
    byte unsigned frame[$];
    bit [63:0] commands[$];
    real taken_ns;
  endclass

  // Framing rules of the host bus
  class egr_host_parser;
    bit in_packet;
    bit [31:0] words[$];
    int discarded;

    function new();
      in_packet = 0;
      discarded = 0;
    endfunction

    function void clear();
      in_packet = 0;
      words.delete();
    endfunction

    // Returns a completed packet, or null
    function egr_host_packet take(host_beat_t beat, real now_ns);
      egr_host_packet packet;
      int length;
      packet = null;
      if (beat.sop) begin
        if (in_packet)
          discarded++;
        in_packet = 1;
        words.delete();
      end else if (!in_packet) begin
        discarded++;
        return null;
      end
      words.push_back(beat.data);
      if (beat.eop) begin
        in_packet = 0;
        if (words.size() < 3) begin
          discarded++;
          return null;
        end
        packet = new();
        packet.taken_ns = now_ns;
        packet.link = int'(words[0][8:0]);
        packet.is_config = packet.link == CONFIG_LINK;
        length = 4 * (words.size() - 2) - 4 + ((beat.bytes == 0) ? 4 : int'(beat.bytes));
        if (packet.is_config) begin
          for (int p = 2; p + 1 < words.size(); p += 2)
            packet.commands.push_back({words[p + 1], words[p]});
        end else begin
          for (int k = 0; k < length; k++)
            packet.frame.push_back(words[2 + k / 4][8*(k % 4) +: 8]);
        end
      end
      return packet;
    endfunction
  endclass

  // Admission checks that do not depend on the queue state
  function automatic int static_drop(link_config_t cfg, const ref byte_queue_t frame);
    if (!cfg.enable || (!cfg.channel_a && !cfg.channel_b))
      return DROP_DISABLED;
    if (frame.size() > int'(cfg.max_length))
      return DROP_LONG;
    if (frame.size() > FRAME_PAGES_MAX * PAGE_BYTES)
      return DROP_PAGES;
    if (frame.size() < LENGTH_MIN)
      return DROP_RUNT;
    if ({frame[4], frame[5]} != cfg.identifier)
      return DROP_IDENTIFIER;
    return DROP_NONE;
  endfunction

  // RECORDS
  class egr_frame;
    int unsigned tag;
    int link;
    int epoch;
    int index;
    byte unsigned data[$];
    real taken_ns;
    int expectation;
    int drop_reason;
    int resolved;
    int sequence_number;
    bit [1:0] channels;
    int credit;
    int bag;
    bit seen[2];
    bit lost[2];
    bit cut[2];
    real start_ns[2];
    real end_ns[2];

    function new();
      resolved = RESOLVED_NONE;
      sequence_number = -1;
      for (int c = 0; c < 2; c++) begin
        seen[c] = 0;
        lost[c] = 0;
        cut[c] = 0;
        start_ns[c] = -1.0;
        end_ns[c] = -1.0;
      end
    endfunction

    function bit sent_everywhere();
      for (int c = 0; c < 2; c++)
        if (channels[c] && !seen[c] && !lost[c] && !cut[c])
          return 0;
      return 1;
    endfunction

    // Earliest and latest wire start over the channels, lost copies unknown
    function real first_start();
      real t;
      t = -1.0;
      for (int c = 0; c < 2; c++)
        if (channels[c] && seen[c] && (t < 0 || start_ns[c] < t))
          t = start_ns[c];
      return t;
    endfunction

    function real last_start();
      real t;
      t = -1.0;
      for (int c = 0; c < 2; c++)
        if (channels[c]) begin
          if (!seen[c])
            return -1.0;
          if (start_ns[c] > t)
            t = start_ns[c];
        end
      return t;
    endfunction

    function real last_end();
      real t;
      t = -1.0;
      for (int c = 0; c < 2; c++)
        if (channels[c]) begin
          if (!seen[c])
            return -1.0;
          if (end_ns[c] > t)
            t = end_ns[c];
        end
      return t;
    endfunction
  endclass

  class egr_wire_frame;
    int channel;
    real start_ns;
    real end_ns;
    int dibits;
    int gap_cycles;
    byte unsigned data[$];
    int tail_dibits;   // dibits after the last whole byte of a cut frame
    bit [7:0] tail;
  endclass

  // A channel closed by a window, in ns at the pins
  class egr_closed;
    int channel;
    real from_ns;
    real to_ns;
    real known_ns;
    real guard_ns;     // from when a start decision must fit before it
    real horizon_ns;   // start of the first cycle that the bench did not predict
    real cycle_ns;     // start of the cycle that holds it
    int entry;         // window number in the schedule
    bit both;          // the entry closes A and B
    bit shuffle;
    bit cut;           // ended early by a cycle start, a schedule write or a reset
    real withdrawn_ns; // taken off before its start by a cycle start, a schedule write or a reset
  endclass

  class egr_reset_event;
    bit core;
    real assert_ns;
    real release_ns;
    bit used[2];
  endclass

  // SCOREBOARD
  class egr_scoreboard;
    real tick_ns;
    real io_ns;
    int errors;

    // configuration
    link_config_t links[LINKS];
    bit [31:0] schedule[SCHEDULE_ENTRIES];
    bit [31:0] control;
    bit [31:0] cycle_length;
    real time_loads[$];

    // frames
    egr_frame by_tag[int unsigned];
    egr_frame queue[LINKS][$];
    int next_index[LINKS][2];
    int open_from[LINKS];
    bit used[int];
    int last_sequence[LINKS];
    int epoch;
    egr_reset_event resets[$];
    bit credit_checks;
    egr_closed closed[$];
    egr_closed withdrawn[$];
    real sync_ns;      // cycle_start synchronizer
    real launch_ns;    // decision to the first dibit as the receiver samples it
    real spread_ns;    // variation of launch_ns

    // counts
    int frames_taken;
    int frames_received[2];
    int frames_cut[2];
    real busy_ns[2];

    function new(real tick, real io_period);
      tick_ns = tick;
      io_ns = io_period;
      errors = 0;
      epoch = 0;
      credit_checks = 1;
      sync_ns = 3.0 * tick_ns / TICK_CYCLES;
      launch_ns = LAUNCH_MAX_TICKS * tick_ns + io_ns;
      spread_ns = (LAUNCH_MAX_TICKS - LAUNCH_MIN_TICKS) * tick_ns + io_ns;
      frames_taken = 0;
      for (int c = 0; c < 2; c++) begin
        frames_received[c] = 0;
        frames_cut[c] = 0;
        busy_ns[c] = 0.0;
      end
      clear_configuration();
      for (int l = 0; l < LINKS; l++) begin
        next_index[l][0] = 0;
        next_index[l][1] = 0;
        open_from[l] = 0;
        last_sequence[l] = -1;
      end
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR %0.1f ns: %s", $realtime, text);
    endfunction

    function void clear_configuration();
      for (int l = 0; l < LINKS; l++)
        links[l] = '0;
      for (int e = 0; e < SCHEDULE_ENTRIES; e++)
        schedule[e] = '0;
      control = '0;
      cycle_length = '0;
    endfunction

    // CONFIGURATION
    function void apply_command(bit [63:0] cmd, real now_ns);
      bit [3:0] op;
      bit [15:0] index;
      bit [31:0] data;
      bit [63:0] word;
      op = cmd[63:60];
      index = cmd[47:32];
      data = cmd[31:0];
      case (op)
        OP_LINK_LOW: begin
          word = links[index[8:0]];
          word[31:0] = data;
          links[index[8:0]] = word;
        end
        OP_LINK_HIGH: begin
          word = links[index[8:0]];
          word[63:32] = data;
          links[index[8:0]] = word;
        end
        OP_SCHEDULE:
          schedule[index[7:0]] = data;
        OP_REGISTER:
          case (index)
            16'd0: control = data;
            16'd1: time_loads.push_back(now_ns);
            16'd2: cycle_length = {8'h00, data[23:0]};
            default: ;
          endcase
        default: ;
      endcase
    endfunction

    // HOST SIDE
    function egr_frame host_packet(egr_host_packet packet, int expectation);
      egr_frame frame;
      link_config_t cfg;
      if (packet.is_config) begin
        foreach (packet.commands[i])
          apply_command(packet.commands[i], packet.taken_ns);
        return null;
      end
      cfg = links[packet.link];
      frame = new();
      frame.link = packet.link;
      frame.epoch = epoch;
      frame.data = packet.frame;
      frame.taken_ns = packet.taken_ns;
      frame.tag = frame_tag(packet.frame, 0);
      frame.channels = {cfg.channel_b, cfg.channel_a};
      frame.credit = int'(cfg.credit);
      frame.bag = int'(cfg.bag);
      frame.drop_reason = static_drop(cfg, packet.frame);
      frame.expectation = expectation;
      if (frame.drop_reason != DROP_NONE) begin
        if (expectation == EXPECT_ADMIT)
          error($sformatf("bench expects tag %0d admitted but the model drops it (reason %0d)", frame.tag,
                          frame.drop_reason));
        frame.expectation = EXPECT_DROP;
      end
      frame.index = queue[frame.link].size();
      queue[frame.link].push_back(frame);
      used[frame.link] = 1;
      if (frame.tag != 0 && !by_tag.exists(frame.tag))
        by_tag[frame.tag] = frame;
      frames_taken++;
      return frame;
    endfunction

    // RESETS
    function void reset_asserted(bit core, real now_ns);
      egr_reset_event reset_event;
      reset_event = new();
      reset_event.core = core;
      reset_event.assert_ns = now_ns;
      reset_event.release_ns = -1.0;
      reset_event.used[0] = 0;
      reset_event.used[1] = 0;
      resets.push_back(reset_event);
      if (core) begin
        epoch++;
        clear_configuration();
        for (int l = 0; l < LINKS; l++) begin
          next_index[l][0] = queue[l].size();
          next_index[l][1] = queue[l].size();
          last_sequence[l] = -1;
        end
      end
      // Frames whose end word was taken shortly before may be flushed between the domains
      for (int l = 0; l < LINKS; l++)
        foreach (queue[l][i])
          if (queue[l][i].epoch == epoch && queue[l][i].resolved == RESOLVED_NONE &&
              queue[l][i].taken_ns > now_ns - ADMIT_LATENCY_NS && queue[l][i].expectation != EXPECT_DROP)
            queue[l][i].expectation = EXPECT_EITHER;
    endfunction

    function void reset_released(bit core, real now_ns);
      for (int i = resets.size() - 1; i >= 0; i--)
        if (resets[i].core == core && resets[i].release_ns < 0) begin
          resets[i].release_ns = now_ns;
          break;
        end
    endfunction

    // A cut is allowed where a reset was asserted while the frame was on the wire
    function bit cut_allowed(egr_wire_frame w);
      real limit;
      foreach (resets[i]) begin
        limit = resets[i].core ? 4.0 * io_ns : 2.0 * io_ns;
        if (resets[i].assert_ns <= w.end_ns && w.end_ns - resets[i].assert_ns <= limit)
          return 1;
      end
      return 0;
    endfunction

    function bit reset_between(real from_ns, real to_ns);
      foreach (resets[i])
        if (resets[i].assert_ns >= from_ns && resets[i].assert_ns <= to_ns)
          return 1;
      return 0;
    endfunction

    // The receiver closes a frame one sample after its last dibit, so a core reset
    // in between comes after a frame that was already whole on the wire.
    function bit sent_before_core_reset(egr_wire_frame w);
      foreach (resets[i])
        if (resets[i].core && resets[i].assert_ns >= w.end_ns - io_ns && resets[i].assert_ns <= w.end_ns)
          return 1;
      return 0;
    endfunction

    // WIRE SIDE
    // Checks the preamble and FCS of a received byte image
    function bit image_whole(egr_wire_frame w);
      bit [31:0] fcs;
      int n;
      n = w.data.size();
      if (w.dibits % 4 != 0 || n < 8 + PAD_TO + 1 + 4)
        return 0;
      for (int i = 0; i < 7; i++)
        if (w.data[i] != 8'h55)
          return 0;
      if (w.data[7] != 8'hD5)
        return 0;
      fcs = crc32(w.data, 8, n - 12);
      return fcs == {w.data[n-1], w.data[n-2], w.data[n-3], w.data[n-4]};
    endfunction

    // True when some whole-byte prefix of a cut frame ends in a valid FCS
    function bit cut_has_fcs(egr_wire_frame w);
      bit [31:0] fcs;
      int n;
      n = w.data.size();
      if (n < 8 + 5 || w.data[7] != 8'hD5)
        return 0;
      fcs = crc32(w.data, 8, n - 12);
      return fcs == {w.data[n-1], w.data[n-2], w.data[n-3], w.data[n-4]};
    endfunction

    function void wire_frame(egr_wire_frame w);
      egr_frame frame;
      int unsigned tag;
      string where;
      where = $sformatf("channel %s frame at %0.1f ns", w.channel ? "B" : "A", w.start_ns);
      tag = frame_tag(w.data, 8);
      frame = by_tag.exists(tag) ? by_tag[tag] : null;

      // cut frames
      if (!image_whole(w)) begin
        frames_cut[w.channel]++;
        if (!cut_allowed(w)) begin
          error($sformatf("%s is broken (%0d dibits) with no reset to cut it", where, w.dibits));
          return;
        end
        if (cut_has_fcs(w))
          error($sformatf("%s was cut by a reset but ends in a valid FCS", where));
        if (frame != null) begin
          compare_prefix(frame, w, where);
          if (frame.epoch == epoch && frame.channels[w.channel] && !frame.seen[w.channel]) begin
            frame.cut[w.channel] = 1;
            frame.start_ns[w.channel] = w.start_ns;
            frame.end_ns[w.channel] = w.end_ns;
          end
        end
        return;
      end

      // whole frames
      frames_received[w.channel]++;
      busy_ns[w.channel] += w.end_ns - w.start_ns + GAP_CYCLES * io_ns;
      if (w.gap_cycles >= 0 && w.gap_cycles < GAP_CYCLES)
        error($sformatf("%s follows a gap of %0d cycles", where, w.gap_cycles));
      if (frame == null) begin
        error($sformatf("%s carries tag %0d that the host never sent", where, tag));
        return;
      end
      if (frame.epoch != epoch) begin
        if (sent_before_core_reset(w))
          compare_prefix(frame, w, where);
        else
          error($sformatf("%s (link %0d tag %0d) was queued before the last core reset", where, frame.link, tag));
        return;
      end
      if (!frame.channels[w.channel]) begin
        error($sformatf("%s: link %0d is not configured for this channel", where, frame.link));
        return;
      end
      accept(frame, w, where);
    endfunction

    function void compare_prefix(egr_frame frame, egr_wire_frame w, string where);
      byte unsigned image[$];
      int sequence_byte;
      wire_image(frame.data, 0, image);
      sequence_byte = 8 + ((frame.data.size() > PAD_TO) ? frame.data.size() : PAD_TO);
      for (int i = 0; i < w.data.size() && i < sequence_byte; i++)
        if (w.data[i] != image[i]) begin
          error($sformatf("%s differs from tag %0d at byte %0d", where, frame.tag, i));
          return;
        end
      if (w.tail_dibits > 0 && w.data.size() < sequence_byte &&
          w.tail != (image[w.data.size()] & ((8'd1 << (2 * w.tail_dibits)) - 8'd1)))
        error($sformatf("%s differs from tag %0d in the %0d dibits after byte %0d", where, frame.tag, w.tail_dibits,
                        w.data.size() - 1));
    endfunction

    // A copy that an io reset cut or flushed counts as sent. Each io reset
    // may take one frame on each channel, one that was queued before it.
    function void lose(egr_frame frame, int c, string where);
      frame.lost[c] = 1;
      foreach (resets[i])
        if (!resets[i].core && !resets[i].used[c] && resets[i].assert_ns > frame.taken_ns) begin
          resets[i].used[c] = 1;
          return;
        end
      error($sformatf("%s: link %0d tag %0d (taken at %0.1f ns) is missing on this channel", where, frame.link,
                      frame.tag, frame.taken_ns));
    endfunction

    // Resolves the frames of a link up to the received one, then checks sequence number and bytes
    function void accept(egr_frame frame, egr_wire_frame w, string where);
      int c;
      int l;
      int seq_rx;
      int seq_pos;
      int open[$];
      int mandatory;
      int need;
      int extra;
      byte unsigned image[$];
      c = w.channel;
      l = frame.link;
      if (frame.index < next_index[l][c]) begin
        error($sformatf("%s: link %0d tag %0d sent again or out of order", where, l, frame.tag));
        return;
      end
      if (frame.expectation == EXPECT_DROP)
        error($sformatf("%s: link %0d tag %0d should have been dropped (reason %0d)", where, l, frame.tag,
                        frame.drop_reason));
      if (frame.resolved == RESOLVED_DROP)
        error($sformatf("%s: link %0d tag %0d appears although the other channel skipped it", where, l,
                        frame.tag));

      // copies skipped on this channel
      mandatory = 0;
      for (int j = next_index[l][c]; j < frame.index; j++) begin
        egr_frame skipped;
        skipped = queue[l][j];
        if (!skipped.channels[c]) begin
          if (skipped.resolved == RESOLVED_NONE && !skipped.channels[1 - c])
            skipped.resolved = RESOLVED_DROP;
        end else if (skipped.resolved == RESOLVED_ADMIT) begin
          lose(skipped, c, where);
        end else if (skipped.resolved == RESOLVED_NONE) begin
          if (skipped.expectation == EXPECT_DROP) begin
            skipped.resolved = RESOLVED_DROP;
          end else begin
            open.push_back(j);
            if (skipped.expectation == EXPECT_ADMIT || skipped.cut[c])
              mandatory++;
          end
        end
      end

      // the sequence number tells how many of the open frames were admitted
      if (frame.resolved == RESOLVED_NONE) begin
        seq_rx = int'(w.data[8 + ((frame.data.size() > PAD_TO) ? frame.data.size() : PAD_TO)]);
        seq_pos = last_sequence[l];
        need = 0;
        while (sequence_after(seq_pos) != seq_rx && need <= open.size()) begin
          seq_pos = sequence_after(seq_pos);
          need++;
        end
        if (need < mandatory || need > open.size()) begin
          error($sformatf("%s: link %0d tag %0d has sequence %0d where %0d to %0d frames were skipped", where, l,
                          frame.tag, seq_rx, mandatory, open.size()));
          need = mandatory;
        end
        extra = need - mandatory;
        seq_pos = last_sequence[l];
        foreach (open[k]) begin
          egr_frame skipped;
          bit admitted;
          skipped = queue[l][open[k]];
          admitted = skipped.expectation == EXPECT_ADMIT || skipped.cut[c];
          if (!admitted && extra > 0) begin
            admitted = 1;
            extra--;
          end
          if (admitted) begin
            skipped.resolved = RESOLVED_ADMIT;
            seq_pos = sequence_after(seq_pos);
            skipped.sequence_number = seq_pos;
            lose(skipped, c, where);
          end else begin
            skipped.resolved = RESOLVED_DROP;
          end
        end
        frame.resolved = RESOLVED_ADMIT;
        frame.sequence_number = sequence_after(seq_pos);
        last_sequence[l] = frame.sequence_number;
      end

      wire_image(frame.data, frame.sequence_number, image);
      if (image.size() != w.data.size())
        error($sformatf("%s: link %0d tag %0d has %0d bytes on the wire, expected %0d", where, l, frame.tag,
                        w.data.size(), image.size()));
      else
        foreach (image[i])
          if (image[i] != w.data[i]) begin
            error($sformatf("%s: link %0d tag %0d byte %0d is %02h, expected %02h", where, l, frame.tag, i,
                            w.data[i], image[i]));
            break;
          end
      frame.seen[c] = 1;
      frame.start_ns[c] = w.start_ns;
      frame.end_ns[c] = w.end_ns;
      next_index[l][c] = frame.index + 1;
    endfunction

    // WINDOWS
    // Adds the windows of the schedule for one cycle that starts at cs_ns
    function void add_cycle(real cs_ns, real known_ns, real horizon_ns);
      egr_closed window;
      bit [31:0] first;
      bit [31:0] second;
      for (int w = 0; w < SCHEDULE_ENTRIES / 2; w++) begin
        first = schedule[2 * w];
        second = schedule[2 * w + 1];
        for (int c = 0; c < 2; c++)
          if (first[24 + c]) begin
            window = new();
            window.channel = c;
            window.from_ns = cs_ns + real'(first[23:0]) * tick_ns;
            window.to_ns = cs_ns + real'(second[23:0]) * tick_ns;
            window.known_ns = known_ns;
            window.guard_ns = known_ns;
            window.horizon_ns = horizon_ns;
            window.cycle_ns = cs_ns;
            window.entry = w;
            window.both = first[24] && first[25];
            window.shuffle = first[26];
            window.cut = 0;
            window.withdrawn_ns = 1.0e30;
            closed.push_back(window);
          end
        if (first[31])
          break;
      end
    endfunction

    // A cycle start ends the windows in progress and replaces the predicted ones
    function void new_cycle(real cs_ns, int predicted);
      real horizon;
      real held[2];
      int first;

      // A blocking window that holds a channel at the cycle start keeps it closed until the chip sees
      // that start, and the new cycle's windows apply from then on. A decision after the held window's
      // guard must therefore fit before the new windows as well. The window of a predicted cycle that
      // starts together with the cycle start counts, to a picosecond of rounding.
      held = '{1.0e30, 1.0e30};
      foreach (closed[i])
        if (!closed[i].shuffle && closed[i].from_ns <= cs_ns + 0.001 && closed[i].to_ns > cs_ns + tick_ns &&
            closed[i].guard_ns < held[closed[i].channel])
          held[closed[i].channel] = closed[i].guard_ns;

      windows_off(cs_ns);
      horizon = (cycle_length != 0) ? cs_ns + real'(predicted + 1) * real'(cycle_length) * tick_ns : 1.0e30;
      first = closed.size();
      if (control[0]) begin
        add_cycle(cs_ns, cs_ns, horizon);
        for (int k = 1; k <= predicted && cycle_length != 0; k++)
          add_cycle(cs_ns + real'(k) * real'(cycle_length) * tick_ns, cs_ns, horizon);
      end
      for (int i = first; i < closed.size(); i++)
        if (held[closed[i].channel] < closed[i].guard_ns)
          closed[i].guard_ns = held[closed[i].channel];
    endfunction

    function void windows_off(real now_ns);
      for (int i = closed.size() - 1; i >= 0; i--) begin
        if (closed[i].from_ns >= now_ns) begin
          closed[i].withdrawn_ns = now_ns;
          withdrawn.push_back(closed[i]);
          closed.delete(i);
        end else if (closed[i].to_ns > now_ns) begin
          closed[i].to_ns = now_ns;
          closed[i].cut = 1;
        end
      end
    endfunction

    // No frame starts on a closed channel, and one that starts before a blocking window ends before it.
    // A frame that starts just after a window's start may have been decided on either side of it, and
    // breaks one rule or the other unless it fits. Each frame is reported at its first window only.
    function void check_windows(egr_wire_frame w, bit whole);
      real gap_end;
      string name;
      name = w.channel ? "B" : "A";
      gap_end = w.end_ns - io_ns / 2.0 + GAP_CYCLES * io_ns;
      foreach (closed[i]) begin
        if (closed[i].channel != w.channel)
          continue;
        if (w.start_ns >= closed[i].from_ns + sync_ns + launch_ns && w.start_ns < closed[i].to_ns - tick_ns) begin
          error($sformatf("channel %s frame started at %0.1f ns inside a window from %0.1f to %0.1f ns", name,
                          w.start_ns, closed[i].from_ns, closed[i].to_ns));
          break;
        end
        if (whole && !closed[i].shuffle && w.start_ns < closed[i].to_ns - tick_ns && w.start_ns - launch_ns >
            closed[i].guard_ns + sync_ns && gap_end > closed[i].from_ns + sync_ns + tick_ns) begin
          error($sformatf("channel %s frame from %0.1f ns ends with its gap at %0.1f ns, after a window starts at %0.1f ns",
                          name, w.start_ns, gap_end, closed[i].from_ns));
          break;
        end
      end
    endfunction

    // WINDOW EDGES
    // A window end at which a frame surely waits for the channel, with the channel idle and every
    // waiting frame fitting before the next blocking window, must show tx_en within bound_ns. Edges where
    // some frame may just be turning eligible are left out, because the pins cannot order the two.
    function void check_window_edges(real bound_ns, real until_ns, int entries, output real worst_ns,
                                     output int judged);
      worst_ns = 0.0;
      judged = 0;
      for (int c = 0; c < 2; c++) begin
        egr_closed windows[$];
        egr_closed schedule[$];
        windows = closed.find(w) with (w.channel == c && w.to_ns > w.from_ns);
        windows.sort(w) with (w.from_ns);
        schedule = closed.find(w) with (w.channel == c);
        foreach (withdrawn[j])
          if (withdrawn[j].channel == c)
            schedule.push_back(withdrawn[j]);
        for (int i = 0; i < windows.size(); i++) begin
          egr_closed ending;
          real edge_ns;
          real room_ns;
          real latency;

          // overlapping windows
          ending = windows[i];
          while (i + 1 < windows.size() && windows[i + 1].from_ns <= ending.to_ns) begin
            i++;
            if (windows[i].to_ns > ending.to_ns)
              ending = windows[i];
          end
          edge_ns = ending.to_ns;
          if (ending.cut || edge_ns + bound_ns > until_ns)
            continue;

          // first blocking window after the edge, behind any shuffling ones
          room_ns = ending.horizon_ns;
          foreach (schedule[j])
            if (held_at(schedule[j], edge_ns) && !schedule[j].shuffle && schedule[j].from_ns > edge_ns &&
                schedule[j].from_ns < room_ns)
              room_ns = schedule[j].from_ns;

          if (!read_in_time(ending, edge_ns) || !edge_waits(c, edge_ns, bound_ns, room_ns, entries))
            continue;
          latency = first_start_after(c, edge_ns - tick_ns) - edge_ns;
          judged++;
          if (latency < -tick_ns)
            error($sformatf("channel %s: window end at %0.1f ns with a frame waiting, tx_en never rose", c ? "B" : "A",
                            edge_ns));
          else if (latency > bound_ns)
            error($sformatf("channel %s: window end at %0.1f ns with a frame waiting, tx_en rose %0.1f ns later, bound %0.1f ns",
                            c ? "B" : "A", edge_ns, latency, bound_ns));
          if (latency > worst_ns)
            worst_ns = latency;
        end
      end
    endfunction

    // The chip holds a window at an edge from the cycle start that brought it until the admission
    // allowance after the bench took it off, because a schedule write applies only once its packet
    // has reached the core.
    function bit held_at(egr_closed window, real edge_ns);
      return window.known_ns <= edge_ns && window.withdrawn_ns + ADMIT_LATENCY_NS > edge_ns;
    endfunction

    // SCHEDULE DENSITY
    // Windows of either channel that the chip holds at the edge, starting from from_ns and before
    // until_ns. A window of both channels counts once.
    function void held_windows(real edge_ns, real from_ns, real until_ns, ref egr_closed held[$]);
      held.delete();
      foreach (closed[j])
        if (closed[j].from_ns >= from_ns && closed[j].from_ns < until_ns && held_at(closed[j], edge_ns) &&
            !(closed[j].channel == 1 && closed[j].both))
          held.push_back(closed[j]);
      foreach (withdrawn[j])
        if (withdrawn[j].from_ns >= from_ns && withdrawn[j].from_ns < until_ns && held_at(withdrawn[j], edge_ns) &&
            !(withdrawn[j].channel == 1 && withdrawn[j].both))
          held.push_back(withdrawn[j]);
    endfunction

    // Schedule order across cycles
    function bit comes_before(egr_closed first, egr_closed second);
      if (first.from_ns != second.from_ns)
        return first.from_ns < second.from_ns;
      if (first.cycle_ns != second.cycle_ns)
        return first.cycle_ns < second.cycle_ns;
      return first.entry < second.entry;
    endfunction

    function bit same_window(egr_closed first, egr_closed second);
      return first.cycle_ns == second.cycle_ns && first.entry == second.entry;
    endfunction

    // Density that the edge bound needs (Interface, Window edge at the pins). Where the ending window is
    // the channel's first of its cycle, the cycle start counts from one tick after the chip has seen it.
    // Where the channel has no blocking window left in the cycle, the count runs to the cycle's last
    // window.
    function bit read_in_time(egr_closed ending, real edge_ns);
      egr_closed held[$];
      egr_closed previous;
      egr_closed blocking;
      real since_ns;
      real core_ns;
      int count;
      int early;
      int during;
      core_ns = tick_ns / TICK_CYCLES;
      held_windows(edge_ns, ending.known_ns, ending.horizon_ns, held);

      // channel's window before the ending one
      since_ns = ending.known_ns + sync_ns + tick_ns;
      previous = null;
      foreach (held[j])
        if ((held[j].channel == ending.channel || held[j].both) && !same_window(held[j], ending) &&
            held[j].from_ns <= ending.from_ns && held[j].from_ns > since_ns && comes_before(held[j], ending)) begin
          since_ns = held[j].from_ns;
          previous = held[j];
        end

      // blocking window
      blocking = null;
      foreach (held[j])
        if ((held[j].channel == ending.channel || held[j].both) && !held[j].shuffle &&
            held[j].from_ns > edge_ns && (blocking == null || comes_before(held[j], blocking)))
          blocking = held[j];
      if (blocking != null && blocking.cycle_ns != ending.cycle_ns)
        return 0;

      // windows after the one before, up to the blocking one
      count = 0;
      early = 0;
      during = 0;
      foreach (held[j]) begin
        if (previous != null && !comes_before(previous, held[j]))
          continue;
        if (previous == null && held[j].from_ns < ending.known_ns)
          continue;
        if (blocking != null && comes_before(blocking, held[j]))
          continue;
        if (blocking == null && held[j].cycle_ns > ending.cycle_ns)
          continue;
        count++;
        if (comes_before(held[j], ending))
          early++;
        else if (!same_window(held[j], ending) && held[j].from_ns < ending.to_ns)
          during++;
      end
      return edge_ns - since_ns >= 5.0 * real'(count + early + 3) * core_ns - 0.001 &&
             ending.to_ns - ending.from_ns >= 5.0 * real'(during + 1) * core_ns - 0.001;
    endfunction

    // Density check for a window of channel c that ends at edge_ns
    function bit read_in_time_at(int c, real edge_ns);
      foreach (closed[j])
        if (closed[j].channel == c && closed[j].to_ns > edge_ns - 0.01 && closed[j].to_ns < edge_ns + 0.01)
          return read_in_time(closed[j], edge_ns);
      return 0;
    endfunction

    function real first_start_after(int c, real since_ns);
      real first;
      first = -1.0e30;
      foreach (by_tag[tag])
        if (by_tag[tag].seen[c] && by_tag[tag].start_ns[c] >= since_ns &&
            (first < 0 || by_tag[tag].start_ns[c] < first))
          first = by_tag[tag].start_ns[c];
      return first;
    endfunction

    // True when a frame surely waits for channel c at the edge and nothing else can decide its start
    function bit edge_waits(int c, real edge_ns, real bound_ns, real room_ns, int entries);
      real margin;
      int ready;
      int holding;
      int longest;
      margin = 2.0 * tick_ns;

      // channel idle, gap included
      foreach (by_tag[tag])
        if (by_tag[tag].seen[c] && by_tag[tag].start_ns[c] < edge_ns &&
            by_tag[tag].end_ns[c] + (GAP_CYCLES + 2) * io_ns + tick_ns > edge_ns)
          return 0;
      if (reset_between(edge_ns - 4.0 * ADMIT_LATENCY_NS, edge_ns + bound_ns) ||
          loaded_between(edge_ns - 4.0 * ADMIT_LATENCY_NS, edge_ns + bound_ns))
        return 0;

      // head frame of every link
      ready = 0;
      holding = 0;
      longest = 0;
      foreach (used[l]) begin
        egr_frame head;
        egr_frame previous;
        real sure;
        real earliest;
        head = null;
        previous = null;
        foreach (queue[l][i]) begin
          egr_frame frame;
          frame = queue[l][i];
          if (frame.epoch != epoch || !(frame.expectation == EXPECT_ADMIT || frame.resolved == RESOLVED_ADMIT))
            continue;
          if (frame.last_start() >= 0 && frame.last_start() < edge_ns) begin
            previous = frame;
            continue;
          end
          head = frame;
          break;
        end
        if (head == null)
          continue;
        if (head.taken_ns > edge_ns + bound_ns)
          continue;
        holding++;
        if (!head.channels[c] || (head.seen[c] && head.start_ns[c] < edge_ns))
          continue;
        sure = head.taken_ns + ADMIT_LATENCY_NS;
        earliest = head.taken_ns;
        if (previous != null) begin
          real release_ns;
          release_ns = previous.last_start();
          if (release_ns + ADMIT_LATENCY_NS > sure)
            sure = release_ns + ADMIT_LATENCY_NS;
          if (release_ns - LAUNCH_MIN_TICKS * tick_ns + (head.bag + 1) * tick_ns > sure)
            sure = release_ns - LAUNCH_MIN_TICKS * tick_ns + (head.bag + 1) * tick_ns;
          if (release_ns - launch_ns + (head.bag - 1) * tick_ns > earliest)
            earliest = release_ns - launch_ns + (head.bag - 1) * tick_ns;
        end
        if (sure <= edge_ns - margin) begin
          ready++;
          if (duration(head.data.size()) > longest)
            longest = duration(head.data.size());
        end else if (earliest < edge_ns + bound_ns) begin
          return 0;
        end
      end
      if (ready == 0 || holding > entries)
        return 0;

      // every waiting frame ends before the blocking window, with a tick of margin for the decision
      return edge_ns + real'(longest + WIRE_DELAY + 2) * tick_ns <= room_ns;
    endfunction

    // Wait of a link on each of its channels from the time its head frame became eligible
    function void check_wait(int link, real bound_ns);
      egr_frame previous;
      real ready;
      real worst;
      previous = null;
      worst = 0.0;
      foreach (queue[link][i]) begin
        egr_frame frame;
        frame = queue[link][i];
        if (frame.resolved != RESOLVED_ADMIT || frame.epoch != epoch)
          continue;
        ready = frame.taken_ns + ADMIT_LATENCY_NS;
        if (previous != null) begin
          if (previous.last_start() < 0)
            break;
          if (previous.last_start() + (frame.bag + 1) * tick_ns > ready)
            ready = previous.last_start() + (frame.bag + 1) * tick_ns;
        end
        for (int c = 0; c < 2; c++)
          if (frame.channels[c] && frame.seen[c]) begin
            if (frame.start_ns[c] - ready > worst)
              worst = frame.start_ns[c] - ready;
            if (frame.start_ns[c] - ready > bound_ns)
              error($sformatf("link %0d tag %0d waited %0.1f ns on channel %s, bound %0.1f ns", link, frame.tag,
                              frame.start_ns[c] - ready, c ? "B" : "A", bound_ns));
          end
        previous = frame;
      end
      $display("link %0d: longest wait %0.1f ns against a bound of %0.1f ns", link, worst, bound_ns);
    endfunction

    // END OF RUN
    // Every frame that had to be admitted has gone out, credit and BAG were kept
    function void final_check(bit drained);
      for (int l = 0; l < LINKS; l++) begin
        foreach (queue[l][i]) begin
          egr_frame frame;
          frame = queue[l][i];
          if (frame.epoch != epoch)
            continue;
          for (int c = 0; c < 2; c++)
            if (frame.channels[c] && i >= next_index[l][c] && !frame.cut[c] && drained) begin
              if (frame.expectation == EXPECT_ADMIT || frame.resolved == RESOLVED_ADMIT)
                error($sformatf("link %0d tag %0d (taken at %0.1f ns) never went out on channel %s", l,
                                frame.tag, frame.taken_ns, c ? "B" : "A"));
            end
          if (frame.resolved == RESOLVED_NONE && drained)
            frame.resolved = (frame.expectation == EXPECT_ADMIT) ? RESOLVED_ADMIT : RESOLVED_DROP;
        end
        if (credit_checks)
          check_credit(l);
        check_bag(l);
      end
    endfunction

    function void check_credit(int l);
      for (int i = 0; i < queue[l].size(); i++) begin
        egr_frame frame;
        int sure;
        int possible;
        frame = queue[l][i];
        if (frame.epoch != epoch || frame.drop_reason != DROP_NONE || frame.resolved == RESOLVED_NONE)
          continue;
        if (reset_between(frame.taken_ns - 4.0 * ADMIT_LATENCY_NS, frame.taken_ns + ADMIT_LATENCY_NS))
          continue;
        sure = 0;
        possible = 0;
        for (int j = 0; j < i; j++) begin
          egr_frame held;
          real last_start;
          real last_end;
          held = queue[l][j];
          if (held.epoch != frame.epoch || held.resolved != RESOLVED_ADMIT)
            continue;
          last_start = held.last_start();
          last_end = held.last_end();
          if (last_start < 0 || last_start - launch_ns > frame.taken_ns + ADMIT_LATENCY_NS)
            sure++;
          if (last_end < 0 || last_end > frame.taken_ns)
            possible++;
        end
        if (frame.resolved == RESOLVED_ADMIT && sure >= frame.credit)
          error($sformatf("link %0d tag %0d admitted with %0d frames held against a credit of %0d", l, frame.tag,
                          sure, frame.credit));
        if (frame.resolved == RESOLVED_DROP && frame.expectation != EXPECT_DROP && possible < frame.credit)
          error($sformatf("link %0d tag %0d (taken at %0.1f ns) dropped with at most %0d frames held against a credit of %0d",
                          l, frame.tag, frame.taken_ns, possible, frame.credit));
      end
    endfunction

    // A frame is granted no earlier than its link's previous release plus the BAG
    function void check_bag(int l);
      egr_frame previous;
      previous = null;
      foreach (queue[l][i]) begin
        egr_frame frame;
        real earliest;
        frame = queue[l][i];
        if (frame.resolved != RESOLVED_ADMIT || frame.epoch != epoch)
          continue;
        if (previous != null) begin
          if (previous.last_start() >= 0 && frame.first_start() >= 0 && frame.bag == previous.bag
              && !reset_between(previous.taken_ns, frame.first_start())
              && !loaded_between(previous.last_start() - launch_ns, frame.first_start())) begin
            earliest = previous.last_start() + (frame.bag - 1) * tick_ns - spread_ns;
            if (frame.first_start() < earliest)
              error($sformatf("link %0d tag %0d started %0.1f ns after the previous frame, BAG %0d ticks", l,
                              frame.tag, frame.first_start() - previous.last_start(), frame.bag));
          end
        end
        previous = frame;
      end
    endfunction

    function bit loaded_between(real from_ns, real to_ns);
      foreach (time_loads[i])
        if (time_loads[i] >= from_ns - ADMIT_LATENCY_NS && time_loads[i] <= to_ns)
          return 1;
      return 0;
    endfunction

    // Frames of a link that must still go out on some channel
    function int waiting(int l);
      int count;
      while (open_from[l] < queue[l].size() && finished(queue[l][open_from[l]]))
        open_from[l]++;
      count = 0;
      for (int i = open_from[l]; i < queue[l].size(); i++)
        if ((queue[l][i].expectation == EXPECT_ADMIT || queue[l][i].resolved == RESOLVED_ADMIT) &&
            !finished(queue[l][i]))
          count++;
      return count;
    endfunction

    function bit finished(egr_frame frame);
      return frame.epoch != epoch || frame.expectation == EXPECT_DROP || frame.resolved == RESOLVED_DROP ||
             frame.sent_everywhere();
    endfunction

    function int waiting_all();
      int count;
      count = 0;
      foreach (used[l])
        count += waiting(l);
      return count;
    endfunction
  endclass

endpackage
