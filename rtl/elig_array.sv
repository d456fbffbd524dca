// Eligibility array: link heads, per-channel winners and start decisions.

module elig_array #(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic scan_clk,                   // free-running core clock
  input  logic rst_n,
  input  logic group_enable,
  output logic busy,

  // OFFER FROM THE QUEUE MANAGER
  input  logic offer_valid,
  output logic offer_ready,
  input  logic [8:0] offer_link,
  input  logic [8:0] offer_head,
  input  logic [10:0] offer_length,
  input  logic [11:0] offer_duration,
  input  logic [23:0] offer_eligible_time,
  input  logic offer_passed,
  input  logic [2:0] offer_priority,
  input  logic [1:0] offer_pending,        // {B, A}
  input  logic offer_dual,                 // frame goes on both channels
  input  logic [7:0] offer_sequence,
  output logic offer_done,
  output logic offer_accepted,

  // EVENTS TO THE POLICER
  output logic release_valid,
  output logic [8:0] release_link,
  output logic [23:0] release_time,
  output logic save_valid,
  output logic [8:0] save_link,
  output logic [1:0] save_pending,        // copies still to grant
  output logic save_dual,
  output logic save_eligible,

  // CHANNEL A
  input  logic channel_free_a,
  input  logic window_closed_a,
  input  logic [23:0] window_next_start_a,
  input  logic window_next_valid_a,
  output logic grant_valid_a,
  output logic [8:0] grant_link_a,
  output logic [8:0] grant_head_a,
  output logic [10:0] grant_length_a,
  output logic [7:0] grant_sequence_a,
  output logic grant_dual_a,

  // CHANNEL B
  input  logic channel_free_b,
  input  logic window_closed_b,
  input  logic [23:0] window_next_start_b,
  input  logic window_next_valid_b,
  output logic grant_valid_b,
  output logic [8:0] grant_link_b,
  output logic [8:0] grant_head_b,
  output logic [10:0] grant_length_b,
  output logic [7:0] grant_sequence_b,
  output logic grant_dual_b,

  // TIME BASE
  input  logic [23:0] time_now,
  input  logic [23:0] time_next,           // time_now + 1
  input  logic [23:0] time_end,            // time_now of the next cycle, for the end times only
  input  logic [10:0] time_end_carried,    // time_end[23:13] + 1
  input  logic time_tick
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int LEVELS = INDEX_WIDTH;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int WIRE_DELAY = 2;
  localparam int LANES = 8;                // comparators shared by the entries
  localparam int ROUNDS = (ENTRIES + LANES - 1) / LANES;

  function automatic int pair(input int upper, input int lower);
    return upper * ENTRIES - (upper * (upper + 1)) / 2 + (lower - upper - 1);
  endfunction

  function automatic int victim_stages();
    int count = 0;
    for (int l = 1; l <= LEVELS; l++)
      if ((l % 2 == 1) || (l == LEVELS))
        count++;
    return count;
  endfunction

  // Offer phases: 1 clamps the time, the next ROUNDS pick LANES entries
  // each and compare them with the offer one cycle later, and the victim
  // tree runs alongside so that its result is ready in the check phase. The
  // commit phase follows it.
  localparam int CHECK_PHASE = (ROUNDS > victim_stages() ? ROUNDS : victim_stages()) + 2;
  localparam int COMMIT_PHASE = CHECK_PHASE + 1;
  localparam int SNAPSHOT_PHASE = CHECK_PHASE - victim_stages();
  localparam int PHASE_WIDTH = $clog2(COMMIT_PHASE + 1);

  // Sign of a 24-bit modulo difference, high when a lies before b.
  function automatic logic lies_before(input logic [23:0] a, input logic [23:0] b);
    return 1'((a - b) >> 23);
  endfunction

  // A time is in the future when it lies 1 to 2^23-1 ticks ahead.
  function automatic logic is_future(input logic [23:0] time_value, input logic [23:0] reference);
    return !lies_before(time_value, reference) && (time_value != reference);
  endfunction

  // Age saturates once time_now is 2^23-1 or more ticks past the eligible
  // time, modulo 2^24. The age is the complement of the time's lead on
  // time_next, so the scan shares its subtractor with is_future.
  function automatic logic is_aged(input logic [23:0] time_value, input logic [23:0] next);
    logic [23:0] lead;
    lead = time_value - next;
    return !lead[23] || (lead[22:0] == '0);
  endfunction

  // ENTRY STORE
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][8:0] entry_link;
  logic [ENTRIES-1:0][8:0] entry_head;
  logic [ENTRIES-1:0][10:0] entry_length;
  logic [ENTRIES-1:0][11:0] entry_duration;
  logic [ENTRIES-1:0][23:0] entry_time;
  logic [ENTRIES-1:0] entry_eligible;
  logic [ENTRIES-1:0] entry_due;           // eligible from the coming tick
  logic [ENTRIES-1:0] entry_aged;          // age saturated, ranked by link among its priority
  logic [ENTRIES-1:0] entry_reorder;       // aged bit changed, order bits still to rewrite
  logic [ENTRIES-1:0][2:0] entry_priority;
  logic [ENTRIES-1:0][1:0] entry_pending;
  logic [ENTRIES-1:0][1:0] entry_granted;
  logic [ENTRIES-1:0] entry_dual;
  logic [ENTRIES-1:0][7:0] entry_sequence;
  logic [PAIRS-1:0] ranks_above;           // pair (i, j), i < j: entry i ranks above entry j

  // CHANNEL INPUTS AS VECTORS
  logic [1:0] channel_free;
  logic [1:0] window_closed;
  logic [1:0][23:0] window_next_start;
  logic [1:0] window_next_valid;
  logic [1:0] channel_open;
  logic [1:0] channel_open_q;              // channel_open of the cycle before

  assign channel_free = {channel_free_b, channel_free_a};
  assign window_closed = {window_closed_b, window_closed_a};
  assign window_next_start = {window_next_start_b, window_next_start_a};
  assign window_next_valid = {window_next_valid_b, window_next_valid_a};
  assign channel_open = channel_free & ~window_closed;

  // The replacement keys take the channels' state of the cycle before the
  // snapshot, because window_closed comes from the window trackers' compare
  // and would otherwise run on through the victim tree's first level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      channel_open_q <= '0;
    else
      channel_open_q <= channel_open;
  end

  // GRANT BOOKKEEPING
  // A grant is written into its entry in the grant cycle, from the grant
  // registers, so the start decision ends on flops. Until that edge every
  // reader of the entry state takes the grant in flight from the terms below.
  // The entry index is also registered one-hot, so the grant in flight
  // reaches each entry through a single gate.
  logic [1:0] grant_valid;
  logic [1:0][INDEX_WIDTH-1:0] grant_index;
  logic [1:0][ENTRIES-1:0] grant_slot;     // grant_index one-hot
  logic [ENTRIES-1:0][1:0] grant_hit;
  logic [ENTRIES-1:0][1:0] granted_next;
  logic [ENTRIES-1:0][1:0] remaining_next; // copies still to grant
  logic [ENTRIES-1:0] finished;
  logic [ENTRIES-1:0] valid_next;
  logic same_entry;
  logic [1:0] released;                    // release per channel, on A for a shared entry

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      grant_hit[i][0] = grant_valid[0] && grant_slot[0][i];
      grant_hit[i][1] = grant_valid[1] && grant_slot[1][i];
      granted_next[i] = entry_granted[i] | grant_hit[i];
      remaining_next[i] = entry_pending[i] & ~granted_next[i];
      finished[i] = (grant_hit[i] != 2'b00) && (remaining_next[i] == 2'b00);
      valid_next[i] = entry_valid[i] && !finished[i];
    end
  end

  // A granted entry is finished when its other channel needs no grant.
  assign same_entry = grant_valid[0] && grant_valid[1] && (grant_index[0] == grant_index[1]);
  assign released[0] = grant_valid[0] && (!entry_pending[grant_index[0]][1]
                                          || entry_granted[grant_index[0]][1] || same_entry);
  assign released[1] = grant_valid[1] && (!entry_pending[grant_index[1]][0]
                                          || entry_granted[grant_index[1]][0]) && !same_entry;

  // OFFER PIPELINE
  logic [PHASE_WIDTH-1:0] offer_phase;
  logic offer_take;
  logic commit;
  logic [8:0] offer_link_q;
  logic [8:0] offer_head_q;
  logic [10:0] offer_length_q;
  logic [11:0] offer_duration_q;
  logic [23:0] offer_time_q;
  logic offer_passed_q;
  logic [2:0] offer_priority_q;
  logic [1:0] offer_pending_q;
  logic offer_dual_q;
  logic [7:0] offer_sequence_q;
  logic offer_eligible_q;
  logic offer_aged_q;
  logic offer_free_pending_q;
  logic [ENTRIES-1:0] offer_above;         // offer ranks above the entry
  logic offer_future;

  // An entry whose aged bit changes goes through the offer pipeline again
  // in place of an offer. The pass compares the entry's own eligible time
  // and aged bit with every other entry, rewrites its order bits and leaves
  // the entry itself as it is.
  logic [ENTRIES-1:0] reorder_pick;        // lowest waiting entry, registered
  logic reorder_waiting;                   // registered with the pick
  logic reorder_take;
  logic reorder_q;
  logic [ENTRIES-1:0] reorder_slot;
  logic [2:0] reorder_priority;
  logic [8:0] reorder_link;
  logic [23:0] reorder_time;
  logic reorder_aged;

  assign reorder_take = group_enable && (offer_phase == '0) && reorder_waiting;

  assign offer_ready = group_enable && (offer_phase == '0) && !reorder_waiting;
  assign offer_take = offer_valid && offer_ready;
  assign commit = (offer_phase == PHASE_WIDTH'(COMMIT_PHASE));
  assign offer_future = is_future(offer_time_q, time_now);

  always_comb begin
    reorder_priority = '0;
    reorder_link = '0;
    reorder_time = '0;
    reorder_aged = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (reorder_slot[i]) begin
        reorder_priority = reorder_priority | entry_priority[i];
        reorder_link = reorder_link | entry_link[i];
        reorder_time = reorder_time | entry_time[i];
        reorder_aged = reorder_aged | entry_aged[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reorder_q <= 1'b0;
      reorder_slot <= '0;
    end else if (offer_take || reorder_take) begin
      reorder_q <= reorder_take;
      reorder_slot <= reorder_pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_phase <= '0;
    end else if (offer_take || reorder_take) begin
      offer_phase <= PHASE_WIDTH'(1);
    end else if (commit) begin
      offer_phase <= '0;
    end else if (offer_phase != '0) begin
      offer_phase <= offer_phase + PHASE_WIDTH'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_link_q <= '0;
      offer_head_q <= '0;
      offer_length_q <= '0;
      offer_duration_q <= '0;
      offer_time_q <= '0;
      offer_passed_q <= 1'b0;
      offer_priority_q <= '0;
      offer_pending_q <= '0;
      offer_dual_q <= 1'b0;
      offer_sequence_q <= '0;
      offer_eligible_q <= 1'b0;
      offer_aged_q <= 1'b0;
    end else if (offer_take) begin
      offer_link_q <= offer_link;
      offer_head_q <= offer_head;
      offer_length_q <= offer_length;
      offer_duration_q <= offer_duration;
      offer_time_q <= offer_eligible_time;
      offer_passed_q <= offer_passed;
      offer_priority_q <= offer_priority;
      offer_pending_q <= offer_pending;
      offer_dual_q <= offer_dual;
      offer_sequence_q <= offer_sequence;
    end else if (offer_phase == PHASE_WIDTH'(1)) begin
      if (reorder_q) begin
        offer_priority_q <= reorder_priority;
        offer_link_q <= reorder_link;
        offer_time_q <= reorder_time;
        offer_aged_q <= reorder_aged;
      end else begin
        // A passed time that reads as future has aged past half the range.
        offer_eligible_q <= offer_passed_q || !offer_future;
        offer_aged_q <= (offer_passed_q || !offer_future) && is_aged(offer_time_q, time_next);
      end
    end
  end

  // ORDER AGAINST EVERY ENTRY
  // Each round loads LANES entries into the lane registers, entry round *
  // LANES + lane in each lane, and compares them with the offer in the
  // next cycle. Only the commit writes entries, so the lanes stay current.
  logic [ROUNDS-1:0] round_select;
  logic [ROUNDS-1:0] round_compare;
  logic [LANES-1:0][2:0] lane_priority;
  logic [LANES-1:0][23:0] lane_time;
  logic [LANES-1:0][8:0] lane_link;
  logic [LANES-1:0] lane_aged;
  logic [LANES-1:0] lane_above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_select <= '0;
      round_compare <= '0;
    end else begin
      for (int r = 0; r < ROUNDS; r++)
        round_select[r] <= (offer_phase == PHASE_WIDTH'(r + 1));
      round_compare <= round_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_priority <= '0;
      lane_time <= '0;
      lane_link <= '0;
      lane_aged <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        for (int r = 0; r < ROUNDS; r++) begin
          if (r * LANES + k < ENTRIES && round_select[r]) begin
            lane_priority[k] <= entry_priority[r * LANES + k];
            lane_time[k] <= entry_time[r * LANES + k];
            lane_link[k] <= entry_link[r * LANES + k];
            lane_aged[k] <= entry_aged[r * LANES + k];
          end
        end
      end
    end
  end

  // Aged frames all count as 2^23-1 ticks old, so among them the lower
  // link ranks first, and each ranks above every frame that is not aged.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic older;
      logic tie;
      logic link_first;
      logic age_above;
      older = !lies_before(lane_time[k], offer_time_q) && (lane_time[k][22:0] != offer_time_q[22:0]);
      tie = (lane_time[k][22:0] == offer_time_q[22:0]);
      link_first = (offer_link_q < lane_link[k]);
      if (offer_aged_q && lane_aged[k])
        age_above = link_first;
      else if (offer_aged_q || lane_aged[k])
        age_above = offer_aged_q;
      else
        age_above = older || (tie && link_first);
      lane_above[k] = (offer_priority_q > lane_priority[k])
                   || ((offer_priority_q == lane_priority[k]) && age_above);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_above <= '0;
      offer_free_pending_q <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++)
        if (round_compare[i / LANES])
          offer_above[i] <= lane_above[i % LANES];
      if (offer_phase == PHASE_WIDTH'(SNAPSHOT_PHASE))
        offer_free_pending_q <= |(offer_pending_q & channel_open_q);
    end
  end

  // VICTIM SEARCH
  // Key {valid, eligible, pending on a free channel, priority}; a free entry
  // has key 0. Pending on a free channel counts only copies still to grant,
  // so an entry with one copy granted competes like any other.
  // The tree runs every cycle, and its result in the commit phase is the one
  // built from the keys of the snapshot phase.
  logic [ENTRIES-1:0][5:0] victim_keys;
  logic [INDEX_WIDTH-1:0] victim_index;
  logic [5:0] victim_key;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!valid_next[i])
        victim_keys[i] = '0;
      else
        victim_keys[i] = {1'b1, entry_eligible[i],
                          |(remaining_next[i] & channel_open_q), entry_priority[i]};
    end
  end

  elig_victim_tree #(
    .ENTRIES(ENTRIES),
    .KEY_WIDTH(6)
  ) u_victim_tree (
    .clk(clk),
    .rst_n(rst_n),
    .keys(victim_keys),
    .victim_index(victim_index),
    .victim_key(victim_key)
  );

  // CHECK AND COMMIT
  // The victim is checked against its live state, a grant in flight
  // included, one cycle before the commit, so the wide write enables start
  // from registers. No grant is decided for the victim in either cycle, so
  // the check still holds at the commit and no grant is written into the
  // slot with it. A victim whose last copy was granted meanwhile has left
  // as a release, and the offer takes its free slot.
  logic check;
  logic [1:0] victim_hit;                  // grant in flight to the victim
  logic victim_live;
  logic offer_outranks;
  logic accept;
  logic [INDEX_WIDTH-1:0] commit_index;
  logic commit_replaces;
  logic [ENTRIES-1:0] commit_slot;
  logic [ENTRIES-1:0] order_slot;          // row of the order matrix to write
  logic offer_has_copy;
  logic take;

  assign check = (offer_phase == PHASE_WIDTH'(CHECK_PHASE));

  // A victim finished by the grant in flight shows as that grant's
  // release. The check compares the grant index with the victim instead of
  // reading valid_next, to keep the per-entry grant terms off the write
  // enables.
  always_comb begin
    for (int c = 0; c < 2; c++)
      victim_hit[c] = grant_valid[c] && (grant_index[c] == victim_index);
  end

  assign victim_live = entry_valid[victim_index] && ((victim_hit & released) == 2'b00);
  assign offer_outranks = {1'b1, offer_eligible_q, offer_free_pending_q, offer_priority_q} > victim_key;
  // An offer with no copy pending would hold an entry that is never granted
  // nor released, so it is rejected and the link waits in the backlog.
  assign offer_has_copy = (offer_pending_q != 2'b00);
  assign take = check && !reorder_q && offer_has_copy && (!victim_live || offer_outranks);

  // The slot to write is also kept one-hot, so the wide entry writes start
  // from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      commit_index <= '0;
      commit_replaces <= 1'b0;
      commit_slot <= '0;
      order_slot <= '0;
    end else begin
      accept <= take;
      for (int i = 0; i < ENTRIES; i++) begin
        commit_slot[i] <= take && (victim_index == INDEX_WIDTH'(i));
        order_slot[i] <= (take && (victim_index == INDEX_WIDTH'(i)))
                      || (check && reorder_q && reorder_slot[i]);
      end
      if (check) begin
        commit_index <= victim_index;
        commit_replaces <= victim_live;
      end
    end
  end

  // The replaced entry's fields are picked with the one-hot slot.
  logic [8:0] replaced_link;
  logic [1:0] replaced_remaining;
  logic replaced_dual;
  logic replaced_eligible;

  always_comb begin
    replaced_link = '0;
    replaced_remaining = '0;
    replaced_dual = 1'b0;
    replaced_eligible = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (commit_slot[i]) begin
        replaced_link = replaced_link | entry_link[i];
        replaced_remaining = replaced_remaining | remaining_next[i];
        replaced_dual = replaced_dual | entry_dual[i];
        replaced_eligible = replaced_eligible | entry_eligible[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_done <= 1'b0;
      offer_accepted <= 1'b0;
      save_valid <= 1'b0;
      save_link <= '0;
      save_pending <= '0;
      save_dual <= 1'b0;
      save_eligible <= 1'b0;
    end else begin
      offer_done <= commit && !reorder_q;
      offer_accepted <= accept;
      save_valid <= accept && commit_replaces;
      if (accept && commit_replaces) begin
        save_link <= replaced_link;
        save_pending <= replaced_remaining;
        save_dual <= replaced_dual;
        save_eligible <= replaced_eligible;
      end
    end
  end

  // A replaced entry still has a copy to grant: one whose last copy was
  // granted is released instead.
  /* verilator lint_off SYNCASYNCNET */
  save_with_copy_left: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(accept && commit_replaces) || (remaining_next[commit_index] != 2'b00));
  /* verilator lint_on SYNCASYNCNET */

  // Victim check as the entry sees it
  /* verilator lint_off SYNCASYNCNET */
  victim_live_of_entry: assert property (
    @(posedge clk) disable iff (!rst_n) victim_live == valid_next[victim_index]);
  /* verilator lint_on SYNCASYNCNET */

  // No entry without a copy to grant
  logic [ENTRIES-1:0] entry_spent;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      entry_spent[i] = entry_valid[i] && ((entry_pending[i] & ~entry_granted[i]) == 2'b00);
  end

  /* verilator lint_off SYNCASYNCNET */
  entry_has_copy_left: assert property (
    @(posedge clk) disable iff (!rst_n) entry_spent == '0);
  /* verilator lint_on SYNCASYNCNET */

  // SELECTION AND START DECISION PER CHANNEL
  logic [1:0] decide;
  logic [1:0][INDEX_WIDTH-1:0] decide_index;
  logic [1:0] channel_busy;                // a qualified entry or a winner in flight
  logic [1:0][8:0] grant_link;
  logic [1:0][8:0] grant_head;
  logic [1:0][10:0] grant_length;
  logic [1:0][7:0] grant_sequence;
  logic [1:0] grant_dual;

  for (genvar c = 0; c < 2; c++) begin : channel
    logic [ENTRIES-1:0] waiting;           // qualified in the entry registers
    logic [ENTRIES-1:0] qualified;
    logic tree_valid;
    logic [INDEX_WIDTH-1:0] tree_index;
    logic tree_busy;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        waiting[i] = entry_valid[i] && entry_eligible[i]
                  && entry_pending[i][c] && !entry_granted[i][c];
        qualified[i] = waiting[i] && !grant_hit[i][c];
      end
    end

    elig_select_tree #(
      .ENTRIES(ENTRIES)
    ) u_select_tree (
      .clk(clk),
      .rst_n(rst_n),
      .qualified(qualified),
      .ranks_above(ranks_above),
      .kill_valid(accept),
      .kill_index(commit_index),
      .winner_valid(tree_valid),
      .winner_index(tree_index),
      .busy(tree_busy)
    );

    // FETCH DURATION
    logic fetch_valid;
    logic [INDEX_WIDTH-1:0] fetch_index;
    logic [12:0] fetch_span;               // duration plus wire delay

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_valid <= 1'b0;
        fetch_index <= '0;
        fetch_span <= '0;
      end else begin
        fetch_valid <= tree_valid && !(accept && tree_index == commit_index);
        fetch_index <= tree_index;
        fetch_span <= {1'b0, entry_duration[tree_index]} + 13'(WIRE_DELAY);
      end
    end

    // END TIME AND GRANT FIELDS
    logic end_valid;
    logic [INDEX_WIDTH-1:0] end_index;
    logic [23:0] end_time;
    logic [8:0] end_link;
    logic [8:0] end_head;
    logic [10:0] end_length;
    logic [7:0] end_sequence;
    logic end_dual;

    // The end register holds the end for the time of the decision cycle,
    // which time_end already is. Only the lower 13 bits are added, and the
    // carry picks the upper bits.
    logic [13:0] end_low;

    assign end_low = {1'b0, time_end[12:0]} + {1'b0, fetch_span};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        end_valid <= 1'b0;
        end_index <= '0;
        end_time <= '0;
        end_link <= '0;
        end_head <= '0;
        end_length <= '0;
        end_sequence <= '0;
        end_dual <= 1'b0;
      end else begin
        end_valid <= fetch_valid && !(accept && fetch_index == commit_index);
        end_index <= fetch_index;
        end_time <= {end_low[13] ? time_end_carried : time_end[23:13], end_low[12:0]};
        end_link <= entry_link[fetch_index];
        end_head <= entry_head[fetch_index];
        end_length <= entry_length[fetch_index];
        end_sequence <= entry_sequence[fetch_index];
        end_dual <= entry_dual[fetch_index];
      end
    end

    // DECISION
    logic still_qualified;
    logic is_victim;
    logic may_start;
    logic runs_into_window;
    logic fits;

    // The entry registers do not yet hold the grant decided in the cycle
    // before. On this channel that grant blocks may_start, and on the other
    // it finishes the entry only when no copy is left to grant here.
    assign still_qualified = entry_valid[end_index] && entry_pending[end_index][c]
                          && !entry_granted[end_index][c];
    assign is_victim = (check && end_index == victim_index) || (accept && end_index == commit_index);
    // channel_free is still high in the grant cycle and falls at its end.
    assign may_start = channel_free[c] && !grant_valid[c] && !window_closed[c];
    // The end counts from the grant cycle, as window_closed does. A tick in
    // the decision cycle moves it on by one, so an end at the window start
    // then runs into the window.
    assign runs_into_window = !lies_before(end_time, window_next_start[c])
                           && (time_tick || end_time != window_next_start[c]);
    assign fits = !window_next_valid[c] || !runs_into_window;
    assign decide[c] = end_valid && still_qualified && !is_victim && may_start && fits;
    assign decide_index[c] = end_index;
    // busy reads waiting, to keep the grant terms off the wake path. The
    // two differ only while grant_valid is high, which holds busy high alone.
    assign channel_busy[c] = (waiting != '0) || tree_busy || fetch_valid || end_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_valid[c] <= 1'b0;
        grant_index[c] <= '0;
        grant_slot[c] <= '0;
        grant_link[c] <= '0;
        grant_head[c] <= '0;
        grant_length[c] <= '0;
        grant_sequence[c] <= '0;
        grant_dual[c] <= 1'b0;
      end else begin
        grant_valid[c] <= decide[c];
        grant_index[c] <= end_index;
        for (int i = 0; i < ENTRIES; i++)
          grant_slot[c][i] <= (end_index == INDEX_WIDTH'(i));
        if (decide[c]) begin
          grant_link[c] <= end_link;
          grant_head[c] <= end_head;
          grant_length[c] <= end_length;
          grant_sequence[c] <= end_sequence;
          grant_dual[c] <= end_dual;
        end
      end
    end

    // A channel is granted only while it is free and open, and an entry
    // only once on each channel. Both channel checks are made in the
    // decision cycle, where channel_free and window_closed already describe
    // the grant cycle. An io reset may still take channel_free low as the
    // grant lands, and that reset cuts the frame.
    // Lint takes disable iff for a synchronous use of the reset.
    /* verilator lint_off SYNCASYNCNET */
    grant_needs_free_channel: assert property (
      @(posedge clk) disable iff (!rst_n) !decide[c] || channel_free[c]);
    grant_needs_open_channel: assert property (
      @(posedge clk) disable iff (!rst_n) !decide[c] || !window_closed[c]);
    grant_once_per_channel: assert property (
      @(posedge clk) disable iff (!rst_n)
      !decide[c] || (valid_next[decide_index[c]] && !granted_next[decide_index[c]][c]));
    grant_dual_of_entry: assert property (
      @(posedge clk) disable iff (!rst_n)
      !decide[c] || (end_dual == entry_dual[decide_index[c]]));
    /* verilator lint_on SYNCASYNCNET */
  end

  assign grant_valid_a = grant_valid[0];
  assign grant_link_a = grant_link[0];
  assign grant_head_a = grant_head[0];
  assign grant_length_a = grant_length[0];
  assign grant_sequence_a = grant_sequence[0];
  assign grant_dual_a = grant_dual[0];
  assign grant_valid_b = grant_valid[1];
  assign grant_link_b = grant_link[1];
  assign grant_head_b = grant_head[1];
  assign grant_length_b = grant_length[1];
  assign grant_sequence_b = grant_sequence[1];
  assign grant_dual_b = grant_dual[1];

  // RELEASE EVENTS
  // The release leaves in the cycle after the grant, from the grant
  // registers. Two entries can finish in one cycle, one on each channel;
  // the second waits one cycle in the spare register. Neither channel can
  // be granted again in that cycle, because channel_free has fallen.
  logic spare_valid;
  logic [8:0] spare_link;
  logic [23:0] spare_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_link <= '0;
      release_time <= '0;
      spare_valid <= 1'b0;
      spare_link <= '0;
      spare_time <= '0;
    end else begin
      release_valid <= (released != 2'b00) || spare_valid;
      if (released[0]) begin
        release_link <= grant_link[0];
        release_time <= time_now;
      end else if (released[1]) begin
        release_link <= grant_link[1];
        release_time <= time_now;
      end else if (spare_valid) begin
        release_link <= spare_link;
        release_time <= spare_time;
      end
      spare_valid <= (released == 2'b11);
      if (released == 2'b11) begin
        spare_link <= grant_link[1];
        spare_time <= time_now;
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  spare_release_alone: assert property (
    @(posedge clk) disable iff (!rst_n) !spare_valid || (released == 2'b00));
  released_when_finished: assert property (
    @(posedge clk) disable iff (!rst_n)
    released == {grant_valid[1] && finished[grant_index[1]] && !same_entry,
                 grant_valid[0] && finished[grant_index[0]]});
  /* verilator lint_on SYNCASYNCNET */

  // ELIGIBILITY SCAN
  // The time moves once in eight cycles, so each lane checks one entry of
  // its group per cycle and still sees every entry once per tick. A check
  // against the coming tick marks the entry due, except an entry just
  // rewritten by an offer. All due entries turn eligible together as that
  // tick begins, so the order bits rank entries whose times fall in one
  // tick. The bit is sticky, so the time wrap never takes eligibility back.
  logic [23:0] time_ahead;                 // time of the coming tick
  logic tick_begin;                        // first cycle of a tick
  logic [2:0] scan_group;
  logic [2:0] scan_group_q;
  logic [ROUNDS-1:0] scan_reached;
  logic [ROUNDS-1:0] scan_reached_q;
  logic [ROUNDS-1:0] scan_live;            // valid entry
  logic [ROUNDS-1:0] scan_live_q;
  logic [ROUNDS-1:0] scan_aged;
  logic [ROUNDS-1:0] scan_aged_q;
  logic [ROUNDS-1:0] scan_old;             // aged bit as scanned
  logic [ROUNDS-1:0] scan_old_q;
  logic [ENTRIES-1:0] aged_hit;            // aged bit to rewrite from scan_aged_q
  logic accept_q;
  logic [ENTRIES-1:0] scan_hit;
  logic offer_due;

  assign time_ahead = time_next;

  always_comb begin
    for (int g = 0; g < ROUNDS; g++) begin
      logic [23:0] scan_time;
      logic scan_valid;
      logic scan_eligible;
      scan_time = '0;
      scan_valid = 1'b0;
      scan_eligible = 1'b0;
      scan_old[g] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (g * LANES + k < ENTRIES && scan_group == 3'(k)) begin
          scan_time = entry_time[g * LANES + k];
          scan_valid = valid_next[g * LANES + k];
          scan_eligible = entry_eligible[g * LANES + k];
          scan_old[g] = entry_aged[g * LANES + k];
        end
      end
      scan_reached[g] = scan_valid && !is_future(scan_time, time_ahead);
      scan_live[g] = scan_valid;
      scan_aged[g] = scan_eligible && is_aged(scan_time, time_ahead);
    end
  end

  // The aged bit is compared with its scanned value in the next cycle, to
  // keep the compare off the scan's subtractor path.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic scan_current;
      scan_current = (scan_group_q == 3'(i % LANES)) && !(accept_q && commit_index == INDEX_WIDTH'(i));
      scan_hit[i] = scan_reached_q[i / LANES] && scan_current;
      aged_hit[i] = scan_live_q[i / LANES] && (scan_aged_q[i / LANES] != scan_old_q[i / LANES])
                 && scan_current;
    end
  end

  // An offer is checked again as it is written, in step with the scan.
  assign offer_due = !is_future(offer_time_q, time_ahead);

  // The scan and the eligibility flags run on the free clock, so an entry turns
  // eligible while the rest of the array is stopped.
  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_group <= '0;
      scan_group_q <= '0;
      scan_reached_q <= '0;
      scan_live_q <= '0;
      scan_aged_q <= '0;
      scan_old_q <= '0;
      accept_q <= 1'b0;
      tick_begin <= 1'b0;
    end else begin
      scan_group <= scan_group + 3'd1;
      scan_group_q <= scan_group;
      scan_reached_q <= scan_reached;
      scan_live_q <= scan_live;
      scan_aged_q <= scan_aged;
      scan_old_q <= scan_old;
      accept_q <= accept;
      tick_begin <= time_tick;
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_link <= '0;
      entry_head <= '0;
      entry_length <= '0;
      entry_duration <= '0;
      entry_time <= '0;
      entry_priority <= '0;
      entry_pending <= '0;
      entry_granted <= '0;
      entry_dual <= '0;
      entry_sequence <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (commit_slot[i]) begin
          entry_valid[i] <= 1'b1;
          entry_link[i] <= offer_link_q;
          entry_head[i] <= offer_head_q;
          entry_length[i] <= offer_length_q;
          entry_duration[i] <= offer_duration_q;
          entry_time[i] <= offer_time_q;
          entry_priority[i] <= offer_priority_q;
          entry_pending[i] <= offer_pending_q;
          entry_granted[i] <= 2'b00;
          entry_dual[i] <= offer_dual_q;
          entry_sequence[i] <= offer_sequence_q;
        end else begin
          if (finished[i])
            entry_valid[i] <= 1'b0;
          entry_granted[i] <= granted_next[i];
        end
      end
    end
  end

  // No grant is written into the slot of a commit
  /* verilator lint_off SYNCASYNCNET */
  commit_apart_from_grant: assert property (
    @(posedge clk) disable iff (!rst_n) !accept || (grant_hit[commit_index] == 2'b00));
  /* verilator lint_on SYNCASYNCNET */

  // AGE UPDATE
  // The scan sets or clears the aged bit within a tick of the age crossing
  // 2^23-1 either way, by a wait, a wrap or a load of the time base, and the
  // order bits follow once the offer pipeline is free. A commit rewrites
  // the entry and cancels its reorder.
  logic [ENTRIES-1:0] reorder_next;
  logic [ENTRIES-1:0] reorder_left;        // still waiting after this cycle

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (commit_slot[i])
        reorder_next[i] = 1'b0;
      else if (aged_hit[i])
        reorder_next[i] = 1'b1;
      else if (reorder_take && reorder_pick[i])
        reorder_next[i] = 1'b0;
      else
        reorder_next[i] = entry_reorder[i];
    end
  end

  // The pick is made one cycle ahead from the next state, so the offer
  // handshake and the wake term start from flops. An entry whose last copy
  // is granted in this cycle can still be picked, and its pass only
  // rewrites order bits of a free entry.
  assign reorder_left = reorder_next & valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_aged <= '0;
      entry_reorder <= '0;
      reorder_pick <= '0;
      reorder_waiting <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (commit_slot[i])
          entry_aged[i] <= offer_aged_q;
        else if (aged_hit[i])
          entry_aged[i] <= scan_aged_q[i / LANES];
      end
      entry_reorder <= reorder_next;
      reorder_pick <= reorder_left & (~reorder_left + ENTRIES'(1));
      reorder_waiting <= (reorder_left != '0);
    end
  end

  // ELIGIBILITY UPDATE
  // commit_slot and accept are pulses of the gated clock. The wake term keeps
  // that clock running through the commit phase, so neither is left high
  // when the clock stops.
  // Both bits of every entry load together, and only in a cycle with a
  // commit, a tick or a scan hit, so they share one leaf clock gate on this
  // always-on clock. The next values are written without a hold branch,
  // which synthesis would otherwise turn into an enable per entry.
  logic eligibility_load;
  logic [ENTRIES-1:0] eligible_next;
  logic [ENTRIES-1:0] due_next;

  assign eligibility_load = (commit_slot != '0) || tick_begin || (scan_hit != '0);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (commit_slot[i]) begin
        eligible_next[i] = offer_passed_q || !offer_future;
        due_next[i] = offer_due;
      end else begin
        eligible_next[i] = entry_eligible[i] || (tick_begin && (entry_due[i] || scan_hit[i]));
        due_next[i] = !tick_begin && (entry_due[i] || scan_hit[i]);
      end
    end
  end

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_eligible <= '0;
      entry_due <= '0;
    end else if (eligibility_load) begin
      entry_eligible <= eligible_next;
      entry_due <= due_next;
    end
  end

  // ORDER MATRIX
  // A new entry, or one in its reorder pass, takes its row and column from
  // the comparison made in the check phase. Only the commit writes entries,
  // and an entry whose aged bit changes in between is reordered after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ranks_above <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (order_slot[i])
            ranks_above[pair(i, j)] <= offer_above[j];
          else if (order_slot[j])
            ranks_above[pair(i, j)] <= !offer_above[i];
        end
      end
    end
  end

  // WAKE
  // Work in flight for the next cycle: an offer or a reorder, a qualified
  // entry or a winner in the selection pipelines, a grant and its release,
  // or an entry that turns eligible as this tick begins. An entry that only
  // waits for its time needs the scan alone. Every pulse to another group
  // has its cause in this term one cycle earlier, so that group is clocked
  // when the pulse arrives.
  logic tick_wake;

  assign tick_wake = tick_begin && (((entry_due | scan_hit) & ~entry_eligible) != '0);

  assign busy = (offer_phase != '0) || reorder_waiting || (channel_busy != 2'b00) || tick_wake
             || (grant_valid != 2'b00) || spare_valid
             || offer_done;

endmodule
