module engine_sequencer
  import pic_pkg::*;
#(
  parameter int GROUP_BITS = $clog2(GROUPS_PER_FINGER)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  pipeline_clk,
  input  logic                  command_valid,
  input  logic [63:0]           command_data,
  input  logic                  slot,
  input  logic                  coefficients_ready,
  output logic                  finger_load,
  output logic [24:0]           load_x,
  output logic [24:0]           load_y,
  output logic [23:0]           code_number,
  output logic                  wrap_enable,
  output logic [6:0]            wrap_chip,
  output logic [1:0]            spreading_code,
  output logic [7:0]            ovsf_number,
  output logic [1:0]            sample,
  output logic                  buffer,
  output logic [15:0]           channel,
  output logic [2:0]            symbol_count,
  output logic                  issue,
  output logic                  issue_read,
  output logic                  issue_update,
  output logic [GROUP_BITS-1:0] group,
  output logic [8:0]            position,
  output logic [2:0]            symbol_t0,
  output logic [LANES-1:0]      lane_next_symbol,
  output logic                  pipeline_active,
  output logic                  valid_t3,
  output logic                  first_t3,
  output logic                  valid_t4,
  output logic                  despread_t4,
  output logic                  finger_end_t4,
  output logic                  user_end_t4,
  output logic                  first_t4,
  output logic                  last_t4,
  output logic                  split_t4,
  output logic                  exact_t4,
  output logic [2:0]            symbol_t4,
  output logic                  energy_t4,
  output logic                  valid_t5,
  output logic                  energy_t5,
  output logic                  first_t5,
  output logic                  last_t5,
  output logic                  prt_started
);

  // beats
  logic [3:0] operation;
  logic       window_beat;
  logic       user_beat;
  logic       finger0_beat;
  logic       finger1_beat;
  logic       finger2_beat;

  assign operation = command_data[63:60];
  assign window_beat = command_valid && operation == CMD_WINDOW;
  assign user_beat = command_valid && operation == CMD_USER;
  assign finger0_beat = command_valid && operation == CMD_FINGER0;
  assign finger1_beat = command_valid && operation == CMD_FINGER1;
  assign finger2_beat = command_valid && operation == CMD_FINGER2;

  // window and user context
  logic       window_buffer;
  logic [1:0] user_pass;
  logic [2:0] user_symbols;
  logic [1:0] user_finger;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_buffer <= 1'b0;
      user_pass <= PASS_R1;
      user_symbols <= '0;
      user_finger <= '0;
    end else begin
      if (window_beat) begin
        window_buffer <= command_data[0];
      end
      if (user_beat) begin
        user_pass <= command_data[1:0];
        user_symbols <= command_data[4:2];
        user_finger <= '0;
      end else if (finger0_beat) begin
        user_finger <= user_finger + 2'd1;
      end
    end
  end

  // finger descriptors, the next one filled by beats and the active one in use
  logic        next_enable;
  logic        next_energy;
  logic [1:0]  next_sample;
  logic [8:0]  next_offset;
  logic [15:0] next_channel;
  logic [1:0]  next_spreading;
  logic [7:0]  next_ovsf;
  logic        next_wrap;
  logic [6:0]  next_wrap_chip;
  logic [23:0] next_code;
  logic [1:0]  next_pass;
  logic [2:0]  next_symbols;
  logic        next_user_end;
  logic        next_buffer;

  logic        active_enable;
  logic        active_energy;
  logic        active_despread;
  logic        active_user_end;

  logic descriptor_clk;

  pic_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (finger0_beat || finger1_beat || finger2_beat || finger_load),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (finger0_beat) begin
      next_enable <= command_data[0];
      next_energy <= command_data[1];
      next_sample <= command_data[3:2];
      next_offset <= command_data[12:4];
      next_channel <= command_data[28:13];
      next_spreading <= command_data[30:29];
      next_ovsf <= command_data[38:31];
      next_wrap <= command_data[39];
      next_wrap_chip <= command_data[46:40];
      next_pass <= user_pass;
      next_symbols <= user_symbols;
      next_user_end <= user_finger == 2'd3;
      next_buffer <= window_buffer;
    end
    if (finger1_beat) begin
      load_x <= command_data[24:0];
      load_y <= command_data[49:25];
    end
    if (finger2_beat) begin
      next_code <= command_data[23:0];
    end
    if (finger_load) begin
      active_enable <= next_enable;
      active_energy <= next_energy && next_pass == PASS_R1;
      active_despread <= next_pass[0];
      active_user_end <= next_user_end;
      sample <= next_sample;
      buffer <= next_buffer;
      channel <= next_channel;
      symbol_count <= next_symbols;
      spreading_code <= next_spreading;
      ovsf_number <= next_ovsf;
      wrap_enable <= next_wrap;
      wrap_chip <= next_wrap_chip;
      code_number <= finger2_beat ? command_data[23:0] : next_code;
    end
  end

  // finger loop
  logic next_valid;
  logic running;
  logic last_group;

  assign issue = running && !slot;
  assign last_group = group == GROUP_BITS'(GROUPS_PER_FINGER - 1);
  assign finger_load = (next_valid || finger2_beat) && coefficients_ready && (!running || (issue && last_group));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      running <= 1'b0;
      group <= '0;
      position <= '0;
    end else begin
      if (finger_load) begin
        next_valid <= 1'b0;
      end else if (finger2_beat) begin
        next_valid <= 1'b1;
      end
      if (finger_load) begin
        running <= 1'b1;
        group <= '0;
        position <= next_offset;
      end else if (issue) begin
        running <= !last_group;
        group <= group + 1'b1;
        position <= position + 9'(LANES);
      end
    end
  end

  // symbol boundaries in this group
  logic [7:0] symbol_offset;
  logic [8:0] symbol_length;

  always_comb begin
    case (spreading_code)
      SF_64: begin
        symbol_offset = {2'b00, position[5:0]};
        symbol_t0 = position[8:6];
        symbol_length = 9'd64;
      end
      SF_128: begin
        symbol_offset = {1'b0, position[6:0]};
        symbol_t0 = {1'b0, position[8:7]};
        symbol_length = 9'd128;
      end
      default: begin
        symbol_offset = position[7:0];
        symbol_t0 = {2'b00, position[8]};
        symbol_length = 9'd256;
      end
    endcase
    for (int k = 0; k < LANES; k++) begin
      lane_next_symbol[k] = 9'(symbol_offset) + 9'(k) >= symbol_length;
    end
  end

  logic split_t0;
  logic exact_t0;

  assign split_t0 = 9'(symbol_offset) > symbol_length - 9'(LANES);
  assign exact_t0 = 9'(symbol_offset) == symbol_length - 9'(LANES);
  assign issue_read = issue && active_enable;
  assign issue_update = issue_read && !active_despread;

  // stage flags: t1 holds the bank address, t4 the bank write
  logic       valid_t1;
  logic       valid_t2;
  logic       enable_t1;
  logic       enable_t2;
  logic       enable_t3;
  logic       despread_pass_t1;
  logic       despread_pass_t2;
  logic       despread_pass_t3;
  logic       despread_pass_t4;
  logic       energy_t1;
  logic       energy_t2;
  logic       energy_t3;
  logic       user_end_t1;
  logic       user_end_t2;
  logic       user_end_t3;
  logic       first_t1;
  logic       first_t2;
  logic       last_t1;
  logic       last_t2;
  logic       last_t3;
  logic       split_t1;
  logic       split_t2;
  logic       split_t3;
  logic       exact_t1;
  logic       exact_t2;
  logic       exact_t3;
  logic [2:0] symbol_t1;
  logic [2:0] symbol_t2;
  logic [2:0] symbol_t3;
  logic       enable_t4;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_t1 <= 1'b0;
      valid_t2 <= 1'b0;
      valid_t3 <= 1'b0;
      valid_t4 <= 1'b0;
      valid_t5 <= 1'b0;
      prt_started <= 1'b0;
    end else begin
      valid_t1 <= issue;
      valid_t2 <= valid_t1;
      valid_t3 <= valid_t2;
      valid_t4 <= valid_t3;
      valid_t5 <= valid_t4;
      prt_started <= issue && group == '0;
      assert (!(finger0_beat && (next_valid || finger_load)))
        else $error("FINGER0 beat before the previous finger started");
    end
  end

  assign pipeline_active = issue || valid_t1 || valid_t2 || valid_t3 || valid_t4;

  always_ff @(posedge pipeline_clk) begin
    enable_t1 <= active_enable;
    enable_t2 <= enable_t1;
    enable_t3 <= enable_t2;
    enable_t4 <= enable_t3;
    despread_pass_t1 <= active_despread;
    despread_pass_t2 <= despread_pass_t1;
    despread_pass_t3 <= despread_pass_t2;
    despread_pass_t4 <= despread_pass_t3;
    energy_t1 <= active_energy;
    energy_t2 <= energy_t1;
    energy_t3 <= energy_t2;
    energy_t4 <= energy_t3;
    energy_t5 <= energy_t4;
    user_end_t1 <= active_user_end;
    user_end_t2 <= user_end_t1;
    user_end_t3 <= user_end_t2;
    user_end_t4 <= user_end_t3;
    first_t1 <= group == '0;
    first_t2 <= first_t1;
    first_t3 <= first_t2;
    first_t4 <= first_t3;
    first_t5 <= first_t4;
    last_t1 <= last_group;
    last_t2 <= last_t1;
    last_t3 <= last_t2;
    last_t4 <= last_t3;
    last_t5 <= last_t4;
    split_t1 <= split_t0;
    split_t2 <= split_t1;
    split_t3 <= split_t2;
    split_t4 <= split_t3;
    exact_t1 <= exact_t0;
    exact_t2 <= exact_t1;
    exact_t3 <= exact_t2;
    exact_t4 <= exact_t3;
    symbol_t1 <= symbol_t0;
    symbol_t2 <= symbol_t1;
    symbol_t3 <= symbol_t2;
    symbol_t4 <= symbol_t3;
  end

  assign despread_t4 = valid_t4 && enable_t4 && despread_pass_t4;
  assign finger_end_t4 = valid_t4 && last_t4 && despread_pass_t4;

endmodule
