`timescale 1ns/1ps

module x_reset_tb;

  localparam real CORE_HALF = 0.625;
  localparam real APB_HALF = 5.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int WATCH_APB_CYCLES = 16;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // clocks
  // apb_clk starts off the core grid, so that the two domains are not in step
  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(APB_HALF) apb_clk = !apb_clk;
  end

  // idle ports
  logic [63:0] s0_axis_tdata = '0;
  logic [7:0]  s0_axis_tkeep = '0;
  logic        s0_axis_tlast = 1'b0;
  logic        s0_axis_tvalid = 1'b0;
  logic        s0_axis_tready;
  logic [63:0] s1_axis_tdata = '0;
  logic [7:0]  s1_axis_tkeep = '0;
  logic        s1_axis_tlast = 1'b0;
  logic        s1_axis_tvalid = 1'b0;
  logic        s1_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [16:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  nfa_cluster dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tkeep  (s0_axis_tkeep),
    .s0_axis_tlast  (s0_axis_tlast),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tready (s0_axis_tready),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tkeep  (s1_axis_tkeep),
    .s1_axis_tlast  (s1_axis_tlast),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tready (s1_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // judging
  localparam int SIGNALS = 14;

  string name [SIGNALS] = '{
    "s0_axis_tready", "s1_axis_tready", "m_axis_tvalid", "apb_pready", "apb_pslverr", "scan_out",
    "tile rst_n", "tile sym_valid", "tile sym_first", "tile sym_stall", "tile rpt_valid",
    "tile rpt_credit", "tile cfg_req", "tile cfg_ack"
  };

  logic watching = 1'b0;
  int samples = 0;
  int unknown [SIGNALS];
  realtime first_seen [SIGNALS];

  function automatic logic [63:0] sample(int index);
    case (index)
      0: return 64'(s0_axis_tready);
      1: return 64'(s1_axis_tready);
      2: return 64'(m_axis_tvalid);
      3: return 64'(apb_pready);
      4: return 64'(apb_pslverr);
      5: return 64'(scan_out);
      6: return 64'(dut.tile_rst_n);
      7: return 64'(dut.sym_valid);
      8: return 64'(dut.sym_first);
      9: return 64'(dut.sym_stall);
      10: return 64'(dut.rpt_valid);
      11: return 64'(dut.rpt_credit);
      12: return 64'(dut.cfg_req);
      default: return 64'(dut.cfg_ack);
    endcase
  endfunction

  task automatic judge;
    samples++;
    for (int index = 0; index < SIGNALS; index++) begin
      if ($isunknown(sample(index))) begin
        if (unknown[index] == 0) begin
          first_seen[index] = $realtime;
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      judge();
    end
  end

  always @(negedge apb_clk) begin
    if (watching) begin
      judge();
    end
  end

  // resets
  // Both resets are held for eight apb_clk periods, more than the three that the
  // core reset needs, then released in turn and watched for sixteen more.
  int failed = 0;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
    end

    repeat (RESET_APB_CYCLES) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    watching = 1'b1;

    repeat (WATCH_APB_CYCLES) @(negedge apb_clk);
    watching = 1'b0;

    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("x_reset: %s unknown in %0d of %0d samples, first at %0.3f ns",
                 name[index], unknown[index], samples, first_seen[index]);
      end
    end
    $display("x_reset: %0d signals sampled %0d times after both resets were released", SIGNALS, samples);
    if (samples == 0) begin
      failed = SIGNALS;
    end
    $display("CHECK x_reset %0d 0 %s", failed, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0) begin
      $fatal(1, "x_reset: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
