// Sort of the 16 lane keys with their lane tags, ascending by key.
// The network is Batcher's odd-even merge sort, 10 compare-exchange levels, with a register
// after every second level, so a request spends five cycles here. The valid, store, tag and
// fault sideband moves alongside, and every stage holds while hold is high.
module gsu_sort
  import gsu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     hold,
  input  logic                                     in_valid,
  input  logic                                     in_store,
  input  logic [TAG_BITS-1:0]                      in_tag,
  input  logic                                     in_fault,
  input  logic [LANES*KEY_BITS-1:0]                in_keys,
  input  logic [LANES*(LANE_BITS+OFFSET_BITS)-1:0] in_tags,
  output logic                                     out_valid,
  output logic                                     out_store,
  output logic [TAG_BITS-1:0]                      out_tag,
  output logic                                     out_fault,
  output logic [LANES*KEY_BITS-1:0]                out_keys,
  output logic [LANES*(LANE_BITS+OFFSET_BITS)-1:0] out_tags
);

  localparam int LANE_TAG_BITS = LANE_BITS + OFFSET_BITS;

  // Network construction
  //
  // We use the loop form of Batcher's recursive odd-even merge sort ("Sorting Networks on
  // FPGAs", Mueller, Teubner and Alonso, Section 4.1 Even-odd Merging Networks). Sorted runs
  // of length run are merged in pairs, for run = 1, 2, 4, 8. A merge compares elements
  // distance apart, with distance halving from run down to 1, and keeps only comparators
  // whose two ends lie in the same merged block of 2 * run. Each (run, distance) pair is one
  // level, which gives 10 levels and 63 comparators for 16 lanes.
  function automatic int level_count();
    int levels;
    levels = 0;
    for (int run = 1; run < LANES; run = run * 2) begin
      levels = levels + $clog2(run) + 1;
    end
    level_count = levels;
  endfunction

  // partner of a position at one level, or the position itself when it has no comparator
  function automatic int partner(int level, int position);
    int current;
    int low;
    int high;
    int found;
    current = 0;
    found = position;
    for (int run = 1; run < LANES; run = run * 2) begin
      for (int distance = run; distance > 0; distance = distance / 2) begin
        if (current == level) begin
          for (int start = distance % run; start + distance < LANES; start = start + 2 * distance) begin
            for (int step = 0; step < distance; step++) begin
              low = start + step;
              high = low + distance;
              if (high < LANES && low / (2 * run) == high / (2 * run)) begin
                if (low == position) begin
                  found = high;
                end
                if (high == position) begin
                  found = low;
                end
              end
            end
          end
        end
        current = current + 1;
      end
    end
    partner = found;
  endfunction

  localparam int LEVELS = level_count();
  localparam int STAGES = (LEVELS + 1) / 2;

  logic [LANES-1:0][KEY_BITS-1:0]      input_key;
  logic [LANES-1:0][LANE_TAG_BITS-1:0] input_tag;

  assign input_key = in_keys;
  assign input_tag = in_tags;

  // compare-exchange levels
  // The second level of each stage decides from the keys at the stage register, through the
  // look-ahead inputs of gsu_compare_exchange, so that its compare does not wait for the first.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [LANES-1:0][KEY_BITS-1:0]      before_key;
    logic [LANES-1:0][LANE_TAG_BITS-1:0] before_tag;
    logic [LANES-1:0][KEY_BITS-1:0]      after_key;
    logic [LANES-1:0][LANE_TAG_BITS-1:0] after_tag;
    logic                                swapped [LANES];

    for (genvar position = 0; position < LANES; position++) begin : g_position
      localparam int PARTNER = partner(level, position);
      localparam bit SECOND = level % 2 == 1;
      localparam int FIRST_EARLIER = SECOND ? partner(level - 1, position) : position;
      localparam int SECOND_EARLIER = SECOND ? partner(level - 1, PARTNER) : PARTNER;

      if (level == 0) begin : g_from_input
        assign before_key[position] = input_key[position];
        assign before_tag[position] = input_tag[position];
      end else if (!SECOND) begin : g_from_stage
        assign before_key[position] = g_stage[level/2-1].key_q[position];
        assign before_tag[position] = g_stage[level/2-1].tag_q[position];
      end else begin : g_from_level
        assign before_key[position] = g_level[level-1].after_key[position];
        assign before_tag[position] = g_level[level-1].after_tag[position];
      end

      if (PARTNER > position && !SECOND) begin : g_exchange
        gsu_compare_exchange u_exchange (
          .first_key          (before_key[position]),
          .first_tag          (before_tag[position]),
          .second_key         (before_key[PARTNER]),
          .second_tag         (before_tag[PARTNER]),
          .first_kept_key     (before_key[position]),
          .first_swapped_key  (before_key[position]),
          .first_swapped      (1'b0),
          .second_kept_key    (before_key[PARTNER]),
          .second_swapped_key (before_key[PARTNER]),
          .second_swapped     (1'b0),
          .swap               (swapped[position]),
          .low_key            (after_key[position]),
          .low_tag            (after_tag[position]),
          .high_key           (after_key[PARTNER]),
          .high_tag           (after_tag[PARTNER])
        );
        assign swapped[PARTNER] = swapped[position];
      end else if (PARTNER > position) begin : g_lookahead
        gsu_compare_exchange u_exchange (
          .first_key          (before_key[position]),
          .first_tag          (before_tag[position]),
          .second_key         (before_key[PARTNER]),
          .second_tag         (before_tag[PARTNER]),
          .first_kept_key     (g_level[level-1].before_key[position]),
          .first_swapped_key  (g_level[level-1].before_key[FIRST_EARLIER]),
          .first_swapped      (g_level[level-1].swapped[position]),
          .second_kept_key    (g_level[level-1].before_key[PARTNER]),
          .second_swapped_key (g_level[level-1].before_key[SECOND_EARLIER]),
          .second_swapped     (g_level[level-1].swapped[PARTNER]),
          .swap               (swapped[position]),
          .low_key            (after_key[position]),
          .low_tag            (after_tag[position]),
          .high_key           (after_key[PARTNER]),
          .high_tag           (after_tag[PARTNER])
        );
        assign swapped[PARTNER] = swapped[position];
      end else if (PARTNER == position) begin : g_pass
        assign after_key[position] = before_key[position];
        assign after_tag[position] = before_tag[position];
        assign swapped[position] = 1'b0;
      end
    end
  end

  // stage registers after every second level
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                                previous_valid;
    logic                                previous_store;
    logic [TAG_BITS-1:0]                 previous_tag;
    logic                                previous_fault;
    logic                                stage_clk;
    logic                                valid_q;
    logic                                store_q;
    logic [TAG_BITS-1:0]                 request_tag_q;
    logic                                fault_q;
    logic [LANES-1:0][KEY_BITS-1:0]      key_q;
    logic [LANES-1:0][LANE_TAG_BITS-1:0] tag_q;

    if (stage == 0) begin : g_first
      assign previous_valid = in_valid;
      assign previous_store = in_store;
      assign previous_tag = in_tag;
      assign previous_fault = in_fault;
    end else begin : g_next
      assign previous_valid = g_stage[stage-1].valid_q;
      assign previous_store = g_stage[stage-1].store_q;
      assign previous_tag = g_stage[stage-1].request_tag_q;
      assign previous_fault = g_stage[stage-1].fault_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (!hold) begin
        valid_q <= previous_valid;
      end
    end

    gsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!hold && previous_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      key_q <= g_level[2*stage+1].after_key;
      tag_q <= g_level[2*stage+1].after_tag;
      store_q <= previous_store;
      request_tag_q <= previous_tag;
      fault_q <= previous_fault;
    end
  end

  // outputs
  assign out_valid = g_stage[STAGES-1].valid_q;
  assign out_store = g_stage[STAGES-1].store_q;
  assign out_tag = g_stage[STAGES-1].request_tag_q;
  assign out_fault = g_stage[STAGES-1].fault_q;
  assign out_keys = g_stage[STAGES-1].key_q;
  assign out_tags = g_stage[STAGES-1].tag_q;

endmodule
