module pic_engine
  import pic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [1:0]  engine_id,
  input  logic        stm_slot,
  input  logic        stm_write,
  input  logic        stm_buffer,
  input  logic [6:0]  stm_chip,
  input  logic [63:0] stm_data,
  output logic        stm_res_valid,
  output logic [63:0] stm_res_data,
  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        prt_started,
  output logic        prt_valid,
  output logic [63:0] prt_data
);

  localparam int GROUP_BITS = $clog2(GROUPS_PER_FINGER);

  // port cycles from stm_slot to stm_res_valid
  localparam int STREAM_LATENCY = 5;

  if (LANES != 2 && LANES != 4) begin : lanes_check
    $error("pic_engine supports LANES of 2 and 4");
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

  logic reset_n;

  pic_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // input registers
  logic        command_valid;
  logic [63:0] command_data;
  logic        slot;
  logic        slot_write;
  logic        slot_buffer;
  logic [6:0]  slot_chip;
  logic [63:0] slot_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      slot <= 1'b0;
      slot_write <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      slot <= stm_slot;
      slot_write <= stm_write;
    end
  end

  always_ff @(posedge clk) begin
    command_data <= cmd_data;
    slot_buffer <= stm_buffer;
    slot_chip <= stm_chip;
    slot_data <= stm_data;
  end

  // finger sequencing
  logic                  coefficients_ready;
  logic                  finger_load;
  logic [24:0]           load_x;
  logic [24:0]           load_y;
  logic [23:0]           code_number;
  logic                  wrap_enable;
  logic [6:0]            wrap_chip;
  logic [1:0]            spreading_code;
  logic [7:0]            ovsf_number;
  logic [1:0]            sample;
  logic                  buffer;
  logic [15:0]           channel;
  logic [2:0]            symbol_count;
  logic                  issue;
  logic                  issue_read;
  logic                  issue_update;
  logic [GROUP_BITS-1:0] group;
  logic [8:0]            position;
  logic [2:0]            symbol_t0;
  logic [LANES-1:0]      lane_next_symbol;
  logic                  pipeline_active;
  logic                  valid_t3;
  logic                  first_t3;
  logic                  valid_t4;
  logic                  despread_t4;
  logic                  finger_end_t4;
  logic                  user_end_t4;
  logic                  first_t4;
  logic                  last_t4;
  logic                  split_t4;
  logic                  exact_t4;
  logic [2:0]            symbol_t4;
  logic                  energy_t4;
  logic                  valid_t5;
  logic                  energy_t5;
  logic                  first_t5;
  logic                  last_t5;

  // pass pipeline registers idle between fingers
  logic pipeline_clk;

  pic_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_active),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  engine_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .pipeline_clk       (pipeline_clk),
    .command_valid      (command_valid),
    .command_data       (command_data),
    .slot               (slot),
    .coefficients_ready (coefficients_ready),
    .finger_load        (finger_load),
    .load_x             (load_x),
    .load_y             (load_y),
    .code_number        (code_number),
    .wrap_enable        (wrap_enable),
    .wrap_chip          (wrap_chip),
    .spreading_code     (spreading_code),
    .ovsf_number        (ovsf_number),
    .sample             (sample),
    .buffer             (buffer),
    .channel            (channel),
    .symbol_count       (symbol_count),
    .issue              (issue),
    .issue_read         (issue_read),
    .issue_update       (issue_update),
    .group              (group),
    .position           (position),
    .symbol_t0          (symbol_t0),
    .lane_next_symbol   (lane_next_symbol),
    .pipeline_active    (pipeline_active),
    .valid_t3           (valid_t3),
    .first_t3           (first_t3),
    .valid_t4           (valid_t4),
    .despread_t4        (despread_t4),
    .finger_end_t4      (finger_end_t4),
    .user_end_t4        (user_end_t4),
    .first_t4           (first_t4),
    .last_t4            (last_t4),
    .split_t4           (split_t4),
    .exact_t4           (exact_t4),
    .symbol_t4          (symbol_t4),
    .energy_t4          (energy_t4),
    .valid_t5           (valid_t5),
    .energy_t5          (energy_t5),
    .first_t5           (first_t5),
    .last_t5            (last_t5),
    .prt_started        (prt_started)
  );

  // chip codes of the group
  logic [LANES-1:0] lane_real_sign;
  logic [LANES-1:0] lane_quad_sign;

  engine_code_gen u_code_gen (
    .clk            (clk),
    .load           (finger_load),
    .load_x         (load_x),
    .load_y         (load_y),
    .advance        (issue),
    .code_number    (code_number),
    .wrap_enable    (wrap_enable),
    .wrap_chip      (wrap_chip),
    .spreading_code (spreading_code),
    .ovsf_number    (ovsf_number),
    .group          (group),
    .position       (position[7:0]),
    .real_sign      (lane_real_sign),
    .quad_sign      (lane_quad_sign)
  );

  logic [3:0]      bank_valid;
  logic [3:0][6:0] bank_chip;
  logic [3:0]      bank_real_sign;
  logic [3:0]      bank_quad_sign;
  logic [3:0]      bank_next_symbol;

  engine_rotator u_rotator (
    .sample           (sample),
    .group            (group),
    .lane_real_sign   (lane_real_sign),
    .lane_quad_sign   (lane_quad_sign),
    .lane_next_symbol (lane_next_symbol),
    .bank_valid       (bank_valid),
    .bank_chip        (bank_chip),
    .bank_real_sign   (bank_real_sign),
    .bank_quad_sign   (bank_quad_sign),
    .bank_next_symbol (bank_next_symbol)
  );

  // stream slots
  logic             stream_access;
  logic [7:0]       stream_address;
  logic [3:0][15:0] stream_write_data;
  logic [3:0][15:0] read_data;

  engine_stream u_stream (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .write          (slot_write),
    .buffer         (slot_buffer),
    .chip           (slot_chip),
    .data           (slot_data),
    .access         (stream_access),
    .address        (stream_address),
    .write_data     (stream_write_data),
    .read_data      (read_data),
    .residual_valid (stm_res_valid),
    .residual_data  (stm_res_data)
  );

  // banks and their lanes
  logic [8:0]       sum_current;
  logic [8:0]       difference_current;
  logic [8:0]       sum_next;
  logic [8:0]       difference_next;
  logic [3:0][15:0] update_data;
  logic [3:0][15:0] write_data;
  logic [3:0]       update_written;
  logic [3:0]       despread_current;
  logic [3:0]       despread_next;
  logic [3:0][7:0]  real_first;
  logic [3:0][7:0]  real_second;
  logic [3:0][1:0]  real_ones;
  logic [3:0][7:0]  quad_first;
  logic [3:0][7:0]  quad_second;
  logic [3:0][1:0]  quad_ones;
  logic [3:0]       count_current_t2;
  logic [3:0]       count_next_t2;
  logic [3:0][15:0] lane_energy;

  for (genvar m = 0; m < 4; m++) begin : bank
    engine_bank u_bank (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .pass_read      (issue_read && bank_valid[m]),
      .pass_update    (issue_update && bank_valid[m]),
      .pass_address   ({buffer, bank_chip[m]}),
      .stream_access  (stream_access),
      .stream_address (stream_address),
      .update_data    (update_data[m]),
      .stream_data    (stream_write_data[m]),
      .read_data      (read_data[m]),
      .write_data     (write_data[m]),
      .update_written (update_written[m])
    );

    engine_lane u_lane (
      .pipeline_clk       (pipeline_clk),
      .chip_valid         (issue_read && bank_valid[m]),
      .real_sign          (bank_real_sign[m]),
      .quad_sign          (bank_quad_sign[m]),
      .next_symbol        (bank_next_symbol[m]),
      .sum_current        (sum_current),
      .difference_current (difference_current),
      .sum_next           (sum_next),
      .difference_next    (difference_next),
      .read_data          (read_data[m]),
      .update_data        (update_data[m]),
      .despread_current   (despread_current[m]),
      .despread_next      (despread_next[m]),
      .real_first         (real_first[m]),
      .real_second        (real_second[m]),
      .real_ones          (real_ones[m]),
      .quad_first         (quad_first[m]),
      .quad_second        (quad_second[m]),
      .quad_ones          (quad_ones[m]),
      .count_current_t2   (count_current_t2[m]),
      .count_next_t2      (count_next_t2[m]),
      .energy_write       (energy_t4 && valid_t4 && update_written[m]),
      .write_data         (write_data[m]),
      .energy             (lane_energy[m])
    );
  end

  // symbols, coefficients and partial sums
  logic        psum_load;
  logic [63:0] psum_word;

  engine_symbol u_symbol (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .pipeline_clk       (pipeline_clk),
    .command_valid      (command_valid),
    .command_data       (command_data),
    .coefficients_ready (coefficients_ready),
    .finger_load        (finger_load),
    .symbol_t0          (symbol_t0),
    .sum_current        (sum_current),
    .difference_current (difference_current),
    .sum_next           (sum_next),
    .difference_next    (difference_next),
    .count_current_t2   (count_current_t2),
    .count_next_t2      (count_next_t2),
    .despread_current   (despread_current),
    .despread_next      (despread_next),
    .real_first         (real_first),
    .real_second        (real_second),
    .real_ones          (real_ones),
    .quad_first         (quad_first),
    .quad_second        (quad_second),
    .quad_ones          (quad_ones),
    .valid_t3           (valid_t3),
    .first_t3           (first_t3),
    .channel            (channel),
    .symbol_count       (symbol_count),
    .despread_t4        (despread_t4),
    .finger_end_t4      (finger_end_t4),
    .user_end_t4        (user_end_t4),
    .first_t4           (first_t4),
    .last_t4            (last_t4),
    .split_t4           (split_t4),
    .exact_t4           (exact_t4),
    .symbol_t4          (symbol_t4),
    .psum_load          (psum_load),
    .psum_word          (psum_word)
  );

  // residual energy
  logic        energy_load;
  logic [63:0] energy_word;

  engine_energy u_energy (
    .clk         (clk),
    .lane_energy (lane_energy),
    .valid_t5    (valid_t5),
    .energy_t5   (energy_t5),
    .first_t5    (first_t5),
    .last_t5     (last_t5),
    .energy_load (energy_load),
    .energy_word (energy_word)
  );

  // output registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prt_valid <= 1'b0;
    end else begin
      prt_valid <= psum_load || energy_load;
    end
  end

  // zero between words, so that the top adds the data without gating it by prt_valid
  always_ff @(posedge clk) begin
    if (psum_load) begin
      prt_data <= psum_word;
    end else if (energy_load) begin
      prt_data <= energy_word;
    end else begin
      prt_data <= '0;
    end
  end

  logic [STREAM_LATENCY-1:0] stream_expected;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_expected <= '0;
    end else begin
      stream_expected <= {stream_expected[STREAM_LATENCY-2:0], stm_slot && stm_write};
      assert (stm_res_valid == stream_expected[STREAM_LATENCY-1])
        else $error("residual word off its slot latency");
      assert (!(psum_load && energy_load))
        else $error("partial sum and energy in one cycle");
      assert (!(stream_access && issue_read))
        else $error("pass read issued in a stream slot");
    end
  end

endmodule
