// Gather-scatter combining unit, top level with the four bank partitions
module gsu
  import gsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  // Each domain's reset is also the asynchronous reset of a reset synchronizer in the other domain.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic                        req_store,
  input  logic [TAG_BITS-1:0]         req_tag,
  input  logic [INDEX_BITS-1:0]       req_base,
  input  logic [LANES*INDEX_BITS-1:0] req_index,
  input  logic [LANES-1:0]            req_mask,
  input  logic                        st_valid,
  output logic                        st_ready,
  input  logic [LANES*ELEM_BITS-1:0]  st_data,
  output logic                        res_valid,
  output logic [TAG_BITS-1:0]         res_tag,
  output logic [LANES-1:0]            res_lanes,
  output logic                        res_fault,
  output logic [LANES*ELEM_BITS-1:0]  res_data,
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic                        hreadyout,
  output logic [31:0]                 hrdata,
  output logic                        hresp,
  input  logic                        scan_en,
  // The top's own chains are stitched by the flow, which connects them to the upper scan ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int BANK_CHAINS = BANKS * BANK_SCAN_CHAINS;
  localparam int LANE_TAG_BITS = LANE_BITS + OFFSET_BITS;
  localparam int BEAT_COUNT_BITS = $clog2(STORE_ENTRIES + 1);

  // core reset
  /* verilator lint_off SYNCASYNCNET */
  logic core_alive;
  /* verilator lint_on SYNCASYNCNET */
  logic bank_rst_n;

  gsu_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_alive)
  );

  always_ff @(posedge clk) begin
    if (!core_alive) begin
      bank_rst_n <= 1'b0;
    end else begin
      bank_rst_n <= 1'b1;
    end
  end

  // registers
  logic [BOUND_BITS-1:0] bound;
  logic                  core_ready;
  logic                  fault_valid;
  logic [LANE_BITS-1:0]  fault_lane;
  logic [TAG_BITS-1:0]   fault_tag;
  logic [INDEX_BITS-1:0] fault_index;
  logic                  conflict_inc;

  gsu_regs u_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .clk          (clk),
    .rst_n        (core_alive),
    .scan_en      (scan_en),
    .bound        (bound),
    .core_ready   (core_ready),
    .fault_valid  (fault_valid),
    .fault_lane   (fault_lane),
    .fault_tag    (fault_tag),
    .fault_index  (fault_index),
    .conflict_inc (conflict_inc)
  );

  // request input and queue
  logic                  space;
  logic                  entry_valid;
  logic [ENTRY_BITS-1:0] entry;
  logic                  hold;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;

  gsu_req_in u_req_in (
    .clk         (clk),
    .rst_n       (core_alive),
    .scan_en     (scan_en),
    .core_alive  (core_alive),
    .space       (space),
    .core_ready  (core_ready),
    .bound       (bound),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_store   (req_store),
    .req_tag     (req_tag),
    .req_base    (req_base),
    .req_index   (req_index),
    .req_mask    (req_mask),
    .entry_valid (entry_valid),
    .entry       (entry),
    .fault_valid (fault_valid),
    .fault_lane  (fault_lane),
    .fault_tag   (fault_tag),
    .fault_index (fault_index)
  );

  gsu_queue u_queue (
    .clk        (clk),
    .rst_n      (core_alive),
    .wr_valid   (entry_valid),
    .wr_entry   (entry),
    .hold       (hold),
    .space      (space),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  // key and sort
  logic                              key_valid;
  logic                              key_store;
  logic [TAG_BITS-1:0]               key_tag;
  logic                              key_fault;
  logic [LANES*KEY_BITS-1:0]         keys;
  logic [LANES*LANE_TAG_BITS-1:0]    lane_tags;
  logic                              sort_valid;
  logic                              sort_store;
  logic [TAG_BITS-1:0]               sort_tag;
  logic                              sort_fault;
  logic [LANES*KEY_BITS-1:0]         sort_keys;
  logic [LANES*LANE_TAG_BITS-1:0]    sort_tags;

  gsu_key u_key (
    .clk       (clk),
    .rst_n     (core_alive),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (head_valid),
    .in_entry  (head_entry),
    .key_valid (key_valid),
    .key_store (key_store),
    .key_tag   (key_tag),
    .key_fault (key_fault),
    .keys      (keys),
    .lane_tags (lane_tags)
  );

  gsu_sort u_sort (
    .clk       (clk),
    .rst_n     (core_alive),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (key_valid),
    .in_store  (key_store),
    .in_tag    (key_tag),
    .in_fault  (key_fault),
    .in_keys   (keys),
    .in_tags   (lane_tags),
    .out_valid (sort_valid),
    .out_store (sort_store),
    .out_tag   (sort_tag),
    .out_fault (sort_fault),
    .out_keys  (sort_keys),
    .out_tags  (sort_tags)
  );

  // rank and issue
  logic [BEAT_COUNT_BITS-1:0]   unreserved;
  logic [BEAT_COUNT_BITS-1:0]   unreserved_next;
  logic                         go;
  logic                         reserve;
  logic                         first;
  logic                         last;
  logic                         rank_store;
  logic [TAG_BITS-1:0]          rank_tag;
  logic                         rank_fault;
  logic [LANES-1:0]             element_now;
  logic [LANES*BANK_BITS-1:0]   element_bank;
  logic [LANES*LINE_BITS-1:0]   element_line;
  logic [LANES*LANE_BITS-1:0]   element_lane;
  logic [LANES*BANK_BITS-1:0]   lane_bank;
  logic [LANES*OFFSET_BITS-1:0] lane_offset;

  gsu_rank u_rank (
    .clk             (clk),
    .rst_n           (core_alive),
    .scan_en         (scan_en),
    .in_valid        (sort_valid),
    .in_store        (sort_store),
    .in_tag          (sort_tag),
    .in_fault        (sort_fault),
    .in_keys         (sort_keys),
    .in_tags         (sort_tags),
    .unreserved      (unreserved),
    .unreserved_next (unreserved_next),
    .hold            (hold),
    .go              (go),
    .reserve         (reserve),
    .first           (first),
    .last            (last),
    .rank_store      (rank_store),
    .rank_tag        (rank_tag),
    .rank_fault      (rank_fault),
    .element_now     (element_now),
    .element_bank    (element_bank),
    .element_line    (element_line),
    .element_lane    (element_lane),
    .lane_bank       (lane_bank),
    .lane_offset     (lane_offset)
  );

  logic [BANKS-1:0]             cmd_valid;
  logic                         cmd_write;
  logic [BANKS*LINE_BITS-1:0]   cmd_line;
  logic [BANKS*LANES-1:0]       cmd_lanes;
  logic [LANES*OFFSET_BITS-1:0] cmd_offset;
  logic                         sb_valid;
  logic                         sb_first;
  logic                         sb_last;
  logic [TAG_BITS-1:0]          sb_tag;
  logic                         sb_store;
  logic                         sb_fault;

  gsu_issue u_issue (
    .clk            (clk),
    .rst_n          (core_alive),
    .scan_en        (scan_en),
    .go             (go),
    .first          (first),
    .last           (last),
    .rank_store     (rank_store),
    .rank_tag       (rank_tag),
    .rank_fault     (rank_fault),
    .element_now    (element_now),
    .element_bank   (element_bank),
    .element_line   (element_line),
    .element_lane   (element_lane),
    .lane_bank      (lane_bank),
    .lane_offset    (lane_offset),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_line       (cmd_line),
    .cmd_lanes      (cmd_lanes),
    .cmd_offset     (cmd_offset),
    .sb_valid       (sb_valid),
    .sb_first       (sb_first),
    .sb_last        (sb_last),
    .sb_tag         (sb_tag),
    .sb_store       (sb_store),
    .sb_fault       (sb_fault),
    .conflict_inc   (conflict_inc)
  );

  // store data
  // The head beat leaves when the issue register holds its store's last cycle, because the
  // broadcast register takes that cycle's data at the same edge.
  logic                       pop;
  logic [LANES*ELEM_BITS-1:0] head_data;

  assign pop = sb_valid && sb_store && sb_last;

  gsu_store_buf u_store_buf (
    .clk             (clk),
    .rst_n           (core_alive),
    .scan_en         (scan_en),
    .core_alive      (core_alive),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_data         (st_data),
    .reserve         (reserve),
    .pop             (pop),
    .unreserved      (unreserved),
    .unreserved_next (unreserved_next),
    .head_data       (head_data)
  );

  // broadcast register
  // The partitions take their commands from this register and not from the issue register and the
  // store buffer, so the spine wires to all four of them start at a flop.
  logic [BANKS-1:0]             broadcast_valid;
  logic                         broadcast_write;
  logic [BANKS*LINE_BITS-1:0]   broadcast_line;
  logic [BANKS*LANES-1:0]       broadcast_lanes;
  logic [LANES*OFFSET_BITS-1:0] broadcast_offset;
  logic [LANES*ELEM_BITS-1:0]   broadcast_data;
  logic                         broadcast_store;

  always_ff @(posedge clk) begin
    if (!core_alive) begin
      broadcast_valid <= '0;
    end else begin
      broadcast_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_write <= cmd_write;
    broadcast_line <= cmd_line;
    broadcast_lanes <= cmd_lanes;
    broadcast_offset <= cmd_offset;
  end

  assign broadcast_store = |cmd_valid && cmd_write;

  // Each gate takes four bit positions of all 16 lanes, the order of the partitions' data pins.
  localparam int BROADCAST_GATE_BITS = 4;

  for (genvar group = 0; group < ELEM_BITS / BROADCAST_GATE_BITS; group++) begin : g_broadcast
    logic broadcast_clk;

    gsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (broadcast_store),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [BROADCAST_GATE_BITS-1:0] data_q;

      always_ff @(posedge broadcast_clk) begin
        data_q <= head_data[lane*ELEM_BITS + group*BROADCAST_GATE_BITS +: BROADCAST_GATE_BITS];
      end

      assign broadcast_data[lane*ELEM_BITS + group*BROADCAST_GATE_BITS +: BROADCAST_GATE_BITS] = data_q;
    end
  end

  // bank partitions
  logic [BANKS-1:0][LANES-1:0]           rsp_lanes;
  logic [BANKS-1:0][LANES*ELEM_BITS-1:0] rsp_data;
  // res_valid follows the issue sideband, so the partitions' own valid is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0]                      rsp_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  gsu_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .cmd_valid  (broadcast_valid[0]),
    .cmd_write  (broadcast_write),
    .cmd_line   (broadcast_line[0*LINE_BITS +: LINE_BITS]),
    .cmd_lanes  (broadcast_lanes[0*LANES +: LANES]),
    .cmd_offset (broadcast_offset),
    .cmd_wdata  (broadcast_data),
    .rsp_valid  (rsp_valid[0]),
    .rsp_lanes  (rsp_lanes[0]),
    .rsp_data   (rsp_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  gsu_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .cmd_valid  (broadcast_valid[1]),
    .cmd_write  (broadcast_write),
    .cmd_line   (broadcast_line[1*LINE_BITS +: LINE_BITS]),
    .cmd_lanes  (broadcast_lanes[1*LANES +: LANES]),
    .cmd_offset (broadcast_offset),
    .cmd_wdata  (broadcast_data),
    .rsp_valid  (rsp_valid[1]),
    .rsp_lanes  (rsp_lanes[1]),
    .rsp_data   (rsp_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  gsu_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .cmd_valid  (broadcast_valid[2]),
    .cmd_write  (broadcast_write),
    .cmd_line   (broadcast_line[2*LINE_BITS +: LINE_BITS]),
    .cmd_lanes  (broadcast_lanes[2*LANES +: LANES]),
    .cmd_offset (broadcast_offset),
    .cmd_wdata  (broadcast_data),
    .rsp_valid  (rsp_valid[2]),
    .rsp_lanes  (rsp_lanes[2]),
    .rsp_data   (rsp_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  gsu_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .cmd_valid  (broadcast_valid[3]),
    .cmd_write  (broadcast_write),
    .cmd_line   (broadcast_line[3*LINE_BITS +: LINE_BITS]),
    .cmd_lanes  (broadcast_lanes[3*LANES +: LANES]),
    .cmd_offset (broadcast_offset),
    .cmd_wdata  (broadcast_data),
    .rsp_valid  (rsp_valid[3]),
    .rsp_lanes  (rsp_lanes[3]),
    .rsp_data   (rsp_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out   (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1:BANK_CHAINS] = '0;

  // result
  gsu_result u_result (
    .clk        (clk),
    .rst_n      (core_alive),
    .core_alive (core_alive),
    .sb_valid   (sb_valid),
    .sb_first   (sb_first),
    .sb_last    (sb_last),
    .sb_tag     (sb_tag),
    .sb_store   (sb_store),
    .sb_fault   (sb_fault),
    .rsp_lanes0 (rsp_lanes[0]),
    .rsp_lanes1 (rsp_lanes[1]),
    .rsp_lanes2 (rsp_lanes[2]),
    .rsp_lanes3 (rsp_lanes[3]),
    .rsp_data0  (rsp_data[0]),
    .rsp_data1  (rsp_data[1]),
    .rsp_data2  (rsp_data[2]),
    .rsp_data3  (rsp_data[3]),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_lanes  (res_lanes),
    .res_fault  (res_fault),
    .res_data   (res_data)
  );

endmodule
