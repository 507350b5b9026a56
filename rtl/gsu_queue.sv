// Request queue of 64 entries across five 64x64 SRAM macros.
// Entries are written at the tail by the request input stage and read at the head into the
// macros' own output latches, which act as the first datapath register. The read enable is
// low while hold is high, so the macros keep the head entry on their outputs.
module gsu_queue
  import gsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wr_valid,
  input  logic [ENTRY_BITS-1:0] wr_entry,
  input  logic                  hold,
  output logic                  space,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry
);

  localparam int WORD_BITS = 64;
  localparam int PADDED_BITS = QUEUE_MACROS * WORD_BITS;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // Space falls three entries short of full. The request input stage registers space into its
  // ready flop, so after this edge up to three accepted requests can still reach the write port.
  localparam int SPACE_LIMIT = QUEUE_DEPTH - 3;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    read;
  logic                    space_next;
  logic [PADDED_BITS-1:0]  write_word;
  // The padding above the entry is written as zero and never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PADDED_BITS-1:0]  read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // pointers and count
  assign read = !hold && (count != '0);
  assign count_next = count + COUNT_BITS'(wr_valid) - COUNT_BITS'(read);

  // The limit is compared with the count before the edge, so that the compare runs in parallel
  // with the read decision instead of after the adder.
  always_comb begin
    case ({wr_valid, read})
      2'b10: space_next = count < COUNT_BITS'(SPACE_LIMIT);
      2'b01: space_next = count <= COUNT_BITS'(SPACE_LIMIT + 1);
      default: space_next = count <= COUNT_BITS'(SPACE_LIMIT);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (wr_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (!hold) begin
        head_valid <= read;
      end
      count <= count_next;
      space <= space_next;
    end
  end

  // macros
  assign write_word = PADDED_BITS'(wr_entry);

  for (genvar macro = 0; macro < QUEUE_MACROS; macro++) begin : g_macro
    gsu_sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read),
      .read_address  (read_pointer),
      .read_data     (read_word[macro*WORD_BITS +: WORD_BITS]),
      .write_enable  (wr_valid),
      .write_address (write_pointer),
      .write_data    (write_word[macro*WORD_BITS +: WORD_BITS]),
      .write_mask    ({WORD_BITS{1'b1}})
    );
  end

  assign head_entry = read_word[ENTRY_BITS-1:0];

endmodule
