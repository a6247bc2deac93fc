module pic_port_checker (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        fe_valid,
  input  logic        fe_first,
  input  logic [3:0]  fe_window,
  input  logic        fe_ready,
  input  logic        rake_fin_valid,
  input  logic        rake_fin_first,
  input  logic [3:0]  rake_fin_window,
  input  logic        rake_fin_ready,
  input  logic        rake_res_valid,
  input  logic        rake_res_first,
  input  logic [63:0] rake_res_data,
  input  logic        rake_res_ready,
  input  logic        dec_valid,
  input  logic        dec_last,
  input  logic [31:0] dec_data,
  input  logic        dec_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  output int          errors
);
  timeunit 1ns;
  timeprecision 1ps;

  initial errors = 0;

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
  endtask

  // core domain
  logic core_reset_seen = 1'b0;
  int core_edges = 0;
  logic residual_waiting = 1'b0;
  logic [64:0] residual_held = '0;
  logic decoder_waiting = 1'b0;
  logic [32:0] decoder_held = '0;
  logic fe_ready_seen = 1'b0;
  int fe_ready_gap = 0;
  int residual_chips = 0;
  logic window_open = 1'b0;
  logic [4:0] last_user = '0;
  logic [3:0] waiting_windows [16];
  int waiting = 0;
  int sent_window [32][2048];
  int decoder_window = 0;
  logic reset_counted = 1'b0;

  initial begin
    for (int user = 0; user < 32; user++)
      for (int symbol = 0; symbol < 2048; symbol++)
        sent_window[user][symbol] = -8;
  end

  // A register whose synchronised reset starts low at time zero takes its reset
  // only at its first clock edge in simulation, so the ports are judged from the
  // second edge after power-on.
  int power_on_edges = 0;

  always @(posedge clk) begin
    // the synchroniser holds the core two edges past the release
    if (!rst_n) begin
      core_reset_seen = 1'b1;
      core_edges = 0;
    end else if (core_edges < 3) begin
      core_edges = core_edges + 1;
    end
    if (power_on_edges < 2)
      power_on_edges = power_on_edges + 1;
    else if (core_reset_seen)
      check_core_ports(core_edges <= 2);
  end

  task automatic check_core_ports(input logic in_reset);
    // ports closed in reset
    if (in_reset) begin
      assert (fe_ready !== 1'b1) else report("fe_ready high while the core is in reset");
      assert (rake_fin_ready !== 1'b1) else report("rake_fin_ready high while the core is in reset");
      assert (rake_res_valid !== 1'b1) else report("rake_res_valid high while the core is in reset");
      assert (dec_valid !== 1'b1) else report("dec_valid high while the core is in reset");
    end

    // known control outputs
    if (!in_reset) begin
      assert (!$isunknown({fe_ready, rake_fin_ready, rake_res_valid, dec_valid}))
        else report("unknown value on a core control output");
      if (rake_res_valid)
        assert (!$isunknown({rake_res_first, rake_res_data})) else report("unknown residual chip");
      if (dec_valid)
        assert (!$isunknown({dec_last, dec_data})) else report("unknown decoder word");
    end

    // residual held until taken
    if (residual_waiting && rst_n) begin
      assert (rake_res_valid === 1'b1) else report("rake_res_valid fell before the chip was taken");
      assert ({rake_res_first, rake_res_data} === residual_held)
        else report("residual chip changed while waiting for rake_res_ready");
    end
    residual_waiting = rst_n && rake_res_valid === 1'b1 && rake_res_ready !== 1'b1;
    residual_held = {rake_res_first, rake_res_data};

    // decoder word held until taken
    if (decoder_waiting && rst_n) begin
      assert (dec_valid === 1'b1) else report("dec_valid fell before the word was taken");
      assert ({dec_last, dec_data} === decoder_held)
        else report("decoder word changed while waiting for dec_ready");
    end
    decoder_waiting = rst_n && dec_valid === 1'b1 && dec_ready !== 1'b1;
    decoder_held = {dec_last, dec_data};

    // front-end ready only in slot cycles
    fe_ready_gap = fe_ready_gap + 1;
    if (in_reset)
      fe_ready_seen = 1'b0;
    if (fe_ready === 1'b1) begin
      if (fe_ready_seen)
        assert (fe_ready_gap >= 32 && fe_ready_gap % 32 == 0)
          else report($sformatf("fe_ready high again after %0d cycles, not in a stream slot", fe_ready_gap));
      fe_ready_seen = 1'b1;
      fe_ready_gap = 0;
    end

    // residual windows of 512 chips
    if (in_reset)
      residual_chips = 0;
    if (rake_res_valid === 1'b1 && rake_res_ready === 1'b1 && rst_n) begin
      assert (rake_res_first === (residual_chips % 512 == 0))
        else report($sformatf("rake_res_first wrong on residual chip %0d", residual_chips));
      residual_chips = residual_chips + 1;
    end

    // decoder words
    if (dec_valid === 1'b1 && rst_n)
      assert (dec_data[31:21] !== 11'd2047) else report("decoder word with frame symbol number 2047");
    if (in_reset)
      window_open = 1'b0;
    if (dec_valid === 1'b1 && dec_ready === 1'b1 && rst_n) begin
      if (window_open)
        assert (dec_data[20:16] >= last_user)
          else report($sformatf("decoder user %0d after user %0d without dec_last", dec_data[20:16], last_user));
      window_open = !dec_last;
      last_user = dec_data[20:16];
    end

    // A (user, frame symbol) pair leaves at most once over two consecutive windows that send
    // words. A core reset leaves a gap of two windows, so the windows around it are never paired.
    if (in_reset && !reset_counted)
      decoder_window = decoder_window + 2;
    reset_counted = in_reset;
    if (dec_valid === 1'b1 && dec_ready === 1'b1 && rst_n && !in_reset && dec_data[31:21] !== 11'd2047) begin
      if (sent_window[dec_data[20:16]][dec_data[31:21]] >= decoder_window - 1)
        report($sformatf("decoder sent user %0d frame symbol %0d again, last sent %s", dec_data[20:16], dec_data[31:21],
                         sent_window[dec_data[20:16]][dec_data[31:21]] == decoder_window ? "in this window" : "in the window before"));
      sent_window[dec_data[20:16]][dec_data[31:21]] = decoder_window;
      if (dec_last)
        decoder_window = decoder_window + 1;
    end

    // A header is taken only while an accepted front-end window waits for its list. A header
    // with another number is dropped and leaves that window waiting.
    if (in_reset)
      waiting = 0;
    if (fe_valid === 1'b1 && fe_ready === 1'b1 && fe_first === 1'b1 && !in_reset) begin
      if (waiting < 16)
        waiting_windows[waiting] = fe_window;
      waiting = waiting + 1;
    end
    if (rake_fin_valid === 1'b1 && rake_fin_first === 1'b1 && rake_fin_ready === 1'b1 && !in_reset) begin
      assert (waiting > 0)
        else report($sformatf("list header %0d taken while no accepted window waits for a list", rake_fin_window));
      if (waiting > 0 && rake_fin_window === waiting_windows[0]) begin
        for (int i = 0; i < 15; i++)
          waiting_windows[i] = waiting_windows[i + 1];
        waiting = waiting - 1;
      end
    end
  endtask

  // apb domain
  logic apb_reset_seen = 1'b0;
  int apb_edges = 0;

  int apb_power_on_edges = 0;

  always @(posedge pclk) begin
    if (apb_power_on_edges < 2)
      apb_power_on_edges = apb_power_on_edges + 1;
    else if (!presetn)
      assert (apb_pready !== 1'b1) else report("apb_pready high while presetn is low");
    if (!presetn) begin
      apb_reset_seen = 1'b1;
      apb_edges = 0;
    end else if (apb_edges < 3) begin
      apb_edges = apb_edges + 1;
    end

    if (apb_reset_seen && presetn && apb_edges > 2) begin
      assert (!$isunknown({apb_pready, apb_pslverr})) else report("unknown apb_pready or apb_pslverr");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite)
        assert (!$isunknown(apb_prdata)) else report("unknown apb_prdata on a read");
    end
  end

endmodule
