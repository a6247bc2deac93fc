module top_combiner
  import pic_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            win_take,
  input  logic [5:0]                      win_users,
  input  logic [19:0]                     win_magnitude,
  input  logic                            win_parity,
  output logic                            win_done,

  input  logic [127:0]                    weight_table,
  input  logic [3:0]                      tanh_shift,
  input  logic [3:0]                      out_shift,
  input  logic [3:0]                      z_shift,

  input  logic                            user_load,
  input  logic [1:0]                      user_pass,
  input  logic [4:0]                      user_index,
  input  logic                            user_last,
  input  logic [1:0]                      user_spreading,
  input  logic [ENGINES-1:1][2:0]         user_first,
  input  logic [ENGINES-1:0][2:0]         user_counts,
  input  logic [3:0]                      user_symbols,
  input  logic [8:0]                      user_slot,
  input  logic [1:0]                      user_start_cut,
  input  logic [3:0]                      user_end_cut,
  input  logic [9:0]                      user_frame_symbol,
  input  logic [49:0]                     user_entry,

  input  logic [ENGINES-1:0]              engine_prt_valid,
  input  logic [ENGINES-1:0][63:0]        engine_prt_data,

  output logic                            decision_valid,
  output logic [ENGINES-1:0][15:0]        decision_symbol,
  output logic [7:0]                      stage2_weight,
  input  logic                            turnaround_end,

  input  logic                            fill_request,
  input  logic [7:0]                      fill_address,
  output logic                            fill_grant,
  output logic                            ss_enable,
  output logic                            ss_write,
  output logic                            ss_store,
  output logic [7:0]                      ss_address,
  output logic [63:0]                     ss_write_data,
  output logic [63:0]                     ss_write_mask,

  output logic [7:0]                      status_turnaround,
  output logic [7:0]                      status_turnaround_max,
  output logic [15:0]                     status_window_cycles,
  output logic                            status_carry_miss
);

  // user context, held from the user's last finger descriptor to its combine
  logic                    user_clk;
  logic [1:0]              pass;
  logic [4:0]              user;
  logic                    last;
  logic [1:0]              spreading;
  logic [ENGINES-1:0][2:0] first;
  logic [ENGINES-1:0][2:0] counts;
  logic [2:0]              reach;
  logic [3:0]              symbols;
  logic [8:0]              slot;
  logic [1:0]              start_cut;
  logic [3:0]              end_cut;
  logic [9:0]              frame_base;
  logic [49:0]             identity;
  logic [2:0]              reach_load;
  logic [ENGINES-1:0][2:0] first_load;
  logic [10:0]             route_load;
  logic [10:0][1:0]        route_real;
  logic [10:0][1:0]        route_quad;
  logic [ENGINES-1:0][10:0] select_load;
  logic [ENGINES-1:0][10:0] select;

  // which engines add at which column of the sum array, decoded once a user
  always_comb begin
    reach_load = user_counts[0];
    for (int e = 1; e < ENGINES; e++) begin
      if (user_counts[e] > reach_load) begin
        reach_load = user_counts[e];
      end
    end
    first_load = {user_first, 3'd0};
    route_load[0] = first_load[1] == 3'd0;
    route_load[1] = first_load[1] == 3'd1;
    route_load[2] = first_load[2] == 3'd1 && first_load[1] != 3'd1;
    route_load[3] = first_load[2] == 3'd1 && first_load[1] == 3'd1;
    route_load[4] = first_load[3] == 3'd1;
    route_load[5] = first_load[1] == 3'd2;
    route_load[6] = first_load[2] == 3'd2;
    route_load[7] = first_load[3] == 3'd2;
    route_load[8] = first_load[3] == 3'd3;
    route_load[9] = first_load[2] == 3'd4;
    route_load[10] = first_load[3] == 3'd6;
    for (int e = 0; e < ENGINES; e++) begin
      select_load[e] = 11'd1 << (4'(first_load[e]) + 4'd5 - 4'(reach_load));
    end
  end

  pic_clock_gate u_user_gate (
    .clk       (clk),
    .enable    (user_load),
    .scan_en   (scan_en),
    .gated_clk (user_clk)
  );

  always_ff @(posedge user_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_R1;
      last <= 1'b0;
    end else begin
      pass <= user_pass;
      last <= user_last;
    end
  end

  always_ff @(posedge user_clk) begin
    user <= user_index;
    spreading <= user_spreading;
    first <= first_load;
    select <= select_load;
    counts <= user_counts;
    reach <= reach_load;
    symbols <= user_symbols;
    slot <= user_slot;
    start_cut <= user_start_cut;
    end_cut <= user_end_cut;
    frame_base <= user_frame_symbol;
    identity <= user_entry;
  end

  // The column selects are decoded before their registers and kept as one copy for each half of each
  // sum, so that no select drives more than 13 gates in front of the adders. Synthesis must not merge
  // the copies.
  for (genvar half = 0; half < 2; half++) begin : g_route
    (* keep *)
    always_ff @(posedge user_clk) begin
      for (int column = 0; column < 11; column++) begin
        route_real[column][half] <= route_load[column];
        route_quad[column][half] <= route_load[column];
      end
    end
  end

  // window
  logic        store;
  logic [4:0]  expected_user;
  logic [19:0] magnitude;
  logic        window_run;
  logic [15:0] window_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= 1'b0;
      magnitude <= '0;
      window_run <= 1'b0;
      window_count <= '0;
      status_window_cycles <= '0;
    end else begin
      if (win_take) begin
        store <= win_parity;
        magnitude <= win_magnitude;
        window_run <= 1'b1;
        window_count <= 16'd1;
      end else if (window_run && window_count != 16'hFFFF) begin
        window_count <= window_count + 16'd1;
      end
      if (win_done) begin
        window_run <= 1'b0;
        status_window_cycles <= window_count;
      end
    end
  end

  // partial sums and energy words
  logic [ENGINES-1:0]       psum_valid;
  logic [ENGINES-1:0]       energy_valid;
  logic [ENGINES-1:0][25:0] part_real;
  logic [ENGINES-1:0][25:0] part_quad;
  logic [ENGINES-1:0][2:0]  part_local;
  logic [ENGINES-1:0][22:0] part_energy;

  for (genvar e = 0; e < ENGINES; e++) begin : g_part
    assign psum_valid[e] = engine_prt_valid[e] && engine_prt_data[e][63:62] == PRT_PSUM;
    assign energy_valid[e] = engine_prt_valid[e] && engine_prt_data[e][63:62] == PRT_ENERGY;
    assign part_local[e] = engine_prt_data[e][61:59];
    assign part_energy[e] = engine_prt_data[e][22:0];

    // The engines drive zero data between words, so the sum array takes the
    // data ungated and prt_valid stays off this path. An R1 energy word that
    // enters the array shifts out long before a D pass.
    assign part_real[e] = 26'(signed'(engine_prt_data[e][23:0]));
    assign part_quad[e] = 26'(signed'(engine_prt_data[e][47:24]));
  end

  // arrival phase, the cycles since engine 0 sent local symbol 0
  logic       arrival_first;
  logic [4:0] phase;
  logic [4:0] phase_now;
  logic       collect_end;

  assign arrival_first = psum_valid[0] && part_local[0] == 3'd0;
  assign phase_now = arrival_first ? 5'd0 : phase;
  assign collect_end = pass[0] && phase_now == 5'(reach) - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 5'd31;
    end else if (phase_now != 5'd31) begin
      phase <= phase_now + 5'd1;
    end
  end

  // each engine adds at the column of its first symbol index, and two
  // engines share columns 0 and 1 at SF 256
  logic [6:0][25:0] first_real;
  logic [6:0][25:0] first_quad;
  logic [1:0][25:0] second_real;
  logic [1:0][25:0] second_quad;

  function automatic logic [25:0] gate(input logic enable, input logic [25:0] value);
    return enable ? value : '0;
  endfunction

  function automatic logic [25:0] gate_halves(input logic [1:0] enable, input logic [25:0] value);
    return {enable[1] ? value[25:13] : 13'd0, enable[0] ? value[12:0] : 13'd0};
  endfunction

  always_comb begin
    first_real = '0;
    first_quad = '0;
    first_real[0] = part_real[0];
    first_quad[0] = part_quad[0];
    second_real[0] = gate_halves(route_real[0], part_real[1]);
    second_quad[0] = gate_halves(route_quad[0], part_quad[1]);
    first_real[1] = gate_halves(route_real[1], part_real[1]) | gate_halves(route_real[2], part_real[2]);
    first_quad[1] = gate_halves(route_quad[1], part_quad[1]) | gate_halves(route_quad[2], part_quad[2]);
    second_real[1] = gate_halves(route_real[3], part_real[2]) | gate_halves(route_real[4], part_real[3]);
    second_quad[1] = gate_halves(route_quad[3], part_quad[2]) | gate_halves(route_quad[4], part_quad[3]);
    first_real[2] = gate_halves(route_real[5], part_real[1]) | gate_halves(route_real[6], part_real[2])
                  | gate_halves(route_real[7], part_real[3]);
    first_quad[2] = gate_halves(route_quad[5], part_quad[1]) | gate_halves(route_quad[6], part_quad[2])
                  | gate_halves(route_quad[7], part_quad[3]);
    first_real[3] = gate_halves(route_real[8], part_real[3]);
    first_quad[3] = gate_halves(route_quad[8], part_quad[3]);
    first_real[4] = gate_halves(route_real[9], part_real[2]);
    first_quad[4] = gate_halves(route_quad[9], part_quad[2]);
    first_real[6] = gate_halves(route_real[10], part_real[3]);
    first_quad[6] = gate_halves(route_quad[10], part_quad[3]);
  end

  // three-input sum as one carry-save level and one adder
  function automatic logic [25:0] add3(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] sum;
    logic [25:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return sum + carry;
  endfunction

  // sum array, entry i holding window symbol i - 5 plus the cycles since the first partial sum
  logic [10:0][25:0] sum_real;
  logic [10:0][25:0] sum_quad;
  logic [3:0]        sum_flush;
  logic              sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_flush <= 4'd15;
    end else if (engine_prt_valid != '0) begin
      sum_flush <= 4'd15;
    end else if (sum_flush != 4'd0) begin
      sum_flush <= sum_flush - 4'd1;
    end
  end

  // the array keeps shifting after the last sum so that zeros fill it, which
  // also clears what the flops hold after reset
  pic_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (engine_prt_valid != '0 || sum_flush != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 4; i++) begin
      sum_real[i] <= sum_real[i + 1];
      sum_quad[i] <= sum_quad[i + 1];
    end
    for (int i = 4; i < 6; i++) begin
      sum_real[i] <= add3(sum_real[i + 1], first_real[i - 4], second_real[i - 4]);
      sum_quad[i] <= add3(sum_quad[i + 1], first_quad[i - 4], second_quad[i - 4]);
    end
    for (int i = 6; i < 9; i++) begin
      sum_real[i] <= sum_real[i + 1] + first_real[i - 4];
      sum_quad[i] <= sum_quad[i + 1] + first_quad[i - 4];
    end
    sum_real[9] <= sum_real[10];
    sum_quad[9] <= sum_quad[10];
    sum_real[10] <= first_real[6];
    sum_quad[10] <= first_quad[6];
  end

  // stage decision inputs, formed once a window after R1
  logic [ENGINES-1:0]       energy_pending;
  logic [ENGINES-1:0][22:0] energy_word;
  logic [31:0]              energy;
  logic [1:0]               energy_pick;
  logic                     energy_step;
  logic [22:0]              energy_addend;

  always_comb begin
    energy_pick = 2'd0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (energy_pending[e]) begin
        energy_pick = 2'(e);
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_energy
    always_ff @(posedge clk) begin
      if (energy_valid[e]) begin
        energy_word[e] <= part_energy[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    energy_addend <= energy_word[energy_pick];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_pending <= '0;
      energy_step <= 1'b0;
      energy <= '0;
    end else begin
      energy_step <= energy_pending != '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (energy_valid[e]) begin
          energy_pending[e] <= 1'b1;
        end else if (energy_pick == 2'(e)) begin
          energy_pending[e] <= 1'b0;
        end
      end
      if (win_take) begin
        energy <= '0;
      end else if (energy_step) begin
        energy <= energy + 32'(energy_addend);
      end
      assert ((energy_valid & energy_pending & ~(ENGINES'(1) << energy_pick)) == '0)
        else $error("energy word overwrites one still pending");
    end
  end

  // G = min(255, M 2^TS / max(E, 1)) by restoring division, nine quotient bits
  logic        divide_start;
  logic [3:0]  divide_steps;
  logic [35:0] remainder;
  logic [39:0] divisor;
  logic [7:0]  quotient;
  logic [7:0]  gain;
  logic [3:0]  weight_index;
  logic [36:0] difference;
  logic        fits;

  assign divide_start = user_load && user_pass == PASS_D1 && user_index == 5'd0;

  always_comb begin
    weight_index = 4'd0;
    for (int bit_index = 12; bit_index < 32; bit_index++) begin
      if (energy[bit_index]) begin
        weight_index = bit_index >= 26 ? 4'd15 : 4'(bit_index - 11);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_steps <= '0;
      gain <= '0;
      stage2_weight <= '0;
    end else begin
      if (divide_start) begin
        divide_steps <= 4'd9;
        stage2_weight <= weight_table[8 * weight_index +: 8];
      end else if (divide_steps != 4'd0) begin
        divide_steps <= divide_steps - 4'd1;
        if (divide_steps == 4'd1) begin
          gain <= quotient[7] ? 8'hFF : {quotient[6:0], fits};
        end
      end
    end
  end

  assign difference = {1'b0, remainder} - {1'b0, divisor[35:0]};
  assign fits = divisor[39:36] == '0 && !difference[36];

  always_ff @(posedge clk) begin
    if (divide_start) begin
      remainder <= 36'(magnitude) << tanh_shift;
      divisor <= {energy == '0 ? 32'd1 : energy, 8'd0};
    end else if (divide_steps != 4'd0) begin
      if (fits) begin
        remainder <= difference[35:0];
      end
      divisor <= divisor >> 1;
      quotient <= {quotient[6:0], fits};
    end
  end

  // D1 slices, one per engine, forming its local symbols 0 to 4 in turn
  // entries that slice e can read: its first symbol index, plus 5, minus symbols an engine
  localparam logic [4 * 11 - 1:0] READ_CANDIDATES = {11'b01111110000, 11'b00011110000, 11'b00000111100,
                                                     11'b00000011111};

  logic                     readout;
  logic [2:0]               readout_beat;
  logic [ENGINES-1:0][25:0] read_real;
  logic [ENGINES-1:0][25:0] read_quad;
  logic                     slice_clk;
  logic [3:1]               slice_valid;
  logic [ENGINES-1:0][15:0] store_symbol;
  logic [3:1][2:0]          slice_beat;

  assign readout = pass == PASS_D1 && phase >= 5'(reach) && phase < 5'(reach) + 5'd5;
  assign readout_beat = 3'(phase - 5'(reach));

  for (genvar e = 0; e < ENGINES; e++) begin : g_read
    always_comb begin
      read_real[e] = '0;
      read_quad[e] = '0;
      for (int i = 0; i < 11; i++) begin
        if (READ_CANDIDATES[11 * e + i]) begin
          read_real[e] = read_real[e] | gate(select[e][i], sum_real[i]);
          read_quad[e] = read_quad[e] | gate(select[e][i], sum_quad[i]);
        end
      end
    end
  end

  pic_clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (readout || slice_valid[1] || slice_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_slice
    top_decision u_decision (
      .clk          (slice_clk),
      .sum_real     (read_real[e]),
      .sum_quad     (read_quad[e]),
      .z_shift      (z_shift),
      .gain         (gain),
      .symbol       (decision_symbol[e]),
      .store_symbol (store_symbol[e])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= {slice_valid[2:1], readout};
      assert (!(readout && divide_steps != 4'd0))
        else $error("D1 combine before the stage gain is formed");
    end
  end

  always_ff @(posedge clk) begin
    slice_beat <= {slice_beat[2:1], readout_beat};
  end

  assign decision_valid = slice_valid[3] && last;

  // s2 of each window symbol once, from the highest engine that holds it
  logic [ENGINES-1:0] owned;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      owned[e] = slice_valid[3] && slice_beat[3] < counts[e];
      if (e < ENGINES - 1) begin
        owned[e] = owned[e] && slice_beat[3] < first[e + 1] - first[e];
      end
    end
  end

  // exit array. a symbol written at the index of its engine's first symbol
  // reaches entry 0 in window symbol order, one a cycle
  logic [6:0][15:0] exit_symbol;
  logic             exit_clk;
  logic             exit_run;
  logic [3:0]       exit_count;

  pic_clock_gate u_exit_gate (
    .clk       (clk),
    .enable    (slice_valid[3] || exit_run),
    .scan_en   (scan_en),
    .gated_clk (exit_clk)
  );

  always_ff @(posedge exit_clk) begin
    for (int i = 0; i < 7; i++) begin
      exit_symbol[i] <= i < 6 ? exit_symbol[(i + 1) % 7] : '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (owned[e] && first[e] == 3'(i)) begin
          exit_symbol[i] <= store_symbol[e];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_run <= 1'b0;
      exit_count <= '0;
    end else begin
      if (slice_valid[3] && slice_beat[3] == 3'd0) begin
        exit_run <= 1'b1;
        exit_count <= '0;
      end else if (exit_run) begin
        exit_run <= exit_count + 4'd1 < symbols;
        exit_count <= exit_count + 4'd1;
      end
    end
  end

  // D2 final symbols in window symbol order, read at entry 4 (index -1)
  logic        final_take;
  logic [3:0]  final_symbol;
  logic        carry_valid_b;
  logic [3:0]  carry_symbol_b;
  logic [15:0] carry_real_b;
  logic [15:0] carry_quad_b;
  logic [9:0]  frame_symbol_b;
  logic [9:0]  frame_period;
  logic [9:0]  frame_half;

  function automatic logic [15:0] saturate16(input logic [25:0] value);
    if ($signed(value) > 26'sd32767) begin
      return 16'h7FFF;
    end
    if ($signed(value) < -26'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign final_take = pass == PASS_D2 && phase >= 5'd1 && phase <= 5'(symbols);
  assign final_symbol = 4'(phase - 5'd1);

  always_comb begin
    case (spreading)
      SF_64: begin
        frame_period = 10'd600;
        frame_half = 10'd300;
      end
      SF_128: begin
        frame_period = 10'd300;
        frame_half = 10'd150;
      end
      default: begin
        frame_period = 10'd150;
        frame_half = 10'd75;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid_b <= 1'b0;
    end else begin
      carry_valid_b <= final_take;
    end
  end

  always_ff @(posedge clk) begin
    if (final_take) begin
      carry_symbol_b <= final_symbol;
      carry_real_b <= saturate16(26'($signed(sum_real[4]) >>> out_shift));
      carry_quad_b <= saturate16(26'($signed(sum_quad[4]) >>> out_shift));
      if (final_symbol == 4'd0) begin
        frame_symbol_b <= frame_base;
      end else begin
        frame_symbol_b <= frame_symbol_b + 10'd1 == frame_period ? 10'd0 : frame_symbol_b + 10'd1;
      end
    end
  end

  // edge record of the user from the previous window, turned into the
  // window symbols at or before its last frame symbol H, low <= k < high.
  // A record counts only for the entry that wrote it, because a user that
  // replaces another keeps its index.
  logic [4:0]                             head_user;
  logic [CARRY_ENTRIES-1:0]               head_valid;
  logic [CARRY_ENTRIES-1:0][35:0]         head_data;
  logic                                   head_record;
  logic [9:0]                             head_last;
  logic [49:0]                            head_identity;
  logic                                   record_match;
  logic [3:0]                             edge_step;
  logic                                   edge_clk;
  logic [1:0]                             entry_top;
  logic [10:0]                            edge_difference;
  logic [10:0]                            edge_first;
  logic [9:0]                             edge_distance;
  logic [9:0]                             far_index;
  logic                                   edge_near;
  logic [3:0]                             edge_upper;
  logic [3:0]                             edge_lower;
  logic [3:0]                             before_low;
  logic [3:0]                             before_high;
  logic [9:0]                             lead_frame_first;
  logic [8:0]                             lead_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_step <= '0;
    end else begin
      edge_step <= {edge_step[2:0], user_load && user_pass == PASS_D2};
    end
  end

  pic_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (edge_step != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  // the entries fill from 0 up, so the highest valid one is n - 1
  assign entry_top = head_valid[2] ? 2'd2 : head_valid[1] ? 2'd1 : 2'd0;
  assign far_index = edge_distance - frame_half + 10'd1;

  // One step a cycle while the user's fingers run, each stage reading the
  // one before, so every register holds its final value after the fourth.
  always_ff @(posedge edge_clk) begin
    record_match <= head_record && head_identity == identity;
    edge_difference <= {1'b0, head_last} - {1'b0, frame_base};
    edge_first <= {1'b0, head_last} - 11'(entry_top);
    lead_slot <= slot - 9'(CARRY_ENTRIES);

    edge_distance <= edge_difference[10] ? 10'(edge_difference + 11'(frame_period)) : edge_difference[9:0];
    lead_frame_first <= edge_first[10] ? 10'(edge_first + 11'(frame_period)) : edge_first[9:0];

    edge_near <= edge_distance < frame_half;
    edge_upper <= edge_distance >= 10'd14 ? 4'd15 : 4'(edge_distance + 10'd1);
    edge_lower <= far_index >= 10'd15 ? 4'd15 : far_index[3:0];

    before_low <= !record_match ? 4'd15 : edge_near ? 4'd0 : edge_lower;
    before_high <= !record_match ? 4'd0 : edge_near ? edge_upper : 4'd15;
  end

  // carries, entries consumed first, then the unconsumed ones sent from the
  // user's leading slots, then the record and entries replaced by this window's
  logic [CARRY_ENTRIES-1:0]               consumed;
  logic [CARRY_ENTRIES-1:0]               hit;
  logic [CARRY_ENTRIES-1:0]               take;
  logic                                   start_symbol;
  logic                                   end_symbol;
  logic                                   before_symbol;
  logic                                   held_symbol;
  logic                                   lead_start;
  logic                                   lead_valid_b;
  logic [1:0]                             lead_index_b;
  logic [9:0]                             lead_frame_b;
  logic                                   lead_send;
  logic [15:0]                            lead_real;
  logic [15:0]                            lead_quad;
  logic [9:0]                             new_last;
  logic [15:0]                            add_real;
  logic [15:0]                            add_quad;
  logic [CARRY_ENTRIES-1:0]               new_valid;
  logic [CARRY_ENTRIES-1:0][35:0]         new_data;
  logic [1:0]                             new_count;
  logic                                   new_overflow;
  logic                                   commit;
  logic                                   rotate;
  logic                                   carry_clk;
  logic                                   carry_valid_c;
  logic                                   held_c;
  logic                                   last_symbol_c;
  logic [8:0]                             carry_slot_c;
  logic [4:0]                             user_c;
  logic [9:0]                             frame_symbol_c;
  logic [15:0]                            carry_real_c;
  logic [15:0]                            carry_quad_c;
  logic [15:0]                            add_real_c;
  logic [15:0]                            add_quad_c;
  logic                                   carry_valid_d;
  logic                                   held_d;
  logic                                   last_symbol_d;
  logic [8:0]                             carry_slot_d;
  logic [4:0]                             user_d;
  logic [9:0]                             frame_symbol_d;
  logic [16:0]                            total_real_d;
  logic [16:0]                            total_quad_d;
  logic                                   carry_valid_e;
  logic                                   last_symbol_e;
  logic [8:0]                             carry_slot_e;
  logic [31:0]                            final_word_e;
  logic                                   final_clk;

  assign start_symbol = carry_symbol_b < 4'(start_cut);
  assign end_symbol = carry_symbol_b >= end_cut;
  assign before_symbol = carry_symbol_b >= before_low && carry_symbol_b < before_high;

  logic [CARRY_ENTRIES-1:0][15:0] head_real;
  logic [CARRY_ENTRIES-1:0][15:0] head_quad;

  for (genvar j = 0; j < CARRY_ENTRIES; j++) begin : g_head
    logic [35:0] entry;

    assign entry = head_data[j];
    assign hit[j] = head_valid[j] && !consumed[j] && entry[35:32] == frame_symbol_b[3:0];
    assign head_real[j] = entry[15:0];
    assign head_quad[j] = entry[31:16];
  end

  // the first matching entry
  always_comb begin
    take = '0;
    add_real = '0;
    add_quad = '0;
    for (int j = CARRY_ENTRIES - 1; j >= 0; j--) begin
      if (hit[j]) begin
        take = CARRY_ENTRIES'(1) << j;
        add_real = head_real[j];
        add_quad = head_quad[j];
      end
    end
    if (!(carry_valid_b && before_symbol && !end_symbol)) begin
      take = '0;
    end
    if (!(carry_valid_b && before_symbol && start_symbol)) begin
      add_real = '0;
      add_quad = '0;
    end
  end

  // a symbol at or before H that finds no entry was sent by the previous window
  assign held_symbol = end_symbol || (before_symbol && hit == '0);

  // leading slots 0 to 2, one a cycle after the user's last window symbol
  assign lead_start = carry_valid_b && carry_symbol_b + 4'd1 == symbols;
  assign lead_send = lead_valid_b && record_match && head_valid[lead_index_b] && !consumed[lead_index_b];
  assign lead_real = head_real[lead_index_b];
  assign lead_quad = head_quad[lead_index_b];

  pic_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (user_load || carry_valid_b || lead_valid_b),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  // An end-cut symbol that finds every entry filled belongs to a user whose
  // delay spread breaks the rule: that user leaves no record and no entry,
  // so the next window takes it as a user that was not in the list.
  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed <= '0;
      new_valid <= '0;
      new_count <= '0;
      new_overflow <= 1'b0;
    end else if (user_load) begin
      consumed <= '0;
      new_valid <= '0;
      new_count <= '0;
      new_overflow <= 1'b0;
    end else begin
      consumed <= consumed | take;
      if (carry_valid_b && end_symbol) begin
        if (new_valid[CARRY_ENTRIES-1]) begin
          new_overflow <= 1'b1;
        end else begin
          new_valid[new_count] <= 1'b1;
          new_count <= new_count + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge carry_clk) begin
    if (!user_load && carry_valid_b && end_symbol && !new_valid[CARRY_ENTRIES-1]) begin
      new_data[new_count] <= {frame_symbol_b[3:0], carry_quad_b, carry_real_b};
    end
    if (lead_start) begin
      new_last <= frame_symbol_b;
      lead_frame_b <= lead_frame_first;
      lead_index_b <= 2'd0;
    end else if (lead_valid_b) begin
      lead_frame_b <= lead_frame_b + 10'd1 == frame_period ? 10'd0 : lead_frame_b + 10'd1;
      lead_index_b <= lead_index_b + 2'd1;
    end
  end

  // window symbol of an unconsumed entry, for the assertion alone
  logic [10:0] lead_distance;
  logic [10:0] lead_window;

  assign lead_distance = {1'b0, lead_frame_b} - {1'b0, frame_base};
  assign lead_window = lead_distance[10] ? lead_distance + 11'(frame_period) : lead_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      lead_valid_b <= 1'b0;
      expected_user <= '0;
      status_carry_miss <= 1'b0;
    end else begin
      lead_valid_b <= lead_start || (lead_valid_b && lead_index_b != 2'd2);
      commit <= lead_valid_b && lead_index_b == 2'd2;
      if (win_take) begin
        expected_user <= 5'(win_users - 6'd1);
      end else if (commit) begin
        expected_user <= expected_user - 5'd1;
      end
      status_carry_miss <= carry_valid_b && start_symbol && !record_match;
      assert (!((carry_valid_b || lead_valid_b) && head_user != user))
        else $error("carry table head is not the user in combine");
      assert (!(user_load && (carry_valid_b || lead_valid_b)))
        else $error("user context loaded during a combine");
      assert (!(final_take && edge_step != 4'd0))
        else $error("final symbol before the edge record is read");
      assert (!(lead_send && lead_window < 11'(symbols) && lead_window < 11'(end_cut)))
        else $error("carried entry left unconsumed for a symbol of the window");
      assert (!(carry_valid_b && end_symbol && new_valid[CARRY_ENTRIES-1]))
        else $error("more end-cut symbols than carry entries: the list breaks the delay-spread rule");
      assert (!(carry_valid_e && exit_run))
        else $error("final symbol write meets a decision write at the store");
    end
  end

  // a window with no user clears every record
  logic clear;

  assign rotate = commit || head_user != expected_user;
  assign clear = win_take && win_users == 6'd0;

  top_carry_table u_carry_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .rotate          (rotate),
    .commit          (commit),
    .commit_valid    (new_overflow ? '0 : new_valid),
    .commit_record   (!new_overflow),
    .commit_data     (new_data),
    .commit_last     (new_last),
    .commit_identity (identity),
    .head_user       (head_user),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_record     (head_record),
    .head_last       (head_last),
    .head_identity   (head_identity)
  );

  // The carry add follows the match one cycle later, the saturation one more
  // and the store write one more again, because the match, the add, the
  // saturation and the wire to the symbol stores do not fit one period
  // together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid_c <= 1'b0;
    end else begin
      carry_valid_c <= carry_valid_b || lead_valid_b;
    end
  end

  always_ff @(posedge carry_clk) begin
    held_c <= lead_valid_b ? !lead_send : held_symbol;
    last_symbol_c <= lead_valid_b && lead_index_b == 2'd2 && last;
    carry_slot_c <= lead_valid_b ? lead_slot + 9'(lead_index_b) : slot + 9'(carry_symbol_b);
    user_c <= user;
    frame_symbol_c <= lead_valid_b ? lead_frame_b : frame_symbol_b;
  end

  // The add's operands and sums are registered on the ungated clock,
  // because the gated branches clocked the sum's register 0.57 ns ahead of
  // its operands in the routed top. Stage d and the saturation read them
  // only behind carry_valid_c and carry_valid_d.
  always_ff @(posedge clk) begin
    carry_real_c <= lead_valid_b ? lead_real : carry_real_b;
    carry_quad_c <= lead_valid_b ? lead_quad : carry_quad_b;
    add_real_c <= add_real;
    add_quad_c <= add_quad;
    total_real_d <= 17'(signed'(carry_real_c)) + 17'(signed'(add_real_c));
    total_quad_d <= 17'(signed'(carry_quad_c)) + 17'(signed'(add_quad_c));
  end

  // carry add, registered ahead of the saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid_d <= 1'b0;
      carry_valid_e <= 1'b0;
    end else begin
      carry_valid_d <= carry_valid_c;
      carry_valid_e <= carry_valid_d;
    end
  end

  pic_clock_gate u_final_gate (
    .clk       (clk),
    .enable    (carry_valid_c || carry_valid_d),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  always_ff @(posedge final_clk) begin
    held_d <= held_c;
    last_symbol_d <= last_symbol_c;
    carry_slot_d <= carry_slot_c;
    user_d <= user_c;
    frame_symbol_d <= frame_symbol_c;
  end

  // decoder word or held marker, registered ahead of the store write
  logic [7:0]  final_real;
  logic [7:0]  final_quad;
  logic [31:0] final_word;

  // sat(sat(zo + carry, 16), 8) is sat(zo + carry, 8)
  function automatic logic [7:0] saturate8(input logic [16:0] value);
    if ($signed(value) > 17'sd127) begin
      return 8'h7F;
    end
    if ($signed(value) < -17'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  assign final_real = saturate8(total_real_d);
  assign final_quad = saturate8(total_quad_d);
  assign final_word = held_d ? {SYMBOL_HELD, user_d, 16'd0}
                             : {1'b0, frame_symbol_d, user_d, final_quad, final_real};

  always_ff @(posedge final_clk) begin
    last_symbol_e <= last_symbol_d;
    carry_slot_e <= carry_slot_d;
    final_word_e <= final_word;
  end

  // store port, combine writes ahead of symbol fill reads
  logic        write_request;
  logic [8:0]  write_slot;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    write_request = carry_valid_e || exit_run;
    if (carry_valid_e) begin
      write_slot = carry_slot_e;
      write_data = {2{final_word_e}};
      write_mask = write_slot[0] ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF};
    end else begin
      write_slot = slot + 9'(exit_count);
      write_data = {2{exit_symbol[0], 16'd0}};
      write_mask = write_slot[0] ? {16'hFFFF, 48'd0} : {32'd0, 16'hFFFF, 16'd0};
    end
  end

  assign fill_grant = fill_request && !write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ss_enable <= 1'b0;
      ss_write <= 1'b0;
    end else begin
      ss_enable <= write_request || fill_request;
      ss_write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    ss_address <= write_request ? write_slot[8:1] : fill_address;
    ss_write_data <= write_data;
    ss_write_mask <= write_request ? write_mask : '0;
  end

  assign ss_store = store;

  // window end with the last D2 store write on the macro pins, which no
  // drain read can pass because the core goes first at the store, or at
  // once for a window with no user
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_done <= 1'b0;
    end else begin
      win_done <= (carry_valid_e && last_symbol_e) || clear;
    end
  end

  // stage turnaround, counted with the engine output and input registers
  logic       turn_run;
  logic [7:0] turn_count;
  logic [7:0] turnaround;

  assign turnaround = turn_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_run <= 1'b0;
      turn_count <= '0;
      status_turnaround <= '0;
      status_turnaround_max <= '0;
    end else begin
      if (collect_end && pass == PASS_D1 && last) begin
        turn_run <= 1'b1;
        turn_count <= 8'd2;
      end else if (turnaround_end) begin
        turn_run <= 1'b0;
        status_turnaround <= turnaround;
        if (turnaround > status_turnaround_max) begin
          status_turnaround_max <= turnaround;
        end
        assert (turn_run && turnaround <= 8'd12)
          else $error("stage turnaround of %0d cycles, over 12", turnaround);
      end else if (turn_run && turn_count != 8'hFF) begin
        turn_count <= turn_count + 8'd1;
      end
    end
  end

  // every engine sends local symbol i in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        assert (!psum_valid[e] || (part_local[e] == 3'(phase_now) && 3'(phase_now) < counts[e]))
          else $error("partial sum of engine %0d out of step", e);
      end
    end
  end

endmodule
