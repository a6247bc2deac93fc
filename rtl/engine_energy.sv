module engine_energy
  import pic_pkg::*;
(
  input  logic             clk,
  input  logic [3:0][15:0] lane_energy,
  input  logic             valid_t5,
  input  logic             energy_t5,
  input  logic             first_t5,
  input  logic             last_t5,
  output logic             energy_load,
  output logic [63:0]      energy_word
);

  logic [17:0] group_energy;
  logic [22:0] total;
  logic [22:0] accumulator;

  always_comb begin
    group_energy = '0;
    for (int m = 0; m < 4; m++) begin
      group_energy = group_energy + 18'(lane_energy[m]);
    end
  end

  assign total = (first_t5 ? 23'd0 : accumulator) + 23'(group_energy);

  always_ff @(posedge clk) begin
    if (valid_t5 && energy_t5) begin
      accumulator <= total;
    end
  end

  assign energy_load = valid_t5 && energy_t5 && last_t5;

  always_comb begin
    energy_word = '0;
    energy_word[63:62] = PRT_ENERGY;
    energy_word[22:0] = total;
  end

endmodule
