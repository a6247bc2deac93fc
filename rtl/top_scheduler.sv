module top_scheduler
  import pic_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       win_ready,
  input  logic [6:0]                 win_frame_index,
  input  logic                       win_parity,
  input  logic [5:0]                 win_users,
  input  logic                       win_user_set,
  input  logic [3:0]                 win_last_valid,
  input  logic [27:0]                win_last_finger,
  output logic                       win_take,
  input  logic                       win_done,

  input  logic [7:0]                 weight_stage1,
  input  logic [7:0]                 stage2_weight,

  output logic                       ft_read,
  output logic [7:0]                 ft_address,
  input  logic [39:0]                ft_data,
  output logic                       ut_read,
  output logic [5:0]                 ut_address,
  input  logic [49:0]                ut_entry,
  output logic                       fill_request,
  output logic [7:0]                 fill_address,
  input  logic                       fill_grant,
  input  logic [63:0]                ss_read_data,

  output logic                       jump_start,
  output logic [23:0]                jump_number,
  output logic [15:0]                jump_position,
  input  logic                       jump_ready,
  input  logic                       jump_done,
  input  logic [24:0]                jump_x,
  input  logic [24:0]                jump_y,

  output logic                       user_load,
  output logic [1:0]                 user_pass,
  output logic [4:0]                 user_index,
  output logic                       user_last,
  output logic [1:0]                 user_spreading,
  output logic [ENGINES-1:1][2:0]    user_first,
  output logic [ENGINES-1:0][2:0]    user_counts,
  output logic [3:0]                 user_symbols,
  output logic [8:0]                 user_slot,
  output logic [1:0]                 user_start_cut,
  output logic [3:0]                 user_end_cut,
  output logic [9:0]                 user_frame_symbol,
  output logic [49:0]                user_entry,
  input  logic                       decision_valid,
  input  logic [ENGINES-1:0][15:0]   decision_symbol,
  output logic                       turnaround_end,

  output logic [ENGINES-1:0]         engine_cmd_valid,
  output logic [ENGINES-1:0][63:0]   engine_cmd_data,
  input  logic [ENGINES-1:0]         engine_prt_started
);

  localparam int SYMBOL_ENTRIES = 11;
  localparam logic [16:0] FRAME = 17'(FRAME_CHIPS);

  // quiet period after reset, the engines leave their own reset meanwhile
  logic [4:0] quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 5'd16;
    end else if (quiet != 5'd0) begin
      quiet <= quiet - 5'd1;
    end
  end

  // window, one with no user taken and finished by the combiner alone
  logic        take;
  logic        run;
  logic        window_active;
  logic        window_buffer;
  logic [6:0]  window_frame;
  logic [5:0]  window_users;
  logic        window_set;
  logic [3:0]  window_last_valid;
  logic [27:0] window_last_finger;

  assign take = win_ready && !window_active && quiet == 5'd0;
  assign run = take && win_users != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_take <= 1'b0;
      window_active <= 1'b0;
    end else begin
      win_take <= take;
      if (take) begin
        window_active <= 1'b1;
      end else if (win_done) begin
        window_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      window_buffer <= win_parity;
      window_frame <= win_frame_index;
      window_users <= win_users;
      window_set <= win_user_set;
      window_last_valid <= win_last_valid;
      window_last_finger <= win_last_finger;
    end
  end

  // user in process, R1 and D1 ascending, R2 and D2 descending
  logic [1:0] pass;
  logic [4:0] user;
  logic       advance;
  logic       window_last;
  logic       pass_last;
  logic       first_r2;
  logic       turnaround_user;
  logic [4:0] top_user;

  assign top_user = 5'(window_users - 6'd1);
  assign pass_last = pass[1] ? user == 5'd0 : user == top_user;
  assign window_last = pass == PASS_D2 && user == 5'd0;
  assign first_r2 = pass == PASS_R2 && user == top_user;

  // registered copy for the symbol path; it settles long before the user's symbol beats
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turnaround_user <= 1'b0;
    end else begin
      turnaround_user <= first_r2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_R1;
      user <= '0;
    end else if (take) begin
      pass <= PASS_R1;
      user <= '0;
    end else if (advance) begin
      case (pass)
        PASS_R1: begin
          pass <= pass_last ? PASS_D1 : PASS_R1;
          user <= pass_last ? 5'd0 : user + 5'd1;
        end
        PASS_D1: begin
          pass <= pass_last ? PASS_R2 : PASS_D1;
          user <= pass_last ? top_user : user + 5'd1;
        end
        default: begin
          pass <= pass_last ? PASS_D2 : pass;
          user <= pass_last ? top_user : user - 5'd1;
        end
      endcase
    end
  end

  // user table entry and finger words, read at the start of each user
  logic        prep_start;
  logic [3:0]  prep_step;
  logic [4:0]  prep_user;
  logic        prep_set;
  logic        prep_buffer;

  assign prep_start = run || advance;
  assign prep_user = take ? 5'd0 : advance_user(pass, user, pass_last, top_user);
  assign prep_set = take ? win_user_set : window_set;
  assign prep_buffer = take ? win_parity : window_buffer;

  function automatic logic [4:0] advance_user(input logic [1:0] p, input logic [4:0] u, input logic at_end,
                                              input logic [4:0] highest);
    if (p == PASS_R1 || p == PASS_D1) begin
      return at_end ? (p == PASS_R1 ? 5'd0 : highest) : u + 5'd1;
    end
    return at_end ? highest : u - 5'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_step <= 4'd15;
      ut_read <= 1'b0;
      ft_read <= 1'b0;
    end else begin
      if (prep_start) begin
        prep_step <= 4'd0;
      end else if (prep_step != 4'd15) begin
        prep_step <= prep_step + 4'd1;
      end
      ut_read <= prep_start;
      ft_read <= prep_start || (prep_step <= 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (prep_start) begin
      ut_address <= {prep_set, prep_user};
      ft_address <= {prep_buffer, prep_user, 2'd0};
    end else if (prep_step <= 4'd2) begin
      ft_address <= ft_address + 8'd1;
    end
  end

  // table words straight from the macros into gated registers
  logic [3:0]  word_load;
  logic        entry_load;
  logic [3:0]  word_enable;
  logic [3:0][1:0]  word_sample;
  logic [3:0][7:0]  word_delay;
  logic [3:0][15:0] word_channel;
  logic [8:0]  first_slot;
  logic [3:0]  symbols;
  logic [23:0] number;
  logic [1:0]  spreading;
  logic [7:0]  ovsf;
  logic [15:0] frame_offset;

  // a word is on the macro output the cycle after its read
  assign entry_load = prep_step == 4'd1;
  always_comb begin
    for (int f = 0; f < FINGERS_PER_USER; f++) begin
      word_load[f] = prep_step == 4'(f + 1);
    end
  end

  for (genvar f = 0; f < FINGERS_PER_USER; f++) begin : g_word
    logic        word_clk;
    logic [26:0] word;

    pic_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_load[f]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= ft_data[26:0];
    end

    assign word_enable[f] = word[0];
    assign word_sample[f] = word[2:1];
    assign word_delay[f] = word[10:3];
    assign word_channel[f] = word[26:11];
  end

  logic slot_clk;
  logic entry_clk;

  pic_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (word_load[0]),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    first_slot <= ft_data[35:27];
    symbols <= ft_data[39:36];
  end

  pic_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_load),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    number <= ut_entry[23:0];
    spreading <= ut_entry[25:24];
    ovsf <= ut_entry[33:26];
    frame_offset <= ut_entry[49:34];
  end

  // window symbols of the user
  logic [15:0] window_start;
  logic [7:0]  delay_min;
  logic [7:0]  delay_max;
  logic [3:0]  spread_shift;
  logic [8:0]  spread_mask;
  logic [16:0] start_minus;
  logic [7:0]  offset;
  logic [10:0] base_symbol;
  logic [7:0]  spread;
  logic [ENGINES-1:1][2:0] first;
  logic [ENGINES-1:0][2:0] counts;
  logic [1:0]  start_cut;
  logic [3:0]  end_cut;
  logic [9:0]  frame_symbol;
  logic        geometry_valid;

  always_comb begin
    case (spreading)
      SF_64: begin
        spread_shift = 4'd6;
        spread_mask = 9'd63;
      end
      SF_128: begin
        spread_shift = 4'd7;
        spread_mask = 9'd127;
      end
      default: begin
        spread_shift = 4'd8;
        spread_mask = 9'd255;
      end
    endcase
  end

  function automatic logic [9:0] frame_period(input logic [1:0] code);
    case (code)
      SF_64: return 10'd600;
      SF_128: return 10'd300;
      default: return 10'd150;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_valid <= 1'b0;
    end else if (prep_start) begin
      geometry_valid <= 1'b0;
    end else if (prep_step == 4'd7) begin
      geometry_valid <= 1'b1;
    end
  end

  logic [16:0]             start_sum;
  logic                    arriving_enable;
  logic [7:0]              arriving_delay;
  logic [ENGINES-1:0][2:0] first_next;
  logic [ENGINES-1:0][2:0] counts_next;
  logic [ENGINES-1:1][6:0] entry_select;

  always_comb begin
    start_sum = {window_frame, 9'd0} + 17'(frame_offset);
    arriving_enable = 1'b0;
    arriving_delay = word_delay[0];
    for (int f = 1; f < FINGERS_PER_USER; f++) begin
      if (prep_step == 4'(f + 2)) begin
        arriving_enable = word_enable[f];
        arriving_delay = word_delay[f];
      end
    end
    start_minus = 17'(window_start) - 17'(delay_max);
    for (int e = 0; e < ENGINES; e++) begin
      logic [9:0] position;
      logic [3:0] last_symbol;
      position = 10'(offset) + 10'(SEGMENT_CHIPS * e);
      first_next[e] = 3'(position >> spread_shift);
      last_symbol = 4'((position + 10'(spread) + 10'd127) >> spread_shift);
      counts_next[e] = 3'(last_symbol - 4'(position >> spread_shift) + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    // q0 = (512 (w mod 75) + T_u) mod 38,400
    if (prep_step == 4'd2) begin
      window_start <= start_sum >= FRAME ? 16'(start_sum - FRAME) : 16'(start_sum);
    end

    // dmin and dmax of the enabled fingers, one finger a step from its own word register, final
    // after step 5
    if (prep_step == 4'd2) begin
      delay_min <= word_delay[0];
      delay_max <= word_delay[0];
    end else if (arriving_enable) begin
      if (arriving_delay < delay_min) begin
        delay_min <= arriving_delay;
      end
      if (arriving_delay > delay_max) begin
        delay_max <= arriving_delay;
      end
    end

    // a = q0 - dmax, b = floor(a / SF), o - dmax = a mod SF
    if (prep_step == 4'd6) begin
      offset <= 8'(start_minus & 17'(spread_mask));
      base_symbol <= 11'($signed(start_minus) >>> spread_shift);
      spread <= delay_max - delay_min;
    end

    // k_first, k_last, n_e, cut symbols and the frame symbol of window symbol 0
    if (prep_step == 4'd7) begin
      first <= first_next[ENGINES-1:1];
      counts <= counts_next;
      for (int e = 1; e < ENGINES; e++) begin
        entry_select[e] <= 7'd1 << first_next[e];
      end
      start_cut <= 2'((10'(offset) + 10'(spread) + 10'(spread_mask)) >> spread_shift);
      end_cut <= 4'((10'd512 + 10'(offset)) >> spread_shift);
      frame_symbol <= base_symbol[10] ? 10'(base_symbol) + frame_period(spreading) : 10'(base_symbol);
    end
  end

  // symbol array with window symbol k (a1 and s2) in entry k. it fills from
  // the top symbol down by shifting up and empties one beat at a time by
  // shifting down, so each engine reads the entry of its first symbol
  logic                          fill_active;
  logic [3:0]                    fill_symbol;
  logic [8:0]                    fill_slot;
  logic [2:0]                    fill_flight;
  logic [2:0]                    fill_odd;
  logic [2:0]                    fill_last;
  logic [63:0]                   fill_word;
  logic                          fill_done;
  logic                          fill_capture_clk;
  logic                          array_clk;
  logic                          array_insert;
  logic                          array_shift;
  logic [SYMBOL_ENTRIES-1:0][33:0] symbol_entry;
  logic [SYMBOL_ENTRIES-1:0][33:0] array_next;
  logic [33:0]                   inserted;

  // the fill starts in the cycle that the first finger word is in
  logic       fill_begin;
  logic [3:0] fill_next;

  assign fill_begin = prep_step == 4'd2;
  assign fill_next = fill_begin ? symbols - 4'd1 : fill_symbol;
  assign fill_slot = first_slot + 9'(fill_next);
  assign fill_request = fill_active || fill_begin;
  assign fill_address = fill_slot[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_symbol <= '0;
      fill_flight <= '0;
      fill_done <= 1'b0;
    end else begin
      if (prep_start) begin
        fill_done <= 1'b0;
      end else if (fill_flight[2] && fill_last[2]) begin
        fill_done <= 1'b1;
      end
      if (fill_grant) begin
        fill_active <= fill_next != 4'd0;
        fill_symbol <= fill_next - 4'd1;
      end else if (fill_begin) begin
        fill_active <= 1'b1;
        fill_symbol <= fill_next;
      end
      fill_flight <= {fill_flight[1:0], fill_grant};
    end
  end

  always_ff @(posedge clk) begin
    fill_odd <= {fill_odd[1:0], fill_slot[0]};
    fill_last <= {fill_last[1:0], fill_next == 4'd0};
  end

  pic_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_flight[1]),
    .scan_en   (scan_en),
    .gated_clk (fill_capture_clk)
  );

  always_ff @(posedge fill_capture_clk) begin
    fill_word <= ss_read_data;
  end

  function automatic logic [8:0] stage1_amplitude(input logic [7:0] value, input logic [7:0] weight);
    logic signed [16:0] product;
    product = $signed({1'b0, weight}) * $signed(value);
    return 9'((product + 17'sd64) >>> 7);
  endfunction

  // both symbols of the word are scaled and the slot picks one after the
  // multiply, so that the select, which fans out to every bit, does not
  // delay the multiplier inputs
  logic [1:0][17:0] word_amplitude;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      word_amplitude[half] = {stage1_amplitude(fill_word[32 * half + 8 +: 8], weight_stage1),
                              stage1_amplitude(fill_word[32 * half +: 8], weight_stage1)};
    end
    inserted = fill_odd[2] ? {fill_word[63:48], word_amplitude[1]} : {fill_word[31:16], word_amplitude[0]};
  end

  assign array_insert = fill_flight[2];

  pic_clock_gate u_array_gate (
    .clk       (clk),
    .enable    (array_insert || array_shift),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  always_comb begin
    if (array_insert) begin
      array_next = {symbol_entry[SYMBOL_ENTRIES-2:0], inserted};
    end else if (array_shift) begin
      array_next = {34'd0, symbol_entry[SYMBOL_ENTRIES-1:1]};
    end else begin
      array_next = symbol_entry;
    end
  end

  always_ff @(posedge array_clk) begin
    symbol_entry <= array_next;
  end

  // finger descriptors with the code states of the four engines
  logic             describe_start;
  logic             describe_issue;
  logic [1:0]       describe_finger;
  logic [2:0]       describe_issued;
  logic [2:0]       describe_collected;
  logic             describe_armed;
  logic             describe_wait;
  logic             describe_load;
  logic [16:0]      code_base;
  logic [16:0]      code_next;
  logic [15:0]      code_start;
  logic [ENGINES-1:0]       wraps;
  logic [ENGINES-1:0][6:0]  wrap_chip;
  logic [ENGINES-1:0][24:0] state_x;
  logic [ENGINES-1:0][24:0] state_y;
  logic             fields_ready;
  logic             states_ready;
  logic             finger_next;

  assign describe_issue = describe_issued != 3'd4 && describe_armed && jump_ready;
  assign fields_ready = describe_issued == 3'd4;
  assign states_ready = describe_collected == 3'd4;

  assign jump_start = describe_issue;
  assign jump_number = number;
  assign jump_position = code_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      describe_armed <= 1'b0;
      describe_wait <= 1'b0;
      describe_load <= 1'b0;
      describe_finger <= '0;
      describe_issued <= 3'd4;
      describe_collected <= 3'd4;
    end else begin
      describe_wait <= describe_start;
      describe_load <= describe_wait;
      if (describe_start) begin
        describe_issued <= '0;
        describe_collected <= '0;
        describe_finger <= finger_next ? describe_finger + 2'd1 : 2'd0;
      end else begin
        if (describe_load) begin
          describe_armed <= 1'b1;
        end
        if (describe_issue) begin
          describe_issued <= describe_issued + 3'd1;
          describe_armed <= describe_issued != 3'd3;
        end
        if (jump_done) begin
          describe_collected <= describe_collected + 3'd1;
        end
      end
    end
  end

  // The code base is registered in the cycle after describe_start and the first engine's start state
  // in the cycle after that, and the first issue waits for both. Each issue then steps the start by one
  // segment, so that the frame wrap and the wrap fields take one adder each a cycle; the window start
  // minus the delay, the segment offset, the frame wrap and the wrap fields took 7.7 ns after the tree in
  // run r26.
  always_ff @(posedge clk) begin
    if (describe_wait) begin
      code_base <= 17'(window_start) - 17'(word_delay[describe_finger]);
    end
  end

  assign code_next = describe_load ? code_base : 17'(code_start) + 17'(SEGMENT_CHIPS);

  always_ff @(posedge clk) begin
    if (describe_load || describe_issue) begin
      code_start <= $signed(code_next) < 0 ? 16'(code_next + FRAME)
                  : code_next >= FRAME ? 16'(code_next - FRAME)
                  : 16'(code_next);
    end
  end

  logic       code_wraps;
  logic [6:0] code_wrap_chip;

  assign code_wraps = code_start > 16'(FRAME_CHIPS - SEGMENT_CHIPS);
  assign code_wrap_chip = code_wraps ? 7'(FRAME - 17'(code_start)) : 7'd0;

  for (genvar e = 0; e < ENGINES; e++) begin : g_describe
    logic        issue_here;
    logic        collect_here;
    logic        issue_clk;
    logic        collect_clk;
    logic [7:0]  wrap_field;
    logic [49:0] state;

    assign issue_here = describe_issue && describe_issued[1:0] == 2'(e);
    assign collect_here = jump_done && describe_collected[1:0] == 2'(e);

    pic_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (issue_here),
      .scan_en   (scan_en),
      .gated_clk (issue_clk)
    );

    pic_clock_gate u_collect_gate (
      .clk       (clk),
      .enable    (collect_here),
      .scan_en   (scan_en),
      .gated_clk (collect_clk)
    );

    always_ff @(posedge issue_clk) begin
      wrap_field <= {code_wrap_chip, code_wraps};
    end

    always_ff @(posedge collect_clk) begin
      state <= {jump_y, jump_x};
    end

    assign wraps[e] = wrap_field[0];
    assign wrap_chip[e] = wrap_field[7:1];
    assign state_x[e] = state[24:0];
    assign state_y[e] = state[49:25];
  end

  // command beats, the same sequence to every engine in the same cycles
  typedef enum logic [2:0] {
    BEAT_IDLE,
    BEAT_USER,
    BEAT_SYMBOL,
    BEAT_FINGER0,
    BEAT_FINGER1,
    BEAT_FINGER2,
    BEAT_END
  } beat_state_t;

  beat_state_t beat_state;
  logic [2:0]  beat;
  logic [1:0]  finger;
  logic        finger_waiting;
  logic        symbol_send;
  logic        symbol_load;
  logic [2:0]  amplitude_beat;
  logic        send_window;
  logic        send_user;
  logic        send_finger0;
  logic        send_finger1;
  logic        send_finger2;
  logic        started;

  assign started = engine_prt_started[0];
  assign send_window = run;
  assign send_user = beat_state == BEAT_USER && geometry_valid;
  assign symbol_send = beat_state == BEAT_SYMBOL && fill_done && (!turnaround_user || decision_valid);
  assign send_finger0 = beat_state == BEAT_FINGER0 && fields_ready && !finger_waiting && !symbol_load;
  assign send_finger1 = beat_state == BEAT_FINGER1 && states_ready;
  assign send_finger2 = beat_state == BEAT_FINGER2;
  assign array_shift = symbol_send;
  assign advance = send_finger2 && finger == 2'd3 && !window_last;
  assign user_load = send_finger2 && finger == 2'd3;
  assign finger_next = beat_state == BEAT_FINGER2;
  assign describe_start = (prep_step == 4'd2) || (send_finger2 && finger != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_state <= BEAT_IDLE;
      beat <= '0;
      finger <= '0;
      finger_waiting <= 1'b0;
      turnaround_end <= 1'b0;
      symbol_load <= 1'b0;
    end else begin
      symbol_load <= symbol_send;
      turnaround_end <= symbol_load && turnaround_user && amplitude_beat == 3'd4;
      if (send_finger2) begin
        finger_waiting <= 1'b1;
      end else if (started) begin
        finger_waiting <= 1'b0;
      end
      case (beat_state)
        BEAT_IDLE: begin
          if (run) begin
            beat_state <= BEAT_USER;
          end
        end
        BEAT_USER: begin
          if (send_user) begin
            beat_state <= BEAT_SYMBOL;
            beat <= '0;
          end
        end
        BEAT_SYMBOL: begin
          if (symbol_send) begin
            beat <= beat + 3'd1;
            if (beat == 3'd4) begin
              beat_state <= BEAT_FINGER0;
              finger <= '0;
            end
          end
        end
        BEAT_FINGER0: begin
          if (send_finger0) begin
            beat_state <= BEAT_FINGER1;
          end
        end
        BEAT_FINGER1: begin
          if (send_finger1) begin
            beat_state <= BEAT_FINGER2;
          end
        end
        BEAT_FINGER2: begin
          finger <= finger + 2'd1;
          if (finger != 2'd3) begin
            beat_state <= BEAT_FINGER0;
          end else if (window_last) begin
            beat_state <= BEAT_END;
          end else begin
            beat_state <= BEAT_USER;
          end
        end
        BEAT_END: begin
          if (win_done) begin
            beat_state <= BEAT_IDLE;
          end
        end
        default: begin
          beat_state <= BEAT_IDLE;
        end
      endcase
      for (int e = 1; e < ENGINES; e++) begin
        assert (engine_prt_started[e] == engine_prt_started[0])
          else $error("engines out of lockstep at a finger start");
      end
      assert (!(fill_begin && (fill_active || fill_flight != '0)))
        else $error("symbol fill of the previous user still running");
      assert (!decision_valid || (beat_state == BEAT_SYMBOL && turnaround_user && fill_done))
        else $error("turnaround symbols from the combiner while the scheduler does not wait for them");
    end
  end

  // Beat contents, symbol amplitudes one cycle ahead of their beat. The 9-bit
  // saturation and the zero of an unused beat follow the amplitude register,
  // because the turnaround user's multiply fills the cycle before it.
  logic [3:0]                     op;
  logic [ENGINES-1:0][59:0]       fields;
  logic [ENGINES-1:0][10:0]       change_real;
  logic [ENGINES-1:0][10:0]       change_quad;
  logic [ENGINES-1:0][10:0]       amplitude_change_real;
  logic [ENGINES-1:0][10:0]       amplitude_change_quad;
  logic [ENGINES-1:0]             amplitude_live;
  logic [ENGINES-1:0][17:0]       amplitude;
  logic                           amplitude_clk;
  logic                           last_finger;
  logic [6:0]                     finger_id;
  logic [1:0]                     finger_sample;

  // entries that engines 1 to 3 can start from: k_first is 2e, e, or 0 to 2 at SF 256
  localparam logic [3 * 7 - 1:0] ENTRY_CANDIDATES = {7'b1001110, 7'b0010110, 7'b0000111};

  // The entries of engines 1 to 3 are loaded from the array's next state, so that the select
  // settles a cycle ahead of the beat. After a new entry_select the copy is stale for one cycle, in
  // which no beat can fall, because send_user waits for geometry_valid. Engine 0 always starts at
  // entry 0.
  logic                          select_fresh;
  logic                          selected_clk;
  logic [ENGINES-1:1][33:0]      selected_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_fresh <= 1'b0;
    end else begin
      select_fresh <= prep_step == 4'd7;
      assert (!(symbol_send && select_fresh))
        else $error("symbol beat in the cycle after the entry select");
    end
  end

  pic_clock_gate u_selected_gate (
    .clk       (clk),
    .enable    (array_insert || array_shift || select_fresh),
    .scan_en   (scan_en),
    .gated_clk (selected_clk)
  );

  function automatic logic [33:0] pick_entry(input logic [6:0] candidates, input logic [6:0] select,
                                             input logic [SYMBOL_ENTRIES-1:0][33:0] array);
    logic [33:0] entry;
    entry = '0;
    for (int i = 0; i < 7; i++) begin
      if (candidates[i]) begin
        entry = entry | (select[i] ? array[i] : 34'd0);
      end
    end
    return entry;
  endfunction

  always_ff @(posedge selected_clk) begin
    for (int e = 1; e < ENGINES; e++) begin
      selected_entry[e] <= pick_entry(ENTRY_CANDIDATES[7 * (e - 1) +: 7], entry_select[e], array_next);
    end
  end

  // one copy of the turnaround flag an engine, each steering 16 multiplier inputs and kept apart
  // from turnaround_user by synthesis
  logic [ENGINES-1:0] turnaround_engine;

  for (genvar e = 0; e < ENGINES; e++) begin : g_turnaround
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turnaround_engine[e] <= 1'b0;
      end else begin
        turnaround_engine[e] <= first_r2;
      end
    end
  end

  // Multiples of the stage-2 weight, loaded the cycle after it changes. The weight changes with
  // the first D1 user, and R2 and D2, which alone use it, begin at least a prep sequence later.
  logic             weight_clk;
  logic [7:0]       weight_one;
  logic [9:0]       weight_three;
  logic [10:0]      weight_five;
  logic [10:0]      weight_seven;
  logic [8:0][10:0] weight_multiple;

  pic_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (stage2_weight != weight_one),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_one <= '0;
      weight_three <= '0;
      weight_five <= '0;
      weight_seven <= '0;
    end else begin
      weight_one <= stage2_weight;
      weight_three <= 10'(stage2_weight) + 10'({stage2_weight, 1'b0});
      weight_five <= 11'(stage2_weight) + 11'({stage2_weight, 2'd0});
      weight_seven <= 11'({stage2_weight, 3'd0}) - 11'(stage2_weight);
    end
  end

  assign weight_multiple = {11'({weight_one, 3'd0}), weight_seven, 11'({weight_three, 1'b0}), weight_five,
                            11'({weight_one, 2'd0}), 11'(weight_three), 11'({weight_one, 1'b0}), 11'(weight_one),
                            11'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(symbol_send && pass[1] && stage2_weight != weight_one))
        else $error("R2 or D2 beat before the weight multiples are loaded");
    end
  end

  // a radix-16 digit of s2 (-8 to 8) times the weight, in ones' complement when negative
  function automatic logic [17:0] digit_product(input logic [4:0] group, input logic [8:0][10:0] multiple);
    logic [3:0] level;
    level = group[4] ? ~group[3:0] : group[3:0];
    return 18'(multiple[4'(level[3:1]) + 4'(level[0])]) ^ {18{group[4]}};
  endfunction

  // sat(rnd(w2 s2, 7) - a1, 9) of R2 is sat(floor((w2 s2 + 64 - 128 a1) / 128), 9), so the
  // two digit products, the rounding, a1 and the digits' two's-complement ones go into one
  // carry-save level and one adder. D2 takes a1 as zero.
  function automatic logic [10:0] beat_change(input logic [1:0] p, input logic [8:0] a1, input logic [7:0] s2,
                                              input logic [8:0][10:0] multiple);
    logic [17:0] low;
    logic [17:0] high;
    logic [17:0] addend;
    logic [17:0] sum;
    logic [17:0] carry;
    logic [17:0] total;
    low = digit_product({s2[3:0], 1'b0}, multiple);
    high = digit_product(s2[7:3], multiple) << 4;
    addend = {p == PASS_R2 ? 11'd0 - 11'($signed(a1)) : 11'd0, 2'b10, s2[7], 3'd0, s2[3]};
    sum = low ^ high ^ addend;
    carry = ((low & high) | (low & addend) | (high & addend)) << 1;
    total = sum + carry;
    if (p == PASS_R1 || p == PASS_D1) begin
      return 11'($signed(a1));
    end
    return total[17:7];
  endfunction

  function automatic logic [8:0] saturate9(input logic [10:0] change);
    return $signed(change) > 11'sd255 ? 9'h0FF : $signed(change) < -11'sd256 ? 9'h100 : change[8:0];
  endfunction

  assign finger_id = {user, finger};
  assign finger_sample = word_sample[finger];
  assign last_finger = pass == PASS_R1 && word_enable[finger] && window_last_valid[finger_sample]
                    && window_last_finger[7 * finger_sample +: 7] == finger_id;

  for (genvar e = 0; e < ENGINES; e++) begin : g_beat
    logic [33:0] entry;
    logic [7:0]  s2_real;
    logic [7:0]  s2_quad;
    logic [9:0]  position;
    logic [8:0]  psi;

    if (e == 0) begin : g_first
      assign entry = symbol_entry[0];
    end else begin : g_selected
      assign entry = selected_entry[e];
    end
    assign s2_real = turnaround_engine[e] ? decision_symbol[e][7:0] : entry[25:18];
    assign s2_quad = turnaround_engine[e] ? decision_symbol[e][15:8] : entry[33:26];
    assign change_real[e] = beat_change(pass, entry[8:0], s2_real, weight_multiple);
    assign change_quad[e] = beat_change(pass, entry[17:9], s2_quad, weight_multiple);
    assign amplitude[e] = amplitude_live[e] ? {saturate9(amplitude_change_quad[e]), saturate9(amplitude_change_real[e])} : '0;
    assign position = 10'(offset) + 10'(SEGMENT_CHIPS * e);
    assign psi = 9'(position & 10'(spread_mask)) + 9'(delay_max - word_delay[finger]);

    always_comb begin
      fields[e] = '0;
      if (send_window) begin
        fields[e][0] = win_parity;
      end else if (send_user) begin
        fields[e][9:0] = {user, counts[e], pass};
      end else if (symbol_load) begin
        fields[e][20:0] = {amplitude[e], amplitude_beat};
      end else if (send_finger0) begin
        fields[e][46:0] = {wrap_chip[e], wraps[e], ovsf, spreading, word_channel[finger], psi, finger_sample,
                           last_finger, word_enable[finger]};
      end else if (send_finger1) begin
        fields[e][49:0] = {state_y[e], state_x[e]};
      end else begin
        fields[e][23:0] = number;
      end
    end
  end

  always_comb begin
    if (send_window) begin
      op = CMD_WINDOW;
    end else if (send_user) begin
      op = CMD_USER;
    end else if (symbol_load) begin
      op = CMD_SYMBOL;
    end else if (send_finger0) begin
      op = CMD_FINGER0;
    end else if (send_finger1) begin
      op = CMD_FINGER1;
    end else begin
      op = CMD_FINGER2;
    end
  end

  pic_clock_gate u_amplitude_gate (
    .clk       (clk),
    .enable    (symbol_send),
    .scan_en   (scan_en),
    .gated_clk (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      amplitude_change_real[e] <= change_real[e];
      amplitude_change_quad[e] <= change_quad[e];
      amplitude_live[e] <= beat < counts[e];
    end
    amplitude_beat <= beat;
  end

  logic command;
  logic command_clk;

  assign command = send_window || send_user || symbol_load || send_finger0 || send_finger1 || send_finger2;

  pic_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_cmd_valid <= '0;
    end else begin
      engine_cmd_valid <= {ENGINES{command}};
    end
  end

  always_ff @(posedge command_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_cmd_data[e] <= {op, fields[e]};
    end
  end

  // context for the combiner, taken with the last finger descriptor of the user
  assign user_pass = pass;
  assign user_index = user;
  assign user_last = pass_last && pass[0];
  assign user_spreading = spreading;
  assign user_first = first;
  assign user_counts = counts;
  assign user_symbols = symbols;
  assign user_slot = first_slot;
  assign user_start_cut = start_cut;
  assign user_end_cut = end_cut;
  assign user_frame_symbol = frame_symbol;
  assign user_entry = {frame_offset, ovsf, spreading, number};

endmodule
