package tcon_pkg;

  // frame geometry
  localparam int FRAME_WIDTH = 320;
  localparam int FRAME_HEIGHT = 240;
  localparam int BANDS = 10;
  localparam int BAND_LINES = 24;
  localparam int WORDS_PER_LINE = 80;
  localparam int ADDR_WIDTH = 11;
  localparam int WORD_WIDTH = 64;

  // link control symbols
  localparam logic [7:0] K_SR = 8'h1C;
  localparam logic [7:0] K_FILL = 8'hF7;
  localparam logic [7:0] K_SS = 8'h5C;
  localparam logic [7:0] K_LS = 8'hFB;
  localparam logic [7:0] K_LE = 8'hFD;
  localparam logic [7:0] K_EU = 8'hFE;

  localparam logic [3:0] PACKET_RECT = 4'd1;
  localparam logic [3:0] PACKET_LEAD = 4'd2;

  // update FIFO entries
  typedef enum logic [1:0] {
    ENTRY_WORD = 2'd0,
    ENTRY_START = 2'd1,
    ENTRY_END = 2'd2,
    ENTRY_STATUS = 2'd3
  } entry_kind_e;

  localparam int PAYLOAD_WIDTH = 83;
  localparam int ENTRY_WIDTH = PAYLOAD_WIDTH + 2;

  typedef struct packed {
    logic [3:0] band;
    logic [10:0] addr;
    logic [3:0] pixel_mask;
    logic [63:0] data;
  } word_payload_t;

  // rectangle after clipping; empty when width or height is 0
  typedef struct packed {
    logic [46:0] unused;
    logic early;
    logic full_frame;
    logic [8:0] x;
    logic [7:0] y;
    logic [8:0] width;
    logic [7:0] height;
  } start_payload_t;

  // link error counts since the previous END or STATUS entry, saturating
  typedef struct packed {
    logic [3:0] ecc_corrected;
    logic [3:0] header_errors;
    logic [3:0] framing_errors;
    logic [15:0] lost_words;
  } link_counts_t;

  // unstarted marks the end of an update whose START entry was dropped
  typedef struct packed {
    logic [4:0] unused;
    logic unstarted;
    logic clipped;
    link_counts_t counts;
    logic [15:0] crc_r;
    logic [15:0] crc_g;
    logic [15:0] crc_b;
  } end_payload_t;

  // aborted marks the end of an update that did not complete
  typedef struct packed {
    logic [53:0] unused;
    logic aborted;
    link_counts_t counts;
  } status_payload_t;

  typedef struct packed {
    entry_kind_e kind;
    logic [PAYLOAD_WIDTH-1:0] payload;
  } fifo_entry_t;

  // ring register addresses
  localparam logic [7:0] REG_CHIP_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h02;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h03;
  localparam logic [7:0] REG_H_ACTIVE = 8'h04;
  localparam logic [7:0] REG_H_BLANK = 8'h05;
  localparam logic [7:0] REG_H_SYNC_START = 8'h06;
  localparam logic [7:0] REG_H_SYNC_WIDTH = 8'h07;
  localparam logic [7:0] REG_V_ACTIVE = 8'h08;
  localparam logic [7:0] REG_V_BLANK_MIN = 8'h09;
  localparam logic [7:0] REG_V_SYNC_START = 8'h0A;
  localparam logic [7:0] REG_V_SYNC_WIDTH = 8'h0B;
  localparam logic [7:0] REG_LONGEST_INTERVAL = 8'h0C;
  localparam logic [7:0] REG_ET_MARGIN = 8'h0D;
  localparam logic [7:0] REG_LINK_CTRL = 8'h0E;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_CRC_R = 8'h11;
  localparam logic [7:0] REG_CRC_G = 8'h12;
  localparam logic [7:0] REG_CRC_B = 8'h13;
  localparam logic [7:0] REG_UPDATE_COUNT = 8'h14;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h15;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h16;
  localparam logic [7:0] REG_HEADER_ERRORS = 8'h17;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h18;
  localparam logic [7:0] REG_LOST_WORDS = 8'h19;
  localparam logic [7:0] REG_CLIPPED = 8'h1A;
  localparam logic [7:0] REG_BIST_CTRL = 8'h20;
  localparam logic [7:0] REG_BIST_STATUS = 8'h21;
  localparam logic [7:0] REG_BIST_FAIL = 8'h22;

  localparam logic [15:0] CHIP_ID = 16'h7C01;
  localparam logic [1:0] RING_DEVICE = 2'b01;

  // interrupt bits
  localparam int IRQ_UPDATE_DONE = 0;
  localparam int IRQ_FRAME_START = 1;
  localparam int IRQ_LINK_ERROR = 2;
  localparam int IRQ_BIST_DONE = 3;
  localparam int IRQ_FRAME_VALID = 4;
  localparam int IRQ_BITS = 5;

  // configuration as seen by the core clock domain
  typedef struct packed {
    logic [8:0] h_active;
    logic [9:0] h_blank;
    logic [9:0] h_sync_start;
    logic [9:0] h_sync_width;
    logic [7:0] v_active;
    logic [9:0] v_blank_min;
    logic [9:0] v_sync_start;
    logic [9:0] v_sync_width;
    logic [9:0] longest_interval;
    logic [7:0] et_margin;
  } timing_config_t;

  // positional, because Icarus reads no named members in a parameter
  localparam timing_config_t TIMING_DEFAULT = {
    9'd320,
    10'd80,
    10'd8,
    10'd32,
    8'd240,
    10'd25,
    10'd2,
    10'd4,
    10'd885,
    8'd8
  };

  // core status as copied to the ring
  typedef struct packed {
    logic frame_valid;
    logic bist_busy;
    logic active;
    logic pending;
    logic bist_done;
    logic [9:0] bist_fail;
    logic [15:0] crc_r;
    logic [15:0] crc_g;
    logic [15:0] crc_b;
    logic [15:0] update_count;
    logic [15:0] frame_count;
    logic [15:0] ecc_corrected;
    logic [15:0] header_errors;
    logic [15:0] framing_errors;
    logic [15:0] lost_words;
    logic [15:0] clipped;
  } core_status_t;

endpackage
