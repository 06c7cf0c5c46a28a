// Shared constants of the engine: sizes, entry kinds and register addresses.
package coastline_npu_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int ENTRIES = 8;

  // ENTRY KINDS
  localparam logic [2:0] KIND_CONV = 3'd0;
  localparam logic [2:0] KIND_GATE_R = 3'd1;
  localparam logic [2:0] KIND_GATE_Z = 3'd2;
  localparam logic [2:0] KIND_CAND_U = 3'd3;
  localparam logic [2:0] KIND_CAND_W = 3'd4;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FRAME_STEPS = 12'h003;
  localparam logic [11:0] ADDR_LAYER_COUNT = 12'h004;
  localparam logic [11:0] ADDR_STEP_COUNT = 12'h005;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h006;
  localparam logic [11:0] ADDR_TABLE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h434E5031;

  // TABLE WORD FIELDS
  localparam int FIELD_KIND = 0;
  localparam int FIELD_RELU = 3;
  localparam int FIELD_TO_RESULTS = 4;
  localparam int FIELD_TO_RING = 5;
  localparam int FIELD_WEIGHT_HALF = 6;
  localparam int FIELD_KEEP_WEIGHTS = 7;
  localparam int FIELD_HIDDEN_INPUT = 8;
  localparam int FIELD_TAPS_M1 = 9;
  localparam int FIELD_RING_GROUPS = 12;
  localparam int FIELD_OUT_CHANNELS_M1 = 16;
  localparam int FIELD_DEST = 24;

endpackage
