// AHB register block: the hclk slave and the core ends of its handshakes
module gsu_regs
  import gsu_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic [BOUND_BITS-1:0] bound,
  output logic                  core_ready,
  input  logic                  fault_valid,
  input  logic [LANE_BITS-1:0]  fault_lane,
  input  logic [TAG_BITS-1:0]   fault_tag,
  input  logic [INDEX_BITS-1:0] fault_index,
  input  logic                  conflict_inc
);

  // hclk to clk
  logic                  ahb_reset_n;
  logic                  core_release;
  logic                  bound_request;
  logic [BOUND_BITS-1:0] bound_data;
  logic                  clear_request;
  logic                  snapshot_ack;

  // clk to hclk
  logic                  ahb_release;
  logic                  snapshot_request;
  logic                  snapshot_bound_echo;
  logic                  snapshot_clear_echo;
  logic                  snapshot_fault_valid;
  logic [LANE_BITS-1:0]  snapshot_fault_lane;
  logic [TAG_BITS-1:0]   snapshot_fault_tag;
  logic [INDEX_BITS-1:0] snapshot_fault_index;
  logic [31:0]           snapshot_count;

  gsu_ahb u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .core_rst_n           (rst_n),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hrdata               (hrdata),
    .hresp                (hresp),
    .ahb_reset_n          (ahb_reset_n),
    .core_release         (core_release),
    .bound_request        (bound_request),
    .bound_data           (bound_data),
    .clear_request        (clear_request),
    .snapshot_ack         (snapshot_ack),
    .ahb_release          (ahb_release),
    .snapshot_request     (snapshot_request),
    .snapshot_bound_echo  (snapshot_bound_echo),
    .snapshot_clear_echo  (snapshot_clear_echo),
    .snapshot_fault_valid (snapshot_fault_valid),
    .snapshot_fault_lane  (snapshot_fault_lane),
    .snapshot_fault_tag   (snapshot_fault_tag),
    .snapshot_fault_index (snapshot_fault_index),
    .snapshot_count       (snapshot_count)
  );

  gsu_core_regs u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ahb_reset_n          (ahb_reset_n),
    .scan_en              (scan_en),
    .bound                (bound),
    .core_ready           (core_ready),
    .fault_valid          (fault_valid),
    .fault_lane           (fault_lane),
    .fault_tag            (fault_tag),
    .fault_index          (fault_index),
    .conflict_inc         (conflict_inc),
    .core_release         (core_release),
    .bound_request        (bound_request),
    .bound_data           (bound_data),
    .clear_request        (clear_request),
    .snapshot_ack         (snapshot_ack),
    .ahb_release          (ahb_release),
    .snapshot_request     (snapshot_request),
    .snapshot_bound_echo  (snapshot_bound_echo),
    .snapshot_clear_echo  (snapshot_clear_echo),
    .snapshot_fault_valid (snapshot_fault_valid),
    .snapshot_fault_lane  (snapshot_fault_lane),
    .snapshot_fault_tag   (snapshot_fault_tag),
    .snapshot_fault_index (snapshot_fault_index),
    .snapshot_count       (snapshot_count)
  );

endmodule
