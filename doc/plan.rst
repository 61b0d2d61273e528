Ashlar-NFA cluster
==================

The cluster matches two byte streams against the automata of up to eight tiles and reports every match on one output stream. Each tile holds 128 states and follows one of the two streams. Every stream advances one byte a cycle at 800 MHz, so the cluster takes 12.8 Gb/s, and the chip places sixteen clusters. The automaton model, with its state, counter and boolean elements, follows "Demystifying Automata Processing: GPUs, FPGAs or Micron's AP?", section 2.2. Rule sets are split offline so that no transition crosses a tile, replicating shared states as in section 4 of the same paper.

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

Every module is in a file of its own name under ``rtl/``.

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

A tile holds ``STATES`` states in rows of 16, so 128 states make eight rows. The byte that the spine holds for the tile drives the address pins of both match SRAMs through buffers only. One cycle later each SRAM returns the 64 match bits of its half of the states for that byte, and the state array forms ``active_next`` as given in Interface, Element behaviour.

``row_or[s]`` is a 16-input AND-OR of the state's own row under its ``ROW_MASK``. ``global_or[s]`` is an 8-input AND-OR of the global lines under its ``GLOBAL_MASK``. Each global line selects one of 140 sources (128 states, four counters, eight booleans) by an 8-bit code. The code is decoded to one-hot selects straight from the configuration flip-flops, outside the loop, so the loop sees only a wide AND-OR of about three gate levels instead of the eight levels of a tree of 2:1 multiplexers (finding R14).

The symbol loop runs from the active flip-flops through the global select, the row and global OR and the match AND back to the active flip-flops in one cycle. It is the critical path of the tile and is estimated at about 950 ps of the 1,250 ps period at the slow corner, with OCV and setup uncertainty. The match bits enter the same cone from the SRAM outputs, so this figure rests on the SRAM's typical-only view and is an estimate.

The active vector, the counters and the element outputs are clock gated by the valid bit of the byte, so they hold while the stream is stalled and while the tile is idle. Their gate enables include the synchronous reset, so a reset reaches them with no byte present.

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

A counter keeps a registered flag that its count is one below the target, so the fire decision is one AND of that flag with the count input, the inverted clear input and the enable. The count itself is a 12-bit increment behind the same inputs. A boolean is a 16-input AND-OR. Element outputs reach states only through the global lines, so no combinational loop can form. The offline rule compiler places states that feed an element in these positions and replicates them where a state feeds more than one.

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
     - fires, output registered
     - not enabled
   * - 2
     - 0 (pulse)
     - output high on the global line
     - enabled and matched, reports at offset 2

Had the counter taken its input from a global line, the count would reach 2 only on byte 2, its output would enable the reporting state on byte 3, and with ``ccc`` nothing would be reported.

Configuration storage
~~~~~~~~~~~~~~~~~~~~~

Configuration is held in flip-flops in 32-bit words. Each word sits behind its own clock gate, which opens for one cycle on a write to that word. The words have no reset, so they survive a core reset. A tile is written only while it is disabled (Interface, Register map).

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

Bank 0 (``fakeram_256x64``) holds states 0 to 63 and stands against the west edge. Bank 1 holds states 64 to 127 and stands against the east edge. Both are read on every valid byte with the byte as the address.

A configuration access reaches the SRAMs only while the tile is disabled with no enable pending and has no valid byte. The spine then loads the tile's byte register with the word address, so the same pins carry the address, and holds it until the access is answered. A write of half 0 is staged in the tile. A write of half 1 writes the whole 64-bit word from it and the staged half, because the SRAM has no write mask. A read returns the addressed half on ``cfg_rdata`` with ``cfg_ack``.

Reports and the credit path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A state with its report bit set reports when it becomes active. On each valid byte the tile forms the hit vector ``active_next & REPORT`` and pushes it, with the byte's 20-bit offset and stream bit, into the hit FIFO when it is not zero. The offset and stream bit travel with the byte from the tile port, so a record keeps the stream that it was found on even when the tile is later switched (finding R7).

The encoder takes one hit vector at a time and produces one record a cycle, lowest state first. A record is ``{state[6:0], stream, offset[19:0]}``. Records go to the report queue, a ``fakeram7_64x28`` used as a FIFO, or straight to the output buffer when the queue is empty and the buffer has room. The queue has one port and writes go first, so a tile delivers one record a cycle while the queue is empty and one every two cycles while it has a backlog (finding R5).

The output buffer drives ``rpt_valid`` and ``rpt_data`` only while the tile holds a credit. The tile holds four credits after reset and spends one on every record sent. The spine writes every record into a four-record receive buffer at the boundary and returns one ``rpt_credit`` pulse as each record leaves it, so no record is lost or duplicated whatever ``m_axis_tready`` does (finding R4). Four credits cover the round trip.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - n
     - tile output flip-flops drive the record, credit spent
   * - n+1
     - record in the receive buffer, merger can take it
   * - n+2
     - spine credit flip-flop drives ``rpt_credit``
   * - n+3
     - tile credit count restored, credit usable

A credit spent in cycle n can be spent again in cycle n+3, so three credits keep one record a cycle flowing and the fourth covers a merger that takes the record one cycle late.

Stall
~~~~~

A tile raises ``sym_stall`` when its hit FIFO has no more free entries than the hit vectors that can still be pushed after the stall is raised. Every byte pushes at most one entry. The count runs from the cycle in which the tile decides to stall.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - source of further pushes
     - entries
     - where
   * - bytes already past the port, between port and push
     - 2
     - tile pipeline
   * - byte at the port in the cycle the stall flip-flop is set
     - 1
     - tile port
   * - bytes that arrive after ``sym_stall`` reads high
     - 2
     - Interface, Tile ports
   * - total, and the stall threshold
     - 5
     -

The stall is raised when five or fewer entries are free. The hit FIFO has eight entries, so three entries absorb short bursts of hits at the full byte rate before the stream is held. The encoder frees an entry in one cycle for a vector with one hit, so a stream with a single hit on every byte never stalls.

Only hit vectors that are not zero are pushed, and the report queue is guarded by the encoder, which takes no vector while the queue and the output buffer are full. The queue therefore needs no stall of its own, and a full queue stalls the stream through the hit FIFO.

Top
---

Serializers
~~~~~~~~~~~

Each stream has a serializer with a two-beat buffer of ``tdata``, ``tkeep`` and ``tlast``. The buffer lets the next beat be taken while the last bytes of the current one leave, so one byte leaves a cycle with no bubble between beats. ``tready`` comes from a flip-flop and is low while the core domain is in reset.

Broadcast and stream advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile has a spine register of ``{byte, offset[19:0], valid, first, stream}`` placed next to its pins. It is loaded from the stream that the tile follows. Each stream keeps a 48-bit byte counter, which is the offset of its next byte and wraps.

A stream advances unless one of the three rules of Interface, Streams holds. The stall bits that the rules use are the registered copies at the tile boundaries, so the decision is ready at the start of the cycle. A stream that no tile follows runs at full rate.

Tile control
~~~~~~~~~~~~

Each tile has ``enable`` and ``stream`` in ``TILE_CTRL``, and an applied enable readable in ``TILE_STATUS``. Clearing ``enable`` applies at once. The spine then sends the tile no further valid bytes, the partial flow is abandoned, and records already in the report path drain normally. Setting ``enable`` marks the tile pending, and the enable applies at the next byte of its stream that starts a flow (finding R2). While a pending tile asserts its stall, the stream is held at that first byte (later case 2 in Design review).

Merger and widening
~~~~~~~~~~~~~~~~~~~

The merger takes records round-robin from the eight receive buffers into one beat register that drives ``m_axis``. When it forms a beat it widens the record's 20-bit offset to 48 bits against the byte counter of the record's stream at that moment (Interface, Report beat). A counter of the merger counts consecutive cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low. When it reaches 16, both streams stop until a beat is taken (finding R6).

Report age
~~~~~~~~~~

The widening is exact while a record is younger than 2^19 bytes of its stream when its beat is formed. The bound below counts the records that can be ahead of a record R in its own tile, and the stream bytes that each can cost. It does not rely on the tile's stall, because a tile disabled after R was found no longer stalls its stream.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - records ahead of R
     - count
     - records
   * - hit FIFO entries ahead of R's own, up to 128 records each
     - 7
     - 896
   * - records of R's own hit vector before R
     - 1
     - 127
   * - report queue
     - 64
     - 64
   * - output buffer
     - 1
     - 1
   * - spine receive buffer
     - 4
     - 4
   * - total, with R itself
     -
     - 1,093

While R's tile has a record in its receive buffer, the round-robin merger takes one of that tile's records in every eight beats. Each beat costs at most 17 bytes of the stream, because after 16 consecutive held-off cycles both streams stop until the beat is taken, and the stop takes effect one cycle after the count reaches 16. So each record ahead of R costs at most 8 x 17 = 136 bytes, and the 1,093 records cost at most 148,648 bytes.

While R's tile has nothing in its receive buffer, no beat waits for it and the stream can run at a byte a cycle, but the tile then drains unhindered. Each record leaves the queue within two cycles, and writes of later records can hold the queue's read off for at most 63 cycles before the queue fills. These intervals add at most 2 x 1,093 + 63 + 5 = 2,254 bytes, where 5 covers the pipeline between the port and the hit FIFO and the encoder's first record.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - term
     - bytes
   * - merger slots, 1,093 x 8 x 17
     - 148,648
   * - tile drain with an empty receive buffer
     - 2,254
   * - bound on a record's age
     - 150,902
   * - limit, 2^19
     - 524,288

The bound is 29% of the limit.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The APB3 slave runs on ``apb_clk``. Each access crosses to the core domain by a four-phase request and acknowledge handshake through two-flop synchronizers, with the address, write data and direction held stable while the request is high. The core side performs the access on a tile's ``cfg_*`` port or on a cluster register, decides ``PSLVERR`` from the applied and requested enables, and returns the read data and the error with the acknowledge. It takes a new request only after it has seen the request low.

Resets
~~~~~~

Each reset port goes through a reset synchronizer in its own domain, built from the kit's asynchronous-reset flip-flop (``DFFASRHQNx1_ASAP7_75t_R``), so that assertion is immediate and release is synchronous (finding R15). Every other flip-flop uses a synchronous reset, because the kit's scan flip-flops have no asynchronous one. Two ordinary flip-flops follow each synchronizer and drive every synchronous reset of their domain, so that the assertion reaches those flip-flops synchronized (later case 3 in Design review). The spine registers that hold only bytes have no reset. The tile's ``rst_n`` comes from a spine flip-flop of this chain.

The core domain's reset state is synchronized into ``apb_clk``. While it is set, every APB access completes at once with ``PSLVERR``, and a request pending when it rises is ended the same way (finding R8). ``core_rst_n`` must be held low for at least three ``apb_clk`` periods so that the APB side sees every core reset. What each reset alone does, and the outcome of accesses that overlap one, is given in Interface, Where requests meet.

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

Each macro is behind a wrapper (``nfa_match_ram``, ``nfa_report_ram``) with a simulation model of the project's own, because the kit's model ORs write data into the stored word and the 64x28 ships none. The kit's views are typical-only. They give 218 ps from clock to read data and 50 ps of setup and of hold on every input at every corner, and every figure that rests on them is an estimate. Timing derates them by 10%, so 240 ps, 55 ps and 55 ps are used below.

Clocks
------

``core_clk`` enters mid-north and runs down the centre to the spine, where an H-tree drives the spine flip-flops and the eight tile clock pins. ``apb_clk`` enters at the west end of the spine and drives only the APB slave and its synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - segment
     - budget
     - limit
   * - cluster clock port to each tile clock pin
     - 250 ps
     -
   * - tile clock pin to its flip-flops, LVT clock cells
     - 250 ps
     -
   * - spine flip-flops from the cluster clock port
     - about 500 ps
     -
   * - insertion, port to any flip-flop or SRAM clock pin
     - 500 ps planned
     - 600 ps
   * - flip-flops of one tile, spread
     - 60 ps
     -
   * - SRAM clock pins from the mean of the tile's flip-flops
     - within 20 ps
     -
   * - skew within a tile, SRAM clock pins counted
     - 80 ps
     - 80 ps
   * - tile clock pins, spread
     - 20 ps
     -
   * - skew across the core domain
     - 100 ps
     - 100 ps

Within a tile the flip-flops span 60 ps and every SRAM clock pin lies within 20 ps of their mean, so the tile's sinks span at most 80 ps (finding R9). The SRAM clock pins hang on the tile's register tree rather than on a branch of their own. SRAM input hold is met with buffers on the SRAM inputs, never with skew. The tile tree drives about 5,500 flip-flops behind about 130 clock gates and is estimated at 226 ps with LVT clock cells and 286 ps with RVT, so the 250 ps budget requires LVT (finding R10).

The eight tile clock pins lie within 20 ps of each other, and the spine flip-flops are balanced into the span of the tiles' flip-flops, so the core domain spans at most 80 + 20 = 100 ps. Insertion is then about 500 ps, which leaves 100 ps of the limit for the slow corner and for the H-tree's detours around the tiles.

Port delays at both levels are counted from the mean clock arrival at the registers that the ports serve, not from the clock pin (later case 4 in Design review). The registers on port paths lie within 30 ps of their mean.

Tile ports
~~~~~~~~~~

Every tile port except ``sym_byte`` runs between a flip-flop next to the boundary on each side. The period less the setup uncertainty is split evenly between the two sides.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - outside
     - inside
     - hold
   * - inputs except ``sym_byte``
     - 600 ps
     - 612 ps
     - outside at least 0 ps, inside meets hold against it
   * - outputs
     - 600 ps
     - 612 ps
     - inside at least 0 ps
   * - ``sym_byte``
     - 300 ps
     - 837 ps
     - inside at least 83 ps

A side that is given at least 0 ps must not deliver data before the mean clock edge of the other side. The spine meets this with its own clock-to-output delay and adds a hold buffer only where a flip-flop lies early in its window.

``sym_byte`` runs from the spine's byte register straight to the address pins of both match SRAMs, so the inside of the tile carries the SRAM's setup and hold. Setup inside is 1,250 - 38 - 300 - 55 - 20 = 837 ps, where 20 ps allows for an SRAM clock pin early by its full window. Hold inside needs 55 + 8 + 20 = 83 ps from the pin to the SRAM address at the fast corner, with the SRAM clock pin late by its full window. At the fast corner the kit's hold buffers give 33 ps (``HB3xp67_ASAP7_75t_R``) and 37 ps (``HB4xp67_ASAP7_75t_R``), so three to four buffers an input are needed, and never more than five with the 5% early derate and a short wire. At the slow corner the same chain costs about 230 ps of the 837 ps. These figures rest on the SRAM's typical-only view and are estimates.

Cluster ports
~~~~~~~~~~~~~

The locked delays are counted from the mean clock arrival at the cluster's port registers. Neighbours must clock their own port registers at that latency, which is about 500 ps after the clock port (Interface, Cluster ports). Minimum delays are 0 ps on the same reference.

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
     - beat register to the south edge
   * - ``m_axis_tready``
     - 625 ps
     - 587 ps
     - south edge to the merger
   * - ``apb_*``
     - 4,500 ps
     - 5,462 ps
     - west edge to the APB slave, on ``apb_clk``

Inside is the period less the delay and the 38 ps setup uncertainty. Counted from the clock port instead, the port registers' 500 ps of insertion and the port driver's 25 ps would come off every output and leave ``m_axis`` 1,250 - 625 - 38 - 500 - 25 = 62 ps, and every input would need about 500 ps of hold padding.

Scan and test
-------------

Scan flip-flops replace every flip-flop after synthesis, and every clock gate (``ICGx1_ASAP7_75t_R`` or larger, behind ``nfa_clock_gate``) takes ``scan_en`` on its SE pin. A chain holds flip-flops of one clock only and at most 2,600 of them. Shift runs both clocks at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - level
     - contents
   * - 0 to 3 a tile
     - ``nfa_tile``
     - about 1,400 flip-flops each
   * - 0 to 31
     - ``nfa_cluster``
     - tile ``t`` chain ``c`` at ``4t+c``
   * - 32 to 34
     - ``nfa_cluster``
     - the top's ``core_clk`` flip-flops
   * - 35
     - ``nfa_cluster``
     - the top's ``apb_clk`` flip-flops

Scan ports are declared in the RTL of both levels with their outputs tied low there.

Floorplan
---------

::

   north: s0_axis, s1_axis, core_clk (centre, M7 over tiles 1 and 2)
   +--------+--------+--------+--------+
   | tile0  | tile1  | tile2  | tile3  |   R0, pins on the south edge
   +--------+--------+--------+--------+
   |APB| spine: broadcast, stall, control, config, merger |
   +--------+--------+--------+--------+
   | tile4  | tile5  | tile6  | tile7  |   MX, pins on the north edge
   +--------+--------+--------+--------+
   south: m_axis (centre, M7 over tiles 5 and 6)

Tile
~~~~

The tile is square. Its side follows from the cell area, the SRAM footprint and the 56% utilization, which counts cells and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - standard cells, planned first guess
     - 3,500
   * - two ``fakeram_256x64``, 2 x 16.72 x 42.00
     - 1,404.5
   * - one ``fakeram7_64x28``, 14.63 x 6.00
     - 87.8
   * - total
     - 4,992.3
   * - core at 56%, 4,992.3 / 0.56
     - 8,914.8
   * - side, rounded up to 350 rows of 0.27 um
     - 94.5 um
   * - utilization at that side
     - 55.9%

The match SRAMs stand flush against the west and east edges with their pins facing the state array and their address pins toward the spine edge. States 0 to 63 lie in the west half, 64 to 127 in the east half, and the global selects between them. The report SRAM lies at the spine edge near the report pins. Pins sit on the spine edge on M5, the vertical layer, with ``clk`` at the centre of that edge (finding R12). Tiles route on M1 to M5.

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine's height is set by the routing that crosses it, not by its cells. About 380 signal wires cross just west of its centre: the broadcast, report, configuration and control buses of tiles 0, 1, 4 and 5 and the crossing from the APB slave. They run east and west on the horizontal layers M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - height
     - M4 tracks, 48 nm pitch
     - M6 tracks, 64 nm pitch
     - 380 wires use
   * - 12 um
     - 250
     - 187
     - 87%
   * - 13 um
     - 270
     - 203
     - 80%
   * - 14 um
     - 291
     - 218
     - 75%

The first cut is 14 um, which leaves a quarter of the tracks for the grid's vias and local detours (finding R11). The top's own cells (about 1,300 um2) would fill a 6 um strip at 60%, so the spine's cells are sparse. Channels between tiles hold no cells and are at most 10 um wide.

The top routes signals on M1 to M7 in the spine and on M6 and M7 over the tiles. The north and south cluster ports are on M7 and the APB ports at the west end of the spine on M6.

Power
-----

The 3% static IR drop is shared between the levels, because a tile's drop adds to the drop of the top's grid in front of it. A tile may drop 1.0% from its supply pins to its cells and the top grid 2.0% from the bumps to the tile pins. The tile's supply pins are the areas where the top's vias land, not its whole M5 straps, so the tile's own analysis counts the drop along its straps (finding R13). The top's grid uses M8 and M9.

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

The top is fed at bump positions, not along all of its straps. Every point of the M9 grid must lie within about 50 um of a bump of each rail. Bumps stand on a lattice of 7 columns by 4 rows for each rail, with each VSS bump 25 um east of its VDD bump. For a lattice pitch of px by py the farthest point of the die from a bump of one rail is sqrt((px/2 + 12.5)^2 + (py/2)^2).

Sizing
------

``STATES`` is set once, at the first synthesis, to 96, 112 or 128, whichever comes nearest to 26,000 tile cells as placed. Two 64-bit match SRAMs give 128 match columns, and 160 states would need a third match SRAM a tile, which the count of 24 SRAMs excludes. The choice moves capacity, not throughput.
