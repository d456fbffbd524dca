// Pipelined tree that picks the highest-ranked qualified entry for one channel.

module elig_select_tree #(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [ENTRIES-1:0] qualified,
  input  logic [ENTRIES*(ENTRIES-1)/2-1:0] ranks_above,  // pair (i, j), i < j: entry i ranks above entry j
  input  logic kill_valid,
  input  logic [$clog2(ENTRIES)-1:0] kill_index,
  output logic winner_valid,
  output logic [$clog2(ENTRIES)-1:0] winner_index,
  output logic busy                        // a valid bit in any stage register
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int LEVELS = INDEX_WIDTH;
  localparam int LEAVES = 1 << LEVELS;

  logic [LEVELS:0] stage_valid;

  function automatic int pair(input int upper, input int lower);
    return upper * ENTRIES - (upper * (upper + 1)) / 2 + (lower - upper - 1);
  endfunction

  // The first three levels share a stage; each higher level has its own,
  // because its order-bit lookup is a wider multiplexer.
  //
  // A killed partial winner poisons every result built on it, since the
  // entry it beat is no longer in the pipeline to take its place.
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int NODES = LEAVES >> l;

    logic [NODES-1:0] valid;
    logic [NODES-1:0] poisoned;
    logic [NODES-1:0][INDEX_WIDTH-1:0] index;

    if (l == 0) begin : leaves
      for (genvar n = 0; n < NODES; n++) begin : leaf
        if (n < ENTRIES) begin : present
          assign valid[n] = qualified[n];
        end else begin : absent
          assign valid[n] = 1'b0;
        end
        assign index[n] = INDEX_WIDTH'(n);
      end
      assign poisoned = '0;
      assign stage_valid[l] = 1'b0;
    end else begin : merge
      localparam int HALF = 1 << (l - 1);
      localparam bit REGISTERED = (l >= 3) || (l == LEVELS);

      logic [NODES-1:0] merged_valid;
      logic [NODES-1:0] merged_poisoned;
      logic [NODES-1:0][INDEX_WIDTH-1:0] merged_index;

      for (genvar n = 0; n < NODES; n++) begin : node
        logic [HALF*HALF-1:0] order_table;
        logic left_valid;
        logic right_valid;
        logic [INDEX_WIDTH-1:0] left_index;
        logic [INDEX_WIDTH-1:0] right_index;
        logic left_above;
        logic take_left;

        assign left_valid = level[l-1].valid[2*n];
        assign right_valid = level[l-1].valid[2*n+1];
        assign left_index = level[l-1].index[2*n];
        assign right_index = level[l-1].index[2*n+1];

        // ORDER BITS BETWEEN THE TWO SUBTREES
        for (genvar a = 0; a < HALF; a++) begin : upper
          for (genvar b = 0; b < HALF; b++) begin : lower
            if (2*n*HALF + HALF + b < ENTRIES) begin : present
              assign order_table[a*HALF+b] = ranks_above[pair(2*n*HALF + a, 2*n*HALF + HALF + b)];
            end else begin : absent
              assign order_table[a*HALF+b] = 1'b0;
            end
          end
        end

        if (l == 1) begin : single
          assign left_above = order_table[0];
        end else begin : lookup
          assign left_above = order_table[{left_index[l-2:0], right_index[l-2:0]}];
        end

        assign take_left = left_valid && (!right_valid || left_above);
        assign merged_valid[n] = left_valid || right_valid;
        assign merged_poisoned[n] = level[l-1].poisoned[2*n] || level[l-1].poisoned[2*n+1];
        assign merged_index[n] = take_left ? left_index : right_index;
      end

      if (REGISTERED) begin : stage
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            valid <= '0;
            poisoned <= '0;
            index <= '0;
          end else begin
            valid <= merged_valid;
            index <= merged_index;
            for (int n = 0; n < NODES; n++)
              poisoned[n] <= merged_poisoned[n]
                          || (kill_valid && merged_valid[n] && merged_index[n] == kill_index);
          end
        end
        assign stage_valid[l] = (valid != '0);
      end else begin : pass
        assign valid = merged_valid;
        assign poisoned = merged_poisoned;
        assign index = merged_index;
        assign stage_valid[l] = 1'b0;
      end
    end
  end

  assign winner_valid = level[LEVELS].valid[0] && !level[LEVELS].poisoned[0];
  assign winner_index = level[LEVELS].index[0];
  assign busy = (stage_valid != '0);

endmodule
