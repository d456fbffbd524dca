// Host bus receiver: input register, word pairing and the host_ready flag.

module host_rx (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic core_rst_n,

  // host bus
  input  logic [31:0] host_data,
  input  logic host_valid,
  input  logic host_sop,
  input  logic host_eop,
  input  logic [1:0] host_bytes,
  output logic host_ready,

  // core status
  input  logic core_init_done,

  // host FIFO write side
  output logic fifo_valid,
  input  logic fifo_ready,
  output logic [68:0] fifo_data,
  input  logic fifo_flush,
  input  logic [4:0] fifo_level,

  // clock gating
  output logic capture,
  output logic busy
);

  // INPUT REGISTER, ALWAYS CLOCKED
  logic ready_q;
  logic word_valid_q;
  logic [31:0] word_data_q;
  logic word_sop_q;
  logic word_eop_q;
  logic [1:0] word_bytes_q;

  assign capture = host_valid && ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_data_q <= '0;
      word_sop_q <= 1'b0;
      word_eop_q <= 1'b0;
      word_bytes_q <= '0;
    end else begin
      word_valid_q <= capture;
      if (capture) begin
        word_data_q <= host_data;
        word_sop_q <= host_sop;
        word_eop_q <= host_eop;
        word_bytes_q <= host_bytes;
      end
    end
  end

  // READY
  logic init_done_sync;

  sync_cell u_init_done_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_init_done),
    .q(init_done_sync)
  );

  // A core reset clears ready at once. Its release is asynchronous here but
  // harmless, since the synchronized flush still holds the next value low.
  logic ready_rst_n;

  assign ready_rst_n = rst_n && core_rst_n;

  // Ready is registered, so the FIFO must have room for the word in the
  // input register, the word that may be taken at this edge, and one more.
  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done_sync && !fifo_flush
              && (fifo_level + 5'(fifo_valid) + 5'(capture) < 5'd16);
    end
  end

  assign host_ready = ready_q;

  // PAIRING, GATED CLOCK
  logic half_valid_q;
  logic half_sop_q;
  logic [31:0] half_data_q;
  logic pair;
  logic [2:0] end_bytes;

  // A word with sop opens a new packet. A half entry still pending belongs
  // to a packet that the framing rules drop, so it is discarded.
  assign pair = half_valid_q && !word_sop_q;

  always_comb begin
    if (!word_eop_q)
      end_bytes = 3'd0;
    else if (pair)
      end_bytes = {word_bytes_q != 2'd0, word_bytes_q};
    else
      end_bytes = {word_bytes_q == 2'd0, word_bytes_q};
  end

  assign fifo_valid = word_valid_q && (word_eop_q || pair);
  assign fifo_data[68:66] = end_bytes;
  assign fifo_data[65] = word_eop_q;
  assign fifo_data[64] = pair ? half_sop_q : word_sop_q;
  assign fifo_data[63:32] = pair ? word_data_q : 32'd0;
  assign fifo_data[31:0] = pair ? half_data_q : word_data_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid_q <= 1'b0;
      half_sop_q <= 1'b0;
      half_data_q <= '0;
    end else if (fifo_flush) begin
      half_valid_q <= 1'b0;
    end else if (word_valid_q) begin
      half_valid_q <= !word_eop_q && !pair;
      if (!pair) begin
        half_sop_q <= word_sop_q;
        half_data_q <= word_data_q;
      end
    end
  end

  // The ready rule leaves the FIFO room for every word that was taken.
  fifo_never_full: assert property (
    @(posedge clk) disable iff (!rst_n)
    !fifo_valid || fifo_ready || fifo_flush);

  // Keeps the gate open long enough to drop a half entry on a core reset.
  assign busy = half_valid_q && fifo_flush;

endmodule
