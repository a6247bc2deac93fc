module engine_symbol
  import pic_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            pipeline_clk,
  input  logic            command_valid,
  input  logic [63:0]     command_data,
  output logic            coefficients_ready,
  input  logic            finger_load,
  input  logic [2:0]      symbol_t0,
  output logic [8:0]      sum_current,
  output logic [8:0]      difference_current,
  output logic [8:0]      sum_next,
  output logic [8:0]      difference_next,
  input  logic [3:0]      count_current_t2,
  input  logic [3:0]      count_next_t2,
  input  logic [3:0]      despread_current,
  input  logic [3:0]      despread_next,
  input  logic [3:0][7:0] real_first,
  input  logic [3:0][7:0] real_second,
  input  logic [3:0][1:0] real_ones,
  input  logic [3:0][7:0] quad_first,
  input  logic [3:0][7:0] quad_second,
  input  logic [3:0][1:0] quad_ones,
  input  logic            valid_t3,
  input  logic            first_t3,
  input  logic [15:0]     channel,
  input  logic [2:0]      symbol_count,
  input  logic            despread_t4,
  input  logic            finger_end_t4,
  input  logic            user_end_t4,
  input  logic            first_t4,
  input  logic            last_t4,
  input  logic            split_t4,
  input  logic            exact_t4,
  input  logic [2:0]      symbol_t4,
  output logic            psum_load,
  output logic [63:0]     psum_word
);

  // beats
  logic [3:0] operation;
  logic       user_beat;
  logic       symbol_beat;
  logic       finger0_beat;

  assign operation = command_data[63:60];
  assign user_beat = command_valid && operation == CMD_USER;
  assign symbol_beat = command_valid && operation == CMD_SYMBOL;
  assign finger0_beat = command_valid && operation == CMD_FINGER0;

  // amplitudes of the current and the next user
  logic                 amplitude_select;
  logic [17:0]          amplitude [2][LOCAL_SYMBOLS];
  logic                 amplitude_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      amplitude_select <= 1'b0;
    end else if (user_beat) begin
      amplitude_select <= !amplitude_select;
    end
  end

  pic_clock_gate u_amplitude_gate (
    .clk       (clk),
    .enable    (symbol_beat),
    .scan_en   (scan_en),
    .gated_clk (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    for (int i = 0; i < LOCAL_SYMBOLS; i++) begin
      if (command_data[2:0] == 3'(i)) begin
        amplitude[amplitude_select][i] <= command_data[20:3];
      end
    end
  end

  // regeneration coefficients p = rnd(h A, 7), one symbol a cycle from the finger's first symbol
  logic [2:0] beat_symbol;

  always_comb begin
    case (command_data[30:29])
      SF_64: beat_symbol = command_data[12:10];
      SF_128: beat_symbol = {1'b0, command_data[12:11]};
      default: beat_symbol = {2'b00, command_data[12]};
    endcase
  end

  logic        coefficient_busy;
  logic [2:0]  coefficient_index;
  logic [2:0]  coefficient_count;
  logic        coefficient_source;
  logic        coefficient_started;
  logic [15:0] coefficient_channel;
  logic        step;
  logic [2:0]  step_index;
  logic        step_source;
  logic [15:0] step_channel;

  // selects come from the busy flag, not from the beat decode, to keep the operand path short
  assign step = coefficient_busy || (finger0_beat && beat_symbol < 3'd5);
  assign step_index = coefficient_busy ? coefficient_index : beat_symbol;
  assign step_source = coefficient_busy ? coefficient_source : amplitude_select;
  assign step_channel = coefficient_busy ? coefficient_channel : command_data[28:13];

  // the finger may start once the entries of its first two symbols are under way
  assign coefficients_ready = !coefficient_busy || coefficient_count >= 3'd2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coefficient_busy <= 1'b0;
      coefficient_index <= '0;
      coefficient_count <= '0;
      coefficient_source <= 1'b0;
      coefficient_started <= 1'b0;
    end else begin
      if (finger0_beat) begin
        coefficient_busy <= beat_symbol < 3'd4;
        coefficient_index <= beat_symbol + 3'd1;
        coefficient_count <= 3'd1;
        coefficient_source <= amplitude_select;
        coefficient_started <= 1'b0;
      end else begin
        if (coefficient_busy) begin
          coefficient_busy <= coefficient_index < 3'd4;
          coefficient_index <= coefficient_index + 3'd1;
          coefficient_count <= coefficient_count + 3'd1;
        end
        if (finger_load) begin
          coefficient_started <= 1'b1;
        end
      end
    end
  end

  // operands, products, then rounding into the coefficient sets
  logic               operand_valid;
  logic               operand_active;
  logic [2:0]         operand_index;
  logic [15:0]        operand_channel;
  logic [17:0]        operand_amplitude;
  logic               product_valid;
  logic               product_active;
  logic [2:0]         product_index;
  logic signed [16:0] product_real_real;
  logic signed [16:0] product_quad_quad;
  logic signed [16:0] product_real_quad;
  logic signed [16:0] product_quad_real;
  logic               coefficient_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= step;
      product_valid <= operand_valid;
    end
  end

  pic_clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (step || operand_valid || product_valid || finger_load),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  // a write lands in the running set once its finger has been loaded
  always_ff @(posedge coefficient_clk) begin
    if (finger0_beat) begin
      coefficient_channel <= command_data[28:13];
    end
    operand_active <= (coefficient_started && !finger0_beat) || finger_load;
    operand_index <= step_index;
    operand_channel <= step_channel;
    operand_amplitude <= amplitude[step_source][step_index];
  end

  always_ff @(posedge coefficient_clk) begin
    logic signed [7:0] channel_real;
    logic signed [7:0] channel_quad;
    logic signed [8:0] amplitude_r;
    logic signed [8:0] amplitude_q;
    channel_real = operand_channel[7:0];
    channel_quad = operand_channel[15:8];
    amplitude_r = operand_amplitude[8:0];
    amplitude_q = operand_amplitude[17:9];
    product_active <= operand_active || finger_load;
    product_index <= operand_index;
    product_real_real <= channel_real * amplitude_r;
    product_quad_quad <= channel_quad * amplitude_q;
    product_real_quad <= channel_real * amplitude_q;
    product_quad_real <= channel_quad * amplitude_r;
  end

  logic signed [17:0] unrounded_real;
  logic signed [17:0] unrounded_quad;
  logic signed [10:0] coefficient_real;
  logic signed [10:0] coefficient_quad;
  logic [21:0]        coefficient;

  assign unrounded_real = 18'(product_real_real) - 18'(product_quad_quad) + 18'sd64;
  assign unrounded_quad = 18'(product_real_quad) + 18'(product_quad_real) + 18'sd64;
  assign coefficient_real = 11'(unrounded_real >>> 7);
  assign coefficient_quad = 11'(unrounded_quad >>> 7);
  assign coefficient = {coefficient_quad, coefficient_real};

  // coefficient sets of the next finger and of the running one
  logic [LOCAL_SYMBOLS-1:0][21:0] next_coefficient;
  logic [LOCAL_SYMBOLS-1:0][21:0] active_coefficient;

  always_ff @(posedge coefficient_clk) begin
    logic written;
    for (int i = 0; i < LOCAL_SYMBOLS; i++) begin
      written = product_valid && product_index == 3'(i);
      if (written && !product_active) begin
        next_coefficient[i] <= coefficient;
      end
      if (finger_load) begin
        active_coefficient[i] <= written ? coefficient : next_coefficient[i];
      end else if (written && product_active) begin
        active_coefficient[i] <= coefficient;
      end
    end
  end

  // coefficients of the group's two symbols, the next one bypassed while it is written
  logic [21:0] coefficient_current_t1;
  logic [21:0] coefficient_next_t1;
  logic [21:0] coefficient_current_t2;
  logic [21:0] coefficient_next_t2;

  always_ff @(posedge pipeline_clk) begin
    coefficient_current_t1 <= '0;
    coefficient_next_t1 <= '0;
    for (int i = 0; i < LOCAL_SYMBOLS; i++) begin
      if (symbol_t0 == 3'(i)) begin
        coefficient_current_t1 <= active_coefficient[i];
      end
      if (i > 0 && symbol_t0 == 3'(i - 1)) begin
        if (product_valid && product_active && product_index == 3'(i)) begin
          coefficient_next_t1 <= coefficient;
        end else begin
          coefficient_next_t1 <= active_coefficient[i];
        end
      end
    end
    coefficient_current_t2 <= coefficient_current_t1;
    coefficient_next_t2 <= coefficient_next_t1;
  end

  // pI + pQ and pI - pQ, limited to +-255 where they still decide the saturated result
  function automatic logic [8:0] limit(input logic signed [11:0] value);
    if (value > 12'sd255) begin
      return 9'sd255;
    end
    if (value < -12'sd255) begin
      return -9'sd255;
    end
    return value[8:0];
  endfunction

  function automatic logic signed [11:0] widen(input logic [10:0] value);
    return 12'(signed'(value));
  endfunction

  always_ff @(posedge pipeline_clk) begin
    sum_current <= limit(widen(coefficient_current_t1[10:0]) + widen(coefficient_current_t1[21:11]));
    difference_current <= limit(widen(coefficient_current_t1[10:0]) - widen(coefficient_current_t1[21:11]));
    sum_next <= limit(widen(coefficient_next_t1[10:0]) + widen(coefficient_next_t1[21:11]));
    difference_next <= limit(widen(coefficient_next_t1[10:0]) - widen(coefficient_next_t1[21:11]));
  end

  // 2p times the chips of each symbol in the group
  function automatic logic signed [14:0] chip_multiple(input logic signed [11:0] value, input logic [3:0] chips);
    logic signed [14:0] twice;
    logic [2:0]         count;
    twice = 15'(value) <<< 1;
    count = 3'(chips[0]) + 3'(chips[1]) + 3'(chips[2]) + 3'(chips[3]);
    return (count[0] ? twice : 15'sd0) + (count[1] ? twice <<< 1 : 15'sd0) + (count[2] ? twice <<< 2 : 15'sd0);
  endfunction

  logic signed [14:0] own_current_real_t3;
  logic signed [14:0] own_current_quad_t3;
  logic signed [14:0] own_next_real_t3;
  logic signed [14:0] own_next_quad_t3;
  logic signed [14:0] own_current_real_t4;
  logic signed [14:0] own_current_quad_t4;
  logic signed [14:0] own_next_real_t4;
  logic signed [14:0] own_next_quad_t4;

  always_ff @(posedge pipeline_clk) begin
    own_current_real_t3 <= chip_multiple(widen(coefficient_current_t2[10:0]), count_current_t2);
    own_current_quad_t3 <= chip_multiple(widen(coefficient_current_t2[21:11]), count_current_t2);
    own_next_real_t3 <= chip_multiple(widen(coefficient_next_t2[10:0]), count_next_t2);
    own_next_quad_t3 <= chip_multiple(widen(coefficient_next_t2[21:11]), count_next_t2);
    own_current_real_t4 <= own_current_real_t3;
    own_current_quad_t4 <= own_current_quad_t3;
    own_next_real_t4 <= own_next_real_t3;
    own_next_quad_t4 <= own_next_quad_t3;
  end

  // despread sums of the group
  logic signed [11:0] group_current_real;
  logic signed [11:0] group_current_quad;
  logic signed [11:0] group_next_real;
  logic signed [11:0] group_next_quad;

  always_comb begin
    group_current_real = '0;
    group_current_quad = '0;
    group_next_real = '0;
    group_next_quad = '0;
    for (int m = 0; m < 4; m++) begin
      group_current_real = group_current_real
        + ({12{despread_current[m]}} & 12'(signed'(real_first[m])))
        + ({12{despread_current[m]}} & 12'(signed'(real_second[m])))
        + ({12{despread_current[m]}} & 12'(real_ones[m]));
      group_current_quad = group_current_quad
        + ({12{despread_current[m]}} & 12'(signed'(quad_first[m])))
        + ({12{despread_current[m]}} & 12'(signed'(quad_second[m])))
        + ({12{despread_current[m]}} & 12'(quad_ones[m]));
      group_next_real = group_next_real
        + ({12{despread_next[m]}} & 12'(signed'(real_first[m])))
        + ({12{despread_next[m]}} & 12'(signed'(real_second[m])))
        + ({12{despread_next[m]}} & 12'(real_ones[m]));
      group_next_quad = group_next_quad
        + ({12{despread_next[m]}} & 12'(signed'(quad_first[m])))
        + ({12{despread_next[m]}} & 12'(signed'(quad_second[m])))
        + ({12{despread_next[m]}} & 12'(quad_ones[m]));
    end
  end

  logic signed [11:0] group_current_real_t4;
  logic signed [11:0] group_current_quad_t4;
  logic signed [11:0] group_next_real_t4;
  logic signed [11:0] group_next_quad_t4;
  logic [15:0]        finger_channel;
  logic [2:0]         finger_symbols;

  always_ff @(posedge pipeline_clk) begin
    group_current_real_t4 <= group_current_real;
    group_current_quad_t4 <= group_current_quad;
    group_next_real_t4 <= group_next_real;
    group_next_quad_t4 <= group_next_quad;
    if (valid_t3 && first_t3) begin
      finger_channel <= channel;
      finger_symbols <= symbol_count;
    end
  end

  // symbol sums Y, closed at each symbol end and at the finger end
  logic signed [19:0] accumulator_real;
  logic signed [19:0] accumulator_quad;
  logic signed [19:0] total_real;
  logic signed [19:0] total_quad;
  logic signed [19:0] next_real;
  logic signed [19:0] next_quad;
  logic               symbol_end;

  assign total_real = (first_t4 ? 20'sd0 : accumulator_real) + 20'(group_current_real_t4) + 20'(own_current_real_t4);
  assign total_quad = (first_t4 ? 20'sd0 : accumulator_quad) + 20'(group_current_quad_t4) + 20'(own_current_quad_t4);
  assign next_real = 20'(group_next_real_t4) + 20'(own_next_real_t4);
  assign next_quad = 20'(group_next_quad_t4) + 20'(own_next_quad_t4);
  assign symbol_end = split_t4 || exact_t4 || last_t4;

  always_ff @(posedge pipeline_clk) begin
    if (despread_t4) begin
      if (!symbol_end) begin
        accumulator_real <= total_real;
        accumulator_quad <= total_quad;
      end else if (split_t4) begin
        accumulator_real <= next_real;
        accumulator_quad <= next_quad;
      end else begin
        accumulator_real <= '0;
        accumulator_quad <= '0;
      end
    end
  end

  // closed symbols wait here for the shared multiplier
  // entry: has sum, flush, local index, symbols of the user, channel, Y Q, Y I
  localparam int ENTRY_BITS = 64;

  logic                  push_first;
  logic                  push_second;
  logic [ENTRY_BITS-1:0] entry_first;
  logic [ENTRY_BITS-1:0] entry_second;

  assign push_first = (despread_t4 && symbol_end) || finger_end_t4;
  assign push_second = finger_end_t4;
  assign entry_first = {despread_t4, 1'b0, symbol_t4, finger_symbols, finger_channel, total_quad, total_real};
  assign entry_second = {despread_t4 && split_t4, user_end_t4, symbol_t4 + 3'd1, finger_symbols, finger_channel, next_quad, next_real};

  logic [1:0]                 queue_count;
  logic [1:0][ENTRY_BITS-1:0] queue_entry;
  logic [1:0][ENTRY_BITS-1:0] queue_update;
  logic [1:0]                 queue_count_update;
  logic                       queue_pop;
  logic [ENTRY_BITS-1:0]      head;

  assign queue_pop = queue_count != 2'd0;
  assign head = queue_entry[0];

  always_comb begin
    logic [1:0] kept;
    kept = queue_count - 2'(queue_pop);
    queue_update[0] = queue_pop ? queue_entry[1] : queue_entry[0];
    queue_update[1] = queue_entry[1];
    if (push_first) begin
      queue_update[kept[0]] = entry_first;
    end
    if (push_second) begin
      queue_update[1] = entry_second;
    end
    queue_count_update = kept + 2'(push_first) + 2'(push_second);
  end

  logic sum_clk;
  logic multiply_valid;
  logic weight_valid;
  logic [2:0] send_remaining;
  logic       flush;

  pic_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (push_first || queue_pop || multiply_valid || weight_valid || send_remaining != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    queue_entry <= queue_update;
  end

  // W = rnd(conj(h) Y, 8) on one complex multiplier shared by every symbol
  // Y is split into 10-bit halves so that each product stage stays an 8x10 multiply
  function automatic logic signed [18:0] upper_product(input logic [7:0] estimate, input logic [9:0] half);
    return 19'($signed(estimate) * $signed(half));
  endfunction

  function automatic logic signed [18:0] lower_product(input logic [7:0] estimate, input logic [9:0] half);
    return 19'($signed(estimate) * $signed({1'b0, half}));
  endfunction

  logic                    multiply_sum;
  logic                    multiply_flush;
  logic [2:0]              multiply_index;
  logic [2:0]              multiply_count;
  logic [7:0][18:0]        half_product;

  always_ff @(posedge sum_clk) begin
    multiply_sum <= head[63];
    multiply_flush <= head[62];
    multiply_index <= head[61:59];
    multiply_count <= head[58:56];
    half_product[0] <= upper_product(head[47:40], head[19:10]);
    half_product[1] <= lower_product(head[47:40], head[9:0]);
    half_product[2] <= upper_product(head[55:48], head[39:30]);
    half_product[3] <= lower_product(head[55:48], head[29:20]);
    half_product[4] <= upper_product(head[47:40], head[39:30]);
    half_product[5] <= lower_product(head[47:40], head[29:20]);
    half_product[6] <= upper_product(head[55:48], head[19:10]);
    half_product[7] <= lower_product(head[55:48], head[9:0]);
  end

  logic               weight_sum;
  logic               weight_flush;
  logic [2:0]         weight_index;
  logic [2:0]         weight_count;
  logic signed [20:0] weighted_real;
  logic signed [20:0] weighted_quad;

  always_ff @(posedge sum_clk) begin
    logic signed [28:0] sum_real;
    logic signed [28:0] sum_quad;
    sum_real = (29'($signed(half_product[0])) <<< 10) + 29'($signed(half_product[1]))
      + (29'($signed(half_product[2])) <<< 10) + 29'($signed(half_product[3])) + 29'sd128;
    sum_quad = (29'($signed(half_product[4])) <<< 10) + 29'($signed(half_product[5]))
      - (29'($signed(half_product[6])) <<< 10) - 29'($signed(half_product[7])) + 29'sd128;
    sum_real = sum_real >>> 8;
    sum_quad = sum_quad >>> 8;
    weight_sum <= multiply_sum;
    weight_flush <= multiply_flush;
    weight_index <= multiply_index;
    weight_count <= multiply_count;
    weighted_real <= 21'(sum_real);
    weighted_quad <= 21'(sum_quad);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
      multiply_valid <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_update;
      multiply_valid <= queue_pop;
      weight_valid <= multiply_valid;
      assert (queue_count_update <= 2'd2)
        else $error("symbol queue overflow");
      assert (!(flush && send_remaining != 3'd0))
        else $error("partial sums of two users overlap");
      assert (!(finger0_beat && coefficient_busy))
        else $error("FINGER0 beat while coefficients of the previous finger are computed");
    end
  end

  // user sums Z_e over the user's fingers
  logic [LOCAL_SYMBOLS-1:0]              sum_live;
  logic [LOCAL_SYMBOLS-1:0][23:0]        user_real;
  logic [LOCAL_SYMBOLS-1:0][23:0]        user_quad;
  logic [LOCAL_SYMBOLS-1:0][23:0]        final_real;
  logic [LOCAL_SYMBOLS-1:0][23:0]        final_quad;

  assign flush = weight_valid && weight_flush;

  // one adder pair serves the indexed sum
  logic [23:0] indexed_real;
  logic [23:0] indexed_quad;
  logic [23:0] added_real;
  logic [23:0] added_quad;

  always_comb begin
    indexed_real = '0;
    indexed_quad = '0;
    for (int i = 0; i < LOCAL_SYMBOLS; i++) begin
      if (weight_index == 3'(i) && sum_live[i]) begin
        indexed_real = user_real[i];
        indexed_quad = user_quad[i];
      end
    end
  end

  assign added_real = indexed_real + 24'(weighted_real);
  assign added_quad = indexed_quad + 24'(weighted_quad);

  always_comb begin
    for (int i = 0; i < LOCAL_SYMBOLS; i++) begin
      final_real[i] = sum_live[i] ? user_real[i] : 24'd0;
      final_quad[i] = sum_live[i] ? user_quad[i] : 24'd0;
      if (weight_valid && weight_sum && weight_index == 3'(i)) begin
        final_real[i] = added_real;
        final_quad[i] = added_quad;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_live <= '0;
    end else if (flush) begin
      sum_live <= '0;
    end else if (weight_valid && weight_sum) begin
      for (int i = 0; i < LOCAL_SYMBOLS; i++) begin
        if (weight_index == 3'(i)) begin
          sum_live[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    user_real <= final_real;
    user_quad <= final_quad;
  end

  // partial sums leave one a cycle from local index 0
  logic [LOCAL_SYMBOLS-2:0][47:0] send_sum;
  logic [2:0]                     send_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      send_remaining <= '0;
      send_index <= '0;
    end else if (flush) begin
      send_remaining <= weight_count == 3'd0 ? 3'd0 : weight_count - 3'd1;
      send_index <= 3'd1;
    end else if (send_remaining != 3'd0) begin
      send_remaining <= send_remaining - 3'd1;
      send_index <= send_index + 3'd1;
    end
  end

  always_ff @(posedge sum_clk) begin
    if (flush) begin
      for (int i = 1; i < LOCAL_SYMBOLS; i++) begin
        send_sum[i - 1] <= {final_quad[i], final_real[i]};
      end
    end else begin
      for (int i = 0; i < LOCAL_SYMBOLS - 2; i++) begin
        send_sum[i] <= send_sum[i + 1];
      end
    end
  end

  assign psum_load = (flush && weight_count != 3'd0) || send_remaining != 3'd0;

  always_comb begin
    psum_word = '0;
    psum_word[63:62] = PRT_PSUM;
    if (flush) begin
      psum_word[61:59] = 3'd0;
      psum_word[47:0] = {final_quad[0], final_real[0]};
    end else begin
      psum_word[61:59] = send_index;
      psum_word[47:0] = send_sum[0];
    end
  end

endmodule
