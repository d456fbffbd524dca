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
  input  logic cycle_length_write,       // cycle_length changes at the next edge

  // TIME BASE
  input  logic [23:0] time_next,         // time_now + 1
  input  logic time_tick,
  input  logic time_load,                // time_next jumps at the next edge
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
  // Each channel has at most one read in flight (address register, macro,
  // capture register), and the two channels' reads overlap on the port, so
  // one channel's walk through the schedule never holds up the other's. A
  // configuration write takes the port and the reads wait.
  logic port_enable;
  logic port_write;
  logic [7:0] port_address;
  logic [31:0] port_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port_read_data;           // bits 30:27 are reserved in the schedule
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] port_owner;
  logic data_pending;
  logic [1:0] data_owner;
  logic capture_valid;
  logic [1:0] capture_owner;
  logic [7:0] data_address;
  logic [7:0] capture_address;
  logic [27:0] capture_word;
  logic [1:0] read_busy;
  logic [1:0] request_valid;
  logic [1:0][7:0] request_address;
  logic [1:0] request_ready;
  logic read_issue;
  logic read_pick_b;
  logic last_pick_b;

  assign read_busy = ({2{port_enable && !port_write}} & port_owner)
                   | ({2{data_pending}} & data_owner)
                   | ({2{capture_valid}} & capture_owner);
  assign request_ready = request_valid & ~read_busy;
  assign read_issue = !sched_wr_valid && (request_ready != 2'b00);
  assign read_pick_b = request_ready[1] && (!request_ready[0] || !last_pick_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
      port_write_data <= '0;
      port_owner <= '0;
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
      if (sched_wr_valid)
        port_owner <= 2'b00;
      else if (read_issue)
        port_owner <= read_pick_b ? 2'b10 : 2'b01;
      if (read_issue && request_ready == 2'b11)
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
      data_owner <= '0;
      data_address <= '0;
      capture_valid <= 1'b0;
      capture_owner <= '0;
      capture_address <= '0;
      capture_word <= '0;
    end else begin
      data_pending <= port_enable && !port_write;
      if (port_enable && !port_write) begin
        data_owner <= port_owner;
        data_address <= port_address;
      end
      capture_valid <= data_pending;
      if (data_pending) begin
        capture_owner <= data_owner;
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
      .base_write(time_load || cycle_length_write),
      .cycle_length(cycle_length),
      .relative_time(relative_time),
      .time_next(time_next),
      .time_tick(time_tick),
      .request_valid(request_valid[c]),
      .request_address(request_address[c]),
      .read_valid(capture_valid && capture_owner[c]),
      .read_address(capture_address),
      .read_word(capture_word),
      .window_closed(track_closed[c]),
      .window_next_start(track_start[c]),
      .window_next_valid(track_valid[c])
    );
  end

  assign window_closed_a = track_closed[0];
  assign window_next_start_a = track_start[0];
  assign window_next_valid_a = track_valid[0];
  assign window_closed_b = track_closed[1];
  assign window_next_start_b = track_start[1];
  assign window_next_valid_b = track_valid[1];

endmodule
