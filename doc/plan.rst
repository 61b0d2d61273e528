Ashlar-NFA cluster
==================

The cluster matches two byte streams against the automata of up to eight tiles and reports the matches on one output stream. Each tile holds 128 states and follows one of the two streams. Every stream advances one byte a cycle at 800 MHz, which gives the cluster 12.8 Gb/s. The chip places sixteen clusters. The automaton model, with its state, counter and boolean elements, follows "Demystifying Automata Processing: GPUs, FPGAs or Micron's AP?", section 2.2. Rule sets are split offline so that no transition crosses a tile, replicating shared states as in section 4 of the same paper.

Ports, registers, configuration words and element behaviour are specified in Interface. The design is built in ASAP7 as one hardened partition, ``nfa_tile``, placed eight times, and a top level, ``nfa_cluster``, whose own logic lies in a spine between two rows of four tiles.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - levels
     - ``nfa_tile`` (hardened), ``nfa_cluster``
   * - tile instances
     - ``u_tile0`` to ``u_tile7``
   * - clocks
     - ``core_clk`` (1.25 ns), ``apb_clk`` (10 ns), asynchronous to each other
   * - resets
     - ``core_rst_n``, ``apb_rst_n``, active low, asserted asynchronously
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns and ``scan_en`` high
   * - sizing parameter
     - ``STATES`` in ``nfa_tile``, default 128

Each module is in a file named after it under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module
     - function
   * - ``nfa_tile``
     - tile top, boundary flip-flops of the tile ports
   * - ``nfa_state_array``
     - active vector, row and global OR, match AND
   * - ``nfa_global_select``
     - the eight 140:1 global line selects
   * - ``nfa_counter``, ``nfa_boolean``
     - counter and boolean elements
   * - ``nfa_tile_config``
     - configuration words and their clock gates
   * - ``nfa_match_ram``, ``nfa_report_ram``
     - wrappers of the two SRAM types
   * - ``nfa_hit_fifo``
     - hit vectors waiting for the encoder
   * - ``nfa_report_encoder``
     - one record a cycle from a hit vector, lowest state first
   * - ``nfa_report_queue``
     - report SRAM used as a FIFO, bypass and output buffer
   * - ``nfa_cluster``
     - cluster top, tile instances
   * - ``nfa_stream_serializer``
     - 64-bit beats to one byte a cycle, one a stream
   * - ``nfa_stream_control``
     - stream advance, byte counters, first-byte flags
   * - ``nfa_tile_feed``
     - spine byte register of one tile
   * - ``nfa_tile_control``
     - ``TILE_CTRL``, applied enable, pending enable
   * - ``nfa_rx_buffer``
     - four-record receive buffer of one tile, credit return
   * - ``nfa_report_merger``
     - round-robin merge, offset widening, held-off rule
   * - ``nfa_apb_slave``, ``nfa_config_engine``
     - APB side and core side of the configuration crossing
   * - ``nfa_sync``, ``nfa_reset_sync``, ``nfa_clock_gate``
     - two-flop synchronizer, reset synchronizer, clock gate wrapper
   * - ``nfa_pkg``
     - shared constants

Tile
----

State array and symbol loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile holds ``STATES`` states in rows of 16, eight rows at 128 states. The byte that the spine holds for the tile drives the address pins of both match SRAMs through buffers only. One cycle later each SRAM returns the 64 match bits of its half of the states for that byte, and the state array forms ``active_next`` as given in Interface, Element behaviour.

``row_or[s]`` is a 16-input AND-OR of the state's own row under its ``ROW_MASK``. ``global_or[s]`` is an 8-input AND-OR of the global lines under its ``GLOBAL_MASK``. Each global line selects one of 140 sources (128 states, four counters, eight booleans) by an 8-bit code. The low and high nibbles of the code are decoded to one-hot selects straight from the configuration flip-flops, outside the loop. The loop then sees a 16-input AND-OR within each group of 16 sources and a 9-input AND-OR across the groups, instead of the eight levels of a tree of 2:1 multiplexers (finding R14).

The symbol loop runs from the active flip-flops through the global select, the row and global OR and the match AND back to the active flip-flops in one cycle. The match bits enter the same cone from the SRAM outputs. In the placed tile of run ``nfa_tile_place_3`` (ideal clocks, slow corner with OCV and setup uncertainty) the worst path between registers has 177 ps of slack and the loop from the SRAM data 598 ps. The worst path starts at a global select word, whose output drives 20 loads, and runs through the decode, a global line and the last row's next-active bits into a boolean element. It starts at configuration, which is static in operation, but it is timed as it stands. The SRAM figure rests on its typical-only view and is an estimate.

The active vector, the counters and the element outputs are clock gated by the valid bit of the byte and hold while the stream is stalled and while the tile is idle. Their gate enables include the synchronous reset, because a reset must reach them with no byte present.

Elements
~~~~~~~~

Counters and booleans act on the same byte as the states that feed them, as the reference model does. Their inputs are therefore taken from ``active_next`` of dedicated states, with no select between a state's match and the element, and their outputs are registered beside the active vector.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - element
     - inputs
     - output
   * - counter k, 0 to 3
     - counts on state ``STATES-8+2k``, clears on state ``STATES-7+2k``
     - registered fire flag, pulse or latch
   * - boolean j, 0 to 7
     - ``active_next`` of the last row under a 16-bit mask
     - registered AND or OR, optionally inverted

A counter compares its count before the byte with the target less one. Because the count and the first-byte flag are registered, the comparison is ready early in the cycle and only the final AND with the count input, the inverted clear input and the enable waits for ``active_next``. The next count is a 12-bit increment selected by the same late inputs. A boolean is a 16-input AND-OR. Element outputs reach states only through the global lines, and no combinational loop can form. The offline rule compiler places states that feed an element in these positions and replicates them where a state feeds more than one.

The case that fixed this arrangement (finding R1) is a counter with target 2 fed by a state that matches ``c``, a reporting state after it that also matches ``c``, and the input ``ccc``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 48

   * - byte
     - count before
     - counter
     - reporting state
   * - 0
     - 0
     - counts to 1
     - not enabled
   * - 1
     - 1
     - fires and counts to 2, output registered
     - not enabled
   * - 2
     - 2
     - holds, output high on the global line
     - enabled and matched, reports at offset 2

Had the counter taken its input from a global line, the count would reach 2 only on byte 2, its output would enable the reporting state on byte 3, and with ``ccc`` nothing would be reported.

Configuration storage
~~~~~~~~~~~~~~~~~~~~~

Configuration is held in flip-flops in 32-bit words. Each word sits behind its own clock gate, which opens for one cycle on a write to that word. The words have no reset and survive a core reset. A tile is written only while it is disabled (Interface, Register map).

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - field
     - words
     - bits
     - note
   * - ``ROW_MASK``
     - 64
     - 2,048
     - 16 a state
   * - ``GLOBAL_MASK``
     - 32
     - 1,024
     - 8 a state
   * - ``START``
     - 8
     - 256
     - 2 a state
   * - ``REPORT``
     - 4
     - 128
     - 1 a state
   * - ``SELECT``
     - 2
     - 64
     - 8 a global line
   * - ``COUNTER``
     - 4
     - 56
     - target, enable, latch
   * - ``BOOLEAN``
     - 8
     - 144
     - mask, OR, invert
   * - staged match half word
     - 1
     - 32
     - first half of a match SRAM word
   * - total
     - 123
     - 3,752
     -

Match SRAM access
~~~~~~~~~~~~~~~~~

Bank 0 (``fakeram_256x64``) holds states 0 to 63 and bank 1 states 64 to 127. Both have their chip enable tied high and read the column at ``sym_byte`` in each cycle, which the power figures assume.

A configuration access reaches the SRAMs only while the tile is disabled with no enable pending and has no valid byte. The spine then loads the tile's byte register with the word address, which reaches the SRAMs on the same pins, and holds it until the access is answered. A write of half 0 is staged in the tile. A write of half 1 writes the whole 64-bit word from it and the staged half, because the SRAM has no write mask. A read returns the addressed half on ``cfg_rdata``. The tile answers a request with ``cfg_ack`` three cycles after ``cfg_req``.

Reports and the credit path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A state with its report bit set reports when it becomes active. One cycle after a valid byte the tile forms the hit vector ``active & REPORT`` from the active register and pushes it, with the byte's 20-bit offset and stream bit, into the hit FIFO when it is not zero. The offset and stream bit travel with the byte from the tile port, and a record keeps the stream that it was found on even when the tile is later switched (finding R7).

The encoder loads one hit vector at a time from the FIFO into a register of its own and produces one record a cycle, lowest state first, into a record register. It loads the next vector in the cycle that it emits the last record of the current one. A record is ``{state[6:0], stream, offset[19:0]}``. Records are written to the report queue, a ``fakeram7_64x28`` used as a FIFO, or pass straight to the output flip-flops when the queue is empty, no read is in flight and a credit is held. The queue has one port. A write takes it first, but a read waits at most one cycle, and writes and reads alternate while a backlog stands. A record that meets the read of the last queued record waits a cycle and then bypasses instead of starting a new backlog. A tile therefore delivers one record a cycle while the queue is empty and one every two cycles while it has a backlog (finding R5).

The tile holds four credits after reset and spends one on each record that it chooses to send, by the bypass or by a queue read. The spine writes each record into a four-record receive buffer at the boundary and returns one ``rpt_credit`` pulse as each record leaves it. No record is lost or duplicated whatever ``m_axis_tready`` does (finding R4).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - s
     - tile chooses a record by the bypass and spends a credit
   * - s+1
     - ``rpt_valid`` at the port, record written into the receive buffer
   * - s+2
     - record ready, merger pops it
   * - s+3
     - ``rpt_credit`` at the port
   * - s+4
     - tile's credit input register set, credit spent again

A credit comes back four cycles after it is spent, so four credits keep one record a cycle flowing while the merger pops at once, and the four entries of the receive buffer hold the records of all four credits.

Stall
~~~~~

A tile raises ``sym_stall`` when its hit FIFO has no more free entries than the hit vectors that can still be pushed after the stall register is set. A byte pushes at most one entry, two cycles after it stands at the port. The stall register is set at the end of cycle t from the FIFO's fill level in cycle t, which does not yet count the push at that edge.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - further pushes after cycle t
     - entries
     - byte at the port in
   * - byte in the active register, pushed at the end of t
     - 1
     - t-2
   * - byte in the input register
     - 1
     - t-1
   * - byte at the port
     - 1
     - t
   * - bytes sent after ``sym_stall`` reads high (Interface, Tile ports)
     - 2
     - t+1, t+2
   * - total
     - 5
     -

With eight entries, the stall is raised when the FIFO holds three or more. Those three entries absorb short bursts at the full byte rate before the stream is held. The encoder empties an entry a cycle while each vector has one hit and its records leave at one a cycle, and such a stream runs without a stall.

The report queue needs no stall of its own. The encoder takes no new vector while its record register is full and the queue cannot take the record. A full queue therefore fills the hit FIFO and stalls the stream through it.

Top
---

Serializers
~~~~~~~~~~~

Each stream has a serializer with a two-beat buffer of ``tdata``, ``tkeep`` and ``tlast``. The buffer lets the next beat be taken while the last bytes of the current one leave, and one byte leaves a cycle with no bubble between beats. A beat with ``tkeep`` zero is not stored, and its ``tlast`` marks the end of the flow on the beat before it. ``tready`` comes from a flip-flop and is gated low by the reset synchronizer while the core domain is in reset.

Broadcast and stream advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile has a feed in the spine, placed next to its pins. The feed's byte register (``{byte, offset[19:0]}``, no reset) and its ``valid``, ``first`` and ``stream`` flip-flops load from the stream that the tile follows whenever that stream advances and the tile takes the byte. A tile takes a byte while its enable is applied, and the first byte of a flow while its enable is pending. The feed also registers ``sym_stall`` at the boundary.

Each stream keeps a 48-bit byte counter, which holds the offset of the byte in its serializer and wraps. The counter steps in segments of 8 or 4 bits, each with a registered flag that every bit below it is set, so the late advance decision passes a single gate into each segment's enable. A stream advances unless one of the three rules of Interface, Streams holds. The rules use only registered signals (the feeds' stall registers and the merger's held-off flag), and the decision is a short OR at the start of the cycle. A stream that no tile follows is held only by the third rule.

Tile control
~~~~~~~~~~~~

Each tile has ``enable`` and ``stream`` in ``TILE_CTRL``, and an applied enable readable in ``TILE_STATUS``. A tile is pending while its enable is set and not yet applied. Clearing ``enable`` drops the applied enable at the same edge. The feed then takes no further bytes, the partial flow is abandoned, and records already in the report path drain normally. A pending enable applies at the edge at which a first byte of the tile's stream advances, and that byte is the first the tile takes (finding R2). While a pending tile asserts its stall, its stream is held at that first byte (later case 2 in Design review).

Merger and widening
~~~~~~~~~~~~~~~~~~~

The merger grants one receive buffer a cycle, round-robin from the buffer after the last one granted. The granted record is read in the next cycle and widened in the cycle after, where its beat is formed. The record's 20-bit offset is widened to 48 bits against the byte counter of the record's stream in that cycle. The counter is always ahead of the record's byte. Where the record's low bits lie at or above the counter's, the record belongs to the counter's previous high part, which the stream keeps beside the counter, and no subtraction is needed. The widening is exact for an age of 1 to 2^20 bytes, and the interface promises it below 2^19 (Interface, Report beat). Formed beats wait in a three-entry queue behind the output register that drives ``m_axis``. At most four beats are granted and not yet taken, which covers the three cycles from grant to ``m_axis`` so that one tile alone can still send a record every cycle.

A five-bit counter counts consecutive cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low. It is cleared by a taken beat or by ``m_axis_tvalid`` low, and when it reaches 16 its held-off flag stops both streams until a beat is taken (finding R6).

Report age
~~~~~~~~~~

The bound below counts the records that can be ahead of a record R in its own tile when R's byte is taken, and the stream bytes that each can cost before R's beat is formed. It does not rely on the tile's stall, because a tile disabled after R was found no longer stalls its stream.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - records ahead of R
     - records
   * - vector in the encoder and seven hit FIFO entries ahead of R's, 8 x 128
     - 1,024
   * - records of R's own vector below R
     - 127
   * - encoder record register
     - 1
   * - report queue
     - 64
   * - sent and not yet popped by the merger (credits)
     - 4
   * - total
     - 1,220

Cycles before R's beat is formed fall into two kinds. In the first, R's tile has a record in its receive buffer. The merger then grants in each cycle in which fewer than four beats are in flight. When four are in flight it waits for a taken beat with ``m_axis_tvalid`` high, and the held-off rule lets the stream advance at most 16 bytes before that beat is taken. A grant therefore costs at most 17 bytes. Between two grants of R's tile each of the other seven buffers is granted at most once, so each of the 1,220 records and R costs at most eight grants.

In the second kind, R's tile has nothing in its receive buffer, the stream may run at a byte a cycle, and the tile is held back by nothing outside it. Each such cycle is spent on a step that a record ahead of R, or R, must pass.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step of one record while its receive buffer is empty
     - cycles at most
   * - queue write and queue read, on one port
     - 2
   * - write of a later record, which a read waits behind at most once
     - 1
   * - read data in flight, which holds back the bypass
     - 1
   * - output flip-flop and receive buffer write
     - 3
   * - credit return
     - 2
   * - encoder loading the next vector
     - 1
   * - total a record
     - 10

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - term
     - bytes
   * - receive buffer not empty, 1,221 x 8 grants x 17
     - 166,056
   * - receive buffer empty, 1,221 x 10
     - 12,210
   * - R's own byte, three cycles to its hit FIFO push, two from R's grant to its beat
     - 6
   * - bound on a record's age
     - 178,272
   * - limit, 2^19
     - 524,288

The bound is 34% of the limit. It counts each cycle of the second kind as a full byte and adds steps that overlap, so the real worst case is lower.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The APB3 slave runs on ``apb_clk``. It captures address, direction and write data in the first cycle in which it sees ``apb_psel`` with no answer pending, which is the setup phase except for a transfer that starts while its own reset is still being released. It then raises a request and holds the captured fields until the acknowledge is seen. The request and acknowledge cross through two-flop synchronizers in a four-phase handshake. The core side captures the fields when it sees the request, decodes the access and decides ``PSLVERR`` from the requested and applied enables. It then performs the access on a tile's ``cfg_*`` port through the tile's feed, or on ``TILE_CTRL`` or ``TILE_STATUS``, and raises the acknowledge with the read data and the error. Each tile drives ``cfg_rdata`` to 0 except with ``cfg_ack``, and the engine ORs the eight read buses. It takes a new request only after it has seen the request low.

For a match SRAM access the engine loads the tile's byte register with the word address one cycle before ``cfg_req`` and leaves it there until the answer, because the tile takes no bytes while it is disabled with no enable pending. Because APB accesses are serial, no configuration access is in progress when an enable is written, and an access to a tile with its enable set or applied is refused before it starts (later case 1 in Design review).

An APB reset alone leaves the core side running. The request falls three ``apb_clk`` edges after the reset asserts, later than any core-side access ends, so an access in progress finishes and its answer is dropped on the APB side. The APB side's acknowledge synchronizer resets to busy, and no new request is raised until the core side is seen idle.

Resets
~~~~~~

Each reset port goes through a reset synchronizer in its own domain, built from the kit's asynchronous set and reset flip-flop (``DFFASRHQNx1_ASAP7_75t_R``), so that assertion is immediate and release is synchronous (finding R15). Two of them release the reset at the second clock edge after the port rises. Plain flip-flops follow them and drive every synchronous reset of the domain, because the synchronizer's output changes between clock edges and would reach reset logic unsynchronized (later case 3 in Design review). The synchronous reset lasts at least four cycles after the release, however many clock edges fell inside the pulse. A third set and reset flip-flop asserts with the port and falls one edge after the synchronous reset, at the seventh edge after the release. It gates ``s0_axis_tready``, ``s1_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` low, so that no handshake output shows a register before the reset has cleared it. Its ``core_clk`` copy is also the core reset state that the APB side synchronizes. The other flip-flops use synchronous resets, since the kit's scan flip-flops have no asynchronous one. Registers that hold only data, such as the feeds' byte registers and the configuration words, have no reset.

A tile's ``rst_n`` is driven by a flip-flop in its feed and registered again at the tile's input, and a tile enters and leaves reset two cycles after the spine. The spine's reset therefore still holds in the first cycles of the tile's, and the feed and the receive buffer drop a configuration answer or a record that the tile sends before its own reset acts. The gate enables of the active vector, the counters and the element outputs include that reset.

The core domain's reset state is synchronized into ``apb_clk``. While it is set, every APB access completes with ``PSLVERR`` without waiting for the core side, and a request pending when it rises is ended the same way (finding R8). The wait states this takes are given in Interface, Where requests meet. ``core_rst_n`` must be held low for at least three ``apb_clk`` periods so that the APB side sees each core reset. What each reset alone does, and the outcome of accesses that overlap one, is given in Interface, Where requests meet.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 20 38

   * - macro
     - a tile
     - total
     - size (um)
     - use
   * - ``fakeram_256x64``
     - 2
     - 16
     - 16.72 x 42.00
     - match columns, states 0 to 63 and 64 to 127
   * - ``fakeram7_64x28``
     - 1
     - 8
     - 14.63 x 6.00
     - report queue

Each macro is behind a wrapper (``nfa_match_ram``, ``nfa_report_ram``) with a simulation model of the project's own, because the kit's model ORs write data into the stored word and the 64x28 ships none. The kit's timing views are typical-only. They give 218 ps from clock to read data and 50 ps of setup and of hold on each input, at all corners. Timing derates these instances by 10%, and the budgets below count 240 ps, 55 ps and 55 ps. Figures that rest on these views are estimates.

Clocks
------

``core_clk`` enters mid-north and runs down to the middle of the spine's top row, where a trunk drives the eight tile clock pins and the spine's local trees. ``apb_clk`` enters at the west end of the spine and drives only the APB slave and its synchronizers.

Clock tree of the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk is built by script, not by the tree builder. Its root stands at the middle of the spine's top row, one buffer stands in the middle of each half, and a tap stands at each tile column, so that every tap is two buffers and one tile pitch (98.8 um) of wire from the root. Each tap drives the clock pins of its two tiles, north and south, directly. A ``BUFx12f`` drives a tile pitch of M6 within 10 ps, so the buffer pitch follows the tile columns rather than the wire. The trunk runs in the spine's top row because the M6 over the north tiles is almost free (2% used in run ``nfa_cluster_route_3``), while the spine's own M6 carries 35 to 42% of its tracks. The trunk's nets take a non-default rule of double spacing on M5 to M7, so that their routed delay follows the estimate. Double width is no legal width on these layers, whose width tables step from the minimum to five times it.

In run ``nfa_cluster_route_3`` the tree builder's own tree from the port and a tile tree from the spine's middle both routed 67 to 79 ps later than their estimate, because their nets left the crowded middle of the spine for detours of up to 60 um over the tiles (the root net of the tile tree was 292 um long for 99 um between its pins). The lift after global routing that followed, 798 delay buffers on 226 leaf nets, set the flat insertion of 610 ps.

The spine is cut into two segments beside each tap, half a tile pitch wide. Each segment's registers hang on one head buffer and its clock gates on another, both driven from the tap, and the tree builder builds only the local trees under the heads, under each clock gate and under ``apb_clk``. A clock gate is placed at the middle of its registers. After the tree is built, delay buffers in front of each head bring the mean of its flip-flops to the middle of the tiles' flip-flops, and delay buffers in front of a clock gate bring its registers to the latest gate of its head. After global routing the same step trims the delays on the routed estimate. The run records give the number of delay buffers and the area of the clock network at each level.

Clock budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - segment
     - budget
     - limit
   * - cluster clock port to each tile clock pin
     - 200 ps
     -
   * - tile clock pins, spread
     - 10 ps
     -
   * - tile clock pin to its flip-flops, SLVT clock buffers
     - 240 to 300 ps
     -
   * - SRAM clock pins from the mean of the tile's flip-flops
     - within 20 ps
     -
   * - skew within a tile, SRAM clock pins counted
     - 60 ps
     - 80 ps
   * - spine flip-flops, mean of each head from the middle of the tiles' flip-flops
     - within 10 ps
     -
   * - spine flip-flops from that middle
     - within 30 ps
     -
   * - spine flip-flop that feeds a tile, ahead of that tile's mean
     - at most 40 ps
     -
   * - insertion, port to any flip-flop or SRAM clock pin
     - 540 ps
     - 600 ps
   * - skew across the core domain
     - 85 ps
     - 100 ps

The budgets leave 60 ps of insertion and 15 ps of skew for the routed and extracted layout. With the tile pins at 200 ps and the tile's flip-flops 240 to 300 ps behind them, the tiles' flip-flops lie between 440 and 510 ps from the port, and the spine's within 30 ps of their middle near 470 ps, so the core domain spans at most 70 ps plus the tile pins' spread.

The first synthesis of the tile has 5,498 flip-flops behind 133 clock gates. With the cells spread over the whole core (``PLACE_DENSITY`` 0.565), a tree of LVT buffers put the flip-flops 274 to 331 ps behind the pin, and SLVT buffers 243 to 292 ps (slow corner, placement parasitics), so the tile's tree uses SLVT buffers. The SRAM clock pins hang on the tile's register tree rather than on a branch of their own. SRAM input hold is met with buffers on the SRAM inputs, never with skew.

Boundary hold budget
~~~~~~~~~~~~~~~~~~~~

Every tile input is launched by a spine flip-flop, and ``sym_byte`` runs from the spine's byte register to the match SRAM address pins with no tile flip-flop between. The cluster's tree clocks a spine flip-flop that feeds a tile at most 40 ps before that tile's mean flip-flop arrival, and that flip-flop's clock-to-output at the fast corner is at least 20 ps, so a tile input may change 20 ps before the tile's mean clock edge. The tile's constraints give every registered input and ``sym_byte`` a minimum input delay of -20 ps from that mean, so that the tile alone carries the margin, and the cluster never has to see hold inside a tile through its timing model.

Port delays at both levels are counted from the mean clock arrival at the registers that the ports serve, not from the clock pin (later case 4 in Design review).

Tile views
~~~~~~~~~~

The tile's timing views stand for the tile in the cluster's flow, in sign-off's timing of the cluster, and in the hand-off set, so they must time the tile's boundary as flat timing of the cluster does. Two things are written into them.

On-chip variation. ``write_timing_model`` sets every ``set_timing_derate`` aside, so a view written from the tile's constraints alone times the tile without variation, while flat timing derates every cell and wire inside it. The level above derates a view's delay arcs as it derates any cell's, but never its setup and hold checks, which stand for the paths inside the block. Each corner is therefore written twice: once from the kit's Liberty and the SPEF as they are, which gives the delay arcs, and once from derated copies of both, read early for minimum and late for maximum analysis, which gives the checks (cells 0.95 and 1.05, the SRAMs 0.90 and 1.10 on their delays and 1.10 on their setup and hold, the wires' resistances 0.95 and 1.05: the derates of the tile's and the cluster's constraints). ``scripts/merge_view_checks.py`` takes the checks of the second into the first. The cluster's views are written the same way, with the tile views' delay arcs derated in the second pass.

Edges. The trunk drives each tile's ``clk`` and the spine's pin buffers drive its data and scan inputs. The views take those edges as transitions on the tile's ports, set with no driver so that no driver delay enters the arcs: a floor for minimum analysis and a ceiling for maximum analysis, for each port and corner. They form a transition budget (``constraints/nfa_tile.view_transitions.tcl``), not a measurement of one cluster, because a cluster rebuilt on views from a measured table lay outside it again at other inputs. ``make check-view-transitions`` holds an extracted cluster to the whole budget, and the flow holds the ceilings: each view carries the ceiling of each input as the Liberty ``max_transition`` of its pin, so the cluster's ``repair_design`` buffers a net whose far end is slower, and sign-off's electrical check reads the limit as it reads any Liberty limit. A view stands for eight tiles, with its hold checks taken at the floors and its setup checks at the ceilings, so the spread of the edges between tiles reads as pessimism against flat timing. Where that is bounded, the budget is tight: the ceilings at ``sym_byte`` and ``scan_in`` make the cluster repair the tiles' slow edges there, since ``make boundary-hold`` holds hold at ``sym_byte`` through the fast view to flat within 5 ps, and ``make check-views`` holds setup at the cluster's ``scan_in`` ports, which pass into the tiles, within 10 ps. The floor of ``sym_byte`` at FF and the range of ``clk``, which the trunk drives and no repair touches, lie 1 to 2 ps outside the edges measured on the clusters of releases 1.0 and 1.2. Every other floor is meant to lie low enough for a repaired net that ends in a strong buffer, which holds except at ``sym_byte`` at SS, whose 17.0 ps floor lies above the 11.5 ps edges of the nets repaired in release 1.3 (the ``view_transitions`` row of the pending list). Every other ceiling is 120 ps. Budget in ps, floor rise and fall, ceiling:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tile inputs
     - SS
     - TT
     - FF
   * - ``clk``
     - 29.0 / 24.0, 58.0 rise, 50.5 fall
     - 20.5 / 18.0, 47.0 rise, 43.5 fall
     - 15.9 / 14.4, 42.0 rise, 40.5 fall
   * - ``sym_byte``
     - 17.0 / 13.0, 45
     - 11.0 / 9.0, 32
     - 9.4 / 8.1, 22
   * - ``scan_in``
     - 8.5 / 8.0, 16
     - 6.0 / 5.5, 12
     - 4.8 / 4.5, 10
   * - every other input: ``cfg_*``, ``sym_valid``, ``sym_first``, ``sym_offset``, ``sym_stream``, ``rpt_credit``, ``scan_en``, ``rst_n``
     - 14.0 / 11.0, 120
     - 9.0 / 7.5, 120
     - 6.5 / 5.5, 120

On release 1.2's cluster, built on a measured table without limits, ``rst_n``, ``sym_stream``, ``scan_en`` and ``rpt_credit`` reached 188 to 332 ps at SS: ``rst_n`` and ``scan_en`` are each one net to all eight tiles (``scan_en`` is a port, and synthesis merged the eight tile reset registers into one), and ``sym_stream`` and ``rpt_credit`` had long wires to some tiles. With the limits, the cluster's placement repairs them. ``make view-transitions`` still writes the measured edges of a cluster, as a table of the same form in the build folder, to set beside the budget.

The views hold for a cluster that delivers transitions within the budget, 5 ps allowed at either end (``make check-view-transitions``), and whose timing derates their delay arcs by the constraints' 5% and leaves their checks as they are, as OpenSTA does with ``set_timing_derate -cell_delay``. Under those conditions hold at ``sym_byte`` through the fast view agrees with flat within 5 ps in every tile (``make boundary-hold``), and every setup, hold and clock-to-output figure of both levels' views within the 10 ps of Integration, Hand-off set (``make check-views``). Written with the kit's Liberty as it is and an ideal edge at ``clk``, as in release 1.0, the view read hold at ``sym_byte`` 19.4 to 22.9 ps better than flat; the edges account for 3 to 4 ps of that and the variation for the rest (run ``nfa_views_1``).

Tile ports
~~~~~~~~~~

Every tile port except ``sym_byte`` runs between a flip-flop next to the boundary on each side. The spine side's clock-to-output or setup, one buffer and about 25 um of wire take under 100 ps at the slow corner, and a spine flip-flop may be clocked up to 100 ps from the tile's mean, so 200 ps is kept outside. The minimum delay outside is -20 ps, from the boundary hold budget.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - ports
     - outside
     - inside
     - minimum outside
   * - ``rst_n``, ``sym_offset``, ``sym_valid``, ``sym_first``, ``sym_stream``, ``rpt_credit``, ``cfg_*`` inputs
     - 200 ps
     - 1,012 ps
     - -20 ps
   * - ``sym_stall``, ``rpt_data``, ``rpt_valid``, ``cfg_rdata``, ``cfg_ack``
     - 200 ps
     - 1,012 ps
     - 0 ps
   * - ``sym_byte``
     - 200 ps
     - 1,012 ps
     - -20 ps

Inside is the period less the outside delay and the 38 ps setup uncertainty. ``sym_byte`` also starts at a flip-flop next to the boundary, the spine's byte register, but runs straight to the address pins of both match SRAMs, so the inside of the tile carries the SRAM's 55 ps setup, the wire to both SRAMs and the buffers that the SRAM's hold needs. An earlier budget kept 950 ps outside for it, which left those buffers 262 ps at the slow corner: in run ``nfa_tile_signoff_1`` hold then missed by 5.2 ps with setup at +3.8 ps, and the budget now follows the spine's own need.

SRAM input hold
~~~~~~~~~~~~~~~

Hold at the SRAM inputs is met with buffers, not with skew. At the fast corner the data must reach the SRAM at least 55 + 8 = 63 ps after the SRAM's clock, plus any lead of the launching flip-flop's clock over the SRAM's, less that flip-flop's clock-to-output of about 30 ps. Within the clock budget (flip-flops within 30 ps of the tile's mean, SRAM clock pins within 20 ps) that is 33 ps with both at the mean, and at most 83 ps. ``sym_byte`` is timed in the tile against a minimum of -20 ps from the mean (the boundary hold budget), and needs 83 to 103 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - buffer
     - fast corner
     - slow corner
     - for 83 ps
   * - ``BUFx2_ASAP7_75t_R``
     - 12 ps
     - 26 ps
     - 7
   * - ``HB4xp67_ASAP7_75t_R``
     - 37 ps
     - 76 ps
     - 3

The flow keeps the kit's fractional-drive cells (``*xp*``) out of use, and with them its hold cells, so hold is met with ``BUFx2`` and similar buffers. That takes three an input where the launching flip-flop and the SRAM clock pin lie near the mean, and up to eight where the flip-flop is early and the SRAM clock late in their windows.

On ``sym_byte`` the two buffers that drive both SRAMs from the pin already take 107 ps at the slow corner in the placed tile (run ``nfa_tile_place_2``), about 46 ps at the fast corner. The table counts the ``BUFx2`` that must be added (11 ps each at the fast corner, 27 ps at the slow corner with derates) for each place of the SRAM clock pin in its window, and the setup slack left from the placed 97.3 ps of run ``nfa_tile_place_3``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - SRAM clock pin from the mean
     - hold needed at FF
     - buffers added
     - setup slack at SS
   * - 20 ps early
     - 43 ps
     - 0
     - 77 ps
   * - at the mean
     - 63 ps
     - 2
     - 42 ps
   * - 20 ps late
     - 83 ps
     - 4
     - 8 ps

The table was drawn with a minimum of 0 ps outside. The boundary hold budget asks 20 ps more in every row, about two more buffers on each bit, which the tile's own run records count. The margin is thin only with the SRAM clock at the late end of its window, and the tile's tree should therefore land its SRAM clock pins at or before the mean of its flip-flops. A tile has 182 SRAM inputs that switch (the chip enables of the match SRAMs are tied). At no more than eight buffers each, its hold buffers take at most 182 x 8 x 0.073 = 106 um2, under 3% of its cell area. These figures rest on the SRAM's typical-only view and are estimates.

Cluster ports
~~~~~~~~~~~~~

The locked delays are counted from the mean clock arrival at the cluster's port registers. Neighbours must clock their own port registers at that latency, which is about 500 ps after the clock port (Interface, Cluster ports). Minimum delays are 0 ps on the same reference, so input hold is met by the clock balance and the port's own buffer, and the port registers must lie close to their mean.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - delay outside
     - inside
     - path inside
   * - ``s0_axis_*``, ``s1_axis_*`` inputs
     - 500 ps
     - 712 ps
     - north edge to the serializer buffer
   * - ``s0_axis_tready``, ``s1_axis_tready``
     - 500 ps
     - 712 ps
     - serializer flip-flop to the north edge
   * - ``m_axis_tdata``, ``m_axis_tvalid``
     - 625 ps
     - 587 ps
     - output register to the south edge
   * - ``m_axis_tready``
     - 625 ps
     - 587 ps
     - south edge to the merger
   * - ``apb_*``
     - 4,500 ps
     - 5,462 ps
     - west edge to the APB slave, on ``apb_clk``

Inside is the period less the delay and the 38 ps setup uncertainty. Counted from the clock port instead, the port registers' 500 ps of insertion and the port driver's 25 ps would come off each output and leave ``m_axis`` 1,250 - 625 - 38 - 500 - 25 = 62 ps, and every input would need about 500 ps of hold padding.

Scan and test
-------------

Scan flip-flops (``SDFHx1`` of the same threshold) replace all flip-flops after synthesis, and each clock gate (``ICGx1_ASAP7_75t_R`` behind ``nfa_clock_gate``) takes ``scan_en`` on its SE pin. A chain holds flip-flops of one clock only and at most 2,600 of them. Shift runs both clocks at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - chains
     - level
     - contents
   * - 0 to 3 a tile
     - ``nfa_tile``
     - 5,498 flip-flops, about 1,375 a chain
   * - 0 to 31
     - ``nfa_cluster``
     - tile ``t`` chain ``c`` at ``4t+c``
   * - 32 to 34
     - ``nfa_cluster``
     - the top's ``core_clk`` flip-flops
   * - 35
     - ``nfa_cluster``
     - the top's ``apb_clk`` flip-flops

Scan ports are declared in the RTL of both levels with their outputs tied low there, and the chains are stitched after placement.

Floorplan
---------

::

   north: s0_axis, s1_axis, core_clk (centre, M7 over tiles 1 and 2)
   +--------+--------+--------+--------+
   | tile0  | tile1  | tile2  | tile3  |   R0, pins on the south edge
   +--------+--------+--------+--------+
   |APB| spine: feeds, stream control, configuration, merger |
   +--------+--------+--------+--------+
   | tile4  | tile5  | tile6  | tile7  |   MX, pins on the north edge
   +--------+--------+--------+--------+
   south: m_axis (centre, M7 over tiles 5 and 6)

Tile
~~~~

The tile is square. Its side follows from the cell area, the SRAM footprint and the 56% utilization, which counts cells and macros over the core. The cell area is that of the first synthesis of the tile at ``STATES`` = 128 (run ``nfa_tile_synth_1``, on the RTL of commit 3a3d5d9), with each flip-flop taken at the area of its scan twin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - first guess (um2)
     - first synthesis (um2)
   * - standard cells
     - 3,500
     - 3,352.6
   * - scan flip-flops in place of 5,498 plain ones, 5,498 x 0.0729
     -
     - 400.8
   * - two ``fakeram_256x64``, 2 x 16.72 x 42.00
     - 1,404.5
     - 1,404.5
   * - one ``fakeram7_64x28``, 14.63 x 6.00
     - 87.8
     - 87.8
   * - total
     - 4,992.3
     - 5,245.6
   * - core at 56%
     - 8,914.8
     - 9,367.2
   * - side of a square core
     - 94.4 um
     - 96.8 um

The tile is 96.768 um wide, whole steps of 0.432 um (eight sites and nine M5 tracks), and 96.660 um high, whole pairs of rows, so that stepped or mirrored tiles keep their tracks and rails in line. Rows stop one row short of the north and south edges, and the SRAMs still sit flush with the die. Cells added in placement and later (timing repair and hold buffers) raise the utilization above the synthesis figure, and the placed figure is the one held to 56%. The placed tile of run ``nfa_tile_place_3`` is at 55.8%, with 9.2% of its cells SLVT.

The match SRAMs stand in the two corners of the spine edge, bank 0 west and bank 1 east, turned so that their data pins face the state array and their address pins face the spine. States 0 to 63 lie in the west half, 64 to 127 in the east half, and the global selects between them. The report SRAM stands on the spine edge beside bank 1, near the report pins. Each SRAM keeps a halo of 3 um beside it and 2 um above it, free of cells, so that its pins stay reachable. Pins sit on the spine edge on M5, the vertical layer, with ``clk`` at the centre of that edge (finding R12). Tiles route on M2 to M5.

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine's height is set by the routing that crosses it, not by its cells. The busiest cut lies just west of the centre, between the serializers, stream control, configuration engine and merger at the centre and the feeds and receive buffers of tiles 0, 1, 4 and 5. The count below is taken from the RTL, with the configuration engine at the centre and the APB slave at the west end.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - bus
     - wires
     - crossing
   * - stream bytes, offsets, first and advance flags of both streams, shared by the west feeds
     - 60
     - 60
   * - configuration address, symbol, write flag and write data, shared
     - 49
     - 49
   * - core reset
     - 1
     - 1
   * - stream, applied and pending state, stall, load, start and acknowledge, a tile
     - 7
     - 28
   * - configuration read data, a tile
     - 32
     - 128
   * - receive buffer record, ready and pop, a tile
     - 30
     - 120
   * - APB crossing (request, address, data, acknowledge, answer, core reset state)
     - 84
     - 84
   * - total
     -
     - 470

The wires run east and west on the horizontal layers M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - height
     - M4 tracks, 48 nm pitch
     - M6 tracks, 64 nm pitch
     - 470 wires use
   * - 12 um
     - 250
     - 187
     - 108%
   * - 14.04 um, 52 rows
     - 292
     - 219
     - 92%
   * - 16.2 um, 60 rows
     - 337
     - 253
     - 80%

The first cut is 52 rows (14.04 um, finding R11). The spine's cells are sparse, about 2,800 flip-flops among a planned 10,000 cells in a strip of about 390 by 14 um, and M2 and M3 can carry much of the local wiring and some of the cut. Whether the cut fits at this height is decided by the cluster's global route, which must show no overflow. Each tile's read data is 0 except with its answer, and ORing it in the feeds as it passes west would take 96 wires off the cut.

The column pitch is the tile's width plus a 2 um channel, rounded up to whole M5 tracks so that every tile's pins fall on the top's tracks.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - um
   * - column pitch, 96.768 + 2 rounded up to 0.048
     - 98.784
   * - channel between tiles
     - 2.016
   * - die width, 3 x 98.784 + 96.768
     - 393.120
   * - spine, 52 rows of 0.27
     - 14.040
   * - die height, 96.660 + 14.040 + 96.660
     - 207.360

Channels hold no cells and carry only the top's M6 to M9 wiring, well inside the 10 um limit. The top routes signals on M2 to M7 in the spine and on M6 and M7 over the tiles. The north and south cluster ports are on M7, and the APB, reset, ``apb_clk`` and scan ports are at the west end of the spine on M6.

Power
-----

The 3% static IR drop is shared between the levels, because a tile's drop adds to the drop of the top's grid in front of it. A tile may drop 1.0% from its supply pins to its cells, and the top grid 2.0% from the bumps to the tile pins. The tile's supply pins are the areas where the top's vias land, not its whole M5 straps, so the tile's own analysis counts the drop along its straps (finding R13).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - consumer
     - a tile (mW)
     - cluster (mW)
   * - match SRAMs, 2 x 2.5
     - 5.0
     - 40.0
   * - report SRAM
     - 0.4
     - 3.2
   * - tile logic, estimated
     - 3.0
     - 24.0
   * - top logic, estimated
     -
     - 2.0
   * - total
     - 8.4
     - 69.2

The SRAM figures are those set for IR analysis. The logic figures are estimates until the workload's power run replaces them. At 0.7 V the cluster draws about 100 mA.

The top's grid is a mesh of 1.6 um straps on M8 and M9 at a pitch of 10.8 um for each rail over the whole cluster, with M5 straps lifting the spine's rails to it and stacked vias landing on the tiles' M5 supply pins. The top is fed at bump positions, not along all of its straps, and every point of the M9 grid must lie within about 50 um of a bump of each rail. Bumps stand in four rows at an eighth, three eighths, five eighths and seven eighths of the die height. Along each row VDD and VSS alternate, seven of each, at least 27 um apart and at least 10 um inside the die edge, each centred on an M9 strap of its rail (VDD straps centred at 2.8 + 10.8k um, VSS at 8.2 + 10.8k um). The farthest point of the die is 51.6 um from a VDD bump and 48.2 um from a VSS bump.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - rail
     - x (um), in every row at y = 25.92, 77.76, 129.60 and 181.44 um
   * - VDD
     - 13.6, 67.6, 121.6, 175.6, 229.6, 283.6, 348.4
   * - VSS
     - 40.6, 94.6, 148.6, 202.6, 256.6, 310.6, 375.4

Sizing
------

``STATES`` is set once, at the first synthesis, to 96, 112 or 128, whichever comes nearest to 26,000 tile cells as placed. Two 64-bit match SRAMs give 128 match columns, and 160 states would need a third match SRAM a tile, which the count of 24 SRAMs excludes. The choice moves capacity, not throughput.

The first synthesis at 128 states (run ``nfa_tile_synth_1``) gives 23,876 standard cells, 5,498 of them flip-flops, and the latest placement (run ``nfa_tile_place_3``) 22,784 before the clock tree and hold repair add to it. 128 therefore comes nearest to 26,000, and ``STATES`` stays at 128. At 112 the configuration, the state logic and the hit FIFO would shrink by about an eighth, leaving the tile near 20,000 cells.

The tile is therefore about 10% under the estimate at the largest ``STATES`` the SRAMs allow, and no logic is added to close the gap. The planned size is corrected to about 23,300 tile cells as placed before the clock tree (run ``nfa_tile_place_4``), about 10,100 top cells (run ``nfa_cluster_place_2``), and about 197,000 cells for the cluster. Clock tree and hold buffers will add to these, and the figures are renewed from the routed runs.

RTL freeze
----------

The RTL is frozen at commit a37cf65. The routed runs of both levels (``nfa_tile_route_3`` and ``nfa_cluster_route_3``) are built from the RTL of commits 172da4b and 89f1ffc, which differs from the frozen RTL only in simulation checks that synthesis does not read, so their netlists stand for the frozen RTL. A later RTL change needs a reason from a report, a review finding or a failing test, and that reason is recorded with the change in its commit and in ``runs/``.

Two changes have been made since the freeze. The first is at commit 9527412. ``m_axis_tdata`` is driven straight from the report merger's output register and is no longer gated by ``m_axis_tvalid``. The gate placed the report outputs behind the asynchronous stage of the core reset synchronizer, and output setup failed by 17.3 ps in run ``nfa_cluster_signoff_1``. The interface now leaves ``m_axis_tdata`` undefined while ``m_axis_tvalid`` is low (Interface, Report beat). The change is recorded in run ``nfa_cluster_rtl_1``. The cluster's layouts up to ``nfa_cluster_signoff_2`` were built before it and must be rebuilt, while the tile is not affected.

The second, at commit cf790a2, changes the reset synchronizers (Resets above) and is recorded in run ``nfa_cluster_rtl_2``. The cluster's layouts up to ``nfa_cluster_signoff_5`` were built before it, while the tile is not affected.

The outlines below are held from the freeze on. A change to either needs the same kind of reason.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outline
     - width (um)
     - height (um)
   * - die (``nfa_cluster``)
     - 393.120
     - 207.360
   * - tile (``nfa_tile``)
     - 96.768
     - 96.660
   * - tile core
     - 96.768
     - 96.120, from y = 0.270
   * - spine
     - 393.120
     - 14.040, from y = 96.660
