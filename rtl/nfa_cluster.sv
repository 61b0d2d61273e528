module nfa_cluster (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic [63:0] s0_axis_tdata,
  input  logic [7:0]  s0_axis_tkeep,
  input  logic        s0_axis_tlast,
  input  logic        s0_axis_tvalid,
  output logic        s0_axis_tready,

  input  logic [63:0] s1_axis_tdata,
  input  logic [7:0]  s1_axis_tkeep,
  input  logic        s1_axis_tlast,
  input  logic        s1_axis_tvalid,
  output logic        s1_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // address bits 1:0 are ignored, and a transfer is taken on PSEL alone
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  // chain inputs of the top's own flops are joined at scan stitching
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0] scan_out
);

  // resets
  logic core_async_reset;
  logic core_reset;
  logic apb_async_reset;
  logic apb_reset;

  nfa_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .async_reset (core_async_reset),
    .reset       (core_reset)
  );

  nfa_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .rst_n       (apb_rst_n),
    .async_reset (apb_async_reset),
    .reset       (apb_reset)
  );

  // streams
  logic [1:0]       stream_valid;
  logic [1:0][7:0]  stream_byte;
  logic [1:0]       stream_first;
  logic [1:0]       stream_advance;
  logic [1:0][47:0] stream_offset;
  logic [1:0][27:0] stream_offset_high_previous;
  logic [1:0][19:0] stream_offset_low;
  logic             report_hold;

  nfa_stream_serializer u_serializer0 (
    .clk           (core_clk),
    .reset         (core_reset),
    .async_reset   (core_async_reset),
    .scan_en       (scan_en),
    .s_axis_tdata  (s0_axis_tdata),
    .s_axis_tkeep  (s0_axis_tkeep),
    .s_axis_tlast  (s0_axis_tlast),
    .s_axis_tvalid (s0_axis_tvalid),
    .s_axis_tready (s0_axis_tready),
    .advance       (stream_advance[0]),
    .byte_valid    (stream_valid[0]),
    .byte_data     (stream_byte[0]),
    .byte_first    (stream_first[0])
  );

  nfa_stream_serializer u_serializer1 (
    .clk           (core_clk),
    .reset         (core_reset),
    .async_reset   (core_async_reset),
    .scan_en       (scan_en),
    .s_axis_tdata  (s1_axis_tdata),
    .s_axis_tkeep  (s1_axis_tkeep),
    .s_axis_tlast  (s1_axis_tlast),
    .s_axis_tvalid (s1_axis_tvalid),
    .s_axis_tready (s1_axis_tready),
    .advance       (stream_advance[1]),
    .byte_valid    (stream_valid[1]),
    .byte_data     (stream_byte[1]),
    .byte_first    (stream_first[1])
  );

  // tile control
  logic [7:0] tile_enable;
  logic [7:0] tile_stream;
  logic [7:0] tile_applied;
  logic [7:0] tile_pending;
  logic [7:0] tile_stall;
  logic       control_write;
  logic [2:0] control_tile;
  logic       control_enable;
  logic       control_stream;

  nfa_tile_control u_tile_control (
    .clk          (core_clk),
    .reset        (core_reset),
    .write        (control_write),
    .write_tile   (control_tile),
    .write_enable (control_enable),
    .write_stream (control_stream),
    .advance      (stream_advance),
    .byte_first   (stream_first),
    .tile_enable  (tile_enable),
    .tile_stream  (tile_stream),
    .tile_applied (tile_applied),
    .tile_pending (tile_pending)
  );

  // stream advance and byte counters
  nfa_stream_control u_stream0 (
    .clk                  (core_clk),
    .reset                (core_reset),
    .byte_valid           (stream_valid[0]),
    .byte_first           (stream_first[0]),
    .tile_on_stream       (~tile_stream),
    .tile_applied         (tile_applied),
    .tile_pending         (tile_pending),
    .tile_stall           (tile_stall),
    .report_hold          (report_hold),
    .advance              (stream_advance[0]),
    .offset               (stream_offset[0]),
    .offset_high_previous (stream_offset_high_previous[0])
  );

  nfa_stream_control u_stream1 (
    .clk                  (core_clk),
    .reset                (core_reset),
    .byte_valid           (stream_valid[1]),
    .byte_first           (stream_first[1]),
    .tile_on_stream       (tile_stream),
    .tile_applied         (tile_applied),
    .tile_pending         (tile_pending),
    .tile_stall           (tile_stall),
    .report_hold          (report_hold),
    .advance              (stream_advance[1]),
    .offset               (stream_offset[1]),
    .offset_high_previous (stream_offset_high_previous[1])
  );

  assign stream_offset_low[0] = stream_offset[0][19:0];
  assign stream_offset_low[1] = stream_offset[1][19:0];

  // configuration
  logic             request;
  logic             request_write;
  logic [14:0]      request_addr;
  logic [31:0]      request_wdata;
  logic             ack;
  logic [31:0]      ack_rdata;
  logic             ack_error;
  logic [7:0]       config_load;
  logic [7:0]       config_symbol;
  logic [7:0]       config_start;
  logic             config_write;
  logic [7:0]       config_addr;
  logic [31:0]      config_wdata;
  logic [7:0]       config_ack;
  logic [7:0][31:0] config_rdata;

  nfa_apb_slave u_apb (
    .clk           (apb_clk),
    .reset         (apb_reset),
    .async_reset   (apb_async_reset),
    .scan_en       (scan_en),
    .apb_paddr     (apb_paddr[16:2]),
    .apb_psel      (apb_psel),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_in_reset (core_async_reset),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  nfa_config_engine u_config (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .tile_enable    (tile_enable),
    .tile_stream    (tile_stream),
    .tile_applied   (tile_applied),
    .control_write  (control_write),
    .control_tile   (control_tile),
    .control_enable (control_enable),
    .control_stream (control_stream),
    .config_load    (config_load),
    .config_symbol  (config_symbol),
    .config_start   (config_start),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_ack     (config_ack),
    .config_rdata   (config_rdata)
  );

  // reports
  logic [7:0]       record_ready;
  logic [7:0]       record_pop;
  logic [7:0][27:0] record;

  nfa_report_merger u_merger (
    .clk                  (core_clk),
    .reset                (core_reset),
    .async_reset          (core_async_reset),
    .scan_en              (scan_en),
    .ready                (record_ready),
    .pop                  (record_pop),
    .record               (record),
    .offset               (stream_offset),
    .offset_high_previous (stream_offset_high_previous),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .report_hold          (report_hold)
  );

  // tile ports
  logic [7:0]       tile_rst_n;
  logic [7:0][7:0]  sym_byte;
  logic [7:0][19:0] sym_offset;
  logic [7:0]       sym_valid;
  logic [7:0]       sym_first;
  logic [7:0]       sym_stream;
  logic [7:0]       sym_stall;
  logic [7:0][27:0] rpt_data;
  logic [7:0]       rpt_valid;
  logic [7:0]       rpt_credit;
  logic [7:0]       cfg_req;
  logic [7:0]       cfg_write;
  logic [7:0][7:0]  cfg_addr;
  logic [7:0][31:0] cfg_wdata;
  logic [7:0][31:0] cfg_rdata;
  logic [7:0]       cfg_ack;

  // tile chain ends, joined at scan stitching
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0][3:0]  tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // tile 0
  nfa_tile_feed u_feed0 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tile_stream   (tile_stream[0]),
    .tile_applied  (tile_applied[0]),
    .tile_pending  (tile_pending[0]),
    .advance       (stream_advance),
    .stream_byte   (stream_byte),
    .stream_offset (stream_offset_low),
    .stream_first  (stream_first),
    .stall         (tile_stall[0]),
    .config_load   (config_load[0]),
    .config_symbol (config_symbol),
    .config_start  (config_start[0]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_ack    (config_ack[0]),
    .config_rdata  (config_rdata[0]),
    .tile_rst_n    (tile_rst_n[0]),
    .sym_byte      (sym_byte[0]),
    .sym_offset    (sym_offset[0]),
    .sym_valid     (sym_valid[0]),
    .sym_first     (sym_first[0]),
    .sym_stream    (sym_stream[0]),
    .sym_stall     (sym_stall[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_ack       (cfg_ack[0])
  );

  nfa_rx_buffer u_rx0 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rpt_valid  (rpt_valid[0]),
    .rpt_data   (rpt_data[0]),
    .rpt_credit (rpt_credit[0]),
    .ready      (record_ready[0]),
    .pop        (record_pop[0]),
    .record     (record[0])
  );

  nfa_tile u_tile0 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[0]),
    .sym_byte   (sym_byte[0]),
    .sym_offset (sym_offset[0]),
    .sym_valid  (sym_valid[0]),
    .sym_first  (sym_first[0]),
    .sym_stream (sym_stream[0]),
    .sym_stall  (sym_stall[0]),
    .rpt_data   (rpt_data[0]),
    .rpt_valid  (rpt_valid[0]),
    .rpt_credit (rpt_credit[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (tile_scan_out[0])
  );

  // tile 1
  nfa_tile_feed u_feed1 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tile_stream   (tile_stream[1]),
    .tile_applied  (tile_applied[1]),
    .tile_pending  (tile_pending[1]),
    .advance       (stream_advance),
    .stream_byte   (stream_byte),
    .stream_offset (stream_offset_low),
    .stream_first  (stream_first),
    .stall         (tile_stall[1]),
    .config_load   (config_load[1]),
    .config_symbol (config_symbol),
    .config_start  (config_start[1]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_ack    (config_ack[1]),
    .config_rdata  (config_rdata[1]),
    .tile_rst_n    (tile_rst_n[1]),
    .sym_byte      (sym_byte[1]),
    .sym_offset    (sym_offset[1]),
    .sym_valid     (sym_valid[1]),
    .sym_first     (sym_first[1]),
    .sym_stream    (sym_stream[1]),
    .sym_stall     (sym_stall[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_ack       (cfg_ack[1])
  );

  nfa_rx_buffer u_rx1 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rpt_valid  (rpt_valid[1]),
    .rpt_data   (rpt_data[1]),
    .rpt_credit (rpt_credit[1]),
    .ready      (record_ready[1]),
    .pop        (record_pop[1]),
    .record     (record[1])
  );

  nfa_tile u_tile1 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[1]),
    .sym_byte   (sym_byte[1]),
    .sym_offset (sym_offset[1]),
    .sym_valid  (sym_valid[1]),
    .sym_first  (sym_first[1]),
    .sym_stream (sym_stream[1]),
    .sym_stall  (sym_stall[1]),
    .rpt_data   (rpt_data[1]),
    .rpt_valid  (rpt_valid[1]),
    .rpt_credit (rpt_credit[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (tile_scan_out[1])
  );

  // tile 2
  nfa_tile_feed u_feed2 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tile_stream   (tile_stream[2]),
    .tile_applied  (tile_applied[2]),
    .tile_pending  (tile_pending[2]),
    .advance       (stream_advance),
    .stream_byte   (stream_byte),
    .stream_offset (stream_offset_low),
    .stream_first  (stream_first),
    .stall         (tile_stall[2]),
    .config_load   (config_load[2]),
    .config_symbol (config_symbol),
    .config_start  (config_start[2]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_ack    (config_ack[2]),
    .config_rdata  (config_rdata[2]),
    .tile_rst_n    (tile_rst_n[2]),
    .sym_byte      (sym_byte[2]),
    .sym_offset    (sym_offset[2]),
    .sym_valid     (sym_valid[2]),
    .sym_first     (sym_first[2]),
    .sym_stream    (sym_stream[2]),
    .sym_stall     (sym_stall[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_ack       (cfg_ack[2])
  );

  nfa_rx_buffer u_rx2 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rpt_valid  (rpt_valid[2]),
    .rpt_data   (rpt_data[2]),
    .rpt_credit (rpt_credit[2]),
    .ready      (record_ready[2]),
    .pop        (record_pop[2]),
    .record     (record[2])
  );

  nfa_tile u_tile2 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[2]),
    .sym_byte   (sym_byte[2]),
    .sym_offset (sym_offset[2]),
    .sym_valid  (sym_valid[2]),
    .sym_first  (sym_first[2]),
    .sym_stream (sym_stream[2]),
    .sym_stall  (sym_stall[2]),
    .rpt_data   (rpt_data[2]),
    .rpt_valid  (rpt_valid[2]),
    .rpt_credit (rpt_credit[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (tile_scan_out[2])
  );

  // tile 3
  nfa_tile_feed u_feed3 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tile_stream   (tile_stream[3]),
    .tile_applied  (tile_applied[3]),
    .tile_pending  (tile_pending[3]),
    .advance       (stream_advance),
    .stream_byte   (stream_byte),
    .stream_offset (stream_offset_low),
    .stream_first  (stream_first),
    .stall         (tile_stall[3]),
    .config_load   (config_load[3]),
    .config_symbol (config_symbol),
    .config_start  (config_start[3]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_ack    (config_ack[3]),
    .config_rdata  (config_rdata[3]),
    .tile_rst_n    (tile_rst_n[3]),
    .sym_byte      (sym_byte[3]),
    .sym_offset    (sym_offset[3]),
    .sym_valid     (sym_valid[3]),
    .sym_first     (sym_first[3]),
    .sym_stream    (sym_stream[3]),
    .sym_stall     (sym_stall[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_ack       (cfg_ack[3])
  );

  nfa_rx_buffer u_rx3 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rpt_valid  (rpt_valid[3]),
    .rpt_data   (rpt_data[3]),
    .rpt_credit (rpt_credit[3]),
    .ready      (record_ready[3]),
    .pop        (record_pop[3]),
    .record     (record[3])
  );

  nfa_tile u_tile3 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[3]),
    .sym_byte   (sym_byte[3]),
    .sym_offset (sym_offset[3]),
    .sym_valid  (sym_valid[3]),
    .sym_first  (sym_first[3]),
    .sym_stream (sym_stream[3]),
    .sym_stall  (sym_stall[3]),
    .rpt_data   (rpt_data[3]),
    .rpt_valid  (rpt_valid[3]),
    .rpt_credit (rpt_credit[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (tile_scan_out[3])
  );

  // tile 4
  nfa_tile_feed u_feed4 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tile_stream   (tile_stream[4]),
    .tile_applied  (tile_applied[4]),
    .tile_pending  (tile_pending[4]),
    .advance       (stream_advance),
    .stream_byte   (stream_byte),
    .stream_offset (stream_offset_low),
    .stream_first  (stream_first),
    .stall         (tile_stall[4]),
    .config_load   (config_load[4]),
    .config_symbol (config_symbol),
    .config_start  (config_start[4]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_ack    (config_ack[4]),
    .config_rdata  (config_rdata[4]),
    .tile_rst_n    (tile_rst_n[4]),
    .sym_byte      (sym_byte[4]),
    .sym_offset    (sym_offset[4]),
    .sym_valid     (sym_valid[4]),
    .sym_first     (sym_first[4]),
    .sym_stream    (sym_stream[4]),
    .sym_stall     (sym_stall[4]),
    .cfg_req       (cfg_req[4]),
    .cfg_write     (cfg_write[4]),
    .cfg_addr      (cfg_addr[4]),
    .cfg_wdata     (cfg_wdata[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .cfg_ack       (cfg_ack[4])
  );

  nfa_rx_buffer u_rx4 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rpt_valid  (rpt_valid[4]),
    .rpt_data   (rpt_data[4]),
    .rpt_credit (rpt_credit[4]),
    .ready      (record_ready[4]),
    .pop        (record_pop[4]),
    .record     (record[4])
  );

  nfa_tile u_tile4 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[4]),
    .sym_byte   (sym_byte[4]),
    .sym_offset (sym_offset[4]),
    .sym_valid  (sym_valid[4]),
    .sym_first  (sym_first[4]),
    .sym_stream (sym_stream[4]),
    .sym_stall  (sym_stall[4]),
    .rpt_data   (rpt_data[4]),
    .rpt_valid  (rpt_valid[4]),
    .rpt_credit (rpt_credit[4]),
    .cfg_req    (cfg_req[4]),
    .cfg_write  (cfg_write[4]),
    .cfg_addr   (cfg_addr[4]),
    .cfg_wdata  (cfg_wdata[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .cfg_ack    (cfg_ack[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (tile_scan_out[4])
  );

  // tile 5
  nfa_tile_feed u_feed5 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tile_stream   (tile_stream[5]),
    .tile_applied  (tile_applied[5]),
    .tile_pending  (tile_pending[5]),
    .advance       (stream_advance),
    .stream_byte   (stream_byte),
    .stream_offset (stream_offset_low),
    .stream_first  (stream_first),
    .stall         (tile_stall[5]),
    .config_load   (config_load[5]),
    .config_symbol (config_symbol),
    .config_start  (config_start[5]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_ack    (config_ack[5]),
    .config_rdata  (config_rdata[5]),
    .tile_rst_n    (tile_rst_n[5]),
    .sym_byte      (sym_byte[5]),
    .sym_offset    (sym_offset[5]),
    .sym_valid     (sym_valid[5]),
    .sym_first     (sym_first[5]),
    .sym_stream    (sym_stream[5]),
    .sym_stall     (sym_stall[5]),
    .cfg_req       (cfg_req[5]),
    .cfg_write     (cfg_write[5]),
    .cfg_addr      (cfg_addr[5]),
    .cfg_wdata     (cfg_wdata[5]),
    .cfg_rdata     (cfg_rdata[5]),
    .cfg_ack       (cfg_ack[5])
  );

  nfa_rx_buffer u_rx5 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rpt_valid  (rpt_valid[5]),
    .rpt_data   (rpt_data[5]),
    .rpt_credit (rpt_credit[5]),
    .ready      (record_ready[5]),
    .pop        (record_pop[5]),
    .record     (record[5])
  );

  nfa_tile u_tile5 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[5]),
    .sym_byte   (sym_byte[5]),
    .sym_offset (sym_offset[5]),
    .sym_valid  (sym_valid[5]),
    .sym_first  (sym_first[5]),
    .sym_stream (sym_stream[5]),
    .sym_stall  (sym_stall[5]),
    .rpt_data   (rpt_data[5]),
    .rpt_valid  (rpt_valid[5]),
    .rpt_credit (rpt_credit[5]),
    .cfg_req    (cfg_req[5]),
    .cfg_write  (cfg_write[5]),
    .cfg_addr   (cfg_addr[5]),
    .cfg_wdata  (cfg_wdata[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .cfg_ack    (cfg_ack[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (tile_scan_out[5])
  );

  // tile 6
  nfa_tile_feed u_feed6 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tile_stream   (tile_stream[6]),
    .tile_applied  (tile_applied[6]),
    .tile_pending  (tile_pending[6]),
    .advance       (stream_advance),
    .stream_byte   (stream_byte),
    .stream_offset (stream_offset_low),
    .stream_first  (stream_first),
    .stall         (tile_stall[6]),
    .config_load   (config_load[6]),
    .config_symbol (config_symbol),
    .config_start  (config_start[6]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_ack    (config_ack[6]),
    .config_rdata  (config_rdata[6]),
    .tile_rst_n    (tile_rst_n[6]),
    .sym_byte      (sym_byte[6]),
    .sym_offset    (sym_offset[6]),
    .sym_valid     (sym_valid[6]),
    .sym_first     (sym_first[6]),
    .sym_stream    (sym_stream[6]),
    .sym_stall     (sym_stall[6]),
    .cfg_req       (cfg_req[6]),
    .cfg_write     (cfg_write[6]),
    .cfg_addr      (cfg_addr[6]),
    .cfg_wdata     (cfg_wdata[6]),
    .cfg_rdata     (cfg_rdata[6]),
    .cfg_ack       (cfg_ack[6])
  );

  nfa_rx_buffer u_rx6 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rpt_valid  (rpt_valid[6]),
    .rpt_data   (rpt_data[6]),
    .rpt_credit (rpt_credit[6]),
    .ready      (record_ready[6]),
    .pop        (record_pop[6]),
    .record     (record[6])
  );

  nfa_tile u_tile6 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[6]),
    .sym_byte   (sym_byte[6]),
    .sym_offset (sym_offset[6]),
    .sym_valid  (sym_valid[6]),
    .sym_first  (sym_first[6]),
    .sym_stream (sym_stream[6]),
    .sym_stall  (sym_stall[6]),
    .rpt_data   (rpt_data[6]),
    .rpt_valid  (rpt_valid[6]),
    .rpt_credit (rpt_credit[6]),
    .cfg_req    (cfg_req[6]),
    .cfg_write  (cfg_write[6]),
    .cfg_addr   (cfg_addr[6]),
    .cfg_wdata  (cfg_wdata[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .cfg_ack    (cfg_ack[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (tile_scan_out[6])
  );

  // tile 7
  nfa_tile_feed u_feed7 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tile_stream   (tile_stream[7]),
    .tile_applied  (tile_applied[7]),
    .tile_pending  (tile_pending[7]),
    .advance       (stream_advance),
    .stream_byte   (stream_byte),
    .stream_offset (stream_offset_low),
    .stream_first  (stream_first),
    .stall         (tile_stall[7]),
    .config_load   (config_load[7]),
    .config_symbol (config_symbol),
    .config_start  (config_start[7]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_ack    (config_ack[7]),
    .config_rdata  (config_rdata[7]),
    .tile_rst_n    (tile_rst_n[7]),
    .sym_byte      (sym_byte[7]),
    .sym_offset    (sym_offset[7]),
    .sym_valid     (sym_valid[7]),
    .sym_first     (sym_first[7]),
    .sym_stream    (sym_stream[7]),
    .sym_stall     (sym_stall[7]),
    .cfg_req       (cfg_req[7]),
    .cfg_write     (cfg_write[7]),
    .cfg_addr      (cfg_addr[7]),
    .cfg_wdata     (cfg_wdata[7]),
    .cfg_rdata     (cfg_rdata[7]),
    .cfg_ack       (cfg_ack[7])
  );

  nfa_rx_buffer u_rx7 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rpt_valid  (rpt_valid[7]),
    .rpt_data   (rpt_data[7]),
    .rpt_credit (rpt_credit[7]),
    .ready      (record_ready[7]),
    .pop        (record_pop[7]),
    .record     (record[7])
  );

  nfa_tile u_tile7 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[7]),
    .sym_byte   (sym_byte[7]),
    .sym_offset (sym_offset[7]),
    .sym_valid  (sym_valid[7]),
    .sym_first  (sym_first[7]),
    .sym_stream (sym_stream[7]),
    .sym_stall  (sym_stall[7]),
    .rpt_data   (rpt_data[7]),
    .rpt_valid  (rpt_valid[7]),
    .rpt_credit (rpt_credit[7]),
    .cfg_req    (cfg_req[7]),
    .cfg_write  (cfg_write[7]),
    .cfg_addr   (cfg_addr[7]),
    .cfg_wdata  (cfg_wdata[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .cfg_ack    (cfg_ack[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (tile_scan_out[7])
  );

  // scan chains are stitched after synthesis
  assign scan_out = 36'd0;

endmodule
