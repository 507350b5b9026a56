// AHB-Lite slave with the BOUND, FAULT, CONFLICTS and STATUS registers, and the hclk ends of the
// handshakes with the core. Every edge applies the handshake rules in a fixed order: the link state,
// the snapshot from the core with its bound and clear acknowledges, one bound transfer (a waiting
// BOUND write or the resend after a reset), one clear transfer, and last a new BOUND write or FAULT
// clear, taken at the edge that brings its data. Such a write holds hreadyout low until the core
// acknowledges it, and ends with ERROR at an edge where the core's reset is seen here.
module gsu_ahb
  import gsu_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  hsel,
  // Byte lanes are not decoded, and hwdata bits 30 to 17 belong to no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,
  output logic                  ahb_reset_n,
  output logic                  core_release,
  output logic                  bound_request,
  output logic [BOUND_BITS-1:0] bound_data,
  output logic                  clear_request,
  output logic                  snapshot_ack,
  input  logic                  ahb_release,
  input  logic                  snapshot_request,
  input  logic                  snapshot_bound_echo,
  input  logic                  snapshot_clear_echo,
  input  logic                  snapshot_fault_valid,
  input  logic [LANE_BITS-1:0]  snapshot_fault_lane,
  input  logic [TAG_BITS-1:0]   snapshot_fault_tag,
  input  logic [INDEX_BITS-1:0] snapshot_fault_index,
  input  logic [31:0]           snapshot_count
);

  typedef enum logic [1:0] {
    WRITE_NONE,
    WRITE_BOUND,
    WRITE_CLEAR
  } write_t;

  // Every index below the memory size passes.
  localparam logic [BOUND_BITS-1:0] BOUND_RESET = BOUND_BITS'(1 << ADDR_BITS);

  localparam logic [9:0] OFFSET_BOUND = 10'h000;
  localparam logic [9:0] OFFSET_FAULT = 10'h001;
  localparam logic [9:0] OFFSET_CONFLICTS = 10'h002;
  localparam logic [9:0] OFFSET_STATUS = 10'h003;

  logic                  snapshot_toggle;
  logic                  ahb_reset_n_q;
  logic                  core_up;
  logic                  core_running;
  logic                  core_reset_ack;
  logic                  settled_q;
  logic                  linked;

  logic [BOUND_BITS-1:0] bound_q;
  logic                  bound_load;
  logic                  dirty_q;
  logic                  dirty_next;
  logic                  bound_request_q;
  logic                  bound_request_next;
  logic [BOUND_BITS-1:0] bound_data_q;
  logic [BOUND_BITS-1:0] bound_data_next;
  logic                  bound_launch;
  logic                  bound_ack_q;
  logic                  bound_ack_next;
  logic                  clear_request_q;
  logic                  clear_request_next;
  logic                  clear_ack_q;
  logic                  clear_ack_next;
  logic                  snapshot_ack_q;
  logic                  snapshot_ack_next;
  write_t                write_q;
  write_t                write_next;
  logic [BOUND_BITS-1:0] write_value_q;
  logic                  value_load;
  logic                  launched_q;
  logic                  launched_next;
  logic                  copy_load;
  logic                  copy_clear;
  logic                  refuse;

  logic                  fault_valid_q;
  logic [LANE_BITS-1:0]  fault_lane_q;
  logic [TAG_BITS-1:0]   fault_tag_q;
  logic [INDEX_BITS-1:0] fault_index_q;
  logic [31:0]           conflicts_q;

  logic                  start;
  logic                  word;
  logic [9:0]            offset;
  logic                  bound_write_q;
  logic                  fault_write_q;
  logic                  clear_write;
  logic                  read_bound_q;
  logic                  read_fault_q;
  logic                  read_conflicts_q;
  logic                  read_status_q;
  logic                  error_first_q;
  logic                  error_second_q;
  logic                  status;

  logic                  bound_clk;
  logic                  data_clk;
  logic                  value_clk;
  logic                  copy_clk;

  // synchronizers from the core
  gsu_sync u_snapshot_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_toggle)
  );

  // AHB reset to the core
  // hresetn leaves hclk only as sampled here, so the core gets exactly the resets that our registers
  // get, and the port needs no timing exception into clk.
  always_ff @(posedge hclk) begin
    ahb_reset_n_q <= hresetn;
  end

  assign ahb_reset_n = ahb_reset_n_q;

  // link to the core
  // The core's reset clears core_up at once, and our logic reads it only through core_running, so
  // every flop here sees the core reset at the same edge. core_release, a second reset synchronizer
  // behind core_up, rises two edges after core_up, by which time core_running has been low for at
  // least one edge. The core waits for core_release, so it cannot link again before we have applied
  // its reset. ahb_release is the same from the core, and only our own reset clears its synchronizer.
  gsu_reset_sync u_core_reset_sync (
    .clk         (hclk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_up)
  );

  gsu_sync u_core_up_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_up),
    .q     (core_running)
  );

  gsu_reset_sync u_core_release_sync (
    .clk         (hclk),
    .async_rst_n (core_up),
    .sync_rst_n  (core_release)
  );

  // ahb_release falls after the edge that first takes hresetn low, through paths into clk and back
  // that the constraints bound only to a few ns. The acknowledge stays cleared one edge longer, so
  // it never samples that fall.
  gsu_sync u_core_reset_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn && ahb_reset_n_q),
    .d     (ahb_release),
    .q     (core_reset_ack)
  );

  // The link comes up one edge after its conditions, so the snapshot synchronizer has flushed a
  // toggle that the core dropped in its reset.
  always_ff @(posedge hclk) begin
    settled_q <= hresetn && core_running && core_reset_ack;
  end

  assign linked = core_running && core_reset_ack && settled_q;

  // handshake rules of one edge
  always_comb begin
    bound_load = 1'b0;
    dirty_next = dirty_q;
    bound_request_next = bound_request_q;
    bound_data_next = bound_q;
    bound_launch = 1'b0;
    bound_ack_next = bound_ack_q;
    clear_request_next = clear_request_q;
    clear_ack_next = clear_ack_q;
    snapshot_ack_next = snapshot_ack_q;
    write_next = write_q;
    value_load = 1'b0;
    launched_next = launched_q;
    copy_load = 1'b0;
    copy_clear = 1'b0;
    refuse = 1'b0;

    if (!hresetn) begin
      bound_request_next = 1'b0;
      clear_request_next = 1'b0;
      snapshot_ack_next = 1'b0;
      bound_ack_next = 1'b0;
      clear_ack_next = 1'b0;
      dirty_next = 1'b1;
      copy_clear = 1'b1;
      bound_load = 1'b1;
      write_next = WRITE_NONE;
      launched_next = 1'b0;
    end else begin
      if (!linked) begin
        bound_request_next = 1'b0;
        clear_request_next = 1'b0;
        snapshot_ack_next = 1'b0;
        bound_ack_next = 1'b0;
        clear_ack_next = 1'b0;
        dirty_next = 1'b1;
        copy_clear = 1'b1;

        // ERROR while the core is in reset, else wait for the link
        if (!core_running && write_q != WRITE_NONE) begin
          write_next = WRITE_NONE;
          launched_next = 1'b0;
          refuse = 1'b1;
        end else begin
          launched_next = 1'b0;
        end
      end else begin
        // snapshot from the core
        if (snapshot_toggle != snapshot_ack_q) begin
          bound_ack_next = snapshot_bound_echo;
          clear_ack_next = snapshot_clear_echo;
          copy_load = 1'b1;
          snapshot_ack_next = snapshot_toggle;

          if (bound_request_q != bound_ack_q && snapshot_bound_echo == bound_request_q) begin
            if (write_q == WRITE_BOUND && launched_q) begin
              bound_load = 1'b1;
              write_next = WRITE_NONE;
              launched_next = 1'b0;
            end
            dirty_next = 1'b0;
          end

          if (clear_request_q != clear_ack_q && snapshot_clear_echo == clear_request_q
              && write_q == WRITE_CLEAR && launched_q) begin
            write_next = WRITE_NONE;
            launched_next = 1'b0;
          end
        end

        // bound transfer, a waiting write before the resend
        if (bound_request_q == bound_ack_next) begin
          if (write_next == WRITE_BOUND && !launched_next) begin
            bound_request_next = !bound_request_q;
            bound_data_next = write_value_q;
            bound_launch = 1'b1;
            launched_next = 1'b1;
          end else if (dirty_next) begin
            bound_request_next = !bound_request_q;
            bound_launch = 1'b1;
          end
        end

        // clear transfer
        if (clear_request_q == clear_ack_next && write_next == WRITE_CLEAR && !launched_next) begin
          clear_request_next = !clear_request_q;
          launched_next = 1'b1;
        end
      end

      // new BOUND write or FAULT clear
      if (bound_write_q) begin
        write_next = WRITE_BOUND;
        value_load = 1'b1;
        launched_next = 1'b0;
      end else if (clear_write) begin
        write_next = WRITE_CLEAR;
        launched_next = 1'b0;
      end
    end
  end

  // handshake registers
  always_ff @(posedge hclk) begin
    dirty_q <= dirty_next;
    bound_request_q <= bound_request_next;
    bound_ack_q <= bound_ack_next;
    clear_request_q <= clear_request_next;
    clear_ack_q <= clear_ack_next;
    snapshot_ack_q <= snapshot_ack_next;
    write_q <= write_next;
    launched_q <= launched_next;
  end

  // held values
  gsu_clock_gate u_bound_gate (
    .clk         (hclk),
    .enable      (bound_load),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    if (!hresetn) begin
      bound_q <= BOUND_RESET;
    end else begin
      bound_q <= write_value_q;
    end
  end

  gsu_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (bound_launch),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bound_data_q <= bound_data_next;
  end

  gsu_clock_gate u_value_gate (
    .clk         (hclk),
    .enable      (value_load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    write_value_q <= hwdata[BOUND_BITS-1:0];
  end

  // FAULT and CONFLICTS copies
  gsu_clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (copy_load || copy_clear),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (copy_clear) begin
      fault_valid_q <= 1'b0;
      fault_lane_q <= '0;
      fault_tag_q <= '0;
      fault_index_q <= '0;
      conflicts_q <= '0;
    end else begin
      fault_valid_q <= snapshot_fault_valid;
      fault_lane_q <= snapshot_fault_lane;
      fault_tag_q <= snapshot_fault_tag;
      fault_index_q <= snapshot_fault_index;
      conflicts_q <= snapshot_count;
    end
  end

  // address phase
  assign start = hsel && htrans[1] && hready;
  assign clear_write = fault_write_q && hwdata[31];
  assign word = hsize == 3'b010;
  assign offset = haddr[11:2];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bound_write_q <= 1'b0;
      fault_write_q <= 1'b0;
      read_bound_q <= 1'b0;
      read_fault_q <= 1'b0;
      read_conflicts_q <= 1'b0;
      read_status_q <= 1'b0;
      error_first_q <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      bound_write_q <= start && word && hwrite && offset == OFFSET_BOUND;
      fault_write_q <= start && word && hwrite && offset == OFFSET_FAULT;
      read_bound_q <= start && word && !hwrite && offset == OFFSET_BOUND;
      read_fault_q <= start && word && !hwrite && offset == OFFSET_FAULT;
      read_conflicts_q <= start && word && !hwrite && offset == OFFSET_CONFLICTS;
      read_status_q <= start && word && !hwrite && offset == OFFSET_STATUS;
      error_first_q <= (start && !word) || refuse;
      error_second_q <= error_first_q;
    end
  end

  // data phase
  assign status = linked && !dirty_q && bound_request_q == bound_ack_q;

  // The first data cycle of a BOUND or FAULT write always waits, because hwdata[31] is not known
  // before its edge.
  assign hreadyout = !(error_first_q || bound_write_q || fault_write_q || write_q != WRITE_NONE);
  assign hresp = error_first_q || error_second_q;

  assign hrdata = ({32{read_bound_q}} & 32'(bound_q))
                | ({32{read_fault_q}} & {fault_valid_q, 3'b000, fault_lane_q, fault_tag_q, fault_index_q})
                | ({32{read_conflicts_q}} & conflicts_q)
                | ({32{read_status_q}} & 32'(status));

  // to the core
  assign bound_request = bound_request_q;
  assign bound_data = bound_data_q;
  assign clear_request = clear_request_q;
  assign snapshot_ack = snapshot_ack_q;

endmodule
