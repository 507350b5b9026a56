// This module holds the core ends of the register handshakes: the bound, the fault record, the
// conflict counter and the snapshot that carries them back to hclk. Every edge applies the
// handshake rules in a fixed order: the link state, the record and counter clear for an AHB reset,
// the bound and clear transfers from hclk, the fault record, and last a new snapshot when its
// content has changed and the one before it was acknowledged. The snapshot also carries the echoes
// that acknowledge the bound and clear transfers.
module gsu_core_regs
  import gsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ahb_reset_n,
  input  logic                  scan_en,
  output logic [BOUND_BITS-1:0] bound,
  output logic                  core_ready,
  input  logic                  fault_valid,
  input  logic [LANE_BITS-1:0]  fault_lane,
  input  logic [TAG_BITS-1:0]   fault_tag,
  input  logic [INDEX_BITS-1:0] fault_index,
  input  logic                  conflict_inc,
  input  logic                  core_release,
  input  logic                  bound_request,
  input  logic [BOUND_BITS-1:0] bound_data,
  input  logic                  clear_request,
  input  logic                  snapshot_ack,
  output logic                  ahb_release,
  output logic                  snapshot_request,
  output logic                  snapshot_bound_echo,
  output logic                  snapshot_clear_echo,
  output logic                  snapshot_fault_valid,
  output logic [LANE_BITS-1:0]  snapshot_fault_lane,
  output logic [TAG_BITS-1:0]   snapshot_fault_tag,
  output logic [INDEX_BITS-1:0] snapshot_fault_index,
  output logic [31:0]           snapshot_count
);

  logic                  ahb_up;
  logic                  ahb_running;
  logic                  ahb_reset_ack;
  logic                  settled_q;
  logic                  bound_toggle;
  logic                  clear_toggle;
  logic                  ack_toggle;
  logic                  linked;

  logic                  ready_q;
  logic                  ready_next;
  logic [BOUND_BITS-1:0] bound_q;
  logic                  bound_load;
  logic                  bound_seen_q;
  logic                  bound_seen_next;
  logic                  clear_seen_q;
  logic                  clear_seen_next;
  logic                  snapshot_request_q;
  logic                  snapshot_request_next;
  logic                  snapshot_sent_q;
  logic                  snapshot_sent_next;
  logic                  cleared;
  logic                  record;
  logic                  send;

  logic                  fault_valid_q;
  logic                  fault_valid_next;
  logic [LANE_BITS-1:0]  fault_lane_q;
  logic [LANE_BITS-1:0]  fault_lane_next;
  logic [TAG_BITS-1:0]   fault_tag_q;
  logic [TAG_BITS-1:0]   fault_tag_next;
  logic [INDEX_BITS-1:0] fault_index_q;
  logic [INDEX_BITS-1:0] fault_index_next;
  logic [31:0]           count_q;
  logic [31:0]           count_next;
  logic                  count_clear;

  logic                  snapshot_bound_echo_q;
  logic                  snapshot_clear_echo_q;
  logic                  snapshot_fault_valid_q;
  logic [LANE_BITS-1:0]  snapshot_fault_lane_q;
  logic [TAG_BITS-1:0]   snapshot_fault_tag_q;
  logic [INDEX_BITS-1:0] snapshot_fault_index_q;
  logic [31:0]           snapshot_count_q;

  logic                  bound_clk;
  logic                  record_clk;
  logic                  count_clk;
  logic                  snapshot_clk;

  // synchronizers from hclk
  gsu_sync u_bound_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bound_request),
    .q     (bound_toggle)
  );

  gsu_sync u_clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clear_request),
    .q     (clear_toggle)
  );

  gsu_sync u_snapshot_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snapshot_ack),
    .q     (ack_toggle)
  );

  // link to hclk
  // The AHB reset clears ahb_up at once, and our logic reads it only through ahb_running.
  // ahb_release rises two edges after ahb_up, once ahb_running has been low, so hclk cannot link
  // again before we have applied its reset. core_release is the same from hclk. It falls only with
  // our own reset, which clears its synchronizer at the same edge.
  gsu_reset_sync u_ahb_reset_sync (
    .clk         (clk),
    .async_rst_n (ahb_reset_n),
    .sync_rst_n  (ahb_up)
  );

  gsu_sync u_ahb_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ahb_up),
    .q     (ahb_running)
  );

  gsu_reset_sync u_ahb_release_sync (
    .clk         (clk),
    .async_rst_n (ahb_up),
    .sync_rst_n  (ahb_release)
  );

  gsu_sync u_ahb_reset_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_release),
    .q     (ahb_reset_ack)
  );

  // The link comes up one edge after its conditions, so the toggle synchronizers have flushed the
  // values that hclk dropped in its reset.
  always_ff @(posedge clk) begin
    settled_q <= rst_n && ahb_running && ahb_reset_ack;
  end

  assign linked = rst_n && ahb_running && ahb_reset_ack && settled_q;

  // handshake rules of one edge
  always_comb begin
    ready_next = ready_q;
    bound_load = 1'b0;
    bound_seen_next = bound_seen_q;
    clear_seen_next = clear_seen_q;
    snapshot_request_next = snapshot_request_q;
    snapshot_sent_next = snapshot_sent_q;
    cleared = 1'b0;
    count_clear = 1'b0;

    if (!rst_n) begin
      snapshot_request_next = 1'b0;
      snapshot_sent_next = 1'b0;
      bound_seen_next = 1'b0;
      clear_seen_next = 1'b0;
      ready_next = 1'b0;
      cleared = 1'b1;
      count_clear = 1'b1;
    end else begin
      // An AHB reset drops the count when it arrives. The record stays cleared until the link is
      // up again, so that it also drops the fault of the last request taken before req_ready
      // falls when the reset reaches ahb_running one edge late.
      if (!ahb_running) begin
        count_clear = 1'b1;
      end

      if (!linked) begin
        cleared = 1'b1;
        snapshot_request_next = 1'b0;
        snapshot_sent_next = 1'b0;
        bound_seen_next = 1'b0;
        clear_seen_next = 1'b0;
        ready_next = 1'b0;
      end else begin
        if (bound_toggle != bound_seen_q) begin
          bound_load = 1'b1;
          ready_next = 1'b1;
          bound_seen_next = bound_toggle;
        end

        if (clear_toggle != clear_seen_q) begin
          clear_seen_next = clear_toggle;
          cleared = 1'b1;
        end
      end
    end
  end

  // A fault at the edge at which the clear arrives was written before it, so it is dropped.
  assign record = fault_valid && !cleared && !fault_valid_q;
  assign fault_valid_next = record || (fault_valid_q && !cleared);
  assign fault_lane_next = cleared ? '0 : (record ? fault_lane : fault_lane_q);
  assign fault_tag_next = cleared ? '0 : (record ? fault_tag : fault_tag_q);
  assign fault_index_next = cleared ? '0 : (record ? fault_index : fault_index_q);

  assign count_next = count_clear ? '0 : count_q + 32'(conflict_inc);

  // snapshot, sent after the link comes up and whenever its content changes
  assign send = linked && ack_toggle == snapshot_request_q
              && (!snapshot_sent_q
                  || snapshot_bound_echo_q != bound_seen_next
                  || snapshot_clear_echo_q != clear_seen_next
                  || snapshot_fault_valid_q != fault_valid_next
                  || snapshot_count_q != count_next);

  // handshake registers
  always_ff @(posedge clk) begin
    ready_q <= ready_next;
    bound_seen_q <= bound_seen_next;
    clear_seen_q <= clear_seen_next;
    snapshot_request_q <= send ? !snapshot_request_next : snapshot_request_next;
    snapshot_sent_q <= send || snapshot_sent_next;
    fault_valid_q <= fault_valid_next;
  end

  // bound
  // The bound keeps its value while the link is down, because a request taken in the cycle in
  // which core_ready falls is still checked against it.
  gsu_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (bound_load),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    bound_q <= bound_data;
  end

  // fault record
  gsu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record || cleared),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    fault_lane_q <= fault_lane_next;
    fault_tag_q <= fault_tag_next;
    fault_index_q <= fault_index_next;
  end

  // conflict counter
  gsu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (conflict_inc || count_clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_q <= count_next;
  end

  // snapshot data
  gsu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_bound_echo_q <= bound_seen_next;
    snapshot_clear_echo_q <= clear_seen_next;
    snapshot_fault_valid_q <= fault_valid_next;
    snapshot_fault_lane_q <= fault_lane_next;
    snapshot_fault_tag_q <= fault_tag_next;
    snapshot_fault_index_q <= fault_index_next;
    snapshot_count_q <= count_next;
  end

  // outputs
  assign bound = bound_q;
  assign core_ready = ready_q;

  assign snapshot_request = snapshot_request_q;
  assign snapshot_bound_echo = snapshot_bound_echo_q;
  assign snapshot_clear_echo = snapshot_clear_echo_q;
  assign snapshot_fault_valid = snapshot_fault_valid_q;
  assign snapshot_fault_lane = snapshot_fault_lane_q;
  assign snapshot_fault_tag = snapshot_fault_tag_q;
  assign snapshot_fault_index = snapshot_fault_index_q;
  assign snapshot_count = snapshot_count_q;

endmodule
