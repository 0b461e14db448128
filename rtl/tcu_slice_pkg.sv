// Sizes, formats and register map shared by the capture slice.
package tcu_slice_pkg;

  // SIZING
  localparam int SUMMARY_BITS = 24;       // accepted 16 to 24
  localparam int SOURCES      = 4;
  localparam int BANKS        = 4;
  localparam int QUEUES       = 4;
  localparam int BANK_DEPTH   = 256;

  // RECORD AND MESSAGE WIDTHS
  localparam int ID_BITS          = 24;
  localparam int SECONDARY_BITS   = 64;
  localparam int RECORD_BITS      = ID_BITS + SECONDARY_BITS;
  localparam int DETAIL_BITS      = 128;
  localparam int SUMMARY_MSG_BITS = 64;
  localparam int SELECT_BITS      = 6;
  localparam int TIMESTAMP_BITS   = 32;
  localparam int DELTA_BITS       = 16;
  localparam int SUMMARY_PAYLOAD_BITS = ID_BITS + SUMMARY_BITS;

  // DETAILED MESSAGE FIELDS
  localparam int DETAIL_STAMP_LSB  = 88;
  localparam int DETAIL_SOURCE_LSB = 120;
  localparam int DETAIL_DROP_BIT   = 122;
  localparam int DETAIL_FIRST_BIT  = 123;

  // SUMMARY MESSAGE FIELDS
  localparam int SUMMARY_DELTA_LSB = 48;

  // QUEUES AND POINTERS
  localparam int ADDRESS_BITS  = 8;
  localparam int POSITION_BITS = 10;
  localparam int COUNT_BITS    = 11;      // entry count of a drained queue, 0 to 1024
  localparam int DROP_BITS     = 16;
  localparam int SOURCE_MAP_BITS = 3 * SOURCES;
  localparam int BANK_MAP_BITS   = 2 * BANKS;

  // DRAIN
  localparam int CREDIT_BITS = 5;         // at most 31 credits outstanding

  // LATENCY
  localparam int MAX_WRITE_LATENCY = 7;   // source port to SRAM write, in cycles

  // REGISTER MAP
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_MATCH_VALUE = 8'h04;
  localparam logic [7:0] ADDR_MATCH_MASK  = 8'h08;
  localparam logic [7:0] ADDR_EXCL_VALUE  = 8'h0C;
  localparam logic [7:0] ADDR_EXCL_MASK   = 8'h0D;
  localparam logic [7:0] ADDR_FILTER_SEL  = 8'h10;
  localparam logic [7:0] ADDR_QMAP_DET    = 8'h30;
  localparam logic [7:0] ADDR_QMAP_SUM    = 8'h31;
  localparam logic [7:0] ADDR_DROP_DET    = 8'h38;
  localparam logic [7:0] ADDR_DROP_SUM    = 8'h3C;
  localparam logic [7:0] ADDR_WPTR_DET    = 8'h40;
  localparam logic [7:0] ADDR_WPTR_SUM    = 8'h44;

  localparam int FILTER_WORDS     = 5;    // per source, five selects a word
  localparam int SELECTS_PER_WORD = 5;

  localparam logic [31:0] SLICE_ID = 32'h5443_5502;

  // Source s to queue s, bank b to queue b
  localparam logic [SOURCE_MAP_BITS-1:0] SOURCE_MAP_RESET = 12'hFAC;
  localparam logic [BANK_MAP_BITS-1:0]   BANK_MAP_RESET   = 8'hE4;

  // RING STATUS CODES
  localparam logic [7:0] STATUS_OK          = 8'h01;
  localparam logic [7:0] STATUS_REFUSED     = 8'h03;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h04;

endpackage
