module top_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cross_req,
  output logic [9:0]  cross_address,
  output logic        cross_write,
  output logic [31:0] cross_write_data,
  output logic [31:0] cross_low_word,
  input  logic        cross_ack,
  input  logic [63:0] cross_read_data,
  input  logic        cross_error
);

  localparam logic [31:0] BLOCK_ID = 32'h5049_4301;

  // core reset as seen from pclk
  logic       core_seen;
  logic [2:0] core_count;
  logic       core_ready;

  pic_sync #(.WIDTH(1)) u_reset_view (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_rst_n),
    .q(core_seen)
  );

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) core_count <= '0;
    else if (!core_seen) core_count <= '0;
    else if (!core_ready) core_count <= core_count + 3'd1;
  end

  assign core_ready = (core_count == 3'd4);

  // acknowledge, and how long it has been low
  logic       acknowledge;
  logic [2:0] quiet;
  logic       core_idle;
  logic       settled;

  pic_sync #(.WIDTH(1)) u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(cross_ack),
    .q(acknowledge)
  );

  // the core side may still answer an access cut short by presetn, so a new
  // request waits until the acknowledge has stayed low for seven cycles
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
      settled <= 1'b0;
    end else begin
      if (acknowledge) quiet <= '0;
      else if (!core_idle) quiet <= quiet + 3'd1;
      if (core_idle) settled <= 1'b1;
    end
  end

  assign core_idle = (quiet == 3'd7);

  // address decode
  logic [9:0] word_address;
  logic       aligned;
  logic       table_entry;
  logic       high_word;
  logic [5:0] entry;
  logic       core_register;
  logic       core_read_only;

  assign word_address = apb_paddr[11:2];
  assign aligned = (apb_paddr[1:0] == 2'd0);
  assign table_entry = aligned && (apb_paddr[11:9] == 3'b100);
  assign high_word = apb_paddr[2];
  assign entry = apb_paddr[8:3];
  assign core_register = aligned && ((word_address >= 10'h004 && word_address <= 10'h008)
                                     || (word_address >= 10'h010 && word_address <= 10'h01F));
  assign core_read_only = aligned && (word_address >= 10'h020 && word_address <= 10'h023);

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;

  logic [31:0] low_hold;
  logic [31:0] high_hold;
  logic [5:0]  high_entry;
  logic        high_valid;
  logic        high_hit;
  logic        low_read;
  logic        start;
  logic        id_read;
  logic        status_read;
  logic        low_write;
  logic        high_read_local;
  logic        core_access;
  logic        high_select;

  assign high_hit = high_valid && (high_entry == entry);
  assign start = (state == IDLE) && apb_psel && settled;
  assign id_read = !apb_pwrite && aligned && (word_address == 10'h000);
  assign status_read = !apb_pwrite && aligned && (word_address == 10'h001);
  assign low_write = apb_pwrite && table_entry && !high_word;
  assign high_read_local = !apb_pwrite && table_entry && high_word && high_hit;
  assign core_access = core_register || (table_entry && !low_write && !high_read_local)
                       || (core_read_only && !apb_pwrite);
  assign high_select = cross_address[9] && cross_address[0];
  assign cross_low_word = low_hold;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      high_valid <= 1'b0;
      high_entry <= '0;
      low_read <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      assert (!(apb_pready && !(apb_psel && apb_penable))) else $error("pready outside an access phase");

      case (state)
        IDLE: begin
          if (start) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
            low_read <= table_entry && !high_word;
            if (id_read) apb_prdata <= BLOCK_ID;
            else if (status_read) apb_prdata <= {31'd0, core_ready};
            else if (high_read_local) apb_prdata <= high_hold;
            else if (core_access) begin
              if (core_ready) begin
                state <= WAIT_CORE;
                apb_pready <= 1'b0;
              end else begin
                apb_pslverr <= 1'b1;
              end
            end else if (!low_write) apb_pslverr <= 1'b1;
          end
        end

        WAIT_CORE: begin
          if (!core_ready) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (core_idle) begin
            state <= REQUEST;
            cross_req <= 1'b1;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            state <= RESPOND;
            cross_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge) begin
            state <= RESPOND;
            cross_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= cross_error;
            if (!cross_write && !cross_error) begin
              apb_prdata <= high_select ? cross_read_data[63:32] : cross_read_data[31:0];
            end
            if (!cross_error && low_read) begin
              high_valid <= 1'b1;
              high_entry <= cross_address[6:1];
            end
          end
        end

        RESPOND: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // presetn leaves the held words and the request fields alone, because the
  // core side may still be reading the fields of an access that it cut short
  always_ff @(posedge pclk) begin
    if (start && low_write) low_hold <= apb_pwdata;
    if (start && core_access) begin
      cross_address <= word_address;
      cross_write <= apb_pwrite;
      cross_write_data <= apb_pwdata;
    end
    if (state == REQUEST && acknowledge && low_read) high_hold <= cross_read_data[63:32];
  end

endmodule
