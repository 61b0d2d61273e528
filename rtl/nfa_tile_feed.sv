module nfa_tile_feed (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // spine side, streams
  input  logic                                 tile_stream,
  input  logic                                 tile_applied,
  input  logic                                 tile_pending,
  input  logic [1:0]                           advance,
  input  logic [1:0][nfa_pkg::SYMBOL_BITS-1:0] stream_byte,
  input  logic [1:0][nfa_pkg::OFFSET_BITS-1:0] stream_offset,
  input  logic [1:0]                           stream_first,
  output logic                                 stall,

  // spine side, configuration
  input  logic                                 config_load,
  input  logic [nfa_pkg::SYMBOL_BITS-1:0]      config_symbol,
  input  logic                                 config_start,
  input  logic                                 config_write,
  input  logic [nfa_pkg::CFG_ADDR_BITS-1:0]    config_addr,
  input  logic [nfa_pkg::CFG_DATA_BITS-1:0]    config_wdata,
  output logic                                 config_ack,
  output logic [nfa_pkg::CFG_DATA_BITS-1:0]    config_rdata,

  // tile side
  output logic                                 tile_rst_n,
  output logic [nfa_pkg::SYMBOL_BITS-1:0]      sym_byte,
  output logic [nfa_pkg::OFFSET_BITS-1:0]      sym_offset,
  output logic                                 sym_valid,
  output logic                                 sym_first,
  output logic                                 sym_stream,
  input  logic                                 sym_stall,
  output logic                                 cfg_req,
  output logic                                 cfg_write,
  output logic [nfa_pkg::CFG_ADDR_BITS-1:0]    cfg_addr,
  output logic [nfa_pkg::CFG_DATA_BITS-1:0]    cfg_wdata,
  input  logic [nfa_pkg::CFG_DATA_BITS-1:0]    cfg_rdata,
  input  logic                                 cfg_ack
);

  always_ff @(posedge clk) begin
    tile_rst_n <= !reset;
  end

  // A byte goes to the tile while its enable is applied, and on the first
  // byte of a flow while the enable is pending.
  logic take;

  assign take = advance[tile_stream] && (tile_applied || (tile_pending && stream_first[tile_stream]));

  // Byte register, no reset. It holds a match SRAM word address through a
  // configuration access, also across a core reset.
  logic byte_clk;

  nfa_clock_gate u_byte_gate (
    .clk       (clk),
    .enable    (config_load || take),
    .scan_en   (scan_en),
    .gated_clk (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    sym_byte <= config_load ? config_symbol : stream_byte[tile_stream];
    sym_offset <= stream_offset[tile_stream];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
      sym_stream <= 1'b0;
      stall <= 1'b0;
    end else begin
      sym_valid <= take;
      if (take) begin
        sym_first <= stream_first[tile_stream];
        sym_stream <= tile_stream;
      end
      stall <= sym_stall;
    end
  end

  // configuration request
  logic request_clk;

  nfa_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (config_start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_write <= config_write;
    cfg_addr <= config_addr;
    cfg_wdata <= config_wdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_req <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      cfg_req <= config_start;
      config_ack <= cfg_ack;
    end
  end

  // read data is zero except with the answer, so the spine ORs the tiles
  always_ff @(posedge clk) begin
    config_rdata <= cfg_rdata;
  end

endmodule
