// Pipelined tree that finds the entry an offer would replace.

module elig_victim_tree #(
  parameter int ENTRIES = 32,
  parameter int KEY_WIDTH = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [ENTRIES-1:0][KEY_WIDTH-1:0] keys,  // lowest key is replaced first
  output logic [$clog2(ENTRIES)-1:0] victim_index,
  output logic [KEY_WIDTH-1:0] victim_key
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int LEVELS = INDEX_WIDTH;
  localparam int LEAVES = 1 << LEVELS;

  // Registers after odd levels and after the root. Equal keys go to the
  // lower index, and missing leaves carry the highest key.
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int NODES = LEAVES >> l;

    logic [NODES-1:0][KEY_WIDTH-1:0] key;
    logic [NODES-1:0][INDEX_WIDTH-1:0] index;

    if (l == 0) begin : leaves
      for (genvar n = 0; n < NODES; n++) begin : leaf
        if (n < ENTRIES) begin : present
          assign key[n] = keys[n];
        end else begin : absent
          assign key[n] = '1;
        end
        assign index[n] = INDEX_WIDTH'(n);
      end
    end else begin : merge
      localparam bit REGISTERED = (l % 2 == 1) || (l == LEVELS);

      logic [NODES-1:0][KEY_WIDTH-1:0] merged_key;
      logic [NODES-1:0][INDEX_WIDTH-1:0] merged_index;

      for (genvar n = 0; n < NODES; n++) begin : node
        logic take_right;

        assign take_right = level[l-1].key[2*n+1] < level[l-1].key[2*n];
        assign merged_key[n] = take_right ? level[l-1].key[2*n+1] : level[l-1].key[2*n];
        assign merged_index[n] = take_right ? level[l-1].index[2*n+1] : level[l-1].index[2*n];
      end

      if (REGISTERED) begin : stage
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            key <= '0;
            index <= '0;
          end else begin
            key <= merged_key;
            index <= merged_index;
          end
        end
      end else begin : pass
        assign key = merged_key;
        assign index = merged_index;
      end
    end
  end

  assign victim_index = level[LEVELS].index[0];
  assign victim_key = level[LEVELS].key[0];

endmodule
