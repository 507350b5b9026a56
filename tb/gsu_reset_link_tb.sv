// FAULT after a one-cycle hresetn, with a late fall on the AHB reset's way into its copy in clk
`timescale 1ns/1ps

module gsu_reset_link_tb;

  localparam real DRIVE = 0.2;
  localparam real WATCHDOG_NS = 20000.0;
  localparam logic [11:0] FAULT = 12'h004;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [2:0] WORD = 3'b010;
  localparam int TRIALS = 10;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic req_store = 1'b0;
  logic [7:0] req_tag = '0;
  logic [15:0] req_base = '0;
  logic [255:0] req_index = '0;
  logic [15:0] req_mask = '0;
  logic st_valid = 1'b0;
  logic st_ready;
  logic [1023:0] st_data = '0;
  logic res_valid;
  logic [7:0] res_tag;
  logic [15:0] res_lanes;
  logic res_fault;
  logic [1023:0] res_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  assign hready = hreadyout;

  gsu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_store (req_store),
    .req_tag   (req_tag),
    .req_base  (req_base),
    .req_index (req_index),
    .req_mask  (req_mask),
    .st_valid  (st_valid),
    .st_ready  (st_ready),
    .st_data   (st_data),
    .res_valid (res_valid),
    .res_tag   (res_tag),
    .res_lanes (res_lanes),
    .res_fault (res_fault),
    .res_data  (res_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run control
  real fall_delay = 0.1;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, cycle, text);
  endtask

  task automatic stop_bench();
    $display("bench reset_link, fall delay %0.3f ns: %0d errors, %0.0f ns", fall_delay, errors, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    stop_bench();
  end

  // ------------------------------------------------------------------
  // Late fall into the synchronized copy

  // The reset synchronizer's output (ahb_up) reaches the first flop of its synchronized copy
  // (ahb_running) fall_delay later when it falls and at once when it rises, as on a netlist whose
  // wire there has a slow falling edge. Icarus joins a port to the net outside it, so forcing the
  // flop's input would also delay ahb_up at the release synchronizer. The bench forces the first
  // flop instead, with a copy of it that samples the late signal.
  logic ahb_up_late;
  logic meta_late = 1'b0;

  always @(dut.u_regs.u_core.ahb_up) begin
    if (dut.u_regs.u_core.ahb_up === 1'b0) ahb_up_late <= #(fall_delay) 1'b0;
    else ahb_up_late <= dut.u_regs.u_core.ahb_up;
  end

  always @(posedge clk) begin
    if (!dut.u_regs.u_core.rst_n) meta_late <= 1'b0;
    else meta_late <= ahb_up_late;
  end

  initial begin
    if (!$value$plusargs("fall_delay_ns=%f", fall_delay)) fall_delay = 0.1;
    force dut.u_regs.u_core.u_ahb_up_sync.meta_q = meta_late;
  end

  // ------------------------------------------------------------------
  // Clocks

  // clk rises at 0.5 ns and every 1 ns after. hclk runs at 2 ns, and a trial stretches one of its
  // low phases to put its next rising edge a chosen time ahead of a clk edge.
  real hclk_stretch = 0.0;

  initial begin
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      #(1.0 + hclk_stretch);
      hclk_stretch = 0.0;
    end
  end

  // ------------------------------------------------------------------
  // Requests

  // Every request is a load whose lane 0 faults under any bound up to 0xfff0. The bench offers one
  // at every clk edge while offering is set, with a new tag after each accept.
  bit offering = 1'b0;
  bit taken = 1'b0;
  longint accept_edge [0:255];
  int accept_count = 0;
  int result_count = 0;
  logic [7:0] next_result = '0;

  // trial state
  bit watch_ready = 1'b0;
  bit tracing = 1'b0;
  longint reset_edge = -1;
  longint ready_low_edge = -1;
  longint trace_edge [$];
  string trace_text [$];
  string line;

  always @(posedge clk) begin
    cycle = cycle + 1;
    taken = 1'b0;

    // values as sampled at the edge
    if (tracing) begin
      line = $sformatf("req_ready %b, ahb_up %b, late copy %b, first flop %b, ahb_running %b, core record %b tag %02x",
                       req_ready, dut.u_regs.u_core.ahb_up, ahb_up_late, dut.u_regs.u_core.u_ahb_up_sync.meta_q,
                       dut.u_regs.u_core.ahb_running, dut.u_regs.u_core.fault_valid_q, dut.u_regs.u_core.fault_tag_q);
      if (req_valid && req_ready === 1'b1) line = {line, $sformatf(", takes tag %02x", req_tag)};
      trace_edge.push_back(cycle);
      trace_text.push_back(line);
    end

    if (req_valid && req_ready === 1'b1) begin
      accept_edge[req_tag] = cycle;
      accept_count++;
      taken = 1'b1;
    end
    if (watch_ready && req_ready !== 1'b1) begin
      watch_ready = 1'b0;
      ready_low_edge = cycle;
      offering = 1'b0;
    end

    if (res_valid === 1'b1) begin
      if (res_tag !== next_result || res_fault !== 1'b1 || res_lanes !== 16'h0000) begin
        fail($sformatf("result tag %02x lanes %04x fault %b, expected tag %02x lanes 0000 fault 1", res_tag, res_lanes, res_fault, next_result));
      end
      next_result = res_tag + 1;
      result_count++;
    end
  end

  always @(posedge clk) begin
    #(DRIVE);
    if (taken) req_tag = req_tag + 1;
    req_valid = offering;
    req_mask = 16'h0001;
    req_base = 16'($urandom);
    req_index = {16{16'hfff0}};
  end

  // ------------------------------------------------------------------
  // AHB reads

  // With align clear, the address phase is driven at once.
  task automatic ahb_read(input logic [11:0] address, input bit align, output logic [31:0] value);
    if (align) begin
      @(posedge hclk);
      #(DRIVE);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #(DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    value = hrdata;
    if (hresp !== 1'b0) fail($sformatf("read of %03x got ERROR", address));
  endtask

  task automatic poll_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, output logic [31:0] value);
    int tries;
    tries = 0;
    do begin
      ahb_read(address, 1'b1, value);
      tries++;
    end while ((value & mask) !== expected && tries < 200);
    if ((value & mask) !== expected) fail($sformatf("%03x reads %08x, waited for %08x under %08x", address, value, expected, mask));
  endtask

  // ------------------------------------------------------------------
  // One trial

  // hresetn is sampled low at exactly one hclk edge, lead ns before a clk edge, while a faulting
  // load is taken at every clk edge. The record of an earlier load is in FAULT when it falls.
  task automatic trial(input real lead);
    logic [31:0] value;
    logic [31:0] first_read;
    logic [7:0] tag;
    longint first_edge;
    longint taken_at;
    int count;
    real ahead;
    real stretch;

    poll_read(STATUS, 32'h1, 32'h1, value);
    ahb_read(FAULT, 1'b1, value);
    if (value !== 32'h0) fail($sformatf("FAULT reads %08x before the trial", value));
    for (int k = 0; k < 256; k++) accept_edge[k] = -1;
    count = accept_count;
    offering = 1'b1;
    wait (accept_count > count);
    first_edge = cycle;
    poll_read(FAULT, 32'h8000_0000, 32'h8000_0000, value);

    // stretch the coming low phase so that the next hclk edge falls lead ns ahead of a clk edge
    @(posedge hclk);
    ahead = 0.5 - ($realtime + 2.0);
    ahead = ahead - $floor(ahead);
    stretch = ahead - lead;
    if (stretch < 0.0) stretch = stretch + 1.0;
    hclk_stretch = stretch;
    #(DRIVE);
    hresetn = 1'b0;
    trace_edge.delete();
    trace_text.delete();
    tracing = 1'b1;
    @(posedge hclk);
    reset_edge = cycle;
    watch_ready = 1'b1;
    $display("trial: hresetn low at the hclk edge %0.3f ns after clk edge e0 (%0d), FAULT holds tag %02x taken at e%0d",
             1.0 - lead, reset_edge, value[23:16], accept_edge[value[23:16]] - reset_edge);

    // the first transfer after the reset is taken at once, and reads the reset value
    #(DRIVE);
    hresetn = 1'b1;
    ahb_read(FAULT, 1'b0, first_read);
    if (first_read !== 32'h0) fail($sformatf("FAULT reads %08x at the first transfer after hresetn", first_read));
    wait (!watch_ready);
    repeat (4) @(posedge clk);
    tracing = 1'b0;
    foreach (trace_edge[k]) $display("  e%0d: %s", trace_edge[k] - reset_edge, trace_text[k]);

    if (ready_low_edge - reset_edge < 5 || ready_low_edge - reset_edge > 6) begin
      fail($sformatf("req_ready first low at e%0d, expected e5 or e6", ready_low_edge - reset_edge));
    end

    // a load taken at every edge until req_ready fell, and none after
    count = 0;
    for (int k = 0; k < 256; k++) begin
      taken_at = accept_edge[k];
      if (taken_at >= ready_low_edge) fail($sformatf("tag %02x taken at e%0d, with req_ready low from e%0d", k, taken_at - reset_edge, ready_low_edge - reset_edge));
      if (taken_at >= first_edge) count++;
    end
    if (count != ready_low_edge - first_edge) fail($sformatf("bench fault: %0d loads taken in the %0d edges before req_ready fell", count, ready_low_edge - first_edge));

    // The core clears its record at the third or fourth clk edge after the reset edge, and no
    // fault of a load taken before req_ready falls may be recorded.
    poll_read(STATUS, 32'h1, 32'h1, value);
    wait (result_count == accept_count);
    repeat (40) @(posedge hclk);
    for (int k = 0; k < 3; k++) begin
      ahb_read(FAULT, 1'b1, value);
      if (value[31]) begin
        tag = value[23:16];
        taken_at = accept_edge[tag] - reset_edge;
        if (accept_edge[tag] < 0) fail($sformatf("FAULT reads %08x, a tag that no load of this trial had", value));
        else if (taken_at <= 0) fail($sformatf("FAULT reads %08x after hresetn: tag %02x was taken at e%0d, before the reset edge", value, tag, taken_at));
        else fail($sformatf("FAULT reads %08x after hresetn: tag %02x was taken at e%0d, before req_ready fell at e%0d", value, tag, taken_at, ready_low_edge - reset_edge));
        break;
      end
      repeat (10) @(posedge hclk);
    end
    $display("trial done: FAULT %08x after the reset", value);

    // clear a record left behind, so the next trial starts from an empty one
    if (value[31]) begin
      @(posedge hclk);
      #(DRIVE);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = FAULT;
      hwrite = 1'b1;
      do @(posedge hclk); while (hreadyout !== 1'b1);
      #(DRIVE);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = 32'h8000_0000;
      do @(posedge hclk); while (hreadyout !== 1'b1);
      poll_read(FAULT, 32'h8000_0000, 32'h0, value);
    end
  endtask

  // ------------------------------------------------------------------
  // Run

  real leads [0:TRIALS-1];

  initial begin
    leads[0] = 0.02;
    leads[1] = 0.05;
    leads[2] = 0.08;
    leads[3] = 0.095;
    leads[4] = 0.15;
    leads[5] = 0.3;
    leads[6] = 0.5;
    leads[7] = 0.7;
    leads[8] = 0.9;
    leads[9] = 0.04;
    #0.01;
    $display("bench reset_link, fall of ahb_up into ahb_running delayed %0.3f ns", fall_delay);
    repeat (3) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    for (int k = 0; k < TRIALS; k++) trial(leads[k]);
    stop_bench();
  end

endmodule
