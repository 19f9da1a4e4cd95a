package eq_pkg;

  // band sizing
  localparam int NUM_TAPS_DEFAULT = 7;

  // number formats
  localparam int SAMPLE_W = 8;
  localparam int TAP_W = 16;
  localparam int Y_W = 10;
  localparam int COEF_W = 10;
  localparam int ERR_W = 12;
  localparam int PHASE_W = 16;

  // adaptation constants
  localparam int SHIFT_BLIND = 9;
  localparam int DD_GAIN = 9;
  localparam int SHIFT_UPDATE = 7;
  localparam int STEP_T0 = 1536;
  localparam int STEP_T1 = 768;
  localparam int STEP_T2 = 384;
  localparam int SMOOTH_RESTART = 4095;
  localparam int LEVEL_MEAN_SHIFT = 8;
  localparam int LEVEL_MEAN_RESTART = 32768;

  // carrier loop
  localparam int LOOP_KP = 4;
  localparam int LOOP_KI = 10;
  localparam int INTEG_W = 20;
  localparam int PULL_IN_T_QAM64 = 192;
  localparam int PULL_IN_T_QAM16 = 384;
  localparam int RADIUS_SHIFT = 6;
  localparam int RADIUS_QAM64 = 10752;
  localparam int RADIUS_QAM16 = 10240;

  // trial cost moduli, 16 times the level moment ratio
  localparam int COST_RF_QAM64 = 592;
  localparam int COST_RF_QAM16 = 525;

  // acquisition
  localparam int BLOCK_SYMBOLS = 1024;
  localparam int CAPTURE_TIMEOUT = 4096;
  localparam int DRAIN_CYCLES = 16;
  localparam int WINDOW_SYMBOLS = 1024;
  localparam int LOI_WINDOW_CYCLES = 1024;
  localparam int LOI_MIN_SYMBOLS = 512;

  // acquisition commands (acq_cmd)
  localparam logic [2:0] ACQ_DD_OFF = 3'd0;
  localparam logic [2:0] ACQ_CAPTURE = 3'd1;
  localparam logic [2:0] ACQ_REPLAY0 = 3'd2;
  localparam logic [2:0] ACQ_REPLAY1 = 3'd3;
  localparam logic [2:0] ACQ_REPLAY2 = 3'd4;
  localparam logic [2:0] ACQ_LOAD_BEST = 3'd5;
  localparam logic [2:0] ACQ_RESUME = 3'd6;
  localparam logic [2:0] ACQ_DD_ON = 3'd7;

  // status message kinds (sts_kind)
  localparam logic [2:0] STS_READ = 3'd0;
  localparam logic [2:0] STS_DONE = 3'd1;
  localparam logic [2:0] STS_WINDOW = 3'd2;
  localparam logic [2:0] STS_WINDOW_LIVE = 3'd3;
  localparam logic [2:0] STS_LOSS = 3'd4;

  // band register map
  localparam logic [7:0] BREG_MODE = 8'h00;
  localparam logic [7:0] BREG_STATUS = 8'h01;
  localparam logic [7:0] BREG_COST0 = 8'h02;
  localparam logic [7:0] BREG_COST1 = 8'h03;
  localparam logic [7:0] BREG_COST2 = 8'h04;
  localparam logic [7:0] BREG_WINDOW = 8'h05;
  localparam logic [7:0] BREG_START = 8'h10;
  localparam logic [7:0] BREG_TAP = 8'h30;

  // band STATUS step field
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_CAPTURE = 3'd1;
  localparam logic [2:0] STEP_TRIAL = 3'd2;
  localparam logic [2:0] STEP_LOAD = 3'd3;
  localparam logic [2:0] STEP_LIVE = 3'd4;

  // top register map
  localparam logic [7:0] TREG_ID = 8'h00;
  localparam logic [7:0] TREG_ACQ_START = 8'h01;
  localparam logic [7:0] TREG_ACQ_STATUS = 8'h02;
  localparam logic [7:0] TREG_LOCK_STATUS = 8'h03;
  localparam logic [7:0] TREG_LOCK_THRESH = 8'h04;
  localparam logic [7:0] TREG_UNLOCK_THRESH = 8'h05;
  localparam logic [7:0] TREG_BIST_CTRL = 8'h06;
  localparam logic [7:0] TREG_BIST_FAIL = 8'h07;
  localparam logic [7:0] TREG_MSE = 8'h10;

  localparam logic [31:0] CHIP_ID = 32'h7AB1E006;
  localparam logic [31:0] LOCK_THRESH_RESET = 32'h0000_2000;
  localparam logic [31:0] UNLOCK_THRESH_RESET = 32'h0000_4000;

  // TAP
  localparam logic [31:0] JTAG_IDCODE = 32'h07AB10AF;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // top reset drain and BIST
  localparam int CORE_DRAIN_CYCLES = 24;
  localparam int BIST_RETURN_CYCLES = 40;
  localparam int NUM_BANDS = 6;

endpackage
