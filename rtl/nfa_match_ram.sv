module nfa_match_ram (
  input  logic                             clk,
  input  logic [nfa_pkg::SYMBOL_BITS-1:0]  address,
  input  logic                             write,
  input  logic [nfa_pkg::MATCH_BITS-1:0]   write_data,
  output logic [nfa_pkg::MATCH_BITS-1:0]   read_data
);

  // always enabled, as the stream reads a column in every cycle
  fakeram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
