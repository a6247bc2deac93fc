module pic_top (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        fe_valid,
  input  logic        fe_first,
  input  logic [3:0]  fe_window,
  input  logic [63:0] fe_data,
  output logic        fe_ready,

  input  logic        rake_fin_valid,
  input  logic        rake_fin_first,
  input  logic [63:0] rake_fin_data,
  output logic        rake_fin_ready,

  output logic        rake_res_valid,
  output logic        rake_res_first,
  output logic [63:0] rake_res_data,
  input  logic        rake_res_ready,

  output logic        dec_valid,
  output logic        dec_last,
  output logic [31:0] dec_data,
  input  logic        dec_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  pic_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  pic_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .reset_n(apb_reset_n)
  );

  // engines
  logic                 stm_slot;
  logic [3:0]           stm_write;
  logic                 stm_buffer;
  logic [6:0]           stm_chip;
  logic [63:0]          stm_data;
  logic [3:0]           engine_stm_res_valid;
  logic [3:0][63:0]     engine_stm_res_data;
  logic [3:0]           engine_cmd_valid;
  logic [3:0][63:0]     engine_cmd_data;
  logic [3:0]           engine_prt_started;
  logic [3:0]           engine_prt_valid;
  logic [3:0][63:0]     engine_prt_data;

  pic_engine u_engine0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'd0),
    .scan_out(),
    .engine_id(2'd0),
    .stm_slot(stm_slot),
    .stm_write(stm_write[0]),
    .stm_buffer(stm_buffer),
    .stm_chip(stm_chip),
    .stm_data(stm_data),
    .stm_res_valid(engine_stm_res_valid[0]),
    .stm_res_data(engine_stm_res_data[0]),
    .cmd_valid(engine_cmd_valid[0]),
    .cmd_data(engine_cmd_data[0]),
    .prt_started(engine_prt_started[0]),
    .prt_valid(engine_prt_valid[0]),
    .prt_data(engine_prt_data[0])
  );

  pic_engine u_engine1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'd0),
    .scan_out(),
    .engine_id(2'd1),
    .stm_slot(stm_slot),
    .stm_write(stm_write[1]),
    .stm_buffer(stm_buffer),
    .stm_chip(stm_chip),
    .stm_data(stm_data),
    .stm_res_valid(engine_stm_res_valid[1]),
    .stm_res_data(engine_stm_res_data[1]),
    .cmd_valid(engine_cmd_valid[1]),
    .cmd_data(engine_cmd_data[1]),
    .prt_started(engine_prt_started[1]),
    .prt_valid(engine_prt_valid[1]),
    .prt_data(engine_prt_data[1])
  );

  pic_engine u_engine2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'd0),
    .scan_out(),
    .engine_id(2'd2),
    .stm_slot(stm_slot),
    .stm_write(stm_write[2]),
    .stm_buffer(stm_buffer),
    .stm_chip(stm_chip),
    .stm_data(stm_data),
    .stm_res_valid(engine_stm_res_valid[2]),
    .stm_res_data(engine_stm_res_data[2]),
    .cmd_valid(engine_cmd_valid[2]),
    .cmd_data(engine_cmd_data[2]),
    .prt_started(engine_prt_started[2]),
    .prt_valid(engine_prt_valid[2]),
    .prt_data(engine_prt_data[2])
  );

  pic_engine u_engine3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'd0),
    .scan_out(),
    .engine_id(2'd3),
    .stm_slot(stm_slot),
    .stm_write(stm_write[3]),
    .stm_buffer(stm_buffer),
    .stm_chip(stm_chip),
    .stm_data(stm_data),
    .stm_res_valid(engine_stm_res_valid[3]),
    .stm_res_data(engine_stm_res_data[3]),
    .cmd_valid(engine_cmd_valid[3]),
    .cmd_data(engine_cmd_data[3]),
    .prt_started(engine_prt_started[3]),
    .prt_valid(engine_prt_valid[3]),
    .prt_data(engine_prt_data[3])
  );

  // window hand-over
  logic             win_ready;
  logic             win_take;
  logic             win_done;
  logic [6:0]       win_frame_index;
  logic             win_parity;
  logic [5:0]       win_users;
  logic [9:0]       win_symbols;
  logic [19:0]      win_magnitude;
  logic             win_user_set;
  logic [3:0]       win_last_valid;
  logic [27:0]      win_last_finger;

  // weights in use
  logic [7:0]       weight_stage1;
  logic [127:0]     weight_table;
  logic [3:0]       tanh_shift;
  logic [3:0]       out_shift;
  logic [3:0]       z_shift;

  // core table ports
  logic             ft_read;
  logic [7:0]       ft_address;
  logic [47:0]      ft_data;
  logic             ut_read;
  logic [5:0]       ut_address;
  logic [63:0]      ut_data;
  logic             ss_enable;
  logic             ss_write;
  logic             ss_store;
  logic [7:0]       ss_address;
  logic [63:0]      ss_write_data;
  logic [63:0]      ss_write_mask;
  logic [63:0]      ss_read_data;

  // core status
  logic [7:0]       status_turnaround;
  logic [7:0]       status_turnaround_max;
  logic [15:0]      status_window_cycles;
  logic             status_carry_miss;

  // combiner, scheduler and code jump
  top_core u_core (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .win_ready(win_ready),
    .win_frame_index(win_frame_index),
    .win_parity(win_parity),
    .win_users(win_users),
    .win_symbols(win_symbols),
    .win_magnitude(win_magnitude),
    .win_user_set(win_user_set),
    .win_last_valid(win_last_valid),
    .win_last_finger(win_last_finger),
    .win_take(win_take),
    .win_done(win_done),
    .weight_stage1(weight_stage1),
    .weight_table(weight_table),
    .tanh_shift(tanh_shift),
    .out_shift(out_shift),
    .z_shift(z_shift),
    .ft_read(ft_read),
    .ft_address(ft_address),
    .ft_data(ft_data),
    .ut_read(ut_read),
    .ut_address(ut_address),
    .ut_data(ut_data),
    .ss_enable(ss_enable),
    .ss_write(ss_write),
    .ss_store(ss_store),
    .ss_address(ss_address),
    .ss_write_data(ss_write_data),
    .ss_write_mask(ss_write_mask),
    .ss_read_data(ss_read_data),
    .engine_cmd_valid(engine_cmd_valid),
    .engine_cmd_data(engine_cmd_data),
    .engine_prt_started(engine_prt_started),
    .engine_prt_valid(engine_prt_valid),
    .engine_prt_data(engine_prt_data),
    .status_turnaround(status_turnaround),
    .status_turnaround_max(status_turnaround_max),
    .status_window_cycles(status_window_cycles),
    .status_carry_miss(status_carry_miss)
  );

  // window bookkeeping
  logic             window_free;
  logic             window_parity;
  logic             window_start;
  logic             window_filled;
  logic [1:0][3:0]  window_number;
  logic [1:0][6:0]  window_frame;
  logic             done_parity;
  logic             list_request;
  logic             list_parity;
  logic [3:0]       list_number;
  logic             list_start;
  logic             list_end;
  logic             list_dropped;
  logic [1:0][5:0]  list_users;
  logic [1:0][9:0]  list_symbols;
  logic [1:0][19:0] list_magnitude;
  logic [1:0]       list_set;
  logic [1:0][3:0]  list_last_valid;
  logic [1:0][27:0] list_last_finger;
  logic             drain_request;
  logic             drain_parity;
  logic [9:0]       drain_symbols;
  logic             drain_end;
  logic [1:0]       set_busy;

  top_window_queue u_window_queue (
    .clk(clk),
    .rst_n(core_reset_n),
    .window_start(window_start),
    .window_filled(window_filled),
    .window_free(window_free),
    .window_parity(window_parity),
    .window_number(window_number),
    .window_frame(window_frame),
    .list_start(list_start),
    .list_end(list_end),
    .list_request(list_request),
    .list_parity(list_parity),
    .list_number(list_number),
    .list_users(list_users),
    .list_symbols(list_symbols),
    .list_magnitude(list_magnitude),
    .list_set(list_set),
    .list_last_valid(list_last_valid),
    .list_last_finger(list_last_finger),
    .win_ready(win_ready),
    .win_take(win_take),
    .win_done(win_done),
    .win_frame_index(win_frame_index),
    .win_parity(win_parity),
    .win_users(win_users),
    .win_symbols(win_symbols),
    .win_magnitude(win_magnitude),
    .win_user_set(win_user_set),
    .win_last_valid(win_last_valid),
    .win_last_finger(win_last_finger),
    .done_parity(done_parity),
    .drain_end(drain_end),
    .drain_request(drain_request),
    .drain_parity(drain_parity),
    .drain_symbols(drain_symbols),
    .set_busy(set_busy)
  );

  // front end and residual
  logic        egress_space;
  logic        egress_push;
  logic        egress_first;
  logic [63:0] egress_data;
  logic        chip_dropped;

  top_fe_ingest u_fe_ingest (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .fe_window(fe_window),
    .fe_data(fe_data),
    .fe_ready(fe_ready),
    .stm_slot(stm_slot),
    .stm_write(stm_write),
    .stm_buffer(stm_buffer),
    .stm_chip(stm_chip),
    .stm_data(stm_data),
    .stm_res_valid(engine_stm_res_valid),
    .stm_res_data(engine_stm_res_data),
    .window_free(window_free),
    .window_parity(window_parity),
    .window_start(window_start),
    .window_filled(window_filled),
    .window_number(window_number),
    .window_frame(window_frame),
    .win_done(win_done),
    .done_parity(done_parity),
    .egress_space(egress_space),
    .egress_push(egress_push),
    .egress_first(egress_first),
    .egress_data(egress_data),
    .chip_dropped(chip_dropped)
  );

  top_res_egress u_res_egress (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .push(egress_push),
    .push_first(egress_first),
    .push_data(egress_data),
    .space(egress_space),
    .rake_res_valid(rake_res_valid),
    .rake_res_first(rake_res_first),
    .rake_res_data(rake_res_data),
    .rake_res_ready(rake_res_ready)
  );

  // list loader and tables
  logic        control_set;
  logic        table_request;
  logic [5:0]  table_address;
  logic        table_grant;
  logic        finger_request;
  logic [7:0]  finger_address;
  logic [47:0] finger_data;
  logic        finger_grant;
  logic        store_request;
  logic        store_select;
  logic [7:0]  store_address;
  logic [63:0] store_data;
  logic [63:0] store_mask;
  logic [1:0]  store_grant;

  top_rake_in u_rake_in (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rake_fin_valid(rake_fin_valid),
    .rake_fin_first(rake_fin_first),
    .rake_fin_data(rake_fin_data),
    .rake_fin_ready(rake_fin_ready),
    .list_request(list_request),
    .list_parity(list_parity),
    .list_number(list_number),
    .control_set(control_set),
    .list_start(list_start),
    .list_end(list_end),
    .list_dropped(list_dropped),
    .list_users(list_users),
    .list_symbols(list_symbols),
    .list_magnitude(list_magnitude),
    .list_set(list_set),
    .list_last_valid(list_last_valid),
    .list_last_finger(list_last_finger),
    .table_request(table_request),
    .table_address(table_address),
    .table_grant(table_grant),
    .table_data(ut_data),
    .finger_request(finger_request),
    .finger_address(finger_address),
    .finger_data(finger_data),
    .finger_grant(finger_grant),
    .store_request(store_request),
    .store_select(store_select),
    .store_address(store_address),
    .store_data(store_data),
    .store_mask(store_mask),
    .store_grant(store_grant[store_select])
  );

  top_finger_table u_finger_table (
    .clk(clk),
    .ft_read(ft_read),
    .ft_address(ft_address),
    .ft_data(ft_data),
    .load_request(finger_request),
    .load_address(finger_address),
    .load_data(finger_data),
    .load_grant(finger_grant)
  );

  logic        host_request;
  logic        host_write;
  logic [5:0]  host_address;
  logic [63:0] host_write_data;
  logic        host_grant;

  top_user_table u_user_table (
    .clk(clk),
    .ut_read(ut_read),
    .ut_address(ut_address),
    .ut_data(ut_data),
    .load_request(table_request),
    .load_address(table_address),
    .load_grant(table_grant),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_grant(host_grant)
  );

  logic             drain_read;
  logic [7:0]       drain_address;
  logic [1:0]       drain_grant;
  logic [1:0][63:0] store_core_data;
  logic [1:0][63:0] store_read_data;

  top_symbol_store #(.INDEX(1'b0)) u_symbol_store0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .ss_enable(ss_enable),
    .ss_write(ss_write),
    .ss_store(ss_store),
    .ss_address(ss_address),
    .ss_write_data(ss_write_data),
    .ss_write_mask(ss_write_mask),
    .core_read_data(store_core_data[0]),
    .drain_request(drain_read),
    .drain_store(drain_parity),
    .drain_address(drain_address),
    .drain_grant(drain_grant[0]),
    .load_request(store_request),
    .load_store(store_select),
    .load_address(store_address),
    .load_write_data(store_data),
    .load_write_mask(store_mask),
    .load_grant(store_grant[0]),
    .read_data(store_read_data[0])
  );

  top_symbol_store #(.INDEX(1'b1)) u_symbol_store1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .ss_enable(ss_enable),
    .ss_write(ss_write),
    .ss_store(ss_store),
    .ss_address(ss_address),
    .ss_write_data(ss_write_data),
    .ss_write_mask(ss_write_mask),
    .core_read_data(store_core_data[1]),
    .drain_request(drain_read),
    .drain_store(drain_parity),
    .drain_address(drain_address),
    .drain_grant(drain_grant[1]),
    .load_request(store_request),
    .load_store(store_select),
    .load_address(store_address),
    .load_write_data(store_data),
    .load_write_mask(store_mask),
    .load_grant(store_grant[1]),
    .read_data(store_read_data[1])
  );

  assign ss_read_data = store_core_data[0] | store_core_data[1];

  top_dec_out u_dec_out (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .drain_request(drain_request),
    .drain_parity(drain_parity),
    .drain_symbols(drain_symbols),
    .drain_end(drain_end),
    .read_request(drain_read),
    .read_address(drain_address),
    .read_grant(drain_grant[drain_parity]),
    .read_data(store_read_data),
    .dec_valid(dec_valid),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .dec_ready(dec_ready)
  );

  // registers and the APB crossing
  logic        cross_req;
  logic [9:0]  cross_address;
  logic        cross_write;
  logic [31:0] cross_write_data;
  logic [31:0] cross_low_word;
  logic        cross_ack;
  logic [63:0] cross_read_data;
  logic        cross_error;

  top_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_reset_n),
    .core_rst_n(rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cross_req(cross_req),
    .cross_address(cross_address),
    .cross_write(cross_write),
    .cross_write_data(cross_write_data),
    .cross_low_word(cross_low_word),
    .cross_ack(cross_ack),
    .cross_read_data(cross_read_data),
    .cross_error(cross_error)
  );

  top_weights u_weights (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cross_req(cross_req),
    .cross_address(cross_address),
    .cross_write(cross_write),
    .cross_write_data(cross_write_data),
    .cross_low_word(cross_low_word),
    .cross_ack(cross_ack),
    .cross_read_data(cross_read_data),
    .cross_error(cross_error),
    .win_take(win_take),
    .win_done(win_done),
    .win_user_set(win_user_set),
    .weight_stage1(weight_stage1),
    .weight_table(weight_table),
    .tanh_shift(tanh_shift),
    .out_shift(out_shift),
    .z_shift(z_shift),
    .control_set(control_set),
    .set_busy(set_busy),
    .status_turnaround(status_turnaround),
    .status_turnaround_max(status_turnaround_max),
    .status_window_cycles(status_window_cycles),
    .status_carry_miss(status_carry_miss),
    .list_dropped(list_dropped),
    .chip_dropped(chip_dropped),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_grant(host_grant),
    .table_data(ut_data)
  );

endmodule
