// Configuration command decoder for links, the window schedule and the core registers.

module cfg_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic group_enable,
  output logic busy,

  // commands from ingress
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [63:0] cmd_data,

  // link configuration writes to the policer
  output logic cfgw_valid,
  input  logic cfgw_ready,
  output logic [8:0] cfgw_link,
  output logic cfgw_high,
  output logic [31:0] cfgw_data,

  // schedule and registers
  output logic sched_wr_valid,
  output logic [7:0] sched_wr_index,
  output logic [31:0] sched_wr_data,
  output logic schedule_enable,
  output logic [23:0] cycle_length,
  output logic cycle_length_write,       // cycle_length changes at the next edge
  output logic time_load,
  output logic [23:0] time_load_value
);

  localparam logic [3:0] OP_LINK_LOW = 4'd1;
  localparam logic [3:0] OP_LINK_HIGH = 4'd2;
  localparam logic [3:0] OP_SCHEDULE = 4'd3;
  localparam logic [3:0] OP_REGISTER = 4'd4;

  localparam logic [15:0] REG_CONTROL = 16'd0;
  localparam logic [15:0] REG_TIME_LOAD = 16'd1;
  localparam logic [15:0] REG_CYCLE_LENGTH = 16'd2;

  logic [3:0] op;
  logic [15:0] index;
  logic [31:0] value;
  logic take;

  assign op = cmd_data[63:60];
  assign index = cmd_data[47:32];
  assign value = cmd_data[31:0];

  // One command at a time: a link write must reach the policer before the next is taken.
  assign cmd_ready = group_enable && !cfgw_valid;
  assign take = cmd_valid && cmd_ready;

  assign busy = cfgw_valid || sched_wr_valid || time_load;
  assign cycle_length_write = take && (op == OP_REGISTER) && (index == REG_CYCLE_LENGTH);

  // LINK WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfgw_valid <= 1'b0;
      cfgw_link <= '0;
      cfgw_high <= 1'b0;
      cfgw_data <= '0;
    end else if (take && (op == OP_LINK_LOW || op == OP_LINK_HIGH)) begin
      cfgw_valid <= 1'b1;
      cfgw_link <= index[8:0];
      cfgw_high <= (op == OP_LINK_HIGH);
      cfgw_data <= value;
    end else if (cfgw_ready) begin
      cfgw_valid <= 1'b0;
    end
  end

  // SCHEDULE WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_wr_valid <= 1'b0;
      sched_wr_index <= '0;
      sched_wr_data <= '0;
    end else begin
      sched_wr_valid <= take && (op == OP_SCHEDULE);
      if (take && op == OP_SCHEDULE) begin
        sched_wr_index <= index[7:0];
        sched_wr_data <= value;
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_enable <= 1'b0;
      cycle_length <= '0;
      time_load <= 1'b0;
      time_load_value <= '0;
    end else begin
      time_load <= take && (op == OP_REGISTER) && (index == REG_TIME_LOAD);
      if (take && op == OP_REGISTER) begin
        if (index == REG_CONTROL)
          schedule_enable <= value[0];
        if (index == REG_TIME_LOAD)
          time_load_value <= value[23:0];
        if (index == REG_CYCLE_LENGTH)
          cycle_length <= value[23:0];
      end
    end
  end

endmodule
