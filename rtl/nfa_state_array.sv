module nfa_state_array #(
  parameter int STATES = nfa_pkg::STATES
) (
  input  logic                                                       byte_clk,
  input  logic                                                       reset_n,
  input  logic                                                       first,
  input  logic [STATES-1:0]                                          match,
  input  logic [STATES-1:0][nfa_pkg::ROW_STATES-1:0]                 row_mask,
  input  logic [STATES-1:0][nfa_pkg::GLOBAL_LINES-1:0]               global_mask,
  input  logic [STATES-1:0][1:0]                                     start,
  input  logic [nfa_pkg::GLOBAL_LINES-1:0][nfa_pkg::SELECT_BITS-1:0] select,
  input  logic [nfa_pkg::COUNTERS-1:0]                               counter_out,
  input  logic [nfa_pkg::BOOLEANS-1:0]                               boolean_out,
  output logic [STATES-1:0]                                          active,
  output logic [STATES-1:0]                                          active_next
);

  localparam int ROW = nfa_pkg::ROW_STATES;

  logic [nfa_pkg::GLOBAL_LINES-1:0] line;

  nfa_global_select #(
    .STATES (STATES)
  ) u_global_select (
    .active      (active),
    .counter_out (counter_out),
    .boolean_out (boolean_out),
    .select      (select),
    .line        (line)
  );

  // next active vector
  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int ROW_BASE = ROW * (s / ROW);

    logic row_or;
    logic global_or;
    logic started;

    assign row_or = |(active[ROW_BASE +: ROW] & row_mask[s]);
    assign global_or = |(line & global_mask[s]);
    assign started = start[s][1] | (start[s][0] & first);
    assign active_next[s] = (((row_or | global_or) & ~first) | started) & match[s];
  end

  // byte_clk runs only for a valid byte or reset
  always_ff @(posedge byte_clk) begin
    if (!reset_n) begin
      active <= '0;
    end else begin
      active <= active_next;
    end
  end

endmodule
