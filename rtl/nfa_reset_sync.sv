module nfa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic async_reset,
  output logic reset
);

  // kit flops with asynchronous set and reset, so that assertion needs no clock
  logic first_qn;
  logic release_reset;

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
    .QN     (release_reset)
  );

  // Synchronous resets are driven two plain stages later, since the output
  // above asserts between edges. They last at least four cycles after the
  // release, whatever the number of edges inside the pulse, so that a tile's
  // reset, two cycles behind, has cleared the tile's outputs while the spine
  // registers that take them are still in reset.
  logic       reset_meta;
  logic [1:0] reset_delay;

  always_ff @(posedge clk) begin
    reset_meta <= release_reset;
    reset_delay <= {reset_delay[0], reset_meta};
    reset <= reset_meta | (|reset_delay);
  end

  // The output gate asserts with the port and falls one edge after the
  // synchronous reset, so that no handshake output shows a register before
  // that reset has cleared it.
  DFFASRHQNx1_ASAP7_75t_R u_gate (
    .CLK    (clk),
    .D      (~(release_reset | reset)),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (async_reset)
  );

endmodule
