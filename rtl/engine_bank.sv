module engine_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        pass_read,
  input  logic        pass_update,
  input  logic [7:0]  pass_address,
  input  logic        stream_access,
  input  logic [7:0]  stream_address,
  input  logic [15:0] update_data,
  input  logic [15:0] stream_data,
  output logic [15:0] read_data,
  output logic [15:0] write_data,
  output logic        update_written
);

  // port A launch
  logic       a_enable;
  logic [7:0] a_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a_enable <= 1'b0;
    end else begin
      a_enable <= pass_read || stream_access;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_access) begin
      a_address <= stream_address;
    end else if (pass_read) begin
      a_address <= pass_address;
    end
  end

  // write-back tracking
  logic update_t1;
  logic update_t2;
  logic update_t3;
  logic stream_t1;
  logic stream_t2;
  logic stream_t3;
  logic read_t2;
  logic b_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update_t1 <= 1'b0;
      update_t2 <= 1'b0;
      update_t3 <= 1'b0;
      stream_t1 <= 1'b0;
      stream_t2 <= 1'b0;
      stream_t3 <= 1'b0;
      read_t2 <= 1'b0;
      b_enable <= 1'b0;
      update_written <= 1'b0;
    end else begin
      update_t1 <= pass_update;
      update_t2 <= update_t1;
      update_t3 <= update_t2;
      stream_t1 <= stream_access;
      stream_t2 <= stream_t1;
      stream_t3 <= stream_t2;
      read_t2 <= a_enable;
      b_enable <= update_t3 || stream_t3;
      update_written <= update_t3;
    end
  end

  // the macro output changes on every read, so nothing in this chain holds
  logic       bank_clk;
  logic [7:0] address_t2;
  logic [7:0] address_t3;
  logic [7:0] b_address;

  pic_clock_gate u_gate (
    .clk       (clk),
    .enable    (a_enable || read_t2 || update_t3 || stream_t3),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  logic [15:0] macro_data;

  always_ff @(posedge bank_clk) begin
    address_t2 <= a_address;
    address_t3 <= address_t2;
    read_data <= macro_data;
    b_address <= address_t3;
    write_data <= stream_t3 ? stream_data : update_data;
  end

  pic_sram_2p_256x16 u_sram (
    .clk           (clk),
    .read_enable   (a_enable),
    .read_address  (a_address),
    .read_data     (macro_data),
    .write_enable  (b_enable),
    .write_address (b_address),
    .write_data    (write_data)
  );

  // checks, a write-back lands at most 4 cycles after its read
  logic [2:0]      pending_valid;
  logic [2:0][7:0] pending_address;
  logic [2:0]      pending_landed;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      pending_landed[i] = b_enable && pending_valid[i] && pending_address[i] == b_address;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[1:0] & ~pending_landed[1:0], update_t2};
      assert (!(update_t3 && stream_t3))
        else $error("bank port B has two writers");
      assert (!(a_enable && b_enable && a_address == b_address))
        else $error("bank read and write of address %0d in one cycle", a_address);
      assert (!(pending_valid[2] && !pending_landed[2]))
        else $error("bank write-back of address %0d later than 4 cycles", pending_address[2]);
      assert (!(a_enable && update_t2 && address_t2 == a_address))
        else $error("bank read of address %0d before its write-back", a_address);
      for (int i = 0; i < 3; i++) begin
        assert (!(a_enable && pending_valid[i] && pending_address[i] == a_address))
          else $error("bank read of address %0d before its write-back", a_address);
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= {pending_address[1:0], address_t2};
  end

endmodule
