module nfa_stream_control (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           byte_valid,
  input  logic                           byte_first,
  input  logic [7:0]                     tile_on_stream,
  input  logic [7:0]                     tile_applied,
  input  logic [7:0]                     tile_pending,
  input  logic [7:0]                     tile_stall,
  input  logic                           report_hold,

  output logic                           advance,
  output logic [47:0]                    offset,
  output logic [47:nfa_pkg::OFFSET_BITS] offset_high_previous
);

  // stall gathering, every input registered
  logic [7:0] stall_enabled;
  logic [7:0] stall_pending;
  logic                      stall;

  assign stall_enabled = tile_stall & tile_on_stream & tile_applied;
  assign stall_pending = tile_stall & tile_on_stream & tile_pending;
  assign stall = report_hold || stall_enabled != '0 || (byte_first && stall_pending != '0);
  assign advance = byte_valid && !stall;

  // Byte counter, the offset of the byte now in the serializer's register.
  // A segment steps when every bit below it is set. That condition is kept
  // in a register per segment, so the late advance passes one gate only.
  localparam int SEGMENTS = 7;
  localparam int RECORD_SEGMENT = 3;
  localparam int BOUNDARY [SEGMENTS+1] = '{0, 8, 16, nfa_pkg::OFFSET_BITS, 28, 36, 44, 48};

  logic [SEGMENTS-1:0] step;

  for (genvar i = 0; i < SEGMENTS; i++) begin : g_segment
    localparam int LOW = BOUNDARY[i];
    localparam int WIDTH = BOUNDARY[i+1] - LOW;

    if (i == 0) begin : g_first
      assign step[i] = advance;
    end else begin : g_upper
      logic ones_below;

      assign step[i] = advance && ones_below;

      always_ff @(posedge clk) begin
        if (reset) begin
          ones_below <= 1'b0;
        end else if (advance) begin
          ones_below <= offset[LOW-1:0] == {{(LOW-1){1'b1}}, 1'b0};
        end else begin
          ones_below <= &offset[LOW-1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        offset[LOW +: WIDTH] <= '0;
      end else if (step[i]) begin
        offset[LOW +: WIDTH] <= offset[LOW +: WIDTH] + WIDTH'(1);
      end
    end
  end

  // high part before its last step, for widening report offsets
  always_ff @(posedge clk) begin
    if (reset) begin
      offset_high_previous <= '1;
    end else if (step[RECORD_SEGMENT]) begin
      offset_high_previous <= offset[47:nfa_pkg::OFFSET_BITS];
    end
  end

endmodule
