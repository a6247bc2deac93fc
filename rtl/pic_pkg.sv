package pic_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int SEGMENT_CHIPS = 128;
  localparam int WINDOW_CHIPS = 512;
  localparam int ENGINES = 4;
  localparam int MAX_USERS = 8 * LANES;
  localparam int FINGERS_PER_USER = 4;
  localparam int LOCAL_SYMBOLS = 5;
  localparam int FRAME_CHIPS = 38400;
  localparam int WINDOWS_PER_FRAME = 75;
  localparam int SLOT_PERIOD = 32;
  localparam int GROUPS_PER_FINGER = SEGMENT_CHIPS / LANES;
  localparam int CARRY_ENTRIES = 3;

  // passes
  localparam logic [1:0] PASS_R1 = 2'd0;
  localparam logic [1:0] PASS_D1 = 2'd1;
  localparam logic [1:0] PASS_R2 = 2'd2;
  localparam logic [1:0] PASS_D2 = 2'd3;

  // command beats, cmd_data[63:60]
  localparam logic [3:0] CMD_WINDOW = 4'd1;
  localparam logic [3:0] CMD_USER = 4'd2;
  localparam logic [3:0] CMD_SYMBOL = 4'd3;
  localparam logic [3:0] CMD_FINGER0 = 4'd4;
  localparam logic [3:0] CMD_FINGER1 = 4'd5;
  localparam logic [3:0] CMD_FINGER2 = 4'd6;

  // partial-sum kinds, prt_data[63:62]
  localparam logic [1:0] PRT_PSUM = 2'd1;
  localparam logic [1:0] PRT_ENERGY = 2'd2;

  // spreading factor codes
  localparam logic [1:0] SF_64 = 2'd0;
  localparam logic [1:0] SF_128 = 2'd1;
  localparam logic [1:0] SF_256 = 2'd2;

  // frame symbol number of an end-cut symbol in the store
  localparam logic [10:0] SYMBOL_HELD = 11'd2047;

endpackage
