// Shared sizes of the gather-scatter combining unit
package gsu_pkg;

  // request and element
  localparam int LANES = 16;
  localparam int ELEM_BITS = 64;
  localparam int INDEX_BITS = 16;
  localparam int TAG_BITS = 8;
  localparam int ADDR_BITS = 12;
  localparam int BOUND_BITS = 17;

  // banks and lines
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;
  localparam int LINE_ELEMS = 8;
  localparam int OFFSET_BITS = $clog2(LINE_ELEMS);
  localparam int LINE_BITS = ADDR_BITS - OFFSET_BITS - BANK_BITS;
  localparam int BANK_MACROS = 8;
  localparam int BANK_MACRO_WORDS = 128;

  // sort key {inactive, bank, line} and lane tag {lane, offset}
  localparam int KEY_BITS = 1 + BANK_BITS + LINE_BITS;
  localparam int LANE_BITS = 4;

  // queue and store data
  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_MACROS = 5;
  localparam int STORE_ENTRIES = 3;

  // queue entry {store, tag, faulting, active, base, index}
  localparam int ENTRY_INDEX_LSB = 0;
  localparam int ENTRY_BASE_LSB = ENTRY_INDEX_LSB + LANES * INDEX_BITS;
  localparam int ENTRY_ACTIVE_LSB = ENTRY_BASE_LSB + ADDR_BITS;
  localparam int ENTRY_FAULTING_LSB = ENTRY_ACTIVE_LSB + LANES;
  localparam int ENTRY_TAG_LSB = ENTRY_FAULTING_LSB + LANES;
  localparam int ENTRY_STORE_BIT = ENTRY_TAG_LSB + TAG_BITS;
  localparam int ENTRY_BITS = ENTRY_STORE_BIT + 1;

  // scan
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = 64;

endpackage
