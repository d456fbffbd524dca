// Self-test of the reference model and the bench's checkers, without the chip.
`timescale 1ns/1ps

module egr_model_tb;

  import egr_model::*;

  logic io_clk;
  logic tx_en;
  logic [1:0] txd;
  logic armed;
  egr_scoreboard board;
  egr_host_parser parser;
  int failures;
  int unsigned next_tag;

  egr_rmii_monitor #(.CHANNEL(0)) u_monitor (
    .io_clk(io_clk),
    .tx_en(tx_en),
    .txd(txd),
    .armed(armed)
  );

  initial begin
    io_clk = 1'b0;
    forever #10 io_clk = ~io_clk;
  end

  // DRIVER
  task automatic drive(const ref byte_queue_t image, input int dibits, input int gap);
    byte unsigned pairs[$];
    dibits_of(image, pairs);
    for (int i = 0; i < dibits && i < pairs.size(); i++) begin
      @(posedge io_clk);
      tx_en <= 1'b1;
      txd <= 2'(pairs[i]);
    end
    @(posedge io_clk);
    tx_en <= 1'b0;
    txd <= 2'd0;
    repeat (gap)
      @(posedge io_clk);
    @(negedge io_clk);
    while (u_monitor.received.size() > 0) begin
      egr_wire_frame w;
      w = u_monitor.received.pop_front();
      board.check_windows(w, board.image_whole(w));
      board.wire_frame(w);
    end
  endtask

  // Takes a data packet through the parser into the scoreboard
  function automatic egr_frame host(int link, int length, int expectation, ref byte_queue_t frame);
    host_beat_t beats[$];
    egr_host_packet packet;
    egr_frame record;
    next_tag++;
    make_frame(next_tag, 16'h1234 + link, length, frame);
    data_packet(link, frame, 32'hFFFF_FE00, beats);
    record = null;
    foreach (beats[i]) begin
      packet = parser.take(beats[i], $realtime);
      if (packet != null)
        record = board.host_packet(packet, expectation);
    end
    return record;
  endfunction

  task automatic expect_errors(string name, int errors_before, int count);
    if (board.errors - errors_before != count) begin
      failures++;
      $display("SELFTEST %s: %0d errors, expected %0d", name, board.errors - errors_before, count);
    end else
      $display("SELFTEST %s: ok", name);
  endtask

  function automatic void configure(int link, int credit);
    board.apply_command(command(OP_LINK_LOW, link, 32'(link_word(1'b1, credit, 3, 1'b1, 1'b0, 16'h1234 + link,
                                                                   LENGTH_MAX, 1))), 0.0);
    board.apply_command(command(OP_LINK_HIGH, link, 32'(link_word(1'b1, credit, 3, 1'b1, 1'b0, 16'h1234 + link,
                                                                    LENGTH_MAX, 1) >> 32)), 0.0);
  endfunction

  initial begin
    byte unsigned frame[$];
    byte unsigned image[$];
    byte unsigned check[$];
    egr_frame record;
    egr_frame first;
    host_beat_t beats[$];
    egr_host_packet packet;
    int errors_before;
    real cycle;
    tx_en = 1'b0;
    txd = 2'd0;
    armed = 1'b0;
    failures = 0;
    next_tag = 100;
    board = new(69.56, 20.0);
    parser = new();
    for (int link = 5; link < 24; link++)
      configure(link, (link == 6) ? 1 : 2);
    repeat (4)
      @(posedge io_clk);
    armed = 1'b1;

    // CRC and formulas
    check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc32(check, 0, 9) != 32'hCBF43926) begin
      failures++;
      $display("SELFTEST crc32 check value wrong: %08h", crc32(check, 0, 9));
    end
    if (duration(17) != 98 || duration(1513) != 1780 || wire_bytes(100) != 125 || page_count(1513) != 24) begin
      failures++;
      $display("SELFTEST duration formula wrong");
    end
    if (sequence_after(-1) != 0 || sequence_after(0) != 1 || sequence_after(255) != 1) begin
      failures++;
      $display("SELFTEST sequence rule wrong");
    end
    if (!time_after(10, TIME_MASK - 5) || time_after(TIME_MASK - 5, 10) || time_after(TIME_HALF + 1, 0)) begin
      failures++;
      $display("SELFTEST modulo time compare wrong");
    end

    // loop-back of whole frames
    errors_before = board.errors;
    first = host(5, 17, EXPECT_AUTO, frame);
    wire_image(frame, 0, image);
    drive(image, 4 * image.size(), 48);
    record = host(5, 300, EXPECT_AUTO, frame);
    wire_image(frame, 1, image);
    drive(image, 4 * image.size(), 48);
    expect_errors("loop-back", errors_before, 0);

    // a corrupted byte fails the FCS and counts as a broken frame
    errors_before = board.errors;
    record = host(7, 64, EXPECT_AUTO, frame);
    wire_image(frame, 0, image);
    image[30] = image[30] ^ 8'h10;
    drive(image, 4 * image.size(), 48);
    expect_errors("corrupted byte", errors_before, 1);

    // a wrong sequence number with a good FCS, which also fails the image compare
    errors_before = board.errors;
    record = host(8, 64, EXPECT_AUTO, frame);
    wire_image(frame, 7, image);
    drive(image, 4 * image.size(), 48);
    expect_errors("sequence number", errors_before, 2);

    // a short gap
    errors_before = board.errors;
    record = host(9, 64, EXPECT_AUTO, frame);
    wire_image(frame, 0, image);
    drive(image, 4 * image.size(), 10);
    record = host(9, 64, EXPECT_AUTO, frame);
    wire_image(frame, 1, image);
    drive(image, 4 * image.size(), 48);
    expect_errors("gap", errors_before, 1);

    // the same frame twice
    errors_before = board.errors;
    wire_image(frame, 1, image);
    drive(image, 4 * image.size(), 48);
    expect_errors("duplicate", errors_before, 1);

    // a frame that must be dropped appears
    errors_before = board.errors;
    record = host(10, 64, EXPECT_DROP, frame);
    wire_image(frame, 0, image);
    drive(image, 4 * image.size(), 48);
    expect_errors("dropped frame sent", errors_before, 1);

    // a frame the host never sent
    errors_before = board.errors;
    next_tag++;
    make_frame(next_tag, 16'h1239, 64, frame);
    wire_image(frame, 8, image);
    drive(image, 4 * image.size(), 48);
    expect_errors("unknown frame", errors_before, 1);

    // a cut frame without a reset, then with one, then one cut just after a valid FCS
    errors_before = board.errors;
    record = host(11, 200, EXPECT_AUTO, frame);
    wire_image(frame, 0, image);
    drive(image, 4 * 60 + 2, 48);
    expect_errors("cut without reset", errors_before, 1);
    errors_before = board.errors;
    board.reset_asserted(0, $realtime + 4 * 40 * 20.0);
    drive(image, 4 * 40, 48);
    expect_errors("cut by a reset", errors_before, 0);
    errors_before = board.errors;
    record = host(12, 200, EXPECT_AUTO, frame);
    wire_image(frame, 0, image);
    for (int i = 0; i < 3; i++)
      void'(image.pop_back());
    board.reset_asserted(0, $realtime + 4 * image.size() * 20.0 + 20.0);
    drive(image, 4 * image.size(), 48);
    expect_errors("cut inside the FCS", errors_before, 0);
    while (image.size() > 30)
      void'(image.pop_back());
    check = image;
    for (int i = 0; i < 8; i++)
      void'(check.pop_front());
    begin
      bit [31:0] fcs;
      fcs = crc32(check, 0, check.size());
      for (int i = 0; i < 4; i++)
        image.push_back(fcs[8*i +: 8]);
    end
    errors_before = board.errors;
    board.reset_asserted(0, $realtime + 4 * image.size() * 20.0 + 20.0);
    drive(image, 4 * image.size(), 48);
    expect_errors("cut frame ending in an FCS", errors_before, 2);

    // framing rules of the parser
    errors_before = parser.discarded;
    next_tag++;
    make_frame(next_tag, 16'h1234 + 5, 40, frame);
    data_packet(5, frame, 32'h0, beats);
    beats[beats.size() - 1].eop = 1'b0;
    push_word(beats, 32'h5, 1'b1, 1'b1, 2'd0);
    push_word(beats, 32'h5, 1'b0, 1'b1, 2'd0);
    push_word(beats, 32'h5, 1'b1, 1'b0, 2'd0);
    push_word(beats, 32'h5, 1'b0, 1'b1, 2'd0);
    foreach (beats[i]) begin
      packet = parser.take(beats[i], $realtime);
      if (packet != null) begin
        failures++;
        $display("SELFTEST parser let a broken packet through");
      end
    end
    if (parser.discarded - errors_before != 4) begin
      failures++;
      $display("SELFTEST parser discarded %0d packets and words, expected 4", parser.discarded - errors_before);
    end
    beats.delete();
    data_packet(5, frame, 32'h0, beats);
    beats[beats.size() - 1].bytes = 2'd3;
    foreach (beats[i])
      packet = parser.take(beats[i], $realtime);
    if (packet == null) begin
      failures++;
      $display("SELFTEST parser lost a whole packet");
    end else if (packet.frame.size() != 39 || packet.link != 5) begin
      failures++;
      $display("SELFTEST parser length from host_bytes wrong");
    end

    // link 6 with a credit of 1 admits a second frame before the first leaves
    #(20000);
    errors_before = board.errors;
    first = host(6, 64, EXPECT_AUTO, frame);
    record = host(6, 64, EXPECT_AUTO, image);
    #(10000);
    wire_image(frame, 0, check);
    drive(check, 4 * check.size(), 48);
    wire_image(image, 1, check);
    drive(check, 4 * check.size(), 48);
    board.check_credit(6);
    expect_errors("credit", errors_before, 1);

    // a frame admitted for sure that never leaves
    errors_before = board.errors;
    record = host(13, 64, EXPECT_ADMIT, frame);
    board.credit_checks = 0;
    board.final_check(1);
    expect_errors("frame never sent", errors_before, 1);

    // link 14 has a BAG of 1000 ticks and sends its second frame too early
    #(20000);
    board.apply_command(command(OP_LINK_LOW, 14, 32'(link_word(1'b1, 4, 3, 1'b1, 1'b0, 16'h1234 + 14,
                                                                 LENGTH_MAX, 1000))), 0.0);
    errors_before = board.errors;
    first = host(14, 64, EXPECT_AUTO, frame);
    record = host(14, 64, EXPECT_AUTO, image);
    wire_image(frame, 0, check);
    drive(check, 4 * check.size(), 48);
    wire_image(image, 1, check);
    drive(check, 4 * check.size(), 48);
    board.check_bag(14);
    expect_errors("BAG", errors_before, 1);

    // the same pair is late enough for a BAG of 20 ticks
    board.apply_command(command(OP_LINK_LOW, 15, 32'(link_word(1'b1, 4, 3, 1'b1, 1'b0, 16'h1234 + 15,
                                                                 LENGTH_MAX, 20))), 0.0);
    errors_before = board.errors;
    first = host(15, 64, EXPECT_AUTO, frame);
    record = host(15, 64, EXPECT_AUTO, image);
    wire_image(frame, 0, check);
    drive(check, 4 * check.size(), 48);
    wire_image(image, 1, check);
    drive(check, 4 * check.size(), 48);
    board.check_bag(15);
    board.check_wait(15, 20000.0);
    expect_errors("BAG kept", errors_before, 0);

    // link 15 sends 30 us after its frame became eligible
    errors_before = board.errors;
    record = host(15, 64, EXPECT_AUTO, frame);
    #(30000 + 3000);
    wire_image(frame, 2, check);
    drive(check, 4 * check.size(), 48);
    board.check_wait(15, 20000.0);
    expect_errors("wait bound", errors_before, 1);

    // a frame starts inside a window closing A, another runs into a blocking window
    board.schedule[0] = window_start_entry(100, 1'b1, 1'b0, 1'b0, 1'b0);
    board.schedule[1] = 32'd300;
    board.schedule[2] = window_start_entry(1000, 1'b1, 1'b0, 1'b0, 1'b1);
    board.schedule[3] = 32'd1100;
    board.control = 1;
    cycle = $realtime;
    board.new_cycle(cycle, 0);
    errors_before = board.errors;
    #(150 * 69.56);
    record = host(16, 64, EXPECT_AUTO, frame);
    wire_image(frame, 0, check);
    drive(check, 4 * check.size(), 48);
    #(cycle + 912 * 69.56 - $realtime);
    record = host(16, 64, EXPECT_AUTO, frame);
    wire_image(frame, 1, check);
    drive(check, 4 * check.size(), 48);
    expect_errors("windows", errors_before, 2);
    board.windows_off($realtime);

    // after an io reset one frame of a link may be missing, a second may not
    errors_before = board.errors;
    first = host(17, 64, EXPECT_AUTO, frame);
    record = host(17, 64, EXPECT_AUTO, image);
    #(5000);
    board.reset_asserted(0, $realtime);
    record = host(17, 64, EXPECT_AUTO, frame);
    wire_image(frame, 1, check);
    drive(check, 4 * check.size(), 48);
    expect_errors("frame lost to an io reset", errors_before, 0);
    errors_before = board.errors;
    first = host(17, 64, EXPECT_ADMIT, frame);
    record = host(17, 64, EXPECT_AUTO, image);
    wire_image(image, 3, check);
    #(10000);
    drive(check, 4 * check.size(), 48);
    expect_errors("two frames lost to an io reset", errors_before, 1);

    if (failures == 0)
      $display("SELFTEST PASS");
    else
      $display("SELFTEST FAIL");
    $finish;
  end

endmodule
