// Window schedule store and the next window of each channel.

module tt_integration (
  input  logic clk,
  input  logic rst_n,

  // CONFIGURATION
  input  logic sched_wr_valid,
  input  logic [7:0] sched_wr_index,
  input  logic [31:0] sched_wr_data,
  input  logic schedule_enable,
  input  logic [23:0] cycle_length,

  // TIME BASE
  input  logic [23:0] time_next,         // time_now + 1
  input  logic time_tick,
  input  logic cycle_begin,

  // WINDOWS, AS THEY WILL STAND IN THE NEXT CYCLE
  output logic window_closed_a,
  output logic [23:0] window_next_start_a,
  output logic window_next_valid_a,
  output logic window_closed_b,
  output logic [23:0] window_next_start_b,
  output logic window_next_valid_b
);

  // CLUSTER CYCLE
  logic cycle_known;
  logic cycle_restart;
  logic cycle_advance;
  logic [23:0] relative_time;            // ticks from the cycle start to the next tick
  logic restart_settle;
  logic schedule_written;                // since the last cycle start
  logic advance_due;
  logic advance_last;

  // The end of the cycle is compared a cycle early, and a stale result just
  // after an advance or a restart is ignored.
  assign cycle_restart = schedule_enable && cycle_begin;
  assign cycle_advance = schedule_enable && cycle_known && advance_due
                      && !advance_last && !restart_settle;

  // The cycle is kept as a tick count rather than a start time, so a load of
  // the time base moves the windows with it. The predicted start becomes
  // the current one when no cycle_start has come by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_known <= 1'b0;
      relative_time <= '0;
      restart_settle <= 1'b0;
      schedule_written <= 1'b0;
      advance_due <= 1'b0;
      advance_last <= 1'b0;
    end else begin
      if (!schedule_enable)
        cycle_known <= 1'b0;
      else if (cycle_begin)
        cycle_known <= 1'b1;

      if (cycle_restart)
        relative_time <= time_tick ? 24'd2 : 24'd1;
      else if (cycle_advance)
        relative_time <= relative_time - cycle_length + {23'd0, time_tick};
      else if (cycle_known && time_tick)
        relative_time <= relative_time + 24'd1;

      restart_settle <= cycle_restart;
      advance_due <= (cycle_length != 24'd0) && (relative_time >= cycle_length);
      advance_last <= cycle_advance;

      if (sched_wr_valid)
        schedule_written <= 1'b1;
      else if (cycle_restart)
        schedule_written <= 1'b0;
    end
  end

  // SCHEDULE SRAM PORT
  // One read is in flight at a time: address register, macro, capture
  // register. A configuration write takes the port and the read waits.
  logic port_enable;
  logic port_write;
  logic [7:0] port_address;
  logic [31:0] port_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port_read_data;           // bits 30:27 are reserved in the schedule
  /* verilator lint_on UNUSEDSIGNAL */
  logic data_pending;
  logic [7:0] data_address;
  logic capture_valid;
  logic [7:0] capture_address;
  logic [27:0] capture_word;
  logic read_busy;
  logic [1:0] request_valid;
  logic [1:0] request_fetch;
  logic [1:0][7:0] request_address;
  logic [1:0] request_first;
  logic [1:0] request_pick;
  logic read_issue;
  logic read_pick_b;
  logic last_pick_b;

  // A fetch of a held window goes ahead of a read ahead of the other
  // channel, because the channel reads as closed until it lands. Requests of
  // one kind alternate.
  assign read_busy = (port_enable && !port_write) || data_pending || capture_valid;
  assign read_issue = !sched_wr_valid && !read_busy && (request_valid != 2'b00);
  assign request_first = request_valid & request_fetch;
  assign request_pick = (request_first != 2'b00) ? request_first : request_valid;
  assign read_pick_b = request_pick[1] && (!request_pick[0] || !last_pick_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
      port_write_data <= '0;
      last_pick_b <= 1'b0;
    end else begin
      port_enable <= sched_wr_valid || read_issue;
      port_write <= sched_wr_valid;
      if (sched_wr_valid) begin
        port_address <= sched_wr_index;
        port_write_data <= sched_wr_data;
      end else if (read_issue) begin
        port_address <= read_pick_b ? request_address[1] : request_address[0];
      end
      if (read_issue && request_pick == 2'b11)
        last_pick_b <= read_pick_b;
    end
  end

  sram_1p_256x32 u_schedule_ram (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(port_write_data),
    .read_data(port_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      data_address <= '0;
      capture_valid <= 1'b0;
      capture_address <= '0;
      capture_word <= '0;
    end else begin
      data_pending <= port_enable && !port_write;
      if (port_enable && !port_write)
        data_address <= port_address;
      capture_valid <= data_pending;
      if (data_pending) begin
        capture_address <= data_address;
        capture_word <= {port_read_data[31], port_read_data[26:0]};
      end
    end
  end

  // CHANNEL TRACKERS
  logic [1:0] track_closed;
  logic [1:0][23:0] track_start;
  logic [1:0] track_valid;

  for (genvar c = 0; c < 2; c++) begin : channel
    tt_window_track #(
      .CHANNEL(c)
    ) u_track (
      .clk(clk),
      .rst_n(rst_n),
      .enable(schedule_enable),
      .cycle_restart(cycle_restart),
      .rescan(schedule_written),
      .cycle_advance(cycle_advance),
      .cycle_length(cycle_length),
      .relative_time(relative_time),
      .time_next(time_next),
      .time_tick(time_tick),
      .request_valid(request_valid[c]),
      .request_fetch(request_fetch[c]),
      .request_address(request_address[c]),
      .read_valid(capture_valid),
      .read_address(capture_address),
      .read_word(capture_word),
      .window_closed(track_closed[c]),
      .window_next_start(track_start[c]),
      .window_next_valid(track_valid[c])
    );
  end

  // The window starts are rebuilt one cycle after a cycle start, so both
  // channels read as closed for that cycle.
  assign window_closed_a = track_closed[0] || restart_settle;
  assign window_next_start_a = track_start[0];
  assign window_next_valid_a = track_valid[0];
  assign window_closed_b = track_closed[1] || restart_settle;
  assign window_next_start_b = track_start[1];
  assign window_next_valid_b = track_valid[1];

endmodule
