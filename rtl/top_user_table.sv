module top_user_table (
  input  logic        clk,

  input  logic        ut_read,
  input  logic [5:0]  ut_address,
  output logic [63:0] ut_data,

  input  logic        load_request,
  input  logic [5:0]  load_address,
  output logic        load_grant,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [5:0]  host_address,
  input  logic [63:0] host_write_data,
  output logic        host_grant
);

  // core, then list loader, then APB
  assign load_grant = load_request && !ut_read;
  assign host_grant = host_request && !ut_read && !load_request;

  logic [5:0] address;

  always_comb begin
    if (ut_read) address = ut_address;
    else if (load_request) address = load_address;
    else address = host_address;
  end

  pic_sram_1p_64x64 u_sram (
    .clk(clk),
    .enable(ut_read || load_request || host_request),
    .write(host_grant && host_write),
    .address(address),
    .write_data(host_write_data),
    .read_data(ut_data)
  );

endmodule
