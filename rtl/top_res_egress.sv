module top_res_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_first,
  input  logic [63:0] push_data,
  output logic        space,

  output logic        rake_res_valid,
  output logic        rake_res_first,
  output logic [63:0] rake_res_data,
  input  logic        rake_res_ready
);

  logic        hold_valid;
  logic        hold_first;
  logic [63:0] hold_data;

  logic take;
  logic load_out;
  logic load_hold;

  assign take = rake_res_valid && rake_res_ready;
  assign load_out = (take || !rake_res_valid) && (hold_valid || push);
  assign load_hold = push && (hold_valid ? load_out : !load_out);
  assign space = !(rake_res_valid && hold_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rake_res_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (load_out) rake_res_valid <= 1'b1;
      else if (take) rake_res_valid <= 1'b0;
      if (load_hold) hold_valid <= 1'b1;
      else if (load_out) hold_valid <= 1'b0;
      assert (!(push && hold_valid && !load_out)) else $error("residual pushed into a full egress buffer");
    end
  end

  // output and hold registers
  logic out_clk;
  logic hold_clk;

  pic_clock_gate u_out_gate (
    .clk(clk),
    .enable(load_out),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  pic_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load_hold),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) rake_res_first <= 1'b0;
    else rake_res_first <= hold_valid ? hold_first : push_first;
  end

  always_ff @(posedge out_clk) begin
    rake_res_data <= hold_valid ? hold_data : push_data;
  end

  always_ff @(posedge hold_clk) begin
    hold_first <= push_first;
    hold_data <= push_data;
  end

endmodule
