module nfa_apb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        async_reset,
  input  logic        scan_en,

  input  logic [16:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // crossing to the core domain, held while request is high
  output logic        request,
  output logic        request_write,
  output logic [14:0] request_addr,
  output logic [31:0] request_wdata,

  // core domain signals, synchronized here
  input  logic        core_in_reset,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // The core reset state is synchronized with no reset of its own, so that
  // it is valid in the first cycle after an APB reset.
  logic core_down;

  nfa_sync u_core_down_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (core_in_reset),
    .q     (core_down)
  );

  // The acknowledge synchronizer resets to busy. After an APB reset alone no
  // request is raised until the core side is seen idle.
  logic ack_seen;

  nfa_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ack),
    .q     (ack_seen)
  );

  // transfer states
  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    WAITING
  } state_t;

  state_t state;
  logic   start;
  logic   ready;
  logic   error;

  // A transfer is taken in its setup phase, or in its access phase when the
  // setup phase fell in the last cycles of the internal reset.
  assign start = apb_psel && !ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= 1'b0;
      error <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start && core_down) begin
            ready <= 1'b1;
            error <= 1'b1;
          end else if (start && !ack_seen) begin
            request <= 1'b1;
            state <= WAITING;
          end else if (start) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (core_down) begin
            ready <= 1'b1;
            error <= 1'b1;
            state <= IDLE;
          end else if (!ack_seen) begin
            request <= 1'b1;
            state <= WAITING;
          end
        end
        WAITING: begin
          if (core_down) begin
            request <= 1'b0;
            ready <= 1'b1;
            error <= 1'b1;
            state <= IDLE;
          end else if (ack_seen) begin
            request <= 1'b0;
            ready <= 1'b1;
            error <= ack_error;
            state <= IDLE;
          end
        end
        // the unused code, held only before the first reset edge, returns to idle
        default: state <= IDLE;
      endcase
    end
  end

  // request fields
  logic request_clk;

  nfa_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (state == IDLE && start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_addr <= apb_paddr[16:2];
    request_wdata <= apb_pwdata;
  end

  // read data, loaded only in the cycle before a read completes
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= 32'd0;
    end else if (state == WAITING && !core_down && ack_seen && !request_write) begin
      read_data <= ack_rdata;
    end else begin
      read_data <= 32'd0;
    end
  end

  assign apb_pready = ready && !async_reset;
  assign apb_pslverr = error && apb_pready;
  assign apb_prdata = apb_pready ? read_data : 32'd0;

endmodule
