module nfa_cluster_tb;

  localparam int PROGRAM_LINES = 32768;
  localparam longint RECORD_QUIET = 48;
  localparam int APB_HANG = 400;
  localparam int IN_RESET_WAITS = 0;
  localparam int MAX_ERRORS = 8;
  localparam real APB_PHASE = 0.3;
  localparam longint WATCHDOG_NS = 4_000_000;

  // program operations, as written by model/gen_cases.py
  localparam logic [7:0] OP_HEADER = 8'hA5;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_BEAT = 8'h03;
  localparam logic [7:0] OP_EXPECT = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_RECORDS = 8'h07;
  localparam logic [7:0] OP_READY = 8'h08;
  localparam logic [7:0] OP_ACTION = 8'h09;
  localparam logic [7:0] OP_VALID = 8'h0A;
  localparam logic [7:0] OP_LOOP = 8'h0B;
  localparam logic [7:0] OP_ENDLOOP = 8'h0C;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [7:0] ACTION_WAIT_BYTES = 1;
  localparam logic [7:0] ACTION_WINDOW_START = 2;
  localparam logic [7:0] ACTION_WINDOW_STOP = 3;
  localparam logic [7:0] ACTION_CUT = 4;
  localparam logic [7:0] ACTION_HOLD = 5;
  localparam logic [7:0] ACTION_QUEUE_DEPTH = 6;
  localparam logic [7:0] ACTION_APB_PERIOD = 7;
  localparam logic [7:0] ACTION_FIRST_HOLD = 8;
  localparam logic [7:0] ACTION_CORE_RESET = 16;
  localparam logic [7:0] ACTION_CORE_RELEASE = 17;
  localparam logic [7:0] ACTION_CORE_RESET_APB = 18;
  localparam logic [7:0] ACTION_APB_RESET = 19;
  localparam logic [7:0] ACTION_CLOCK_STOP = 20;
  localparam logic [7:0] ACTION_STOPPED_RESET = 21;
  localparam logic [7:0] ACTION_CLOCK_START = 22;
  localparam logic [7:0] ACTION_STOPPED_TRANSFER = 23;
  localparam logic [7:0] ACTION_APB_PULSE = 24;
  localparam logic [7:0] ACTION_RUNNING_RESET = 25;

  localparam logic [16:0] CTRL_BASE = 17'h10000;
  localparam logic [16:0] STATUS_ADDR = 17'h10020;

  // clocks and resets
  real core_half = 0.625;
  real apb_half = 5.0;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  bit core_stop = 1'b0;
  bit core_stopped = 1'b0;
  bit apb_stop = 1'b0;
  bit apb_stopped = 1'b0;

  // cluster ports
  logic [63:0] s0_axis_tdata;
  logic [7:0] s0_axis_tkeep;
  logic s0_axis_tlast;
  logic s0_axis_tvalid;
  logic s0_axis_tready;
  logic [63:0] s1_axis_tdata;
  logic [7:0] s1_axis_tkeep;
  logic s1_axis_tlast;
  logic s1_axis_tvalid;
  logic s1_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [16:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  nfa_cluster dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .s0_axis_tdata(s0_axis_tdata),
    .s0_axis_tkeep(s0_axis_tkeep),
    .s0_axis_tlast(s0_axis_tlast),
    .s0_axis_tvalid(s0_axis_tvalid),
    .s0_axis_tready(s0_axis_tready),
    .s1_axis_tdata(s1_axis_tdata),
    .s1_axis_tkeep(s1_axis_tkeep),
    .s1_axis_tlast(s1_axis_tlast),
    .s1_axis_tvalid(s1_axis_tvalid),
    .s1_axis_tready(s1_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // outputs are sampled just before each rising edge, inputs change on falling edges
  clocking core_sample @(posedge core_clk);
    default input #1step;
    input s0_axis_tready, s1_axis_tready, m_axis_tvalid, m_axis_tdata, scan_out;
  endclocking

  clocking apb_sample @(posedge apb_clk);
    default input #1step;
    input apb_pready, apb_prdata, apb_pslverr;
  endclocking

  // bench state
  string test_name;
  logic [127:0] program_words [PROGRAM_LINES];
  int errors = 0;
  longint core_cycle = 0;
  longint apb_cycle = 0;
  bit core_checks = 1'b0;
  bit apb_checks = 1'b0;
  logic [31:0] noise = 32'h1F2E3D4C;

  typedef struct packed {
    logic last;
    logic [7:0] keep;
    logic [63:0] data;
  } beat_t;

  beat_t stream_queue0[$];
  beat_t stream_queue1[$];
  bit presenting [2];
  beat_t presented [2];
  int valid_percent [2];
  bit flush_request [2];
  longint bytes_taken [2];
  longint beats_taken [2];

  typedef struct packed {
    logic cut;
    logic [63:0] beat;
  } expected_t;

  expected_t expected_records [8][$];
  longint cut_floor [8];
  longint cut_ceiling [8];
  longint records_taken = 0;
  longint last_record_cycle = 0;

  int ready_mode = 0;
  int ready_percent = 100;
  int ready_burst = 1;
  int ready_left = 0;
  bit ready_level = 1'b1;
  bit last_held = 1'b0;
  logic [63:0] last_held_data;

  bit window_open = 1'b0;
  bit window_started [2];
  longint window_first_cycle [2];
  longint window_first_bytes [2];
  longint window_last_cycle [2];
  longint window_last_bytes [2];
  bit window_record_started = 1'b0;
  longint window_record_first_cycle;
  longint window_record_last_cycle;
  longint window_record_count;

  bit apb_in_access = 1'b0;
  bit tvalid_seen = 1'b0;
  realtime apb_idle_time = -1.0;

  bit core_fresh = 1'b0;
  string fresh_reset;

  // rising edges since each reset's release, up to the seventh, which ends the reset
  int core_release_edges = 8;
  int apb_release_edges = 8;

  function automatic logic [31:0] next_noise();
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return noise;
  endfunction

  function automatic bit chance(int percent);
    return (next_noise() % 100) < percent;
  endfunction

  function automatic int keep_bytes(logic [7:0] keep);
    int count = 0;
    for (int lane = 0; lane < 8; lane++) count += keep[lane];
    return count;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors > MAX_ERRORS) return;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, core_cycle, $realtime);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string record_text(logic [63:0] beat);
    return $sformatf("tile %0d state %0d stream %0d offset %0d", beat[51:49], beat[58:52], beat[48], beat[47:0]);
  endfunction

  always @(posedge core_rst_n) core_release_edges = 0;
  always @(posedge apb_rst_n) apb_release_edges = 0;

  // clocks, which stop low after a falling edge while asked to
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_half = period_ns / 2.0;
    forever begin
      #(core_half) core_clk = ~core_clk;
      if (!core_clk && core_stop) begin
        core_stopped = 1'b1;
        wait (!core_stop);
        core_stopped = 1'b0;
      end
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      #(apb_half) apb_clk = ~apb_clk;
      if (!apb_clk && apb_stop) begin
        apb_stopped = 1'b1;
        wait (!apb_stop);
        apb_stopped = 1'b0;
      end
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // stream drivers and report sink
  always @(negedge core_clk) begin
    scan_en = 1'b0;
    scan_in = 36'({next_noise(), next_noise()});

    for (int s = 0; s < 2; s++) begin
      if (flush_request[s]) begin
        if (s == 0) stream_queue0.delete();
        else stream_queue1.delete();
        presenting[s] = 1'b0;
        flush_request[s] = 1'b0;
      end
      if (!presenting[s] && chance(valid_percent[s])) begin
        if (s == 0 && stream_queue0.size() > 0) begin
          presented[0] = stream_queue0.pop_front();
          presenting[0] = 1'b1;
        end
        if (s == 1 && stream_queue1.size() > 0) begin
          presented[1] = stream_queue1.pop_front();
          presenting[1] = 1'b1;
        end
      end
    end
    s0_axis_tvalid = presenting[0];
    s0_axis_tdata = presenting[0] ? presented[0].data : {next_noise(), next_noise()};
    s0_axis_tkeep = presenting[0] ? presented[0].keep : 8'(next_noise());
    s0_axis_tlast = presenting[0] ? presented[0].last : next_noise()%2 == 1;
    s1_axis_tvalid = presenting[1];
    s1_axis_tdata = presenting[1] ? presented[1].data : {next_noise(), next_noise()};
    s1_axis_tkeep = presenting[1] ? presented[1].keep : 8'(next_noise());
    s1_axis_tlast = presenting[1] ? presented[1].last : next_noise()%2 == 1;

    case (ready_mode)
      0: m_axis_tready = 1'b1;
      2: m_axis_tready = 1'b0;
      3: m_axis_tready = core_cycle % longint'(ready_burst) == 0;
      default: begin
        if (ready_left == 0) begin
          ready_level = chance(ready_percent);
          ready_left = 1 + int'(next_noise() % ready_burst);
        end
        ready_left--;
        m_axis_tready = ready_level;
      end
    endcase
  end

  always @(core_sample) begin
    logic [63:0] tdata;
    logic tvalid;
    logic [1:0] tready;
    bit taken [2];
    tdata = core_sample.m_axis_tdata;
    tvalid = core_sample.m_axis_tvalid;
    tready = {core_sample.s1_axis_tready, core_sample.s0_axis_tready};
    core_cycle++;
    taken[0] = presenting[0] && tready[0] === 1'b1;
    taken[1] = presenting[1] && tready[1] === 1'b1;

    if (core_checks) begin
      if (!core_rst_n && tready !== 2'b00) fail("tready high while core_rst_n is low");
      if (!core_rst_n && tvalid !== 1'b0) fail("m_axis_tvalid high while core_rst_n is low");
      if (tvalid !== 1'b0 && tvalid !== 1'b1) fail("m_axis_tvalid unknown");
      if (^tready === 1'bx) fail("tready unknown");
      if (last_held && core_rst_n && (tvalid !== 1'b1 || tdata !== last_held_data))
        fail("m_axis beat changed or withdrawn before it was taken");
      if (core_rst_n && core_release_edges < 8) begin
        core_release_edges++;
        if (core_release_edges <= 7 && (tready !== 2'b00 || tvalid !== 1'b0))
          fail($sformatf("tready %b or m_axis_tvalid %b high before rising edge %0d after the core reset's release",
                         tready, tvalid, core_release_edges));
      end
      if (core_fresh && core_rst_n && tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid high after the %s, before any byte entered", fresh_reset));
        core_fresh = 1'b0;
      end
    end
    if (taken[0] || taken[1]) core_fresh = 1'b0;

    // stream beats
    for (int s = 0; s < 2; s++) begin
      if (taken[s]) begin
        bytes_taken[s] += longint'(keep_bytes(presented[s].keep));
        beats_taken[s]++;
        presenting[s] = 1'b0;
        if (window_open) begin
          if (!window_started[s]) begin
            window_started[s] = 1'b1;
            window_first_cycle[s] = core_cycle;
            window_first_bytes[s] = bytes_taken[s];
          end
          window_last_cycle[s] = core_cycle;
          window_last_bytes[s] = bytes_taken[s];
        end
      end
    end

    // reports
    if (core_checks && tvalid === 1'b1 && m_axis_tready) begin
      take_record(tdata);
      records_taken++;
      if (window_open) begin
        if (!window_record_started) begin
          window_record_started = 1'b1;
          window_record_first_cycle = core_cycle;
          window_record_count = 0;
        end
        window_record_last_cycle = core_cycle;
        window_record_count++;
      end
    end
    if (tvalid === 1'b1) last_record_cycle = core_cycle;
    tvalid_seen = tvalid === 1'b1;
    last_held = core_checks && core_rst_n && tvalid === 1'b1 && !m_axis_tready;
    last_held_data = tdata;
  end

  function automatic void take_record(logic [63:0] beat);
    int tile = int'(beat[51:49]);
    if (beat[63:59] != '0) begin
      fail($sformatf("report beat %h has bits 63:59 set", beat));
      return;
    end
    while (expected_records[tile].size() > 0 && expected_records[tile][0].cut
           && expected_records[tile][0].beat != beat) begin
      if (longint'(expected_records[tile][0].beat[47:0]) < cut_floor[tile])
        fail($sformatf("record missing before the cut: %s", record_text(expected_records[tile][0].beat)));
      void'(expected_records[tile].pop_front());
    end
    if (expected_records[tile].size() == 0) begin
      fail($sformatf("unexpected record: %s", record_text(beat)));
      return;
    end
    if (expected_records[tile][0].beat != beat) begin
      fail($sformatf("expected record %s, seen %s", record_text(expected_records[tile][0].beat), record_text(beat)));
      void'(expected_records[tile].pop_front());
      return;
    end
    if (expected_records[tile][0].cut && longint'(beat[47:0]) >= cut_ceiling[tile])
      fail($sformatf("record of a byte after the disable: %s", record_text(beat)));
    void'(expected_records[tile].pop_front());
  endfunction

  // APB monitor
  always @(apb_sample) begin
    logic ready;
    logic error;
    logic [31:0] rdata;
    ready = apb_sample.apb_pready;
    error = apb_sample.apb_pslverr;
    rdata = apb_sample.apb_prdata;
    apb_cycle++;
    if (apb_checks) begin
      if (!apb_rst_n && ready !== 1'b0) fail("apb_pready high while apb_rst_n is low");
      if (apb_rst_n && apb_release_edges < 8) begin
        apb_release_edges++;
        if (apb_release_edges <= 7 && ready !== 1'b0)
          fail($sformatf("apb_pready high before rising edge %0d after the APB reset's release", apb_release_edges));
      end
      if (!(apb_psel && apb_penable && !apb_pwrite && ready === 1'b1 && error === 1'b0) && rdata !== '0)
        fail($sformatf("apb_prdata %h outside a read completion", rdata));
      if (apb_psel && apb_penable && ready !== 1'b0 && ready !== 1'b1) fail("apb_pready unknown");
      if (apb_psel && apb_penable && ready === 1'b1 && error !== 1'b0 && error !== 1'b1) fail("apb_pslverr unknown");
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [16:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    if ($realtime != apb_idle_time) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : next_noise();
    @(negedge apb_clk);
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    waits = 0;
    forever begin
      @(apb_sample);
      if (apb_sample.apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_HANG) begin
        fail($sformatf("APB %s of %h never completes", write ? "write" : "read", address));
        $finish;
      end
    end
    rdata = apb_sample.apb_prdata;
    error = apb_sample.apb_pslverr;
    apb_in_access = 1'b0;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = next_noise();
    apb_idle_time = $realtime;
  endtask

  task automatic apb_write_check(logic [16:0] address, logic [31:0] data, int outcome);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb_access(1'b1, address, data, rdata, error, waits);
    if (outcome == 0 && error !== 1'b0) fail($sformatf("write of %h to %h refused", data, address));
    if (outcome == 1 && error !== 1'b1) fail($sformatf("write of %h to %h not refused", data, address));
  endtask

  task automatic apb_read_check(logic [16:0] address, logic [31:0] expected, logic [31:0] alternative, int outcome);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb_access(1'b0, address, 32'h0, rdata, error, waits);
    case (outcome)
      0: begin
        if (error !== 1'b0) fail($sformatf("read of %h refused", address));
        else if (rdata !== expected) fail($sformatf("read of %h gives %h, expected %h", address, rdata, expected));
      end
      1: if (error !== 1'b1) fail($sformatf("read of %h not refused", address));
      default: begin
        if (error !== 1'b0) fail($sformatf("read of %h refused", address));
        else if (rdata !== expected && rdata !== alternative)
          fail($sformatf("read of %h gives %h, expected %h or %h", address, rdata, expected, alternative));
      end
    endcase
  endtask

  task automatic core_cycles(longint count);
    for (longint i = 0; i < count; i++) @(negedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  // waits
  function automatic bit records_outstanding();
    for (int t = 0; t < 8; t++)
      foreach (expected_records[t][i])
        if (!expected_records[t][i].cut) return 1'b1;
    return 1'b0;
  endfunction

  task automatic drop_cut_records(bit check_floor);
    for (int t = 0; t < 8; t++) begin
      while (expected_records[t].size() > 0) begin
        if (!expected_records[t][0].cut) begin
          fail($sformatf("record never seen: %s", record_text(expected_records[t][0].beat)));
        end else if (check_floor && longint'(expected_records[t][0].beat[47:0]) < cut_floor[t]) begin
          fail($sformatf("record missing before the cut: %s", record_text(expected_records[t][0].beat)));
        end
        void'(expected_records[t].pop_front());
      end
      cut_floor[t] = 0;
      cut_ceiling[t] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
  endtask

  task automatic wait_records(longint timeout);
    longint start = core_cycle;
    while (records_outstanding()) begin
      if (core_cycle - start > timeout) begin
        for (int t = 0; t < 8; t++)
          if (expected_records[t].size() > 0)
            $display("  tile %0d waits for %0d records, next %s", t, expected_records[t].size(),
                     record_text(expected_records[t][0].beat));
        fail("records still missing at the time-out");
        drop_cut_records(1'b0);
        return;
      end
      @(negedge core_clk);
    end
    while (core_cycle - last_record_cycle < RECORD_QUIET) begin
      if (core_cycle - start > timeout) begin
        fail("report output never falls quiet");
        break;
      end
      @(negedge core_clk);
    end
    drop_cut_records(1'b1);
  endtask

  task automatic wait_drain(longint extra, longint timeout);
    longint start = core_cycle;
    while (stream_queue0.size() > 0 || stream_queue1.size() > 0 || presenting[0] || presenting[1]) begin
      if (core_cycle - start > timeout) begin
        fail($sformatf("streams not drained: %0d and %0d beats left", stream_queue0.size(), stream_queue1.size()));
        return;
      end
      @(negedge core_clk);
    end
    core_cycles(extra);
  endtask

  task automatic wait_bytes(int stream, longint count, longint timeout);
    longint start = core_cycle;
    while (bytes_taken[stream] < count) begin
      if (core_cycle - start > timeout) begin
        fail($sformatf("stream %0d took %0d bytes, waited for %0d", stream, bytes_taken[stream], count));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // throughput windows
  task automatic window_start();
    window_started[0] = 1'b0;
    window_started[1] = 1'b0;
    window_record_started = 1'b0;
    window_record_count = 0;
    window_open = 1'b1;
  endtask

  function automatic longint stream_rate(int s);
    longint cycles = window_last_cycle[s] - window_first_cycle[s];
    if (!window_started[s] || cycles <= 0) return 0;
    return ((window_last_bytes[s] - window_first_bytes[s]) * 1000) / cycles;
  endfunction

  function automatic longint record_rate();
    longint cycles = window_record_last_cycle - window_record_first_cycle;
    if (!window_record_started || cycles <= 0) return 0;
    return ((window_record_count - 1) * 1000) / cycles;
  endfunction

  task automatic window_stop(int kind, int flooded);
    longint rate0;
    longint rate1;
    longint records;
    window_open = 1'b0;
    rate0 = stream_rate(flooded);
    rate1 = stream_rate(1 - flooded);
    records = record_rate();
    $display("window: stream 0 %0d bytes in %0d cycles, stream 1 %0d bytes in %0d cycles, %0d records in %0d cycles",
             window_last_bytes[0] - window_first_bytes[0], window_last_cycle[0] - window_first_cycle[0],
             window_last_bytes[1] - window_first_bytes[1], window_last_cycle[1] - window_first_cycle[1],
             window_record_count, window_record_last_cycle - window_record_first_cycle);
    case (kind)
      0: begin
        $display("FIGURE stream_bytes_per_kcycle %0d", rate0 + rate1);
        if (rate0 + rate1 < 2000) fail($sformatf("streams take %0d bytes per 1,000 cycles, not 2,000", rate0 + rate1));
      end
      1: begin
        $display("FIGURE single_tile_records_per_kcycle %0d", records);
        if (rate0 != 1000) fail($sformatf("stream 0 takes %0d bytes per 1,000 cycles with one record a byte", rate0));
        if (records < 995) fail($sformatf("one tile delivers %0d records per 1,000 cycles", records));
      end
      // one merger slot lost to another tile may cost a stall, but no lasting backlog
      3: begin
        if (rate0 < 980) fail($sformatf("stream 0 takes %0d bytes per 1,000 cycles after the tile lost a slot", rate0));
        if (records < 980) fail($sformatf("one tile delivers %0d records per 1,000 cycles after it lost a slot", records));
      end
      default: begin
        $display("FIGURE shared_records_per_kcycle %0d", records);
        $display("FIGURE stalled_stream_bytes_per_kcycle %0d", rate0);
        if (rate1 != 1000)
          fail($sformatf("stream %0d takes %0d bytes per 1,000 cycles while the other stalls", 1 - flooded, rate1));
        if (rate0 > 260)
          fail($sformatf("stream %0d takes %0d bytes per 1,000 cycles with four records a byte", flooded, rate0));
        if (records < 500) fail($sformatf("report output carries %0d records per 1,000 cycles", records));
      end
    endcase
  endtask

  // test actions
  task automatic action_cut(longint margin, int tile, int stream);
    longint start = bytes_taken[stream];
    apb_write_check(CTRL_BASE + 17'(4 * tile), 32'(stream << 1), 0);
    cut_floor[tile] = (margin == 'hFFFF || start < margin) ? 0 : start - margin;
    cut_ceiling[tile] = bytes_taken[stream];
  endtask

  task automatic action_hold(longint cycles);
    longint start;
    longint early [2];
    longint start_wait = core_cycle;
    while (!tvalid_seen) begin
      if (core_cycle - start_wait > 10000) begin
        fail("no record pending for the hold");
        return;
      end
      @(negedge core_clk);
    end
    start = core_cycle;
    core_cycles(40);
    early[0] = bytes_taken[0];
    early[1] = bytes_taken[1];
    while (core_cycle - start < cycles) @(negedge core_clk);
    $display("hold: streams took %0d and %0d bytes after cycle 40 of %0d", bytes_taken[0] - early[0],
             bytes_taken[1] - early[1], cycles);
    for (int s = 0; s < 2; s++)
      if (bytes_taken[s] - early[s] > 16)
        fail($sformatf("stream %0d took %0d bytes while m_axis was held off", s, bytes_taken[s] - early[s]));
  endtask

  // with m_axis taking a beat every few cycles but never held off for 16, a
  // stream may stall only once a report queue is nearly full, and bytes with
  // no hit pass a tile whose encoder waits for the queue.
  task automatic action_queue_depth(longint cycles, longint least);
    longint start = core_cycle;
    longint earlier [2];
    earlier[0] = bytes_taken[0];
    earlier[1] = bytes_taken[1];
    while (core_cycle - start < cycles) @(negedge core_clk);
    $display("queue depth: streams took %0d and %0d bytes in %0d cycles", bytes_taken[0] - earlier[0],
             bytes_taken[1] - earlier[1], cycles);
    for (int s = 0; s < 2; s++)
      if (bytes_taken[s] - earlier[s] < least)
        fail($sformatf("stream %0d took %0d bytes in %0d cycles, expected at least %0d", s,
                       bytes_taken[s] - earlier[s], cycles, least));
  endtask

  // A pending tile with its stall high must hold the stream at a flow's first
  // byte. After the one-byte beat of that byte, the serializer's buffer takes
  // two more and must refuse the next.
  task automatic action_first_hold(longint first, int stream, longint least);
    longint start = core_cycle;
    longint taken_at;
    longint beats;
    longint held;
    while (bytes_taken[stream] <= first) begin
      if (core_cycle - start > 20000) begin
        fail($sformatf("stream %0d never took byte %0d", stream, first));
        return;
      end
      @(negedge core_clk);
    end
    taken_at = core_cycle;
    beats = beats_taken[stream];
    core_cycles(2);
    if (beats_taken[stream] - beats != 2)
      fail($sformatf("stream %0d took %0d beats in the two cycles after the first byte, not 2", stream,
                     beats_taken[stream] - beats));
    beats = beats_taken[stream];
    while (beats_taken[stream] == beats) begin
      if (core_cycle - taken_at > 20000) begin
        fail($sformatf("stream %0d never resumed after the first byte", stream));
        return;
      end
      @(negedge core_clk);
    end
    held = core_cycle - taken_at - 3;
    $display("first byte held: stream %0d refused beats for %0d cycles", stream, held);
    if (held < least)
      fail($sformatf("stream %0d refused beats for %0d cycles after the first byte, expected at least %0d", stream,
                     held, least));
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    flush_request[0] = 1'b1;
    flush_request[1] = 1'b1;
    bytes_taken[0] = 0;
    bytes_taken[1] = 0;
    drop_cut_records(1'b0);
  endtask

  task automatic refused_in_reset(logic [16:0] address);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb_access(1'b0, STATUS_ADDR, 32'h0, rdata, error, waits);
    if (error !== 1'b1 || rdata !== '0) fail("read during core reset not refused");
    if (waits > IN_RESET_WAITS) fail($sformatf("read during core reset took %0d wait states", waits));
    apb_access(1'b1, address, 32'hA5A5_5A5A, rdata, error, waits);
    if (error !== 1'b1) fail("write during core reset not refused");
    if (waits > IN_RESET_WAITS) fail($sformatf("write during core reset took %0d wait states", waits));
  endtask

  task automatic action_core_reset(longint hold, logic [16:0] address);
    assert_core_reset();
    apb_cycles(4);
    refused_in_reset(address);
    core_cycles(hold);
  endtask

  task automatic action_core_reset_apb(logic [31:0] data, logic [16:0] address, int delay);
    logic [31:0] rdata;
    logic error;
    int waits;
    fork
      apb_access(1'b1, address, data, rdata, error, waits);
      begin
        while (!apb_in_access) @(negedge core_clk);
        core_cycles(longint'(delay));
        assert_core_reset();
      end
    join
    $display("write overlapping the core reset: %s", error ? "refused" : "completed");
    apb_cycles(4);
    refused_in_reset(address);
    core_cycles(64);
  endtask

  task automatic action_core_release();
    logic [31:0] rdata;
    logic error;
    int waits;
    longint released;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released = apb_cycle;
    apb_access(1'b0, STATUS_ADDR, 32'h0, rdata, error, waits);
    if (rdata !== '0) fail($sformatf("TILE_STATUS right after the core reset reads %h", rdata));
    $display("read in the first cycle after the core reset: %s", error ? "refused" : "completed");
    while (apb_cycle - released < 4) @(negedge apb_clk);
  endtask

  task automatic action_apb_reset(logic [31:0] data, logic [79:0] argument);
    logic [16:0] stale = argument[16:0];
    logic stale_write = argument[17];
    logic [16:0] probe = argument[40:24];
    logic [31:0] expected = argument[79:48];
    int waits = 0;
    if ($realtime != apb_idle_time) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = stale_write;
    apb_paddr = stale;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_cycles(4);

    // the access starts in the first cycle after the release
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = probe;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      @(apb_sample);
      if (apb_sample.apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_HANG) begin
        fail("read after the APB reset never completes");
        $finish;
      end
    end
    if (apb_sample.apb_pslverr !== 1'b0) fail("read in the first cycle after the APB reset refused");
    else if (apb_sample.apb_prdata !== expected)
      fail($sformatf("read after the APB reset gives %h, expected %h", apb_sample.apb_prdata, expected));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_time = $realtime;
  endtask

  // resets with the clock stopped
  task automatic action_clock_stop(bit core, bit apb, bit held_record);
    longint start_wait = core_cycle;
    if (held_record) begin
      while (!(tvalid_seen && last_held)) begin
        if (core_cycle - start_wait > 10000) begin
          fail("no record held at m_axis before the clock stop");
          return;
        end
        @(negedge core_clk);
      end
    end
    core_stop = core;
    apb_stop = apb;
    wait ((!core || core_stopped) && (!apb || apb_stopped));
  endtask

  // The stream drivers flush on a falling edge, which a stopped clock does not
  // give, so the queues are cleared here and beats queued before the restart
  // are offered from its first falling edge.
  task automatic stopped_core_reset(string name);
    core_rst_n = 1'b0;
    stream_queue0.delete();
    stream_queue1.delete();
    for (int s = 0; s < 2; s++) begin
      presenting[s] = 1'b0;
      flush_request[s] = 1'b0;
      bytes_taken[s] = 0;
    end
    s0_axis_tvalid = 1'b0;
    s1_axis_tvalid = 1'b0;
    drop_cut_records(1'b0);
    last_held = 1'b0;
    ready_mode = 0;
    m_axis_tready = 1'b1;
    fresh_reset = name;
    core_fresh = 1'b1;
  endtask

  task automatic action_stopped_reset(real delay, int hold, bit apb);
    #(delay);
    if (apb) begin
      apb_rst_n = 1'b0;
      stopped_core_reset("core and APB resets with both clocks stopped");
    end else begin
      stopped_core_reset("core reset with core_clk stopped");
    end
    if (apb_stopped) begin
      #(real'(hold));
    end else begin
      apb_cycles(hold);
      #(apb_half / 2.0);
    end
    core_rst_n = 1'b1;
    if (apb) apb_rst_n = 1'b1;
    if (apb_stopped) $display("%s: released at %0t after %0d ns", fresh_reset, $realtime, hold);
    else $display("%s: released at %0t after %0d apb_clk cycles", fresh_reset, $realtime, hold);
  endtask

  task automatic action_clock_start(longint core_wait, int apb_wait);
    core_stop = 1'b0;
    apb_stop = 1'b0;
    core_cycles(core_wait);
    apb_cycles(apb_wait);
  endtask

  // The core clock stops a given number of cycles after PSEL rises. The
  // transfer is left to end as the APB side sees the core reset, and the clock
  // stays stopped for the program to queue beats before ACTION_CLOCK_START.
  task automatic action_stopped_transfer(logic [31:0] data, logic [16:0] address, int cycles, real delay, int hold);
    logic [31:0] rdata;
    logic error;
    int waits;
    longint stopped_at;
    fork
      apb_access(1'b1, address, data, rdata, error, waits);
      begin
        while (!apb_psel) @(negedge core_clk);
        core_cycles(longint'(cycles));
        core_stop = 1'b1;
        wait (core_stopped);
        stopped_at = core_cycle;
        #(delay);
        stopped_core_reset("core reset with core_clk stopped in a write");
        apb_cycles(hold);
        #(apb_half / 2.0);
        core_rst_n = 1'b1;
      end
    join
    if (error) $display("write of %h to %h with core_clk stopped at cycle %0d: refused", data, address, stopped_at);
    else $display("write of %h to %h with core_clk stopped at cycle %0d: completed", data, address, stopped_at);
  endtask

  // A read is abandoned by an APB reset shorter than a cycle, with no rising
  // edge inside, then the next transfer starts at the next falling edge.
  task automatic action_apb_pulse(logic [31:0] data, logic [79:0] argument);
    logic [16:0] stale = argument[16:0];
    logic write = argument[17];
    logic [16:0] probe = argument[40:24];
    int cycles = int'(argument[55:48]);
    real position = real'(argument[71:56]) / 1000.0;
    real width = real'(argument[79:72]) / 10.0;
    logic [31:0] rdata;
    logic error;
    int waits;
    bit completed = 1'b0;
    if ($realtime != apb_idle_time) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = stale;
    apb_pwdata = next_noise();
    @(posedge apb_clk);
    for (int i = 0; i < cycles && !completed; i++) begin
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(apb_sample);
      completed = apb_sample.apb_pready === 1'b1;
    end
    if (completed) begin
      $display("read of %h completed before the APB reset", stale);
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      @(posedge apb_clk);
      #(position);
    end else if (position >= apb_half) begin
      @(negedge apb_clk);
      apb_penable = 1'b1;
      #(position - apb_half);
    end else begin
      #(position);
    end
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(width);
    apb_rst_n = 1'b1;
    apb_idle_time = -1.0;

    apb_access(write, probe, data, rdata, error, waits);
    if (error !== 1'b0)
      fail($sformatf("%s of %h after a short APB reset refused", write ? "write" : "read", probe));
    else if (write && rdata !== '0)
      fail($sformatf("write of %h after a short APB reset completes with read data %h", probe, rdata));
    else if (!write && rdata !== data)
      fail($sformatf("read of %h after a short APB reset gives %h, expected %h", probe, rdata, data));
  endtask

  // A reset released just after a rising edge, with the clock running, so
  // that a first stage clocked on the falling edge would end it a cycle early.
  task automatic action_running_reset(real delay, int hold, bit apb);
    if (apb) begin
      @(negedge apb_clk);
      apb_rst_n = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_cycles(hold);
      @(posedge apb_clk);
      #(delay);
      apb_rst_n = 1'b1;
      apb_idle_time = -1.0;
    end else begin
      assert_core_reset();
      apb_cycles(hold);
      @(posedge core_clk);
      #(delay);
      core_rst_n = 1'b1;
    end
  endtask

  task automatic run_action(logic [7:0] ident, logic [31:0] a, logic [79:0] b);
    case (ident)
      ACTION_WAIT_BYTES: wait_bytes(int'(b[7:0]), longint'(a), longint'(b[39:8]));
      ACTION_WINDOW_START: window_start();
      ACTION_WINDOW_STOP: window_stop(int'(a[7:0]), int'(a[8]));
      ACTION_CUT: action_cut(longint'(a), int'(b[2:0]), int'(b[8]));
      ACTION_HOLD: action_hold(longint'(a));
      ACTION_QUEUE_DEPTH: action_queue_depth(longint'(a), longint'(b[31:0]));
      ACTION_APB_PERIOD: apb_half = real'(a) / 2000.0;
      ACTION_FIRST_HOLD: action_first_hold(longint'(a), int'(b[7:0]), longint'(b[39:8]));
      ACTION_CORE_RESET: action_core_reset(longint'(a), b[16:0]);
      ACTION_CORE_RELEASE: action_core_release();
      ACTION_CORE_RESET_APB: action_core_reset_apb(a, b[16:0], int'(b[39:32]));
      ACTION_APB_RESET: action_apb_reset(a, b);
      ACTION_CLOCK_STOP: action_clock_stop(a[0], a[1], b[0]);
      ACTION_STOPPED_RESET: action_stopped_reset(real'(a) / 1000.0, int'(b[7:0]), b[8]);
      ACTION_CLOCK_START: action_clock_start(longint'(a), int'(b[7:0]));
      ACTION_STOPPED_TRANSFER: action_stopped_transfer(a, b[16:0], int'(b[31:24]), real'(b[47:32]) / 1000.0,
                                                       int'(b[55:48]));
      ACTION_APB_PULSE: action_apb_pulse(a, b);
      ACTION_RUNNING_RESET: action_running_reset(real'(a) / 1000.0, int'(b[7:0]), b[8]);
      default: fail($sformatf("unknown action %0d", ident));
    endcase
  endtask

  // program
  task automatic push_expected(logic [127:0] word, longint iteration, longint stride [2]);
    logic [7:0] flags = word[15:8];
    logic [63:0] beat;
    longint count = longint'(word[39:24]);
    logic [47:0] offset = word[87:40] + 48'(iteration * stride[flags[5]]);
    logic [6:0] state = word[22:16];
    int tile = int'(flags[2:0]);
    for (longint i = 0; i < count; i++) begin
      beat = {5'b0, state, flags[2:0], flags[5], offset};
      expected_records[tile].push_back({flags[3], beat});
      if (flags[4]) state += word[94:88];
      else offset++;
    end
  endtask

  task automatic push_beat(logic [127:0] word);
    beat_t beat;
    longint times = longint'(word[111:88]) + 1;
    beat.last = word[9];
    beat.keep = word[23:16];
    beat.data = word[87:24];
    for (longint i = 0; i < times; i++) begin
      if (word[8]) stream_queue1.push_back(beat);
      else stream_queue0.push_back(beat);
    end
  endtask

  task automatic run_program();
    int pc = 1;
    int loop_start = 0;
    longint loop_times = 0;
    longint loop_iteration = 0;
    longint stride [2] = '{0, 0};
    logic [127:0] word;
    logic [7:0] op;
    logic [7:0] flags;
    logic [31:0] a;
    logic [79:0] b;
    forever begin
      if (pc >= PROGRAM_LINES) begin
        fail("program runs past its end");
        return;
      end
      word = program_words[pc];
      op = word[7:0];
      flags = word[15:8];
      a = word[47:16];
      b = word[127:48];
      pc++;
      case (op)
        OP_WRITE: apb_write_check(b[16:0], a, int'(flags));
        OP_READ: apb_read_check(b[16:0], a, b[63:32], int'(flags));
        OP_BEAT: push_beat(word);
        OP_EXPECT: push_expected(word, loop_iteration, stride);
        OP_WAIT: core_cycles(longint'(a));
        OP_DRAIN: wait_drain(longint'(a), longint'(b[31:0]));
        OP_RECORDS: wait_records(longint'(a));
        OP_READY: begin
          ready_mode = int'(flags);
          ready_percent = int'(a[7:0]);
          ready_burst = a[15:8] == 0 ? 1 : int'(a[15:8]);
          ready_left = 0;
        end
        OP_VALID: valid_percent[flags[0]] = int'(a[7:0]);
        OP_ACTION: run_action(flags, a, b);
        OP_LOOP: begin
          loop_start = pc;
          loop_times = longint'(a);
          loop_iteration = 0;
          stride[0] = longint'(b[31:0]);
          stride[1] = longint'(b[63:32]);
        end
        OP_ENDLOOP: begin
          loop_iteration++;
          if (loop_iteration < loop_times) pc = loop_start;
          else begin
            loop_iteration = 0;
            stride = '{0, 0};
          end
        end
        OP_END: return;
        default: begin
          fail($sformatf("unknown program word %h at line %0d", word, pc - 1));
          return;
        end
      endcase
    end
  endtask

  initial begin
    string path;
    for (int s = 0; s < 2; s++) begin
      valid_percent[s] = 100;
      presenting[s] = 1'b0;
      flush_request[s] = 1'b0;
      bytes_taken[s] = 0;
      beats_taken[s] = 0;
      window_started[s] = 1'b0;
    end
    for (int t = 0; t < 8; t++) begin
      cut_floor[t] = 0;
      cut_ceiling[t] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      $finish;
    end
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, program_words);
    if (program_words[0][7:0] !== OP_HEADER || program_words[0][47:16] > PROGRAM_LINES) begin
      fail($sformatf("%s is missing or has no header", path));
      $finish;
    end

    // both resets from time 0, judged once they have acted
    apb_cycles(2);
    apb_checks = 1'b1;
    core_checks = 1'b1;
    apb_cycles(4);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_cycles(6);

    run_program();
    drop_cut_records(1'b0);
    core_cycles(8);
    $display("run %s: %0d records, %0d and %0d bytes, %0d cycles", test_name, records_taken, bytes_taken[0],
             bytes_taken[1], core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
