module top_core
  import pic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     win_ready,
  input  logic [6:0]               win_frame_index,
  input  logic                     win_parity,
  input  logic [5:0]               win_users,
  input  logic [9:0]               win_symbols,
  input  logic [19:0]              win_magnitude,
  input  logic                     win_user_set,
  input  logic [3:0]               win_last_valid,
  input  logic [27:0]              win_last_finger,
  output logic                     win_take,
  output logic                     win_done,

  input  logic [7:0]               weight_stage1,
  input  logic [127:0]             weight_table,
  input  logic [3:0]               tanh_shift,
  input  logic [3:0]               out_shift,
  input  logic [3:0]               z_shift,

  output logic                     ft_read,
  output logic [7:0]               ft_address,
  input  logic [47:0]              ft_data,
  output logic                     ut_read,
  output logic [5:0]               ut_address,
  input  logic [63:0]              ut_data,
  output logic                     ss_enable,
  output logic                     ss_write,
  output logic                     ss_store,
  output logic [7:0]               ss_address,
  output logic [63:0]              ss_write_data,
  output logic [63:0]              ss_write_mask,
  input  logic [63:0]              ss_read_data,

  output logic [ENGINES-1:0]       engine_cmd_valid,
  output logic [ENGINES-1:0][63:0] engine_cmd_data,
  input  logic [ENGINES-1:0]       engine_prt_started,
  input  logic [ENGINES-1:0]       engine_prt_valid,
  input  logic [ENGINES-1:0][63:0] engine_prt_data,

  output logic [7:0]               status_turnaround,
  output logic [7:0]               status_turnaround_max,
  output logic [15:0]              status_window_cycles,
  output logic                     status_carry_miss
);

  // reserved fields of the table words and the symbol total, which the
  // store layout already carries in the finger words
  logic unused_fields;

  assign unused_fields = ^{win_symbols, ft_data[47:40], ut_data[63:56], ut_data[31:26]};

  logic                    jump_start;
  logic [23:0]             jump_number;
  logic [15:0]             jump_position;
  logic                    jump_ready;
  logic                    jump_done;
  logic [24:0]             jump_x;
  logic [24:0]             jump_y;

  logic                    user_load;
  logic [1:0]              user_pass;
  logic [4:0]              user_index;
  logic                    user_last;
  logic [1:0]              user_spreading;
  logic [ENGINES-1:1][2:0] user_first;
  logic [ENGINES-1:0][2:0] user_counts;
  logic [3:0]              user_symbols;
  logic [8:0]              user_slot;
  logic [1:0]              user_start_cut;
  logic [3:0]              user_end_cut;
  logic [9:0]              user_frame_symbol;
  logic [49:0]             user_entry;

  logic                     decision_valid;
  logic [ENGINES-1:0][15:0] decision_symbol;
  logic [7:0]               stage2_weight;
  logic                     turnaround_end;
  logic                     fill_request;
  logic [7:0]               fill_address;
  logic                     fill_grant;

  top_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .win_ready          (win_ready),
    .win_frame_index    (win_frame_index),
    .win_parity         (win_parity),
    .win_users          (win_users),
    .win_user_set       (win_user_set),
    .win_last_valid     (win_last_valid),
    .win_last_finger    (win_last_finger),
    .win_take           (win_take),
    .win_done           (win_done),
    .weight_stage1      (weight_stage1),
    .stage2_weight      (stage2_weight),
    .ft_read            (ft_read),
    .ft_address         (ft_address),
    .ft_data            (ft_data[39:0]),
    .ut_read            (ut_read),
    .ut_address         (ut_address),
    .ut_entry           ({ut_data[55:32], ut_data[25:0]}),
    .fill_request       (fill_request),
    .fill_address       (fill_address),
    .fill_grant         (fill_grant),
    .ss_read_data       (ss_read_data),
    .jump_start         (jump_start),
    .jump_number        (jump_number),
    .jump_position      (jump_position),
    .jump_ready         (jump_ready),
    .jump_done          (jump_done),
    .jump_x             (jump_x),
    .jump_y             (jump_y),
    .user_load          (user_load),
    .user_pass          (user_pass),
    .user_index         (user_index),
    .user_last          (user_last),
    .user_spreading     (user_spreading),
    .user_first         (user_first),
    .user_counts        (user_counts),
    .user_symbols       (user_symbols),
    .user_slot          (user_slot),
    .user_start_cut     (user_start_cut),
    .user_end_cut       (user_end_cut),
    .user_frame_symbol  (user_frame_symbol),
    .user_entry         (user_entry),
    .decision_valid     (decision_valid),
    .decision_symbol    (decision_symbol),
    .turnaround_end     (turnaround_end),
    .engine_cmd_valid   (engine_cmd_valid),
    .engine_cmd_data    (engine_cmd_data),
    .engine_prt_started (engine_prt_started)
  );

  top_code_jump u_code_jump (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (jump_start),
    .number   (jump_number),
    .position (jump_position),
    .ready    (jump_ready),
    .done     (jump_done),
    .x_state  (jump_x),
    .y_state  (jump_y)
  );

  top_combiner u_combiner (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .win_take              (win_take),
    .win_users             (win_users),
    .win_magnitude         (win_magnitude),
    .win_parity            (win_parity),
    .win_done              (win_done),
    .weight_table          (weight_table),
    .tanh_shift            (tanh_shift),
    .out_shift             (out_shift),
    .z_shift               (z_shift),
    .user_load             (user_load),
    .user_pass             (user_pass),
    .user_index            (user_index),
    .user_last             (user_last),
    .user_spreading        (user_spreading),
    .user_first            (user_first),
    .user_counts           (user_counts),
    .user_symbols          (user_symbols),
    .user_slot             (user_slot),
    .user_start_cut        (user_start_cut),
    .user_end_cut          (user_end_cut),
    .user_frame_symbol     (user_frame_symbol),
    .user_entry            (user_entry),
    .engine_prt_valid      (engine_prt_valid),
    .engine_prt_data       (engine_prt_data),
    .decision_valid        (decision_valid),
    .decision_symbol       (decision_symbol),
    .stage2_weight         (stage2_weight),
    .turnaround_end        (turnaround_end),
    .fill_request          (fill_request),
    .fill_address          (fill_address),
    .fill_grant            (fill_grant),
    .ss_enable             (ss_enable),
    .ss_write              (ss_write),
    .ss_store              (ss_store),
    .ss_address            (ss_address),
    .ss_write_data         (ss_write_data),
    .ss_write_mask         (ss_write_mask),
    .status_turnaround     (status_turnaround),
    .status_turnaround_max (status_turnaround_max),
    .status_window_cycles  (status_window_cycles),
    .status_carry_miss     (status_carry_miss)
  );

endmodule
