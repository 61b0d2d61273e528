module nfa_stream_control (
  input  logic        clk,
  input  logic        reset,

  input  logic        byte_valid,
  input  logic        byte_first,
  input  logic [7:0]  tile_on_stream,
  input  logic [7:0]  tile_applied,
  input  logic [7:0]  tile_pending,
  input  logic [7:0]  tile_stall,
  input  logic        report_hold,

  output logic        advance,
  output logic [47:0] offset
);

  // stall gathering, every input registered
  logic [7:0] stall_enabled;
  logic [7:0] stall_pending;
  logic       stall;

  assign stall_enabled = tile_stall & tile_on_stream & tile_applied;
  assign stall_pending = tile_stall & tile_on_stream & tile_pending;
  assign stall = report_hold || stall_enabled != 8'd0 || (byte_first && stall_pending != 8'd0);
  assign advance = byte_valid && !stall;

  // byte counter, offset of the byte now in the serializer's register
  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= 48'd0;
    end else if (advance) begin
      offset <= offset + 48'd1;
    end
  end

endmodule
