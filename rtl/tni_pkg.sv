package tni_pkg;

  localparam int CELLS = 16;
  localparam int PAIRS = 136;
  localparam int RANKED = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int BUFFER_TILES = 16;
  localparam int PILOT_SLOTS = 32;
  localparam int RECORD_WORDS = 43;
  localparam int HEADER_BEATS = 10;

  // committed window settings, already brought into range by the register file
  typedef struct packed {
    logic [CELLS-1:0][9:0] cell_id;
    logic [14:0] delta;
    logic [8:0] window_tiles;
    logic [1:0] kind;
    logic ncp;
    logic [4:0] ns;
    logic [3:0] symbol;
    logic [2:0] issb;
    logic [8:0] pilot_count;
    logic [7:0] pilot_start;
  } window_settings_t;

  localparam logic [1:0] KIND_LTE_CRS = 2'd0;
  localparam logic [1:0] KIND_NR_SSS = 2'd1;
  localparam logic [1:0] KIND_NR_DMRS = 2'd2;

  typedef struct packed {
    logic [1:0] entry;
    logic [7:0] index;
    logic first;
    logic last;
  } tile_desc_t;

  typedef struct packed {
    logic [CELLS-1:0][15:0] energy;
    logic [5:0] xe;
    logic [15:0] mt;
    logic [5:0] xt;
    logic [7:0] index;
    logic first;
    logic last;
  } tile_result_t;

  typedef struct packed {
    logic set;
    logic [8:0] tiles;
    logic [CELLS-1:0][47:0] sums;
  } window_close_t;

  typedef struct packed {
    logic set;
    logic [8:0] tiles;
    logic [RANKED-1:0][3:0] cell_index;
    logic [RANKED-1:0][47:0] sum;
  } window_report_t;

endpackage
