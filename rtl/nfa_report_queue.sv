module nfa_report_queue (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            record_valid,
  input  logic [nfa_pkg::RECORD_BITS-1:0] record,
  output logic                            record_taken,
  input  logic                            credit,
  output logic                            rpt_valid,
  output logic [nfa_pkg::RECORD_BITS-1:0] rpt_data
);

  localparam int ADDR_BITS = nfa_pkg::QUEUE_ADDR_BITS;

  logic [ADDR_BITS-1:0] write_pointer;
  logic [ADDR_BITS-1:0] read_pointer;
  logic [ADDR_BITS:0]   count;
  logic                 read_pending;
  logic [2:0]           credits;

  logic empty;
  logic full;
  logic credit_ok;
  logic bypass;
  logic queue_request;
  logic wrote;
  logic write;
  logic read;
  logic send;

  assign empty = count == '0;
  assign full = count[ADDR_BITS];

  // a returned credit can be spent in the cycle that it is registered, and
  // a record takes its credit when it is chosen, before rpt_valid rises
  assign credit_ok = credits != '0 || credit;

  // a record bypasses the empty queue, and one that meets the read of the
  // last queued record waits a cycle for the bypass instead of starting a
  // new backlog
  assign bypass = record_valid & empty & ~read_pending & credit_ok;
  assign queue_request = record_valid & ~bypass & ~full & ~(empty & read_pending);

  // writes first, and a read waits at most one cycle
  assign read = ~empty & credit_ok & (~queue_request | wrote);
  assign write = queue_request & ~read;
  assign send = bypass | read;
  assign record_taken = bypass | write;

  logic [nfa_pkg::RECORD_BITS-1:0] queue_data;

  nfa_report_ram u_report_ram (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (write ? write_pointer : read_pointer),
    .write_data (record),
    .read_data  (queue_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_pending <= 1'b0;
      wrote <= 1'b0;
      credits <= 3'(nfa_pkg::CREDITS);
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + write - read;
      read_pending <= read;
      wrote <= write;
      credits <= credits + credit - send;
    end
  end

  // output buffer, empty records are sent as zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else begin
      rpt_valid <= bypass | read_pending;
      rpt_data <= ({nfa_pkg::RECORD_BITS{bypass}} & record) | ({nfa_pkg::RECORD_BITS{read_pending}} & queue_data);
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

  queue_overflow: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) !(write && full));
  credit_overflow: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) !(credit && credits == 3'(nfa_pkg::CREDITS)));
  credit_underflow: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) !(send && !credit_ok));
`endif

endmodule
