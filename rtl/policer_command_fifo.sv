// Queue of the state pipeline's commands to the queue manager.

module policer_command_fifo (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [43:0] push_data,
  output logic [2:0] count,
  output logic out_valid,
  input  logic out_ready,
  output logic [43:0] out_data
);

  localparam int DEPTH = 4;

  logic [43:0] store [DEPTH];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic pop;

  assign pop = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++)
        store[i] <= '0;
    end else if (push) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign out_valid = (count != 3'd0);
  assign out_data = store[read_pointer];

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 3'd4));

endmodule
