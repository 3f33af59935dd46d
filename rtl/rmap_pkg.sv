// Register map of the register ring
package rmap_pkg;

  // control station
  localparam logic [7:0] ADDRESS_CONTROL      = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h01;

  // input station
  localparam logic [7:0] ADDRESS_ETA_BASE     = 8'h02;
  localparam logic [7:0] ADDRESS_CURV_MAX     = 8'h03;
  localparam logic [7:0] ADDRESS_TYPE_MASK_LO = 8'h04;
  localparam logic [7:0] ADDRESS_TYPE_MASK_HI = 8'h05;

  // table loader
  localparam logic [7:0] ADDRESS_TABLE_ADDR   = 8'h06;
  localparam logic [7:0] ADDRESS_TABLE_DATA   = 8'h07;

  // lane stations
  localparam logic [7:0] ADDRESS_BEAM_HALF    = 8'h10;
  localparam logic [7:0] ADDRESS_BIN_WIDTH_LO = 8'h11;
  localparam logic [7:0] ADDRESS_BIN_WIDTH_HI = 8'h12;
  localparam logic [7:0] ADDRESS_PHI_TOL_LO   = 8'h14;
  localparam logic [7:0] ADDRESS_PHI_TOL_HI   = 8'h15;
  localparam logic [7:0] ADDRESS_RING_BOUND   = 8'h20;

  // CONTROL fields
  localparam int CONTROL_RUN       = 0;
  localparam int CONTROL_LANE_MASK = 8;

  // STATUS fields
  localparam int STATUS_FRAMING = 0;
  localparam int STATUS_REFUSED = 1;

  // TABLE_ADDR fields
  localparam int TABLE_ADDR_WORD      = 0;
  localparam int TABLE_ADDR_TABLE     = 8;
  localparam int TABLE_ADDR_LANE_MASK = 16;

  // frame
  localparam int FORWARD_DELAY   = 16;
  localparam int FRAME_SPACING   = 32;
  localparam int OUTCOME_DONE    = 0;
  localparam int OUTCOME_REFUSED = 1;
  localparam int OUTCOME_LATE    = 2;

  // pipeline
  localparam int DRAIN_CYCLES = 10;

endpackage
