// Frame buffer: eight banks with read-first arbitration and two read channels.

module frame_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic group_enable,
  output logic busy,

  // writes from ingress
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [8:0] wr_page,
  input  logic [2:0] wr_word,
  input  logic [63:0] wr_data,

  // channel A reads
  input  logic rd_valid_a,
  output logic rd_ready_a,
  input  logic [8:0] rd_page_a,
  input  logic [2:0] rd_word_a,
  output logic rd_data_valid_a,
  output logic [63:0] rd_data_a,

  // channel B reads
  input  logic rd_valid_b,
  output logic rd_ready_b,
  input  logic [8:0] rd_page_b,
  input  logic [2:0] rd_word_b,
  output logic rd_data_valid_b,
  output logic [63:0] rd_data_b
);

  // CHANNEL ARBITRATION
  logic take_a;
  logic take_b;
  logic take_write;
  logic [7:0] posted;

  // B waits only for A in the same bank at another row; the same row is
  // served by A's access.
  assign rd_ready_a = group_enable;
  assign rd_ready_b = group_enable
                   && !(rd_valid_a && rd_word_a == rd_word_b && rd_page_a != rd_page_b);

  assign take_a = rd_valid_a && rd_ready_a;
  assign take_b = rd_valid_b && rd_ready_b;

  // WRITE REQUEST REGISTER
  // Ingress writes are registered before the bank decode, so the eight bank
  // enables start from these flops and not from ingress's word count. A held
  // word leaves as soon as its bank's posted write is gone.
  logic request_valid;
  logic [8:0] request_page;
  logic [2:0] request_word;
  logic [63:0] request_data;

  assign take_write = request_valid && !posted[request_word];
  assign wr_ready = group_enable && (!request_valid || take_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_page <= '0;
      request_word <= '0;
      request_data <= '0;
    end else if (wr_valid && wr_ready) begin
      request_valid <= 1'b1;
      request_page <= wr_page;
      request_word <= wr_word;
      request_data <= wr_data;
    end else if (take_write) begin
      request_valid <= 1'b0;
    end
  end

  // BANKS
  logic [7:0] active;
  logic [7:0][63:0] capture;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic hit_a;
    logic hit_read;
    logic hit_write;
    logic posted_q;
    logic [8:0] write_row_q;
    logic [63:0] write_data_q;
    logic enable_q;
    logic write_q;
    logic [8:0] address_q;
    logic sampled_q;
    logic [63:0] capture_q;
    logic [63:0] read_data;

    // B is held back only by A's read of this bank, so the bank reads
    // whenever either channel asks for it. The row compare of rd_ready_b
    // then stays off the address path, which runs from the north and east
    // transmit units to the bank stack.
    assign hit_a = take_a && rd_word_a == 3'(k);
    assign hit_read = group_enable && ((rd_valid_a && rd_word_a == 3'(k))
                                    || (rd_valid_b && rd_word_b == 3'(k)));
    assign hit_write = take_write && request_word == 3'(k);

    // A write always loads the data register at the bank. It goes to the
    // macro in the same cycle unless a read takes the bank, and otherwise
    // stays posted until the first cycle without a read.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_data_q <= '0;
        write_row_q <= '0;
      end else if (hit_write) begin
        write_data_q <= request_data;
        write_row_q <= request_page;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        posted_q <= 1'b0;
        enable_q <= 1'b0;
        write_q <= 1'b0;
        address_q <= '0;
      end else begin
        enable_q <= hit_read || hit_write || posted_q;
        if (hit_read) begin
          posted_q <= posted_q || hit_write;
          write_q <= 1'b0;
          address_q <= hit_a ? rd_page_a : rd_page_b;
        end else if (posted_q) begin
          posted_q <= 1'b0;
          write_q <= 1'b1;
          address_q <= write_row_q;
        end else if (hit_write) begin
          write_q <= 1'b1;
          address_q <= request_page;
        end
      end
    end

    sram_1p_512x64 u_ram (
      .clk(clk),
      .enable(enable_q),
      .write(write_q),
      .address(address_q),
      .write_data(write_data_q),
      .write_mask({64{1'b1}}),
      .read_data(read_data)
    );

    // CAPTURE AT THE MACRO PINS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sampled_q <= 1'b0;
        capture_q <= '0;
      end else begin
        sampled_q <= enable_q && !write_q;
        if (sampled_q)
          capture_q <= read_data;
      end
    end

    assign posted[k] = posted_q;
    assign active[k] = posted_q || enable_q || sampled_q;
    assign capture[k] = capture_q;
  end

  // READ PIPELINES, REQUEST TO DATA IN FOUR CYCLES
  logic [3:1] stage_a_q;
  logic [3:1] stage_b_q;
  logic [2:0] bank_a_q [3:1];
  logic [2:0] bank_b_q [3:1];
  logic data_valid_a_q;
  logic data_valid_b_q;
  logic [63:0] data_a_q;
  logic [63:0] data_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_q <= '0;
      stage_b_q <= '0;
      for (int s = 1; s <= 3; s++) begin
        bank_a_q[s] <= '0;
        bank_b_q[s] <= '0;
      end
    end else begin
      stage_a_q <= {stage_a_q[2:1], take_a};
      stage_b_q <= {stage_b_q[2:1], take_b};
      bank_a_q[1] <= rd_word_a;
      bank_b_q[1] <= rd_word_b;
      for (int s = 2; s <= 3; s++) begin
        bank_a_q[s] <= bank_a_q[s-1];
        bank_b_q[s] <= bank_b_q[s-1];
      end
    end
  end

  // REGISTERED READ MUXES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_a_q <= 1'b0;
      data_valid_b_q <= 1'b0;
      data_a_q <= '0;
      data_b_q <= '0;
    end else begin
      data_valid_a_q <= stage_a_q[3];
      data_valid_b_q <= stage_b_q[3];
      if (stage_a_q[3])
        data_a_q <= capture[bank_a_q[3]];
      if (stage_b_q[3])
        data_b_q <= capture[bank_b_q[3]];
    end
  end

  assign rd_data_valid_a = data_valid_a_q;
  assign rd_data_a = data_a_q;
  assign rd_data_valid_b = data_valid_b_q;
  assign rd_data_b = data_b_q;

  assign busy = request_valid || (active != 8'd0) || (stage_a_q != 3'd0) || (stage_b_q != 3'd0)
             || data_valid_a_q || data_valid_b_q;

endmodule
