module top_finger_table (
  input  logic        clk,

  input  logic        ft_read,
  input  logic [7:0]  ft_address,
  output logic [47:0] ft_data,

  input  logic        load_request,
  input  logic [7:0]  load_address,
  input  logic [47:0] load_data,
  output logic        load_grant
);

  // core reads first, list writes wait
  assign load_grant = load_request && !ft_read;

  pic_sram_1p_256x48 u_sram (
    .clk(clk),
    .enable(ft_read || load_request),
    .write(!ft_read),
    .address(ft_read ? ft_address : load_address),
    .write_data(load_data),
    .read_data(ft_data)
  );

endmodule
