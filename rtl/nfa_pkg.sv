package nfa_pkg;

  // tile size
  localparam int STATES = 128;
  localparam int ROW_STATES = 16;
  localparam int STATE_BITS = 7;

  // elements and global lines
  localparam int GLOBAL_LINES = 8;
  localparam int COUNTERS = 4;
  localparam int COUNT_BITS = 12;
  localparam int BOOLEANS = 8;
  localparam int SELECT_BITS = 8;
  localparam int SOURCE_COUNTER = 128;
  localparam int SOURCE_BOOLEAN = SOURCE_COUNTER + COUNTERS;
  localparam int SOURCES = SOURCE_BOOLEAN + BOOLEANS;

  // byte stream and reports
  localparam int SYMBOL_BITS = 8;
  localparam int OFFSET_BITS = 20;
  localparam int RECORD_BITS = STATE_BITS + 1 + OFFSET_BITS;
  localparam int CREDITS = 4;

  // match and report memories
  localparam int MATCH_BANKS = 2;
  localparam int MATCH_BITS = 64;
  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_ADDR_BITS = $clog2(QUEUE_DEPTH);

  // tile configuration port
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_DATA_BITS = 32;
  localparam int CFG_WORDS = 128;
  localparam int SCAN_CHAINS = 4;

  // configuration word map
  localparam int WORD_ROW_MASK = 'h00;
  localparam int WORD_GLOBAL_MASK = 'h40;
  localparam int WORD_START = 'h60;
  localparam int WORD_REPORT = 'h68;
  localparam int WORD_SELECT = 'h6C;
  localparam int WORD_COUNTER = 'h70;
  localparam int WORD_BOOLEAN = 'h78;
  localparam int ADDR_MATCH = 'h80;

  // bits of a configuration word that a tile of the given size stores; a
  // word without any is unmapped, and bits outside them read 0
  function automatic logic [CFG_DATA_BITS-1:0] config_used_bits(int word, int states);
    logic [CFG_DATA_BITS-1:0] used;
    int first;
    used = '0;
    if (word < WORD_GLOBAL_MASK) begin
      first = 2 * word;
      for (int k = 0; k < 2; k++) begin
        if (first + k < states) used[16*k +: 16] = '1;
      end
    end else if (word < WORD_START) begin
      first = 4 * (word - WORD_GLOBAL_MASK);
      for (int k = 0; k < 4; k++) begin
        if (first + k < states) used[8*k +: 8] = '1;
      end
    end else if (word < WORD_REPORT) begin
      first = 16 * (word - WORD_START);
      for (int k = 0; k < 16; k++) begin
        if (first + k < states) used[2*k +: 2] = '1;
      end
    end else if (word < WORD_SELECT) begin
      first = 32 * (word - WORD_REPORT);
      for (int k = 0; k < 32; k++) begin
        if (first + k < states) used[k] = 1'b1;
      end
    end else if (word < WORD_SELECT + GLOBAL_LINES / 4) begin
      used = '1;
    end else if (word >= WORD_COUNTER && word < WORD_COUNTER + COUNTERS) begin
      used = 32'h0003_0FFF;
    end else if (word >= WORD_BOOLEAN && word < WORD_BOOLEAN + BOOLEANS) begin
      used = 32'h0003_FFFF;
    end
    return used;
  endfunction

endpackage
