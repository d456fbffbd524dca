// Next window and closed state of one channel, read from the schedule.

module tt_window_track #(
  parameter int CHANNEL = 0              // 0 for A, 1 for B
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic cycle_restart,
  input  logic rescan,                   // the schedule was written during this cycle
  input  logic cycle_advance,
  input  logic base_write,               // time_next or cycle_length changes at the next edge
  input  logic [23:0] cycle_length,
  input  logic [23:0] relative_time,     // ticks from the cycle start to the next tick
  input  logic [23:0] time_next,         // time_now + 1
  input  logic time_tick,
  output logic request_valid,
  output logic [7:0] request_address,
  input  logic read_valid,
  input  logic [7:0] read_address,
  input  logic [27:0] read_word,         // {last, shuffle, closes B, closes A, time}
  output logic window_closed,
  output logic [23:0] window_next_start,
  output logic window_next_valid
);

  typedef enum logic [2:0] {
    TRACK_OFF,
    TRACK_FETCH_START,
    TRACK_FETCH_END,
    TRACK_SETTLE,
    TRACK_HOLD,
    TRACK_DONE
  } track_state_t;

  track_state_t state;
  track_state_t state_next;
  logic ahead;                           // the pointer is in the predicted next cycle
  logic ahead_next;
  logic [6:0] window;
  logic [6:0] window_next;
  logic [23:0] start_offset;
  logic [23:0] start_offset_next;
  logic [23:0] end_offset;
  logic [23:0] end_offset_next;
  logic shuffle;
  logic shuffle_next;
  logic last;
  logic last_next;
  logic in_window;                       // closed at the next tick
  logic in_window_next;
  logic [23:0] open_at;                  // end of the union of started windows
  logic [23:0] open_at_next;
  logic closed_now;                      // closed at the current tick
  logic closed_now_next;
  logic blocking;                        // a timely-block window starts at the next tick
  logic blocking_next;

  // The block pair holds the next window that closes the channel and does
  // not shuffle, at or after the held one, and the later pair the one after
  // it. The read ahead fills them in turn. It is done once it has passed the
  // end of the predicted cycle, or of this one while cycle_length is 0, and
  // a pair still empty then has no such window.
  logic block_found;
  logic block_found_next;
  logic [23:0] block_offset;
  logic [23:0] block_offset_next;
  logic block_ahead;
  logic block_ahead_next;
  logic later_found;
  logic later_found_next;
  logic [23:0] later_offset;
  logic [23:0] later_offset_next;
  logic later_load;
  logic later_ahead;
  logic later_ahead_next;
  logic looking;                         // the read ahead has windows left to read
  logic looking_next;
  logic look_done;
  logic look_done_next;
  logic [6:0] look_window;
  logic [6:0] look_window_next;
  logic look_ahead;
  logic look_ahead_next;

  // READ REQUEST
  logic fetching;
  logic held_waits;
  logic look_request;
  logic hit;
  logic [23:0] word_time;
  logic word_closes;
  logic word_shuffle;
  logic word_last;
  logic look_last;

  assign fetching = (state == TRACK_FETCH_START) || (state == TRACK_FETCH_END);
  assign held_waits = (state == TRACK_SETTLE) || (state == TRACK_HOLD);
  assign look_request = looking && !later_found && held_waits;
  assign request_valid = enable && (fetching || look_request);
  assign request_address = fetching ? {window, state == TRACK_FETCH_END} : {look_window, 1'b0};
  assign hit = request_valid && read_valid && (read_address == request_address);
  assign word_time = read_word[23:0];
  assign word_closes = read_word[24 + CHANNEL];
  assign word_shuffle = read_word[26];
  assign word_last = read_word[27] || (window == 7'd127);
  assign look_last = read_word[27] || (look_window == 7'd127);

  // WINDOW START AND END
  logic due;
  logic early;
  logic look_resume;

  // A read ahead that ended with the predicted cycle goes on into the new
  // predicted cycle once that one becomes current, because the windows past
  // the blocking one are still unread there.
  assign look_resume = look_done && block_found && (cycle_length != 24'd0);

  assign due = !ahead && (start_offset <= relative_time);
  assign early = (start_offset < relative_time);

  always_comb begin
    state_next = state;
    ahead_next = ahead;
    window_next = window;
    start_offset_next = start_offset;
    end_offset_next = end_offset;
    shuffle_next = shuffle;
    last_next = last;
    in_window_next = in_window;
    open_at_next = open_at;
    closed_now_next = closed_now;
    blocking_next = blocking;
    block_found_next = block_found;
    block_offset_next = block_offset;
    block_ahead_next = block_ahead;
    later_found_next = later_found;
    later_offset_next = later_offset;
    later_load = 1'b0;
    later_ahead_next = later_ahead;
    looking_next = looking;
    look_done_next = look_done;
    look_window_next = look_window;
    look_ahead_next = look_ahead;

    if (!enable) begin
      state_next = TRACK_OFF;
      ahead_next = 1'b0;
      in_window_next = 1'b0;
      closed_now_next = 1'b0;
      blocking_next = 1'b0;
      block_found_next = 1'b0;
      later_found_next = 1'b0;
      looking_next = 1'b0;
      look_done_next = 1'b0;
    end else if (cycle_restart) begin
      // A cycle start ends any window. A pointer already in the predicted
      // cycle keeps its place unless the schedule has been written since;
      // any other starts again at window 0.
      in_window_next = 1'b0;
      closed_now_next = 1'b0;
      blocking_next = 1'b0;
      ahead_next = 1'b0;
      block_ahead_next = 1'b0;
      later_ahead_next = 1'b0;
      look_ahead_next = 1'b0;
      if (state == TRACK_OFF || !ahead || rescan) begin
        window_next = '0;
        start_offset_next = '0;
        state_next = TRACK_FETCH_START;
        block_found_next = 1'b0;
        later_found_next = 1'b0;
        looking_next = 1'b0;
        look_done_next = 1'b0;
      end else if (state == TRACK_DONE && cycle_length != 24'd0) begin
        window_next = '0;
        start_offset_next = '0;
        ahead_next = 1'b1;
        state_next = TRACK_FETCH_START;
        block_found_next = 1'b0;
        later_found_next = 1'b0;
        looking_next = 1'b0;
        look_done_next = 1'b0;
      end else if (look_resume) begin
        looking_next = 1'b1;
        look_done_next = 1'b0;
        look_window_next = '0;
        look_ahead_next = 1'b1;
      end
    end else begin
      if (cycle_advance && state != TRACK_OFF) begin
        if (open_at > cycle_length)
          open_at_next = open_at - cycle_length;
        else
          open_at_next = '0;
        block_ahead_next = 1'b0;
        later_ahead_next = 1'b0;
        look_ahead_next = 1'b0;
        if (!ahead || state == TRACK_DONE) begin
          window_next = '0;
          start_offset_next = '0;
          state_next = TRACK_FETCH_START;
          block_found_next = 1'b0;
          later_found_next = 1'b0;
          looking_next = 1'b0;
          look_done_next = 1'b0;
        end else begin
          ahead_next = 1'b0;
          if (look_resume) begin
            looking_next = 1'b1;
            look_done_next = 1'b0;
            look_window_next = '0;
            look_ahead_next = 1'b1;
          end
        end
      end else begin
        case (state)
          TRACK_FETCH_START: begin
            // Every start read is kept as the walk position. The schedule is
            // in order of start, so no window of the channel that is still
            // unread starts before it.
            if (hit) begin
              start_offset_next = word_time;
              if (word_closes) begin
                shuffle_next = word_shuffle;
                last_next = word_last;
                state_next = TRACK_FETCH_END;
              end else if (word_last) begin
                window_next = '0;
                if (!ahead && cycle_length != 24'd0) begin
                  ahead_next = 1'b1;
                end else begin
                  state_next = TRACK_DONE;
                end
              end else begin
                window_next = window + 7'd1;
              end
            end
          end
          TRACK_FETCH_END: begin
            if (hit) begin
              end_offset_next = word_time;
              state_next = TRACK_SETTLE;
              if (!shuffle && !block_found) begin
                block_found_next = 1'b1;
                block_offset_next = start_offset;
                block_ahead_next = ahead;
                later_found_next = 1'b0;
              end

              // The read ahead starts again behind a new held window, so it
              // never trails the held pointer across a cycle boundary.
              if (!block_found && (!shuffle || !look_done)) begin
                looking_next = 1'b1;
                look_done_next = 1'b0;
                look_ahead_next = ahead;
                look_window_next = window + 7'd1;
                if (last) begin
                  look_window_next = '0;
                  if (ahead || cycle_length == 24'd0) begin
                    looking_next = 1'b0;
                    look_done_next = 1'b1;
                  end else begin
                    look_ahead_next = 1'b1;
                  end
                end
              end
            end
          end
          TRACK_SETTLE, TRACK_HOLD: begin
            state_next = TRACK_HOLD;

            // READ AHEAD FOR THE BLOCKING WINDOWS
            if (hit) begin
              look_window_next = look_window + 7'd1;
              if (word_closes && !word_shuffle) begin
                if (!block_found) begin
                  block_found_next = 1'b1;
                  block_offset_next = word_time;
                  block_ahead_next = look_ahead;
                end else begin
                  later_found_next = 1'b1;
                  later_offset_next = word_time;
                  later_load = 1'b1;
                  later_ahead_next = look_ahead;
                end
              end
              if (look_last) begin
                look_window_next = '0;
                if (look_ahead || cycle_length == 24'd0) begin
                  looking_next = 1'b0;
                  look_done_next = 1'b1;
                end else begin
                  look_ahead_next = 1'b1;
                end
              end
            end

            if (due) begin
              // A blocking held window is the block pair, so the later pair
              // moves up as it starts. The read ahead then goes on from
              // where it stopped. A shuffling one leaves both pairs alone.
              if (!shuffle) begin
                block_found_next = later_found_next;
                block_offset_next = later_offset_next;
                block_ahead_next = later_ahead_next;
                later_found_next = 1'b0;
              end
              in_window_next = 1'b1;
              if (!in_window || end_offset > open_at)
                open_at_next = end_offset;
              // A window that starts at the next tick leaves no room for a
              // frame in this one, unless it shuffles.
              if (early)
                closed_now_next = 1'b1;
              else if (!shuffle)
                blocking_next = 1'b1;
              if (last) begin
                window_next = '0;
                if (!ahead && cycle_length != 24'd0) begin
                  ahead_next = 1'b1;
                  state_next = TRACK_FETCH_START;
                end else begin
                  state_next = TRACK_DONE;
                end
              end else begin
                window_next = window + 7'd1;
                state_next = TRACK_FETCH_START;
              end
            end
          end
          default: begin
          end
        endcase

        if (in_window && !((state == TRACK_SETTLE || state == TRACK_HOLD) && due)
            && open_at <= relative_time)
          in_window_next = 1'b0;
      end

      if (time_tick) begin
        closed_now_next = in_window_next;
        blocking_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TRACK_OFF;
      ahead <= 1'b0;
      window <= '0;
      start_offset <= '0;
      end_offset <= '0;
      shuffle <= 1'b0;
      last <= 1'b0;
      in_window <= 1'b0;
      open_at <= '0;
      closed_now <= 1'b0;
      blocking <= 1'b0;
      block_found <= 1'b0;
      block_offset <= '0;
      block_ahead <= 1'b0;
      later_found <= 1'b0;
      later_ahead <= 1'b0;
      looking <= 1'b0;
      look_done <= 1'b0;
      look_window <= '0;
      look_ahead <= 1'b0;
    end else begin
      state <= state_next;
      ahead <= ahead_next;
      window <= window_next;
      start_offset <= start_offset_next;
      end_offset <= end_offset_next;
      shuffle <= shuffle_next;
      last <= last_next;
      in_window <= in_window_next;
      open_at <= open_at_next;
      closed_now <= closed_now_next;
      blocking <= blocking_next;
      block_found <= block_found_next;
      block_offset <= block_offset_next;
      block_ahead <= block_ahead_next;
      later_found <= later_found_next;
      later_ahead <= later_ahead_next;
      looking <= looking_next;
      look_done <= look_done_next;
      look_window <= look_window_next;
      look_ahead <= look_ahead_next;
    end
  end

  // The later start loads only with a new blocking window. Written with its
  // own load, synthesis gives it a clock gate that stays shut between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      later_offset <= '0;
    else if (later_load)
      later_offset <= word_time;
  end

  // OUTPUTS
  // The start is rebuilt from the time and the cycle's tick count. A tick
  // moves both alike, and so does a predicted cycle start that takes the
  // guard out of the predicted cycle, so neither disturbs it. A cycle_start,
  // a load of the time base, a write of cycle_length and a new guard window
  // do move it. The sum takes two registered steps, and both halves are
  // taken in the same cycle, so the start is that of two cycles before. Each
  // step loads only when its value changes, because these registers are
  // always on and would otherwise take a clock edge in every cycle. While
  // the blocking window is still being read, the held window stands in for
  // it, so frames that end before the held window can start meanwhile.
  logic [23:0] guard_offset;
  logic guard_ahead;
  logic [23:0] cycle_base;                 // time of the guard's cycle start
  logic [23:0] cycle_base_next;
  logic [23:0] guard_offset_q;
  logic [23:0] start_sum;

  assign guard_offset = block_found ? block_offset : start_offset;
  assign guard_ahead = block_found ? block_ahead : ahead;
  assign cycle_base_next = time_next - relative_time + (guard_ahead ? cycle_length : 24'd0);
  assign start_sum = cycle_base + guard_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_base <= '0;
      guard_offset_q <= '0;
      window_next_start <= '0;
    end else begin
      if (cycle_base_next != cycle_base)
        cycle_base <= cycle_base_next;
      if (guard_offset != guard_offset_q)
        guard_offset_q <= guard_offset;
      if (start_sum != window_next_start)
        window_next_start <= start_sum;
    end
  end

  // GUARD CHANGES
  // The sum is stale in the cycle in which its first step loads and in the
  // cycle after. The offset step is seen from its own registers. The cycle
  // start is seen from the events of the edge before, registered, since its
  // own compare would put an adder in front of the start decision.
  logic base_event_q;                      // cycle_start, time load or cycle_length write
  logic advance_q;
  logic guard_ahead_q;
  logic base_moved;
  logic guard_moved;
  logic guard_stale;

  // A predicted cycle start takes a cycle off relative_time, which only a
  // guard that left the predicted cycle in the same edge makes up.
  assign base_moved = base_event_q
                   || (advance_q ? !(guard_ahead_q && !guard_ahead) : (guard_ahead != guard_ahead_q));
  assign guard_moved = base_moved || (guard_offset != guard_offset_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_event_q <= 1'b0;
      advance_q <= 1'b0;
      guard_ahead_q <= 1'b0;
      guard_stale <= 1'b0;
    end else begin
      base_event_q <= cycle_restart || base_write;
      advance_q <= cycle_advance && !cycle_restart;
      guard_ahead_q <= guard_ahead;
      guard_stale <= guard_moved;
    end
  end

  // A channel counts as closed while its next window may already have
  // started unseen, because a frame started then could run into it. A fetch
  // leaves the channel open once its walk has passed the next tick and the
  // blocking window is known, since the guard then does not depend on the
  // window being fetched. Without a blocking window the guard is not valid
  // in TRACK_SETTLE, before the read ahead begins, so the channel is closed
  // there too.
  logic walk_past;
  logic guard_known;
  logic guard_unknown;

  assign walk_past = !ahead && (start_offset > relative_time);
  assign guard_known = block_found && (fetching || state == TRACK_SETTLE || state == TRACK_HOLD);
  assign guard_unknown = !block_found && (state == TRACK_SETTLE);

  assign window_closed = (fetching && !(block_found && walk_past)) || guard_unknown || guard_moved || guard_stale
                      || blocking || (time_tick ? in_window : closed_now);
  assign window_next_valid = guard_known || ((state == TRACK_HOLD) && !look_done);

  // An open channel with a valid guard compares against the guard of this
  // cycle, never against one still being summed.
  // Lint takes disable iff for a synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  guard_current_when_open: assert property (
    @(posedge clk) disable iff (!rst_n)
    !enable || window_closed || !window_next_valid || (window_next_start == cycle_base_next + guard_offset));
  /* verilator lint_on SYNCASYNCNET */

endmodule
