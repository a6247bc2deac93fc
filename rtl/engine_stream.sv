module engine_stream (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            slot,
  input  logic            write,
  input  logic            buffer,
  input  logic [6:0]      chip,
  input  logic [63:0]     data,
  output logic            access,
  output logic [7:0]      address,
  output logic [3:0][15:0] write_data,
  input  logic [3:0][15:0] read_data,
  output logic            residual_valid,
  output logic [63:0]     residual_data
);

  // slot cycle at the input registers
  assign access = slot && write;
  assign address = {buffer, chip};

  // new samples in bank order, held until the bubble reaches the write stage
  logic hold_clk;

  pic_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    logic [1:0] sample;
    for (int m = 0; m < 4; m++) begin
      sample = 2'(m) - chip[1:0];
      write_data[m] <= data[16 * sample +: 16];
    end
  end

  // old residual, sample s of chip j from bank (j + s) mod 4
  logic       access_t1;
  logic       access_t2;
  logic       access_t3;
  logic [1:0] phase_t1;
  logic [1:0] phase_t2;
  logic [1:0] phase_t3;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_t1 <= 1'b0;
      access_t2 <= 1'b0;
      access_t3 <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      access_t1 <= access;
      access_t2 <= access_t1;
      access_t3 <= access_t2;
      residual_valid <= access_t3;
    end
  end

  always_ff @(posedge hold_clk) begin
    phase_t1 <= chip[1:0];
  end

  logic residual_clk;

  pic_clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (access_t1 || access_t2 || access_t3),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    logic [1:0] bank;
    phase_t2 <= phase_t1;
    phase_t3 <= phase_t2;
    if (access_t3) begin
      for (int s = 0; s < 4; s++) begin
        bank = 2'(s) + phase_t3;
        residual_data[16 * s +: 16] <= read_data[bank];
      end
    end
  end

endmodule
