// Tick counter of eight core cycles and the cycle_start edge.

module timebase (
  input  logic clk,
  input  logic rst_n,
  input  logic cycle_start,
  input  logic time_load,
  input  logic [23:0] time_load_value,
  output logic [23:0] time_now,
  output logic [23:0] time_next,     // time_now + 1, registered
  output logic [8:0] time_link,      // time_now[11:3], a copy for the scrub
  output logic [23:0] time_end,      // time_now of the next cycle, for the array's end times
  output logic [10:0] time_end_carried,  // time_end[23:13] + 1
  output logic time_tick,            // high in the last cycle before time_now advances
  output logic cycle_begin
);

  // TICKS
  logic [2:0] prescale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      time_tick <= 1'b0;
      time_now <= '0;
      time_next <= 24'd1;
    end else if (time_load) begin
      prescale <= '0;
      time_tick <= 1'b0;
      time_now <= time_load_value;
      time_next <= time_load_value + 24'd1;
    end else begin
      prescale <= prescale + 3'd1;
      time_tick <= (prescale == 3'd6);
      if (time_tick) begin
        time_now <= time_next;
        time_next <= time_next + 24'd1;
      end
    end
  end

  // COPIES
  // Registers of their own, so the scrub and the array's end times do not
  // load time_now. Both are always on and load only where their value
  // changes, time_link with time_now and time_end a cycle ahead of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_link <= '0;
    end else if (time_load) begin
      time_link <= time_load_value[11:3];
    end else if (time_tick) begin
      time_link <= time_next[11:3];
    end
  end

  // time_end runs one cycle ahead of time_now, so the array's end time needs
  // no tick input, and its upper bits come ready incremented for a carry out
  // of the lower 13.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_end <= '0;
      time_end_carried <= 11'd1;
    end else if (time_load) begin
      time_end <= time_load_value;
      time_end_carried <= time_load_value[23:13] + 11'd1;
    end else if (prescale == 3'd6) begin
      time_end <= time_next;
      time_end_carried <= time_next[23:13] + 11'd1;
    end
  end

  time_link_follows: assert property (@(posedge clk) disable iff (!rst_n)
    time_link == time_now[11:3]);
  time_end_leads: assert property (@(posedge clk) disable iff (!rst_n)
    !time_load |-> time_end == (time_tick ? time_next : time_now));
  time_end_carry_ready: assert property (@(posedge clk) disable iff (!rst_n)
    time_end_carried == time_end[23:13] + 11'd1);

  // CYCLE START EDGE
  logic cycle_start_sync;
  logic cycle_start_seen;

  sync_cell u_cycle_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cycle_start),
    .q(cycle_start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_start_seen <= 1'b0;
      cycle_begin <= 1'b0;
    end else begin
      cycle_start_seen <= cycle_start_sync;
      cycle_begin <= cycle_start_sync && !cycle_start_seen;
    end
  end

endmodule
