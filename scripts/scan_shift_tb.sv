`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF = 5.0;
  localparam int MOST_CHAINS = 36;
  localparam int MOST_LENGTH = 2600;
  localparam int EXTRA = 128;
  localparam int WINDOW = 32;
  localparam int HISTORY = MOST_LENGTH + EXTRA;

`ifdef SCAN_CLUSTER
  localparam string DESIGN = "nfa_cluster";
  localparam int PORTS = 36;
`else
  localparam string DESIGN = "nfa_tile";
  localparam int PORTS = 4;
`endif

  // both clocks at the shift period, in phase, and every other input still
  logic clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  always #(HALF) clk = !clk;

`ifdef SCAN_CLUSTER
  nfa_cluster dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .apb_clk        (clk),
    .apb_rst_n      (1'b1),
    .s0_axis_tdata  (64'd0),
    .s0_axis_tkeep  (8'd0),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tready (),
    .s1_axis_tdata  (64'd0),
    .s1_axis_tkeep  (8'd0),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .apb_paddr      (17'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  nfa_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .sym_byte   (8'd0),
    .sym_offset (20'd0),
    .sym_valid  (1'b0),
    .sym_first  (1'b0),
    .sym_stream (1'b0),
    .sym_stall  (),
    .rpt_data   (),
    .rpt_valid  (),
    .rpt_credit (1'b0),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (),
    .cfg_ack    (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // chain table
  // one line a chain from the netlist: index, status, flops, inversions
  int chains = 0;
  int expected [MOST_CHAINS];
  logic inverted [MOST_CHAINS];
  int cycles = EXTRA;

  initial begin
    int file;
    int index;
    int length;
    int inversions;
    string path;
    string status;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    while ($fscanf(file, "%d %s %d %d\n", index, status, length, inversions) == 4) begin
      if (index != chains || index >= PORTS) begin
        $fatal(1, "scan_shift: chain %0d out of order in %s", index, path);
      end
      expected[index] = status == "complete" ? length : 0;
      inverted[index] = inversions[0];
      if (length + EXTRA > cycles) begin
        cycles = length + EXTRA;
      end
      chains++;
    end
    $fclose(file);
    if (chains != PORTS) begin
      $fatal(1, "scan_shift: %0d chains in %s, %0d scan ports", chains, path, PORTS);
    end
    if (cycles > HISTORY) begin
      $fatal(1, "scan_shift: a chain is longer than %0d flops", MOST_LENGTH);
    end
  end

  // shift
  // Each chain takes its own pseudo-random stream. scan_out is sampled just
  // before the next bit is driven, so bit t leaves a chain of n flops at t+n.
  logic shifted_in [MOST_CHAINS][HISTORY];
  logic shifted_out [MOST_CHAINS][HISTORY];
  logic [31:0] random_state [MOST_CHAINS];

  initial begin
    #(HALF / 2);
    for (int chain = 0; chain < PORTS; chain++) begin
      random_state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        random_state[chain] = {random_state[chain][30:0],
                               random_state[chain][31] ^ random_state[chain][21] ^ random_state[chain][1] ^ random_state[chain][0]};
        shifted_in[chain][cycle] = random_state[chain][0];
        scan_in[chain] = random_state[chain][0];
      end
    end
    @(negedge clk);
    judge();
  end

  // judging
  // The expected chain must carry every bit after its length, and the measured
  // length is the shortest delay at which the last bits match either way.
  function automatic bit carries(int chain, int delay, logic invert, int first);
    for (int cycle = first; cycle < cycles; cycle++) begin
      if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge;
    int failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string measured = "none";
      bit ok;
      for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
        if (carries(chain, delay, 1'b0, cycles - WINDOW) || carries(chain, delay, 1'b1, cycles - WINDOW)) begin
          measured = $sformatf("%0d", delay);
          break;
        end
      end
      ok = expected[chain] > 0 && carries(chain, expected[chain], inverted[chain], expected[chain]);
      if (!ok) begin
        failed++;
      end
      $display("CHECK scan_shift_%s_chain%0d %s %0d %s", DESIGN, chain, measured, expected[chain], ok ? "PASS" : "FAIL");
    end
    $display("CHECK scan_shift_%s %0d 0 %s", DESIGN, failed, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0) begin
      $fatal(1, "scan_shift: %0d of %0d chains failed", failed, chains);
    end
    $finish;
  endtask

endmodule
