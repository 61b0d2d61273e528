module nfa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic async_reset,
  output logic reset
);

  // kit flops with asynchronous set and reset, so that assertion needs no clock
  logic first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (async_reset)
  );

  // Synchronous resets are driven two plain stages later. The output above
  // asserts between edges and would otherwise reach reset logic unsynchronized.
  logic reset_meta;

  always_ff @(posedge clk) begin
    reset_meta <= async_reset;
    reset <= reset_meta;
  end

endmodule
