module top_window_queue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             window_start,
  input  logic             window_filled,
  output logic             window_free,
  output logic             window_parity,
  input  logic [1:0][3:0]  window_number,
  input  logic [1:0][6:0]  window_frame,

  input  logic             list_start,
  input  logic             list_end,
  output logic             list_request,
  output logic             list_parity,
  output logic [3:0]       list_number,
  input  logic [1:0][5:0]  list_users,
  input  logic [1:0][9:0]  list_symbols,
  input  logic [1:0][19:0] list_magnitude,
  input  logic [1:0]       list_set,
  input  logic [1:0][3:0]  list_last_valid,
  input  logic [1:0][27:0] list_last_finger,

  output logic             win_ready,
  input  logic             win_take,
  input  logic             win_done,
  output logic [6:0]       win_frame_index,
  output logic             win_parity,
  output logic [5:0]       win_users,
  output logic [9:0]       win_symbols,
  output logic [19:0]      win_magnitude,
  output logic             win_user_set,
  output logic [3:0]       win_last_valid,
  output logic [27:0]      win_last_finger,
  output logic             done_parity,

  input  logic             drain_end,
  output logic             drain_request,
  output logic             drain_parity,
  output logic [9:0]       drain_symbols,

  output logic [1:0]       set_busy
);

  // window counts since reset, modulo 4
  logic [1:0] accepted;
  logic [1:0] filled;
  logic [1:0] listed;
  logic [1:0] loaded;
  logic [1:0] taken;
  logic [1:0] done;
  logic [1:0] drained;

  logic [1:0] open_lists;
  logic [1:0] window_busy;
  logic       take_valid;
  logic       done_valid;

  assign take_valid = win_take && win_ready;
  assign done_valid = win_done && (taken != done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
      filled <= '0;
      listed <= '0;
      loaded <= '0;
      taken <= '0;
      done <= '0;
      drained <= '0;
    end else begin
      if (window_start) accepted <= accepted + 2'd1;
      if (window_filled) filled <= filled + 2'd1;
      if (list_start) listed <= listed + 2'd1;
      if (list_end) loaded <= loaded + 2'd1;
      if (take_valid) taken <= taken + 2'd1;
      if (done_valid) done <= done + 2'd1;
      if (drain_end) drained <= drained + 2'd1;
      assert (!(win_take && !win_ready)) else $error("win_take without a complete window");
      assert (!(win_done && taken == done)) else $error("win_done without a window in process");
      assert (!(window_start && (accepted - done) > 2'd1)) else $error("window started into a busy buffer");
      assert (!(window_filled && accepted == filled)) else $error("window filled before it started");
      assert (!(list_start && !list_request)) else $error("list started without a waiting window");
      assert (!(list_end && !list_start && listed == loaded)) else $error("list ended before it started");
      assert (!(drain_end && done == drained)) else $error("drain ended without a finished window");
    end
  end

  // window a goes into the buffer that window a - 2 has left
  logic [1:0] ingest_lead;

  assign ingest_lead = accepted - done;
  assign window_free = (ingest_lead <= 2'd1);
  assign window_parity = accepted[0];

  // window l reuses the finger set and store of window l - 2
  logic [1:0] list_lead;

  assign list_lead = listed - drained;
  assign list_request = (accepted != listed) && (list_lead <= 2'd1);
  assign list_parity = listed[0];
  assign list_number = window_number[listed[0]];

  // hand-over to the core
  assign win_ready = (filled != taken) && (loaded != taken);
  assign win_parity = taken[0];
  assign win_frame_index = window_frame[taken[0]];
  assign win_users = list_users[taken[0]];
  assign win_symbols = list_symbols[taken[0]];
  assign win_magnitude = list_magnitude[taken[0]];
  assign win_user_set = list_set[taken[0]];
  assign win_last_valid = list_last_valid[taken[0]];
  assign win_last_finger = list_last_finger[taken[0]];
  assign done_parity = done[0];

  // decoder drain
  assign drain_request = (done != drained);
  assign drain_parity = drained[0];
  assign drain_symbols = list_symbols[drained[0]];

  // user-table sets held by windows with a list that are not finished
  assign open_lists = listed - done;
  assign window_busy[0] = done[0] ? open_lists[1] : (open_lists != 2'd0);
  assign window_busy[1] = done[0] ? (open_lists != 2'd0) : open_lists[1];
  assign set_busy[0] = (window_busy[0] && !list_set[0]) || (window_busy[1] && !list_set[1]);
  assign set_busy[1] = (window_busy[0] && list_set[0]) || (window_busy[1] && list_set[1]);

endmodule
