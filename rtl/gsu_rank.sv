// Rank stage and rank register, which holds one request for all of its issue cycles.
// The sorted keys are marked where a bank's next line starts, and the lane offsets and banks are
// put back in lane order. In each issue cycle every bank sends its lowest pending line, so the line
// of rank c goes in cycle c without a rank being counted. The registered hold stops every stage
// from the queue read to this register until the request takes its last cycle, or while a store
// waits for a data beat.
module gsu_rank
  import gsu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     in_valid,
  input  logic                                     in_store,
  input  logic [TAG_BITS-1:0]                      in_tag,
  input  logic                                     in_fault,
  input  logic [LANES*KEY_BITS-1:0]                in_keys,
  input  logic [LANES*(LANE_BITS+OFFSET_BITS)-1:0] in_tags,
  input  logic [$clog2(STORE_ENTRIES+1)-1:0]       unreserved,
  input  logic [$clog2(STORE_ENTRIES+1)-1:0]       unreserved_next,
  output logic                                     hold,
  output logic                                     go,
  output logic                                     reserve,
  output logic                                     first,
  output logic                                     last,
  output logic                                     rank_store,
  output logic [TAG_BITS-1:0]                      rank_tag,
  output logic                                     rank_fault,
  output logic [LANES-1:0]                         element_now,
  output logic [LANES*BANK_BITS-1:0]               element_bank,
  output logic [LANES*LINE_BITS-1:0]               element_line,
  output logic [LANES*LANE_BITS-1:0]               element_lane,
  output logic [LANES*BANK_BITS-1:0]               lane_bank,
  output logic [LANES*OFFSET_BITS-1:0]             lane_offset
);

  localparam int LANE_TAG_BITS = LANE_BITS + OFFSET_BITS;

  // sorted elements
  logic [LANES-1:0]                  active;
  logic [LANES-1:0][BANK_BITS-1:0]   bank;
  logic [LANES-1:0][LINE_BITS-1:0]   line;
  logic [LANES-1:0][LANE_BITS-1:0]   lane;
  logic [LANES-1:0][OFFSET_BITS-1:0] offset;

  for (genvar element = 0; element < LANES; element++) begin : g_field
    logic [KEY_BITS-1:0]      key;
    logic [LANE_TAG_BITS-1:0] tag;

    assign key = in_keys[element*KEY_BITS +: KEY_BITS];
    assign tag = in_tags[element*LANE_TAG_BITS +: LANE_TAG_BITS];
    assign active[element] = !key[KEY_BITS-1];
    assign bank[element] = key[LINE_BITS +: BANK_BITS];
    assign line[element] = key[LINE_BITS-1:0];
    assign lane[element] = tag[OFFSET_BITS +: LANE_BITS];
    assign offset[element] = tag[OFFSET_BITS-1:0];
  end

  // line steps
  // Active keys sort first, by bank and then by line, so a later line of a bank is an active
  // element whose neighbour below has the same bank and another line.
  logic [LANES-1:0] step;
  logic             multi_line;

  assign step[0] = 1'b0;
  for (genvar element = 1; element < LANES; element++) begin : g_step
    assign step[element] = active[element] && bank[element] == bank[element-1] && line[element] != line[element-1];
  end

  assign multi_line = |step;

  // lane order
  logic [LANES-1:0][BANK_BITS-1:0]   lane_bank_next;
  logic [LANES-1:0][OFFSET_BITS-1:0] lane_offset_next;

  for (genvar target = 0; target < LANES; target++) begin : g_lane
    logic [LANES-1:0]       holds;
    logic [BANK_BITS-1:0]   bank_found;
    logic [OFFSET_BITS-1:0] offset_found;

    for (genvar element = 0; element < LANES; element++) begin : g_holds
      assign holds[element] = lane[element] == LANE_BITS'(target);
    end

    // The lane tags are a permutation, so exactly one element holds each lane.
    always_comb begin
      bank_found = '0;
      offset_found = '0;
      for (int element = 0; element < LANES; element++) begin
        bank_found = bank_found | ({BANK_BITS{holds[element]}} & bank[element]);
        offset_found = offset_found | ({OFFSET_BITS{holds[element]}} & offset[element]);
      end
    end

    assign lane_bank_next[target] = bank_found;
    assign lane_offset_next[target] = offset_found;
  end

  // rank register
  logic             rank_valid;
  logic             load;
  logic             rank_clk;
  logic [LANES-1:1] element_step;

  assign load = !hold && in_valid;

  gsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_store <= in_store;
    rank_tag <= in_tag;
    rank_fault <= in_fault;
    element_step <= step[LANES-1:1];
    element_bank <= bank;
    element_line <= line;
    element_lane <= lane;
    lane_bank <= lane_bank_next;
    lane_offset <= lane_offset_next;
  end

  // lines of this cycle
  // A step whose neighbour below is still pending starts a second pending line in its bank. An
  // element goes now when it is pending and no such step lies at or below it in its bank.
  logic [LANES-1:0] pending;
  logic [LANES-1:0] blocking;
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] blocking_after;

  assign blocking[0] = 1'b0;
  assign blocking_after[0] = 1'b0;
  for (genvar element = 1; element < LANES; element++) begin : g_blocking
    assign blocking[element] = element_step[element] && pending[element-1];
    assign blocking_after[element] = element_step[element] && remaining[element-1];
  end

  for (genvar element = 0; element < LANES; element++) begin : g_now
    logic [LANES-1:0] blocked_by;

    for (genvar below = 0; below < LANES; below++) begin : g_below
      if (below <= element) begin : g_at_or_below
        assign blocked_by[below] = blocking[below] && element_bank[below*BANK_BITS +: BANK_BITS] == element_bank[element*BANK_BITS +: BANK_BITS];
      end else begin : g_above
        assign blocked_by[below] = 1'b0;
      end
    end

    assign element_now[element] = pending[element] && !(|blocked_by);
  end

  assign remaining = pending & ~element_now;

  // issue decision
  // A store at its first cycle holds no beat yet, and may go only while an unreserved one is held.
  // The last cycle is the one that leaves no bank with a second pending line.
  logic waiting;

  assign waiting = rank_store && first && unreserved == '0;
  assign go = rank_valid && !waiting;
  assign reserve = go && rank_store && first;
  assign last = !(|blocking);

  // hold after this edge
  // A request that is loaded is held for a second line in some bank or for a missing beat. A
  // request that goes stays held while a bank keeps two pending lines after the edge, and a store
  // that waits stays held unless it has a single line and a beat has become free.
  logic hold_next;

  always_comb begin
    if (!hold) begin
      hold_next = in_valid && (multi_line || (in_store && unreserved_next == '0));
    end else if (go) begin
      hold_next = |blocking_after;
    end else begin
      hold_next = !last || unreserved_next == '0;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
      first <= 1'b0;
      pending <= '0;
      hold <= 1'b0;
    end else begin
      if (!hold) begin
        rank_valid <= in_valid;
        first <= 1'b1;
        pending <= active & {LANES{in_valid}};
      end else if (go) begin
        first <= 1'b0;
        pending <= remaining;
      end
      hold <= hold_next;
    end
  end

endmodule
