module nfa_report_ram (
  input  logic                                 clk,
  input  logic                                 enable,
  input  logic                                 write,
  input  logic [nfa_pkg::QUEUE_ADDR_BITS-1:0]  address,
  input  logic [nfa_pkg::RECORD_BITS-1:0]      write_data,
  output logic [nfa_pkg::RECORD_BITS-1:0]      read_data
);

  fakeram7_64x28 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
