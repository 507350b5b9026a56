// Key stage: lane addresses, sort keys {inactive, bank, line} and lane tags {lane, offset}.
// The queue head arrives straight from the SRAM outputs late in the cycle, so only the
// 12-bit address adder sits in front of the key register.
module gsu_key
  import gsu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     hold,
  input  logic                                     in_valid,
  // The index bits above the address width drop out of the address modulo 4096.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0]                    in_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                     key_valid,
  output logic                                     key_store,
  output logic [TAG_BITS-1:0]                      key_tag,
  output logic                                     key_fault,
  output logic [LANES*KEY_BITS-1:0]                keys,
  output logic [LANES*(LANE_BITS+OFFSET_BITS)-1:0] lane_tags
);

  localparam int LANE_TAG_BITS = LANE_BITS + OFFSET_BITS;
  localparam int BANK_LSB = OFFSET_BITS;
  localparam int LINE_LSB = OFFSET_BITS + BANK_BITS;

  logic [ADDR_BITS-1:0]         base;
  logic [LANES-1:0]             active;
  logic [LANES*KEY_BITS-1:0]    key_next;
  logic [LANES*OFFSET_BITS-1:0] offset_next;
  logic [LANES*OFFSET_BITS-1:0] offset_q;
  logic                         key_clk;

  assign base = in_entry[ENTRY_BASE_LSB +: ADDR_BITS];
  assign active = in_entry[ENTRY_ACTIVE_LSB +: LANES];

  // lane addresses and keys
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ADDR_BITS-1:0] address;

    assign address = base + in_entry[ENTRY_INDEX_LSB + lane*INDEX_BITS +: ADDR_BITS];
    assign key_next[lane*KEY_BITS +: KEY_BITS] = {!active[lane], address[BANK_LSB +: BANK_BITS], address[LINE_LSB +: LINE_BITS]};
    assign offset_next[lane*OFFSET_BITS +: OFFSET_BITS] = address[OFFSET_BITS-1:0];
  end

  // key register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else if (!hold) begin
      key_valid <= in_valid;
    end
  end

  gsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (!hold && in_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    keys <= key_next;
    offset_q <= offset_next;
    key_store <= in_entry[ENTRY_STORE_BIT];
    key_tag <= in_entry[ENTRY_TAG_LSB +: TAG_BITS];
    key_fault <= |in_entry[ENTRY_FAULTING_LSB +: LANES];
  end

  // The lane number is a constant, so only the offset half of each lane tag is a register.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_tag
    assign lane_tags[lane*LANE_TAG_BITS +: LANE_TAG_BITS] = {LANE_BITS'(lane), offset_q[lane*OFFSET_BITS +: OFFSET_BITS]};
  end

endmodule
