module engine_lane (
  input  logic        pipeline_clk,
  input  logic        chip_valid,
  input  logic        real_sign,
  input  logic        quad_sign,
  input  logic        next_symbol,
  input  logic [8:0]  sum_current,
  input  logic [8:0]  difference_current,
  input  logic [8:0]  sum_next,
  input  logic [8:0]  difference_next,
  input  logic [15:0] read_data,
  output logic [15:0] update_data,
  output logic        despread_current,
  output logic        despread_next,
  output logic [7:0]  real_first,
  output logic [7:0]  real_second,
  output logic [1:0]  real_ones,
  output logic [7:0]  quad_first,
  output logic [7:0]  quad_second,
  output logic [1:0]  quad_ones,
  output logic        count_current_t2,
  output logic        count_next_t2,
  input  logic        energy_write,
  input  logic [15:0] write_data,
  output logic [15:0] energy
);

  // chip controls, address to read stage
  logic valid_t1;
  logic valid_t2;
  logic valid_t3;
  logic real_t1;
  logic real_t2;
  logic real_t3;
  logic quad_t1;
  logic quad_t2;
  logic quad_t3;
  logic next_t1;
  logic next_t2;
  logic next_t3;

  always_ff @(posedge pipeline_clk) begin
    valid_t1 <= chip_valid;
    valid_t2 <= valid_t1;
    valid_t3 <= valid_t2;
    real_t1 <= real_sign;
    real_t2 <= real_t1;
    real_t3 <= real_t2;
    quad_t1 <= quad_sign;
    quad_t2 <= quad_t1;
    quad_t3 <= quad_t2;
    next_t1 <= next_symbol;
    next_t2 <= next_t1;
    next_t3 <= next_t2;
  end

  assign count_current_t2 = valid_t2 && !next_t2;
  assign count_next_t2 = valid_t2 && next_t2;

  // regeneration operand, x = g (pI - v pQ) + j g (pQ + v pI) limited to 9 bits
  logic [8:0] real_magnitude;
  logic [8:0] quad_magnitude;
  logic       quad_negative;
  logic [9:0] real_operand;
  logic [9:0] quad_operand;
  logic       real_carry;
  logic       quad_carry;

  always_comb begin
    if (next_t2) begin
      real_magnitude = quad_t2 ? sum_next : difference_next;
      quad_magnitude = quad_t2 ? difference_next : sum_next;
    end else begin
      real_magnitude = quad_t2 ? sum_current : difference_current;
      quad_magnitude = quad_t2 ? difference_current : sum_current;
    end
    quad_negative = real_t2 ^ quad_t2;
  end

  // e - x is formed as e + ~x + 1 for a positive sign and e + x for a negative one
  always_ff @(posedge pipeline_clk) begin
    real_operand <= {real_magnitude[8], real_magnitude} ^ {10{!real_t2}};
    real_carry <= !real_t2;
    quad_operand <= {quad_magnitude[8], quad_magnitude} ^ {10{!quad_negative}};
    quad_carry <= !quad_negative;
  end

  // saturating subtract
  logic signed [7:0] sample_real;
  logic signed [7:0] sample_quad;
  logic signed [9:0] update_real;
  logic signed [9:0] update_quad;

  assign sample_real = read_data[7:0];
  assign sample_quad = read_data[15:8];
  assign update_real = 10'(sample_real) + $signed(real_operand) + 10'(real_carry);
  assign update_quad = 10'(sample_quad) + $signed(quad_operand) + 10'(quad_carry);

  function automatic logic [7:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'h7f;
    end
    if (value < -10'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  assign update_data = {saturate(update_quad), saturate(update_real)};

  // despread terms, d = g (eI + v eQ) + j g (eQ - v eI) as sign-folded samples
  assign despread_current = valid_t3 && !next_t3;
  assign despread_next = valid_t3 && next_t3;
  assign real_first = sample_real ^ {8{real_t3}};
  assign real_second = sample_quad ^ {8{real_t3 ^ quad_t3}};
  assign real_ones = 2'(real_t3) + 2'(real_t3 ^ quad_t3);
  assign quad_first = sample_quad ^ {8{real_t3}};
  assign quad_second = sample_real ^ {8{!(real_t3 ^ quad_t3)}};
  assign quad_ones = 2'(real_t3) + 2'(!(real_t3 ^ quad_t3));

  // residual energy of the written sample
  // squares are summed as symmetric partial-product rows, about half the cells of a general multiplier
  function automatic logic [15:0] square(input logic [7:0] value);
    logic [6:0]  low;
    logic [15:0] result;
    low = value[6:0];
    result = value[7] ? {8'd64 - {1'b0, low}, 8'd0} : 16'd0;
    for (int i = 0; i < 7; i++) begin
      result = result + ({16{low[i]}} & (16'({low >> (i + 1), 2'b01}) << (2 * i)));
    end
    return result;
  endfunction

  always_ff @(posedge pipeline_clk) begin
    if (energy_write) begin
      energy <= square(write_data[7:0]) + square(write_data[15:8]);
    end else begin
      energy <= '0;
    end
  end

endmodule
