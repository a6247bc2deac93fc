module engine_rotator
  import pic_pkg::*;
#(
  parameter int GROUP_BITS = $clog2(GROUPS_PER_FINGER)
) (
  input  logic [1:0]            sample,
  input  logic [GROUP_BITS-1:0] group,
  input  logic [LANES-1:0]      lane_real_sign,
  input  logic [LANES-1:0]      lane_quad_sign,
  input  logic [LANES-1:0]      lane_next_symbol,
  output logic [3:0]            bank_valid,
  output logic [3:0][6:0]       bank_chip,
  output logic [3:0]            bank_real_sign,
  output logic [3:0]            bank_quad_sign,
  output logic [3:0]            bank_next_symbol
);

  // lane k of group t takes chip LANES t + k from bank (LANES t + k + s) mod 4
  logic [1:0] rotation;
  logic [6:0] group_chip;

  assign rotation = sample + 2'(group * LANES);
  assign group_chip = 7'(group * LANES);

  always_comb begin
    logic [1:0] lane;
    for (int m = 0; m < 4; m++) begin
      lane = 2'(m) - rotation;
      bank_valid[m] = 1'b0;
      bank_chip[m] = group_chip + 7'(lane);
      bank_real_sign[m] = 1'b0;
      bank_quad_sign[m] = 1'b0;
      bank_next_symbol[m] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (int'(lane) == k) begin
          bank_valid[m] = 1'b1;
          bank_real_sign[m] = lane_real_sign[k];
          bank_quad_sign[m] = lane_quad_sign[k];
          bank_next_symbol[m] = lane_next_symbol[k];
        end
      end
    end
  end

endmodule
