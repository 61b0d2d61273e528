Interface
=========

The cluster takes two byte streams on AXI4-Stream, matches each byte in every enabled tile that follows its stream, and returns one 64-bit AXI4-Stream beat for each report. Rules are loaded over APB3. All stream, report and configuration logic runs on ``core_clk``. Only the APB slave and its half of the configuration crossing run on ``apb_clk``.

Cluster ports
-------------

Port delays are counted from the mean arrival of ``core_clk`` at the cluster's port registers, about 500 ps after the clock port (see Clocks in the plan). The flow scheduler and the DMA engine must clock their own port registers at that latency. APB port delays are counted the same way from the mean arrival of ``apb_clk`` at the APB registers. Minimum input delays are 0 ps against that same reference, so input hold is met by the clock balance and not by padding.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - description
   * - ``core_clk``
     - in
     -
     - core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released synchronously inside. Held low for at least three ``apb_clk`` periods.
   * - ``apb_clk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low
   * - ``s0_axis_tdata[63:0]``
     - in
     - core
     - stream 0 data, byte 0 in bits 7:0 is first
   * - ``s0_axis_tkeep[7:0]``
     - in
     - core
     - valid bytes, contiguous from byte 0
   * - ``s0_axis_tlast``
     - in
     - core
     - last beat of a flow
   * - ``s0_axis_tvalid``
     - in
     - core
     - beat valid
   * - ``s0_axis_tready``
     - out
     - core
     - beat accepted. Low while the core domain is in reset.
   * - ``s1_axis_*``
     -
     - core
     - stream 1, as stream 0
   * - ``m_axis_tdata[63:0]``
     - out
     - core
     - one report a beat (see Report beat)
   * - ``m_axis_tvalid``
     - out
     - core
     - beat valid. Low while the core domain is in reset.
   * - ``m_axis_tready``
     - in
     - core
     - beat taken
   * - ``apb_paddr[16:0]``
     - in
     - apb
     - byte address. Bits 1:0 are ignored.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb
     - APB3 control
   * - ``apb_pwdata[31:0]``
     - in
     - apb
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - apb
     - read data, valid with ``apb_pready`` on a read, else 0
   * - ``apb_pready``
     - out
     - apb
     - transfer complete. Low while the APB domain is in reset.
   * - ``apb_pslverr``
     - out
     - apb
     - transfer error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode. It must settle for a full 10 ns test clock period before the first capture or shift edge, because neither mode times its change.
   * - ``scan_in[35:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[35:0]``
     - out
     -
     - scan chain outputs. Tied low in the RTL, they carry the last flop of each chain once the chains are stitched, so their value in functional mode is not defined.

The reset ports are asynchronous. Their paths into the reset synchronizers are bounded at one ``core_clk`` period (1,250 ps) from the port, with no hold check. On assertion, the handshake outputs ``s0_axis_tready``, ``s1_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are forced low from the synchronizers' output gate, within that same bound and with no clock edge needed. They stay low until the seventh rising edge of the domain's clock after the release, by which the domain's synchronous reset has cleared the registers behind them. ``m_axis_tdata`` is not forced (see Report beat). Scan ports carry 250 ps budgets in functional mode and 2,500 ps in shift mode, against the 10 ns test clock.

Chains 0 to 31 are the tile chains, tile ``t`` chain ``c`` at index ``4t+c``. Chains 32 to 34 hold the top's ``core_clk`` flip-flops and chain 35 its ``apb_clk`` flip-flops.

Streams
-------

A beat carries the bytes that ``tkeep`` marks, which must be contiguous from byte 0. A beat with ``tkeep`` zero carries no byte, and its ``tlast`` still ends the flow. Other ``tkeep`` patterns are not supported. ``tlast`` marks the end of a flow, so the next byte of that stream starts a new flow. The first byte after a core reset also starts a flow. All automaton state of a tile restarts at the first byte of every flow, so flows are independent.

Each stream is serialized to one byte a cycle, with no gap between beats. The offset of a byte is its position in its stream since the core reset, counted over every byte whether or not a tile follows the stream. It is kept to 48 bits and wraps after 2^48 bytes, about 98 hours at 800 MHz.

A stream advances when none of these holds:

- an enabled tile that follows the stream asserts ``sym_stall``;
- a tile whose enable is pending on the stream asserts ``sym_stall`` and the next byte starts a flow;
- ``m_axis`` has been held off (``tvalid`` high, ``tready`` low) for 16 or more consecutive cycles and no beat has been taken since. The stall still holds in the cycle in which a beat is taken and lifts in the cycle after.

A stream that no tile follows is held only by the third rule, and its bytes are dropped.

Report beat
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - byte offset in the stream, widened from the record's 20 bits
   * - 48
     - stream
   * - 51:49
     - tile
   * - 58:52
     - state
   * - 63:59
     - zero

``m_axis_tdata`` is driven straight from the output register and is undefined in every cycle in which ``m_axis_tvalid`` is low, including the cycles of a core reset. The receiver must read it only with ``m_axis_tvalid`` high.

A state with its report bit set reports on every byte after which it is active, whether or not it was active before. Within a tile, records leave in byte order, and lowest state first within a byte. Records of different tiles are merged round-robin, and their order relative to each other is free.

The offset is widened from the record's low 20 bits by the stream's 48-bit byte counter at the moment the beat is formed. This is exact while a record is less than 2^19 bytes old, which the third stall rule above guarantees (see Report age in the plan).

Register map
------------

An access to an address that is not listed, or that the rules below refuse, completes with ``apb_pslverr`` high and has no effect. Reads return 0 with an error.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - address
     - name
     - access
   * - ``0x00000 + 0x2000*t + 4*w``, w 0x000 to 0x07F
     - tile ``t`` configuration word ``w``
     - read, write. Write refused while the tile's enable is set or applied.
   * - ``0x00000 + 0x2000*t + 4*w``, w 0x400 to 0x7FF
     - tile ``t`` match SRAM half word
     - read, write. Refused while the tile's enable is set or applied.
   * - ``0x10000 + 4*t``, t 0 to 7
     - ``TILE_CTRL[t]``
     - read, write
   * - ``0x10020``
     - ``TILE_STATUS``
     - read only. A write is refused.

Configuration words 0x6E, 0x6F and 0x74 to 0x77, and words that name only states at or above ``STATES``, are unmapped. A word that names some states below ``STATES`` is mapped, and its bits for the others read 0. All four match SRAM half words of every symbol are mapped for any ``STATES``, because half 1 completes the word.

``TILE_CTRL[t]``

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - reset
     - description
   * - 0
     - ``ENABLE``
     - 0
     - requested enable. Clearing it applies at once. Setting it applies at the next byte that starts a flow on the tile's stream. Writing 1 while it is set changes nothing.
   * - 1
     - ``STREAM``
     - 0
     - stream the tile follows. A write that changes it is refused unless ``ENABLE`` and the applied enable are both clear before the write. From that state one write may change ``STREAM`` and set ``ENABLE`` together.
   * - 31:2
     -
     -
     - read 0 and are ignored on write

``TILE_STATUS``

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - ``APPLIED``
     - applied enable of tiles 0 to 7
   * - 31:8
     -
     - read 0

Tile configuration words
------------------------

Configuration is held in flip-flops with no reset, so it survives a core reset. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - word
     - name
     - contents
   * - 0x00 to 0x3F
     - ``ROW_MASK[i]``
     - bits 15:0 for state 2i, bits 31:16 for state 2i+1. Bit j enables state 16r+j of the state's own row r into it.
   * - 0x40 to 0x5F
     - ``GLOBAL_MASK[i]``
     - byte k for state 4i+k. Bit g enables global line g into the state.
   * - 0x60 to 0x67
     - ``START[i]``
     - bits 2k+1:2k for state 16i+k. Bit 0 starts the state on the first byte of a flow, bit 1 on every byte.
   * - 0x68 to 0x6B
     - ``REPORT[i]``
     - bit k for state 32i+k
   * - 0x6C to 0x6D
     - ``SELECT[i]``
     - byte k selects the source of global line 4i+k: 0 to ``STATES``-1 a state, 128+k counter k, 132+j boolean j, any other code nothing (the line is 0)
   * - 0x70 to 0x73
     - ``COUNTER[k]``
     - bits 11:0 target, bit 16 enable, bit 17 latch
   * - 0x78 to 0x7F
     - ``BOOLEAN[j]``
     - bits 15:0 mask over the last row (bit i is state ``STATES-16+i``), bit 16 OR (else AND), bit 17 invert

Match SRAM half word ``w`` (0x400 to 0x7FF) is bank ``w[9]``, symbol ``w[8:1]``, and half ``w[0]``. Bank 0 holds states 0 to 63 and bank 1 states 64 to 127. Bit b of a bank's 64-bit word for symbol x is set when state 64*bank+b matches byte x. Half 0 is bits 31:0 and half 1 bits 63:32. A write of half 0 is staged in the tile. A write of half 1 writes the whole word from it and the staged half, because the SRAM has no write mask. So software writes half 0, then half 1, for each word. A read of either half reads the SRAM.

Element behaviour
-----------------

On every byte that the tile takes, with ``first`` high on the first byte of a flow:

``active_next[s] = ((row_or[s] | global_or[s]) & !first | start[s]) & match[s]``

where ``row_or[s]`` is the OR over the state's row of ``active & ROW_MASK``, ``global_or[s]`` is the OR of ``global & GLOBAL_MASK``, and ``start[s]`` is ``START bit 1 | (START bit 0 & first)``. The global lines and the element outputs are those registered on the tile's previous byte. On a first byte they are ignored.

Counter k counts on ``active_next[STATES-8+2k]`` and is cleared by ``active_next[STATES-7+2k]``. With count ``c`` before the byte (0 on a first byte), it fires on the byte when enabled, its count input is high, its clear input is low and ``c`` equals target minus 1. The count then goes to 0 on a clear, up by one on a count below target, else holds. In pulse mode the output is high for the byte that fires. In latch mode it is high from that byte up to, not including, the next byte that clears it or starts a flow. Target 0 never fires.

Boolean j is the AND (or OR) of ``active_next`` over the bits of its mask in the last row, then inverted if set. An empty mask gives 1 for AND and 0 for OR, before inversion. A disabled counter's output is 0.

An element's output for a byte enables states on the tile's next byte through the global lines, as a state's does.

Tile ports
----------

Every tile port is driven by, or drives, a flip-flop next to the boundary on each side, except ``sym_byte``, which runs from the spine's byte register straight to the match SRAM address pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - ``core_clk`` from the top's tree
   * - ``rst_n``
     - in
     - synchronous reset, active low, from a spine flip-flop
   * - ``sym_byte[7:0]``
     - in
     - byte, or match SRAM word address during a configuration access
   * - ``sym_offset[19:0]``
     - in
     - low 20 bits of the byte's offset
   * - ``sym_valid``
     - in
     - a byte is present this cycle
   * - ``sym_first``
     - in
     - the byte starts a flow
   * - ``sym_stream``
     - in
     - stream of the byte
   * - ``sym_stall``
     - out
     - hold the stream. Registered.
   * - ``rpt_data[27:0]``
     - out
     - record ``{state[6:0], stream, offset[19:0]}``
   * - ``rpt_valid``
     - out
     - record present this cycle
   * - ``rpt_credit``
     - in
     - one pulse returns one credit
   * - ``cfg_req``
     - in
     - one-cycle request
   * - ``cfg_write``
     - in
     - write, with ``cfg_req``
   * - ``cfg_addr[7:0]``
     - in
     - 0x00 to 0x7F configuration word, 0x80 + 2*bank + half a match SRAM half word at ``sym_byte``. The spine sends no other address, and no configuration word that the register map leaves unmapped (0x6E, 0x6F, 0x74 to 0x77, words naming only states at or above ``STATES``). An access to such a word, or to 0x84 to 0xFF, changes nothing, reads 0 and is acknowledged.
   * - ``cfg_wdata[31:0]``
     - in
     - write data, with ``cfg_req``
   * - ``cfg_rdata[31:0]``
     - out
     - read data with ``cfg_ack`` on a read, else 0
   * - ``cfg_ack``
     - out
     - one-cycle answer, within 8 cycles of ``cfg_req``
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     -
     - scan, outputs tied low in the RTL. ``scan_en`` is buffered straight to every scan flop and clock gate, with no boundary flop.

Stall. The spine registers ``sym_stall`` at the boundary and uses the registered value to decide the next load of the tile's byte register. So after ``sym_stall`` first reads high at the tile's port, at most two more valid bytes arrive: one in that cycle and one in the next. The same delay holds when it falls.

Reports. The tile holds four credits after reset. It sends a record only while it holds a credit, and spends one for each cycle with ``rpt_valid`` high. The spine writes each record straight into a four-entry receive buffer at the boundary, and returns one ``rpt_credit`` pulse as each record leaves that buffer. The round trip is four cycles, two in the spine (a record present at the port in cycle a can leave the buffer in cycle a+1, and its credit is at the port in cycle a+2) and two in the tile (the credit flop feeds the send decision directly). So four credits sustain one record a cycle.

Configuration. The spine sends ``cfg_req`` for a write or a match SRAM access only while the tile is disabled with no enable pending, and at least 16 cycles after its last valid byte, so no byte is valid then. A read of a configuration word can be sent at any time, while bytes flow too. The spine holds ``sym_byte`` at the match SRAM word address from the cycle before ``cfg_req`` until ``cfg_ack``. One request is outstanding at a time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - match SRAM: stream read and configuration access
     - cannot meet. Configuration accesses reach only a tile that is disabled with no enable pending, and such a tile gets no valid byte.
   * - match SRAM: configuration write and read
     - one request at a time, in APB order
   * - report queue: write and read in one cycle
     - while a backlog stands, writes and reads alternate, so a read waits at most one cycle. A record goes straight to the output buffer when the queue is empty and the buffer has room, so the tile delivers one record a cycle without a backlog and one every two cycles with one.
   * - APB write to a tile's configuration and the tile's enable
     - refused while ``ENABLE`` is set or applied. APB transfers are serial, so no configuration access is in progress when an enable applies.
   * - ``TILE_CTRL`` stream change and the tile's enable
     - refused unless both are clear
   * - enable set while the tile's stall is high
     - at a byte that starts a flow, the stream is held until the stall falls, then the enable applies with that byte
   * - enable cleared in mid-flow
     - applies at once. The rest of the flow is not sent to the tile, and its records already in the report path drain.
   * - stall and a configuration access
     - independent. A stalled tile that is disabled can be configured.
   * - APB access while the core domain is in reset
     - completes with ``apb_pslverr`` and no wait state when the APB side already sees the core reset in the setup phase, else one ``apb_clk`` cycle after it sees it. A transfer waiting when the core reset asserts ends the same way.
   * - APB access that overlaps the assertion of a core reset
     - completes either with ``apb_pslverr`` and no effect, or normally. A write may or may not have taken effect when the error is given.
   * - core reset alone
     - clears the stream, tile control, report path and byte counters. Configuration words and match SRAM keep their contents. Stream ports show ``tready`` low and ``m_axis_tvalid`` low from the assertion until the seventh ``core_clk`` rising edge after the release, where the core reset ends.
   * - APB reset alone
     - the core domain keeps running. A configuration access in progress on the core side finishes and is not reported. ``apb_pready`` is low from the assertion until the seventh ``apb_clk`` rising edge after the release, where the APB reset ends.
   * - first cycle after a core reset ends
     - ``tready`` may rise in that cycle, and a beat is taken whenever it is high. An APB access that starts within three ``apb_clk`` cycles of the release may still be refused as in reset. A later one completes normally. If ``core_clk`` is stopped at the release, every access is refused until it runs, and the three cycles count from its first rising edge.
   * - first cycle after an APB reset ends
     - an APB access issued then completes normally.
   * - byte counter wrap
     - the 48-bit offset wraps to 0 after 2^48 bytes
