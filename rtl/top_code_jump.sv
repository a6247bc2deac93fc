module top_code_jump (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] number,
  input  logic [15:0] position,
  output logic        ready,
  output logic        done,
  output logic [24:0] x_state,
  output logic [24:0] y_state
);

  // feedback polynomials without their t^25 term
  localparam logic [24:0] X_LOW = 25'h0000009;
  localparam logic [24:0] Y_LOW = 25'h000000F;

  function automatic logic [24:0] times_t(input logic [24:0] value, input logic [24:0] low);
    return {value[23:0], 1'b0} ^ (value[24] ? low : 25'd0);
  endfunction

  // t^(2j) mod P for j = 0 to 24 in bits 25j + 24 to 25j, the columns of the squaring map
  function automatic logic [624:0] square_columns(input logic [24:0] low);
    logic [624:0] columns;
    logic [24:0]  power;
    power = 25'd1;
    for (int j = 0; j < 25; j++) begin
      columns[25 * j +: 25] = power;
      power = times_t(times_t(power, low), low);
    end
    return columns;
  endfunction

  localparam logic [624:0] X_SQUARE = square_columns(X_LOW);
  localparam logic [624:0] Y_SQUARE = square_columns(Y_LOW);

  function automatic logic [24:0] square(input logic [24:0] value, input logic [624:0] columns);
    logic [24:0] result;
    result = '0;
    for (int j = 0; j < 25; j++) begin
      result = result ^ ({25{value[j]}} & columns[25 * j +: 25]);
    end
    return result;
  endfunction

  // r = r^2 t^bit for four exponent bits, most significant first
  function automatic logic [24:0] step(input logic [24:0] value, input logic [3:0] bits,
                                       input logic [624:0] columns, input logic [24:0] low);
    logic [24:0] result;
    result = value;
    for (int i = 3; i >= 0; i--) begin
      result = square(result, columns);
      if (bits[i]) begin
        result = times_t(result, low);
      end
    end
    return result;
  endfunction

  // y sequence from the all-ones seed, elements 0 to 48
  function automatic logic [48:0] y_elements();
    logic [48:0] sequence_bits;
    sequence_bits = '0;
    sequence_bits[24:0] = '1;
    for (int i = 0; i < 24; i++) begin
      sequence_bits[i + 25] = sequence_bits[i] ^ sequence_bits[i + 1] ^ sequence_bits[i + 2] ^ sequence_bits[i + 3];
    end
    return sequence_bits;
  endfunction

  localparam logic [48:0] Y_ELEMENTS = y_elements();

  // exponent t^q, the top four bits of q loaded as a single power
  logic [24:0] remainder_x;
  logic [24:0] remainder_y;
  logic [11:0] exponent;
  logic [1:0]  steps;
  logic        finish;
  logic [23:0] number_hold;

  assign ready = steps == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= '0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      finish <= steps == 2'd1;
      if (start && ready) begin
        steps <= 2'd3;
      end else if (steps != 2'd0) begin
        steps <= steps - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && ready) begin
      remainder_x <= 25'd1 << position[15:12];
      remainder_y <= 25'd1 << position[15:12];
      exponent <= position[11:0];
      number_hold <= number;
    end else if (steps != 2'd0) begin
      remainder_x <= step(remainder_x, exponent[11:8], X_SQUARE, X_LOW);
      remainder_y <= step(remainder_y, exponent[11:8], Y_SQUARE, Y_LOW);
      exponent <= {exponent[7:0], 4'd0};
    end
  end

  // state bit b is element q + b, the sum of r_j times element j + b
  logic [48:0] x_elements;

  always_comb begin
    x_elements = '0;
    x_elements[23:0] = number_hold;
    x_elements[24] = 1'b1;
    for (int i = 0; i < 24; i++) begin
      x_elements[i + 25] = x_elements[i] ^ x_elements[i + 3];
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int b = 0; b < 25; b++) begin
        x_state[b] <= ^(remainder_x & x_elements[b +: 25]);
        y_state[b] <= ^(remainder_y & Y_ELEMENTS[b +: 25]);
      end
    end
  end

endmodule
