module nfa_rx_buffer (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // tile side
  input  logic                            rpt_valid,
  input  logic [nfa_pkg::RECORD_BITS-1:0] rpt_data,
  output logic                            rpt_credit,

  // merger side
  output logic                            ready,
  input  logic                            pop,
  output logic [nfa_pkg::RECORD_BITS-1:0] record
);

  // one entry for each credit the tile holds
  localparam int DEPTH = nfa_pkg::CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [nfa_pkg::RECORD_BITS-1:0] entry [DEPTH];
  logic [INDEX_BITS-1:0]           write_index;
  logic [INDEX_BITS-1:0]           read_index;
  logic [INDEX_BITS-1:0]           popped_index;
  logic [INDEX_BITS:0]             count;

  // records are written straight from the tile's output flops
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                            entry_clk;
    logic [nfa_pkg::RECORD_BITS-1:0] stored;

    nfa_clock_gate u_gate (
      .clk       (clk),
      .enable    (rpt_valid && write_index == INDEX_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= rpt_data;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      rpt_credit <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_BITS'(rpt_valid);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + (INDEX_BITS+1)'(rpt_valid) - (INDEX_BITS+1)'(pop);
      rpt_credit <= pop;
    end
  end

  // The merger reads a record in the cycle after its pop. Its entry cannot be
  // written again before the credit returned by that pop comes back.
  always_ff @(posedge clk) begin
    if (pop) begin
      popped_index <= read_index;
    end
  end

  assign record = entry[popped_index];
  assign ready = count != '0;

`ifndef SYNTHESIS
  // The checks start once reset has been high for four cycles. Until the first
  // reset has passed the synchronizers, the state and the ports are arbitrary,
  // and for up to three cycles so is reset itself.
  int unsigned reset_cycles = 0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset_cycles >= 3) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(rpt_valid && count == (INDEX_BITS+1)'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end
`endif

endmodule
