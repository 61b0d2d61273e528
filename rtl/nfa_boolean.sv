module nfa_boolean (
  input  logic                           byte_clk,
  input  logic                           reset_n,
  input  logic [nfa_pkg::ROW_STATES-1:0] last_row,
  input  logic [nfa_pkg::ROW_STATES-1:0] mask,
  input  logic                           or_mode,
  input  logic                           invert,
  output logic                           out
);

  logic any_set;
  logic all_set;

  assign any_set = |(last_row & mask);
  assign all_set = &(last_row | ~mask);

  always_ff @(posedge byte_clk) begin
    if (!reset_n) begin
      out <= 1'b0;
    end else begin
      out <= (or_mode ? any_set : all_set) ^ invert;
    end
  end

endmodule
