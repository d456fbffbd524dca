// RMII receiver for one transmit channel of the bench.

module egr_rmii_monitor #(
  parameter int CHANNEL = 0
) (
  input logic io_clk,
  input logic tx_en,
  input logic [1:0] txd,
  input logic armed
);

  import egr_model::*;

  egr_wire_frame received[$];
  egr_wire_frame current;
  int low_cycles;
  bit [7:0] shift;
  int dibit_count;
  bit active;
  bit was_armed;
  bit skipping;

  initial begin
    current = null;
    low_cycles = -1;
    shift = '0;
    dibit_count = 0;
    active = 0;
    was_armed = 0;
    skipping = 0;
  end

  // Outputs are launched on the rising edge, so they are read on the falling one
  always @(negedge io_clk) begin
    if (!armed) begin
      active = 0;
      was_armed = 0;
      low_cycles = -1;
      skipping = 0;
    end else begin
      if (!was_armed) begin
        was_armed = 1;
        // a frame already under way when checking starts is not judged
        active = 0;
        skipping = tx_en === 1'b1;
      end
      if (skipping) begin
        if (tx_en !== 1'b1) begin
          skipping = 0;
          low_cycles = -1;
        end
      end else if (tx_en === 1'b1) begin
        if (!active) begin
          active = 1;
          current = new();
          current.channel = CHANNEL;
          current.start_ns = $realtime;
          current.gap_cycles = low_cycles;
          current.dibits = 0;
          dibit_count = 0;
        end
        shift = {txd, shift[7:2]};
        dibit_count++;
        current.dibits++;
        if (dibit_count == 4) begin
          current.data.push_back(shift);
          dibit_count = 0;
        end
      end else begin
        if (active) begin
          active = 0;
          current.end_ns = $realtime;
          current.tail_dibits = dibit_count;
          current.tail = shift >> (8 - 2 * dibit_count);
          received.push_back(current);
          current = null;
          low_cycles = 0;
        end
        if (low_cycles >= 0)
          low_cycles++;
      end
    end
  end

endmodule
