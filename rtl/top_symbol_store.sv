module top_symbol_store #(
  parameter logic INDEX = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ss_enable,
  input  logic        ss_write,
  input  logic        ss_store,
  input  logic [7:0]  ss_address,
  input  logic [63:0] ss_write_data,
  input  logic [63:0] ss_write_mask,
  output logic [63:0] core_read_data,

  input  logic        drain_request,
  input  logic        drain_store,
  input  logic [7:0]  drain_address,
  output logic        drain_grant,

  input  logic        load_request,
  input  logic        load_store,
  input  logic [7:0]  load_address,
  input  logic [63:0] load_write_data,
  input  logic [63:0] load_write_mask,
  output logic        load_grant,

  output logic [63:0] read_data
);

  logic core;
  logic drain;
  logic load;
  logic core_read;

  // core, then decoder drain, then list loader
  assign core = ss_enable && (ss_store == INDEX);
  assign drain = drain_request && (drain_store == INDEX);
  assign load = load_request && (load_store == INDEX);
  assign drain_grant = drain && !core;
  assign load_grant = load && !core && !drain;

  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    if (core) begin
      address = ss_address;
      write_data = ss_write_data;
      write_mask = ss_write_mask;
    end else if (drain) begin
      address = drain_address;
      write_data = load_write_data;
      write_mask = load_write_mask;
    end else begin
      address = load_address;
      write_data = load_write_data;
      write_mask = load_write_mask;
    end
  end

  pic_sram_1p_256x64 u_sram (
    .clk(clk),
    .enable(core || drain || load),
    .write(core ? ss_write : !drain),
    .address(address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data)
  );

  // the core sees this store's output only in the cycle after its own read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_read <= 1'b0;
    else core_read <= core && !ss_write;
  end

  assign core_read_data = core_read ? read_data : '0;

endmodule
