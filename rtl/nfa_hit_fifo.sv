module nfa_hit_fifo #(
  parameter int WIDTH = 149,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        entries [DEPTH];

  // entries, each clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    nfa_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[i] = stored;
  end

  assign head = entries[read_pointer];
  assign empty = count == '0;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

`ifndef SYNTHESIS
  // The checks start once reset_n has been low for four cycles. Until the first
  // reset has passed the synchronizers, the state and the ports are arbitrary,
  // and for up to three cycles so is reset_n itself.
  int unsigned reset_cycles = 0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= reset_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 3) begin
      checks_armed <= 1'b1;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) !(push && !pop && count == $bits(count)'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) !(pop && empty));
`endif

endmodule
