// RMII serializer: preamble, frame, padding, sequence number, FCS and gap.

module rmii_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic group_enable,
  output logic busy,

  // transmit FIFO read side
  input  logic fifo_valid,
  output logic fifo_ready,
  input  logic [76:0] fifo_data,
  input  logic fifo_flush,

  // wire
  output logic [1:0] txd,
  output logic tx_en,
  output logic idle
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    FRAME,
    PAD,
    SEQUENCE,
    CHECK,
    GAP
  } state_t;

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;   // IEEE 802.3, reflected
  localparam int MIN_FRAME = 59;                      // frame and pad bytes
  localparam int GAP_CYCLES = 47;                     // one more passes in IDLE

  // Bits leave least significant first, two per cycle.
  function automatic logic [31:0] crc_dibit(input logic [31:0] crc, input logic [1:0] dibit);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 2; i++)
      value = (value >> 1) ^ ((value[0] ^ dibit[i]) ? CRC_POLY : 32'd0);
    return value;
  endfunction

  state_t state_q;
  logic [1:0] dibit_q;
  logic [10:0] count_q;
  logic [7:0] byte_q;
  logic [63:0] word_q;
  logic [3:0] word_left_q;
  logic word_eop_q;
  logic [7:0] sequence_q;
  logic [31:0] crc_q;
  logic idle_q;
  logic [1:0] txd_q;
  logic tx_en_q;

  logic entry_sop;
  logic entry_eop;
  logic [3:0] entry_bytes;
  logic sending;
  logic byte_end;
  logic start;
  logic discard;
  logic refill;
  logic cut;
  logic [1:0] dibit;

  assign entry_sop = fifo_data[64];
  assign entry_eop = fifo_data[65];
  assign entry_bytes = (entry_eop && fifo_data[68:66] != 3'd0) ? {1'b0, fifo_data[68:66]} : 4'd8;

  assign sending = state_q inside {PREAMBLE, FRAME, PAD, SEQUENCE, CHECK};
  assign byte_end = dibit_q == 2'd3;

  // FIFO READS
  // Outside a frame every entry without sop is stale and is dropped. Inside
  // one, the next word is taken as the last byte of the current one ends.
  assign start = state_q == IDLE && fifo_valid && entry_sop;
  assign discard = state_q == IDLE && fifo_valid && !entry_sop;
  assign refill = state_q == FRAME && byte_end && word_left_q == 4'd0 && !word_eop_q
               && fifo_valid && !entry_sop;
  assign fifo_ready = group_enable && (start || discard || refill);

  // A core reset or an underrun cuts the frame with no FCS.
  assign cut = sending && (fifo_flush
            || (state_q == FRAME && byte_end && word_left_q == 4'd0 && !word_eop_q && !refill));

  assign dibit = state_q == CHECK ? ~crc_q[1:0] : byte_q[1:0];

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= GAP;
      dibit_q <= '0;
      count_q <= '0;
      byte_q <= '0;
      word_q <= '0;
      word_left_q <= '0;
      word_eop_q <= 1'b0;
      sequence_q <= '0;
      crc_q <= '0;
    end else if (cut) begin
      state_q <= GAP;
      count_q <= '0;
    end else begin
      dibit_q <= sending ? dibit_q + 2'd1 : 2'd0;
      byte_q <= byte_q >> 2;

      if (state_q inside {FRAME, PAD, SEQUENCE})
        crc_q <= crc_dibit(crc_q, dibit);
      else if (state_q == CHECK)
        crc_q <= crc_q >> 2;

      unique case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= PREAMBLE;
            count_q <= '0;
            byte_q <= 8'h55;
            word_q <= fifo_data[63:0];
            word_left_q <= entry_bytes;
            word_eop_q <= entry_eop;
            sequence_q <= fifo_data[76:69];
            crc_q <= '1;
          end
        end

        PREAMBLE: begin
          if (byte_end) begin
            count_q <= count_q + 11'd1;
            if (count_q == 11'd7) begin
              state_q <= FRAME;
              count_q <= 11'd1;
              byte_q <= word_q[7:0];
              word_q <= word_q >> 8;
              word_left_q <= word_left_q - 4'd1;
            end else begin
              byte_q <= count_q == 11'd6 ? 8'hD5 : 8'h55;
            end
          end
        end

        FRAME: begin
          if (byte_end) begin
            count_q <= count_q + 11'd1;
            if (word_left_q != 4'd0) begin
              byte_q <= word_q[7:0];
              word_q <= word_q >> 8;
              word_left_q <= word_left_q - 4'd1;
            end else if (refill) begin
              byte_q <= fifo_data[7:0];
              word_q <= {8'd0, fifo_data[63:8]};
              word_left_q <= entry_bytes - 4'd1;
              word_eop_q <= entry_eop;
            end else if (count_q < 11'(MIN_FRAME)) begin
              state_q <= PAD;
              byte_q <= 8'd0;
            end else begin
              state_q <= SEQUENCE;
              byte_q <= sequence_q;
            end
          end
        end

        PAD: begin
          if (byte_end) begin
            count_q <= count_q + 11'd1;
            if (count_q < 11'(MIN_FRAME)) begin
              byte_q <= 8'd0;
            end else begin
              state_q <= SEQUENCE;
              byte_q <= sequence_q;
            end
          end
        end

        SEQUENCE: begin
          if (byte_end) begin
            state_q <= CHECK;
            count_q <= '0;
          end
        end

        CHECK: begin
          if (byte_end) begin
            count_q <= count_q + 11'd1;
            if (count_q == 11'd3) begin
              state_q <= GAP;
              count_q <= '0;
            end
          end
        end

        GAP: begin
          count_q <= count_q + 11'd1;
          if (count_q == 11'(GAP_CYCLES - 1))
            state_q <= IDLE;
        end

        default: begin
          state_q <= GAP;
        end
      endcase
    end
  end

  // OUTPUT REGISTERS
  // The reset clears tx_en at once, without waiting for a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txd_q <= '0;
      tx_en_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      txd_q <= (sending && !cut) ? dibit : 2'd0;
      tx_en_q <= sending && !cut;
      idle_q <= (state_q == IDLE && !start) || (state_q == GAP && count_q == 11'(GAP_CYCLES - 1));
    end
  end

  assign txd = txd_q;
  assign tx_en = tx_en_q;
  assign idle = idle_q;
  assign busy = !idle_q;

endmodule
