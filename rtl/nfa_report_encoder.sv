module nfa_report_encoder #(
  parameter int STATES = nfa_pkg::STATES
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               fifo_empty,
  input  logic [STATES-1:0]                  fifo_hits,
  input  logic [nfa_pkg::OFFSET_BITS-1:0]    fifo_offset,
  input  logic                               fifo_stream,
  output logic                               pop,
  input  logic                               record_taken,
  output logic                               record_valid,
  output logic [nfa_pkg::RECORD_BITS-1:0]    record
);

  localparam int ROW = nfa_pkg::ROW_STATES;
  localparam int ROWS = STATES / ROW;

  logic [STATES-1:0]               hits;
  logic [nfa_pkg::OFFSET_BITS-1:0] offset;
  logic                            stream;

  // lowest row with a hit
  logic [ROWS-1:0] row_any;
  logic [ROWS-1:0] row_lowest;
  logic [ROWS-1:0] row_seen;

  always_comb begin
    row_seen = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_any[r] = |hits[ROW*r +: ROW];
      row_lowest[r] = row_any[r] & ~|row_seen;
      row_seen[r] = row_any[r];
    end
  end

  // lowest hit within that row
  logic [ROW-1:0] row_hits;
  logic [ROW-1:0] bit_lowest;
  logic [ROW-1:0] bit_seen;

  always_comb begin
    row_hits = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_hits = row_hits | ({ROW{row_lowest[r]}} & hits[ROW*r +: ROW]);
    end
    bit_seen = '0;
    for (int i = 0; i < ROW; i++) begin
      bit_lowest[i] = row_hits[i] & ~|bit_seen;
      bit_seen[i] = row_hits[i];
    end
  end

  // state number and what is left after it
  logic [nfa_pkg::STATE_BITS-1:0] state;
  logic [STATES-1:0]              remaining;
  logic                           last;

  always_comb begin
    state = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_lowest[r]) state[nfa_pkg::STATE_BITS-1:4] |= 3'(r);
    end
    for (int i = 0; i < ROW; i++) begin
      if (bit_lowest[i]) state[3:0] |= 4'(i);
    end
    for (int r = 0; r < ROWS; r++) begin
      remaining[ROW*r +: ROW] = hits[ROW*r +: ROW] & ~({ROW{row_lowest[r]}} & bit_lowest);
    end
  end

  assign last = ~|(row_any & ~row_lowest) & ~|(row_hits & ~bit_lowest);

  // one record a cycle while the record register drains
  logic busy;
  logic advance;
  logic emit;

  assign busy = |row_any;
  assign advance = ~record_valid | record_taken;
  assign emit = busy & advance;
  assign pop = ~fifo_empty & (~busy | (emit & last));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hits <= '0;
      record_valid <= 1'b0;
    end else begin
      if (pop) begin
        hits <= fifo_hits;
      end else if (emit) begin
        hits <= remaining;
      end
      if (advance) begin
        record_valid <= busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      offset <= fifo_offset;
      stream <= fifo_stream;
    end
    if (emit) begin
      record <= {state, stream, offset};
    end
  end

endmodule
