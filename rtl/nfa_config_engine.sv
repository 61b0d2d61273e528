module nfa_config_engine (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // crossing from the APB domain
  input  logic                                   request,
  input  logic                                   request_write,
  input  logic [14:0]                            request_addr,
  input  logic [31:0]                            request_wdata,
  output logic                                   ack,
  output logic [31:0]                            ack_rdata,
  output logic                                   ack_error,

  // tile control registers
  input  logic [7:0]                             tile_enable,
  input  logic [7:0]                             tile_stream,
  input  logic [7:0]                             tile_applied,
  output logic                                   control_write,
  output logic [2:0]                             control_tile,
  output logic                                   control_enable,
  output logic                                   control_stream,

  // tile configuration ports, through the tile feeds
  output logic [7:0]                             config_load,
  output logic [nfa_pkg::SYMBOL_BITS-1:0]        config_symbol,
  output logic [7:0]                             config_start,
  output logic                                   config_write,
  output logic [nfa_pkg::CFG_ADDR_BITS-1:0]      config_addr,
  output logic [nfa_pkg::CFG_DATA_BITS-1:0]      config_wdata,
  input  logic [7:0]                             config_ack,
  input  logic [7:0][nfa_pkg::CFG_DATA_BITS-1:0] config_rdata
);

  localparam int TILES = 8;
  localparam int WORDS = nfa_pkg::CFG_WORDS;

  // configuration words that hold storage at this tile size
  function automatic logic [WORDS-1:0] mapped_words();
    logic [WORDS-1:0] mapped;
    for (int w = 0; w < WORDS; w++) begin
      mapped[w] = nfa_pkg::config_used_bits(w, nfa_pkg::STATES) != '0;
    end
    return mapped;
  endfunction

  localparam logic [WORDS-1:0] WORD_MAPPED = mapped_words();

  logic request_seen;

  nfa_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    DECODE,
    START,
    WAIT
  } state_t;

  state_t state;

  // request fields, taken once the request is seen
  logic        write;
  logic [14:0] addr;
  logic        capture_clk;

  nfa_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (state == IDLE && request_seen),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write <= request_write;
    addr <= request_addr;
    config_wdata <= request_wdata;
  end

  assign config_write = write;
  assign config_symbol = addr[8:1];

  // decode
  logic [2:0]  tile;
  logic [10:0] word;
  logic        word_access;
  logic        match_access;
  logic        control_access;
  logic        status_access;
  logic        tile_locked;
  logic        control_locked;
  logic        refused;

  assign tile = addr[13:11];
  assign word = addr[10:0];
  assign word_access = !addr[14] && word[10:7] == 4'd0 && WORD_MAPPED[word[6:0]];
  assign match_access = !addr[14] && word[10];
  assign control_access = addr[14] && addr[13:3] == 11'd0;
  assign status_access = addr[14] && addr[13:0] == 14'd8;
  assign tile_locked = tile_enable[tile] || tile_applied[tile];
  assign control_locked = tile_enable[addr[2:0]] || tile_applied[addr[2:0]];

  always_comb begin
    refused = 1'b1;
    if (word_access) begin
      refused = write && tile_locked;
    end else if (match_access) begin
      refused = tile_locked;
    end else if (control_access) begin
      refused = write && config_wdata[1] != tile_stream[addr[2:0]] && control_locked;
    end else if (status_access) begin
      refused = write;
    end
  end

  // answers
  logic        finish;
  logic        answer_clk;
  logic [31:0] answer;
  logic [31:0] tile_rdata;

  always_comb begin
    tile_rdata = 32'd0;
    for (int t = 0; t < TILES; t++) begin
      tile_rdata = tile_rdata | config_rdata[t];
    end
  end

  always_comb begin
    answer = 32'd0;
    if (state == WAIT && !write) begin
      answer = tile_rdata;
    end else if (state == DECODE && !refused && !write && control_access) begin
      answer = {30'd0, tile_stream[addr[2:0]], tile_enable[addr[2:0]]};
    end else if (state == DECODE && !refused && !write && status_access) begin
      answer = {24'd0, tile_applied};
    end
  end

  assign finish = (state == DECODE && (refused || control_access || status_access)) || (state == WAIT && config_ack != '0);

  nfa_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata <= answer;
    ack_error <= state == DECODE && refused;
  end

  // sequence
  logic [TILES-1:0] tile_select;

  assign tile_select = TILES'(1) << tile;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DRAIN;
      ack <= 1'b0;
      control_write <= 1'b0;
      config_load <= '0;
      config_start <= '0;
    end else begin
      control_write <= 1'b0;
      config_load <= '0;
      config_start <= '0;
      unique case (state)
        DRAIN: begin
          if (!request_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (refused) begin
            state <= DRAIN;
          end else if (control_access) begin
            control_write <= write;
            state <= DRAIN;
          end else if (status_access) begin
            state <= DRAIN;
          end else if (match_access) begin
            config_load <= tile_select;
            state <= START;
          end else begin
            config_start <= tile_select;
            state <= WAIT;
          end
        end
        START: begin
          config_start <= tile_select;
          state <= WAIT;
        end
        WAIT: begin
          if (config_ack != '0) begin
            state <= DRAIN;
          end
        end
        // an unused code, held only before the first reset edge, returns to the reset state
        default: state <= DRAIN;
      endcase

      // An APB reset clears the request three apb_clk edges after it asserts,
      // later than any access here ends. An access in progress therefore
      // finishes, and its answer goes unreported on the APB side.
      if (finish) begin
        ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      config_addr <= match_access ? 8'(nfa_pkg::ADDR_MATCH) | {6'd0, word[9], word[0]} : {1'b0, word[6:0]};
      control_tile <= addr[2:0];
      control_enable <= config_wdata[0];
      control_stream <= config_wdata[1];
    end
  end

`ifndef SYNTHESIS
  // The checks start once reset has been high for four cycles. Until the first
  // reset has passed the synchronizers, the state and the ports are arbitrary,
  // and for up to three cycles so is reset itself.
  int unsigned reset_cycles = 0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset_cycles >= 3) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (config_ack == '0 || state == WAIT);
    end
  end
`endif

endmodule
