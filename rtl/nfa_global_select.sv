module nfa_global_select #(
  parameter int STATES = nfa_pkg::STATES
) (
  input  logic [STATES-1:0]                                         active,
  input  logic [nfa_pkg::COUNTERS-1:0]                              counter_out,
  input  logic [nfa_pkg::BOOLEANS-1:0]                              boolean_out,
  input  logic [nfa_pkg::GLOBAL_LINES-1:0][nfa_pkg::SELECT_BITS-1:0] select,
  output logic [nfa_pkg::GLOBAL_LINES-1:0]                          line
);

  localparam int GROUPS = (nfa_pkg::SOURCES + 15) / 16;

  // source codes, with states that do not exist tied low
  logic [16*GROUPS-1:0] source;

  always_comb begin
    source = '0;
    source[STATES-1:0] = active;
    source[nfa_pkg::SOURCE_COUNTER +: nfa_pkg::COUNTERS] = counter_out;
    source[nfa_pkg::SOURCE_BOOLEAN +: nfa_pkg::BOOLEANS] = boolean_out;
  end

  // each line is an AND-OR over one-hot selects split on the two nibbles of
  // its code, because a tree of 2:1 multiplexers is too deep for the loop
  for (genvar g = 0; g < nfa_pkg::GLOBAL_LINES; g++) begin : g_line
    logic [15:0]       low_hot;
    logic [GROUPS-1:0] high_hot;
    logic [GROUPS-1:0] group_hit;

    for (genvar l = 0; l < 16; l++) begin : g_low
      assign low_hot[l] = select[g][3:0] == 4'(l);
    end

    for (genvar h = 0; h < GROUPS; h++) begin : g_group
      assign high_hot[h] = select[g][7:4] == 4'(h);
      assign group_hit[h] = |(source[16*h +: 16] & low_hot);
    end

    assign line[g] = |(group_hit & high_hot);
  end

endmodule
