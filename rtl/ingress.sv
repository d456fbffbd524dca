// Host packet parser that fills buffer pages and hands frames to the policer.

module ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic group_enable,
  output logic busy,

  // host FIFO
  input  logic fifo_valid,
  output logic fifo_ready,
  input  logic [68:0] fifo_data,
  input  logic fifo_flush,

  // frame buffer writes
  output logic wr_valid,
  input  logic wr_ready,
  output logic [8:0] wr_page,
  output logic [2:0] wr_word,
  output logic [63:0] wr_data,

  // page allocation
  input  logic alloc_valid,
  output logic alloc_ready,
  input  logic [8:0] alloc_page,
  output logic alloc_first,
  input  logic alloc_empty,

  // open
  output logic open_valid,
  input  logic open_ready,
  output logic [8:0] open_link,
  input  logic open_done,
  input  logic [10:0] open_max_length,
  input  logic open_enable,

  // enqueue
  output logic enq_valid,
  input  logic enq_ready,
  output logic [8:0] enq_link,
  output logic [8:0] enq_first,
  output logic [8:0] enq_last,
  output logic [10:0] enq_length,
  output logic [15:0] enq_identifier,
  output logic enq_cut,

  // configuration commands
  output logic cmd_valid,
  input  logic cmd_ready,
  output logic [63:0] cmd_data
);

  localparam logic [8:0] CONFIG_LINK = 9'd511;
  localparam logic [7:0] FULL_WORDS = 8'd192;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    CONFIG,
    DISCARD
  } state_t;

  state_t state;
  state_t state_next;

  // INPUT REGISTER
  logic entry_valid;
  logic [68:0] entry;
  logic entry_sop;
  logic entry_eop;
  logic [2:0] entry_bytes;
  logic [63:0] entry_data;
  logic consume;

  assign entry_sop = entry[64];
  assign entry_eop = entry[65];
  assign entry_bytes = entry[68:66];
  assign entry_data = entry[63:0];

  // FRAME STATE
  logic [7:0] word_index;       // next data word of the frame
  logic [8:0] first_page;
  logic [8:0] page;
  logic [15:0] identifier;
  logic open_waiting;           // open taken, answer not yet back
  logic answered;
  logic link_enabled;
  logic [10:0] max_length;
  logic over_limit;
  logic closing;                // frame to drop after a flush

  // SECOND ENQUEUE
  logic held_valid;
  logic [8:0] held_link;
  logic [8:0] held_first;
  logic [8:0] held_last;
  logic [10:0] held_length;
  logic [15:0] held_identifier;
  logic held_cut;

  logic holds_pages;
  logic enq_free;
  logic enq_empty;
  logic open_free;
  logic closing_now;

  assign holds_pages = (state == DATA) && (word_index != 8'd0);
  assign enq_free = !enq_valid || !held_valid;
  assign enq_empty = !enq_valid && !held_valid;
  assign open_free = !open_valid && !open_waiting;
  assign closing_now = fifo_flush || closing;

  // ENTRY DECODE
  logic start_data;
  logic sop_ok;
  logic need_page;
  logic cut_now;
  logic write_ok;
  logic command_complete;
  logic page_request;
  logic emit_cut;
  logic emit_end;
  logic start_frame;
  logic [10:0] end_length;

  assign start_data = !entry_eop && (entry_data[8:0] != CONFIG_LINK);
  assign sop_ok = (!holds_pages || enq_free) && (!start_data || open_free);

  assign need_page = (word_index[2:0] == 3'd0);
  assign cut_now = over_limit
                || (word_index == FULL_WORDS)
                || (need_page && !alloc_valid && alloc_empty);
  assign write_ok = (!need_page || alloc_valid) && (!entry_eop || enq_free);
  assign command_complete = !entry_eop || (entry_bytes == 3'd0);

  assign page_request = entry_valid && !closing_now && !entry_sop && (state == DATA)
                     && need_page && !over_limit && (word_index != FULL_WORDS)
                     && wr_ready && (!entry_eop || enq_free);

  assign end_length = {word_index, 3'b000} + {7'd0, (entry_bytes == 3'd0), entry_bytes};

  always_comb begin
    consume = 1'b0;
    wr_valid = 1'b0;
    cmd_valid = 1'b0;
    emit_cut = 1'b0;
    emit_end = 1'b0;
    start_frame = 1'b0;
    state_next = state;

    if (closing_now) begin
      if (!holds_pages || enq_free) begin
        emit_cut = holds_pages;
        state_next = IDLE;
      end
    end else if (entry_valid && entry_sop) begin
      if (sop_ok) begin
        consume = 1'b1;
        emit_cut = holds_pages;
        start_frame = start_data;
        if (entry_eop)
          state_next = IDLE;
        else if (entry_data[8:0] == CONFIG_LINK)
          state_next = CONFIG;
        else
          state_next = DATA;
      end
    end else if (entry_valid) begin
      case (state)
        DATA: begin
          if (cut_now) begin
            if (!holds_pages || enq_free) begin
              consume = 1'b1;
              emit_cut = holds_pages;
              state_next = entry_eop ? IDLE : DISCARD;
            end
          end else begin
            wr_valid = write_ok;
            consume = write_ok && wr_ready;
            emit_end = consume && entry_eop;
            if (consume && entry_eop)
              state_next = IDLE;
          end
        end
        CONFIG: begin
          // The policer issues a link write ahead of any enqueue that waits, so a
          // command is held until every earlier enqueue has been taken.
          cmd_valid = command_complete && enq_empty;
          consume = !command_complete || (cmd_ready && enq_empty);
          if (consume && entry_eop)
            state_next = IDLE;
        end
        DISCARD: begin
          consume = 1'b1;
          if (entry_eop)
            state_next = IDLE;
        end
        default: begin
          consume = 1'b1;
        end
      endcase
    end
  end

  assign fifo_ready = group_enable && !closing_now && (!entry_valid || consume);
  assign alloc_ready = group_enable && page_request;
  assign alloc_first = (word_index == 8'd0);

  assign wr_page = need_page ? alloc_page : page;
  assign wr_word = word_index[2:0];
  assign wr_data = entry_data;
  assign cmd_data = entry_data;

  // A frame that waits for its next host word needs no clock: the word wakes
  // the group, and the registered enable gives one more edge after the last
  // word, which over_limit needs.
  assign busy = entry_valid || open_valid || open_waiting || enq_valid || held_valid || closing;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry <= '0;
    end else if (fifo_flush) begin
      entry_valid <= 1'b0;
    end else if (fifo_ready) begin
      entry_valid <= fifo_valid;
      if (fifo_valid)
        entry <= fifo_data;
    end
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      closing <= 1'b0;
      word_index <= '0;
      first_page <= '0;
      page <= '0;
      identifier <= '0;
    end else begin
      state <= state_next;
      closing <= closing_now && holds_pages && !enq_free;
      if (start_frame) begin
        word_index <= '0;
      end else if (wr_valid && consume) begin
        word_index <= word_index + 8'd1;
        page <= wr_page;
        if (word_index == 8'd0) begin
          first_page <= wr_page;
          identifier <= {entry_data[39:32], entry_data[47:40]};
        end
      end
    end
  end

  // OPEN AND ITS ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_link <= '0;
      open_waiting <= 1'b0;
      answered <= 1'b0;
      link_enabled <= 1'b0;
      max_length <= '0;
      over_limit <= 1'b0;
    end else begin
      if (start_frame) begin
        open_valid <= 1'b1;
        open_link <= entry_data[8:0];
      end else if (open_ready) begin
        open_valid <= 1'b0;
      end

      if (open_valid && open_ready)
        open_waiting <= 1'b1;
      else if (open_done)
        open_waiting <= 1'b0;

      if (start_frame) begin
        answered <= 1'b0;
      end else if (open_done && state == DATA) begin
        answered <= 1'b1;
        link_enabled <= open_enable;
        max_length <= open_max_length;
      end

      // Compared one cycle late, so a cut can come one word after the limit; the
      // policer's length check drops such a frame all the same.
      if (start_frame)
        over_limit <= 1'b0;
      else
        over_limit <= (state == DATA) && answered
                   && (!link_enabled || {word_index, 3'b000} >= max_length);
    end
  end

  // ENQUEUE
  // A second register takes the next frame's enqueue while the policer still
  // holds one back for its link, so an end word waits only when both are full.
  // The second moves up once the first is empty, a cycle after the take, so
  // the policer's enq_ready reaches only the valid flag.
  logic push;
  logic push_first;
  logic move;
  logic [8:0] push_first_page;
  logic [8:0] push_last_page;
  logic [15:0] push_identifier;

  assign push = emit_cut || emit_end;
  assign move = held_valid && !enq_valid;
  assign push_first = push && !enq_valid && !held_valid;
  assign push_first_page = (emit_end && word_index == 8'd0) ? wr_page : first_page;
  assign push_last_page = emit_end ? wr_page : page;
  assign push_identifier = (emit_end && word_index == 8'd0) ? {entry_data[39:32], entry_data[47:40]} : identifier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
      enq_link <= '0;
      enq_first <= '0;
      enq_last <= '0;
      enq_length <= '0;
      enq_identifier <= '0;
      enq_cut <= 1'b0;
    end else if (move) begin
      enq_valid <= 1'b1;
      enq_link <= held_link;
      enq_cut <= held_cut;
      enq_length <= held_length;
      enq_first <= held_first;
      enq_identifier <= held_identifier;
      enq_last <= held_last;
    end else if (push_first) begin
      enq_valid <= 1'b1;
      enq_link <= open_link;
      enq_cut <= emit_cut;
      enq_length <= end_length;
      enq_first <= push_first_page;
      enq_identifier <= push_identifier;
      enq_last <= push_last_page;
    end else if (enq_ready) begin
      enq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_link <= '0;
      held_first <= '0;
      held_last <= '0;
      held_length <= '0;
      held_identifier <= '0;
      held_cut <= 1'b0;
    end else if (push && !push_first) begin
      held_valid <= 1'b1;
      held_link <= open_link;
      held_cut <= emit_cut;
      held_length <= end_length;
      held_first <= push_first_page;
      held_identifier <= push_identifier;
      held_last <= push_last_page;
    end else if (move) begin
      held_valid <= 1'b0;
    end
  end

endmodule
