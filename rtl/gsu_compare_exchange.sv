// One comparator of the sort network, with the lane tags following their keys.
// The swap decision looks one level back so that two levels fit in a cycle. Each input is one
// of two keys from before the previous level, picked by that level's swap, so the four
// comparisons of those keys run alongside the previous level and its swaps only pick a result.
// In the first level of a stage both keys of an input are the input itself and its swap is low.
module gsu_compare_exchange
  import gsu_pkg::*;
(
  input  logic [KEY_BITS-1:0]              first_key,
  input  logic [LANE_BITS+OFFSET_BITS-1:0] first_tag,
  input  logic [KEY_BITS-1:0]              second_key,
  input  logic [LANE_BITS+OFFSET_BITS-1:0] second_tag,
  input  logic [KEY_BITS-1:0]              first_kept_key,
  input  logic [KEY_BITS-1:0]              first_swapped_key,
  input  logic                             first_swapped,
  input  logic [KEY_BITS-1:0]              second_kept_key,
  input  logic [KEY_BITS-1:0]              second_swapped_key,
  input  logic                             second_swapped,
  output logic                             swap,
  output logic [KEY_BITS-1:0]              low_key,
  output logic [LANE_BITS+OFFSET_BITS-1:0] low_tag,
  output logic [KEY_BITS-1:0]              high_key,
  output logic [LANE_BITS+OFFSET_BITS-1:0] high_tag
);

  logic [3:0] greater;

  // candidate comparisons, indexed by {first_swapped, second_swapped}
  assign greater[0] = first_kept_key > second_kept_key;
  assign greater[1] = first_kept_key > second_swapped_key;
  assign greater[2] = first_swapped_key > second_kept_key;
  assign greater[3] = first_swapped_key > second_swapped_key;

  // Equal keys stay in place, which is allowed because their order is free.
  assign swap = greater[{first_swapped, second_swapped}];

  // exchange
  assign low_key = swap ? second_key : first_key;
  assign low_tag = swap ? second_tag : first_tag;
  assign high_key = swap ? first_key : second_key;
  assign high_tag = swap ? first_tag : second_tag;

endmodule
