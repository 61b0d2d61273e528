module nfa_stream_serializer (
  input  logic        clk,
  input  logic        reset,
  input  logic        async_reset,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        advance,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_first
);

  // two-beat buffer
  logic [63:0] beat_data [2];
  logic [2:0]  beat_end [2];
  logic        beat_last [2];
  logic        head;
  logic        tail;
  logic [1:0]  count;
  logic        ready;

  // byte position in the head beat, and whether the next byte starts a flow
  logic [2:0]  position;
  logic        flow_start;

  // input side
  logic       accept;
  logic       push;
  logic       empty_last;
  logic [2:0] keep_end;

  assign accept = s_axis_tvalid && ready;
  assign push = accept && s_axis_tkeep[0];
  assign empty_last = accept && !s_axis_tkeep[0] && s_axis_tlast;

  always_comb begin
    keep_end = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (s_axis_tkeep[i]) begin
        keep_end = 3'(i);
      end
    end
  end

  // output side
  logic load;
  logic head_done;
  logic pop;

  assign load = !byte_valid || advance;
  assign head_done = position == beat_end[head];
  assign pop = load && count != 2'd0 && head_done;

  // beat storage
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    nfa_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [63:0] stored_data;
    logic [2:0]  stored_end;

    always_ff @(posedge entry_clk) begin
      stored_data <= s_axis_tdata;
      stored_end <= keep_end;
    end

    assign beat_data[e] = stored_data;
    assign beat_end[e] = stored_end;
  end

  // A beat with no bytes is not stored. Its tlast goes to the newest stored
  // beat if one stays, else straight to flow_start.
  logic last_to_head;
  logic last_to_flow;

  assign last_to_head = empty_last && count == 2'd1 && !pop;
  assign last_to_flow = empty_last && (count == 2'd0 || pop);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && tail == 1'(e)) begin
        beat_last[e] <= s_axis_tlast;
      end else if (last_to_head && head == 1'(e)) begin
        beat_last[e] <= 1'b1;
      end
    end
  end

  // pointers, count and ready
  logic [1:0] count_next;

  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      head <= head ^ pop;
      tail <= tail ^ push;
      count <= count_next;
      ready <= count_next != 2'd2;
    end
  end

  assign s_axis_tready = ready && !async_reset;

  // byte register
  always_ff @(posedge clk) begin
    if (load && count != 2'd0) begin
      byte_data <= beat_data[head][8*position +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_valid <= 1'b0;
      byte_first <= 1'b0;
      position <= 3'd0;
      flow_start <= 1'b1;
    end else begin
      if (load) begin
        byte_valid <= count != 2'd0;
      end
      if (load && count != 2'd0) begin
        byte_first <= flow_start;
        position <= head_done ? 3'd0 : position + 3'd1;
      end
      if (last_to_flow) begin
        flow_start <= 1'b1;
      end else if (load && count != 2'd0) begin
        flow_start <= head_done && beat_last[head];
      end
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
    if (!reset && checks_armed && s_axis_tvalid) begin
      assert ((s_axis_tkeep & (s_axis_tkeep + 8'd1)) == 8'd0);
    end
    if (!reset && checks_armed) begin
      assert (!(accept && count == 2'd2));
    end
  end
`endif

endmodule
