// Egress core: host receiver, queues, eligibility array and both transmit channels.

module egr_core #(
  parameter int ENTRIES = 24
) (
  input  logic [31:0] host_data,
  input  logic host_valid,
  input  logic host_sop,
  input  logic host_eop,
  input  logic [1:0] host_bytes,
  output logic host_ready,
  output logic [1:0] txa_txd,
  output logic txa_tx_en,
  output logic [1:0] txb_txd,
  output logic txb_tx_en,
  input  logic core_clk,
  input  logic io_clk,
  input  logic core_rst_n,
  input  logic io_rst_n,
  input  logic cycle_start,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic io_reset_n;

  rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  rst_sync u_io_rst_sync (
    .clk(io_clk),
    .rst_n_in(io_rst_n),
    .test_mode(test_mode),
    .rst_n_out(io_reset_n)
  );

  // CLOCK GATING
  logic ingress_clk;
  logic queue_clk;
  logic buffer_clk;
  logic array_clk;
  logic txa_clk;
  logic txb_clk;
  logic host_clk;
  logic rmii_a_clk;
  logic rmii_b_clk;
  logic group_enable_ingress;
  logic group_enable_queue;
  logic group_enable_buffer;
  logic group_enable_array;
  logic group_enable_rmii_a;
  logic group_enable_rmii_b;
  logic ingress_wake;
  logic queue_wake;
  logic buffer_wake;
  logic array_wake;
  logic txa_wake;
  logic txb_wake;
  logic host_wake;
  logic rmii_a_wake;
  logic rmii_b_wake;

  logic ingress_busy;
  logic cfg_busy;
  logic policer_busy;
  logic queue_busy;
  logic buffer_busy;
  logic array_busy;
  logic txa_busy;
  logic txb_busy;
  logic host_busy;
  logic host_capture;
  logic rmii_a_busy;
  logic rmii_b_busy;

  clock_ctrl u_clock_ctrl (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .core_rst_n(core_reset_n),
    .io_rst_n(io_reset_n),
    .scan_en(scan_en),
    .ingress_wake(ingress_wake),
    .queue_wake(queue_wake),
    .buffer_wake(buffer_wake),
    .array_wake(array_wake),
    .txa_wake(txa_wake),
    .txb_wake(txb_wake),
    .host_wake(host_wake),
    .rmii_a_wake(rmii_a_wake),
    .rmii_b_wake(rmii_b_wake),
    .ingress_clk(ingress_clk),
    .queue_clk(queue_clk),
    .buffer_clk(buffer_clk),
    .array_clk(array_clk),
    .txa_clk(txa_clk),
    .txb_clk(txb_clk),
    .host_clk(host_clk),
    .rmii_a_clk(rmii_a_clk),
    .rmii_b_clk(rmii_b_clk),
    .group_enable_ingress(group_enable_ingress),
    .group_enable_queue(group_enable_queue),
    .group_enable_buffer(group_enable_buffer),
    .group_enable_array(group_enable_array),
    .group_enable_txa(),
    .group_enable_txb(),
    .group_enable_host(),
    .group_enable_rmii_a(group_enable_rmii_a),
    .group_enable_rmii_b(group_enable_rmii_b)
  );

  // HOST RECEIVER AND HOST FIFO
  logic host_fifo_wr_valid;
  logic host_fifo_wr_ready;
  logic [68:0] host_fifo_wr_data;
  logic host_fifo_wr_flush;
  logic [4:0] host_fifo_wr_level;
  logic host_fifo_rd_valid;
  logic host_fifo_rd_ready;
  logic [68:0] host_fifo_rd_data;
  logic host_fifo_rd_flush;
  logic init_done;

  host_rx u_host_rx (
    .clk(io_clk),
    .gated_clk(host_clk),
    .rst_n(io_reset_n),
    .core_rst_n(core_reset_n),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_sop(host_sop),
    .host_eop(host_eop),
    .host_bytes(host_bytes),
    .host_ready(host_ready),
    .core_init_done(init_done),
    .fifo_valid(host_fifo_wr_valid),
    .fifo_ready(host_fifo_wr_ready),
    .fifo_data(host_fifo_wr_data),
    .fifo_flush(host_fifo_wr_flush),
    .fifo_level(host_fifo_wr_level),
    .capture(host_capture),
    .busy(host_busy)
  );

  cdc_fifo #(
    .WIDTH(69),
    .DEPTH(16)
  ) u_host_fifo (
    .wr_clk(io_clk),
    .wr_rst_n(io_reset_n),
    .wr_valid(host_fifo_wr_valid),
    .wr_ready(host_fifo_wr_ready),
    .wr_data(host_fifo_wr_data),
    .wr_flush(host_fifo_wr_flush),
    .wr_level(host_fifo_wr_level),
    .rd_clk(core_clk),
    .rd_rst_n(core_reset_n),
    .rd_valid(host_fifo_rd_valid),
    .rd_ready(host_fifo_rd_ready),
    .rd_data(host_fifo_rd_data),
    .rd_flush(host_fifo_rd_flush)
  );

  // INGRESS
  logic buffer_wr_valid;
  logic buffer_wr_ready;
  logic [8:0] buffer_wr_page;
  logic [2:0] buffer_wr_word;
  logic [63:0] buffer_wr_data;
  logic alloc_valid;
  logic alloc_ready;
  logic [8:0] alloc_page;
  logic alloc_first;
  logic alloc_empty;
  logic open_valid;
  logic open_ready;
  logic [8:0] open_link;
  logic open_done;
  logic [10:0] open_max_length;
  logic open_enable;
  logic enq_valid;
  logic enq_ready;
  logic [8:0] enq_link;
  logic [8:0] enq_first;
  logic [8:0] enq_last;
  logic [10:0] enq_length;
  logic [15:0] enq_identifier;
  logic enq_cut;
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;

  ingress u_ingress (
    .clk(ingress_clk),
    .rst_n(core_reset_n),
    .group_enable(group_enable_ingress),
    .busy(ingress_busy),
    .fifo_valid(host_fifo_rd_valid),
    .fifo_ready(host_fifo_rd_ready),
    .fifo_data(host_fifo_rd_data),
    .fifo_flush(host_fifo_rd_flush),
    .wr_valid(buffer_wr_valid),
    .wr_ready(buffer_wr_ready),
    .wr_page(buffer_wr_page),
    .wr_word(buffer_wr_word),
    .wr_data(buffer_wr_data),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_page(alloc_page),
    .alloc_first(alloc_first),
    .alloc_empty(alloc_empty),
    .open_valid(open_valid),
    .open_ready(open_ready),
    .open_link(open_link),
    .open_done(open_done),
    .open_max_length(open_max_length),
    .open_enable(open_enable),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_link(enq_link),
    .enq_first(enq_first),
    .enq_last(enq_last),
    .enq_length(enq_length),
    .enq_identifier(enq_identifier),
    .enq_cut(enq_cut),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data)
  );

  // CONFIGURATION
  logic cfgw_valid;
  logic cfgw_ready;
  logic [8:0] cfgw_link;
  logic cfgw_high;
  logic [31:0] cfgw_data;
  logic sched_wr_valid;
  logic [7:0] sched_wr_index;
  logic [31:0] sched_wr_data;
  logic schedule_enable;
  logic [23:0] cycle_length;
  logic cycle_length_write;
  logic time_load;
  logic [23:0] time_load_value;

  cfg_ctrl u_cfg_ctrl (
    .clk(ingress_clk),
    .rst_n(core_reset_n),
    .group_enable(group_enable_ingress),
    .busy(cfg_busy),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cfgw_valid(cfgw_valid),
    .cfgw_ready(cfgw_ready),
    .cfgw_link(cfgw_link),
    .cfgw_high(cfgw_high),
    .cfgw_data(cfgw_data),
    .sched_wr_valid(sched_wr_valid),
    .sched_wr_index(sched_wr_index),
    .sched_wr_data(sched_wr_data),
    .schedule_enable(schedule_enable),
    .cycle_length(cycle_length),
    .cycle_length_write(cycle_length_write),
    .time_load(time_load),
    .time_load_value(time_load_value)
  );

  // TIME BASE AND WINDOWS
  logic [23:0] time_now;
  logic [23:0] time_next;
  logic [8:0] time_link;
  logic [23:0] time_end;
  logic [10:0] time_end_carried;
  logic time_tick;
  logic cycle_begin;
  logic window_closed_a;
  logic [23:0] window_next_start_a;
  logic window_next_valid_a;
  logic window_closed_b;
  logic [23:0] window_next_start_b;
  logic window_next_valid_b;

  timebase u_timebase (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .cycle_start(cycle_start),
    .time_load(time_load),
    .time_load_value(time_load_value),
    .time_now(time_now),
    .time_next(time_next),
    .time_link(time_link),
    .time_end(time_end),
    .time_end_carried(time_end_carried),
    .time_tick(time_tick),
    .cycle_begin(cycle_begin)
  );

  tt_integration u_tt_integration (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sched_wr_valid(sched_wr_valid),
    .sched_wr_index(sched_wr_index),
    .sched_wr_data(sched_wr_data),
    .schedule_enable(schedule_enable),
    .cycle_length(cycle_length),
    .cycle_length_write(cycle_length_write),
    .time_next(time_next),
    .time_tick(time_tick),
    .time_load(time_load),
    .cycle_begin(cycle_begin),
    .window_closed_a(window_closed_a),
    .window_next_start_a(window_next_start_a),
    .window_next_valid_a(window_next_valid_a),
    .window_closed_b(window_closed_b),
    .window_next_start_b(window_next_start_b),
    .window_next_valid_b(window_next_valid_b)
  );

  // POLICER
  logic load_valid;
  logic load_ready;
  logic [8:0] load_link;
  logic load_done;
  logic [8:0] load_head;
  logic [23:0] load_next_eligible;
  logic load_passed;
  logic [7:0] load_sequence;
  logic [2:0] load_priority;
  logic [1:0] load_pending;
  logic load_dual;
  logic head_valid;
  logic head_ready;
  logic [8:0] head_link;
  logic [8:0] head_page;
  logic release_valid;
  logic [8:0] release_link;
  logic [23:0] release_time;
  logic save_valid;
  logic [8:0] save_link;
  logic [1:0] save_pending;
  logic save_dual;
  logic save_eligible;
  logic done_valid_a;
  logic done_ready_a;
  logic [8:0] done_first_a;
  logic [8:0] done_last_a;
  logic done_dual_a;
  logic done_valid_b;
  logic done_ready_b;
  logic [8:0] done_first_b;
  logic [8:0] done_last_b;
  logic done_dual_b;
  logic qm_valid;
  logic qm_ready;
  logic qm_set_length;
  logic qm_append;
  logic qm_free;
  logic qm_advance;
  logic qm_backlog_set;
  logic qm_dual;
  logic [8:0] qm_link;
  logic [8:0] qm_first;
  logic [8:0] qm_tail;
  logic [10:0] qm_length;

  policer u_policer (
    .clk(ingress_clk),
    .rst_n(core_reset_n),
    .group_enable(group_enable_ingress),
    .busy(policer_busy),
    .init_done(init_done),
    .time_now(time_now),
    .time_link(time_link),
    .open_valid(open_valid),
    .open_ready(open_ready),
    .open_link(open_link),
    .open_done(open_done),
    .open_max_length(open_max_length),
    .open_enable(open_enable),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_link(enq_link),
    .enq_first(enq_first),
    .enq_last(enq_last),
    .enq_length(enq_length),
    .enq_identifier(enq_identifier),
    .enq_cut(enq_cut),
    .cfgw_valid(cfgw_valid),
    .cfgw_ready(cfgw_ready),
    .cfgw_link(cfgw_link),
    .cfgw_high(cfgw_high),
    .cfgw_data(cfgw_data),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_link(load_link),
    .load_done(load_done),
    .load_head(load_head),
    .load_next_eligible(load_next_eligible),
    .load_passed(load_passed),
    .load_sequence(load_sequence),
    .load_priority(load_priority),
    .load_pending(load_pending),
    .load_dual(load_dual),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head_link(head_link),
    .head_page(head_page),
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
    .qm_valid(qm_valid),
    .qm_ready(qm_ready),
    .qm_set_length(qm_set_length),
    .qm_append(qm_append),
    .qm_free(qm_free),
    .qm_advance(qm_advance),
    .qm_backlog_set(qm_backlog_set),
    .qm_dual(qm_dual),
    .qm_link(qm_link),
    .qm_first(qm_first),
    .qm_tail(qm_tail),
    .qm_length(qm_length)
  );

  // QUEUE MANAGER
  logic offer_valid;
  logic offer_ready;
  logic [8:0] offer_link;
  logic [8:0] offer_head;
  logic [10:0] offer_length;
  logic [11:0] offer_duration;
  logic [23:0] offer_eligible_time;
  logic offer_passed;
  logic [2:0] offer_priority;
  logic [1:0] offer_pending;
  logic offer_dual;
  logic [7:0] offer_sequence;
  logic offer_done;
  logic offer_accepted;
  logic walk_valid_a;
  logic walk_ready_a;
  logic [8:0] walk_page_a;
  logic walk_done_a;
  logic [8:0] walk_next_a;
  logic walk_valid_b;
  logic walk_ready_b;
  logic [8:0] walk_page_b;
  logic walk_done_b;
  logic [8:0] walk_next_b;

  queue_mgr u_queue_mgr (
    .clk(queue_clk),
    .rst_n(core_reset_n),
    .group_enable(group_enable_queue),
    .busy(queue_busy),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_page(alloc_page),
    .alloc_first(alloc_first),
    .alloc_empty(alloc_empty),
    .qm_valid(qm_valid),
    .qm_ready(qm_ready),
    .qm_set_length(qm_set_length),
    .qm_append(qm_append),
    .qm_free(qm_free),
    .qm_advance(qm_advance),
    .qm_backlog_set(qm_backlog_set),
    .qm_dual(qm_dual),
    .qm_link(qm_link),
    .qm_first(qm_first),
    .qm_tail(qm_tail),
    .qm_length(qm_length),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_link(load_link),
    .load_done(load_done),
    .load_head(load_head),
    .load_next_eligible(load_next_eligible),
    .load_passed(load_passed),
    .load_sequence(load_sequence),
    .load_priority(load_priority),
    .load_pending(load_pending),
    .load_dual(load_dual),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head_link(head_link),
    .head_page(head_page),
    .offer_valid(offer_valid),
    .offer_ready(offer_ready),
    .offer_link(offer_link),
    .offer_head(offer_head),
    .offer_length(offer_length),
    .offer_duration(offer_duration),
    .offer_eligible_time(offer_eligible_time),
    .offer_passed(offer_passed),
    .offer_priority(offer_priority),
    .offer_pending(offer_pending),
    .offer_dual(offer_dual),
    .offer_sequence(offer_sequence),
    .offer_done(offer_done),
    .offer_accepted(offer_accepted),
    .walk_valid_a(walk_valid_a),
    .walk_ready_a(walk_ready_a),
    .walk_page_a(walk_page_a),
    .walk_done_a(walk_done_a),
    .walk_next_a(walk_next_a),
    .walk_valid_b(walk_valid_b),
    .walk_ready_b(walk_ready_b),
    .walk_page_b(walk_page_b),
    .walk_done_b(walk_done_b),
    .walk_next_b(walk_next_b)
  );

  // FRAME BUFFER
  logic rd_valid_a;
  logic rd_ready_a;
  logic [8:0] rd_page_a;
  logic [2:0] rd_word_a;
  logic rd_data_valid_a;
  logic [63:0] rd_data_a;
  logic rd_valid_b;
  logic rd_ready_b;
  logic [8:0] rd_page_b;
  logic [2:0] rd_word_b;
  logic rd_data_valid_b;
  logic [63:0] rd_data_b;

  frame_buffer u_frame_buffer (
    .clk(buffer_clk),
    .rst_n(core_reset_n),
    .group_enable(group_enable_buffer),
    .busy(buffer_busy),
    .wr_valid(buffer_wr_valid),
    .wr_ready(buffer_wr_ready),
    .wr_page(buffer_wr_page),
    .wr_word(buffer_wr_word),
    .wr_data(buffer_wr_data),
    .rd_valid_a(rd_valid_a),
    .rd_ready_a(rd_ready_a),
    .rd_page_a(rd_page_a),
    .rd_word_a(rd_word_a),
    .rd_data_valid_a(rd_data_valid_a),
    .rd_data_a(rd_data_a),
    .rd_valid_b(rd_valid_b),
    .rd_ready_b(rd_ready_b),
    .rd_page_b(rd_page_b),
    .rd_word_b(rd_word_b),
    .rd_data_valid_b(rd_data_valid_b),
    .rd_data_b(rd_data_b)
  );

  // ELIGIBILITY ARRAY
  logic channel_free_a;
  logic grant_valid_a;
  logic [8:0] grant_head_a;
  logic [10:0] grant_length_a;
  logic [7:0] grant_sequence_a;
  logic grant_dual_a;
  logic channel_free_b;
  logic grant_valid_b;
  logic [8:0] grant_head_b;
  logic [10:0] grant_length_b;
  logic [7:0] grant_sequence_b;
  logic grant_dual_b;

  elig_array #(
    .ENTRIES(ENTRIES)
  ) u_elig_array (
    .clk(array_clk),
    .scan_clk(core_clk),
    .rst_n(core_reset_n),
    .group_enable(group_enable_array),
    .busy(array_busy),
    .offer_valid(offer_valid),
    .offer_ready(offer_ready),
    .offer_link(offer_link),
    .offer_head(offer_head),
    .offer_length(offer_length),
    .offer_duration(offer_duration),
    .offer_eligible_time(offer_eligible_time),
    .offer_passed(offer_passed),
    .offer_priority(offer_priority),
    .offer_pending(offer_pending),
    .offer_dual(offer_dual),
    .offer_sequence(offer_sequence),
    .offer_done(offer_done),
    .offer_accepted(offer_accepted),
    .release_valid(release_valid),
    .release_link(release_link),
    .release_time(release_time),
    .save_valid(save_valid),
    .save_link(save_link),
    .save_pending(save_pending),
    .save_dual(save_dual),
    .save_eligible(save_eligible),
    .channel_free_a(channel_free_a),
    .window_closed_a(window_closed_a),
    .window_next_start_a(window_next_start_a),
    .window_next_valid_a(window_next_valid_a),
    .grant_valid_a(grant_valid_a),
    .grant_link_a(),
    .grant_head_a(grant_head_a),
    .grant_length_a(grant_length_a),
    .grant_sequence_a(grant_sequence_a),
    .grant_dual_a(grant_dual_a),
    .channel_free_b(channel_free_b),
    .window_closed_b(window_closed_b),
    .window_next_start_b(window_next_start_b),
    .window_next_valid_b(window_next_valid_b),
    .grant_valid_b(grant_valid_b),
    .grant_link_b(),
    .grant_head_b(grant_head_b),
    .grant_length_b(grant_length_b),
    .grant_sequence_b(grant_sequence_b),
    .grant_dual_b(grant_dual_b),
    .time_now(time_now),
    .time_next(time_next),
    .time_end(time_end),
    .time_end_carried(time_end_carried),
    .time_tick(time_tick)
  );

  // CHANNEL A
  logic txa_fifo_wr_valid;
  logic txa_fifo_wr_ready;
  logic [76:0] txa_fifo_wr_data;
  logic txa_fifo_wr_flush;
  logic [2:0] txa_fifo_wr_level;
  logic txa_fifo_rd_valid;
  logic txa_fifo_rd_ready;
  logic [76:0] txa_fifo_rd_data;
  logic txa_fifo_rd_flush;
  logic rmii_a_idle;

  tx_ctrl u_tx_ctrl_a (
    .clk(core_clk),
    .gated_clk(txa_clk),
    .rst_n(core_reset_n),
    .busy(txa_busy),
    .grant_valid(grant_valid_a),
    .grant_head(grant_head_a),
    .grant_length(grant_length_a),
    .grant_sequence(grant_sequence_a),
    .grant_dual(grant_dual_a),
    .channel_free(channel_free_a),
    .rd_valid(rd_valid_a),
    .rd_ready(rd_ready_a),
    .rd_page(rd_page_a),
    .rd_word(rd_word_a),
    .rd_data_valid(rd_data_valid_a),
    .rd_data(rd_data_a),
    .walk_valid(walk_valid_a),
    .walk_ready(walk_ready_a),
    .walk_page(walk_page_a),
    .walk_done(walk_done_a),
    .walk_next(walk_next_a),
    .done_valid(done_valid_a),
    .done_ready(done_ready_a),
    .done_first(done_first_a),
    .done_last(done_last_a),
    .done_pages(),
    .done_dual(done_dual_a),
    .fifo_valid(txa_fifo_wr_valid),
    .fifo_ready(txa_fifo_wr_ready),
    .fifo_data(txa_fifo_wr_data),
    .fifo_flush(txa_fifo_wr_flush),
    .fifo_level(txa_fifo_wr_level),
    .rmii_idle(rmii_a_idle)
  );

  cdc_fifo #(
    .WIDTH(77),
    .DEPTH(4)
  ) u_tx_fifo_a (
    .wr_clk(core_clk),
    .wr_rst_n(core_reset_n),
    .wr_valid(txa_fifo_wr_valid),
    .wr_ready(txa_fifo_wr_ready),
    .wr_data(txa_fifo_wr_data),
    .wr_flush(txa_fifo_wr_flush),
    .wr_level(txa_fifo_wr_level),
    .rd_clk(io_clk),
    .rd_rst_n(io_reset_n),
    .rd_valid(txa_fifo_rd_valid),
    .rd_ready(txa_fifo_rd_ready),
    .rd_data(txa_fifo_rd_data),
    .rd_flush(txa_fifo_rd_flush)
  );

  rmii_tx u_rmii_tx_a (
    .clk(rmii_a_clk),
    .rst_n(io_reset_n),
    .group_enable(group_enable_rmii_a),
    .busy(rmii_a_busy),
    .fifo_valid(txa_fifo_rd_valid),
    .fifo_ready(txa_fifo_rd_ready),
    .fifo_data(txa_fifo_rd_data),
    .fifo_flush(txa_fifo_rd_flush),
    .txd(txa_txd),
    .tx_en(txa_tx_en),
    .idle(rmii_a_idle)
  );

  // CHANNEL B
  logic txb_fifo_wr_valid;
  logic txb_fifo_wr_ready;
  logic [76:0] txb_fifo_wr_data;
  logic txb_fifo_wr_flush;
  logic [2:0] txb_fifo_wr_level;
  logic txb_fifo_rd_valid;
  logic txb_fifo_rd_ready;
  logic [76:0] txb_fifo_rd_data;
  logic txb_fifo_rd_flush;
  logic rmii_b_idle;

  tx_ctrl u_tx_ctrl_b (
    .clk(core_clk),
    .gated_clk(txb_clk),
    .rst_n(core_reset_n),
    .busy(txb_busy),
    .grant_valid(grant_valid_b),
    .grant_head(grant_head_b),
    .grant_length(grant_length_b),
    .grant_sequence(grant_sequence_b),
    .grant_dual(grant_dual_b),
    .channel_free(channel_free_b),
    .rd_valid(rd_valid_b),
    .rd_ready(rd_ready_b),
    .rd_page(rd_page_b),
    .rd_word(rd_word_b),
    .rd_data_valid(rd_data_valid_b),
    .rd_data(rd_data_b),
    .walk_valid(walk_valid_b),
    .walk_ready(walk_ready_b),
    .walk_page(walk_page_b),
    .walk_done(walk_done_b),
    .walk_next(walk_next_b),
    .done_valid(done_valid_b),
    .done_ready(done_ready_b),
    .done_first(done_first_b),
    .done_last(done_last_b),
    .done_pages(),
    .done_dual(done_dual_b),
    .fifo_valid(txb_fifo_wr_valid),
    .fifo_ready(txb_fifo_wr_ready),
    .fifo_data(txb_fifo_wr_data),
    .fifo_flush(txb_fifo_wr_flush),
    .fifo_level(txb_fifo_wr_level),
    .rmii_idle(rmii_b_idle)
  );

  cdc_fifo #(
    .WIDTH(77),
    .DEPTH(4)
  ) u_tx_fifo_b (
    .wr_clk(core_clk),
    .wr_rst_n(core_reset_n),
    .wr_valid(txb_fifo_wr_valid),
    .wr_ready(txb_fifo_wr_ready),
    .wr_data(txb_fifo_wr_data),
    .wr_flush(txb_fifo_wr_flush),
    .wr_level(txb_fifo_wr_level),
    .rd_clk(io_clk),
    .rd_rst_n(io_reset_n),
    .rd_valid(txb_fifo_rd_valid),
    .rd_ready(txb_fifo_rd_ready),
    .rd_data(txb_fifo_rd_data),
    .rd_flush(txb_fifo_rd_flush)
  );

  rmii_tx u_rmii_tx_b (
    .clk(rmii_b_clk),
    .rst_n(io_reset_n),
    .group_enable(group_enable_rmii_b),
    .busy(rmii_b_busy),
    .fifo_valid(txb_fifo_rd_valid),
    .fifo_ready(txb_fifo_rd_ready),
    .fifo_data(txb_fifo_rd_data),
    .fifo_flush(txb_fifo_rd_flush),
    .txd(txb_txd),
    .tx_en(txb_tx_en),
    .idle(rmii_b_idle)
  );

  // GROUP WAKE TERMS
  // The array's grants, events and offer answers are single-cycle and have
  // no ready, so every group that takes them is clocked while the array has
  // work in flight. Ingress asks for a page only once wr_ready is high, so
  // the buffer also runs while a host word waits or ingress is busy, and it
  // runs through every frame read so that a read never waits for its gate.
  // The queue group runs while ingress is busy, so the page for a data entry
  // is already on offer when the entry arrives.
  assign ingress_wake = ingress_busy || cfg_busy || policer_busy || host_fifo_rd_valid
                     || host_fifo_rd_flush || load_valid || head_valid || done_valid_a || done_valid_b
                     || array_busy;
  assign queue_wake = queue_busy || qm_valid || ingress_busy || walk_valid_a || walk_valid_b
                   || array_busy;
  assign buffer_wake = buffer_busy || buffer_wr_valid || rd_valid_a || rd_valid_b || array_busy
                    || ingress_busy || host_fifo_rd_valid || txa_busy || txb_busy;
  assign array_wake = array_busy || offer_valid;
  assign txa_wake = txa_busy || array_busy;
  assign txb_wake = txb_busy || array_busy;
  assign host_wake = host_busy || host_capture;
  assign rmii_a_wake = rmii_a_busy || txa_fifo_rd_valid;
  assign rmii_b_wake = rmii_b_busy || txb_fifo_rd_valid;

  // SCAN
  // Chains are stitched in front of this gate after synthesis.
  assign scan_out = scan_in & {4{test_mode}};

endmodule
