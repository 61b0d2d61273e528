module nfa_tile #(
  parameter int STATES = nfa_pkg::STATES
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // byte stream
  input  logic [nfa_pkg::SYMBOL_BITS-1:0]   sym_byte,
  input  logic [nfa_pkg::OFFSET_BITS-1:0]   sym_offset,
  input  logic                              sym_valid,
  input  logic                              sym_first,
  input  logic                              sym_stream,
  output logic                              sym_stall,

  // reports
  output logic [nfa_pkg::RECORD_BITS-1:0]   rpt_data,
  output logic                              rpt_valid,
  input  logic                              rpt_credit,

  // configuration
  input  logic                              cfg_req,
  input  logic                              cfg_write,
  input  logic [nfa_pkg::CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [nfa_pkg::CFG_DATA_BITS-1:0] cfg_wdata,
  output logic [nfa_pkg::CFG_DATA_BITS-1:0] cfg_rdata,
  output logic                              cfg_ack,

  // scan
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [nfa_pkg::SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [nfa_pkg::SCAN_CHAINS-1:0]   scan_out
);

  localparam int ROW = nfa_pkg::ROW_STATES;
  localparam int OFFSET_BITS = nfa_pkg::OFFSET_BITS;

  // once the stall register is set from the fill level, five more hit
  // vectors can be pushed: the byte in the active register, the byte in the
  // input register, the byte at the port and the two that the spine sends
  // after it sees the stall
  localparam int HIT_DEPTH = 8;
  localparam int BYTES_AFTER_STALL = 5;
  localparam int STALL_LEVEL = HIT_DEPTH - BYTES_AFTER_STALL;

  // the chains are stitched after synthesis
  assign scan_out = '0;

  // input registers have no reset and follow the spine, which is reset with
  // the tile, so that a byte or request in the first cycle after rst_n rises
  // is kept
  logic                   reset_n;
  logic                   byte_valid;
  logic                   byte_first;
  logic                   byte_stream;
  logic [OFFSET_BITS-1:0] byte_offset;
  logic                   credit;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    byte_valid <= sym_valid;
    byte_first <= sym_first;
    byte_stream <= sym_stream;
    byte_offset <= sym_offset;
    credit <= rpt_credit;
  end

  // byte clock, for a valid byte or reset
  logic byte_clk;

  nfa_clock_gate u_byte_gate (
    .clk       (clk),
    .enable    (byte_valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (byte_clk)
  );

  // configuration
  logic [nfa_pkg::MATCH_BANKS*nfa_pkg::MATCH_BITS-1:0]          match_data;
  logic [nfa_pkg::MATCH_BANKS-1:0]                               match_write;
  logic [nfa_pkg::MATCH_BITS-1:0]                                match_write_data;
  logic [STATES-1:0][ROW-1:0]                                    row_mask;
  logic [STATES-1:0][nfa_pkg::GLOBAL_LINES-1:0]                  global_mask;
  logic [STATES-1:0][1:0]                                        start;
  logic [STATES-1:0]                                             report;
  logic [nfa_pkg::GLOBAL_LINES-1:0][nfa_pkg::SELECT_BITS-1:0]    select;
  logic [nfa_pkg::COUNTERS-1:0][nfa_pkg::COUNT_BITS-1:0]         counter_target;
  logic [nfa_pkg::COUNTERS-1:0]                                  counter_enable;
  logic [nfa_pkg::COUNTERS-1:0]                                  counter_latch;
  logic [nfa_pkg::BOOLEANS-1:0][ROW-1:0]                         boolean_mask;
  logic [nfa_pkg::BOOLEANS-1:0]                                  boolean_or;
  logic [nfa_pkg::BOOLEANS-1:0]                                  boolean_invert;

  nfa_tile_config #(
    .STATES (STATES)
  ) u_config (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_ack          (cfg_ack),
    .match_read_data  (match_data),
    .match_write      (match_write),
    .match_write_data (match_write_data),
    .row_mask         (row_mask),
    .global_mask      (global_mask),
    .start            (start),
    .report           (report),
    .select           (select),
    .counter_target   (counter_target),
    .counter_enable   (counter_enable),
    .counter_latch    (counter_latch),
    .boolean_mask     (boolean_mask),
    .boolean_or       (boolean_or),
    .boolean_invert   (boolean_invert)
  );

  // match memories, addressed straight from the port
  for (genvar b = 0; b < nfa_pkg::MATCH_BANKS; b++) begin : g_match
    nfa_match_ram u_match_ram (
      .clk        (clk),
      .address    (sym_byte),
      .write      (match_write[b]),
      .write_data (match_write_data),
      .read_data  (match_data[nfa_pkg::MATCH_BITS*b +: nfa_pkg::MATCH_BITS])
    );
  end

  // states
  logic [STATES-1:0]            active;
  logic [STATES-1:0]            active_next;
  logic [nfa_pkg::COUNTERS-1:0] counter_out;
  logic [nfa_pkg::BOOLEANS-1:0] boolean_out;

  nfa_state_array #(
    .STATES (STATES)
  ) u_state_array (
    .byte_clk    (byte_clk),
    .reset_n     (reset_n),
    .first       (byte_first),
    .match       (match_data[STATES-1:0]),
    .row_mask    (row_mask),
    .global_mask (global_mask),
    .start       (start),
    .select      (select),
    .counter_out (counter_out),
    .boolean_out (boolean_out),
    .active      (active),
    .active_next (active_next)
  );

  // elements, fed by the dedicated states
  for (genvar k = 0; k < nfa_pkg::COUNTERS; k++) begin : g_counter
    nfa_counter u_counter (
      .byte_clk (byte_clk),
      .reset_n  (reset_n),
      .first    (byte_first),
      .count_in (active_next[STATES - 8 + 2*k]),
      .clear_in (active_next[STATES - 7 + 2*k]),
      .target   (counter_target[k]),
      .enable   (counter_enable[k]),
      .latch    (counter_latch[k]),
      .out      (counter_out[k])
    );
  end

  for (genvar j = 0; j < nfa_pkg::BOOLEANS; j++) begin : g_boolean
    nfa_boolean u_boolean (
      .byte_clk (byte_clk),
      .reset_n  (reset_n),
      .last_row (active_next[STATES-ROW +: ROW]),
      .mask     (boolean_mask[j]),
      .or_mode  (boolean_or[j]),
      .invert   (boolean_invert[j]),
      .out      (boolean_out[j])
    );
  end

  // hit vector, taken from the active register one cycle after the byte
  logic                   hit_valid;
  logic                   hit_stream;
  logic [OFFSET_BITS-1:0] hit_offset;
  logic [STATES-1:0]      hits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= byte_valid;
    end
  end

  always_ff @(posedge byte_clk) begin
    hit_stream <= byte_stream;
    hit_offset <= byte_offset;
  end

  assign hits = active & report;

  // hit FIFO
  localparam int HIT_WIDTH = STATES + OFFSET_BITS + 1;

  logic                           fifo_push;
  logic                           fifo_pop;
  logic                           fifo_empty;
  logic [HIT_WIDTH-1:0]           fifo_head;
  logic [$clog2(HIT_DEPTH+1)-1:0] fifo_count;

  assign fifo_push = hit_valid & |hits;

  nfa_hit_fifo #(
    .WIDTH (HIT_WIDTH),
    .DEPTH (HIT_DEPTH)
  ) u_hit_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data ({hits, hit_stream, hit_offset}),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  // stall
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_stall <= 1'b0;
    end else begin
      sym_stall <= fifo_count >= $bits(fifo_count)'(STALL_LEVEL);
    end
  end

  // encoder
  logic                            record_valid;
  logic                            record_taken;
  logic [nfa_pkg::RECORD_BITS-1:0] record;

  nfa_report_encoder #(
    .STATES (STATES)
  ) u_report_encoder (
    .clk          (clk),
    .reset_n      (reset_n),
    .fifo_empty   (fifo_empty),
    .fifo_hits    (fifo_head[HIT_WIDTH-1 -: STATES]),
    .fifo_stream  (fifo_head[OFFSET_BITS]),
    .fifo_offset  (fifo_head[OFFSET_BITS-1:0]),
    .pop          (fifo_pop),
    .record_taken (record_taken),
    .record_valid (record_valid),
    .record       (record)
  );

  // report queue and output buffer
  nfa_report_queue u_report_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .record_valid (record_valid),
    .record       (record),
    .record_taken (record_taken),
    .credit       (credit),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data)
  );

endmodule
