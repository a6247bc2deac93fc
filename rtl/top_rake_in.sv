module top_rake_in
  import pic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             rake_fin_valid,
  input  logic             rake_fin_first,
  input  logic [63:0]      rake_fin_data,
  output logic             rake_fin_ready,

  input  logic             list_request,
  input  logic             list_parity,
  input  logic [3:0]       list_number,
  input  logic             control_set,
  output logic             list_start,
  output logic             list_end,
  output logic             list_dropped,
  output logic [1:0][5:0]  list_users,
  output logic [1:0][9:0]  list_symbols,
  output logic [1:0][19:0] list_magnitude,
  output logic [1:0]       list_set,
  output logic [1:0][3:0]  list_last_valid,
  output logic [1:0][27:0] list_last_finger,

  output logic             table_request,
  output logic [5:0]       table_address,
  input  logic             table_grant,
  input  logic [63:0]      table_data,

  output logic             finger_request,
  output logic [7:0]       finger_address,
  output logic [47:0]      finger_data,
  input  logic             finger_grant,

  output logic             store_request,
  output logic             store_select,
  output logic [7:0]       store_address,
  output logic [63:0]      store_data,
  output logic [63:0]      store_mask,
  input  logic             store_grant
);

  typedef enum logic [3:0] {
    HEADER,
    FINGER,
    TABLE_READ,
    TABLE_DATA,
    OFFSET,
    COUNT,
    FINGER_WRITE,
    SYMBOL,
    SYMBOL_WRITE,
    CLOSE
  } state_t;

  state_t state;
  state_t state_next;

  // list word register
  logic        handshake;
  logic        word_valid;
  logic        word_first;
  logic [63:0] word;
  logic        word_clk;

  assign handshake = rake_fin_valid && rake_fin_ready;

  pic_clock_gate u_word_gate (
    .clk(clk),
    .enable(handshake),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rake_fin_data;
    word_first <= rake_fin_first;
  end

  // list and user state
  logic             parity;
  logic [5:0]       user;
  logic [1:0]       finger_index;
  logic [3:0][26:0] finger;
  logic             any_enabled;
  logic [7:0]       delay_min;
  logic [7:0]       delay_max;
  logic [1:0]       sf_code;
  logic [7:0]       offset_low;
  logic [1:0]       ovsf_high;
  logic [8:0]       offset;
  logic [3:0]       count;
  logic [8:0]       slot;
  logic [3:0]       symbol;
  logic [8:0]       magnitude_step;
  logic             magnitude_valid;
  logic             rule_break;

  // header fields
  logic       header_match;
  logic [5:0] header_users;
  logic       header_break;

  assign header_match = (word[3:0] == list_number);
  assign header_users = word[9:4];
  assign header_break = (header_users == 6'd0) || (header_users > 6'd32);

  // finger word fields
  logic       finger_enable;
  logic [1:0] finger_sample;
  logic [7:0] finger_delay;

  assign finger_enable = word[0];
  assign finger_sample = word[2:1];
  assign finger_delay = word[10:3];

  // the frame length is a multiple of 256, so q0 mod SF equals T_u mod SF and
  // the window symbols of the user need no frame position
  logic [7:0] sf_mask;
  logic [7:0] phase_diff;
  logic [8:0] offset_next;
  logic [9:0] span;
  logic [3:0] count_next;
  logic [7:0] spread;

  always_comb begin
    case (sf_code)
      SF_64: sf_mask = 8'h3F;
      SF_128: sf_mask = 8'h7F;
      default: sf_mask = 8'hFF;
    endcase
  end

  assign phase_diff = (offset_low - delay_max) & sf_mask;
  assign offset_next = {1'b0, phase_diff} + {1'b0, delay_max};
  assign span = {1'b0, offset} + 10'd511 - {2'b0, delay_min};
  assign spread = delay_max - delay_min;

  always_comb begin
    case (sf_code)
      SF_64: count_next = span[9:6] + 4'd1;
      SF_128: count_next = {1'b0, span[9:7]} + 4'd1;
      default: count_next = {2'b0, span[9:8]} + 4'd1;
    endcase
  end

  logic offset_break;

  always_comb begin
    case (sf_code)
      SF_64: offset_break = (ovsf_high != 2'd0);
      SF_128: offset_break = ovsf_high[1];
      SF_256: offset_break = 1'b0;
      default: offset_break = 1'b1;
    endcase
    if (any_enabled && spread > 8'd127) offset_break = 1'b1;
  end

  // first-pass symbol into its store slot
  logic [15:0] symbol_word;
  logic [7:0]  symbol_i;
  logic [7:0]  symbol_q;
  logic [7:0]  abs_i;
  logic [7:0]  abs_q;
  logic        last_symbol;
  logic        last_user;

  assign symbol_word = word[16 * symbol[1:0] +: 16];
  assign symbol_i = symbol_word[7:0];
  assign symbol_q = symbol_word[15:8];
  assign abs_i = symbol_i[7] ? 8'd0 - symbol_i : symbol_i;
  assign abs_q = symbol_q[7] ? 8'd0 - symbol_q : symbol_q;
  assign last_symbol = (symbol + 4'd1 == count);
  assign last_user = (user + 6'd1 == list_users[parity]);

  assign table_request = (state == TABLE_READ);
  assign table_address = {list_set[parity], user[4:0]};

  assign finger_request = (state == FINGER_WRITE);
  assign finger_address = {parity, user[4:0], finger_index};
  assign finger_data = {8'd0, count, slot, finger[finger_index]};

  assign store_request = (state == SYMBOL_WRITE);
  assign store_select = parity;
  assign store_address = slot[8:1];
  assign store_data = {16'd0, symbol_word, 16'd0, symbol_word};
  assign store_mask = slot[0] ? 64'h0000_FFFF_0000_0000 : 64'h0000_0000_0000_FFFF;

  // sequence
  always_comb begin
    state_next = state;
    list_start = 1'b0;
    list_end = 1'b0;
    list_dropped = 1'b0;
    case (state)
      HEADER: begin
        if (word_valid && word_first) begin
          if (!header_match) list_dropped = 1'b1;
          else begin
            list_start = 1'b1;
            if (header_users == 6'd0) begin
              list_end = 1'b1;
              list_dropped = 1'b1;
            end else begin
              state_next = FINGER;
            end
          end
        end
      end
      FINGER: if (word_valid && finger_index == 2'd3) state_next = TABLE_READ;
      TABLE_READ: if (table_grant) state_next = TABLE_DATA;
      TABLE_DATA: state_next = OFFSET;
      OFFSET: state_next = COUNT;
      COUNT: state_next = FINGER_WRITE;
      FINGER_WRITE: if (finger_grant && finger_index == 2'd3) state_next = SYMBOL;
      SYMBOL: if (word_valid) state_next = SYMBOL_WRITE;
      SYMBOL_WRITE: begin
        if (store_grant) begin
          if (last_symbol) state_next = last_user ? CLOSE : FINGER;
          else if (symbol[1:0] == 2'd3) state_next = SYMBOL;
        end
      end
      CLOSE: begin
        list_end = 1'b1;
        list_dropped = rule_break;
        state_next = HEADER;
      end
      default: state_next = HEADER;
    endcase
  end

  // Ready for one word every other cycle, and for a header only while a window
  // waits. A list with no user starts and ends in one cycle, before the window
  // queue has counted it, so list_request is stale in that cycle.
  logic accepting;

  assign accepting = ((state == HEADER) && (state_next == HEADER) && list_request && !list_start)
                     || (state_next == FINGER) || (state_next == SYMBOL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rake_fin_ready <= 1'b0;
      word_valid <= 1'b0;
      state <= HEADER;
    end else begin
      rake_fin_ready <= accepting && !handshake;
      word_valid <= handshake;
      state <= state_next;
      assert (!(state == HEADER && word_valid && word_first && !list_request)) else $error("header taken with no window waiting");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      user <= '0;
      finger_index <= '0;
      any_enabled <= 1'b0;
      delay_min <= '0;
      delay_max <= '0;
      sf_code <= '0;
      offset_low <= '0;
      ovsf_high <= '0;
      offset <= '0;
      count <= '0;
      slot <= '0;
      symbol <= '0;
      magnitude_step <= '0;
      magnitude_valid <= 1'b0;
      rule_break <= 1'b0;
      list_users <= '0;
      list_symbols <= '0;
      list_magnitude <= '0;
      list_set <= '0;
      list_last_valid <= '0;
      list_last_finger <= '0;
    end else begin
      magnitude_valid <= 1'b0;
      if (magnitude_valid) list_magnitude[parity] <= list_magnitude[parity] + {11'd0, magnitude_step};

      case (state)
        HEADER: begin
          if (list_start) begin
            parity <= list_parity;
            user <= '0;
            finger_index <= '0;
            rule_break <= header_break;
            list_users[list_parity] <= (header_users > 6'd32) ? 6'd32 : header_users;
            list_symbols[list_parity] <= '0;
            list_magnitude[list_parity] <= '0;
            list_set[list_parity] <= control_set;
            list_last_valid[list_parity] <= '0;
          end
        end

        FINGER: begin
          if (word_valid) begin
            finger_index <= finger_index + 2'd1;
            if (finger_index == 2'd0) begin
              any_enabled <= finger_enable;
              delay_min <= finger_enable ? finger_delay : 8'd0;
              delay_max <= finger_enable ? finger_delay : 8'd0;
              if (!finger_enable) rule_break <= 1'b1;
            end else if (finger_enable) begin
              any_enabled <= 1'b1;
              if (!any_enabled || finger_delay < delay_min) delay_min <= finger_delay;
              if (!any_enabled || finger_delay > delay_max) delay_max <= finger_delay;
            end
            // Constant indices only: synthesis read the variable part-select of this two-level
            // packed array differently from simulation.
            for (int buffer = 0; buffer < 2; buffer++) begin
              for (int sample = 0; sample < 4; sample++) begin
                if (finger_enable && parity == 1'(buffer) && finger_sample == 2'(sample)) begin
                  list_last_valid[buffer][sample] <= 1'b1;
                  list_last_finger[buffer][7 * sample +: 7] <= {user[4:0], finger_index};
                end
              end
            end
          end
        end

        TABLE_DATA: begin
          sf_code <= table_data[25:24];
          ovsf_high <= table_data[39:38];
          offset_low <= table_data[47:40];
        end

        OFFSET: begin
          offset <= offset_next;
          if (offset_break) rule_break <= 1'b1;
        end

        // window symbols follow the user's leading slots
        COUNT: begin
          count <= count_next;
          slot <= list_symbols[parity][8:0] + 9'(CARRY_ENTRIES);
          finger_index <= '0;
        end

        FINGER_WRITE: begin
          if (finger_grant) begin
            finger_index <= finger_index + 2'd1;
            if (finger_index == 2'd3) begin
              list_symbols[parity] <= {1'b0, slot} + {6'd0, count};
              symbol <= '0;
            end
          end
        end

        SYMBOL_WRITE: begin
          if (store_grant) begin
            slot <= slot + 9'd1;
            symbol <= symbol + 4'd1;
            magnitude_step <= {1'b0, abs_i} + {1'b0, abs_q};
            magnitude_valid <= 1'b1;
            if (last_symbol) begin
              user <= user + 6'd1;
              finger_index <= '0;
            end
          end
        end

        default: ;
      endcase
    end
  end

  // finger words of the current user
  for (genvar f = 0; f < 4; f++) begin : g_finger
    logic finger_clk;

    pic_clock_gate u_finger_gate (
      .clk(clk),
      .enable((state == FINGER) && word_valid && (finger_index == f)),
      .scan_en(scan_en),
      .gated_clk(finger_clk)
    );

    logic [26:0] stored;

    always_ff @(posedge finger_clk) begin
      stored <= word[26:0];
    end

    assign finger[f] = stored;
  end

endmodule
