// Bank partition: 8 KB of the unit's memory in eight 128x64 macros
//
// A command is registered at the spine edge, passes the write select into a select register at the
// next edge, writes or reads the macros at the edge after that, and its response is registered one
// edge later. Reads pass the select register too, so commands reach the macros in the order in which
// they came. The response register loads every cycle with zero in every lane that was not read, so
// the top level merges the four partitions with a plain OR.
module gsu_bank
  import gsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cmd_valid,
  input  logic                         cmd_write,
  input  logic [LINE_BITS-1:0]         cmd_line,
  input  logic [LANES-1:0]             cmd_lanes,
  input  logic [LANES*OFFSET_BITS-1:0] cmd_offset,
  input  logic [LANES*ELEM_BITS-1:0]   cmd_wdata,
  output logic                         rsp_valid,
  output logic [LANES-1:0]             rsp_lanes,
  output logic [LANES*ELEM_BITS-1:0]   rsp_data,
  input  logic                         scan_en,
  // Scan is inserted by the flow, which connects the chains to these ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out
);

  localparam int WORD_BITS = $clog2(BANK_MACRO_WORDS);
  localparam int MACRO_BITS = $clog2(BANK_MACROS);
  localparam int GROUP_BITS = MACRO_BITS - OFFSET_BITS;
  localparam int GROUPS = BANK_MACROS / LINE_ELEMS;

  assign scan_out = '0;

  // command registers
  logic                         cmd_valid_q;
  logic                         cmd_write_q;
  logic [LINE_BITS-1:0]         cmd_line_q;
  logic [LANES-1:0]             cmd_lanes_q;
  logic [LANES*OFFSET_BITS-1:0] cmd_offset_q;
  logic [LANES*ELEM_BITS-1:0]   cmd_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_write_q <= cmd_write;
    cmd_line_q <= cmd_line;
    cmd_lanes_q <= cmd_lanes;
    cmd_offset_q <= cmd_offset;
  end

  // store data, clocked only for writes
  logic wdata_enable;

  assign wdata_enable = cmd_valid & cmd_write;

  // The data pins are ordered by bit, so each gate takes four bit positions of all 16 lanes. Its
  // 64 flops then sit together on one stretch of the spine edge.
  localparam int GATE_BITS = 4;

  for (genvar group = 0; group < ELEM_BITS / GATE_BITS; group++) begin : g_wdata
    logic wdata_clk;

    gsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (wdata_enable),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [GATE_BITS-1:0] wdata_q;

      always_ff @(posedge wdata_clk) begin
        wdata_q <= cmd_wdata[lane*ELEM_BITS + group*GATE_BITS +: GATE_BITS];
      end

      assign cmd_wdata_q[lane*ELEM_BITS + group*GATE_BITS +: GATE_BITS] = wdata_q;
    end
  end

  // element select for writes
  logic [LINE_ELEMS-1:0]           element_named;
  logic [LINE_ELEMS*ELEM_BITS-1:0] element_data;

  gsu_bank_write_select u_write_select (
    .lanes         (cmd_lanes_q),
    .offset        (cmd_offset_q),
    .lane_data     (cmd_wdata_q),
    .element_named (element_named),
    .element_data  (element_data)
  );

  // macro of each lane's element
  logic [GROUPS-1:0]           group_selected;
  logic [LANES*MACRO_BITS-1:0] lane_macro;

  if (GROUP_BITS == 0) begin : g_one_group
    assign group_selected = 1'b1;
    assign lane_macro = cmd_offset_q;
  end else begin : g_groups
    logic [GROUP_BITS-1:0] line_group;

    // With short lines the top line bits pick the group of macros, and the rest address the word.
    assign line_group = cmd_line_q[LINE_BITS-1:WORD_BITS];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign group_selected[group] = line_group == GROUP_BITS'(group);
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_macro[lane*MACRO_BITS +: MACRO_BITS] = {line_group, cmd_offset_q[lane*OFFSET_BITS +: OFFSET_BITS]};
    end
  end

  // select registers
  logic                        command_write;
  logic                        command_read;
  logic                        select_valid_q;
  logic                        select_read_q;
  logic [BANK_MACROS-1:0]      select_write_q;
  logic [WORD_BITS-1:0]        select_address_q;
  logic [LANES-1:0]            select_lanes_q;
  logic [LANES*MACRO_BITS-1:0] select_lane_macro_q;

  assign command_write = cmd_valid_q & cmd_write_q;
  assign command_read = cmd_valid_q & ~cmd_write_q;

  // Slot s of a macro word is element slot {line group, offset}. The macro write enable and the slot
  // masks are registered whole, so the macro pins see no logic after a flop. The macros take no reset
  // term, so a write already in this register is still done at a reset edge.
  logic [BANK_MACROS-1:0] slot_write;
  logic                   select_any_write_q;

  for (genvar slot = 0; slot < BANK_MACROS; slot++) begin : g_slot_write
    assign slot_write[slot] = command_write & element_named[slot % LINE_ELEMS] & group_selected[slot / LINE_ELEMS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_read_q <= 1'b0;
      select_write_q <= '0;
      select_any_write_q <= 1'b0;
    end else begin
      select_valid_q <= cmd_valid_q;
      select_read_q <= command_read;
      select_write_q <= slot_write;
      select_any_write_q <= |slot_write;
    end
  end

  always_ff @(posedge clk) begin
    select_address_q <= cmd_line_q[WORD_BITS-1:0];
    select_lanes_q <= cmd_lanes_q;
    select_lane_macro_q <= lane_macro;
  end

  // selected store data, one gate per element
  logic [LINE_ELEMS*ELEM_BITS-1:0] select_data_q;

  for (genvar element = 0; element < LINE_ELEMS; element++) begin : g_select_data
    logic                 data_clk;
    logic [ELEM_BITS-1:0] data_q;

    gsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (command_write & element_named[element]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= element_data[element*ELEM_BITS +: ELEM_BITS];
    end

    assign select_data_q[element*ELEM_BITS +: ELEM_BITS] = data_q;
  end

  // macros
  // Macro m holds byte m of every element slot, with slot s in word bits 8s to 8s+7. The data
  // pins are ordered by bit, so each macro then connects only to the pins and logic below it, where
  // an element to a macro would send half of every macro's data across the partition's middle.
  localparam int SLICE_BITS = ELEM_BITS / BANK_MACROS;

  logic [BANK_MACROS*ELEM_BITS-1:0] slot_data;

  for (genvar m = 0; m < BANK_MACROS; m++) begin : g_macro
    logic [ELEM_BITS-1:0] write_data;
    logic [ELEM_BITS-1:0] write_mask;
    logic [ELEM_BITS-1:0] read_data;

    for (genvar slot = 0; slot < BANK_MACROS; slot++) begin : g_slot
      assign write_data[slot*SLICE_BITS +: SLICE_BITS] = select_data_q[(slot % LINE_ELEMS)*ELEM_BITS + m*SLICE_BITS +: SLICE_BITS];
      assign write_mask[slot*SLICE_BITS +: SLICE_BITS] = {SLICE_BITS{select_write_q[slot]}};
      assign slot_data[slot*ELEM_BITS + m*SLICE_BITS +: SLICE_BITS] = read_data[slot*SLICE_BITS +: SLICE_BITS];
    end

    gsu_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (select_read_q),
      .read_address  (select_address_q),
      .read_data     (read_data),
      .write_enable  (select_any_write_q),
      .write_address (select_address_q),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // memory stage registers
  logic                        mem_valid_q;
  logic                        mem_read_q;
  logic [LANES-1:0]            mem_lanes_q;
  logic [LANES*MACRO_BITS-1:0] mem_lane_macro_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid_q <= 1'b0;
      mem_lanes_q <= '0;
    end else begin
      mem_valid_q <= select_valid_q;
      mem_lanes_q <= select_lanes_q & {LANES{select_valid_q}};
    end
  end

  always_ff @(posedge clk) begin
    mem_read_q <= select_read_q;
    mem_lane_macro_q <= select_lane_macro_q;
  end

  // read scatter
  logic [LANES-1:0]           lane_read;
  logic [LANES*ELEM_BITS-1:0] lane_data;

  // The reset goes into the lane selects, which clears the response data without a reset gate on
  // each of its 1,024 flops.
  assign lane_read = mem_lanes_q & {LANES{mem_read_q & rst_n}};

  gsu_bank_scatter u_scatter (
    .lane_read  (lane_read),
    .lane_macro (mem_lane_macro_q),
    .macro_data (slot_data),
    .lane_data  (lane_data)
  );

  // response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_lanes <= '0;
    end else begin
      rsp_valid <= mem_valid_q;
      rsp_lanes <= mem_lanes_q;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= lane_data;
  end

endmodule
