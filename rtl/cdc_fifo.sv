// Gray-pointer FIFO between two asynchronous clock domains.

module cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_flush,
  output logic [$clog2(DEPTH):0] wr_level,
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_flush
);

  localparam int ADDR = $clog2(DEPTH);
  localparam int PTR = ADDR + 1;

  logic [WIDTH-1:0] store_q [DEPTH];   // written in the write domain only

  logic rd_running_w;
  logic wr_take;
  logic [PTR-1:0] wr_bin_q;
  logic [PTR-1:0] wr_gray_q;
  logic [PTR-1:0] wr_bin_next;
  logic [PTR-1:0] rd_gray_meta;
  logic [PTR-1:0] rd_gray_sync_q;
  logic [PTR-1:0] rd_bin_w;

  logic wr_running_r;
  logic rd_take;
  logic [PTR-1:0] rd_bin_q;
  logic [PTR-1:0] rd_gray_q;
  logic [PTR-1:0] rd_bin_next;
  logic [PTR-1:0] wr_gray_meta;
  logic [PTR-1:0] wr_gray_sync_q;

  // WRITE SIDE
  sync_cell u_rd_reset_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_rst_n),
    .q(rd_running_w)
  );

  for (genvar i = 0; i < PTR; i++) begin : g_rd_sync
    sync_cell u_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray_q[i]),
      .q(rd_gray_meta[i])
    );
  end

  // A third stage on each pointer keeps it a cycle behind the reset level,
  // so a peer reset is seen no later than the pointer change it caused.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_sync_q <= '0;
    end else begin
      rd_gray_sync_q <= rd_gray_meta;
    end
  end

  for (genvar i = 0; i < PTR; i++) begin : g_rd_bin
    assign rd_bin_w[i] = ^rd_gray_sync_q[PTR-1:i];
  end

  assign wr_flush = !rd_running_w;
  assign wr_level = wr_bin_q - rd_bin_w;
  assign wr_ready = !wr_flush && (wr_gray_q != {~rd_gray_sync_q[PTR-1:PTR-2], rd_gray_sync_q[PTR-3:0]});
  assign wr_take = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin_q + PTR'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_flush) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_take) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // The words have no reset. A write-side reset reaches the reader one or
  // two read edges late, and words taken in that time must be the ones written.
  for (genvar k = 0; k < DEPTH; k++) begin : g_store
    always_ff @(posedge wr_clk) begin
      if (wr_take && wr_bin_q[ADDR-1:0] == ADDR'(k)) begin
        store_q[k] <= wr_data;
      end
    end
  end

  // READ SIDE
  sync_cell u_wr_reset_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_rst_n),
    .q(wr_running_r)
  );

  for (genvar i = 0; i < PTR; i++) begin : g_wr_sync
    sync_cell u_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray_q[i]),
      .q(wr_gray_meta[i])
    );
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_sync_q <= '0;
    end else begin
      wr_gray_sync_q <= wr_gray_meta;
    end
  end

  // Reads wait for the writer's reset level as well as its pointer, so an
  // emptied pointer can never be mistaken for a full one.
  assign rd_flush = !wr_running_r;
  assign rd_valid = !rd_flush && (rd_gray_q != wr_gray_sync_q);
  assign rd_take = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin_q + PTR'(1);
  assign rd_data = store_q[rd_bin_q[ADDR-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_flush) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_take) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
