// Register map and result-stream constants for the top-level testbench
package tni_tb_pkg;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CONFIG = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW_TILES = 12'h010;
  localparam logic [11:0] ADDR_DELTA = 12'h014;
  localparam logic [11:0] ADDR_SEQ = 12'h018;
  localparam logic [11:0] ADDR_PILOTS = 12'h01C;
  localparam logic [11:0] ADDR_CELL0 = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h544E_4901;

  // CTRL and STATUS bits
  localparam logic [31:0] CTRL_COMMIT = 32'h1;
  localparam logic [31:0] CTRL_SOFT_RESET = 32'h2;
  localparam int STATUS_FRAMING = 0;
  localparam int STATUS_ABORTED = 1;
  localparam int STATUS_QUEUE_FULL = 8;
  localparam int STATUS_RESETTING = 9;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // result stream
  localparam int HEADER_BEATS = 10;
  localparam logic [15:0] PACKET_MAGIC = 16'h544E;
  localparam logic [63:0] ABORT_BEAT = '1;

  localparam int TILE_BEATS = 32;
  localparam int RATE_GOAL = 1056;

  // bits that hold a value in each read-write register
  function automatic logic [31:0] register_mask(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_WINDOW_TILES) return 32'h0000_01FF;
    if (word == ADDR_DELTA) return 32'h0000_7FFF;
    if (word == ADDR_SEQ) return 32'h070F_1F13;
    if (word == ADDR_PILOTS) return 32'h00FF_01FF;
    if (word >= ADDR_CELL0 && word <= ADDR_CELL0 + 12'h03C) return 32'h0000_03FF;
    return 32'h0;
  endfunction

  function automatic bit is_read_write(input logic [11:0] address);
    return register_mask(address) != 0;
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return word <= 10'd7 || (word >= 10'd16 && word <= 10'd31);
  endfunction

  // index into the bench's copy of the read-write registers
  function automatic int register_index(input logic [11:0] address);
    return int'(address[11:2]);
  endfunction

  function automatic logic [31:0] apply_strobes(input logic [31:0] old_value, input logic [31:0] data,
                                                input logic [3:0] strobes);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobes[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value;
  endfunction

  function automatic int window_tiles_value(input logic [31:0] written);
    int tiles;
    tiles = int'(written[8:0]);
    if (tiles == 0 || tiles > 256) begin
      tiles = 256;
    end
    return tiles;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

endpackage
