module nfa_tile_config #(
  parameter int STATES = nfa_pkg::STATES
) (
  input  logic                                                        clk,
  input  logic                                                        reset_n,
  input  logic                                                        scan_en,

  // configuration port
  input  logic                                                        cfg_req,
  input  logic                                                        cfg_write,
  input  logic [nfa_pkg::CFG_ADDR_BITS-1:0]                           cfg_addr,
  input  logic [nfa_pkg::CFG_DATA_BITS-1:0]                           cfg_wdata,
  output logic [nfa_pkg::CFG_DATA_BITS-1:0]                           cfg_rdata,
  output logic                                                        cfg_ack,

  // match memories
  input  logic [nfa_pkg::MATCH_BANKS-1:0][nfa_pkg::MATCH_BITS-1:0]    match_read_data,
  output logic [nfa_pkg::MATCH_BANKS-1:0]                             match_write,
  output logic [nfa_pkg::MATCH_BITS-1:0]                              match_write_data,

  // fields
  output logic [STATES-1:0][nfa_pkg::ROW_STATES-1:0]                  row_mask,
  output logic [STATES-1:0][nfa_pkg::GLOBAL_LINES-1:0]                global_mask,
  output logic [STATES-1:0][1:0]                                      start,
  output logic [STATES-1:0]                                           report,
  output logic [nfa_pkg::GLOBAL_LINES-1:0][nfa_pkg::SELECT_BITS-1:0]  select,
  output logic [nfa_pkg::COUNTERS-1:0][nfa_pkg::COUNT_BITS-1:0]       counter_target,
  output logic [nfa_pkg::COUNTERS-1:0]                                counter_enable,
  output logic [nfa_pkg::COUNTERS-1:0]                                counter_latch,
  output logic [nfa_pkg::BOOLEANS-1:0][nfa_pkg::ROW_STATES-1:0]       boolean_mask,
  output logic [nfa_pkg::BOOLEANS-1:0]                                boolean_or,
  output logic [nfa_pkg::BOOLEANS-1:0]                                boolean_invert
);

  localparam int DATA_BITS = nfa_pkg::CFG_DATA_BITS;
  localparam int WORDS = nfa_pkg::CFG_WORDS;

  // request registers, held until the next request
  logic                               request;
  logic                               pending;
  logic                               write;
  logic [nfa_pkg::CFG_ADDR_BITS-1:0]  address;
  logic [DATA_BITS-1:0]               write_data;
  logic                               request_clk;

  nfa_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (cfg_req),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // no reset, as for the other input registers
  always_ff @(posedge clk) begin
    request <= cfg_req;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else begin
      pending <= request;
    end
  end

  // decode
  logic word_access;
  logic match_access;
  logic bank;
  logic half;

  assign word_access = ~address[7];
  assign match_access = address[7:2] == 6'(nfa_pkg::ADDR_MATCH >> 2);
  assign bank = address[1];
  assign half = address[0];

  // configuration words, each behind its own clock gate
  logic [DATA_BITS-1:0] word [WORDS];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    localparam logic [DATA_BITS-1:0] USED = nfa_pkg::config_used_bits(w, STATES);

    if (USED != '0) begin : g_stored
      logic                 word_clk;
      logic [DATA_BITS-1:0] stored;

      nfa_clock_gate u_gate (
        .clk       (clk),
        .enable    (request && write && word_access && address[6:0] == 7'(w)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= write_data;
      end

      // bits outside USED drive nothing and are removed in synthesis
      assign word[w] = stored & USED;
    end else begin : g_unmapped
      assign word[w] = '0;
    end
  end

  // match word, first half staged here because the memory has no write mask
  logic [DATA_BITS-1:0] staged;
  logic                 staged_clk;

  nfa_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (request && write && match_access && !half),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_write <= '0;
    end else begin
      for (int b = 0; b < nfa_pkg::MATCH_BANKS; b++) begin
        match_write[b] <= request && write && match_access && half && bank == 1'(b);
      end
    end
  end

  assign match_write_data = {write_data, staged};

  // read back, answered two cycles after the request register
  logic [DATA_BITS-1:0]            read_word;
  logic [nfa_pkg::MATCH_BITS-1:0]  bank_word;
  logic [DATA_BITS-1:0]            read_half;

  assign read_word = word_access ? word[address[6:0]] : '0;
  assign bank_word = bank ? match_read_data[1] : match_read_data[0];
  assign read_half = match_access ? (half ? bank_word[2*DATA_BITS-1:DATA_BITS] : bank_word[DATA_BITS-1:0]) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= pending;
      cfg_rdata <= pending && !write ? read_word | read_half : '0;
    end
  end

  // fields
  for (genvar s = 0; s < STATES; s++) begin : g_state_field
    assign row_mask[s] = word[nfa_pkg::WORD_ROW_MASK + s / 2][16 * (s % 2) +: 16];
    assign global_mask[s] = word[nfa_pkg::WORD_GLOBAL_MASK + s / 4][8 * (s % 4) +: 8];
    assign start[s] = word[nfa_pkg::WORD_START + s / 16][2 * (s % 16) +: 2];
    assign report[s] = word[nfa_pkg::WORD_REPORT + s / 32][s % 32];
  end

  for (genvar g = 0; g < nfa_pkg::GLOBAL_LINES; g++) begin : g_select_field
    assign select[g] = word[nfa_pkg::WORD_SELECT + g / 4][8 * (g % 4) +: 8];
  end

  for (genvar k = 0; k < nfa_pkg::COUNTERS; k++) begin : g_counter_field
    assign counter_target[k] = word[nfa_pkg::WORD_COUNTER + k][11:0];
    assign counter_enable[k] = word[nfa_pkg::WORD_COUNTER + k][16];
    assign counter_latch[k] = word[nfa_pkg::WORD_COUNTER + k][17];
  end

  for (genvar j = 0; j < nfa_pkg::BOOLEANS; j++) begin : g_boolean_field
    assign boolean_mask[j] = word[nfa_pkg::WORD_BOOLEAN + j][15:0];
    assign boolean_or[j] = word[nfa_pkg::WORD_BOOLEAN + j][16];
    assign boolean_invert[j] = word[nfa_pkg::WORD_BOOLEAN + j][17];
  end

endmodule
