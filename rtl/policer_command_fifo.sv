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

  // OLDEST COMMAND REGISTERS
  // The slot at the read pointer and the one after it are kept in registers
  // as they stand after this cycle's push, so the queue manager's decode
  // starts from flops, and the registered pop picks one of them.
  logic [1:0][43:0] head_data;
  logic [1:0][43:0] head_data_q;
  logic popped_q;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [1:0] slot;
      slot = read_pointer + 2'(n);
      head_data[n] = store[slot];
      if (push && write_pointer == slot)
        head_data[n] = push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data_q <= '0;
      popped_q <= 1'b0;
    end else begin
      head_data_q <= head_data;
      popped_q <= pop;
    end
  end

  assign out_valid = (count != 3'd0);
  assign out_data = popped_q ? head_data_q[1] : head_data_q[0];

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 3'd4));

endmodule
