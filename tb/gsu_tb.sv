// Self-checking top-level testbench of the gather-scatter combining unit
`timescale 1ns/1ps

package gsu_tb_pkg;

  localparam int LANES = 16;
  localparam int ELEMENTS = 4096;

  // request shapes
  localparam int UNIT = 0;
  localparam int SPREAD = 1;
  localparam int CONFLICT = 2;
  localparam int SCATTERED = 3;
  localparam int LOCAL = 4;

  // store data patterns
  localparam logic [1:0] RANDOM = 2'd0;
  localparam logic [1:0] SAME = 2'd1;
  localparam logic [1:0] HALVES = 2'd2;

  // records
  typedef struct packed {
    logic         store;
    logic [7:0]   tag;
    logic [15:0]  base;
    logic [15:0]  mask;
    logic [255:0] index;
    logic [31:0]  gap;
    logic [31:0]  ordinal;
  } request_t;

  // beat data is made when it is first offered
  typedef struct packed {
    logic [1:0]    pattern;
    logic [63:0]   word;
    logic          ahead;
    logic [31:0]   delay;
    logic [31:0]   ordinal;
  } beat_t;

  // Kept in a class because a module's functions are copied into every caller when the bench is
  // verilated, while a class's are called, and the copies made the test process too large to compile
  class stimulus;

    static function logic [11:0] element(input logic [15:0] base, input logic [255:0] index, input int lane);
      logic [16:0] sum;
      sum = base + index[16 * lane +: 16];
      return sum[11:0];
    endfunction

    static function int issue_cycles(input logic [15:0] base, input logic [255:0] index, input logic [15:0] active);
      logic [127:0] lines [0:3];
      logic [11:0] address;
      int most;
      int count;
      for (int bank = 0; bank < 4; bank++) lines[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (active[lane]) begin
          address = element(base, index, lane);
          lines[address[4:3]][address[11:5]] = 1'b1;
        end
      end
      most = 1;
      for (int bank = 0; bank < 4; bank++) begin
        count = $countones(lines[bank]);
        if (count > most) most = count;
      end
      return most;
    endfunction

    static function logic [1023:0] random_beat();
      logic [1023:0] data;
      for (int word = 0; word < 32; word++) data[32 * word +: 32] = $urandom;
      return data;
    endfunction

    static function logic [255:0] unit_index(input int first);
      logic [255:0] index;
      for (int lane = 0; lane < LANES; lane++) index[16 * lane +: 16] = first + lane;
      return index;
    endfunction

    static function logic [1023:0] same_beat(input logic [63:0] word);
      logic [1023:0] data;
      for (int lane = 0; lane < LANES; lane++) data[64 * lane +: 64] = word;
      return data;
    endfunction

    static function request_t pack_request(input bit store, input logic [7:0] tag, input logic [15:0] base,
                                              input logic [15:0] mask, input logic [255:0] index, input int gap,
                                              input int ordinal);
      request_t request;
      request.store = store;
      request.tag = tag;
      request.base = base;
      request.mask = mask;
      request.index = index;
      request.gap = gap;
      request.ordinal = ordinal;
      return request;
    endfunction

    static function beat_t pack_beat(input logic [1:0] pattern, input logic [63:0] word, input int delay, input int ordinal);
      beat_t beat;
      beat.pattern = pattern;
      beat.word = word;
      beat.ahead = delay < 0;
      beat.delay = delay < 0 ? 0 : delay;
      beat.ordinal = ordinal;
      return beat;
    endfunction

    static function int make_address(input int line, input int bank, input int offset);
      return line * 32 + bank * 8 + offset;
    endfunction

    // Elements of one request shape, 12 bits a lane, all below limit
    static function logic [191:0] shape_addresses(input int kind, input int lines, input int limit);
      int address [0:LANES-1];
      int top_line;
      int first;
      int bank;
      int stride;
      int chosen [0:LANES-1];
      int spare [0:3];
      int other;
      int swap;
      logic [191:0] packed_addresses;
      top_line = limit / 32;
      case (kind)
        UNIT: begin
          first = limit == ELEMENTS ? $urandom_range(ELEMENTS - 1, 0) : $urandom_range(limit - LANES, 0);
          for (int lane = 0; lane < LANES; lane++) address[lane] = (first + lane) % ELEMENTS;
        end
        SPREAD: begin
          for (int b = 0; b < 4; b++) spare[b] = $urandom_range(top_line - 1, 0);
          for (int lane = 0; lane < LANES; lane++) begin
            bank = $urandom_range(3, 0);
            address[lane] = make_address(spare[bank], bank, $urandom_range(7, 0));
          end
        end
        CONFLICT: begin
          bank = $urandom_range(3, 0);
          if (lines > top_line) lines = top_line;
          first = $urandom_range(top_line - 1, 0);

          // a prime stride gives distinct lines
          stride = top_line % 37 == 0 ? 1 : 37;
          for (int k = 0; k < lines; k++) chosen[k] = (first + k * stride) % top_line;
          for (int b = 0; b < 4; b++) spare[b] = $urandom_range(top_line - 1, 0);
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane < lines) begin
              address[lane] = make_address(chosen[lane], bank, $urandom_range(7, 0));
            end else begin
              case ($urandom_range(3, 0))
                0, 1: address[lane] = address[$urandom_range(lane - 1, 0)];
                2: address[lane] = make_address(chosen[$urandom_range(lines - 1, 0)], bank, $urandom_range(7, 0));
                default: begin
                  other = (bank + $urandom_range(3, 1)) % 4;
                  address[lane] = make_address(spare[other], other, $urandom_range(7, 0));
                end
              endcase
            end
          end
          for (int lane = LANES - 1; lane > 0; lane--) begin
            other = $urandom_range(lane, 0);
            swap = address[lane];
            address[lane] = address[other];
            address[other] = swap;
          end
        end
        SCATTERED: begin
          for (int lane = 0; lane < LANES; lane++) address[lane] = $urandom_range(limit - 1, 0);
        end
        default: begin
          first = $urandom_range(limit - 64, 0);
          for (int lane = 0; lane < LANES; lane++) address[lane] = first + $urandom_range(63, 0);
        end
      endcase
      for (int lane = 0; lane < LANES; lane++) packed_addresses[12 * lane +: 12] = address[lane];
      return packed_addresses;
    endfunction

    // Base, mask and indices that reach the given elements with active indices below limit. Some
    // requests get a partial mask, with random indices in the masked lanes, and some get faulting
    // lanes at or above fault_floor.
    static function logic [287:0] shape_lanes(input logic [191:0] addresses, input int limit, input bit full_mask,
                                                 input int mask_percent, input int fault_percent, input int fault_floor);
      logic [15:0] base;
      logic [15:0] mask;
      logic [255:0] index;
      int value;
      int headroom;
      int ceiling;
      int lane;
      ceiling = limit > 65536 ? 65536 : limit;
      base = limit >= ELEMENTS ? 16'($urandom) : 16'd0;
      for (int k = 0; k < LANES; k++) begin
        value = (int'(addresses[12 * k +: 12]) - base) & 12'hfff;
        headroom = (ceiling - 1 - value) / ELEMENTS;
        if (headroom > 0) value = value + ELEMENTS * $urandom_range(headroom, 0);
        index[16 * k +: 16] = value;
      end
      mask = 16'hffff;
      if (!full_mask && $urandom_range(99, 0) >= mask_percent) begin
        mask = $urandom;
        for (int k = 0; k < LANES; k++) if (!mask[k]) index[16 * k +: 16] = $urandom;
      end
      if (fault_floor <= 65535 && $urandom_range(99, 0) < fault_percent) begin
        for (int count = $urandom_range(3, 1); count > 0; count--) begin
          lane = $urandom_range(15, 0);
          if (mask[lane]) index[16 * lane +: 16] = $urandom_range(65535, fault_floor);
        end
      end
      return {base, mask, index};
    endfunction

    static function logic [255:0] line_index(input int line, input int bank, input logic [47:0] offsets);
      logic [255:0] index;
      for (int lane = 0; lane < LANES; lane++) begin
        index[16 * lane +: 16] = make_address(line, bank, offsets[3 * lane +: 3]);
      end
      return index;
    endfunction

    static function logic [47:0] random_offsets();
      return {$urandom, $urandom};
    endfunction

    // faulting lanes in the upper half, active lanes in the lower
    static function logic [31:0] check_lanes(input logic [15:0] mask, input logic [255:0] index, input logic [16:0] bound);
      logic [15:0] active;
      logic [15:0] faulting;
      for (int lane = 0; lane < LANES; lane++) begin
        active[lane] = mask[lane] && {1'b0, index[16 * lane +: 16]} < bound;
        faulting[lane] = mask[lane] && {1'b0, index[16 * lane +: 16]} >= bound;
      end
      return {faulting, active};
    endfunction

  endclass

endpackage

module gsu_tb;

  import gsu_tb_pkg::*;

  localparam int LATENCY = 16;
  localparam int BEAT_LATENCY = 7;
  localparam int QUEUE_MIN = 64;
  localparam int QUEUE_MAX = 80;
  localparam int RING = 1024;
  localparam int NEVER = 32'h7fff_ffff;
  localparam logic [16:0] BOUND_RESET = 17'h1000;
  localparam int CHOICES = 8;

  localparam logic [11:0] BOUND = 12'h000;
  localparam logic [11:0] FAULT = 12'h004;
  localparam logic [11:0] CONFLICTS = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [2:0] BYTE = 3'b000;
  localparam logic [2:0] HALF = 3'b001;
  localparam logic [2:0] WORD = 3'b010;
  localparam logic [2:0] DOUBLE = 3'b011;

  // hclk starts 100 ps after a clk edge and every input changes 200 ps after its own clock edge. The
  // hclk half period is 1 ps over 1 ns, so hclk drifts against clk by a whole clk period every 500
  // hclk cycles and the handshakes meet every phase.
  localparam real HCLK_PHASE = 0.6;
  localparam real HCLK_HALF = 1.001;
  localparam real AHB_DRIVE = 0.2;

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
  logic [15:0] req_mask = '0;
  logic [255:0] req_index = '0;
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

  // one slave on the bus, so the bus ready is its own
  assign hready = hreadyout;

  gsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_store(req_store),
    .req_tag(req_tag),
    .req_base(req_base),
    .req_index(req_index),
    .req_mask(req_mask),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_lanes(res_lanes),
    .res_fault(res_fault),
    .res_data(res_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic         store;
    logic [7:0]   tag;
    logic [15:0]  base;
    logic [255:0] index;
    logic [15:0]  active;
    logic [15:0]  faulting;
    logic [31:0]  cycles;
    logic [63:0]  accepted;
    logic [31:0]  slack;
    logic         idle;
    logic [1:0]   bound_options;
    logic [50:0]  bound_values;
  } entry_t;

  // Icarus keeps no queue of structs, so the queues hold the packed bits
  logic [$bits(request_t)-1:0] request_queue[$];
  logic [$bits(beat_t)-1:0] beat_queue[$];
  logic [$bits(entry_t)-1:0] outstanding[$];
  logic [1023:0] held_data[$];
  logic [63:0] held_edge[$];
  logic [63:0] accept_log[$];
  logic [63:0] result_log[$];
  logic [31:0] cycles_log[$];

  // run control
  string test_name = "basic";
  real clk_period = 1.0;
  real watchdog_ns = 100000.0;
  int errors = 0;
  bit give_up = 1'b0;
  bit armed = 1'b0;
  bit ahb_armed = 1'b0;
  bit idle_noise = 1'b1;
  longint cycle = 0;
  real edge_time = 0.0;

  // reference state
  logic [63:0] memory [0:ELEMENTS-1];
  bit known [0:ELEMENTS-1];
  // An element that a store cut by rst_n may or may not have written holds one of a few values
  logic [63:0] choice [0:ELEMENTS-1][0:CHOICES-1];
  int choices [0:ELEMENTS-1];
  logic [16:0] bound_now = BOUND_RESET;
  logic [16:0] bound_low = BOUND_RESET;
  logic [16:0] bound_high = BOUND_RESET;
  logic [16:0] bound_written = BOUND_RESET;
  bit bound_write_open = 1'b0;
  bit reset_window_open = 1'b0;
  logic [31:0] fault_model = '0;
  bit fault_unknown = 1'b0;
  bit clear_open = 1'b0;
  logic [31:0] conflicts_model = '0;
  bit conflicts_unknown = 1'b0;

  // Bounds that a request may be checked against where the order is free, for the tests that
  // judge each request alone. The result shows which one it met.
  int option_count = 0;
  logic [16:0] option_bound [0:2];
  bit option_watch = 1'b0;
  bit ready_watch = 1'b0;
  longint ready_low_edge = -1;
  longint met_edge [$];
  logic [16:0] met_bound [$];

  // monitor state
  int quiet_edges = 0;
  int st_grace = 0;
  int held_before = 0;
  int stores_before = 0;
  entry_t counted;
  longint last_result = -1000;
  longint late_reported = -1;
  longint request_taken = -1;
  longint beat_taken = -1;
  int accept_count = 0;
  int result_count = 0;
  bit log_enable = 1'b0;
  bit watch_refusal = 1'b0;
  int refusal_count = -1;
  int worst_latency = 0;
  int best_latency = NEVER;
  int idle_loads = 0;
  int beat_count = 0;
  bit watch_on = 1'b0;
  logic [7:0] watch_tag = '0;
  longint watch_accepted = -1;
  longint watch_data = -1;
  longint watch_result = -1;
  real last_accept_time = 0.0;

  // drivers
  bit request_busy = 1'b0;
  bit request_pause = 1'b0;
  int gap_left = 0;
  request_t request_now;
  bit beat_busy = 1'b0;
  beat_t beat_now;
  logic [1023:0] beat_data = '0;
  logic [1:0] next_pattern = RANDOM;
  logic [63:0] next_word = '0;
  int withhold_from = NEVER;
  int next_ordinal = 0;
  logic [7:0] next_tag = '0;
  longint offer_edge [0:RING-1];

  // request shape
  int gen_limit = 4096;
  int gen_fault_percent = 0;
  int gen_mask_percent = 85;

  // AHB transfers
  logic        xfer_write [0:7];
  logic [11:0] xfer_addr [0:7];
  logic [31:0] xfer_data [0:7];
  logic [2:0]  xfer_size [0:7];
  logic [31:0] xfer_rdata [0:7];
  logic        xfer_error [0:7];
  bit ahb_aborted = 1'b0;
  real ahb_end_time = 0.0;
  int hresetn_low_edges = 0;

  // ------------------------------------------------------------------
  // Reporting

  task automatic stop_bench();
    $display("bench %s: %0d requests, %0d result beats, %0d errors, %0.0f ns", test_name, accept_count, result_count, errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("gsu_tb %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("clk edge %0d: %s", cycle, text);
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns, clk edge %0d: %s", $realtime, cycle, text);
  endtask

  initial begin
    wait (errors >= 20 || give_up);
    $display("stopping early");
    stop_bench();
  end

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  initial begin
    #0.001;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    stop_bench();
  end

  // ------------------------------------------------------------------
  // Reference model

  function automatic logic [16:0] smaller(input logic [16:0] a, input logic [16:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic [16:0] larger(input logic [16:0] a, input logic [16:0] b);
    return a > b ? a : b;
  endfunction

  task automatic widen_bound(input logic [16:0] value);
    bound_low = smaller(bound_low, value);
    bound_high = larger(bound_high, value);
  endtask

  task automatic settle_bound(input logic [16:0] value);
    bound_now = value;
    bound_low = value;
    bound_high = value;
  endtask

  task automatic maybe_written(input logic [11:0] address, input logic [63:0] value);
    if (known[address]) begin
      choice[address][0] = memory[address];
      choices[address] = 1;
      known[address] = 1'b0;
    end
    if (choices[address] >= CHOICES) begin
      choices[address] = 0;
    end else if (choices[address] > 0) begin
      choice[address][choices[address]] = value;
      choices[address]++;
    end
  endtask

  // A core reset drops everything in flight. A store among it that holds its beat may or may not
  // have written each of its elements, and then the element holds either its old value or the
  // store's. A store still without its beat cannot have reached the memory.
  task automatic forget_in_flight();
    entry_t entry;
    logic [15:0] active;
    logic [1023:0] data;
    logic [11:0] address;
    bit beaten;
    int beat;
    beat = 0;
    while (outstanding.size() > 0) begin
      entry = outstanding.pop_front();
      active = entry.active;
      if (entry.store && beat < held_data.size()) begin
        data = held_data[beat];
        beat++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (active[lane]) begin
            address = stimulus::element(entry.base, entry.index, lane);
            beaten = 1'b0;
            for (int above = lane + 1; above < LANES; above++) begin
              if (active[above] && stimulus::element(entry.base, entry.index, above) == address) beaten = 1'b1;
            end
            if (!beaten) maybe_written(address, data[64 * lane +: 64]);
          end
        end
      end
    end
    held_data.delete();
    held_edge.delete();
    request_queue.delete();
    beat_queue.delete();
    request_busy = 1'b0;
    beat_busy = 1'b0;
    withhold_from = NEVER;
    fault_model = '0;
    fault_unknown = 1'b0;
    conflicts_model = '0;
    conflicts_unknown = 1'b0;
    last_result = -1000;
  endtask

  // ------------------------------------------------------------------
  // Monitor

  task automatic accept_request();
    entry_t entry;
    entry_t ahead;
    logic [16:0] index;
    logic [3:0] lowest;
    logic [15:0] active;
    logic [15:0] faulting;
    logic [31:0] lanes;
    active = '0;
    faulting = '0;
    entry.bound_options = 2'(option_count);
    entry.bound_values = '0;
    if (option_count > 0) begin
      {faulting, active} = stimulus::check_lanes(req_mask, req_index, option_bound[0]);
      for (int k = 0; k < option_count; k++) entry.bound_values[17 * k +: 17] = option_bound[k];
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        index = {1'b0, req_index[16 * lane +: 16]};
        if (req_mask[lane]) begin
          if (index < bound_low) active[lane] = 1'b1;
          else if (index >= bound_high) faulting[lane] = 1'b1;
          else fail($sformatf("bench fault: tag %02x lane %0d index %04x lies between bounds %05x and %05x", req_tag, lane, index, bound_low, bound_high));
        end
      end
    end
    entry.store = req_store;
    entry.tag = req_tag;
    entry.base = req_base;
    entry.index = req_index;
    entry.active = active;
    entry.faulting = faulting;
    entry.cycles = stimulus::issue_cycles(req_base, req_index, entry.active);
    for (int k = 1; k < option_count; k++) begin
      lanes = stimulus::check_lanes(req_mask, req_index, option_bound[k]);
      if (stimulus::issue_cycles(req_base, req_index, lanes[15:0]) != entry.cycles) conflicts_unknown = 1'b1;
      if (lanes[31:16] != faulting) fault_unknown = 1'b1;
    end
    entry.accepted = cycle;
    entry.idle = outstanding.size() == 0;

    // Every stage from the queue read to the rank register stops while the rank register holds a
    // request, so each further line of a request ahead can delay this one by a cycle.
    entry.slack = 0;
    foreach (outstanding[k]) begin
      ahead = outstanding[k];
      entry.slack = entry.slack + ahead.cycles - 1;
    end

    // first fault since the last clear
    if (entry.faulting != 0) begin
      if (clear_open || reset_window_open) fault_unknown = 1'b1;
      else if (!fault_model[31]) begin
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (faulting[lane]) begin
            lowest = lane;
            fault_model = {1'b1, 3'b000, lowest, req_tag, req_index[16 * lane +: 16]};
          end
        end
      end
    end

    if (reset_window_open && entry.cycles > 1) conflicts_unknown = 1'b1;
    conflicts_model = conflicts_model + entry.cycles - 1;
    outstanding.push_back(entry);
    accept_count++;
    request_taken = cycle;
    last_accept_time = $realtime;
    if (log_enable) begin
      accept_log.push_back(cycle);
      cycles_log.push_back(entry.cycles);
    end
  endtask

  // Latest edge after which res_valid may rise for this entry, from its acceptance, its data and the beat before it
  function automatic longint latest_edge(input entry_t entry, input longint data_edge);
    longint cycles;
    longint latest;
    cycles = entry.cycles;
    latest = longint'(entry.accepted) + LATENCY - 1 + cycles + longint'(entry.slack);
    if (last_result + cycles > latest) latest = last_result + cycles;
    if (data_edge >= 0 && data_edge + BEAT_LATENCY - 1 + cycles > latest) latest = data_edge + BEAT_LATENCY - 1 + cycles;
    return latest;
  endfunction

  // The first load of an element after rst_n fixes which of its values it holds
  task automatic settle_choice(input logic [7:0] tag, input int lane, input logic [11:0] address, input logic [63:0] value);
    bit found;
    found = 1'b0;
    for (int k = 0; k < choices[address]; k++) if (value === choice[address][k]) found = 1'b1;
    if (!found) begin
      fail($sformatf("data mismatch: tag %02x lane %0d element %03x reads %016x, neither its value before rst_n (%016x) nor that of a store cut by it",
                     tag, lane, address, value, choice[address][0]));
    end
    memory[address] = value;
    known[address] = found;
    choices[address] = 0;
  endtask

  // Takes the allowed bound whose check the result shows, or reports every bound that it fits
  task automatic match_bound(inout entry_t entry);
    logic [15:0] mask;
    logic [31:0] lanes;
    logic [16:0] bound;
    string allowed;
    int found;
    mask = entry.active | entry.faulting;
    allowed = "";
    found = -1;
    for (int k = 0; k < int'(entry.bound_options); k++) begin
      bound = entry.bound_values[17 * k +: 17];
      lanes = stimulus::check_lanes(mask, entry.index, bound);
      allowed = {allowed, $sformatf(" %05x", bound)};
      if (found < 0 && res_tag === entry.tag && res_lanes === lanes[15:0] && res_fault === (lanes[31:16] != 0)) begin
        found = k;
        entry.active = lanes[15:0];
        entry.faulting = lanes[31:16];
      end
    end
    if (found < 0) begin
      fail($sformatf("tag %02x accepted at edge %0d: lanes %04x fault %0d fit no allowed bound (%s )",
                     entry.tag, entry.accepted, res_lanes, res_fault, allowed));
    end else if (option_watch) begin
      met_edge.push_back(entry.accepted);
      met_bound.push_back(entry.bound_values[17 * found +: 17]);
    end
  endtask

  task automatic score_result();
    entry_t entry;
    entry_t behind;
    logic [1023:0] written;
    logic [11:0] address;
    longint data_edge;
    longint latest;
    longint expected;
    int latency;
    bit lost;
    logic [15:0] active;
    if (outstanding.size() == 0) begin
      fail($sformatf("res_valid with no request outstanding (tag %02x)", res_tag));
      return;
    end
    entry = outstanding.pop_front();
    if (entry.bound_options > 0) match_bound(entry);
    active = entry.active;
    data_edge = -1;
    lost = 1'b0;

    if (entry.store) begin
      if (held_data.size() == 0) begin
        fail($sformatf("store tag %02x has its result beat before its data was accepted", entry.tag));
        lost = 1'b1;
      end else begin
        written = held_data.pop_front();
        data_edge = held_edge.pop_front();
        for (int lane = 0; lane < LANES; lane++) begin
          if (active[lane]) begin
            address = stimulus::element(entry.base, entry.index, lane);
            memory[address] = written[64 * lane +: 64];
            known[address] = 1'b1;
            choices[address] = 0;
          end
        end

        // a store that waited for its beat stopped the requests behind it
        foreach (outstanding[k]) begin
          behind = outstanding[k];
          if (data_edge >= longint'(behind.accepted)) begin
            behind.slack = behind.slack + 32'(data_edge - longint'(behind.accepted) + 1);
            outstanding[k] = behind;
          end
        end
      end
    end

    if (res_tag !== entry.tag || res_lanes !== entry.active || res_fault !== (entry.faulting != 0)) begin
      fail($sformatf("result mismatch: tag %02x lanes %04x fault %0d, expected tag %02x lanes %04x fault %0d (%s accepted at edge %0d)",
                     res_tag, res_lanes, res_fault, entry.tag, entry.active, entry.faulting != 0,
                     entry.store ? "store" : "load", entry.accepted));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (!entry.store && active[lane]) begin
        address = stimulus::element(entry.base, entry.index, lane);
        if (known[address] && res_data[64 * lane +: 64] !== memory[address]) begin
          fail($sformatf("data mismatch: tag %02x lane %0d element %03x reads %016x, expected %016x",
                         entry.tag, lane, address, res_data[64 * lane +: 64], memory[address]));
        end else if (!known[address] && choices[address] > 0) begin
          settle_choice(entry.tag, lane, address, res_data[64 * lane +: 64]);
        end
      end else if (res_data[64 * lane +: 64] !== 64'd0) begin
        fail($sformatf("data mismatch: tag %02x lane %0d reads %016x, expected zero (%s)",
                       entry.tag, lane, res_data[64 * lane +: 64], entry.store ? "store" : "inactive lane"));
      end
    end

    if (watch_on && entry.tag == watch_tag) begin
      watch_accepted = entry.accepted;
      watch_data = data_edge;
      watch_result = cycle - 1;
    end

    // timing against the specification's throughput and latency
    latency = int'(cycle - 1 - longint'(entry.accepted));
    latest = latest_edge(entry, data_edge);
    if (!lost && cycle - 1 > latest) begin
      fail($sformatf("tag %02x is late: res_valid after edge %0d, latest allowed %0d", entry.tag, cycle - 1, latest));
    end
    // exact timing when issued idle
    if (entry.idle && entry.cycles == 1 && !lost) begin
      expected = longint'(entry.accepted) + LATENCY;
      if (entry.store && data_edge + BEAT_LATENCY > expected) expected = data_edge + BEAT_LATENCY;
      if (cycle - 1 != expected) begin
        if (entry.store) fail($sformatf("store tag %02x issued idle at edge %0d with its beat at edge %0d has res_valid after edge %0d, expected %0d",
                                        entry.tag, entry.accepted, data_edge, cycle - 1, expected));
        else fail($sformatf("tag %02x issued idle has latency %0d, expected %0d", entry.tag, latency, LATENCY));
      end
      if (!entry.store) begin
        idle_loads++;
        if (latency > worst_latency) worst_latency = latency;
        if (latency < best_latency) best_latency = latency;
      end
    end

    last_result = cycle - 1;
    result_count++;
    if (log_enable) result_log.push_back(cycle);
  endtask

  // The oldest request must have its beat by the edge that the throughput rule allows.
  task automatic check_late();
    entry_t entry;
    longint latest;
    if (outstanding.size() == 0) return;
    entry = outstanding[0];
    if (entry.store && held_data.size() == 0) return;
    latest = latest_edge(entry, entry.store ? longint'(held_edge[0]) : -1);
    if (cycle > latest && late_reported != entry.accepted) begin
      late_reported = entry.accepted;
      fail($sformatf("no result beat for tag %02x (accepted at edge %0d, n %0d) by edge %0d", entry.tag, entry.accepted, entry.cycles, latest));
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
    if (armed) begin
      if (!rst_n || quiet_edges > 0) begin
        if (req_ready !== 1'b0 || st_ready !== 1'b0 || res_valid !== 1'b0) begin
          fail($sformatf("rst_n %0d: req_ready %b st_ready %b res_valid %b, expected all low", rst_n, req_ready, st_ready, res_valid));
        end
        // st_ready may still be low in the cycle after the second edge, and follows the held
        // beats from the third on
        if (!rst_n) begin
          quiet_edges = 2;
          st_grace = 2;
        end else begin
          quiet_edges--;
        end
      end else begin
        if (res_valid === 1'b1) score_result();
        else if (res_valid !== 1'b0) fail("res_valid is unknown");
        check_late();

        if (req_valid && req_ready === 1'b1) accept_request();
        else if (req_valid && watch_refusal && refusal_count < 0) refusal_count = accept_count;

        // from the first edge with req_ready low after an AHB reset, only the resent bound
        if (ready_watch && req_ready !== 1'b1) begin
          ready_watch = 1'b0;
          ready_low_edge = cycle;
          option_count = 1;
          option_bound[0] = BOUND_RESET;
        end

        if (st_valid && st_ready === 1'b1) begin
          held_data.push_back(st_data);
          held_edge.push_back(cycle);
          beat_taken = cycle;
          beat_count++;
        end

        // st_ready follows the beats held after the previous edge. A beat leaves the unit no later
        // than its store's result, so the bench's count is an upper bound, and it is exact while
        // no store is outstanding.
        if (st_grace > 0) st_grace--;
        if (st_grace == 0 && held_before < 3 && st_ready !== 1'b1) begin
          fail($sformatf("st_ready low with at most %0d beats held", held_before));
        end
        if (held_before >= 3 && stores_before == 0 && st_ready !== 1'b0) begin
          fail($sformatf("st_ready %b with %0d beats held and no store outstanding", st_ready, held_before));
        end
      end
      held_before = held_data.size();
      stores_before = 0;
      foreach (outstanding[k]) begin
        counted = outstanding[k];
        if (counted.store) stores_before++;
      end
    end
  end

  // ERROR and wait states are not allowed while hresetn is low, after its first edge
  always @(posedge hclk) begin
    if (ahb_armed && !hresetn && hresetn_low_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("hresetn low: hreadyout %b hresp %b, expected 1 and 0", hreadyout, hresp));
    end
    hresetn_low_edges = hresetn ? 0 : hresetn_low_edges + 1;
  end

  // ------------------------------------------------------------------
  // Request and store data drivers

  task automatic drive_inputs();
    beat_t beat;
    bit offer;
    bit ready_to_offer;
    int slot;

    // request port
    if (request_busy && request_taken == cycle) request_busy = 1'b0;
    if (!request_busy && request_queue.size() > 0) begin
      request_now = request_queue.pop_front();
      request_busy = 1'b1;
      gap_left = request_now.gap;
    end
    if (request_busy && gap_left > 0) begin
      gap_left--;
      offer = 1'b0;
    end else begin
      offer = request_busy && !request_pause;
    end
    if (offer) begin
      req_valid = 1'b1;
      req_store = request_now.store;
      req_tag = request_now.tag;
      req_base = request_now.base;
      req_mask = request_now.mask;
      req_index = request_now.index;
      if (request_now.store) begin
        slot = request_now.ordinal % RING;
        if (offer_edge[slot] < 0) offer_edge[slot] = cycle;
      end
    end else begin
      req_valid = 1'b0;
      if (idle_noise) begin
        req_store = $urandom;
        req_tag = $urandom;
        req_base = $urandom;
        req_mask = $urandom;
        for (int word = 0; word < 8; word++) req_index[32 * word +: 32] = $urandom;
      end
    end

    // store data port
    if (beat_busy && beat_taken == cycle) beat_busy = 1'b0;
    if (!beat_busy && beat_queue.size() > 0) begin
      beat = beat_queue[0];
      slot = beat.ordinal % RING;
      ready_to_offer = int'(beat.ordinal) < withhold_from
                       && (beat.ahead || (offer_edge[slot] >= 0 && cycle >= offer_edge[slot] + beat.delay));
      if (ready_to_offer) begin
        beat_now = beat_queue.pop_front();
        beat_busy = 1'b1;
        case (beat_now.pattern)
          SAME: beat_data = stimulus::same_beat(beat_now.word);
          HALVES: beat_data = {stimulus::same_beat(~beat_now.word) & {{512{1'b1}}, 512'd0}} | {stimulus::same_beat(beat_now.word) & {512'd0, {512{1'b1}}}};
          default: beat_data = stimulus::random_beat();
        endcase
      end
    end
    if (beat_busy) begin
      st_valid = 1'b1;
      st_data = beat_data;
    end else begin
      st_valid = 1'b0;
      if (idle_noise) begin
        for (int word = 0; word < 32; word++) st_data[32 * word +: 32] = $urandom;
      end
    end
  endtask

  always @(posedge clk) begin
    #(0.2 * clk_period);
    drive_inputs();
  end

  // ------------------------------------------------------------------
  // Request generation

  // delay < 0 offers the beat ahead of its store, else that many edges after the store is first offered.
  // The beat takes the pattern in next_pattern, which then returns to random.
  task automatic push(input bit store, input logic [15:0] base, input logic [15:0] mask, input logic [255:0] index,
                      input int gap, input int delay);
    request_queue.push_back(stimulus::pack_request(store, next_tag, base, mask, index, gap, next_ordinal));
    next_tag = next_tag + 1;
    if (store) begin
      offer_edge[next_ordinal % RING] = -1;
      beat_queue.push_back(stimulus::pack_beat(next_pattern, next_word, delay, next_ordinal));
      next_pattern = RANDOM;
      next_ordinal++;
    end
  endtask

  task automatic push_load(input logic [15:0] base, input logic [15:0] mask, input logic [255:0] index, input int gap);
    push(1'b0, base, mask, index, gap, -1);
  endtask

  task automatic push_store(input logic [15:0] base, input logic [15:0] mask, input logic [255:0] index, input int gap,
                            input int delay);
    push(1'b1, base, mask, index, gap, delay);
  endtask

  task automatic make_shape(input int kind, input int lines, input bit full_mask, output logic [15:0] base,
                            output logic [15:0] mask, output logic [255:0] index);
    logic [191:0] addresses;
    addresses = stimulus::shape_addresses(kind, lines, gen_limit >= ELEMENTS ? ELEMENTS : gen_limit);
    {base, mask, index} = stimulus::shape_lanes(addresses, gen_limit, full_mask, gen_mask_percent, gen_fault_percent, int'(bound_high));
  endtask

  task automatic push_shape(input bit store, input int kind, input int lines, input int gap, input int delay);
    logic [15:0] base;
    logic [15:0] mask;
    logic [255:0] index;
    make_shape(kind, lines, 1'b0, base, mask, index);
    push(store, base, mask, index, gap, delay);
  endtask

  function automatic int random_delay();
    return $urandom_range(1, 0) == 1 ? -1 : $urandom_range(30, 0);
  endfunction

  // ------------------------------------------------------------------
  // Waiting

  function automatic bit drained();
    return request_queue.size() == 0 && !request_busy && beat_queue.size() == 0 && !beat_busy && outstanding.size() == 0;
  endfunction

  task automatic wait_idle(input string what);
    int count;
    count = 0;
    while (!drained() && count < 20000) begin
      @(negedge clk);
      count++;
    end
    if (!drained()) begin
      fail($sformatf("%s: traffic has not drained after %0d cycles (%0d outstanding, %0d queued)",
                     what, count, outstanding.size(), request_queue.size()));
      give_up = 1'b1;
      wait (0);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_accepted(input int target);
    int count;
    count = 0;
    while (accept_count < target && count < 5000) begin
      @(negedge clk);
      count++;
    end
    if (accept_count < target) fail($sformatf("only %0d of %0d requests accepted", accept_count, target));
  endtask

  // ------------------------------------------------------------------
  // AHB master

  task automatic ahb_started(input int i);
    if (xfer_write[i] && xfer_size[i] == WORD && xfer_addr[i][11:2] == BOUND[11:2]) begin
      bound_written = xfer_data[i][16:0];
      bound_write_open = 1'b1;
      widen_bound(bound_written);
      if (option_watch && option_count < 3) begin
        option_bound[option_count] = bound_written;
        option_count++;
      end
    end
    if (xfer_write[i] && xfer_size[i] == WORD && xfer_addr[i][11:2] == FAULT[11:2] && xfer_data[i][31]) clear_open = 1'b1;
  endtask

  task automatic ahb_completed(input int i);
    if (xfer_write[i] && xfer_size[i] == WORD && xfer_addr[i][11:2] == BOUND[11:2]) begin
      bound_write_open = 1'b0;
      if (!xfer_error[i]) begin
        reset_window_open = 1'b0;
        settle_bound(bound_written);
        if (option_watch) begin
          option_count = 1;
          option_bound[0] = bound_written;
        end
      end else if (!reset_window_open) begin
        settle_bound(bound_now);
      end
    end
    if (xfer_write[i] && xfer_size[i] == WORD && xfer_addr[i][11:2] == FAULT[11:2] && xfer_data[i][31]) begin
      clear_open = 1'b0;
      if (!xfer_error[i]) begin
        fault_model = '0;
        fault_unknown = 1'b0;
      end
    end
    if (!xfer_write[i] && xfer_size[i] == WORD && xfer_addr[i][11:2] == STATUS[11:2] && xfer_rdata[i][0]
        && !xfer_error[i] && !bound_write_open && reset_window_open) begin
      reset_window_open = 1'b0;
      settle_bound(bound_now);
    end
  endtask

  task automatic ahb_address(input int i);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = xfer_addr[i];
    hwrite = xfer_write[i];
    hsize = xfer_size[i];
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = $urandom;
    hwrite = $urandom;
    hsize = WORD;
  endtask

  // Runs transfers 0 to count-1 back to back. With align clear, the first address phase is driven at once.
  task automatic ahb_run(input int count, input bit align);
    int next;
    int data;
    int edges;
    bit first_error;
    bit ready;
    bit response;
    logic [31:0] read_data;
    ahb_aborted = 1'b0;
    if (align) begin
      @(posedge hclk);
      #(AHB_DRIVE);
    end
    next = 0;
    data = -1;
    edges = 0;
    first_error = 1'b0;
    ahb_address(0);
    forever begin
      @(posedge hclk);
      edges++;
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        #(AHB_DRIVE);
        ahb_idle();
        return;
      end
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      if (data >= 0) begin
        if (!ready) begin
          if (first_error && response) fail($sformatf("ERROR response to %03x lasts over two cycles", xfer_addr[data]));
          if (first_error && !response) fail($sformatf("ERROR response to %03x drops hresp in its second cycle", xfer_addr[data]));
          first_error = response;
        end else begin
          if (response && !first_error) fail($sformatf("ERROR response to %03x without its first cycle", xfer_addr[data]));
          if (!response && first_error) fail($sformatf("ERROR response to %03x drops hresp in its second cycle", xfer_addr[data]));
          xfer_error[data] = response;
          xfer_rdata[data] = read_data;
          ahb_completed(data);
          ahb_end_time = $realtime;
          data = -1;
          first_error = 1'b0;
        end
      end
      if (ready && next < count) begin
        data = next;
        ahb_started(next);
        next++;
      end
      if (data < 0 && next >= count) break;
      if (edges > 400) begin
        fail($sformatf("AHB transfer to %03x has no response after %0d hclk edges", xfer_addr[data < 0 ? 0 : data], edges));
        break;
      end
      #(AHB_DRIVE);
      if (ready) begin
        hwdata = (data >= 0 && xfer_write[data]) ? xfer_data[data] : $urandom;
        if (next < count) ahb_address(next);
        else ahb_idle();
      end
    end
    #(AHB_DRIVE);
    ahb_idle();
  endtask

  // One process runs every sequence, so the test code holds no copies of the bus loop
  bit ahb_go = 1'b0;
  int ahb_count = 0;
  bit ahb_align = 1'b1;

  initial begin
    forever begin
      wait (ahb_go);
      ahb_run(ahb_count, ahb_align);
      ahb_go = 1'b0;
    end
  end

  task automatic ahb_start(input int count, input bit align);
    wait (!ahb_go);
    ahb_count = count;
    ahb_align = align;
    ahb_go = 1'b1;
  endtask

  task automatic ahb_sequence(input int count, input bit align);
    ahb_start(count, align);
    wait (!ahb_go);
  endtask

  task automatic set_transfer(input int i, input bit write, input logic [11:0] addr, input logic [31:0] value, input logic [2:0] size);
    xfer_write[i] = write;
    xfer_addr[i] = addr;
    xfer_data[i] = value;
    xfer_size[i] = size;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value, input bit expect_error);
    set_transfer(0, 1'b1, addr, value, WORD);
    ahb_sequence(1, 1'b1);
    if (!ahb_aborted && xfer_error[0] !== expect_error) begin
      fail($sformatf("write %08x to %03x: response %s, expected %s", value, addr,
                     xfer_error[0] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    set_transfer(0, 1'b0, addr, '0, WORD);
    ahb_sequence(1, 1'b1);
    value = xfer_rdata[0];
    if (!ahb_aborted && xfer_error[0] !== 1'b0) fail($sformatf("read of %03x got ERROR", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] found;
    ahb_read(addr, found);
    if (found !== value) fail($sformatf("%s: %03x reads %08x, expected %08x", what, addr, found, value));
  endtask

  // Core copies reach the AHB side some cycles late, so poll until they show the expected value
  task automatic poll_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] found;
    int tries;
    tries = 0;
    do begin
      ahb_read(addr, found);
      tries++;
    end while (found !== value && tries < 150);
    if (found !== value) fail($sformatf("%s: %03x reads %08x, expected %08x", what, addr, found, value));
  endtask

  task automatic settle();
    wait_idle("settle");
    wait_cycles(40);
    repeat (20) @(posedge hclk);
  endtask

  task automatic check_fault_register(input string what);
    settle();
    if (fault_unknown) fail($sformatf("bench fault: %s has an uncertain fault record", what));
    else poll_read(FAULT, fault_model, what);
  endtask

  task automatic check_conflicts_register(input string what);
    logic [31:0] found;
    settle();
    if (conflicts_unknown) begin
      fail($sformatf("bench fault: %s has an uncertain conflict count", what));
    end else begin
      poll_read(CONFLICTS, conflicts_model, what);
      repeat (20) @(posedge hclk);
      expect_read(CONFLICTS, conflicts_model, {what, ", later"});
    end
  endtask

  task automatic write_bound(input logic [16:0] value);
    ahb_write(BOUND, {15'd0, value}, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Resets

  function automatic real random_phase();
    // keep clear of the clock edges and of the drive times
    return $urandom_range(1, 0) == 1 ? 0.33 + 0.6 * ($urandom_range(1000, 0) / 1000.0) : 0.02 + 0.06 * ($urandom_range(1000, 0) / 1000.0);
  endfunction

  task automatic wait_core_ready();
    poll_read(STATUS, 32'd1, "STATUS after reset");
  endtask

  // Loads of every element that a store cut by rst_n may have written, 16 a request in address
  // order, each with its indices below the bound
  task automatic read_back_cut_stores();
    int pending [$];
    int first;
    logic [15:0] mask;
    logic [255:0] index;
    for (int address = 0; address < ELEMENTS; address++) if (choices[address] > 0) pending.push_back(address);
    if (pending.size() > 0 && bound_low == 0) begin
      fail("bench fault: elements to read back with a bound of zero");
      return;
    end
    while (pending.size() > 0) begin
      first = pending[0];
      mask = '0;
      index = '0;
      for (int lane = 0; lane < LANES && pending.size() > 0 && pending[0] - first < int'(bound_low); lane++) begin
        index[16 * lane +: 16] = 16'(pending.pop_front() - first);
        mask[lane] = 1'b1;
      end
      push_load(16'(first), mask, index, 0);
    end
  endtask

  // the sender may drop a request that was not accepted
  task automatic drop_requests();
    request_queue.delete();
    request_busy = 1'b0;
  endtask

  // every lane faults under any bound up to 0xfff0
  task automatic offer_faults(input int count);
    for (int k = 0; k < count; k++) push_load(16'($urandom), 16'hffff, {16{16'hfff0}}, 0);
  endtask

  task automatic pulse_rst_n(input int cycles);
    @(posedge clk);
    #(clk_period * random_phase());
    rst_n = 1'b0;
    forget_in_flight();
    repeat (cycles) @(posedge clk);
    #(clk_period * random_phase());
    rst_n = 1'b1;
  endtask

  task automatic note_ahb_reset();
    widen_bound(BOUND_RESET);
    bound_now = BOUND_RESET;
    bound_write_open = 1'b0;
    clear_open = 1'b0;
    reset_window_open = 1'b1;
    fault_model = '0;
    conflicts_model = '0;
  endtask

  task automatic pulse_hresetn(input int cycles);
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b0;
    note_ahb_reset();
    repeat (cycles) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
  endtask

  // After the last reset no request is offered until STATUS[0] is high, so FAULT must stay clear
  // until the next faulting request.
  task automatic expect_fault_clear(input string what);
    wait_core_ready();
    wait_idle(what);
    fault_model = '0;
    fault_unknown = 1'b0;
    for (int k = 0; k < 4; k++) begin
      expect_read(FAULT, 32'h0, what);
      repeat (8) @(posedge hclk);
    end
    faulting_load(2, 16'hff00, 0);
    check_fault_register({what, ", next fault"});
  endtask

  // The core drops its bound when an AHB reset reaches it. A load offered from then on must be
  // taken at the first req_ready edge and be checked against the reset value of BOUND.
  task automatic probe_reset_bound(input string what);
    int count;
    count = 0;
    while (req_ready !== 1'b0 && count < 40) begin
      @(negedge clk);
      count++;
    end
    if (req_ready !== 1'b0) fail($sformatf("%s: req_ready still high %0d cycles after hresetn", what, count));
    settle_bound(BOUND_RESET);
    push_load(16'h0000, 16'h0001, {16{16'h0100}}, 0);
    wait_core_ready();
    expect_read(BOUND, {15'd0, BOUND_RESET}, what);
    wait_idle(what);
  endtask

  task automatic bring_up();
    for (int address = 0; address < ELEMENTS; address++) begin
      memory[address] = '0;
      known[address] = 1'b0;
      choices[address] = 0;
    end
    for (int slot = 0; slot < RING; slot++) offer_edge[slot] = -1;
    for (int i = 0; i < 8; i++) begin
      set_transfer(i, 1'b0, '0, '0, WORD);
      xfer_rdata[i] = '0;
      xfer_error[i] = 1'b0;
    end
    request_now = '0;
    beat_now = '0;
    repeat (2) @(posedge clk);
    armed = 1'b1;
    repeat (2) @(posedge hclk);
    ahb_armed = 1'b1;
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(clk_period * random_phase());
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic fill_memory();
    for (int block = 0; block < ELEMENTS / LANES; block++) push_store(block * LANES, 16'hffff, stimulus::unit_index(0), 0, -1);
    wait_idle("fill");
  endtask

  // A and B read complementary patterns from different banks in consecutive cycles. Line 10 holds
  // the pattern in banks 0 and 2 and its complement in banks 1 and 3.
  task automatic pair_loads();
    int bank_a;
    int bank_b;
    for (int half = 0; half < 2; half++) begin
      next_pattern = HALVES;
      next_word = 64'h5555_5555_5555_5555;
      push(1'b1, 10 * 32 + 16 * half, 16'hffff, stimulus::unit_index(0), 0, -1);
    end
    wait_idle("pattern lines");
    for (int pair = 0; pair < 32; pair++) begin
      bank_a = $urandom_range(3, 0);
      bank_b = (bank_a + ($urandom_range(1, 0) == 1 ? 1 : 3)) % 4;
      push_load(0, pair < 8 ? 16'hffff : 16'($urandom), stimulus::line_index(10, bank_a, stimulus::random_offsets()), pair % 4 == 0 ? 20 : 0);
      if (pair % 5 == 4) push(1'b1, 0, 16'($urandom), stimulus::line_index(11, bank_b, stimulus::random_offsets()), 0, -1);
      push_load(0, pair % 3 == 0 ? 16'h0000 : 16'($urandom), stimulus::line_index(10, bank_b, stimulus::random_offsets()), 0);
    end
    wait_idle("pairs");
  endtask

  task automatic zeros_over_ones();
    for (int round = 0; round < 4; round++) begin
      next_pattern = SAME;
      next_word = round % 2 == 0 ? '1 : '0;
      push(1'b1, 16'h07f8 + round * 64, 16'hffff, stimulus::unit_index(0), 0, -1);
      next_pattern = SAME;
      next_word = ~next_word;
      push(1'b1, 16'h07f8 + round * 64, 16'($urandom), stimulus::unit_index(0), 0, -1);
      push_load(16'h07f8 + round * 64, 16'hffff, stimulus::unit_index(0), 0);
    end
    wait_idle("zeros over ones");
  endtask

  task automatic test_basic();
    logic [15:0] base;
    logic [15:0] mask;
    logic [255:0] index;
    fill_memory();

    // single loads
    for (int k = 0; k < 12; k++) push_shape(1'b0, k % 2 == 0 ? UNIT : SPREAD, 1, 30, -1);
    wait_idle("single loads");

    // back-to-back loads
    for (int k = 0; k < 48; k++) push_shape(1'b0, k % 3 == 0 ? UNIT : SPREAD, 1, 0, -1);
    wait_idle("back-to-back loads");

    // a store, then loads of its elements, the first in the very next cycle
    for (int k = 0; k < 16; k++) begin
      make_shape(k % 2 == 0 ? UNIT : SPREAD, 1, 1'b1, base, mask, index);
      push(1'b1, base, 16'($urandom) | 16'h0001, index, k % 4 == 0 ? 25 : 0, -1);
      push_load(base, 16'hffff, index, 0);
      push_load(base, 16'($urandom), index, 2);
    end
    wait_idle("store then load");

    pair_loads();
    zeros_over_ones();

    // short mix
    for (int k = 0; k < 120; k++) push_shape($urandom_range(2, 0) == 0, k % 2 == 0 ? UNIT : SPREAD, 1, $urandom_range(3, 0) == 0 ? $urandom_range(4, 1) : 0, -1);
    wait_idle("mix");
  endtask

  // cycles per request over requests first to last-1 of both logs
  function automatic real stream_rate(input int first, input int last);
    real accepted;
    real completed;
    accepted = real'(accept_log[last] - accept_log[first]) / real'(last - first);
    completed = real'(result_log[last] - result_log[first]) / real'(last - first);
    return accepted > completed ? accepted : completed;
  endfunction

  task automatic measure_stream(input int count, input int store_percent, input string what, output real rate);
    accept_log.delete();
    result_log.delete();
    cycles_log.delete();
    log_enable = 1'b1;
    for (int k = 0; k < count; k++) begin
      if (store_percent == 100) push_store(k * LANES, 16'hffff, stimulus::unit_index(0), 0, -1);
      else if (store_percent == 0) push_load(k * LANES, 16'hffff, stimulus::unit_index(0), 0);
      else push_shape($urandom_range(99, 0) < store_percent, UNIT, 1, 0, -1);
    end
    wait_idle(what);
    log_enable = 1'b0;
    rate = 0.0;
    if (accept_log.size() >= count && result_log.size() >= count) rate = stream_rate(20, count - 20);
    else fail($sformatf("%s: %0d accepted and %0d results of %0d", what, accept_log.size(), result_log.size(), count));
    $display("%s: %0.4f cycles per request over %0d requests", what, rate, count - 40);
  endtask

  // Back to back requests with several lines in a bank, beats offered ahead. Each further line
  // in the busiest bank adds exactly one cycle.
  task automatic measure_conflicts(input int count);
    longint spent;
    longint expected;
    accept_log.delete();
    result_log.delete();
    cycles_log.delete();
    log_enable = 1'b1;
    for (int k = 0; k < count; k++) push_shape($urandom_range(1, 0), CONFLICT, $urandom_range(4, 2), 0, -1);
    wait_idle("conflict stream");
    log_enable = 1'b0;
    if (result_log.size() < count || cycles_log.size() < count) begin
      fail($sformatf("conflict stream: %0d accepted and %0d results of %0d", cycles_log.size(), result_log.size(), count));
    end else begin
      spent = result_log[count - 21] - result_log[20];
      expected = 0;
      for (int k = 21; k <= count - 21; k++) expected += cycles_log[k];
      $display("conflict stream: %0d cycles for %0d issue cycles", spent, expected);
      if (spent > expected) fail($sformatf("conflict stream takes %0d cycles for %0d issue cycles", spent, expected));
    end
  endtask

  task automatic test_stream();
    real rate;
    measure_stream(ELEMENTS / LANES, 100, "fill", rate);
    if (rate > 1.0) fail($sformatf("fill stream takes %0.4f cycles per request", rate));
    measure_stream(ELEMENTS / LANES, 0, "drain", rate);
    if (rate > 1.0) fail($sformatf("drain stream takes %0.4f cycles per request", rate));
    measure_stream(300, 50, "mixed stream", rate);
    if (rate > 1.0) fail($sformatf("mixed stream takes %0.4f cycles per request", rate));
    measure_conflicts(300);
  endtask

  task automatic test_gather();
    logic [15:0] base;
    logic [15:0] mask;
    logic [255:0] index;
    fill_memory();
    check_conflicts_register("CONFLICTS after fill");

    // 1 to 16 lines in one bank: scatter, gather back at once, and gather again alone
    for (int lines = 1; lines <= 16; lines++) begin
      make_shape(CONFLICT, lines, 1'b1, base, mask, index);
      push(1'b1, base, 16'hffff, index, 0, -1);
      push_load(base, 16'hffff, index, 0);
      push_load(base, 16'($urandom), index, 24);
    end
    wait_idle("line sweep");
    check_conflicts_register("CONFLICTS after line sweep");

    // random scatters and gathers back to back
    for (int k = 0; k < 240; k++) begin
      case (k % 4)
        0: push_shape($urandom_range(1, 0), CONFLICT, $urandom_range(16, 2), 0, -1);
        1: push_shape($urandom_range(1, 0), SCATTERED, 1, 0, -1);
        2: push_shape($urandom_range(1, 0), LOCAL, 1, 0, $urandom_range(3, 0) == 0 ? $urandom_range(6, 0) : -1);
        default: push_shape($urandom_range(3, 0) == 0, SPREAD, 1, 0, -1);
      endcase
    end
    wait_idle("random gathers");
    check_conflicts_register("CONFLICTS after random gathers");
  endtask

  // One request alone in the unit, with its result edge checked exactly. A store's beat is
  // offered delay edges after the request, which is taken at once because the unit is idle.
  task automatic idle_edge(input bit store, input logic [255:0] index, input int lines, input int delay);
    longint expected;
    int cycles;
    wait_idle("before an idle request");
    cycles = stimulus::issue_cycles(16'h0000, index, 16'hffff);
    if (cycles != lines) fail($sformatf("bench fault: idle request meant to take %0d issue cycles takes %0d", lines, cycles));
    watch_tag = next_tag;
    watch_result = -1;
    watch_on = 1'b1;
    push(store, 16'h0000, 16'hffff, index, 0, delay);
    wait_idle("idle request");
    watch_on = 1'b0;

    expected = watch_accepted + LATENCY - 1 + cycles;
    if (store && watch_data + BEAT_LATENCY - 1 + cycles > expected) expected = watch_data + BEAT_LATENCY - 1 + cycles;
    if (store && watch_data - watch_accepted != delay) begin
      fail($sformatf("bench fault: beat of store tag %02x taken %0d edges after it, meant %0d", watch_tag, watch_data - watch_accepted, delay));
    end
    if (watch_result != expected) begin
      if (store) fail($sformatf("store tag %02x (n %0d) taken idle at edge %0d with its beat at edge %0d has res_valid after edge %0d, expected %0d",
                                watch_tag, cycles, watch_accepted, watch_data, watch_result, expected));
      else fail($sformatf("load tag %02x (n %0d) taken idle at edge %0d has res_valid after edge %0d, expected %0d",
                          watch_tag, cycles, watch_accepted, watch_result, expected));
    end
    if (store) note($sformatf("idle store tag %02x, n %0d, taken at edge %0d, beat at edge %0d, res_valid after edge %0d",
                              watch_tag, cycles, watch_accepted, watch_data, watch_result));
    else note($sformatf("idle load tag %02x, n %0d, taken at edge %0d, res_valid after edge %0d", watch_tag, cycles, watch_accepted, watch_result));
  endtask

  task automatic test_store_data();
    logic [15:0] base;
    logic [15:0] mask;
    logic [255:0] index;
    int delay;
    int first;
    int delays [0:5];
    longint expected;
    fill_memory();

    // data early: the beats wait for stores that come late
    for (int k = 0; k < 6; k++) begin
      make_shape(SPREAD, 1, 1'b1, base, mask, index);
      push(1'b1, base, 16'hffff, index, k == 0 ? 30 : 0, -1);
      push_load(base, 16'hffff, index, 0);
    end
    wait_idle("early data");

    // data late by 0 to 30 cycles, each store followed at once by a load of its elements
    for (int k = 0; k < 40; k++) begin
      make_shape(k % 2 == 0 ? UNIT : CONFLICT, $urandom_range(3, 1), 1'b1, base, mask, index);
      push(1'b1, base, 16'hffff, index, k % 5 == 0 ? 20 : 0, $urandom_range(30, 0));
      push_load(base, 16'($urandom), index, 0);
    end
    wait_idle("late data");

    // stores back to back with their data offered alongside
    for (int k = 0; k < 24; k++) push_shape(1'b1, k % 2 == 0 ? UNIT : SPREAD, 1, 0, 0);
    wait_idle("back-to-back stores");

    // two stores back to back with only the first beat present
    for (int k = 0; k < 8; k++) begin
      wait_idle("second beat late");
      push_shape(1'b1, SPREAD, 1, 0, -1);
      make_shape(k % 2 == 0 ? SPREAD : CONFLICT, 2, 1'b1, base, mask, index);
      push(1'b1, base, 16'hffff, index, 0, $urandom_range(30, 8));
      push_load(base, 16'hffff, index, 0);
    end
    wait_idle("second beat late");

    // four beats ahead of their stores, of which three are taken
    wait_idle("before beats ahead");
    first = beat_count;
    for (int k = 0; k < 4; k++) push_shape(1'b1, SPREAD, 1, k == 0 ? 40 : 0, -1);
    wait_cycles(30);
    if (beat_count - first != 3) fail($sformatf("%0d beats taken ahead of their stores, expected 3", beat_count - first));
    wait_idle("beats ahead");

    // Hold against the count before the reservation (issue model, deliberate fault 5). Beat D1,
    // then stores S1 and S2 and load L of one element on consecutive edges, with beat D2 held back
    // to edge 40. The second round is the model's own trace, with no active lane anywhere.
    for (int round = 0; round < 2; round++) begin
      wait_idle("before D1");
      note($sformatf("beat D1, stores S1 and S2, load L, beat D2 late, mask %04x", round == 0 ? 16'h0001 : 16'h0000));
      mask = round == 0 ? 16'h0001 : 16'h0000;
      next_pattern = SAME;
      next_word = 64'hd1d1_0000_0000_0000 + 64'(round);
      push(1'b1, 16'h0123, mask, '0, 1, -1);
      watch_tag = next_tag;
      next_pattern = SAME;
      next_word = 64'hd2d2_0000_0000_0000 + 64'(round);
      push(1'b1, 16'h0123, mask, '0, 0, 38);
      push_load(16'h0123, mask, '0, 0);
      watch_result = -1;
      watch_on = 1'b1;
      wait_idle("D2 late");
      watch_on = 1'b0;
      expected = watch_accepted + LATENCY;
      if (watch_data + BEAT_LATENCY <= expected) fail($sformatf("bench fault: D2 taken at edge %0d is not late for S2 taken at edge %0d", watch_data, watch_accepted));
      else expected = watch_data + BEAT_LATENCY;
      if (watch_result != expected) begin
        fail($sformatf("S2 (tag %02x) taken at edge %0d with D2 at edge %0d has res_valid after edge %0d, expected %0d",
                       watch_tag, watch_accepted, watch_data, watch_result, expected));
      end
      push_load(16'h0123, 16'h0001, '0, 0);
    end
    wait_idle("D2 late, read back");

    // Idle stores with one line, and with two lines of bank 0, with the beat on time and late
    // past the request's own latency, each read back by a load of the same lanes
    delays[0] = 0;
    delays[1] = 5;
    delays[2] = 9;
    delays[3] = 10;
    delays[4] = 12;
    delays[5] = 20;
    for (int step = 0; step < 6; step++) begin
      for (int lines = 1; lines <= 2; lines++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lines == 1) index[16 * lane +: 16] = stimulus::make_address(60 + step, step % 4, lane % 8);
          else index[16 * lane +: 16] = stimulus::make_address(40 + 2 * step + lane % 2, 0, lane / 2);
        end
        idle_edge(1'b1, index, lines, delays[step]);
        idle_edge(1'b0, index, lines, -1);
      end
    end

    // random mix on a small region, so loads often depend on stores still waiting for data
    gen_limit = 512;
    for (int k = 0; k < 300; k++) begin
      delay = random_delay();
      push_shape($urandom_range(1, 0), k % 3 == 0 ? LOCAL : SPREAD, 1, $urandom_range(7, 0) == 0 ? $urandom_range(10, 1) : 0, delay);
    end
    wait_idle("random store data");
    gen_limit = 4096;
  endtask

  task automatic fill_queue_behind_store(input int round);
    int first;
    int stall;
    wait_idle("before stall");
    first = accept_count;
    withhold_from = next_ordinal;
    push_shape(1'b1, round == 0 ? SPREAD : CONFLICT, 3, 0, -1);
    for (int k = 0; k < 110; k++) push_shape(1'b0, round == 0 ? SPREAD : CONFLICT, $urandom_range(3, 2), 0, -1);
    wait_accepted(first + 1);
    refusal_count = -1;
    watch_refusal = 1'b1;
    stall = 0;
    while (refusal_count < 0 && stall < 400) begin
      @(negedge clk);
      stall++;
    end
    watch_refusal = 1'b0;
    if (refusal_count < 0) begin
      fail("req_ready never fell behind a store without data");
    end else begin
      stall = refusal_count - first - 1;
      $display("queue full after %0d further requests", stall);
      if (stall < QUEUE_MIN || stall > QUEUE_MAX) fail($sformatf("%0d requests accepted behind a stalled store, expected %0d to %0d", stall, QUEUE_MIN, QUEUE_MAX));
      wait_cycles(40);
      if (accept_count != refusal_count) fail($sformatf("%0d more requests accepted while the queue was full", accept_count - refusal_count));
    end
    withhold_from = NEVER;
    wait_idle("after stall");
  endtask

  task automatic test_queue_full();
    fill_memory();
    fill_queue_behind_store(0);
    fill_queue_behind_store(1);
    for (int k = 0; k < 60; k++) push_shape($urandom_range(1, 0), UNIT, 1, 0, -1);
    wait_idle("after the queue tests");
  endtask

  // each special request is followed at once by a normal one
  task automatic test_lanes();
    logic [15:0] base;
    logic [15:0] mask;
    logic [255:0] index;
    logic [47:0] offsets;
    fill_memory();

    // masked lanes with out-of-range indices fault nothing
    for (int k = 0; k < 24; k++) begin
      make_shape(SPREAD, 1, 1'b1, base, mask, index);
      mask = 16'($urandom) | 16'h0100;
      for (int lane = 0; lane < LANES; lane++) if (!mask[lane]) index[16 * lane +: 16] = $urandom_range(1, 0) ? 16'hffff : 16'($urandom_range(65535, 4096));
      push(k % 2, base, mask, index, k % 6 == 0 ? 20 : 0, -1);
    end
    check_fault_register("FAULT after masked lanes");

    for (int round = 0; round < 2; round++) begin
      // all lanes masked, load then store
      push_load(16'($urandom), 16'h0000, {8{32'hffff_ffff}}, round * 20);
      push_shape(1'b0, SPREAD, 1, 0, -1);
      push_store(16'($urandom), 16'h0000, {8{$urandom}}, 0, -1);
      push_shape(1'b1, SPREAD, 1, 0, -1);
      push_shape(1'b0, UNIT, 1, 0, -1);

      // every lane faulting, load then store
      push_load(16'($urandom), 16'hffff, {16{16'h1000 + 16'(round)}}, round * 20);
      push_shape(1'b0, SPREAD, 1, 0, -1);
      push_store(16'($urandom), 16'hffff, {8{32'hf000_8000}}, 0, $urandom_range(20, 0));
      push_shape(1'b1, UNIT, 1, 0, -1);
      push_shape(1'b0, UNIT, 1, 0, -1);
      wait_idle("special requests");
    end
    check_fault_register("FAULT after all-faulting load");

    // some lanes faulting
    gen_fault_percent = 40;
    for (int k = 0; k < 160; k++) push_shape($urandom_range(1, 0), k % 2 == 0 ? SPREAD : LOCAL, 1, $urandom_range(3, 0) == 0 ? 3 : 0, random_delay());
    wait_idle("faulting lanes");
    gen_fault_percent = 0;
    check_fault_register("FAULT after faulting lanes");

    // Two lanes on each element of a line, so the higher of each pair must win. Over 15 pairings
    // of the 16 lanes and 8 turns, every pair meets on every element, in every bank.
    for (int bank = 0; bank < 4; bank++) begin
      for (int round = 0; round < 15; round++) begin
        for (int turn = 0; turn < 8; turn++) begin
          offsets[3 * 15 +: 3] = 3'(turn);
          offsets[3 * round +: 3] = 3'(turn);
          for (int pair = 1; pair < 8; pair++) begin
            offsets[3 * ((round + pair) % 15) +: 3] = 3'(pair + turn);
            offsets[3 * ((round + 15 - pair) % 15) +: 3] = 3'(pair + turn);
          end
          push_store(16'h0000, 16'hffff, stimulus::line_index(round * 8 + turn, bank, offsets), 0, -1);
          push_load(16'h0000, 16'hffff, stimulus::line_index(round * 8 + turn, bank, 48'o7654321076543210), 0);
        end
      end
    end
    wait_idle("lane pairs");
  endtask

  // right after each bound write, a request with lanes around the old and new bounds
  task automatic straddle_bound(input logic [16:0] old_bound, input logic [16:0] new_bound, input bit store);
    logic [255:0] index;
    logic [15:0] mask;
    int value;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane % 4)
        0: value = (old_bound + new_bound) / 2;
        1: value = new_bound == 0 ? 0 : new_bound - 1;
        2: value = new_bound;
        default: value = $urandom_range(65535, 0);
      endcase
      if (value <= 65535) begin
        index[16 * lane +: 16] = value;
        mask[lane] = 1'b1;
      end else begin
        index[16 * lane +: 16] = $urandom;
      end
    end
    push(store, 16'($urandom), mask, index, 0, -1);
    push_load(16'($urandom), mask, index, 0);
  endtask

  task automatic test_bound();
    logic [16:0] values [0:9];
    logic [16:0] old_bound;
    int first;
    fill_memory();
    expect_read(BOUND, 32'h1000, "BOUND after reset");

    values[0] = 17'h00800;
    values[1] = 17'h01800;
    values[2] = 17'h1ffff;
    values[3] = 17'h10000;
    values[4] = 17'h00000;
    values[5] = 17'h00001;
    values[6] = 17'h0ffff;
    values[7] = 17'h00c00 + 17'($urandom_range(1023, 0));
    values[8] = 17'h02000 + 17'($urandom_range(4095, 0));
    values[9] = BOUND_RESET;
    for (int k = 0; k < 10; k++) begin
      old_bound = bound_now;
      write_bound(values[k]);
      straddle_bound(old_bound, values[k], k % 2);
      wait_idle("bound change");
      expect_read(BOUND, {15'd0, values[k]}, "BOUND read back");
      if (fault_model[31]) ahb_write(FAULT, 32'h8000_0000, 1'b0);
    end

    // bits above 16 read zero
    ahb_write(BOUND, 32'hfffe_0a00, 1'b0);
    expect_read(BOUND, 32'h0000_0a00, "BOUND upper bits");
    write_bound(BOUND_RESET);

    // requests already queued keep the bound they saw
    first = accept_count;
    withhold_from = next_ordinal;
    push_shape(1'b1, SPREAD, 1, 0, -1);
    for (int k = 0; k < 20; k++) push_load(0, 16'hffff, {16{16'h0a00 + 16'(k)}}, 0);
    wait_accepted(first + 21);
    request_pause = 1'b1;
    write_bound(17'h0800);
    request_pause = 1'b0;
    for (int k = 0; k < 10; k++) push_load(0, 16'hffff, {16{16'h0a00 + 16'(k)}}, 0);
    wait_cycles(20);
    withhold_from = NEVER;
    wait_idle("queued bound");
    write_bound(BOUND_RESET);
    expect_read(STATUS, 32'd1, "STATUS after bound writes");
  endtask

  task automatic faulting_load(input int lane, input logic [15:0] index, input int gap);
    logic [255:0] indices;
    indices = {16{16'h0010}};
    indices[16 * lane +: 16] = index;
    indices[16 * (lane + 3) +: 16] = 16'hff00;
    push_load(16'($urandom), 16'hffff, indices, gap);
  endtask

  task automatic test_registers();
    logic [31:0] found;
    real taken;
    fill_memory();

    // reset values
    expect_read(BOUND, 32'h0000_1000, "BOUND reset value");
    expect_read(FAULT, 32'h0, "FAULT reset value");
    expect_read(CONFLICTS, 32'h0, "CONFLICTS after fill");
    expect_read(STATUS, 32'h1, "STATUS");

    // unmapped words
    expect_read(12'h010, 32'h0, "unmapped word");
    expect_read(12'h3fc, 32'h0, "unmapped word");
    expect_read(12'hffc, 32'h0, "unmapped word");
    ahb_write(12'h010, 32'hffff_ffff, 1'b0);
    ahb_write(12'h800, 32'h8000_0123, 1'b0);
    expect_read(12'h010, 32'h0, "unmapped word after a write");
    expect_read(BOUND, 32'h0000_1000, "BOUND after unmapped writes");

    // BOUND read and write
    write_bound(17'h0abc);
    expect_read(BOUND, 32'h0000_0abc, "BOUND");
    ahb_write(BOUND, 32'hffff_ffff, 1'b0);
    expect_read(BOUND, 32'h0001_ffff, "BOUND upper bits");
    write_bound(BOUND_RESET);

    // read-only registers ignore writes
    set_transfer(0, 1'b1, STATUS, 32'h0, WORD);
    set_transfer(1, 1'b1, CONFLICTS, 32'h1234_5678, WORD);
    ahb_sequence(2, 1'b1);
    expect_read(STATUS, 32'h1, "STATUS after a write");
    expect_read(CONFLICTS, 32'h0, "CONFLICTS after a write");

    // transfers that are not words get the two-cycle ERROR and do nothing
    set_transfer(0, 1'b0, BOUND, 32'h0, BYTE);
    set_transfer(1, 1'b1, BOUND, 32'h0000_0100, HALF);
    set_transfer(2, 1'b1, BOUND, 32'h0000_0200, DOUBLE);
    set_transfer(3, 1'b1, FAULT, 32'h8000_0000, BYTE);
    set_transfer(4, 1'b0, 12'h020, 32'h0, HALF);
    set_transfer(5, 1'b0, BOUND, 32'h0, WORD);
    ahb_sequence(6, 1'b1);
    for (int i = 0; i < 5; i++) if (xfer_error[i] !== 1'b1) fail($sformatf("transfer %0d of size %0d got OKAY", i, xfer_size[i]));
    if (xfer_error[5] !== 1'b0 || xfer_rdata[5] !== 32'h1000) fail($sformatf("BOUND reads %08x after ERROR transfers", xfer_rdata[5]));

    // back-to-back transfers: write, then read of the same register in the next address phase
    set_transfer(0, 1'b1, BOUND, 32'h0000_0f00, WORD);
    set_transfer(1, 1'b0, BOUND, 32'h0, WORD);
    set_transfer(2, 1'b0, STATUS, 32'h0, WORD);
    set_transfer(3, 1'b1, BOUND, 32'h0000_1000, WORD);
    set_transfer(4, 1'b0, BOUND, 32'h0, WORD);
    ahb_sequence(5, 1'b1);
    if (xfer_rdata[1] !== 32'h0f00 || xfer_rdata[4] !== 32'h1000) fail($sformatf("BOUND reads %08x and %08x back to back", xfer_rdata[1], xfer_rdata[4]));

    // first fault recorded, later ones not
    faulting_load(5, 16'h2345, 0);
    check_fault_register("FAULT first record");
    faulting_load(2, 16'h3456, 0);
    push_store(16'($urandom), 16'h0001, {16{16'hf000}}, 0, -1);
    check_fault_register("FAULT keeps its first record");
    ahb_write(FAULT, 32'h7fff_ffff, 1'b0);
    check_fault_register("FAULT after a write without bit 31");

    // clear, fault, clear and a second fault within 10 ns
    ahb_write(FAULT, 32'h8000_0000, 1'b0);
    poll_read(FAULT, 32'h0, "FAULT after clear");
    faulting_load(7, 16'h4567, 0);
    check_fault_register("FAULT after clear and fault");
    ahb_write(FAULT, 32'h8000_0000, 1'b0);
    faulting_load(1, 16'h5678, 0);
    wait_accepted(accept_count + 1);
    taken = last_accept_time - ahb_end_time;
    if (taken > 10.0) fail($sformatf("second fault accepted %0.2f ns after the clear", taken));
    check_fault_register("FAULT second record");
    ahb_write(FAULT, 32'h8000_0000, 1'b0);
    poll_read(FAULT, 32'h0, "FAULT cleared");

    // a known conflict mix
    for (int lines = 1; lines <= 16; lines++) push_shape(lines % 2, CONFLICT, lines, 0, -1);
    push_load(0, 16'hffff, {16{16'h0040}}, 0);
    for (int lines = 16; lines >= 2; lines -= 2) push_shape(1'b0, CONFLICT, lines, 3, -1);
    check_conflicts_register("CONFLICTS after conflict mix");
    expect_read(STATUS, 32'h1, "STATUS");
  endtask

  task automatic random_traffic(input int count, input bit conflicts);
    for (int k = 0; k < count; k++) begin
      push_shape($urandom_range(1, 0), conflicts ? (k % 3 == 0 ? CONFLICT : (k % 3 == 1 ? LOCAL : UNIT)) : (k % 2 == 0 ? UNIT : SPREAD),
                 $urandom_range(4, 2), $urandom_range(5, 0) == 0 ? $urandom_range(6, 1) : 0, random_delay());
    end
  endtask

  // odd and even numbers of bound writes ahead of each reset
  task automatic write_bounds(input int count, input logic [16:0] last);
    for (int k = 1; k < count; k++) write_bound(17'h0400 + 17'($urandom_range(2047, 0)));
    write_bound(last);
  endtask

  task automatic test_core_reset();
    logic [16:0] kept;
    logic [16:0] old_bound;
    logic [16:0] new_bound;
    int edges;
    logic [255:0] index;
    logic [31:0] found;
    int hold;
    int first;
    fill_memory();
    for (int round = 0; round < 4; round++) begin
      kept = 17'h0a00 + 17'(round * 256);
      write_bounds(round % 2 + 1, kept);
      gen_limit = kept;
      gen_fault_percent = 10;

      // traffic, with a fault recorded first
      faulting_load(4, 16'hfff0, 0);
      random_traffic(200, 1'b1);
      wait_cycles($urandom_range(120, 20));

      // rst_n in mid-traffic
      hold = round == 1 ? 80 : $urandom_range(16, 4);
      @(posedge clk);
      #(clk_period * random_phase());
      rst_n = 1'b0;
      forget_in_flight();
      if (round == 1) begin
        poll_read(STATUS, 32'h0, "STATUS in core reset");
        poll_read(FAULT, 32'h0, "FAULT in core reset");
        poll_read(CONFLICTS, 32'h0, "CONFLICTS in core reset");
        expect_read(BOUND, {15'd0, kept}, "BOUND in core reset");
        ahb_write(BOUND, 32'h0000_0200, 1'b1);
        ahb_write(FAULT, 32'h8000_0000, 1'b1);
        ahb_write(FAULT, 32'h0000_0000, 1'b0);
        ahb_write(FAULT, 32'h7fff_ffff, 1'b0);
        expect_read(BOUND, {15'd0, kept}, "BOUND after a write in core reset");
        expect_read(FAULT, 32'h0, "FAULT after writes in core reset");
        expect_read(STATUS, 32'h0, "STATUS after writes in core reset");
      end
      repeat (hold) @(posedge clk);
      #(clk_period * random_phase());

      // a request waits at the port as rst_n rises, with lanes between the kept bound and the reset value
      gen_fault_percent = 0;
      index = {16{16'h0010}};
      index[16 * 2 +: 16] = kept + 16'h0100;
      index[16 * 6 +: 16] = kept - 1;
      push_load(0, 16'hffff, index, 0);
      rst_n = 1'b1;
      read_back_cut_stores();
      random_traffic(60, 1'b1);
      wait_idle("after core reset");
      check_fault_register("FAULT after core reset");
      check_conflicts_register("CONFLICTS after core reset");
      gen_limit = 4096;
    end
    write_bound(BOUND_RESET);

    // Stores streaming into one bank, cut by rst_n and read back. Each element must hold its old
    // value or that of a store that was cut, never the data of another store.
    for (int bank = 0; bank < 4; bank++) begin
      first = accept_count;
      for (int k = 0; k < 48; k++) push_store(16'h0000, 16'hffff, stimulus::line_index(k, bank, stimulus::random_offsets()), 0, -1);
      wait_accepted(first + 20 + 3 * bank);
      pulse_rst_n(3);
      read_back_cut_stores();
      wait_idle("stores cut by rst_n");
    end

    // rst_n at each hclk edge of a BOUND write or FAULT clear. The write gets an ERROR and has no
    // effect if the core enters reset before its acknowledge, and else completes with OKAY, so
    // either response is right as long as BOUND and the core's bound agree with it afterwards.
    for (int step = 0; step < 14; step++) begin
      edges = step < 10 ? step : 2 * step - 20;
      note($sformatf("rst_n %0d hclk edges into a %s", edges, step < 10 ? "BOUND write" : "FAULT clear"));
      old_bound = bound_now;
      if (step < 10) begin
        new_bound = edges % 2 == 0 ? 17'h0c00 : 17'h0e00;
        set_transfer(0, 1'b1, BOUND, {15'd0, new_bound}, WORD);
      end else begin
        faulting_load(3, 16'hfff2, 0);
        check_fault_register("FAULT before a clear that meets rst_n");
        new_bound = old_bound;
        set_transfer(0, 1'b1, FAULT, 32'h8000_0000, WORD);
      end
      ahb_start(1, 1'b1);
      repeat (edges) @(posedge hclk);
      pulse_rst_n(6);
      wait (!ahb_go);
      note($sformatf("the write ended with %s", xfer_error[0] ? "ERROR" : "OKAY"));
      wait_core_ready();
      expect_read(BOUND, {15'd0, bound_now}, $sformatf("BOUND after rst_n %0d edges into a write (%s)", edges, xfer_error[0] ? "ERROR" : "OKAY"));
      check_fault_register("FAULT after a write that met rst_n");
      index = {16{16'h0010}};
      index[16 * 1 +: 16] = (old_bound + new_bound) / 2;
      index[16 * 4 +: 16] = bound_now;
      index[16 * 9 +: 16] = bound_now - 1;
      push_load(0, 16'hffff, index, 0);
      wait_idle("after a write that met rst_n");
    end

    // Echo cleared by its own reset (handshake model, counterexample 2): rst_n, then hresetn for
    // one hclk cycle while req_ready is still low, then rst_n again, with faulting requests offered
    write_bound(BOUND_RESET);
    for (int gap = 0; gap <= 14; gap++) begin
      for (int second = 6; second <= 26; second += 10) begin
        note($sformatf("rst_n, hresetn %0d cycles later, rst_n %0d cycles after that", gap, second));
        offer_faults(100);
        wait_cycles(6);
        pulse_rst_n(4);
        offer_faults(100);
        wait_cycles(gap);
        pulse_hresetn(1);
        wait_cycles(second);
        pulse_rst_n(3);
        expect_fault_clear($sformatf("FAULT after rst_n, hresetn %0d cycles later and rst_n again after %0d", gap, second));
      end
    end
  endtask

  task automatic test_ahb_reset();
    logic [16:0] kept;
    logic [16:0] fresh;
    logic [255:0] index;
    fill_memory();
    for (int round = 0; round < 4; round++) begin
      kept = 17'h0900 + 17'(round * 128);
      fresh = 17'h0400 + 17'(round * 64);
      write_bounds(round % 2 + 1, kept);

      // a fault recorded ahead of the reset must not come back after it
      faulting_load(9, 16'hfff1, 0);
      check_fault_register("FAULT before AHB reset");

      // conflict-free traffic below every bound in play keeps the results certain
      gen_limit = fresh;
      gen_fault_percent = 0;
      for (int k = 0; k < 240; k++) push_shape($urandom_range(1, 0), k % 2 == 0 ? UNIT : SPREAD, 1, $urandom_range(3, 0) == 0 ? 2 : 0, random_delay());
      wait_cycles($urandom_range(60, 10));

      // a bound write abandoned by the reset
      if (round == 2) begin
        set_transfer(0, 1'b1, BOUND, 32'h0000_0f00, WORD);
        ahb_start(1, 1'b1);
        repeat (2) @(posedge hclk);
      end else begin
        @(posedge hclk);
      end
      #(AHB_DRIVE);
      hresetn = 1'b0;
      note_ahb_reset();
      repeat ($urandom_range(6, 2)) @(posedge hclk);
      #(AHB_DRIVE);

      // the first transfer starts at the first edge with hresetn high
      hresetn = 1'b1;
      if (round % 2 == 0) begin
        set_transfer(0, 1'b1, BOUND, {15'd0, fresh}, WORD);
        set_transfer(1, 1'b0, BOUND, 32'h0, WORD);
        ahb_sequence(2, 1'b0);
        if (xfer_error[0] !== 1'b0 || xfer_rdata[1] !== {15'd0, fresh}) fail($sformatf("BOUND write at the first edge after hresetn reads back %08x", xfer_rdata[1]));
      end else begin
        set_transfer(0, 1'b0, BOUND, 32'h0, WORD);
        set_transfer(1, 1'b0, FAULT, 32'h0, WORD);
        set_transfer(2, 1'b0, CONFLICTS, 32'h0, WORD);
        ahb_sequence(3, 1'b0);
        if (xfer_rdata[0] !== 32'h1000 || xfer_rdata[1] !== 32'h0 || xfer_rdata[2] !== 32'h0) begin
          fail($sformatf("first reads after hresetn: BOUND %08x FAULT %08x CONFLICTS %08x", xfer_rdata[0], xfer_rdata[1], xfer_rdata[2]));
        end
        wait_core_ready();
      end

      // a request between the bound before the reset and the one after it
      index = {16{16'h0008}};
      index[16 * 3 +: 16] = (kept + bound_now) / 2;
      index[16 * 11 +: 16] = bound_now - 1;
      push_load(0, 16'hffff, index, 0);
      wait_idle("after AHB reset");
      gen_limit = 4096;
      check_fault_register("FAULT after AHB reset");
      check_conflicts_register("CONFLICTS after AHB reset");
      for (int k = 0; k < 20; k++) push_shape($urandom_range(1, 0), CONFLICT, $urandom_range(4, 2), 0, -1);
      check_conflicts_register("CONFLICTS after AHB reset and conflicts");
    end
    write_bound(BOUND_RESET);

    // Second AHB reset during a round (handshake model, counterexample 1). The pulses are two to
    // six hclk cycles apart, and faulting requests are offered until the last one.
    for (int pulses = 2; pulses <= 3; pulses++) begin
      for (int spacing = 1; spacing <= 5; spacing++) begin
        note($sformatf("%0d AHB resets %0d hclk cycles apart", pulses, spacing + 1));
        offer_faults(200);
        wait_cycles(4 + spacing);
        for (int k = 0; k < pulses; k++) begin
          pulse_hresetn(1);
          repeat (spacing) @(posedge hclk);
        end
        drop_requests();
        expect_fault_clear($sformatf("FAULT after %0d AHB resets %0d cycles apart", pulses, spacing + 1));
      end
    end

    // Toggle cleared by a reset reaches the other side first (handshake model, counterexample 3),
    // after odd and even numbers of BOUND writes
    for (int writes = 1; writes <= 2; writes++) begin
      for (int delay = 0; delay <= 2; delay++) begin
        note($sformatf("AHB reset %0d hclk cycles after %0d BOUND writes", delay, writes));
        for (int k = 0; k < writes; k++) write_bound(17'h0010 + 17'(16 * k));
        repeat (delay) @(posedge hclk);
        pulse_hresetn(1);
        probe_reset_bound($sformatf("bound after %0d writes and an AHB reset", writes));
      end
    end

    // Bound seen flop kept over the AHB reset (handshake model, deliberate fault 4). hresetn falls
    // while the write of 0x0010 waits for its acknowledge, at each hclk edge of its data phase.
    for (int edges = 1; edges <= 6; edges++) begin
      note($sformatf("AHB reset %0d hclk edges into a BOUND write", edges));
      set_transfer(0, 1'b1, BOUND, 32'h0000_0010, WORD);
      ahb_start(1, 1'b1);
      repeat (edges) @(posedge hclk);
      pulse_hresetn(1);
      wait (!ahb_go);
      probe_reset_bound($sformatf("bound after hresetn %0d edges into a BOUND write", edges));
    end
  endtask

  // One BOUND write cut by hresetn at the lead-th hclk edge after the edge that starts it, with a
  // load taken at every clk edge from before the write until well after req_ready rises again.
  // Lane 0 lies between the old and the new bound and lane 1 between the higher of them and the
  // reset value, so each result shows which bound its request met.
  task automatic abandoned_write(input logic [16:0] old_bound, input logic [16:0] new_bound, input int lead);
    logic [255:0] index;
    longint write_edge;
    longint reset_edge;
    longint after_edge;
    longint first_new;
    longint last_new;
    longint expected_edge;
    real reset_offset;
    int first;
    bit aborted;
    write_bound(old_bound);
    wait_idle("before the abandoned write");
    option_bound[0] = old_bound;
    option_count = 1;
    option_watch = 1'b1;
    met_edge.delete();
    met_bound.delete();

    for (int word = 0; word < 8; word++) index[32 * word +: 32] = $urandom;
    index[15:0] = 16'h0a00;
    index[31:16] = 16'h0e08;
    index[47:32] = 16'h0010;
    first = accept_count;
    for (int k = 0; k < 70; k++) push_load(16'($urandom), 16'h0007, index, 0);
    wait_accepted(first + 10);

    // the write, then hresetn sampled low at exactly one hclk edge
    set_transfer(0, 1'b1, BOUND, {15'd0, new_bound}, WORD);
    ahb_start(1, 1'b1);
    wait (bound_write_open);
    write_edge = cycle;
    repeat (lead - 1) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b0;
    note_ahb_reset();
    @(posedge hclk);
    reset_edge = cycle;
    reset_offset = $realtime - edge_time;
    ready_watch = 1'b1;
    #(AHB_DRIVE);
    hresetn = 1'b1;
    wait (!ahb_go);
    aborted = ahb_aborted;
    wait_core_ready();
    expect_read(BOUND, {15'd0, BOUND_RESET}, "BOUND after a write cut by hresetn");
    wait_idle("abandoned write");
    option_watch = 1'b0;
    option_count = 0;
    if (ready_watch) fail($sformatf("req_ready did not fall after hresetn at the hclk edge after clk edge %0d", reset_edge));

    // The core drops its bound at the third or fourth clk edge after the reset edge and req_ready
    // falls at the next, so the fifth or sixth is the first to see it low.
    if (ready_low_edge - reset_edge < 5 || ready_low_edge - reset_edge > 6) begin
      fail($sformatf("req_ready first low at clk edge %0d, %0d edges after hresetn was sampled, expected 5 or 6", ready_low_edge, ready_low_edge - reset_edge));
    end

    // a request at every edge from five before the write until req_ready fell
    expected_edge = write_edge - 5;
    foreach (met_edge[k]) begin
      if (met_edge[k] >= expected_edge && expected_edge < ready_low_edge) begin
        if (met_edge[k] != expected_edge) fail($sformatf("bench fault: no request accepted at edge %0d", expected_edge));
        expected_edge = met_edge[k] + 1;
      end
    end
    if (expected_edge != ready_low_edge) fail($sformatf("bench fault: requests stop at edge %0d, req_ready fell at %0d", expected_edge, ready_low_edge));

    // once a request has met the written value, every later one before req_ready fell meets it too
    first_new = -1;
    last_new = -1;
    after_edge = -1;
    foreach (met_edge[k]) begin
      if (met_edge[k] < ready_low_edge) begin
        if (met_bound[k] == new_bound) begin
          if (first_new < 0) first_new = met_edge[k];
          last_new = met_edge[k];
        end else if (first_new >= 0) begin
          fail($sformatf("request accepted at edge %0d met bound %05x after one at edge %0d met %05x", met_edge[k], met_bound[k], first_new, new_bound));
        end
      end else if (after_edge < 0) begin
        after_edge = met_edge[k];
      end
    end
    if (after_edge < 0) fail("bench fault: no request accepted after req_ready rose");
    note($sformatf("hresetn %0d hclk edges after the write (%s): write from edge %0d, hresetn seen %0.3f ns after edge %0d, req_ready low from edge %0d, %05x met at edges %0d to %0d, first request after the reset at edge %0d",
                   lead, aborted ? "abandoned" : "completed", write_edge, reset_offset, reset_edge, ready_low_edge, new_bound, first_new, last_new, after_edge));
  endtask

  task automatic test_abandoned_bound();
    fill_memory();
    for (int step = 0; step < 42; step++) begin
      if (step % 14 < 7) abandoned_write(17'h0800, 17'h0c00, step % 7 + 1);
      else abandoned_write(17'h0c00, 17'h0800, step % 7 + 1);
    end
    write_bound(BOUND_RESET);
  endtask

  task automatic test_workload();
    real rate;
    logic [31:0] conflicts_before;
    logic [31:0] conflicts_after;
    logic [31:0] expected;
    idle_noise = 1'b0;
    fill_memory();

    // sustained unit-stride stream with store data offered ahead
    measure_stream(420, 50, "workload stream", rate);

    // loads issued with the queue empty
    for (int k = 0; k < 16; k++) begin
      push_shape(1'b0, k % 2 == 0 ? UNIT : SPREAD, 1, 0, -1);
      wait_idle("idle loads");
    end

    // random mix of loads and stores with random store data timing
    settle();
    poll_read(CONFLICTS, conflicts_model, "CONFLICTS before the mix");
    conflicts_before = conflicts_model;
    gen_mask_percent = 90;
    for (int k = 0; k < 1600; k++) begin
      case ($urandom_range(9, 0))
        0, 1, 2, 3: push_shape($urandom_range(4, 0) < 2, UNIT, 1, 0, random_delay());
        4, 5: push_shape($urandom_range(4, 0) < 2, SPREAD, 1, 0, random_delay());
        6, 7: push_shape($urandom_range(4, 0) < 2, CONFLICT, $urandom_range(4, 2), 0, random_delay());
        8: push_shape($urandom_range(4, 0) < 2, LOCAL, 1, 0, random_delay());
        default: push_shape($urandom_range(4, 0) < 2, SCATTERED, 1, $urandom_range(3, 0), random_delay());
      endcase
    end
    settle();
    expected = conflicts_model;
    poll_read(CONFLICTS, expected, "CONFLICTS after the mix");
    ahb_read(CONFLICTS, conflicts_after);

    $display("FIGURE stream_cycles_per_request %0.4f", rate);
    $display("FIGURE conflict_excess_cycles %0d", int'(conflicts_after - conflicts_before) - int'(expected - conflicts_before));
    if (idle_loads == 0) begin
      fail("no load was issued with the queue empty");
    end else begin
      $display("load latency over %0d loads issued idle: %0d to %0d cycles", idle_loads, best_latency, worst_latency);
      $display("FIGURE load_latency_cycles %0d", worst_latency);
    end
  endtask

  // ------------------------------------------------------------------
  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    watchdog_ns = test_name == "workload" ? 120000.0 : 60000.0;
    $display("bench %s, clk period %0.3f ns", test_name, clk_period);
    bring_up();
    if (test_name == "basic") test_basic();
    else if (test_name == "stream") test_stream();
    else if (test_name == "gather") test_gather();
    else if (test_name == "store_data") test_store_data();
    else if (test_name == "queue_full") test_queue_full();
    else if (test_name == "lanes") test_lanes();
    else if (test_name == "bound") test_bound();
    else if (test_name == "registers") test_registers();
    else if (test_name == "core_reset") test_core_reset();
    else if (test_name == "ahb_reset") test_ahb_reset();
    else if (test_name == "workload") test_workload();
    else if (test_name == "abandoned_bound") test_abandoned_bound();
    else fail($sformatf("unknown test %s", test_name));
    wait_idle("end of run");
    wait_cycles(40);
    if (outstanding.size() != 0) fail($sformatf("%0d requests without a result beat at the end", outstanding.size()));
    stop_bench();
  end

endmodule
