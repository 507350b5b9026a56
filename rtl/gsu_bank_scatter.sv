// Read scatter of the bank partition: each reading lane takes the word of the macro holding its element
module gsu_bank_scatter
  import gsu_pkg::*;
#(
  parameter int MACRO_BITS = $clog2(BANK_MACROS)
) (
  input  logic [LANES-1:0]             lane_read,
  input  logic [LANES*MACRO_BITS-1:0]  lane_macro,
  input  logic [BANK_MACROS*ELEM_BITS-1:0] macro_data,
  output logic [LANES*ELEM_BITS-1:0]   lane_data
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANK_MACROS-1:0] select;
    logic [ELEM_BITS-1:0] data;

    // one-hot macro select, zero for a lane that does not read
    for (genvar m = 0; m < BANK_MACROS; m++) begin : g_select
      assign select[m] = lane_read[lane] & (lane_macro[lane*MACRO_BITS +: MACRO_BITS] == MACRO_BITS'(m));
    end

    always_comb begin
      data = '0;
      for (int m = 0; m < BANK_MACROS; m++) begin
        data = data | ({ELEM_BITS{select[m]}} & macro_data[m*ELEM_BITS +: ELEM_BITS]);
      end
    end

    assign lane_data[lane*ELEM_BITS +: ELEM_BITS] = data;
  end

endmodule
