// Root clock gates of the unit groups and their always-on enable registers.

module clock_ctrl (
  input  logic core_clk,
  input  logic io_clk,
  input  logic core_rst_n,
  input  logic io_rst_n,
  input  logic scan_en,

  // busy or a valid into the group, one cycle ahead of the gate
  input  logic ingress_wake,
  input  logic queue_wake,
  input  logic buffer_wake,
  input  logic array_wake,
  input  logic txa_wake,
  input  logic txb_wake,
  input  logic host_wake,
  input  logic rmii_a_wake,
  input  logic rmii_b_wake,

  // gated clocks
  output logic ingress_clk,
  output logic queue_clk,
  output logic buffer_clk,
  output logic array_clk,
  output logic txa_clk,
  output logic txb_clk,
  output logic host_clk,
  output logic rmii_a_clk,
  output logic rmii_b_clk,

  // enable register values, for ready gating
  output logic group_enable_ingress,
  output logic group_enable_queue,
  output logic group_enable_buffer,
  output logic group_enable_array,
  output logic group_enable_txa,
  output logic group_enable_txb,
  output logic group_enable_host,
  output logic group_enable_rmii_a,
  output logic group_enable_rmii_b
);

  // The enable registers sit beside their gates and start enabled, so every
  // group runs through reset and initialization.

  // CORE CLOCK GROUPS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_enable_ingress <= 1'b1;
      group_enable_queue <= 1'b1;
      group_enable_buffer <= 1'b1;
      group_enable_array <= 1'b1;
      group_enable_txa <= 1'b1;
      group_enable_txb <= 1'b1;
    end else begin
      group_enable_ingress <= ingress_wake;
      group_enable_queue <= queue_wake;
      group_enable_buffer <= buffer_wake;
      group_enable_array <= array_wake;
      group_enable_txa <= txa_wake;
      group_enable_txb <= txb_wake;
    end
  end

  clk_gate u_gate_ingress (
    .clk(core_clk),
    .enable(group_enable_ingress),
    .test_enable(scan_en),
    .gated_clk(ingress_clk)
  );

  clk_gate u_gate_queue (
    .clk(core_clk),
    .enable(group_enable_queue),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  clk_gate u_gate_buffer (
    .clk(core_clk),
    .enable(group_enable_buffer),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  clk_gate u_gate_array (
    .clk(core_clk),
    .enable(group_enable_array),
    .test_enable(scan_en),
    .gated_clk(array_clk)
  );

  clk_gate u_gate_txa (
    .clk(core_clk),
    .enable(group_enable_txa),
    .test_enable(scan_en),
    .gated_clk(txa_clk)
  );

  clk_gate u_gate_txb (
    .clk(core_clk),
    .enable(group_enable_txb),
    .test_enable(scan_en),
    .gated_clk(txb_clk)
  );

  // IO CLOCK GROUPS
  always_ff @(posedge io_clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      group_enable_host <= 1'b1;
      group_enable_rmii_a <= 1'b1;
      group_enable_rmii_b <= 1'b1;
    end else begin
      group_enable_host <= host_wake;
      group_enable_rmii_a <= rmii_a_wake;
      group_enable_rmii_b <= rmii_b_wake;
    end
  end

  clk_gate u_gate_host (
    .clk(io_clk),
    .enable(group_enable_host),
    .test_enable(scan_en),
    .gated_clk(host_clk)
  );

  clk_gate u_gate_rmii_a (
    .clk(io_clk),
    .enable(group_enable_rmii_a),
    .test_enable(scan_en),
    .gated_clk(rmii_a_clk)
  );

  clk_gate u_gate_rmii_b (
    .clk(io_clk),
    .enable(group_enable_rmii_b),
    .test_enable(scan_en),
    .gated_clk(rmii_b_clk)
  );

endmodule
