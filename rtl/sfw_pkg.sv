// Almond-SFW shared formats

package sfw_pkg;

  // Request beat
  localparam int LANES = 8;
  localparam int LANE_BITS = 37;
  localparam int HEADER_BITS = 16;
  localparam int BEAT_BITS = LANES * LANE_BITS + HEADER_BITS;
  localparam int BEATS_PER_WAVE = 4;

  localparam int COORD_BITS = 14;
  localparam int LOD_BITS = 8;
  localparam int MIP_BITS = 4;
  localparam int DESC_INDEX_BITS = 7;
  localparam int DESC_ENTRIES = 128;
  localparam int DESC_BITS = 128;

  // Packet kinds
  localparam logic [1:0] KIND_WAVE = 2'd0;
  localparam logic [1:0] KIND_DESC_WRITE = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // Map types and merge operations
  localparam logic OP_MIN = 1'b0;
  localparam logic OP_OR = 1'b1;
  localparam logic [7:0] IDENTITY_MIN = 8'hFF;
  localparam logic [7:0] IDENTITY_OR = 8'h00;

  // Addresses
  localparam int WORD_BITS = 64;
  localparam int WORDS_PER_LINE = 8;
  localparam int LINE_ADDR_BITS = 34;
  localparam int WORD_ADDR_BITS = LINE_ADDR_BITS + 3;
  localparam int MAP_OFFSET_BITS = 24;
  localparam int CELL_INDEX_BITS = MAP_OFFSET_BITS + 3;

  // Banks
  localparam int BANKS = 4;
  localparam int SETS = 16;
  localparam int SET_BITS = 4;
  localparam int TAG_BITS = LINE_ADDR_BITS - 6;
  localparam int UPD_ADDR_BITS = TAG_BITS + SET_BITS + 3;
  localparam int EVC_ADDR_BITS = TAG_BITS + SET_BITS;
  localparam int BANK_CREDITS = 6;

  // Scan chains
  localparam int SCAN_BANK_CHAINS = 14;
  localparam int SCAN_TOP_CHAINS = 24;
  localparam int SCAN_CHAINS = SCAN_TOP_CHAINS + BANKS * SCAN_BANK_CHAINS;

  // L2 port
  localparam int L2_DATA_BITS = 256;
  localparam int L2_WORDS = 4;

  typedef struct packed {
    logic active;
    logic [COORD_BITS-1:0] u;
    logic [COORD_BITS-1:0] v;
    logic [LOD_BITS-1:0] lod;
  } lane_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] beat;
    logic [DESC_INDEX_BITS-1:0] index;
    logic [MIP_BITS-1:0] min_lod;
    logic reserved;
  } header_t;

  typedef struct packed {
    logic [31:0] reserved;
    logic map_type;
    logic [MIP_BITS-1:0] mip_count;
    logic [3:0] shift_v;
    logic [3:0] shift_u;
    logic [15:0] pitch;
    logic [14:0] height;
    logic [14:0] width;
    logic [WORD_ADDR_BITS-1:0] base;
  } descriptor_t;

  // Bank of a 34-bit line address
  function automatic logic [1:0] bank_of(input logic [LINE_ADDR_BITS-1:0] line);
    bank_of = line[1:0] ^ line[3:2] ^ line[5:4];
  endfunction

  // Identity byte of a merge operation
  function automatic logic [7:0] identity_of(input logic op);
    identity_of = op ? IDENTITY_OR : IDENTITY_MIN;
  endfunction

endpackage
