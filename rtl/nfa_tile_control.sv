module nfa_tile_control (
  input  logic       clk,
  input  logic       reset,

  input  logic       write,
  input  logic [2:0] write_tile,
  input  logic       write_enable,
  input  logic       write_stream,

  input  logic [1:0] advance,
  input  logic [1:0] byte_first,

  output logic [7:0] tile_enable,
  output logic [7:0] tile_stream,
  output logic [7:0] tile_applied,
  output logic [7:0] tile_pending
);

  logic [1:0] flow_starts;

  assign flow_starts = advance & byte_first;
  assign tile_pending = tile_enable & ~tile_applied;

  // Clearing ENABLE drops the applied enable in the same edge. Setting it
  // waits for a byte that starts a flow on the tile's stream.
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_enable <= '0;
      tile_stream <= '0;
      tile_applied <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (write && write_tile == 3'(t)) begin
          tile_enable[t] <= write_enable;
          tile_stream[t] <= write_stream;
        end
        if (write && write_tile == 3'(t) && !write_enable) begin
          tile_applied[t] <= 1'b0;
        end else if (tile_pending[t] && flow_starts[tile_stream[t]]) begin
          tile_applied[t] <= 1'b1;
        end
      end
    end
  end

endmodule
