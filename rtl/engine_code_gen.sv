module engine_code_gen
  import pic_pkg::*;
#(
  parameter int GROUP_BITS = $clog2(GROUPS_PER_FINGER)
) (
  input  logic                  clk,
  input  logic                  load,
  input  logic [24:0]           load_x,
  input  logic [24:0]           load_y,
  input  logic                  advance,
  input  logic [23:0]           code_number,
  input  logic                  wrap_enable,
  input  logic [6:0]            wrap_chip,
  input  logic [1:0]            spreading_code,
  input  logic [7:0]            ovsf_number,
  input  logic [GROUP_BITS-1:0] group,
  input  logic [7:0]            position,
  output logic [LANES-1:0]      real_sign,
  output logic [LANES-1:0]      quad_sign
);

  localparam int LANE_BITS = $clog2(LANES);

  function automatic logic [24:0] step_x(input logic [24:0] state);
    return {state[3] ^ state[0], state[24:1]};
  endfunction

  function automatic logic [24:0] step_y(input logic [24:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[24:1]};
  endfunction

  // c2 of the even chip at or before the state's position, from bits 3 to 18
  function automatic logic even_c2(input logic [18:3] x, input logic [18:3] y, input logic odd);
    if (odd) begin
      return x[3] ^ x[6] ^ x[17] ^ y[3] ^ y[5] ^ y[16];
    end
    return x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17];
  endfunction

  function automatic logic ovsf_bit(input logic [7:0] index, input logic [7:0] number, input logic [1:0] code);
    logic result;
    result = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (code == SF_64 && b < 6) begin
        result = result ^ (index[b] & number[5 - b]);
      end
      if (code == SF_128 && b < 7) begin
        result = result ^ (index[b] & number[6 - b]);
      end
      if (code == SF_256) begin
        result = result ^ (index[b] & number[7 - b]);
      end
    end
    return result;
  endfunction

  logic [24:0] x_state;
  logic [24:0] y_state;

  // states a chip ahead, from the running state and from the frame seed
  logic [LANES:0][24:0] run_x;
  logic [LANES:0][24:0] run_y;
  logic [LANES:0][24:0] seed_x;
  logic [LANES:0][24:0] seed_y;

  assign run_x[0] = x_state;
  assign run_y[0] = y_state;
  assign seed_x[0] = {1'b1, code_number};
  assign seed_y[0] = '1;

  for (genvar k = 1; k <= LANES; k++) begin : ahead
    assign run_x[k] = step_x(run_x[k - 1]);
    assign run_y[k] = step_y(run_y[k - 1]);
    assign seed_x[k] = step_x(seed_x[k - 1]);
    assign seed_y[k] = step_y(seed_y[k - 1]);
  end

  // frame wrap inside this group
  logic                 wrap_group;
  logic [LANE_BITS-1:0] wrap_lane;

  assign wrap_group = wrap_enable && (wrap_chip[6:LANE_BITS] == group);
  assign wrap_lane = wrap_chip[LANE_BITS-1:0];

  // chip signs
  always_comb begin
    logic [24:0] chip_x;
    logic [24:0] chip_y;
    logic        odd;
    logic [7:0]  index;
    for (int k = 0; k < LANES; k++) begin
      chip_x = run_x[k];
      chip_y = run_y[k];
      for (int j = 0; j < LANES; j++) begin
        if (wrap_group && j <= k && int'(wrap_lane) == k - j) begin
          chip_x = seed_x[j];
          chip_y = seed_y[j];
        end
      end
      odd = position[0] ^ k[0];
      index = position + 8'(k);
      real_sign[k] = chip_x[0] ^ chip_y[0] ^ ovsf_bit(index, ovsf_number, spreading_code);
      quad_sign[k] = odd ^ even_c2(chip_x[18:3], chip_y[18:3], odd);
    end
  end

  // state update
  always_ff @(posedge clk) begin
    if (load) begin
      x_state <= load_x;
      y_state <= load_y;
    end else if (advance) begin
      x_state <= run_x[LANES];
      y_state <= run_y[LANES];
      for (int j = 1; j <= LANES; j++) begin
        if (wrap_group && int'(wrap_lane) == LANES - j) begin
          x_state <= seed_x[j];
          y_state <= seed_y[j];
        end
      end
    end
  end

endmodule
