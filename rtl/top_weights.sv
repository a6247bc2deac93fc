module top_weights (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               cross_req,
  input  logic [9:0]         cross_address,
  input  logic               cross_write,
  input  logic [31:0]        cross_write_data,
  input  logic [31:0]        cross_low_word,
  output logic               cross_ack,
  output logic [63:0]        cross_read_data,
  output logic               cross_error,

  input  logic               win_take,
  input  logic               win_done,
  input  logic               win_user_set,
  output logic [7:0]         weight_stage1,
  output logic [127:0]       weight_table,
  output logic [3:0]         tanh_shift,
  output logic [3:0]         out_shift,
  output logic [3:0]         z_shift,
  output logic               control_set,
  input  logic [1:0]         set_busy,

  input  logic [7:0]         status_turnaround,
  input  logic [7:0]         status_turnaround_max,
  input  logic [15:0]        status_window_cycles,
  input  logic               status_carry_miss,
  input  logic               list_dropped,
  input  logic               chip_dropped,

  output logic               host_request,
  output logic               host_write,
  output logic [5:0]         host_address,
  output logic [63:0]        host_write_data,
  input  logic               host_grant,
  input  logic [63:0]        table_data
);

  // word addresses
  localparam logic [9:0] ADDRESS_CONTROL = 10'h004;
  localparam logic [9:0] ADDRESS_STAGE1 = 10'h005;
  localparam logic [9:0] ADDRESS_TANH = 10'h006;
  localparam logic [9:0] ADDRESS_OUT = 10'h007;
  localparam logic [9:0] ADDRESS_Z = 10'h008;
  localparam logic [9:0] ADDRESS_WINDOWS = 10'h020;
  localparam logic [9:0] ADDRESS_TURNAROUND = 10'h021;
  localparam logic [9:0] ADDRESS_WINDOW_CYCLES = 10'h022;
  localparam logic [9:0] ADDRESS_ERRORS = 10'h023;

  // request from the APB side
  logic request;

  pic_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cross_req),
    .q(request)
  );

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE,
    TABLE_DATA,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // request fields, stable while the request is high
  logic        capture;
  logic        capture_clk;
  logic [9:0]  address;
  logic        write;
  logic [31:0] write_data;
  logic [31:0] low_word;

  assign capture = (state == IDLE) && request;

  pic_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= cross_address;
    write <= cross_write;
    write_data <= cross_write_data;
    low_word <= cross_low_word;
  end

  logic table_access;
  logic weight_access;
  logic refuse;
  logic register_done;

  assign table_access = address[9];
  assign weight_access = (address[9:4] == 6'h01);
  assign host_address = address[6:1];
  assign host_write = write;
  assign host_write_data = {write_data, low_word};
  assign refuse = write && (set_busy[host_address[5]] || control_set == host_address[5]);
  assign host_request = (state == TABLE) && request && !refuse;
  assign register_done = (state == DECODE) && !table_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_ack <= 1'b0;
      cross_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
            cross_error <= 1'b0;
          end
        end
        DECODE: begin
          if (table_access) state <= TABLE;
          else begin
            state <= ACKNOWLEDGE;
            cross_ack <= 1'b1;
          end
        end
        TABLE: begin
          // an access still waiting for the table when the request falls is dropped
          if (!request) state <= IDLE;
          else if (refuse) begin
            cross_error <= 1'b1;
            state <= ACKNOWLEDGE;
            cross_ack <= 1'b1;
          end else if (host_grant) begin
            if (write) begin
              state <= ACKNOWLEDGE;
              cross_ack <= 1'b1;
            end else begin
              state <= TABLE_DATA;
            end
          end
        end
        TABLE_DATA: begin
          state <= ACKNOWLEDGE;
          cross_ack <= 1'b1;
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            state <= IDLE;
            cross_ack <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // staged and in-use weights
  logic [7:0]       stage1_staged;
  logic [3:0]       tanh_staged;
  logic [3:0]       out_staged;
  logic [3:0]       z_staged;
  logic [15:0][7:0] weight_staged;
  logic [19:0]      staged_write;
  logic [19:0]      staged_clk;

  always_comb begin
    staged_write = '0;
    if (register_done && write) begin
      staged_write[0] = (address == ADDRESS_STAGE1);
      staged_write[1] = (address == ADDRESS_TANH);
      staged_write[2] = (address == ADDRESS_OUT);
      staged_write[3] = (address == ADDRESS_Z);
      for (int i = 0; i < 16; i++) begin
        staged_write[4 + i] = weight_access && (address[3:0] == 4'(i));
      end
    end
  end

  for (genvar g = 0; g < 20; g++) begin : g_staged_gate
    pic_clock_gate u_gate (
      .clk(clk),
      .enable(staged_write[g]),
      .scan_en(scan_en),
      .gated_clk(staged_clk[g])
    );
  end

  always_ff @(posedge staged_clk[0] or negedge rst_n) begin
    if (!rst_n) stage1_staged <= 8'd128;
    else stage1_staged <= write_data[7:0];
  end

  always_ff @(posedge staged_clk[1] or negedge rst_n) begin
    if (!rst_n) tanh_staged <= 4'd8;
    else tanh_staged <= write_data[3:0];
  end

  always_ff @(posedge staged_clk[2] or negedge rst_n) begin
    if (!rst_n) out_staged <= 4'd6;
    else out_staged <= write_data[3:0];
  end

  always_ff @(posedge staged_clk[3] or negedge rst_n) begin
    if (!rst_n) z_staged <= 4'd6;
    else z_staged <= write_data[3:0];
  end

  for (genvar i = 0; i < 16; i++) begin : g_weight
    logic [7:0] staged;

    always_ff @(posedge staged_clk[4 + i] or negedge rst_n) begin
      if (!rst_n) staged <= 8'd128;
      else staged <= write_data[7:0];
    end

    assign weight_staged[i] = staged;
  end

  logic use_clk;

  pic_clock_gate u_use_gate (
    .clk(clk),
    .enable(win_take),
    .scan_en(scan_en),
    .gated_clk(use_clk)
  );

  always_ff @(posedge use_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_stage1 <= 8'd128;
      weight_table <= {16{8'd128}};
      tanh_shift <= 4'd8;
      out_shift <= 4'd6;
      z_shift <= 4'd6;
    end else begin
      weight_stage1 <= stage1_staged;
      weight_table <= weight_staged;
      tanh_shift <= tanh_staged;
      out_shift <= out_staged;
      z_shift <= z_staged;
    end
  end

  // control
  logic process_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_set <= 1'b0;
      process_set <= 1'b0;
    end else begin
      if (register_done && write && address == ADDRESS_CONTROL) control_set <= write_data[0];
      if (win_take) process_set <= win_user_set;
    end
  end

  // counters
  logic [15:0] windows;
  logic [15:0] carry_errors;
  logic [7:0]  list_errors;
  logic [7:0]  chip_errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows <= '0;
      carry_errors <= '0;
      list_errors <= '0;
      chip_errors <= '0;
    end else begin
      if (win_done) windows <= windows + 16'd1;
      if (status_carry_miss && carry_errors != 16'hFFFF) carry_errors <= carry_errors + 16'd1;
      if (list_dropped && list_errors != 8'hFF) list_errors <= list_errors + 8'd1;
      if (chip_dropped && chip_errors != 8'hFF) chip_errors <= chip_errors + 8'd1;
    end
  end

  // read data, held while the acknowledge is high
  logic [31:0] register_data;
  logic        response_load;
  logic        response_clk;

  always_comb begin
    register_data = '0;
    case (address)
      ADDRESS_CONTROL: register_data = {23'd0, process_set, 7'd0, control_set};
      ADDRESS_STAGE1: register_data = {24'd0, stage1_staged};
      ADDRESS_TANH: register_data = {28'd0, tanh_staged};
      ADDRESS_OUT: register_data = {28'd0, out_staged};
      ADDRESS_Z: register_data = {28'd0, z_staged};
      ADDRESS_WINDOWS: register_data = {16'd0, windows};
      ADDRESS_TURNAROUND: register_data = {16'd0, status_turnaround_max, status_turnaround};
      ADDRESS_WINDOW_CYCLES: register_data = {16'd0, status_window_cycles};
      ADDRESS_ERRORS: register_data = {chip_errors, list_errors, carry_errors};
      default: if (weight_access) register_data = {24'd0, weight_staged[address[3:0]]};
    endcase
  end

  assign response_load = (register_done && !write) || (state == TABLE_DATA);

  pic_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == TABLE_DATA) cross_read_data <= table_data;
    else cross_read_data <= {32'd0, register_data};
  end

endmodule
