module nfa_rx_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // tile side
  input  logic        rpt_valid,
  input  logic [27:0] rpt_data,
  output logic        rpt_credit,

  // merger side
  output logic        ready,
  input  logic        pop,
  output logic [27:0] record
);

  logic [27:0] entry [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  popped_index;
  logic [2:0]  count;

  // records are written straight from the tile's output flops
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    nfa_clock_gate u_gate (
      .clk       (clk),
      .enable    (rpt_valid && write_index == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [27:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= rpt_data;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
      rpt_credit <= 1'b0;
    end else begin
      write_index <= write_index + 2'(rpt_valid);
      read_index <= read_index + 2'(pop);
      count <= count + 3'(rpt_valid) - 3'(pop);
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
  assign ready = count != 3'd0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(rpt_valid && count == 3'd4));
      assert (!(pop && count == 3'd0));
    end
  end

endmodule
