// Per-link state pipeline over the configuration and state SRAMs.

module policer (
  input  logic clk,
  input  logic rst_n,
  input  logic group_enable,
  output logic busy,
  output logic init_done,
  input  logic [23:0] time_now,
  input  logic [8:0] time_link,          // time_now[11:3]

  // open from ingress
  input  logic open_valid,
  output logic open_ready,
  input  logic [8:0] open_link,
  output logic open_done,
  output logic [10:0] open_max_length,
  output logic open_enable,

  // enqueue from ingress
  input  logic enq_valid,
  output logic enq_ready,
  input  logic [8:0] enq_link,
  input  logic [8:0] enq_first,
  input  logic [8:0] enq_last,
  input  logic [10:0] enq_length,
  input  logic [15:0] enq_identifier,
  input  logic enq_cut,

  // configuration writes from cfg_ctrl
  input  logic cfgw_valid,
  output logic cfgw_ready,
  input  logic [8:0] cfgw_link,
  input  logic cfgw_high,
  input  logic [31:0] cfgw_data,

  // load from the queue manager
  input  logic load_valid,
  output logic load_ready,
  input  logic [8:0] load_link,
  output logic load_done,
  output logic [8:0] load_head,
  output logic [23:0] load_next_eligible,
  output logic load_passed,
  output logic [7:0] load_sequence,
  output logic [2:0] load_priority,
  output logic [1:0] load_pending,
  output logic load_dual,

  // new head from the queue manager
  input  logic head_valid,
  output logic head_ready,
  input  logic [8:0] head_link,
  input  logic [8:0] head_page,

  // array events
  input  logic release_valid,
  input  logic [8:0] release_link,
  input  logic [23:0] release_time,
  input  logic save_valid,
  input  logic [8:0] save_link,
  input  logic [1:0] save_pending,
  input  logic save_dual,
  input  logic save_eligible,

  // completions from tx_ctrl A and B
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

  // commands to the queue manager
  output logic qm_valid,
  input  logic qm_ready,
  output logic qm_set_length,
  output logic qm_append,
  output logic qm_free,
  output logic qm_advance,
  output logic qm_backlog_set,
  output logic qm_dual,
  output logic [8:0] qm_link,
  output logic [8:0] qm_first,
  output logic [8:0] qm_tail,
  output logic [10:0] qm_length
);

  typedef enum logic [3:0] {
    OP_INIT,
    OP_RELEASE,
    OP_SAVE,
    OP_DONE,
    OP_HEAD,
    OP_ENQUEUE,
    OP_CONFIG,
    OP_OPEN,
    OP_LOAD,
    OP_SCRUB
  } op_t;

  localparam logic [1:0] KIND_RELEASE = 2'd0;
  localparam logic [1:0] KIND_SAVE = 2'd1;

  localparam logic [10:0] SHORTEST_FRAME = 11'd17;
  localparam int COMMAND_DEPTH = 4;

  // Operation payload, by operation:
  //   enqueue     first 8:0, last 17:9, length 28:18, identifier 44:29, cut 45
  //   completion  first 8:0, last 17:9, dual 45
  //   release     time 23:0
  //   save        pending 1:0, dual 2, eligible 45
  //   head        page 8:0
  //   scrub       time 23:0
  //   config      data 31:0, high 45
  localparam int FLAG = 45;

  // PIPELINE REGISTERS
  logic s1_valid;
  op_t s1_op;
  logic [8:0] s1_link;
  logic [8:0] s1_address;                // s1_link for the SRAMs only
  logic [45:0] s1_payload;
  logic s1_has_link;
  logic s1_command;
  logic s1_config_enable;
  logic s1_config_write;
  logic s1_mask_high;
  logic s1_mask_low;
  logic s1_state_read;

  logic s2_valid;
  op_t s2_op;
  logic [8:0] s2_link;
  logic [45:0] s2_payload;
  logic s2_has_link;
  logic s2_command;

  logic s3_valid;
  op_t s3_op;
  logic [9:0] s3_is;                     // s3_op one-hot
  logic s3_frame_ok;                     // not cut, not too short
  logic [8:0] s3_link;
  logic [45:0] s3_payload;
  logic s3_has_link;
  logic s3_command;

  logic s4_valid;
  op_t s4_op;
  logic [8:0] s4_link;
  logic s4_has_link;
  logic s4_write0;
  logic s4_write1;
  logic s4_admit;                        // not an enqueue, or an admitted one
  logic s4_push;
  logic [43:0] s4_command;
  logic [31:0] s4_state0;
  logic [31:0] s4_state1;
  logic [11:0] s4_answer;

  // SRAMS
  logic [63:0] config_read;
  logic [31:0] state0_read;
  logic [31:0] state1_read;
  logic [63:0] config_word;
  logic [31:0] state0_word;
  logic [31:0] state1_word;

  sram_1p_512x64 u_config_ram (
    .clk(clk),
    .enable(s1_config_enable),
    .write(s1_config_write),
    .address(s1_address),
    .write_data({s1_payload[31:0], s1_payload[31:0]}),
    .write_mask({{32{s1_mask_high}}, {32{s1_mask_low}}}),
    .read_data(config_read)
  );

  sram_2p_512x32 u_state0_ram (
    .clk(clk),
    .read_enable(s1_state_read),
    .read_address(s1_address),
    .read_data(state0_read),
    .write_enable(s4_write0),
    .write_address(s4_link),
    .write_data(s4_state0),
    .write_mask('1)
  );

  // The admit decision qualifies the write enable after its register, so it
  // has a cycle of its own to reach the macro from the stage 3 logic.
  sram_2p_512x32 u_state1_ram (
    .clk(clk),
    .read_enable(s1_state_read),
    .read_address(s1_address),
    .read_data(state1_read),
    .write_enable(s4_write1 && s4_admit),
    .write_address(s4_link),
    .write_data(s4_state1),
    .write_mask('1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_word <= '0;
      state0_word <= '0;
      state1_word <= '0;
    end else begin
      config_word <= config_read;
      state0_word <= state0_read;
      state1_word <= state1_read;
    end
  end

  // EVENT QUEUE
  logic event_valid;
  logic [1:0] event_kind;
  logic [8:0] event_link;
  logic [23:0] event_data;
  logic event_pop;
  logic [1:0][8:0] event_next_link;
  logic accept;

  assign accept = group_enable && init_done;

  policer_event_fifo u_event_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .accept(accept),
    .release_valid(release_valid),
    .release_link(release_link),
    .release_time(release_time),
    .save_valid(save_valid),
    .save_link(save_link),
    .save_pending(save_pending),
    .save_dual(save_dual),
    .save_eligible(save_eligible),
    .done_valid_a(done_valid_a),
    .done_ready_a(done_ready_a),
    .done_first_a(done_first_a),
    .done_last_a(done_last_a),
    .done_dual_a(done_dual_a),
    .done_valid_b(done_valid_b),
    .done_ready_b(done_ready_b),
    .done_first_b(done_first_b),
    .done_last_b(done_last_b),
    .done_dual_b(done_dual_b),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_link(event_link),
    .event_data(event_data),
    .event_pop(event_pop),
    .next_link(event_next_link)
  );

  // COMMAND QUEUE
  logic command_push;
  logic [43:0] command_data;
  logic [2:0] command_count;

  policer_command_fifo u_command_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(command_push),
    .push_data(command_data),
    .count(command_count),
    .out_valid(qm_valid),
    .out_ready(qm_ready),
    .out_data({qm_set_length, qm_append, qm_free, qm_advance, qm_backlog_set, qm_dual,
               qm_link, qm_first, qm_tail, qm_length})
  );

  // INITIALIZATION
  logic [8:0] init_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_link <= '0;
    end else if (!init_done) begin
      init_link <= init_link + 9'd1;
      if (init_link == 9'd511)
        init_done <= 1'b1;
    end
  end

  // SCRUB
  logic [8:0] scrub_link;
  logic [8:0] scrubbed_link;
  logic scrub_due;

  // The link to visit follows the time base, so the scrub paces itself while the
  // group's clock is stopped.
  assign scrub_link = time_link;
  assign scrub_due = init_done && (scrubbed_link != scrub_link);

  // HAZARDS
  function automatic logic in_flight(input logic [8:0] link,
                                     input logic v1, input logic h1, input logic [8:0] l1,
                                     input logic v2, input logic h2, input logic [8:0] l2,
                                     input logic v3, input logic h3, input logic [8:0] l3,
                                     input logic v4, input logic h4, input logic [8:0] l4);
    return (v1 && h1 && l1 == link) || (v2 && h2 && l2 == link)
        || (v3 && h3 && l3 == link) || (v4 && h4 && l4 == link);
  endfunction

  logic busy_event;
  logic busy_head;
  logic busy_enqueue;
  logic busy_load;
  logic busy_scrub;
  logic room;
  logic [3:0] commands_in_flight;

  // The oldest event is compared with stages 2 to 4 a cycle ahead, for both
  // links that it can have then, and only stage 1 is compared live.
  // The pop picks between the two results only at the end.
  logic [1:0] event_busy_later;
  logic [1:0][8:0] event_link_q;
  logic [1:0] event_busy_now;
  logic event_popped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_busy_later <= '0;
      event_link_q <= '0;
      event_popped_q <= 1'b0;
    end else begin
      for (int n = 0; n < 2; n++)
        event_busy_later[n] <= in_flight(event_next_link[n], s1_valid, s1_has_link, s1_link,
                                         s2_valid, s2_has_link, s2_link, s3_valid, s3_has_link, s3_link,
                                         1'b0, 1'b0, 9'd0);
      event_link_q <= event_next_link;
      event_popped_q <= event_pop;
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++)
      event_busy_now[n] = event_busy_later[n] || (s1_valid && s1_has_link && s1_link == event_link_q[n]);
  end

  assign busy_event = event_popped_q ? event_busy_now[1] : event_busy_now[0];

  event_busy_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    busy_event == in_flight(event_link, s1_valid, s1_has_link, s1_link, s2_valid, s2_has_link, s2_link,
                            s3_valid, s3_has_link, s3_link, s4_valid, s4_has_link, s4_link));

  // A load is taken into a register of its own before it can issue, so the
  // issue select never waits for the queue manager's link wires. Its link is
  // compared with stages 2 to 4 a cycle ahead, as the event's is.
  logic load_held;
  logic [8:0] load_held_link;
  logic load_take;
  logic pick_load;
  logic [8:0] load_next_link;
  logic load_busy_later;

  assign load_ready = group_enable && init_done && !load_held;
  assign load_take = load_valid && load_ready;
  assign load_next_link = load_take ? load_link : load_held_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_held <= 1'b0;
      load_held_link <= '0;
      load_busy_later <= 1'b0;
    end else begin
      if (load_take) begin
        load_held <= 1'b1;
        load_held_link <= load_link;
      end else if (pick_load) begin
        load_held <= 1'b0;
      end
      load_busy_later <= in_flight(load_next_link, s1_valid, s1_has_link, s1_link,
                                   s2_valid, s2_has_link, s2_link, s3_valid, s3_has_link, s3_link,
                                   1'b0, 1'b0, 9'd0);
    end
  end

  assign busy_head = in_flight(head_link, s1_valid, s1_has_link, s1_link, s2_valid, s2_has_link, s2_link,
                               s3_valid, s3_has_link, s3_link, s4_valid, s4_has_link, s4_link);
  assign busy_enqueue = in_flight(enq_link, s1_valid, s1_has_link, s1_link, s2_valid, s2_has_link, s2_link,
                                  s3_valid, s3_has_link, s3_link, s4_valid, s4_has_link, s4_link);
  assign busy_load = load_busy_later || (s1_valid && s1_has_link && s1_link == load_held_link);

  load_busy_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    !load_held || busy_load == in_flight(load_held_link, s1_valid, s1_has_link, s1_link, s2_valid, s2_has_link,
                                         s2_link, s3_valid, s3_has_link, s3_link, s4_valid, s4_has_link, s4_link));
  assign busy_scrub = in_flight(scrub_link, s1_valid, s1_has_link, s1_link, s2_valid, s2_has_link, s2_link,
                                s3_valid, s3_has_link, s3_link, s4_valid, s4_has_link, s4_link);

  // Room for this operation's command besides those of every operation in flight.
  assign commands_in_flight = {3'd0, s1_valid && s1_command} + {3'd0, s2_valid && s2_command}
                            + {3'd0, s3_valid && s3_command} + {3'd0, s4_push};
  assign room = ({1'b0, command_count} + commands_in_flight) < 4'(COMMAND_DEPTH);

  // ISSUE
  logic pick_event;
  logic pick_head;
  logic pick_enqueue;
  logic pick_config;
  logic pick_open;
  logic pick_scrub;
  logic event_has_link;

  assign event_has_link = (event_kind == KIND_RELEASE) || (event_kind == KIND_SAVE);

  always_comb begin
    pick_event = 1'b0;
    pick_head = 1'b0;
    pick_enqueue = 1'b0;
    pick_config = 1'b0;
    pick_open = 1'b0;
    pick_load = 1'b0;
    pick_scrub = 1'b0;
    if (init_done) begin
      if (event_valid && room && !(event_has_link && busy_event))
        pick_event = 1'b1;
      else if (head_valid && !busy_head)
        pick_head = 1'b1;
      else if (cfgw_valid)
        pick_config = 1'b1;
      else if (enq_valid && room && !busy_enqueue)
        pick_enqueue = 1'b1;
      else if (open_valid)
        pick_open = 1'b1;
      else if (load_held && !busy_load)
        pick_load = 1'b1;
      else if (scrub_due && !busy_scrub)
        pick_scrub = 1'b1;
    end
  end

  assign event_pop = group_enable && pick_event;
  assign head_ready = group_enable && pick_head;
  assign enq_ready = group_enable && pick_enqueue;
  assign cfgw_ready = group_enable && pick_config;
  assign open_ready = group_enable && pick_open;

  op_t issue_op;
  logic issue_valid;
  logic issue_has_link;
  logic [8:0] issue_link;
  logic [45:0] issue_payload;

  always_comb begin
    issue_valid = 1'b1;
    issue_op = OP_INIT;
    issue_link = init_link;
    issue_payload = '0;
    if (!init_done) begin
      issue_op = OP_INIT;
    end else if (pick_event) begin
      issue_link = event_link;
      case (event_kind)
        KIND_RELEASE: begin
          issue_op = OP_RELEASE;
          issue_payload[23:0] = event_data;
        end
        KIND_SAVE: begin
          issue_op = OP_SAVE;
          issue_payload[2:0] = {event_data[3], event_data[1:0]};
          issue_payload[FLAG] = event_data[2];
        end
        default: begin
          issue_op = OP_DONE;
          issue_payload[8:0] = event_link;
          issue_payload[17:9] = event_data[8:0];
          issue_payload[FLAG] = event_data[9];
        end
      endcase
    end else if (pick_head) begin
      issue_op = OP_HEAD;
      issue_link = head_link;
      issue_payload[8:0] = head_page;
    end else if (pick_config) begin
      issue_op = OP_CONFIG;
      issue_link = cfgw_link;
      issue_payload[31:0] = cfgw_data;
      issue_payload[FLAG] = cfgw_high;
    end else if (pick_enqueue) begin
      issue_op = OP_ENQUEUE;
      issue_link = enq_link;
      issue_payload = {enq_cut, enq_identifier, enq_length, enq_last, enq_first};
    end else if (pick_open) begin
      issue_op = OP_OPEN;
      issue_link = open_link;
    end else if (pick_load) begin
      issue_op = OP_LOAD;
      issue_link = load_held_link;
    end else if (pick_scrub) begin
      issue_op = OP_SCRUB;
      issue_link = scrub_link;
      issue_payload[23:0] = time_now;
    end else begin
      issue_valid = 1'b0;
    end
  end

  // STAGE 1 CONTROLS
  // Decoded from the picks and not from issue_op, so the SRAM enables do not
  // wait for the operation encode. Opens, configuration writes and
  // completions touch no state word, so the same-link window does not hold
  // them back.
  logic issue_state_read;
  logic issue_command;
  logic issue_config_enable;
  logic issue_config_write;

  assign issue_state_read = (pick_event && event_has_link) || pick_head || pick_enqueue || pick_load || pick_scrub;
  assign issue_has_link = !init_done || issue_state_read;
  assign issue_command = pick_event || pick_enqueue;
  assign issue_config_enable = !init_done || (pick_event && event_kind == KIND_RELEASE)
                            || pick_enqueue || pick_config || pick_open || pick_load;
  assign issue_config_write = !init_done || pick_config;

  // STAGE 1: ADDRESS TO THE SRAMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_op <= OP_INIT;
      s1_link <= '0;
      s1_address <= '0;
      s1_payload <= '0;
      s1_has_link <= 1'b0;
      s1_command <= 1'b0;
      s1_config_enable <= 1'b0;
      s1_config_write <= 1'b0;
      s1_mask_high <= 1'b0;
      s1_mask_low <= 1'b0;
      s1_state_read <= 1'b0;
      scrubbed_link <= '0;
    end else begin
      s1_valid <= issue_valid;
      s1_op <= issue_op;
      s1_link <= issue_link;
      // Loaded only with an operation, so it stays a register of its own
      // and the hazard compares do not share its load.
      if (issue_valid)
        s1_address <= issue_link;
      s1_payload <= issue_payload;
      s1_has_link <= issue_has_link;
      s1_command <= issue_command;
      s1_config_enable <= issue_config_enable;
      s1_config_write <= issue_config_write;
      s1_mask_high <= !init_done || (pick_config && cfgw_high);
      s1_mask_low <= !init_done || (pick_config && !cfgw_high);
      s1_state_read <= issue_state_read;
      if (pick_scrub)
        scrubbed_link <= scrub_link;
    end
  end

  // STAGE 2: SRAMS READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_op <= OP_INIT;
      s2_link <= '0;
      s2_payload <= '0;
      s2_has_link <= 1'b0;
      s2_command <= 1'b0;
      s3_valid <= 1'b0;
      s3_op <= OP_INIT;
      s3_is <= 10'd1;
      s3_frame_ok <= 1'b0;
      s3_link <= '0;
      s3_payload <= '0;
      s3_has_link <= 1'b0;
      s3_command <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_op <= s1_op;
      s2_link <= s1_link;
      s2_payload <= s1_payload;
      s2_has_link <= s1_has_link;
      s2_command <= s1_command;
      s3_valid <= s2_valid;
      s3_op <= s2_op;
      s3_is <= 10'd1 << s2_op;
      s3_frame_ok <= !s2_payload[FLAG] && s2_payload[28:18] >= SHORTEST_FRAME;
      s3_link <= s2_link;
      s3_payload <= s2_payload;
      s3_has_link <= s2_has_link;
      s3_command <= s2_command;
    end
  end

  // STAGE 3: NEW STATE
  logic [23:0] next_eligible;
  logic [7:0] sequence_number;
  logic [8:0] head;
  logic [8:0] tail;
  logic [5:0] count;
  logic active;
  logic passed;
  logic [1:0] saved_pending;
  logic saved_valid;
  logic saved_dual;

  assign next_eligible = state0_word[23:0];
  assign sequence_number = state0_word[31:24];
  assign head = state1_word[8:0];
  assign tail = state1_word[17:9];
  assign count = state1_word[23:18];
  assign active = state1_word[24];
  assign passed = state1_word[25];
  assign saved_pending = state1_word[27:26];
  assign saved_valid = state1_word[28];
  assign saved_dual = state1_word[29];

  logic [20:0] bag;
  logic [10:0] max_length;
  logic [15:0] identifier;
  logic [1:0] channels;
  logic [2:0] link_priority;
  logic [5:0] credit;
  logic link_enable;

  assign bag = config_word[20:0];
  assign max_length = config_word[31:21];
  assign identifier = config_word[47:32];
  assign channels = config_word[49:48];
  assign link_priority = config_word[52:50];
  assign credit = config_word[58:53];
  assign link_enable = config_word[63];

  logic [8:0] frame_first;
  logic [8:0] frame_last;
  logic [10:0] frame_length;
  logic [15:0] frame_identifier;
  logic admit;
  logic [23:0] ahead;
  logic in_future;

  assign frame_first = s3_payload[8:0];
  assign frame_last = s3_payload[17:9];
  assign frame_length = s3_payload[28:18];
  assign frame_identifier = s3_payload[44:29];

  assign admit = s3_frame_ok
              && frame_length <= max_length
              && frame_identifier == identifier
              && link_enable && (channels != 2'b00)
              && count < credit;

  // The scrub compares with the time at its issue, carried in the payload.
  assign ahead = next_eligible - s3_payload[23:0];
  assign in_future = (ahead != 24'd0) && !ahead[23];

  logic [31:0] state0_next;
  logic [31:0] state1_next;
  logic write0_next;
  logic write1_next;
  logic [11:0] answer_next;
  logic [43:0] command_next;

  always_comb begin
    state0_next = state0_word;
    state1_next = state1_word;
    write0_next = 1'b0;
    write1_next = 1'b0;
    answer_next = '0;
    // set_length, append, free, advance, backlog_set, dual, link, first, tail, length
    command_next = {6'b000000, s3_link, frame_first, frame_last, frame_length};

    // Exactly one bit of s3_is is set, so these branches never overlap.
    // Enqueue comes last, nearest the registers, because admit is late.
    if (s3_is[OP_INIT]) begin
      state0_next = '0;
      state1_next = '0;
      state1_next[25] = 1'b1;
      write0_next = 1'b1;
      write1_next = 1'b1;
    end
    if (s3_is[OP_RELEASE]) begin
      state0_next[23:0] = s3_payload[23:0] + {3'd0, bag};
      state0_next[31:24] = (sequence_number == 8'd255) ? 8'd1 : sequence_number + 8'd1;
      state1_next[25] = 1'b0;
      state1_next[28] = 1'b0;
      state1_next[23:18] = count - 6'd1;
      if (count == 6'd1)
        state1_next[24] = 1'b0;
      else
        command_next[40] = 1'b1;
      command_next[28:20] = head;
      write0_next = 1'b1;
      write1_next = 1'b1;
    end
    if (s3_is[OP_SAVE]) begin
      state1_next[27:26] = s3_payload[1:0];
      state1_next[28] = 1'b1;
      state1_next[29] = s3_payload[2];
      if (s3_payload[FLAG])
        state1_next[25] = 1'b1;
      write1_next = 1'b1;
      command_next[39] = 1'b1;
    end
    if (s3_is[OP_DONE]) begin
      command_next[41] = 1'b1;
      command_next[38] = s3_payload[FLAG];
    end
    if (s3_is[OP_HEAD]) begin
      state1_next[8:0] = s3_payload[8:0];
      write1_next = 1'b1;
    end
    if (s3_is[OP_OPEN]) begin
      answer_next = {link_enable && (channels != 2'b00), max_length};
    end
    if (s3_is[OP_LOAD]) begin
      answer_next[5] = saved_valid ? saved_dual : (channels == 2'b11);
      answer_next[4:2] = link_priority;
      answer_next[1:0] = saved_valid ? saved_pending : channels;
    end
    if (s3_is[OP_SCRUB]) begin
      if (!passed && !in_future) begin
        state1_next[25] = 1'b1;
        write1_next = 1'b1;
      end
    end
    if (s3_is[OP_ENQUEUE]) begin
      // A dropped frame writes no state, so only s4_admit and the command
      // wait for admit.
      state1_next[23:18] = count + 6'd1;
      state1_next[17:9] = frame_first;
      if (count == 6'd0)
        state1_next[8:0] = frame_first;
      state1_next[24] = 1'b1;
      write1_next = 1'b1;
      if (admit) begin
        command_next[43] = 1'b1;
        command_next[42] = (count != 6'd0);
        command_next[39] = !active;
        command_next[19:11] = tail;
      end else begin
        command_next[41] = 1'b1;
      end
    end
  end

  assign command_push = s4_push;
  assign command_data = s4_command;

  // STAGE 4: STATE WRITE AND ANSWERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_op <= OP_INIT;
      s4_link <= '0;
      s4_has_link <= 1'b0;
      s4_write0 <= 1'b0;
      s4_write1 <= 1'b0;
      s4_admit <= 1'b0;
      s4_push <= 1'b0;
      s4_command <= '0;
      s4_state0 <= '0;
      s4_state1 <= '0;
      s4_answer <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_op <= s3_op;
      s4_link <= s3_link;
      s4_has_link <= s3_has_link;
      s4_write0 <= s3_valid && write0_next;
      s4_write1 <= s3_valid && write1_next;
      s4_admit <= !s3_is[OP_ENQUEUE] || admit;
      // Every command operation pushes except a release that empties the
      // link, so the push does not wait for admit.
      s4_push <= s3_valid && s3_command && !(s3_is[OP_RELEASE] && count == 6'd1);
      // Loaded only with a command, so it stays apart from s4_link.
      if (s3_valid && s3_command)
        s4_command <= command_next;
      s4_state0 <= state0_next;
      s4_state1 <= state1_next;
      s4_answer <= answer_next;
    end
  end

  assign open_done = s4_valid && (s4_op == OP_OPEN);
  assign open_max_length = s4_answer[10:0];
  assign open_enable = s4_answer[11];

  assign load_done = s4_valid && (s4_op == OP_LOAD);
  assign load_head = s4_state1[8:0];
  assign load_next_eligible = s4_state0[23:0];
  assign load_sequence = s4_state0[31:24];
  assign load_passed = s4_state1[25];
  assign load_priority = s4_answer[4:2];
  assign load_pending = s4_answer[1:0];
  assign load_dual = s4_answer[5];

  assign busy = !init_done || s1_valid || s2_valid || s3_valid || s4_valid
             || event_valid || load_held || qm_valid || scrub_due;

  // CHECKS
  no_read_at_write0: assert property (@(posedge clk) disable iff (!rst_n)
    !(s1_state_read && s4_write0 && s1_link == s4_link));
  no_read_at_write1: assert property (@(posedge clk) disable iff (!rst_n)
    !(s1_state_read && s4_write1 && s1_link == s4_link));
  one_operation_per_link: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid && issue_has_link
      && in_flight(issue_link, s1_valid, s1_has_link, s1_link, s2_valid, s2_has_link, s2_link,
                   s3_valid, s3_has_link, s3_link, s4_valid, s4_has_link, s4_link)));
  controls_match_operation: assert property (@(posedge clk) disable iff (!rst_n)
    issue_has_link == (issue_valid && !(issue_op == OP_DONE || issue_op == OP_CONFIG || issue_op == OP_OPEN))
    && issue_config_enable == (issue_valid && (issue_op == OP_INIT || issue_op == OP_CONFIG
                                               || issue_op == OP_RELEASE || issue_op == OP_ENQUEUE
                                               || issue_op == OP_OPEN || issue_op == OP_LOAD)));
  push_has_command: assert property (@(posedge clk) disable iff (!rst_n)
    (s3_valid && s3_command && (command_next[43:38] != 6'd0)) |=> command_push);
  push_only_command: assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_valid && s3_command && (command_next[43:38] != 6'd0)) |=> !command_push);
  release_of_queued_link: assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_valid && s3_op == OP_RELEASE) || count != 6'd0);

endmodule
