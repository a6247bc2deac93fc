module top_carry_table
  import pic_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            clear,
  input  logic                            rotate,
  input  logic                            commit,
  input  logic [CARRY_ENTRIES-1:0]        commit_valid,
  input  logic                            commit_record,
  input  logic [CARRY_ENTRIES-1:0][35:0]  commit_data,
  input  logic [9:0]                      commit_last,
  input  logic [49:0]                     commit_identity,
  output logic [4:0]                      head_user,
  output logic [CARRY_ENTRIES-1:0]        head_valid,
  output logic [CARRY_ENTRIES-1:0][35:0]  head_data,
  output logic                            head_record,
  output logic [9:0]                      head_last,
  output logic [49:0]                     head_identity
);

  // a ring of one entry set and edge record per user, so every access is at
  // the head and no flop needs a read or write multiplexer. position i holds
  // user head - i, a rotation moves the head to the user below, and a commit
  // replaces the leaving head user's set on its way to the tail.
  localparam int USERS = MAX_USERS;

  logic [USERS-1:0][CARRY_ENTRIES-1:0]       ring_valid;
  logic [USERS-1:0][CARRY_ENTRIES-1:0][35:0] ring_data;
  logic [USERS-1:0]                          ring_record;
  logic [USERS-1:0][9:0]                     ring_last;
  logic [USERS-1:0][49:0]                    ring_identity;
  logic                                      ring_clk;
  logic                                      valid_clk;

  pic_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (rotate),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  pic_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (rotate || clear),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  // A set that rotates past without a commit belongs to a user that the
  // window does not hold, so its valid bits are cleared on the way and the
  // set can only be read by the window right after the one that wrote it.
  // The data shift in from the commit port unmuxed for the same reason.
  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid <= '0;
      ring_record <= '0;
    end else if (clear) begin
      ring_valid <= '0;
      ring_record <= '0;
    end else begin
      ring_valid <= {commit ? commit_valid : '0, ring_valid[USERS-1:1]};
      ring_record <= {commit && commit_record, ring_record[USERS-1:1]};
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_data <= {commit_data, ring_data[USERS-1:1]};
    ring_last <= {commit_last, ring_last[USERS-1:1]};
    ring_identity <= {commit_identity, ring_identity[USERS-1:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_user <= '0;
    end else if (rotate) begin
      head_user <= head_user - 5'd1;
    end
  end

  assign head_valid = ring_valid[0];
  assign head_data = ring_data[0];
  assign head_record = ring_record[0];
  assign head_last = ring_last[0];
  assign head_identity = ring_identity[0];

endmodule
