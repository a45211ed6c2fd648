// ----------------------------------------------------------------------
// bex_pkg.sv                Record formats and sizes
// ----------------------------------------------------------------------

`ifndef BEX_ECO_LEVEL
`define BEX_ECO_LEVEL 6
`endif

package bex_pkg;

  // ==================================================================
  // Release
  // ==================================================================
  // Level 1 is the base of release 1.1, level 2 adds STATUS bit 9 and is
  // made on that base in metal alone, level 3 is the base of release 1.3
  // (the function of level 2 with gated memory and register clocks), level
  // 4 the base of release 1.4 (the 1.50 GHz grade), level 5 the base of
  // release 1.5, and level 6 counts the core reset pin into STATUS[8] and
  // is made on that base in metal alone. The revision reads in the ID
  // register and the IDCODE, each bit from a metal-programmable cell.
  localparam int         ECO_LEVEL = `BEX_ECO_LEVEL;
  localparam logic [7:0] REVISION  = 8'(ECO_LEVEL);

  // ==================================================================
  // Sizes
  // ==================================================================
  localparam int HEAPS        = 2;     // heaps per lane, 1 or 2
  localparam int LANES        = 4;
  localparam int COORD_W      = 20;
  localparam int TRAP_W       = 128;
  localparam int KEY_W        = 32;
  localparam int WORD_W       = 256;
  localparam int REF_W        = 140;
  localparam int XLINK_W      = 133;
  localparam int COUNT_W      = 16;
  localparam int BIST_CMD_W   = 12;
  localparam int LANE_MACROS  = 17;
  localparam int LANE_CHAINS  = 15;
  localparam int TOP_CHAINS   = 60;
  localparam int HEAP_SLOTS   = 511;

  // ==================================================================
  // Trapezoid record
  // ==================================================================
  localparam int TAG_MSB = 127;
  localparam int TAG_LSB = 120;
  localparam int YB_MSB  = 119;
  localparam int YB_LSB  = 100;
  localparam int YT_MSB  = 99;
  localparam int YT_LSB  = 80;
  localparam int XBL_MSB = 79;
  localparam int XBL_LSB = 60;
  localparam int XBR_MSB = 59;
  localparam int XBR_LSB = 40;
  localparam int XTL_MSB = 39;
  localparam int XTL_LSB = 20;
  localparam int XTR_MSB = 19;
  localparam int XTR_LSB = 0;

  typedef logic [COORD_W-1:0] coord_t;

  typedef struct packed {
    logic [7:0] tag;
    coord_t     y_bottom;
    coord_t     y_top;
    coord_t     x_bottom_left;
    coord_t     x_bottom_right;
    coord_t     x_top_left;
    coord_t     x_top_right;
  } trap_t;

  // Empty band record: y_bottom all ones, every other field zero
  localparam logic [TRAP_W-1:0] EMPTY_BAND_RECORD = {8'h00, 20'hFFFFF, 100'd0};

  // Heap key: bottom y above the upper 12 bits of bottom-left x
  function automatic logic [KEY_W-1:0] trap_key(input logic [TRAP_W-1:0] record);
    trap_key = {record[YB_MSB:YB_LSB], record[XBL_MSB:XBL_MSB-11]};
  endfunction

  // ==================================================================
  // Input word and reference link opcodes
  // ==================================================================
  localparam logic [3:0] OP_NOP         = 4'h0;
  localparam logic [3:0] OP_DEF_LOAD    = 4'h1;
  localparam logic [3:0] OP_ARRAY_REF   = 4'h2;
  localparam logic [3:0] OP_BAND_END    = 4'h3;
  localparam logic [3:0] OP_SWATH_START = 4'h4;

  // Input word: opcode in [255:252], payload in [135:0]
  // Reference link: opcode in [139:136], payload in [135:0]

  // Definition load payload
  //   [127:0]   trapezoid, coordinates relative to the cell origin
  //   [135:128] cache address

  // Array reference payload
  typedef struct packed {
    logic [11:0] reserved;
    coord_t      row_pitch;       // [123:104]
    coord_t      column_pitch;    // [103:84]
    logic [11:0] rows;            // [83:72]
    logic [11:0] columns;         // [71:60]
    coord_t      origin_y;        // [59:40]
    coord_t      origin_x;        // [39:20]
    logic [2:0]  orientation;     // [19:17]
    logic [8:0]  cell_count;      // [16:8]
    logic [7:0]  cell_start;      // [7:0]
  } array_ref_t;

  // Swath start payload on the reference link
  //   [19:0] edge 1, [39:20] edge 2, [59:40] edge 3

  // Orientations, applied about the cell origin before translation
  localparam logic [2:0] ORIENT_R0   = 3'd0;  // ( x,  y)
  localparam logic [2:0] ORIENT_R90  = 3'd1;  // (-y,  x)
  localparam logic [2:0] ORIENT_R180 = 3'd2;  // (-x, -y)
  localparam logic [2:0] ORIENT_R270 = 3'd3;  // ( y, -x)
  localparam logic [2:0] ORIENT_MX   = 3'd4;  // ( x, -y)
  localparam logic [2:0] ORIENT_MX90 = 3'd5;  // ( y,  x)
  localparam logic [2:0] ORIENT_MY   = 3'd6;  // (-x,  y)
  localparam logic [2:0] ORIENT_MY90 = 3'd7;  // (-y, -x)

  // ==================================================================
  // Lane links
  // ==================================================================
  // xout: [132:131] destination strip, [130] marker, [129:128] band, [127:0] trapezoid
  // xin:  [132:131] source lane,       [130] marker, [129:128] band, [127:0] trapezoid
  localparam int XL_ID_MSB   = 132;
  localparam int XL_ID_LSB   = 131;
  localparam int XL_MARKER   = 130;
  localparam int XL_BAND_MSB = 129;
  localparam int XL_BAND_LSB = 128;

  // ==================================================================
  // Memory BIST command
  // ==================================================================
  // [7:0] address, [8] data background, [9] read and compare, [10] write, [11] end of run
  localparam int BC_ADDR_MSB = 7;
  localparam int BC_DATA     = 8;
  localparam int BC_READ     = 9;
  localparam int BC_WRITE    = 10;
  localparam int BC_END      = 11;

endpackage
