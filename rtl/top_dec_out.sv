module top_dec_out
  import pic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             drain_request,
  input  logic             drain_parity,
  input  logic [9:0]       drain_symbols,
  output logic             drain_end,

  output logic             read_request,
  output logic [7:0]       read_address,
  input  logic             read_grant,
  input  logic [1:0][63:0] read_data,

  output logic             dec_valid,
  output logic             dec_last,
  output logic [31:0]      dec_data,
  input  logic             dec_ready
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    SLOT,
    FINISH
  } state_t;

  state_t      state;
  logic [9:0]  slot;
  logic [63:0] word;
  logic        held_valid;
  logic [31:0] held;

  logic [31:0] candidate;
  logic        sendable;
  logic        out_free;
  logic        emit;
  logic        emit_last;
  logic        advance;
  logic        last_slot;
  logic        capture;

  assign candidate = slot[0] ? word[63:32] : word[31:0];
  assign sendable = (candidate[31:21] != SYMBOL_HELD);
  assign out_free = !dec_valid || dec_ready;
  assign last_slot = (slot + 10'd1 == drain_symbols);
  assign read_request = (state == READ);
  assign read_address = slot[8:1];
  assign capture = (state == CAPTURE);

  // a found symbol waits in held until the next one shows it was not the last
  always_comb begin
    emit = 1'b0;
    emit_last = 1'b0;
    advance = 1'b0;
    if (state == SLOT) begin
      if (!sendable) advance = 1'b1;
      else if (!held_valid) advance = 1'b1;
      else if (out_free) begin
        emit = 1'b1;
        advance = 1'b1;
      end
    end
    if (state == FINISH && held_valid && out_free) begin
      emit = 1'b1;
      emit_last = 1'b1;
    end
  end

  assign drain_end = (state == FINISH) && (!held_valid || out_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= '0;
      held_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          slot <= '0;
          if (drain_request) state <= (drain_symbols == 10'd0) ? FINISH : READ;
        end
        READ: if (read_grant) state <= CAPTURE;
        CAPTURE: state <= SLOT;
        SLOT: begin
          if (advance) begin
            slot <= slot + 10'd1;
            if (last_slot) state <= FINISH;
            else if (slot[0]) state <= READ;
          end
        end
        FINISH: if (drain_end) state <= IDLE;
        default: state <= IDLE;
      endcase

      if (advance && sendable) held_valid <= 1'b1;
      else if (emit_last) held_valid <= 1'b0;
    end
  end

  // store word
  logic word_clk;

  pic_clock_gate u_word_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data[drain_parity];
  end

  logic held_clk;

  pic_clock_gate u_held_gate (
    .clk(clk),
    .enable(advance && sendable),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= candidate;
  end

  // decoder port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
    end else begin
      if (emit) begin
        dec_valid <= 1'b1;
        dec_last <= emit_last;
      end else if (dec_ready) begin
        dec_valid <= 1'b0;
      end
    end
  end

  logic data_clk;

  pic_clock_gate u_data_gate (
    .clk(clk),
    .enable(emit),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    dec_data <= held;
  end

endmodule
