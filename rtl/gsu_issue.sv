// Issue register: the bank commands and the result sideband for one cycle of the rank register.
// Every bank gets the line of its elements that go in this cycle, with their lanes, and a bank with
// no such element gets no command. The lane offsets are shared by all banks. Every issue cycle
// sends a sideband beat, so a request with no active lane still has one.
module gsu_issue
  import gsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           go,
  input  logic                           first,
  input  logic                           last,
  input  logic                           rank_store,
  input  logic [TAG_BITS-1:0]            rank_tag,
  input  logic                           rank_fault,
  input  logic [LANES-1:0]               element_now,
  input  logic [LANES*BANK_BITS-1:0]     element_bank,
  input  logic [LANES*LINE_BITS-1:0]     element_line,
  input  logic [LANES*LANE_BITS-1:0]     element_lane,
  input  logic [LANES*BANK_BITS-1:0]     lane_bank,
  input  logic [LANES*OFFSET_BITS-1:0]   lane_offset,
  output logic [BANKS-1:0]               cmd_valid,
  output logic                           cmd_write,
  output logic [BANKS*LINE_BITS-1:0]     cmd_line,
  output logic [BANKS*LANES-1:0]         cmd_lanes,
  output logic [LANES*OFFSET_BITS-1:0]   cmd_offset,
  output logic                           sb_valid,
  output logic                           sb_first,
  output logic                           sb_last,
  output logic [TAG_BITS-1:0]            sb_tag,
  output logic                           sb_store,
  output logic                           sb_fault,
  output logic                           conflict_inc
);

  // lanes of this cycle, back in lane order
  logic [LANES-1:0] lane_now;

  for (genvar target = 0; target < LANES; target++) begin : g_lane
    logic [LANES-1:0] hit;

    for (genvar element = 0; element < LANES; element++) begin : g_hit
      assign hit[element] = element_now[element] && element_lane[element*LANE_BITS +: LANE_BITS] == LANE_BITS'(target);
    end

    assign lane_now[target] = |hit;
  end

  // per bank command
  logic [BANKS-1:0]                  command_next;
  logic [BANKS-1:0][LINE_BITS-1:0]   line_next;
  logic [BANKS-1:0][LANES-1:0]       lanes_next;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0]     in_bank;
    logic [LINE_BITS-1:0] line_found;

    for (genvar element = 0; element < LANES; element++) begin : g_in_bank
      assign in_bank[element] = element_now[element] && element_bank[element*BANK_BITS +: BANK_BITS] == BANK_BITS'(bank);
    end

    for (genvar target = 0; target < LANES; target++) begin : g_target
      assign lanes_next[bank][target] = lane_now[target] && lane_bank[target*BANK_BITS +: BANK_BITS] == BANK_BITS'(bank);
    end

    // Every element of the bank's line this cycle has the same line, so their lines are ORed.
    always_comb begin
      line_found = '0;
      for (int element = 0; element < LANES; element++) begin
        line_found = line_found | ({LINE_BITS{in_bank[element]}} & element_line[element*LINE_BITS +: LINE_BITS]);
      end
    end

    assign line_next[bank] = line_found;
    assign command_next[bank] = |in_bank;
  end

  // issue register
  logic issue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      sb_valid <= 1'b0;
      conflict_inc <= 1'b0;
    end else begin
      cmd_valid <= command_next & {BANKS{go}};
      sb_valid <= go;
      conflict_inc <= go && !first;
    end
  end

  gsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    cmd_write <= rank_store;
    cmd_line <= line_next;
    cmd_lanes <= lanes_next;
    cmd_offset <= lane_offset;
    sb_first <= first;
    sb_last <= last;
    sb_tag <= rank_tag;
    sb_store <= rank_store;
    sb_fault <= rank_fault;
  end

endmodule
