module pic_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int APB_LINES = 256;
  localparam int FE_LINES = 4096;
  localparam int RAKE_LINES = 4096;
  localparam int RES_LINES = 4096;
  localparam int DEC_LINES = 4096;
  localparam int LANES = 4;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.7;
  // Inputs change a little after the clock edge, because the dut's gated and
  // buffered clocks would see a change made at the edge in the same time step.
  localparam real DRIVE_DELAY = 1.0;
  localparam real APB_DRIVE_DELAY = 2.0;
  localparam int APB_TIMEOUT = 2000;
  localparam int PROGRESS_TIMEOUT = 80000;
  // from the last chip of window 1 of small into the first finger of its D1 pass
  localparam int PASS_RESET_CYCLES = 320;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h010;
  localparam logic [11:0] ADDRESS_STAGE1_WEIGHT = 12'h014;
  localparam logic [11:0] ADDRESS_TANH_SHIFT = 12'h018;
  localparam logic [11:0] ADDRESS_OUT_SHIFT = 12'h01c;
  localparam logic [11:0] ADDRESS_Z_SHIFT = 12'h020;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h040;
  localparam logic [11:0] ADDRESS_WINDOWS = 12'h080;
  localparam logic [11:0] ADDRESS_TURNAROUND = 12'h084;
  localparam logic [11:0] ADDRESS_WINDOW_CYCLES = 12'h088;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h08c;
  localparam logic [11:0] ADDRESS_USER = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5049_4301;

  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_EITHER} response_t;

  // clocks
  real clk_period = 7.2338;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts at an odd phase to keep its edges away from clk
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  function automatic logic pclk_edge_now();
    real cycles;
    cycles = ($realtime - PCLK_PHASE) / PCLK_PERIOD;
    return cycles - $floor(cycles + 0.0001) < 0.0001;
  endfunction

  // dut
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic fe_valid;
  logic fe_first;
  logic [3:0] fe_window;
  logic [63:0] fe_data;
  logic fe_ready;
  logic rake_fin_valid;
  logic rake_fin_first;
  logic [63:0] rake_fin_data;
  logic rake_fin_ready;
  logic rake_res_valid;
  logic rake_res_first;
  logic [63:0] rake_res_data;
  logic rake_res_ready;
  logic dec_valid;
  logic dec_last;
  logic [31:0] dec_data;
  logic dec_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

  // delayed input drives
  logic fe_valid_drive = 1'b0;
  logic fe_first_drive = 1'b0;
  logic [3:0] fe_window_drive = '0;
  logic [63:0] fe_data_drive = '0;
  logic rake_fin_valid_drive = 1'b0;
  logic rake_fin_first_drive = 1'b0;
  logic [63:0] rake_fin_data_drive = '0;
  logic rake_res_ready_drive = 1'b1;
  logic dec_ready_drive = 1'b1;
  logic apb_psel_drive = 1'b0;
  logic apb_penable_drive = 1'b0;
  logic apb_pwrite_drive = 1'b0;
  logic [11:0] apb_paddr_drive = '0;
  logic [31:0] apb_pwdata_drive = '0;

  assign #(DRIVE_DELAY) fe_valid = fe_valid_drive;
  assign #(DRIVE_DELAY) fe_window = fe_window_drive;
  assign #(DRIVE_DELAY) fe_first = fe_first_drive;
  assign #(DRIVE_DELAY) fe_data = fe_data_drive;
  assign #(DRIVE_DELAY) rake_fin_valid = rake_fin_valid_drive;
  assign #(DRIVE_DELAY) rake_fin_first = rake_fin_first_drive;
  assign #(DRIVE_DELAY) rake_fin_data = rake_fin_data_drive;
  assign #(DRIVE_DELAY) rake_res_ready = rake_res_ready_drive;
  assign #(DRIVE_DELAY) dec_ready = dec_ready_drive;
  assign #(APB_DRIVE_DELAY) apb_psel = apb_psel_drive;
  assign #(APB_DRIVE_DELAY) apb_penable = apb_penable_drive;
  assign #(APB_DRIVE_DELAY) apb_pwrite = apb_pwrite_drive;
  assign #(APB_DRIVE_DELAY) apb_paddr = apb_paddr_drive;
  assign #(APB_DRIVE_DELAY) apb_pwdata = apb_pwdata_drive;

  pic_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .fe_window(fe_window),
    .fe_data(fe_data),
    .fe_ready(fe_ready),
    .rake_fin_valid(rake_fin_valid),
    .rake_fin_first(rake_fin_first),
    .rake_fin_data(rake_fin_data),
    .rake_fin_ready(rake_fin_ready),
    .rake_res_valid(rake_res_valid),
    .rake_res_first(rake_res_first),
    .rake_res_data(rake_res_data),
    .rake_res_ready(rake_res_ready),
    .dec_valid(dec_valid),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  int checker_errors;

  pic_port_checker port_checker (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .fe_window(fe_window),
    .fe_ready(fe_ready),
    .rake_fin_valid(rake_fin_valid),
    .rake_fin_first(rake_fin_first),
    .rake_fin_window(rake_fin_data[3:0]),
    .rake_fin_ready(rake_fin_ready),
    .rake_res_valid(rake_res_valid),
    .rake_res_first(rake_res_first),
    .rake_res_data(rake_res_data),
    .rake_res_ready(rake_res_ready),
    .dec_valid(dec_valid),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .errors(checker_errors)
  );

  // reporting
  int bench_errors = 0;

  task automatic finish_run();
    int total;
    total = bench_errors + checker_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    bench_errors = bench_errors + 1;
    if (bench_errors <= 30)
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
    if (bench_errors + checker_errors >= 200) begin
      $display("BENCH FAIL: too many errors, run stopped");
      finish_run();
    end
  endtask

  function automatic int unsigned random_below(inout logic [31:0] state, input int unsigned limit);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state % limit;
  endfunction

  // case files
  logic [48:0] apb_lines [APB_LINES];
  logic [71:0] fe_lines [FE_LINES];
  logic [65:0] rake_lines [RAKE_LINES];
  logic [68:0] res_lines [RES_LINES];
  logic [33:0] dec_lines [DEC_LINES];
  logic [31:0] count_lines [16];

  int apb_count = 0;
  int traffic_write_first = 0;
  int traffic_write_index = 0;
  int fe_count = 0;
  int rake_count = 0;
  int res_count = 0;
  int dec_count = 0;
  int window_count = 0;
  logic [15:0] expected_carry_misses = '0;
  int expected_last_words = 0;
  int window_end_word [64];
  int last_window_users = 0;
  int second_header = 0;
  int window_line [17];
  logic [7:0] expected_dropped_lists = '0;
  logic list_breaks [17];

  task automatic load_case(input string name);
    string directory;
    logic [3:0] last_window;
    int headers;

    directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      count_lines[i] = '1;
    $readmemh({directory, "counts.hex"}, count_lines);
    for (int i = 0; i < 7; i++) begin
      if (count_lines[i] === '1 || $isunknown(count_lines[i])) begin
        fail($sformatf("%scounts.hex has no line %0d", directory, i + 1));
        finish_run();
      end
    end
    apb_count = count_lines[0];
    fe_count = count_lines[1];
    rake_count = count_lines[2];
    res_count = count_lines[3];
    dec_count = count_lines[4];
    window_count = count_lines[5];
    expected_carry_misses = count_lines[6][15:0];
    if (apb_count > APB_LINES || fe_count > FE_LINES || rake_count > RAKE_LINES
        || res_count > RES_LINES || dec_count > DEC_LINES || fe_count == 0 || rake_count == 0
        || window_count == 0) begin
      fail($sformatf("case %s does not fit the bench: %0d %0d %0d %0d %0d lines, %0d windows", name,
                     apb_count, fe_count, rake_count, res_count, dec_count, window_count));
      finish_run();
    end

    // all ones is no legal line, so it marks the ends of the files
    for (int i = 0; i < FE_LINES; i++) begin
      apb_lines[i % APB_LINES] = '1;
      fe_lines[i] = '1;
      rake_lines[i] = '1;
      res_lines[i] = '1;
      dec_lines[i] = '1;
    end
    if (apb_count > 0)
      $readmemh({directory, "apb.hex"}, apb_lines);
    $readmemh({directory, "fe.hex"}, fe_lines);
    $readmemh({directory, "rake.hex"}, rake_lines);
    if (res_count > 0)
      $readmemh({directory, "res.hex"}, res_lines);
    if (dec_count > 0)
      $readmemh({directory, "dec.hex"}, dec_lines);
    if ((apb_count > 0 && apb_lines[apb_count - 1] === '1) || (apb_count < APB_LINES && apb_lines[apb_count] !== '1))
      fail("apb.hex does not hold the counted lines");
    if (fe_lines[fe_count - 1] === '1 || (fe_count < FE_LINES && fe_lines[fe_count] !== '1))
      fail("fe.hex does not hold the counted lines");
    if (rake_lines[rake_count - 1] === '1 || (rake_count < RAKE_LINES && rake_lines[rake_count] !== '1))
      fail("rake.hex does not hold the counted lines");
    if ((res_count > 0 && res_lines[res_count - 1] === '1) || (res_count < RES_LINES && res_lines[res_count] !== '1))
      fail("res.hex does not hold the counted lines");
    if ((dec_count > 0 && dec_lines[dec_count - 1] === '1) || (dec_count < DEC_LINES && dec_lines[dec_count] !== '1))
      fail("dec.hex does not hold the counted lines");

    // writes during traffic come last, in window order
    traffic_write_first = apb_count;
    for (int i = apb_count - 1; i >= 0 && apb_lines[i][48]; i--)
      traffic_write_first = i;
    traffic_write_index = traffic_write_first;
    for (int i = 0; i < apb_count; i++) begin
      if (apb_lines[i][48] !== (i >= traffic_write_first) || apb_lines[i][47:44] >= window_count
          || (i > traffic_write_first && apb_lines[i][47:44] < apb_lines[i - 1][47:44]))
        fail($sformatf("apb.hex line %0d is out of order: 0x%013h", i + 1, apb_lines[i]));
    end

    // figures derived from the files
    headers = 0;
    for (int i = 0; i < fe_count && headers < 16; i++) begin
      if (fe_lines[i][64]) begin
        window_line[headers] = i;
        headers = headers + 1;
      end
    end
    for (int w = headers; w < 17; w++)
      window_line[w] = fe_count;

    expected_last_words = 0;
    for (int i = 0; i < dec_count; i++) begin
      if (dec_lines[i][32]) begin
        if (expected_last_words < 64)
          window_end_word[expected_last_words] = i + 1;
        expected_last_words = expected_last_words + 1;
      end
    end
    last_window = fe_lines[fe_count - 1][71:68];
    last_window_users = 0;
    headers = 0;
    second_header = rake_count;
    expected_dropped_lists = '0;
    for (int w = 0; w < 17; w++)
      list_breaks[w] = 1'b0;
    for (int i = 0; i < rake_count; i++) begin
      if (rake_lines[i][64]) begin
        if (headers < 17)
          list_breaks[headers] = rake_lines[i][65];
        headers = headers + 1;
        if (headers == 2)
          second_header = i;
        if (rake_lines[i][3:0] == last_window)
          last_window_users = int'(rake_lines[i][9:4]);
        // a list with no user, or one marked for a user that breaks a rule, counts as dropped
        if (rake_lines[i][9:4] == 0 || rake_lines[i][65])
          expected_dropped_lists = expected_dropped_lists + 1;
      end
    end
    $display("case %s: %0d windows, %0d chips, %0d list words, %0d residual chips, %0d decoder words",
             name, window_count, fe_count, rake_count, res_count, dec_count);
  endtask

  // Stream phase of each window against its own passes. The list of window w is offered once the
  // front end has sent stream_hold[w] chips of window w + 1, so that the passes of window w meet the
  // stream in a later segment. The front end waits stream_gap[w] slots after the last chip of window w,
  // so that the stream meets the later passes of window w.
  int stream_hold [16] = '{default: 0};
  int stream_gap [16] = '{default: 0};

  task automatic set_stream_phases(input int hold [4], input int gap [4]);
    for (int w = 0; w < 4; w++) begin
      stream_hold[w] = hold[w];
      stream_gap[w] = gap[w];
    end
  endtask

  // front-end source
  logic fe_enable = 1'b0;
  logic fe_bursty = 1'b0;
  int fe_index = 0;
  int fe_restart_request = 0;
  int fe_restart_done = 0;
  int fe_restart_index = 0;
  int fe_limit = FE_LINES;
  int fe_gap = 0;
  logic [31:0] fe_random = 32'h2545_f491;

  always @(posedge clk) begin
    logic [71:0] line;

    if (fe_valid && fe_ready) begin
      fe_index = fe_index + 1;
      for (int w = 0; w < 16; w++)
        if (fe_index == window_line[w + 1] && fe_index < fe_count && stream_gap[w] > 0)
          fe_gap = stream_gap[w] * 32;
    end
    if (fe_restart_done != fe_restart_request) begin
      fe_index = fe_restart_index;
      fe_gap = 0;
      fe_restart_done = fe_restart_request;
    end

    if (fe_valid && !fe_ready && fe_enable) begin
      fe_valid_drive = 1'b1;
    end else if (fe_gap > 0) begin
      fe_gap = fe_gap - 1;
      fe_valid_drive = 1'b0;
    end else begin
      fe_valid_drive = fe_enable && fe_index < fe_count && fe_index < fe_limit;
      if (fe_bursty && random_below(fe_random, 100) < 40)
        fe_gap = 1 + random_below(fe_random, 150);
    end

    line = fe_lines[fe_index < FE_LINES ? fe_index : 0];
    fe_window_drive = line[71:68];
    fe_first_drive = line[64];
    fe_data_drive = line[63:0];
  end

  function automatic logic list_held(input int index, input int list);
    if (index >= RAKE_LINES || list >= 16 || !rake_lines[index][64])
      return 1'b0;
    if (traffic_write_index < apb_count && int'(apb_lines[traffic_write_index][47:44]) < list)
      return 1'b1;
    if (stream_hold[list] == 0)
      return 1'b0;
    return window_line[list + 1] < fe_count && fe_index < window_line[list + 1] + stream_hold[list];
  endfunction

  // rake list source
  logic rake_enable = 1'b0;
  logic rake_bursty = 1'b0;
  int rake_index = 0;
  int rake_list = 0;
  int rake_restart_request = 0;
  int rake_restart_done = 0;
  int rake_limit = RAKE_LINES;
  int rake_gap = 0;
  logic [31:0] rake_random = 32'h9e37_79b9;

  always @(posedge clk) begin
    logic [65:0] line;

    if (rake_fin_valid && rake_fin_ready) begin
      if (rake_fin_first)
        rake_list = rake_list + 1;
      rake_index = rake_index + 1;
    end
    if (rake_restart_done != rake_restart_request) begin
      rake_index = 0;
      rake_list = 0;
      rake_gap = 0;
      rake_restart_done = rake_restart_request;
    end

    if (rake_fin_valid && !rake_fin_ready && rake_enable) begin
      rake_fin_valid_drive = 1'b1;
    end else if (rake_gap > 0) begin
      rake_gap = rake_gap - 1;
      rake_fin_valid_drive = 1'b0;
    end else begin
      rake_fin_valid_drive = rake_enable && rake_index < rake_count && rake_index < rake_limit
                             && !list_held(rake_index, rake_list);
      if (rake_bursty && random_below(rake_random, 100) < 30)
        rake_gap = 1 + random_below(rake_random, 40);
    end

    line = rake_lines[rake_index < RAKE_LINES ? rake_index : 0];
    rake_fin_first_drive = line[64];
    rake_fin_data_drive = line[63:0];
  end

  // outputs count from the first reset on
  logic outputs_judged = 1'b0;

  // residual sink
  logic res_stall = 1'b0;
  int res_index = 0;
  int res_restart_request = 0;
  int res_restart_done = 0;
  int res_restart_index = 0;
  int res_hold = 0;
  logic [31:0] res_random = 32'h6a09_e667;

  // samples that the case leaves undefined
  function automatic logic [63:0] residual_mask(input logic [68:0] line);
    logic [63:0] mask;
    for (int sample = 0; sample < 4; sample++)
      mask[16 * sample +: 16] = {16{!line[65 + sample]}};
    return mask;
  endfunction

  always @(posedge clk) begin
    logic [63:0] mask;

    if (res_restart_done != res_restart_request) begin
      res_index = res_restart_index;
      res_restart_done = res_restart_request;
    end

    if (outputs_judged && rake_res_valid && rake_res_ready) begin
      if (res_index < res_count)
        mask = residual_mask(res_lines[res_index]);
      if (res_index >= res_count)
        fail($sformatf("residual chip %0d beyond the %0d expected", res_index, res_count));
      else if ({rake_res_first, rake_res_data & mask} !== {res_lines[res_index][64], res_lines[res_index][63:0] & mask})
        fail($sformatf("residual chip %0d (window %0d chip %0d): got first %b data %h, expected first %b data %h",
                       res_index, res_index / 512, res_index % 512, rake_res_first, rake_res_data,
                       res_lines[res_index][64], res_lines[res_index][63:0]));
      res_index = res_index + 1;
    end

    if (!res_stall) begin
      rake_res_ready_drive = 1'b1;
    end else if (res_hold > 0) begin
      res_hold = res_hold - 1;
      rake_res_ready_drive = 1'b0;
    end else if (random_below(res_random, 5000) == 0) begin
      res_hold = 200 + random_below(res_random, 1300);
      rake_res_ready_drive = 1'b0;
    end else begin
      rake_res_ready_drive = random_below(res_random, 100) >= 25;
    end
  end

  // decoder sink
  logic dec_stall = 1'b0;
  int dec_index = 0;
  int dec_restart_request = 0;
  int dec_restart_done = 0;
  int dec_hold = 0;
  logic [31:0] dec_random = 32'hbb67_ae85;
  longint dec_cycle = 0;
  int completions = 0;
  longint completion_cycle [64];
  int windows_draining = 0;
  logic window_open = 1'b0;

  // a line with bit 33 set leaves I and Q undefined
  function automatic logic decoder_word_matches(input logic last, input logic [31:0] data, input logic [33:0] line);
    if (line[33])
      return {last, data[31:16]} === line[32:16];
    return {last, data} === line[32:0];
  endfunction

  always @(posedge clk) begin
    string undefined;

    dec_cycle = dec_cycle + 1;
    if (dec_restart_done != dec_restart_request) begin
      dec_index = 0;
      completions = 0;
      windows_draining = 0;
      window_open = 1'b0;
      dec_restart_done = dec_restart_request;
    end

    if (outputs_judged && dec_valid && dec_ready) begin
      if (!window_open)
        windows_draining = windows_draining + 1;
      window_open = !dec_last;
      undefined = "";
      if (dec_index < dec_count && dec_lines[dec_index][33])
        undefined = " (I and Q undefined)";
      if (dec_index >= dec_count)
        fail($sformatf("decoder word %0d beyond the %0d expected", dec_index, dec_count));
      else if (!decoder_word_matches(dec_last, dec_data, dec_lines[dec_index]))
        fail($sformatf("decoder word %0d: got last %b user %0d symbol %0d I %0d Q %0d, expected last %b user %0d symbol %0d I %0d Q %0d%s",
                       dec_index, dec_last, dec_data[20:16], dec_data[31:21],
                       $signed(dec_data[7:0]), $signed(dec_data[15:8]),
                       dec_lines[dec_index][32], dec_lines[dec_index][20:16], dec_lines[dec_index][31:21],
                       $signed(dec_lines[dec_index][7:0]), $signed(dec_lines[dec_index][15:8]), undefined));
      dec_index = dec_index + 1;
      if (dec_last) begin
        if (completions < 64)
          completion_cycle[completions] = dec_cycle;
        // realign on every window end, so that a window with too few or too many words leaves the later ones judged
        if (completions < expected_last_words && completions < 64)
          dec_index = window_end_word[completions];
        completions = completions + 1;
      end
    end

    if (!dec_stall) begin
      dec_ready_drive = 1'b1;
    end else if (dec_hold > 0) begin
      dec_hold = dec_hold - 1;
      dec_ready_drive = 1'b0;
    end else if (random_below(dec_random, 4000) == 0) begin
      dec_hold = 100 + random_below(dec_random, 900);
      dec_ready_drive = 1'b0;
    end else begin
      dec_ready_drive = random_below(dec_random, 100) >= 35;
    end
  end

  // The dut's assertions flag a list that breaks a rule, so they are off while such a window is
  // processed: from the first decoder word of the window before it to its own first word.
  logic assertions_off = 1'b0;

  always @(posedge clk) begin
    logic wanted;

    wanted = windows_draining < 17 && list_breaks[windows_draining];
    if (wanted && !assertions_off) begin
      $assertoff(0, dut);
      $display("dut assertions off for window %0d at %0.1f ns", windows_draining, $realtime);
    end else if (!wanted && assertions_off) begin
      $asserton(0, dut);
      $display("dut assertions on at %0.1f ns", $realtime);
    end
    assertions_off = wanted;
  end

  // watchdog
  int apb_completions = 0;
  int apb_completions_seen = 0;
  int idle_cycles = 0;
  longint cycle_limit = 64'd3000000;
  longint cycles = 0;

  always @(posedge clk) begin
    cycles = cycles + 1;
    idle_cycles = idle_cycles + 1;
    if ((fe_valid && fe_ready) || (rake_fin_valid && rake_fin_ready) || (rake_res_valid && rake_res_ready)
        || (dec_valid && dec_ready))
      idle_cycles = 0;

    // apb traffic alone counts while the sources are off
    if (!fe_enable && !rake_enable && apb_completions != apb_completions_seen)
      idle_cycles = 0;
    apb_completions_seen = apb_completions;
    if (idle_cycles > PROGRESS_TIMEOUT || cycles > cycle_limit) begin
      fail($sformatf("watchdog after %0d cycles: %0d of %0d chips, %0d of %0d list words, %0d of %0d residual chips, %0d of %0d decoder words, %0d of %0d apb lines",
                     cycles, fe_index, fe_count, rake_index, rake_count, res_index, res_count, dec_index, dec_count,
                     traffic_write_index, apb_count));
      finish_run();
    end
  end

  // port transfers while rst_n is low
  int reset_fe_offers = 0;
  int reset_list_offers = 0;
  int reset_transfers = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (fe_valid)
        reset_fe_offers = reset_fe_offers + 1;
      if (rake_fin_valid)
        reset_list_offers = reset_list_offers + 1;
      if ((fe_valid && fe_ready) || (rake_fin_valid && rake_fin_ready))
        reset_transfers = reset_transfers + 1;
    end
  end

  // apb master
  logic apb_active = 1'b0;
  int apb_length = 0;
  realtime apb_answered = 0.0;
  logic [31:0] apb_idle_random = 32'h1b87_3593;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output logic aborted);
    int waits;

    if (!pclk_edge_now())
      @(posedge pclk);
    apb_active = 1'b1;
    apb_psel_drive = 1'b1;
    apb_penable_drive = 1'b0;
    apb_pwrite_drive = write;
    apb_paddr_drive = address;
    apb_pwdata_drive = write ? data : 32'h0;
    @(posedge pclk);
    apb_penable_drive = 1'b1;

    waits = 0;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waits = waits + 1;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("apb %s of 0x%03h not answered in %0d pclk cycles", access_name(write), address, waits));
        aborted = 1'b1;
        break;
      end
    end

    if (!aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      apb_completions = apb_completions + 1;
      apb_answered = $realtime;
    end
    apb_psel_drive = 1'b0;
    apb_penable_drive = 1'b0;
    apb_active = 1'b0;
    apb_length = waits + 2;

    // the other signals are free between accesses
    apb_pwrite_drive = 1'(random_below(apb_idle_random, 2));
    apb_paddr_drive = 12'(random_below(apb_idle_random, 4096));
    apb_pwdata_drive = random_below(apb_idle_random, 32'hffff_ffff);
  endtask

  // the master is reset with the slave, so its outputs leave the access when presetn falls
  always @(negedge presetn) begin
    apb_psel_drive = 1'b0;
    apb_penable_drive = 1'b0;
    apb_pwrite_drive = 1'b0;
    apb_paddr_drive = '0;
    apb_pwdata_drive = '0;
  end

  function automatic string answer_name(input logic error);
    if (error)
      return "PSLVERR";
    return "OKAY";
  endfunction

  function automatic string access_name(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string response_name(input response_t expected);
    case (expected)
      EXPECT_OKAY: return "OKAY";
      EXPECT_ERROR: return "PSLVERR";
      default: return "OKAY or PSLVERR";
    endcase
  endfunction

  // register and user-table shadow
  logic [31:0] register_shadow [64];
  logic [31:0] user_low_shadow [64];
  logic [31:0] user_high_shadow [64];
  logic user_known [64];
  logic [31:0] low_hold = '0;
  logic control_window_known = 1'b1;

  function automatic logic register_listed(input logic [11:0] address);
    return address == ADDRESS_ID || address == ADDRESS_STATUS || address == ADDRESS_CONTROL
           || address == ADDRESS_STAGE1_WEIGHT || address == ADDRESS_TANH_SHIFT
           || address == ADDRESS_OUT_SHIFT || address == ADDRESS_Z_SHIFT
           || (address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 64 && address[1:0] == 0)
           || address == ADDRESS_WINDOWS || address == ADDRESS_TURNAROUND
           || address == ADDRESS_WINDOW_CYCLES || address == ADDRESS_ERRORS;
  endfunction

  function automatic int register_index(input logic [11:0] address);
    return int'(address[7:2]);
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == ADDRESS_CONTROL)
      return 32'h0000_0001;
    if (address == ADDRESS_STAGE1_WEIGHT)
      return 32'h0000_00ff;
    if (address == ADDRESS_TANH_SHIFT || address == ADDRESS_OUT_SHIFT || address == ADDRESS_Z_SHIFT)
      return 32'h0000_000f;
    if (address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 64)
      return 32'h0000_00ff;
    return 32'h0;
  endfunction

  task automatic reset_core_shadow();
    for (int i = 0; i < 64; i++)
      register_shadow[i] = '0;
    register_shadow[register_index(ADDRESS_STAGE1_WEIGHT)] = 32'd128;
    register_shadow[register_index(ADDRESS_TANH_SHIFT)] = 32'd8;
    register_shadow[register_index(ADDRESS_OUT_SHIFT)] = 32'd6;
    register_shadow[register_index(ADDRESS_Z_SHIFT)] = 32'd6;
    for (int i = 0; i < 16; i++)
      register_shadow[register_index(ADDRESS_WEIGHT) + i] = 32'd128;
    control_window_known = 1'b1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input response_t expected,
                           output logic error);
    logic [31:0] read_data;
    logic aborted;

    apb_transfer(1'b1, address, data, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("apb write of 0x%03h aborted", address));
      return;
    end
    if ((expected == EXPECT_OKAY && error) || (expected == EXPECT_ERROR && !error))
      fail($sformatf("apb write of 0x%08h to 0x%03h answered %s, expected %s", data, address,
                     answer_name(error), response_name(expected)));
    if (error)
      return;

    // an accepted write updates the shadow
    if (address >= ADDRESS_USER) begin
      if (address[2]) begin
        user_low_shadow[address[8:3]] = low_hold;
        user_high_shadow[address[8:3]] = data;
        user_known[address[8:3]] = 1'b1;
      end else begin
        low_hold = data;
      end
    end else if (register_mask(address) != 0) begin
      register_shadow[register_index(address)] = data & register_mask(address);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input response_t expected, output logic [31:0] read_data,
                          output logic error);
    logic aborted;

    apb_transfer(1'b0, address, 32'h0, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("apb read of 0x%03h aborted", address));
      return;
    end
    if ((expected == EXPECT_OKAY && error) || (expected == EXPECT_ERROR && !error))
      fail($sformatf("apb read of 0x%03h answered %s, expected %s", address,
                     answer_name(error), response_name(expected)));
  endtask

  // a read of a staged register or CONTROL against the shadow
  task automatic check_register(input logic [11:0] address);
    logic [31:0] read_data;
    logic [31:0] expected;
    logic [31:0] compared;
    logic error;

    apb_read(address, EXPECT_OKAY, read_data, error);
    if (error)
      return;
    expected = register_shadow[register_index(address)];
    compared = 32'hffff_ffff;
    if (address == ADDRESS_CONTROL && !control_window_known)
      compared = 32'hffff_feff;
    if ((read_data & compared) !== (expected & compared))
      fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, read_data, expected));
  endtask

  task automatic check_constant(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    logic error;

    apb_read(address, EXPECT_OKAY, read_data, error);
    if (!error && read_data !== expected)
      fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, read_data, expected));
  endtask

  task automatic read_user(input int entry, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic error;

    apb_read(ADDRESS_USER + 12'(entry * 8), EXPECT_OKAY, low, error);
    apb_read(ADDRESS_USER + 12'(entry * 8 + 4), EXPECT_OKAY, high, error);
    value = {high, low};
  endtask

  task automatic check_user(input int entry);
    logic [63:0] value;

    read_user(entry, value);
    if (user_known[entry] && value !== {user_high_shadow[entry], user_low_shadow[entry]})
      fail($sformatf("user entry %0d read 0x%016h, expected 0x%08h%08h", entry, value,
                     user_high_shadow[entry], user_low_shadow[entry]));
    user_low_shadow[entry] = value[31:0];
    user_high_shadow[entry] = value[63:32];
    user_known[entry] = 1'b1;
  endtask

  function automatic logic [63:0] random_user_entry(inout logic [31:0] state);
    logic [63:0] entry;
    entry = '0;
    entry[23:0] = 24'(random_below(state, 1 << 24));
    entry[25:24] = 2'(random_below(state, 3));
    entry[39:32] = 8'(random_below(state, 64 << entry[25:24]));
    entry[55:40] = 16'(random_below(state, 38400));
    return entry;
  endfunction

  // core readiness as seen from apb
  task automatic wait_core_ready(input realtime released);
    logic [31:0] status;
    logic error;
    logic aborted;

    for (int poll = 0; poll < 100; poll++) begin
      apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, status, error, aborted);
      if (aborted || error) begin
        fail("STATUS read failed");
        return;
      end
      if (status[31:1] != 0)
        fail($sformatf("STATUS reserved bits set: 0x%08h", status));
      if (status[0] && $realtime - released < 4.0 * PCLK_PERIOD)
        fail($sformatf("STATUS shows the core ready %0.1f ns after rst_n rose", $realtime - released));
      if (status[0])
        return;
    end
    fail("STATUS never showed the core ready");
    finish_run();
  endtask

  task automatic load_configuration();
    logic error;

    for (int i = 0; i < traffic_write_first; i++)
      apb_write(apb_lines[i][43:32], apb_lines[i][31:0], EXPECT_OKAY, error);
  endtask

  // A write during traffic waits for the header of its window's list and for every earlier
  // window to finish, because a set that such a window took refuses writes until then.
  task automatic issue_traffic_writes();
    logic [31:0] windows_value;
    logic error;
    int window;

    while (traffic_write_index < apb_count) begin
      window = int'(apb_lines[traffic_write_index][47:44]);
      while (rake_list <= window)
        @(posedge clk);
      do
        apb_read(ADDRESS_WINDOWS, EXPECT_OKAY, windows_value, error);
      while (!error && int'(windows_value[15:0]) < window);
      $display("writes after list %0d at %0.1f ns, %0d windows processed", window, $realtime, windows_value[15:0]);
      while (traffic_write_index < apb_count && int'(apb_lines[traffic_write_index][47:44]) == window) begin
        apb_write(apb_lines[traffic_write_index][43:32], apb_lines[traffic_write_index][31:0], EXPECT_OKAY, error);
        traffic_write_index = traffic_write_index + 1;
      end
    end
  endtask

  // traffic
  task automatic restart_traffic();
    fe_restart_index = 0;
    res_restart_index = 0;
    fe_restart_request = fe_restart_request + 1;
    rake_restart_request = rake_restart_request + 1;
    res_restart_request = res_restart_request + 1;
    dec_restart_request = dec_restart_request + 1;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_traffic_done();
    while (fe_index < fe_count || rake_index < rake_count || res_index < res_count || dec_index < dec_count)
      @(posedge clk);
    repeat (3000) @(posedge clk);
  endtask

  task automatic set_cycle_limit(input int factor);
    cycle_limit = cycles + longint'(window_count + 4) * 25000 * longint'(factor);
  endtask

  // end-of-case checks and figures
  task automatic check_case_end(input logic throughput);
    logic [31:0] errors_value;
    logic [31:0] windows_value;
    logic [31:0] turnaround_value;
    logic [31:0] window_cycles_value;
    logic error;
    longint longest;
    int cycle_bound;

    if (fe_index != fe_count || rake_index != rake_count || res_index != res_count || dec_index != dec_count)
      fail($sformatf("counts: %0d of %0d chips, %0d of %0d list words, %0d of %0d residual chips, %0d of %0d decoder words",
                     fe_index, fe_count, rake_index, rake_count, res_index, res_count, dec_index, dec_count));
    if (completions != expected_last_words)
      fail($sformatf("%0d dec_last words, expected %0d", completions, expected_last_words));

    @(posedge pclk);
    apb_read(ADDRESS_ERRORS, EXPECT_OKAY, errors_value, error);
    $display("ERRORS 0x%08h", errors_value);
    if (!error && errors_value[15:0] !== expected_carry_misses)
      fail($sformatf("ERRORS carry misses %0d, expected %0d", errors_value[15:0], expected_carry_misses));
    if (!error && errors_value[31:16] !== {8'd0, expected_dropped_lists})
      fail($sformatf("ERRORS counts %0d dropped lists and %0d dropped chips, expected %0d and none",
                     errors_value[23:16], errors_value[31:24], expected_dropped_lists));

    apb_read(ADDRESS_WINDOWS, EXPECT_OKAY, windows_value, error);
    if (!error && windows_value !== 32'(window_count[15:0]))
      fail($sformatf("WINDOWS reads 0x%08h, expected %0d windows", windows_value, window_count));

    apb_read(ADDRESS_TURNAROUND, EXPECT_OKAY, turnaround_value, error);
    $display("FIGURE turnaround_cycles %0d", turnaround_value[15:8]);
    if (turnaround_value[31:16] != 0)
      fail($sformatf("TURNAROUND reserved bits set: 0x%08h", turnaround_value));
    if (turnaround_value[15:8] == 0 || turnaround_value[15:8] > 12)
      fail($sformatf("largest stage turnaround %0d cycles, allowed 1 to 12", turnaround_value[15:8]));
    if (turnaround_value[7:0] > turnaround_value[15:8])
      fail($sformatf("last turnaround %0d above the largest %0d", turnaround_value[7:0], turnaround_value[15:8]));

    apb_read(ADDRESS_WINDOW_CYCLES, EXPECT_OKAY, window_cycles_value, error);
    cycle_bound = (16 * last_window_users * (128 / LANES) * 32 + 30) / 31 + 86;
    $display("WINDOW_CYCLES %0d for %0d users, bound %0d", window_cycles_value[15:0], last_window_users, cycle_bound);
    if (window_cycles_value[31:16] != 0 || window_cycles_value[15:0] == 0 || window_cycles_value[15:0] > cycle_bound)
      fail($sformatf("WINDOW_CYCLES reads 0x%08h, expected 1 to %0d", window_cycles_value, cycle_bound));

    if (throughput) begin
      if (completions < 3) begin
        fail($sformatf("%0d window completions, at least 3 are needed for window_cycles", completions));
      end else begin
        longest = 0;
        for (int i = 2; i < completions && i < 64; i++)
          if (completion_cycle[i] - completion_cycle[i - 1] > longest)
            longest = completion_cycle[i] - completion_cycle[i - 1];
        $display("FIGURE window_cycles %0d", longest);
        if (longest > 18432)
          fail($sformatf("window_cycles %0d over the 18432 of a window", longest));
      end
    end
  endtask

  // reset control
  realtime core_released = 0;

  task automatic release_resets();
    @(posedge pclk);
    #7.1;
    presetn = 1'b1;
    @(posedge clk);
    #(clk_period * 0.45);
    rst_n = 1'b1;
    core_released = $realtime;
    reset_core_shadow();
  endtask

  task automatic configure();
    wait_core_ready(core_released);
    load_configuration();
  endtask

  task automatic enable_traffic();
    @(posedge clk);
    fe_enable = 1'b1;
    rake_enable = 1'b1;
  endtask

  // tests
  task automatic test_case(input logic throughput, input logic stress);
    fe_bursty = stress;
    rake_bursty = stress;
    res_stall = stress;
    dec_stall = stress;
    set_cycle_limit(stress ? 4 : 1);
    configure();
    enable_traffic();
    fork
      issue_traffic_writes();
      wait_traffic_done();
    join
    check_case_end(throughput);
  endtask

  task automatic test_core_reset();
    logic [31:0] read_data;
    logic error;
    logic aborted;
    int stop_at;

    set_cycle_limit(4);
    configure();
    enable_traffic();

    // reset in mid-window once window 1 has sent its symbols, with the residual port busy
    stop_at = res_count > 128 ? 64 : 0;
    while (res_index < stop_at || completions < 2 || fe_index < fe_count / 2) begin
      @(posedge clk);
      if (fe_index >= fe_count)
        break;
    end
    $display("core reset after %0d chips, %0d list words, %0d residual chips, %0d decoder words",
             fe_index, rake_index, res_index, dec_index);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    rake_enable = 1'b0;
    restart_traffic();

    // apb side during the core reset
    repeat (4) @(posedge pclk);
    apb_read(ADDRESS_STATUS, EXPECT_OKAY, read_data, error);
    if (read_data !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h during the core reset", read_data));
    check_constant(ADDRESS_ID, ID_VALUE);
    repeat (4) @(posedge pclk);
    #6.3;
    rst_n = 1'b1;
    core_released = $realtime;
    reset_core_shadow();

    // first pclk cycle after the release
    @(posedge pclk);
    apb_transfer(1'b0, ADDRESS_STAGE1_WEIGHT, 32'h0, read_data, error, aborted);
    $display("STAGE1_WEIGHT read in the first pclk cycle after rst_n rose: %s 0x%08h", answer_name(error), read_data);
    if (aborted)
      fail("access in the first pclk cycle after rst_n rose was not answered");
    else if (!error && read_data !== 32'd128)
      fail($sformatf("STAGE1_WEIGHT read 0x%08h right after the core reset, expected PSLVERR or 128", read_data));

    // first access once STATUS shows the core ready
    wait_core_ready(core_released);
    check_register(ADDRESS_STAGE1_WEIGHT);
    load_configuration();
    rake_enable = 1'b1;

    // Reset in the D1 pass of window 1, once the first user's partial sums are held across its
    // fingers, then run the case again from its start.
    while (fe_index < window_line[2])
      @(posedge clk);
    repeat (PASS_RESET_CYCLES) @(posedge clk);
    $display("core reset %0d cycles after the last chip of window 1, at %0.1f ns", PASS_RESET_CYCLES, $realtime);
    #(clk_period * 0.3);
    reset_fe_offers = 0;
    reset_transfers = 0;
    rst_n = 1'b0;
    rake_enable = 1'b0;
    restart_traffic();
    repeat (3) @(posedge pclk);
    #6.3;
    rst_n = 1'b1;
    core_released = $realtime;
    reset_core_shadow();

    // the front end offers a chip in the first cycle after the release
    @(posedge clk);
    if (reset_fe_offers == 0 || reset_transfers != 0 || fe_valid !== 1'b1)
      fail($sformatf("core reset in a pass: %0d front-end cycles offered and %0d transfers in it, fe_valid %b after it",
                     reset_fe_offers, reset_transfers, fe_valid));
    wait_core_ready(core_released);
    load_configuration();
    rake_enable = 1'b1;
    wait_traffic_done();
    check_case_end(1'b0);
  endtask

  // The list source finishes list 2 after the core reset and goes on with list 3, while the
  // front end leaves window 3 and starts window number 4. Both user sets hold the users, because list 4 may be
  // taken before software has written CONTROL again.
  task automatic test_window_pairing();
    logic [31:0] read_data;
    logic error;
    logic aborted;
    int fe_resume;
    int res_resume;
    int dec_resume;
    int apb_reload;
    int headers;
    int list_start [4];
    int pause_at;

    for (int i = 7; i < 12; i++) begin
      if (count_lines[i] === '1 || $isunknown(count_lines[i])) begin
        fail($sformatf("case %s has no restart line %0d in counts.hex", default_case, i + 1));
        finish_run();
      end
    end
    fe_resume = count_lines[7];
    res_resume = count_lines[8];
    dec_resume = count_lines[9];
    expected_dropped_lists = count_lines[10][7:0];
    apb_reload = count_lines[11];

    headers = 0;
    for (int i = 0; i < rake_count && headers < 4; i++) begin
      if (rake_lines[i][64]) begin
        list_start[headers] = i;
        headers = headers + 1;
      end
    end
    if (headers < 4 || fe_lines[fe_resume][64] !== 1'b1 || rake_lines[list_start[3]][3:0] === fe_lines[fe_resume][71:68]) begin
      fail("case does not hold lists 0 to 3 and a new window after the reset");
      finish_run();
    end

    // the list source waits in the middle of list 2, the front end stops at the end of window 3
    pause_at = (list_start[2] + list_start[3]) / 2;
    fe_limit = fe_resume;
    rake_limit = pause_at;
    set_cycle_limit(3);
    configure();
    enable_traffic();

    // reset once window 1 has sent its symbols and written its carries, while window 3 loads
    while (completions < 2 || rake_index < pause_at || fe_index < fe_resume - 448)
      @(posedge clk);
    if (dec_index != dec_resume)
      fail($sformatf("%0d decoder words before the core reset, expected the %0d of windows 0 and 1", dec_index, dec_resume));
    $display("core reset after %0d chips (window 3 from %0d), list word %0d of list 2 (words %0d to %0d), %0d residual chips, %0d decoder words",
             fe_index, fe_resume - 512, rake_index, list_start[2], list_start[3] - 1, res_index, dec_index);
    #(clk_period * 0.3);
    reset_fe_offers = 0;
    reset_list_offers = 0;
    reset_transfers = 0;
    rst_n = 1'b0;
    fe_restart_index = fe_resume;
    res_restart_index = res_resume;
    fe_restart_request = fe_restart_request + 1;
    res_restart_request = res_restart_request + 1;
    fe_limit = FE_LINES;
    rake_limit = RAKE_LINES;

    repeat (4) @(posedge pclk);
    apb_read(ADDRESS_STATUS, EXPECT_OKAY, read_data, error);
    if (read_data !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h during the core reset", read_data));
    repeat (2) @(posedge pclk);
    #6.3;
    rst_n = 1'b1;
    core_released = $realtime;
    reset_core_shadow();

    // both sources offer a word in the first cycle after the release
    @(posedge clk);
    $display("core reset: %0d front-end and %0d list cycles offered, %0d transfers; first cycle after it: fe_valid %b rake_fin_valid %b",
             reset_fe_offers, reset_list_offers, reset_transfers, fe_valid, rake_fin_valid);
    if (reset_fe_offers == 0 || reset_list_offers == 0)
      fail("a source offered nothing while the core was in reset");
    if (reset_transfers != 0)
      fail($sformatf("%0d transfers while rst_n was low", reset_transfers));
    if (fe_valid !== 1'b1 || rake_fin_valid !== 1'b1)
      fail("no front-end chip or list word offered in the first cycle after the core reset");

    @(posedge pclk);
    apb_transfer(1'b0, ADDRESS_STAGE1_WEIGHT, 32'h0, read_data, error, aborted);
    if (aborted)
      fail("access in the first pclk cycle after rst_n rose was not answered");
    else if (!error && read_data !== 32'd128)
      fail($sformatf("STAGE1_WEIGHT read 0x%08h right after the core reset, expected PSLVERR or 128", read_data));

    // software reloads the weights, set 1 and CONTROL
    wait_core_ready(core_released);
    check_register(ADDRESS_STAGE1_WEIGHT);
    for (int i = 0; i < apb_reload; i++)
      apb_write(apb_lines[i][43:32], apb_lines[i][31:0], EXPECT_OKAY, error);
    wait_traffic_done();
    check_case_end(1'b0);
  endtask

  task automatic core_reset_trial(input int phase, input real offset, input logic table_write,
                                  input int entry, input logic [31:0] state_seed);
    logic [31:0] state;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] value;
    logic [31:0] read_data;
    logic error;
    logic aborted;
    logic fell_active;
    logic fell_ready;
    realtime fell_time;
    logic [11:0] address;
    logic [31:0] data;
    string label;
    string moment;

    state = state_seed;
    new_value = random_user_entry(state);
    old_value = {user_high_shadow[entry], user_low_shadow[entry]};
    if (table_write) begin
      apb_write(ADDRESS_USER + 12'(entry * 8), new_value[31:0], EXPECT_OKAY, error);
      address = ADDRESS_USER + 12'(entry * 8 + 4);
      data = new_value[63:32];
    end else begin
      address = ADDRESS_STAGE1_WEIGHT;
      data = 32'(8'(random_below(state, 256)));
    end
    label = $sformatf("write to 0x%03h with rst_n falling %0d cycles and %0.1f ns into it", address, phase, offset);

    fell_active = 1'b0;
    fell_ready = 1'b0;
    fork
      apb_transfer(1'b1, address, data, read_data, error, aborted);
      begin
        repeat (phase) @(posedge pclk);
        #(offset);
        fell_active = apb_active;
        fell_ready = apb_pready;
        fell_time = $realtime;
        rst_n = 1'b0;
        repeat (6) @(posedge pclk);
        #5.3;
        rst_n = 1'b1;
        core_released = $realtime;
      end
    join
    reset_core_shadow();

    if (!fell_active)
      moment = "finished";
    else if (fell_ready)
      moment = "completing";
    else
      moment = "waiting";
    $display("%s: %s, %s when rst_n fell", label, answer_name(error), moment);

    // Waiting accesses fail and finished ones stand. The fall reaches the APB side through its
    // synchroniser, so an answer sampled within four pclk periods of the fall may go either way.
    if (aborted)
      fail({label, ": not answered"});
    else if (fell_time >= apb_answered && error)
      fail({label, ": answered PSLVERR although it finished before rst_n fell"});
    else if (fell_time < apb_answered && apb_answered - fell_time > 4.0 * PCLK_PERIOD && !error)
      fail({label, ": answered OKAY although rst_n fell while it waited"});

    wait_core_ready(core_released);
    if (table_write) begin
      read_user(entry, value);
      if (!error && value !== new_value)
        fail($sformatf("%s: entry reads 0x%016h after OKAY, expected 0x%016h", label, value, new_value));
      if (error && value !== new_value && value !== old_value)
        fail($sformatf("%s: entry reads 0x%016h, expected 0x%016h or 0x%016h", label, value, old_value, new_value));
      user_low_shadow[entry] = value[31:0];
      user_high_shadow[entry] = value[63:32];
    end else begin
      check_register(ADDRESS_STAGE1_WEIGHT);
    end
  endtask

  task automatic test_apb_core_reset();
    logic [31:0] state;
    logic [63:0] value;
    logic [31:0] read_data;
    logic error;
    int length;
    int trial;

    set_cycle_limit(2);
    wait_core_ready(core_released);

    // known contents in the set that CONTROL does not name
    state = 32'h5bd1_e995;
    for (int entry = 32; entry < 64; entry++) begin
      value = random_user_entry(state);
      apb_write(ADDRESS_USER + 12'(entry * 8), value[31:0], EXPECT_OKAY, error);
      apb_write(ADDRESS_USER + 12'(entry * 8 + 4), value[63:32], EXPECT_OKAY, error);
    end
    apb_write(ADDRESS_USER + 12'(40 * 8), user_low_shadow[40], EXPECT_OKAY, error);
    apb_write(ADDRESS_USER + 12'(40 * 8 + 4), user_high_shadow[40], EXPECT_OKAY, error);
    length = apb_length;
    $display("core-side write takes %0d pclk cycles", length);
    check_user(40);

    // accesses that start in the core reset
    @(posedge pclk);
    #4.1;
    rst_n = 1'b0;
    repeat (5) @(posedge pclk);
    apb_read(ADDRESS_STATUS, EXPECT_OKAY, read_data, error);
    if (read_data !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h during the core reset", read_data));
    check_constant(ADDRESS_ID, ID_VALUE);
    apb_write(ADDRESS_USER + 12'(33 * 8), 32'h00aa_5501, EXPECT_EITHER, error);
    apb_write(ADDRESS_USER + 12'(33 * 8 + 4), 32'h0012_0007, EXPECT_ERROR, error);
    apb_write(ADDRESS_STAGE1_WEIGHT, 32'h0000_0040, EXPECT_ERROR, error);
    apb_read(ADDRESS_STAGE1_WEIGHT, EXPECT_ERROR, read_data, error);
    apb_read(ADDRESS_USER + 12'(34 * 8), EXPECT_ERROR, read_data, error);
    @(posedge pclk);
    #5.9;
    rst_n = 1'b1;
    core_released = $realtime;
    reset_core_shadow();
    wait_core_ready(core_released);
    check_user(33);
    check_register(ADDRESS_STAGE1_WEIGHT);

    // rst_n at every phase of a write
    trial = 0;
    for (int phase = 0; phase <= length + 1; phase++) begin
      core_reset_trial(phase, 3.1, 1'b1, 32 + trial % 32, 32'h1000_0001 + 32'(trial) * 32'h9e37_79b9);
      trial = trial + 1;
      core_reset_trial(phase, 12.9, 1'b1, 32 + trial % 32, 32'h1000_0001 + 32'(trial) * 32'h9e37_79b9);
      trial = trial + 1;
      core_reset_trial(phase, 8.3, 1'b0, 0, 32'h2000_0001 + 32'(trial) * 32'h9e37_79b9);
      trial = trial + 1;
    end

    // the core works after all of it
    for (int entry = 32; entry < 64; entry++)
      check_user(entry);
    configure();
    enable_traffic();
    wait_traffic_done();
    check_case_end(1'b0);
  endtask

  logic traffic_done = 1'b0;
  logic background_normal = 1'b0;
  int presetn_events = 0;

  task automatic check_background_read(input logic [11:0] address, input logic [31:0] read_data);
    if (address == ADDRESS_ID && read_data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", read_data));
    if (register_mask(address) != 0 && address != ADDRESS_CONTROL && read_data !== register_shadow[register_index(address)])
      fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, read_data, register_shadow[register_index(address)]));
  endtask

  task automatic apb_background();
    logic [31:0] state;
    logic [11:0] address;
    logic [31:0] read_data;
    logic write;
    logic error;
    logic aborted;
    int choice;
    int first_kind;

    state = 32'h3c6e_f372;
    first_kind = 0;
    @(posedge pclk);
    while (!traffic_done) begin
      choice = random_below(state, 5);
      write = 1'b0;
      case (choice)
        0: address = ADDRESS_ID;
        1: address = ADDRESS_STAGE1_WEIGHT;
        2: address = ADDRESS_WEIGHT + 12'(4 * random_below(state, 16));
        3: address = ADDRESS_Z_SHIFT;
        default: begin
          address = ADDRESS_WEIGHT + 12'(4 * random_below(state, 16));
          write = 1'b1;
        end
      endcase

      // writes repeat the value in the shadow, so the results stay those of the case
      background_normal = 1'b1;
      apb_transfer(write, address, register_shadow[register_index(address)], read_data, error, aborted);
      background_normal = 1'b0;
      if (!aborted) begin
        if (error)
          fail($sformatf("apb %s of 0x%03h answered PSLVERR", access_name(write), address));
        else if (!write)
          check_background_read(address, read_data);
        continue;
      end

      // first pclk cycle after presetn rises
      wait (presetn);
      @(posedge pclk);
      case (first_kind % 3)
        0: address = ADDRESS_ID;
        1: address = ADDRESS_STAGE1_WEIGHT;
        default: address = ADDRESS_TANH_SHIFT;
      endcase
      write = first_kind % 3 == 2;
      apb_transfer(write, address, register_shadow[register_index(address)], read_data, error, aborted);
      $display("%s of 0x%03h in the first pclk cycle after presetn rose: %s 0x%08h", access_name(write), address,
               answer_name(error), read_data);
      if (aborted)
        fail($sformatf("access to 0x%03h in the first pclk cycle after presetn not answered", address));
      else if (error && address == ADDRESS_ID)
        fail("ID read in the first pclk cycle after presetn answered PSLVERR");
      else if (!error && !write)
        check_background_read(address, read_data);
      first_kind = first_kind + 1;
      wait_core_ready(core_released);
      check_register(ADDRESS_TANH_SHIFT);
    end
  endtask

  task automatic presetn_pulses();
    logic [31:0] state;

    state = 32'h7f4a_7c15;
    for (int pulse = 0; pulse < 4; pulse++) begin
      while (fe_index < fe_count * (2 * pulse + 1) / 8)
        @(posedge clk);
      wait (background_normal);
      repeat (random_below(state, 4)) @(posedge pclk);
      #(2.0 + random_below(state, 15));
      presetn = 1'b0;
      repeat (3 + random_below(state, 6)) @(posedge pclk);
      #(1.0 + random_below(state, 17));
      presetn = 1'b1;
      presetn_events = presetn_events + 1;
    end
  endtask

  // clk edges as simulated, since the half period is rounded to the time precision
  realtime clk_rise = 0.0;
  real clk_measured = 0.0;

  always @(posedge clk) begin
    clk_measured = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // waits for a pclk edge after which, ahead ns later, the next clk edge is a given part of a clk period away
  task automatic wait_clock_phase(input real ahead, input real low, input real high);
    real since_edge;
    real until_edge;

    for (int edge_count = 0; edge_count < 200; edge_count++) begin
      @(posedge pclk);
      since_edge = $realtime + ahead - clk_rise;
      since_edge = since_edge - clk_measured * $floor(since_edge / clk_measured);
      until_edge = clk_measured - since_edge;
      if (until_edge / clk_measured >= low && until_edge / clk_measured < high)
        return;
    end
    fail($sformatf("no pclk edge with the next clk edge %0.2f to %0.2f periods away", low, high));
  endtask

  // A staged write cut by presetn once the slave has seen its access phase. The core completes or
  // drops it, so the register must hold either the old or the written value afterwards.
  task automatic presetn_write_trial(input real offset, input real clock_phase, inout logic [31:0] state);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic error;
    logic aborted;
    string label;

    old_value = register_shadow[register_index(ADDRESS_STAGE1_WEIGHT)];
    new_value = 32'(1 + random_below(state, 255));
    if (new_value == old_value)
      new_value = new_value ^ 32'h0000_00a5;
    label = $sformatf("write of 0x%02h to 0x%03h with presetn falling %0.1f ns after PENABLE is sampled (clk phase %0.3f)",
                      new_value, ADDRESS_STAGE1_WEIGHT, offset, clock_phase);

    // the slave first samples penable two pclk edges after the start
    repeat (10) @(posedge pclk);
    wait_clock_phase(2.0 * PCLK_PERIOD, clock_phase, clock_phase + 0.0625);
    fork
      apb_transfer(1'b1, ADDRESS_STAGE1_WEIGHT, new_value, read_data, error, aborted);
      begin
        repeat (2) @(posedge pclk);
        #(offset);
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #(4.3);
        presetn = 1'b1;
      end
    join

    wait_core_ready(core_released);
    apb_read(ADDRESS_STAGE1_WEIGHT, EXPECT_OKAY, read_data, error);
    $display("%s: %s, reads 0x%08h", label, aborted ? "cut" : "answered", read_data);
    if (error)
      return;
    if (read_data !== old_value && read_data !== new_value)
      fail($sformatf("%s: register reads 0x%08h, expected 0x%08h or 0x%08h", label, read_data, old_value, new_value));
    register_shadow[register_index(ADDRESS_STAGE1_WEIGHT)] = read_data;
  endtask

  task automatic test_apb_reset();
    logic [31:0] state;

    set_cycle_limit(2);
    configure();
    enable_traffic();
    fork
      apb_background();
      presetn_pulses();
      begin
        wait_traffic_done();
        traffic_done = 1'b1;
      end
    join
    if (presetn_events != 4)
      fail($sformatf("%0d presetn pulses, expected 4", presetn_events));
    check_register(ADDRESS_STAGE1_WEIGHT);

    // presetn at every phase of a write's access phase against clk
    state = 32'h510e_527f;
    for (int phase = 0; phase < 16; phase++)
      for (int offset = 0; offset < 4; offset++)
        presetn_write_trial(1.5 + 5.0 * offset, real'((5 * phase) % 16) / 16.0, state);
    check_register(ADDRESS_STAGE1_WEIGHT);
    check_case_end(1'b0);
  endtask

  task automatic test_tables();
    logic [31:0] state;
    logic [31:0] read_data;
    logic [63:0] value;
    logic [63:0] entry_before;
    logic [63:0] entry_after;
    logic error;
    logic active_set;
    logic [11:0] unlisted [14];
    logic [11:0] read_only [6];

    set_cycle_limit(2);
    wait_core_ready(core_released);
    state = 32'h1f83_d9ab;

    // reset values
    check_constant(ADDRESS_ID, ID_VALUE);
    check_constant(ADDRESS_STATUS, 32'h1);
    check_register(ADDRESS_CONTROL);
    check_register(ADDRESS_STAGE1_WEIGHT);
    check_register(ADDRESS_TANH_SHIFT);
    check_register(ADDRESS_OUT_SHIFT);
    check_register(ADDRESS_Z_SHIFT);
    for (int i = 0; i < 16; i++)
      check_register(ADDRESS_WEIGHT + 12'(4 * i));
    check_constant(ADDRESS_WINDOWS, 32'h0);
    check_constant(ADDRESS_TURNAROUND, 32'h0);
    check_constant(ADDRESS_WINDOW_CYCLES, 32'h0);
    check_constant(ADDRESS_ERRORS, 32'h0);

    // staged registers, reserved bits read as zero
    apb_write(ADDRESS_STAGE1_WEIGHT, random_below(state, 32'hffff_ffff), EXPECT_OKAY, error);
    apb_write(ADDRESS_TANH_SHIFT, random_below(state, 32'hffff_ffff), EXPECT_OKAY, error);
    apb_write(ADDRESS_OUT_SHIFT, random_below(state, 32'hffff_ffff), EXPECT_OKAY, error);
    apb_write(ADDRESS_Z_SHIFT, random_below(state, 32'hffff_ffff), EXPECT_OKAY, error);
    for (int i = 0; i < 16; i++)
      apb_write(ADDRESS_WEIGHT + 12'(4 * i), random_below(state, 32'hffff_ffff), EXPECT_OKAY, error);
    check_register(ADDRESS_STAGE1_WEIGHT);
    check_register(ADDRESS_TANH_SHIFT);
    check_register(ADDRESS_OUT_SHIFT);
    check_register(ADDRESS_Z_SHIFT);
    for (int i = 0; i < 16; i++)
      check_register(ADDRESS_WEIGHT + 12'(4 * i));

    // set 1 is free while CONTROL names set 0
    for (int entry = 32; entry < 64; entry++) begin
      value = random_user_entry(state);
      apb_write(ADDRESS_USER + 12'(entry * 8), value[31:0], EXPECT_OKAY, error);
      apb_write(ADDRESS_USER + 12'(entry * 8 + 4), value[63:32], EXPECT_OKAY, error);
    end
    for (int entry = 0; entry < 32; entry += 9) begin
      read_user(entry, entry_before);
      value = random_user_entry(state);
      apb_write(ADDRESS_USER + 12'(entry * 8), value[31:0], EXPECT_EITHER, error);
      apb_write(ADDRESS_USER + 12'(entry * 8 + 4), value[63:32], EXPECT_ERROR, error);
      read_user(entry, entry_after);
      if (entry_after !== entry_before)
        fail($sformatf("refused write changed user entry %0d from 0x%016h to 0x%016h", entry, entry_before, entry_after));
    end

    // set 0 is free while CONTROL names set 1
    apb_write(ADDRESS_CONTROL, 32'hffff_ffff, EXPECT_OKAY, error);
    check_register(ADDRESS_CONTROL);
    for (int entry = 0; entry < 32; entry++) begin
      value = random_user_entry(state);
      apb_write(ADDRESS_USER + 12'(entry * 8), value[31:0], EXPECT_OKAY, error);
      apb_write(ADDRESS_USER + 12'(entry * 8 + 4), value[63:32], EXPECT_OKAY, error);
    end
    for (int entry = 32; entry < 64; entry += 5) begin
      value = random_user_entry(state);
      apb_write(ADDRESS_USER + 12'(entry * 8), value[31:0], EXPECT_EITHER, error);
      apb_write(ADDRESS_USER + 12'(entry * 8 + 4), value[63:32], EXPECT_ERROR, error);
    end

    // USER_HI returns the high word that the USER_LO read kept, though the entry was written in between
    for (int entry = 2; entry < 32; entry += 4) begin
      entry_before = {user_high_shadow[entry], user_low_shadow[entry]};
      apb_read(ADDRESS_USER + 12'(entry * 8), EXPECT_OKAY, read_data, error);
      if (!error && read_data !== entry_before[31:0])
        fail($sformatf("USER_LO[%0d] read 0x%08h, expected 0x%08h", entry, read_data, entry_before[31:0]));
      value = random_user_entry(state);
      while (value[63:32] == entry_before[63:32])
        value = random_user_entry(state);
      apb_write(ADDRESS_USER + 12'(entry * 8), value[31:0], EXPECT_OKAY, error);
      apb_write(ADDRESS_USER + 12'(entry * 8 + 4), value[63:32], EXPECT_OKAY, error);
      apb_read(ADDRESS_USER + 12'(entry * 8 + 4), EXPECT_OKAY, read_data, error);
      if (!error && read_data !== entry_before[63:32])
        fail($sformatf("USER_HI[%0d] read 0x%08h after the entry was written, expected 0x%08h kept by the USER_LO read",
                       entry, read_data, entry_before[63:32]));
      check_user(entry);
    end

    // USER_HI takes the low word last written to any USER_LO
    value = random_user_entry(state);
    apb_write(ADDRESS_USER + 12'(3 * 8), value[31:0], EXPECT_OKAY, error);
    apb_write(ADDRESS_USER + 12'(9 * 8 + 4), value[63:32], EXPECT_OKAY, error);
    for (int entry = 0; entry < 64; entry++)
      check_user(entry);

    // read-only registers and unlisted addresses
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_WINDOWS, ADDRESS_TURNAROUND, ADDRESS_WINDOW_CYCLES, ADDRESS_ERRORS};
    foreach (read_only[i])
      apb_write(read_only[i], 32'hffff_ffff, EXPECT_ERROR, error);
    unlisted = '{12'h008, 12'h00c, 12'h024, 12'h028, 12'h03c, 12'h090, 12'h0c0, 12'h0fc, 12'h100, 12'h400,
                 12'h7fc, 12'hc00, 12'hd04, 12'hffc};
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], 32'h5a5a_5a5a, EXPECT_ERROR, error);
      apb_read(unlisted[i], EXPECT_ERROR, read_data, error);
    end
    check_constant(ADDRESS_ID, ID_VALUE);
    check_constant(ADDRESS_STATUS, 32'h1);
    check_constant(ADDRESS_WINDOWS, 32'h0);
    check_constant(ADDRESS_TURNAROUND, 32'h0);
    check_constant(ADDRESS_WINDOW_CYCLES, 32'h0);
    check_constant(ADDRESS_ERRORS, 32'h0);
    check_register(ADDRESS_CONTROL);
    check_register(ADDRESS_STAGE1_WEIGHT);
    check_register(ADDRESS_TANH_SHIFT);
    check_register(ADDRESS_OUT_SHIFT);
    check_register(ADDRESS_Z_SHIFT);
    for (int i = 0; i < 16; i++)
      check_register(ADDRESS_WEIGHT + 12'(4 * i));
    for (int entry = 0; entry < 64; entry++)
      check_user(entry);

    // back to set 0
    apb_write(ADDRESS_CONTROL, 32'h0, EXPECT_OKAY, error);
    check_register(ADDRESS_CONTROL);
    apb_write(ADDRESS_USER + 12'(5 * 8), 32'h0, EXPECT_EITHER, error);
    apb_write(ADDRESS_USER + 12'(5 * 8 + 4), 32'h0, EXPECT_ERROR, error);
    check_user(5);

    // a set stays in use until the window whose list took it is finished
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    #3.3;
    rst_n = 1'b1;
    core_released = $realtime;
    reset_core_shadow();
    configure();
    check_register(ADDRESS_CONTROL);
    active_set = register_shadow[register_index(ADDRESS_CONTROL)][0];
    for (int user = 0; user < 32; user++) begin
      read_user(32 * int'(active_set) + user, value);
      apb_write(ADDRESS_USER + 12'((32 * int'(!active_set) + user) * 8), value[31:0], EXPECT_OKAY, error);
      apb_write(ADDRESS_USER + 12'((32 * int'(!active_set) + user) * 8 + 4), value[63:32], EXPECT_OKAY, error);
    end
    enable_traffic();
    while (rake_index < second_header)
      @(posedge clk);
    @(posedge pclk);
    apb_write(ADDRESS_CONTROL, 32'(!active_set), EXPECT_OKAY, error);
    control_window_known = 1'b0;
    check_register(ADDRESS_CONTROL);
    value = {user_high_shadow[32 * int'(!active_set)], user_low_shadow[32 * int'(!active_set)]};
    apb_write(ADDRESS_USER + 12'(32 * int'(active_set) * 8), value[31:0], EXPECT_EITHER, error);
    apb_write(ADDRESS_USER + 12'(32 * int'(active_set) * 8 + 4), value[63:32], EXPECT_ERROR, error);
    if (expected_last_words < 2) begin
      fail("case has too few windows with decoder words for the set test");
    end else begin
      while (completions < 1)
        @(posedge clk);
      @(posedge pclk);
      apb_write(ADDRESS_USER + 12'(32 * int'(active_set) * 8), value[31:0], EXPECT_OKAY, error);
      apb_write(ADDRESS_USER + 12'(32 * int'(active_set) * 8 + 4), value[63:32], EXPECT_OKAY, error);
    end
    wait_traffic_done();
    check_case_end(1'b0);
  endtask

  // A second case after the test's own, from a core reset, so that a short case needs no run of its own.
  task automatic test_next_case(input string name);
    int none [4] = '{default: 0};

    fe_enable = 1'b0;
    rake_enable = 1'b0;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    restart_traffic();
    $display("then case %s after a core reset", name);
    load_case(name);
    set_stream_phases(none, none);
    repeat (4) @(posedge pclk);
    #6.3;
    rst_n = 1'b1;
    core_released = $realtime;
    reset_core_shadow();
    test_case(1'b0, 1'b0);
  endtask

  // main sequence
  string test_name = "workload";
  string default_case;
  string next_case;

  initial begin
    int seed;

    for (int i = 0; i < 64; i++) begin
      user_known[i] = 1'b0;
      user_low_shadow[i] = '0;
      user_high_shadow[i] = '0;
      completion_cycle[i] = 0;
    end
    reset_core_shadow();

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "backpressure": default_case = "mixsf";
      "core_reset", "apb_core_reset", "apb_reset", "tables": default_case = "small";
      "window_pairing": default_case = "pairing";
      default: default_case = test_name;
    endcase
    void'($value$plusargs("case=%s", default_case));
    if ($value$plusargs("seed=%d", seed)) begin
      fe_random = fe_random ^ 32'(seed);
      rake_random = rake_random ^ 32'(seed);
      res_random = res_random ^ 32'(seed);
      dec_random = dec_random ^ 32'(seed);
    end
    $display("test %s, case %s, clk period %0.4f ns", test_name, default_case, clk_period);
    load_case(default_case);

    // Both resets fall just after time zero, ahead of the first clock edge, so that no
    // register runs from its random start state. They fall a second time once the
    // synchronisers have released, because a register behind a closed clock gate
    // takes its reset only from a falling edge of its synchronised reset.
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    outputs_judged = 1'b1;
    repeat (10) @(posedge pclk);
    release_resets();

    // Stream phases, as chips of the next window before a list or slots of front-end wait after a window.
    // The passes of a window with 11 users take about 45 slots each, those of small about 8, and a list
    // holds at most about 300 chips where the next window must not wait for it.
    case (test_name)
      "edges": set_stream_phases('{0, 150, 390, 0}, '{0, 0, 0, 0});
      "edges2": set_stream_phases('{280, 0, 60, 0}, '{0, 100, 0, 0});
      "small": set_stream_phases('{300, 430, 0, 0}, '{0, 0, 0, 0});
      default: ;
    endcase

    case (test_name)
      "workload": test_case(1'b1, 1'b0);
      "backpressure": test_case(1'b0, 1'b1);
      "core_reset": test_core_reset();
      "window_pairing": test_window_pairing();
      "apb_core_reset": test_apb_core_reset();
      "apb_reset": test_apb_reset();
      "tables": test_tables();
      "edges", "edges2", "lowsf", "mixsf", "small": test_case(1'b0, 1'b0);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (traffic_write_index < apb_count)
      fail($sformatf("test %s left %0d writes of apb.hex unissued", test_name, apb_count - traffic_write_index));
    if ($value$plusargs("then=%s", next_case)) begin
      test_next_case(next_case);
      if (traffic_write_index < apb_count)
        fail($sformatf("case %s left %0d writes of apb.hex unissued", next_case, apb_count - traffic_write_index));
    end
    finish_run();
  end

endmodule
