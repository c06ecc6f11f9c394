// Slot descriptor shared by the engine's sequencer and datapath.
package tni_engine_pkg;

  localparam logic [2:0] KIND_SCALE = 3'd0;
  localparam logic [2:0] KIND_DOT = 3'd1;
  localparam logic [2:0] KIND_DIAG = 3'd2;
  localparam logic [2:0] KIND_PEAK = 3'd3;
  localparam logic [2:0] KIND_ENERGY = 3'd4;

  localparam logic [2:0] SRC_A_FACTOR = 3'd0;
  localparam logic [2:0] SRC_A_MATRIX = 3'd1;
  localparam logic [2:0] SRC_A_GRAM = 3'd2;
  localparam logic [2:0] SRC_A_CN = 3'd3;
  localparam logic [2:0] SRC_A_VW = 3'd4;
  localparam logic [2:0] SRC_A_VB = 3'd5;
  localparam logic [2:0] SRC_A_ZERO = 3'd6;

  localparam logic [2:0] SRC_B_PIVOT = 3'd0;
  localparam logic [2:0] SRC_B_RECIP = 3'd1;
  localparam logic [2:0] SRC_B_FACTOR_RECIP = 3'd2;
  localparam logic [2:0] SRC_B_FACTOR = 3'd3;
  localparam logic [2:0] SRC_B_MATRIX = 3'd4;
  localparam logic [2:0] SRC_B_ZERO = 3'd5;

  localparam logic [1:0] DEST_NONE = 2'd0;
  localparam logic [1:0] DEST_VW = 2'd1;
  localparam logic [1:0] DEST_VB = 2'd2;

  localparam logic [1:0] FETCH_NONE = 2'd0;
  localparam logic [1:0] FETCH_WINIT = 2'd1;
  localparam logic [1:0] FETCH_BINIT = 2'd2;
  localparam logic [1:0] FETCH_HEADER = 2'd3;

  // stream 0 is the factorisation with the appended row, stream 1 the back
  // substitution and energies of the tile before it
  typedef struct packed {
    logic valid;
    logic stream;
    logic [2:0] kind;
    logic first;
    logic last;
    logic header;
    logic recip_load;
    logic [2:0] src_a;
    logic [2:0] src_b;
    logic lane_a;
    logic lane_b;
    logic mask_b;
    logic [1:0] gram_lane;
    logic [3:0] index;
    logic wrun;
    logic write;
    logic write_matrix;
    logic [6:0] write_addr;
    logic write_lane;
    logic recip_write;
    logic [1:0] dest;
    logic [1:0] fetch;
    logic fetch_lane;
  } slot_t;

  // what a slot still needs once its operands are registered
  typedef struct packed {
    logic valid;
    logic stream;
    logic [2:0] kind;
    logic first;
    logic last;
    logic wrun;
    logic [2:0] index;
    logic write;
    logic write_matrix;
    logic [6:0] write_addr;
    logic write_lane;
    logic recip_write;
    logic [1:0] dest;
  } stage_t;

endpackage
