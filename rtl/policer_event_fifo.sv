// Event queue of the state pipeline for releases, saves and completions.

module policer_event_fifo (
  input  logic clk,
  input  logic rst_n,
  input  logic accept,

  // array events
  input  logic release_valid,
  input  logic [8:0] release_link,
  input  logic [23:0] release_time,
  input  logic save_valid,
  input  logic [8:0] save_link,
  input  logic [1:0] save_pending,
  input  logic save_dual,
  input  logic save_eligible,

  // completions of tx_ctrl A and B
  input  logic done_valid_a,
  output logic done_ready_a,
  input  logic [8:0] done_first_a,
  input  logic [8:0] done_last_a,
  input  logic done_dual_a,
  input  logic done_valid_b,
  output logic done_ready_b,
  input  logic [8:0] done_first_b,
  input  logic [8:0] done_last_b,
  input  logic done_dual_b,

  // oldest event
  output logic event_valid,
  output logic [1:0] event_kind,
  output logic [8:0] event_link,
  output logic [23:0] event_data,
  input  logic event_pop,
  output logic [1:0][8:0] next_link      // next cycle's oldest link, without and with a pop
);

  localparam logic [1:0] KIND_RELEASE = 2'd0;
  localparam logic [1:0] KIND_SAVE = 2'd1;
  localparam logic [1:0] KIND_DONE = 2'd2;

  localparam int DEPTH = 4;

  logic [1:0] kind [DEPTH];
  logic [8:0] link [DEPTH];
  logic [23:0] data [DEPTH];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;

  // ACCEPTANCE
  // Array events have no ready and are always taken. A completion waits until
  // the queue could still hold a release and a save arriving with it.
  logic take_release;
  logic take_save;
  logic take_done_a;
  logic take_done_b;
  logic take_done;
  logic [8:0] done_first;
  logic [8:0] done_last;
  logic done_dual;

  assign done_ready_a = accept && (count <= 3'd1);
  assign done_ready_b = accept && (count <= 3'd1) && !done_valid_a;

  assign take_release = release_valid;
  assign take_save = save_valid;
  assign take_done_a = done_valid_a && done_ready_a;
  assign take_done_b = done_valid_b && done_ready_b;
  assign take_done = take_done_a || take_done_b;

  assign done_first = take_done_a ? done_first_a : done_first_b;
  assign done_last = take_done_a ? done_last_a : done_last_b;
  assign done_dual = take_done_a ? done_dual_a : done_dual_b;

  // SLOTS
  logic [1:0] save_slot;
  logic [1:0] done_slot;

  assign save_slot = write_pointer + {1'b0, take_release};
  assign done_slot = save_slot + {1'b0, take_save};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        kind[i] <= KIND_RELEASE;
        link[i] <= '0;
        data[i] <= '0;
      end
    end else begin
      if (take_release) begin
        kind[write_pointer] <= KIND_RELEASE;
        link[write_pointer] <= release_link;
        data[write_pointer] <= release_time;
      end
      if (take_save) begin
        kind[save_slot] <= KIND_SAVE;
        link[save_slot] <= save_link;
        data[save_slot] <= {20'd0, save_dual, save_eligible, save_pending};
      end
      if (take_done) begin
        kind[done_slot] <= KIND_DONE;
        link[done_slot] <= done_first;
        data[done_slot] <= {14'd0, done_dual, done_last};
      end
    end
  end

  // POINTERS
  logic [2:0] taken;

  assign taken = {2'd0, take_release} + {2'd0, take_save} + {2'd0, take_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + taken[1:0];
      if (event_pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + taken - {2'd0, event_pop};
    end
  end

  // OLDEST EVENT REGISTERS
  // The slot at the read pointer and the one after it are kept in registers
  // as they stand after this cycle's writes, so that the issue logic starts
  // from flops, and the registered pop picks one of them.
  logic [1:0][1:0] head_kind;
  logic [1:0][8:0] head_link;
  logic [1:0][23:0] head_data;
  logic [1:0][1:0] head_kind_q;
  logic [1:0][8:0] head_link_q;
  logic [1:0][23:0] head_data_q;
  logic popped_q;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [1:0] slot;
      slot = read_pointer + 2'(n);
      head_kind[n] = kind[slot];
      head_link[n] = link[slot];
      head_data[n] = data[slot];
      if (take_release && write_pointer == slot) begin
        head_kind[n] = KIND_RELEASE;
        head_link[n] = release_link;
        head_data[n] = release_time;
      end
      if (take_save && save_slot == slot) begin
        head_kind[n] = KIND_SAVE;
        head_link[n] = save_link;
        head_data[n] = {20'd0, save_dual, save_eligible, save_pending};
      end
      if (take_done && done_slot == slot) begin
        head_kind[n] = KIND_DONE;
        head_link[n] = done_first;
        head_data[n] = {14'd0, done_dual, done_last};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_kind_q <= {KIND_RELEASE, KIND_RELEASE};
      head_link_q <= '0;
      head_data_q <= '0;
      popped_q <= 1'b0;
    end else begin
      head_kind_q <= head_kind;
      head_link_q <= head_link;
      head_data_q <= head_data;
      popped_q <= event_pop;
    end
  end

  assign next_link = head_link;

  assign event_kind = popped_q ? head_kind_q[1] : head_kind_q[0];
  assign event_link = popped_q ? head_link_q[1] : head_link_q[0];
  assign event_data = popped_q ? head_data_q[1] : head_data_q[0];

  assign event_valid = (count != 3'd0);

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, count} + {1'b0, taken} <= 4'd4 + {3'd0, event_pop}));

endmodule
