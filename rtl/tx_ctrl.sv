// Transmit control: reads a granted frame from the buffer into the transmit FIFO.

module tx_ctrl (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  output logic busy,

  // grant from the array
  input  logic grant_valid,
  input  logic [8:0] grant_head,
  input  logic [10:0] grant_length,
  input  logic [7:0] grant_sequence,
  input  logic grant_dual,
  output logic channel_free,

  // buffer reads
  output logic rd_valid,
  input  logic rd_ready,
  output logic [8:0] rd_page,
  output logic [2:0] rd_word,
  input  logic rd_data_valid,
  input  logic [63:0] rd_data,

  // page walk
  output logic walk_valid,
  input  logic walk_ready,
  output logic [8:0] walk_page,
  input  logic walk_done,
  input  logic [8:0] walk_next,

  // completion
  output logic done_valid,
  input  logic done_ready,
  output logic [8:0] done_first,
  output logic [8:0] done_last,
  output logic [4:0] done_pages,
  output logic done_dual,

  // transmit FIFO write side
  output logic fifo_valid,
  input  logic fifo_ready,
  output logic [76:0] fifo_data,
  input  logic fifo_flush,
  input  logic [2:0] fifo_level,

  // serializer state, io_clk domain
  input  logic rmii_idle
);

  // FRAME STATE
  logic active_q;
  logic cut_q;
  logic done_valid_q;
  logic [8:0] first_q;
  logic [8:0] page_q;
  logic page_known_q;
  logic [8:0] next_page_q;
  logic next_known_q;
  logic walk_pending_q;
  logic [4:0] walks_left_q;
  logic [4:0] pages_q;
  logic [2:0] word_q;
  logic [7:0] words_left_q;
  logic [7:0] returns_left_q;
  logic first_return_q;
  logic [2:0] in_flight_q;
  logic room_q;
  logic [7:0] sequence_q;
  logic [2:0] last_bytes_q;
  logic dual_q;
  logic [8:0] done_last_q;

  logic [7:0] grant_words;
  logic [4:0] grant_pages;
  logic fetch;
  logic request;
  logic take;
  logic last_of_page;
  logic advance;
  logic walk_take;
  logic finished;
  logic stopped;
  logic walk_sent;
  logic leave_page;

  assign grant_words = grant_length[10:3] + 8'(grant_length[2:0] != 3'd0);
  assign grant_pages = grant_length[10:6] + 5'(grant_length[5:0] != 6'd0);
  assign stopped = cut_q || fifo_flush;

  // READ REQUESTS
  // Word 7 waits until the walk to the next page has been sent.
  assign walk_sent = walk_pending_q || next_known_q || walks_left_q == 5'd0;
  assign fetch = active_q && !stopped && room_q && page_known_q && words_left_q != 8'd0
              && (!last_of_page || walk_sent);

  // Word 0 of the head page is requested in the grant cycle itself. A
  // request is taken into the request register when it is empty or being
  // taken by the buffer, and the buffer sees only that register.
  logic request_valid_q;
  logic [8:0] request_page_q;
  logic [2:0] request_word_q;

  assign request = grant_valid || fetch;
  assign take = request && (!request_valid_q || rd_ready);
  assign last_of_page = word_q == 3'd7;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_page_q <= '0;
      request_word_q <= '0;
    end else if (take) begin
      request_valid_q <= 1'b1;
      request_page_q <= grant_valid ? grant_head : page_q;
      request_word_q <= grant_valid ? 3'd0 : word_q;
    end else if (rd_ready) begin
      request_valid_q <= 1'b0;
    end
  end

  assign rd_valid = request_valid_q;
  assign rd_page = request_page_q;
  assign rd_word = request_word_q;

  // The FIFO is never asked to hold more than its depth: a read is sent
  // only while the words in flight and those queued leave room, counted one
  // cycle late so that the level does not reach the request path. A word
  // counts as in flight from the request register on.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= 4'(fifo_level) + 4'(in_flight_q) + 4'(request) < 4'd4;
    end
  end

  // PAGE WALK
  assign walk_valid = active_q && walks_left_q != 5'd0 && !walk_pending_q && !next_known_q
                   && page_known_q;
  assign walk_page = page_q;
  assign walk_take = walk_valid && walk_ready;

  // A page change happens after word 7 of a page is taken, or at once for
  // every walked page once the frame is cut.
  assign leave_page = take && !grant_valid && last_of_page && words_left_q != 8'd1;
  assign advance = active_q && next_known_q && (leave_page || stopped);

  assign finished = active_q && (words_left_q == 8'd0 || stopped) && in_flight_q == 3'd0
                 && walks_left_q == 5'd0 && !walk_pending_q && !next_known_q && page_known_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      cut_q <= 1'b0;
      done_valid_q <= 1'b0;
      first_q <= '0;
      page_q <= '0;
      page_known_q <= 1'b0;
      next_page_q <= '0;
      next_known_q <= 1'b0;
      walk_pending_q <= 1'b0;
      walks_left_q <= '0;
      pages_q <= '0;
      word_q <= '0;
      words_left_q <= '0;
      sequence_q <= '0;
      last_bytes_q <= '0;
      dual_q <= 1'b0;
      done_last_q <= '0;
    end else if (grant_valid) begin
      active_q <= 1'b1;
      cut_q <= fifo_flush;
      first_q <= grant_head;
      page_q <= grant_head;
      page_known_q <= 1'b1;
      next_known_q <= 1'b0;
      walk_pending_q <= 1'b0;
      walks_left_q <= grant_pages - 5'd1;
      pages_q <= grant_pages;
      word_q <= take ? 3'd1 : 3'd0;
      words_left_q <= grant_words - 8'(take);
      sequence_q <= grant_sequence;
      last_bytes_q <= grant_length[2:0];
      dual_q <= grant_dual;
    end else begin
      if (fifo_flush && active_q)
        cut_q <= 1'b1;

      if (take) begin
        word_q <= word_q + 3'd1;
        words_left_q <= words_left_q - 8'd1;
      end

      if (walk_take) begin
        walk_pending_q <= 1'b1;
        walks_left_q <= walks_left_q - 5'd1;
      end

      // Only one walk is outstanding, and its answer either becomes the
      // current page or waits as the next one.
      if (walk_done) begin
        walk_pending_q <= 1'b0;
        if (leave_page || !page_known_q) begin
          page_q <= walk_next;
          page_known_q <= 1'b1;
        end else begin
          next_page_q <= walk_next;
          next_known_q <= 1'b1;
        end
      end else if (advance) begin
        page_q <= next_page_q;
        next_known_q <= 1'b0;
      end else if (leave_page) begin
        page_known_q <= 1'b0;
      end

      if (finished) begin
        active_q <= 1'b0;
        done_valid_q <= 1'b1;
        done_last_q <= page_q;
      end else if (done_ready) begin
        done_valid_q <= 1'b0;
      end
    end
  end

  // RETURNING WORDS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight_q <= '0;
      returns_left_q <= '0;
      first_return_q <= 1'b0;
    end else begin
      in_flight_q <= in_flight_q + 3'(take) - 3'(rd_data_valid);
      if (grant_valid) begin
        returns_left_q <= grant_words;
        first_return_q <= 1'b1;
      end else if (rd_data_valid) begin
        returns_left_q <= returns_left_q - 8'd1;
        first_return_q <= 1'b0;
      end
    end
  end

  logic last_return;

  assign last_return = returns_left_q == 8'd1;
  assign fifo_valid = rd_data_valid && !stopped;
  assign fifo_data = {sequence_q, last_return ? last_bytes_q : 3'd0, last_return, first_return_q,
                      rd_data};

  // COMPLETION

  assign done_valid = done_valid_q;
  assign done_first = first_q;
  assign done_last = done_last_q;
  assign done_pages = pages_q;
  assign done_dual = dual_q;

  // CHANNEL STATE
  logic rmii_idle_sync;

  sync_cell u_rmii_idle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rmii_idle),
    .q(rmii_idle_sync)
  );

  // Registered, so the array sees a flop. The grant itself makes the
  // channel busy, so channel_free stays high in the grant cycle and falls
  // on the next edge. Only an io reset seen in the decision cycle takes it
  // low earlier, and that reset cuts the granted frame.
  logic channel_free_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_free_q <= 1'b0;
    end else begin
      channel_free_q <= !active_q && !done_valid_q && fifo_level == 3'd0 && !fifo_flush
                     && rmii_idle_sync && !grant_valid;
    end
  end

  assign channel_free = channel_free_q;

  free_through_grant: assert property (
    @(posedge clk) disable iff (!rst_n)
    !grant_valid || channel_free_q || $past(fifo_flush) || !$past(rmii_idle_sync));

  assign busy = active_q || done_valid_q;

  // WINDOW EDGE BOUND
  // From the decision to the FIFO write takes at most seven cycles, unless
  // an io reset cuts the frame: six, and seven when the other channel holds
  // bank 0 at another row.
  logic fifo_write;

  assign fifo_write = fifo_valid && fifo_ready;

  first_word_within_seven: assert property (
    @(posedge clk) disable iff (!rst_n || stopped)
    !$past(grant_valid, 6) || fifo_write || $past(fifo_write, 1) || $past(fifo_write, 2)
    || $past(fifo_write, 3) || $past(fifo_write, 4) || $past(fifo_write, 5));

endmodule
