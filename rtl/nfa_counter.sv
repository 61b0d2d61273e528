module nfa_counter (
  input  logic                           byte_clk,
  input  logic                           reset_n,
  input  logic                           first,
  input  logic                           count_in,
  input  logic                           clear_in,
  input  logic [nfa_pkg::COUNT_BITS-1:0] target,
  input  logic                           enable,
  input  logic                           latch,
  output logic                           out
);

  logic [nfa_pkg::COUNT_BITS-1:0] count;
  logic [nfa_pkg::COUNT_BITS-1:0] base;
  logic                           at_last;
  logic                           below;
  logic                           fire;

  // compare against the count before the byte, so that the late count and
  // clear inputs only pass through the last gates
  assign base = first ? '0 : count;
  assign at_last = base == target - 1'b1;
  assign below = base < target;
  assign fire = enable & count_in & ~clear_in & at_last;

  always_ff @(posedge byte_clk) begin
    if (!reset_n) begin
      count <= '0;
      out <= 1'b0;
    end else begin
      if (clear_in) begin
        count <= '0;
      end else if (count_in & below) begin
        count <= base + 1'b1;
      end else begin
        count <= base;
      end
      out <= fire | (latch & out & ~first & ~clear_in);
    end
  end

endmodule
