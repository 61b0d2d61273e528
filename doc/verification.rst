Verification
============

The cluster is verified by a self-checking testbench, ``nfa_cluster_tb`` in ``tb/nfa_cluster_tb.sv``, which drives only the cluster ports. The tile is tested where it stands, as ``dut.u_tile0`` to ``dut.u_tile7``, and by a smaller bench of its own, ``nfa_tile_tb`` in ``tb/nfa_tile_tb.sv``, for what the spine never sends it. The expected behaviour of the cluster comes from a reference model written from the interface contract, ``model/nfa_model.py``, and never from the RTL.

Model and programs
------------------

The model is cycle-independent. For every tile it gives the records in the order the tile must deliver them (byte order, lowest state first), with the counter and boolean outputs acting on the same byte as the states that feed them. It also gives the outcome of every APB access under the refusal rules of the register map. Records of different tiles are compared per tile, because their order at ``m_axis`` is free.

``model/gen_cases.py`` builds one program per run from fixed seeds and writes it to ``tests/cases/RUN.hex``, which the bench loads with ``$readmemh``. The files are generated and must not be edited by hand. A program is a list of APB accesses with their expected outcome, stream beats, expected records, waits and named bench actions (resets, disables at a chosen byte, throughput windows). Regenerate the programs and run the model's own checks with::

   python3 model/gen_cases.py
   python3 -m unittest discover -s model

Configuration flip-flops and match SRAMs have no reset, so a program writes every word that can change a tile's records. A state whose match bits are clear for every symbol of the traffic never becomes active, so its words, and any select or element that only it listens to, are left unwritten. A state started on every byte is active exactly when it matches, so its masks are left unwritten too. The model refuses to run a tile on which a word that matters is missing, and to read back a word that was never written. This keeps the runs short, since each APB transfer costs about 57 core cycles through the crossing at the 10 ns ``apb_clk``.

The bench holds the sequence of a program in step with the model only where a test makes it so. An enable is requested with the stream drained, and a tile is disabled only after its stream has drained. Where a run disables, resets or enables a tile in mid-flow, the flow's records of that tile are marked as possibly missing. The bench skips a marked record that differs from the one seen, so it accepts them in order with any of them left out. Where a write disables the tile, it also requires every record below the stream position at the start of that write (less 32 bytes) and none at or above the position at its completion.

Checks in every cycle
---------------------

Inputs change on the falling edge of their clock and outputs are sampled by clocking blocks just before the rising edge, so that gated and buffered clocks cannot race the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - signal
     - rule
   * - ``s0_axis_tready``, ``s1_axis_tready``
     - low in every cycle with ``core_rst_n`` low, including the cycle in which it falls, and up to the seventh ``core_clk`` rising edge after the release
   * - ``m_axis_tvalid``
     - low while ``core_rst_n`` is low and up to the seventh ``core_clk`` rising edge after the release. A beat that is offered stays unchanged until it is taken.
   * - ``m_axis_tdata``
     - Bits 63:59 are 0, and every beat taken matches the next expected record of its tile. It is not judged while ``m_axis_tvalid`` is low.
   * - ``apb_pready``
     - low while ``apb_rst_n`` is low and up to the seventh ``apb_clk`` rising edge after the release
   * - ``apb_prdata``
     - 0 except in the cycle in which a read completes without error

Outputs are judged from the third ``apb_clk`` cycle of the reset that opens every run, so that netlists starting from random or all-ones state are not judged before the reset has acted. Bytes that ``tkeep`` leaves out, and ``tdata``, ``tkeep`` and ``tlast`` while ``tvalid`` is low, carry noise. ``scan_in`` carries noise with ``scan_en`` low.

Runs
----

Each run is one entry of the bench's plusargs in ``designs/nfa_cluster.json``. Every run has a watchdog of 4 ms of simulated time, and every wait in a program has its own time-out. The runs that are mostly configuration traffic (``elements``, ``match_ram`` and ``config_errors``) set ``apb_clk`` to 2.5 ns after the opening reset, which brings a transfer down to about 23 core cycles. The crossing is a four-phase handshake through two-flop synchronizers, so its function does not depend on the ratio of the clocks, and every other run keeps the 10 ns of the interface. Every alphabet holds ``a`` (0x61) and its complement (0x9E), so that each bit of every tile's byte takes both values. The workload's alphabet is ``a`` and the eight symbols that differ from it in one bit, so that a stuck byte or address bit in any tile folds two written match columns onto one.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it covers
     - review findings
   * - ``workload``
     - All eight tiles, four on each stream, with full beats on both streams and sparse reports from chains, a boolean and a latched counter, over nine symbols. Prints ``FIGURE stream_bytes_per_kcycle`` over a steady window of 2,432 bytes a stream and fails below 2,000.
     - power activity
   * - ``elements``
     - All eight tiles. Every counter (pulse and latch, targets 1 to 4, one disabled in four tiles, clear against count on one byte) and every boolean (AND, OR, inverted, empty masks) drives a global line, and a listener state on each line reports. A second round moves each tile to the other stream, turns every counter between pulse and latch and every boolean between AND and OR, and selects the other booleans and states of several groups, one that never becomes active and one code above 139. Two more rounds sweep every line over sources in the state groups. States on the first byte of every flow report, and the row's unused states, which are never started or enabled, match every symbol and report, so that a fault in their start or enable logic shows. All records are checked at exact byte offsets, including the case of a counter with target 2 on ``c`` and input ``ccc``, which reports on byte 2. Then every counter of every tile counts every byte of a flow in pulse mode, first to a target above 15 and then to its complement: 0xFFF and 0 (which never fires), 0xAAA and 0x555, 0xCCC and 0x333, 0xF0F and 0x0F0, each counter of a tile on another pair. So every target bit and every count bit up to bit 11 is seen both ways, and the listener of the counter's line must report on the byte after the counter fires. Last come the sweeps below on all eight tiles, with every configuration word of every tile read back.
     - R1
   * - ``reload``
     - A tile disabled in mid-flow, rewritten and enabled for the next flow while another tile stays on the stream. A tile rewritten while its stream is idle in mid-flow, whose requested enable refuses match SRAM and configuration writes and applies only at the next flow. A tile moved from stream 0 to stream 1 with its last records still queued. A tile re-enabled while its stall is high, whose next flow is held at its first byte (see below) and must arrive whole. Last, all eight tiles, disabled on stream 0, are moved to stream 1 and enabled by one ``TILE_CTRL`` write each while stream 1 carries one-byte flows at full rate. Each enable applies at the next byte, which the tile takes in the cycle after, and the tile then takes a byte in every cycle, so a record that keeps the stream of the tile's previous setting shows. The records of these flows may start at any byte, and those of the flow after them must all arrive.
     - R2, R7
   * - ``match_ram``
     - Every match SRAM half word of tile 2 written and read back while tile 2 follows the busy stream 1 (90 flows of 500 bytes), a staged half that changes nothing until half 1 is written, then every symbol streamed through tile 2 with all its states started on every byte, against the written columns.
     - R3
   * - ``backpressure``
     - All eight tiles reporting under bursty ``m_axis_tready`` with holds past 16 cycles. Then ``m_axis_tready`` held low for 2,000 cycles with one record pending, during which neither stream may take more than 16 bytes after the 40th cycle, and the record's offset is checked on release.
     - R4, R6
   * - ``report_rate``
     - One state reporting on every byte: stream 0 must take exactly 1,000 bytes per 1,000 cycles and the output carry at least 995 records. Then all eight tiles report on every byte while ``m_axis`` takes one beat every 15 cycles, which never trips the 16-cycle rule: each stream must take at least 56 bytes in 150 cycles, because the 64-entry report queue must be nearly full before a tile stalls. Next every tile reports all 128 states on one byte, which keeps its encoder waiting for queue space for several hundred cycles, and the bytes that follow, which have no hit, must pass at least 300 in 500 cycles, because a tile pushes no empty hit vector. Then four rounds in which four tiles stall one stream while the other four follow the other stream: the free stream must keep 1,000 bytes per 1,000 cycles, the stalled one take at most 260 and the output carry at least 500 records. In two rounds every state of the stalled tiles reports on a byte, so that full hit vectors pass through every FIFO entry of every tile. The single-tile window is repeated with one record of another tile in its middle, which takes one merger slot from the reporting tile. Stream 0 must still take at least 980 bytes and the output carry at least 980 records per 1,000 cycles, because the tile must return to one record a cycle once its queue is empty again. Last, each tile in turn reports 128 records on one byte with no other tile enabled, so that its receive buffer is popped in consecutive cycles.
     - R5
   * - ``core_reset``
     - Core reset alone in mid-traffic and twice in mid-transfer (one and twelve core cycles into the access phase). Accesses during the reset are refused with no wait state, an access in the first ``apb_clk`` cycle after the release completes either way, beats offered across the release are counted from offset 0, tile control is cleared and the configuration is kept.
     - R8, R15
   * - ``apb_reset``
     - APB reset alone in the access phase of a write and of a read while both streams run. A read issued in the first cycle after the release must complete normally with its own data. The streams' records are all checked.
     - R8
   * - ``core_clock_stop``
     - Core reset asserted and released while ``core_clk`` is stopped low, so that no edge falls inside it. When the clock stops, records of tile 6 wait at ``m_axis`` with ``tready`` low, and ``core_clk`` restarts with ``m_axis_tready`` high and beats offered on both streams from its first cycle. No record found before the reset may leave after it, ``m_axis_tvalid`` must stay low until a byte has entered, and a record of each stream after the restart shows whether every beat taken was counted. Then an APB write to tile 5 with ``core_clk`` stopped at each of 56 cycles from ``PSEL`` and the reset held 3 to 6 ``apb_clk`` cycles, each followed by the same stream check (beats from the ninth cycle after the restart) and a write and read of the word. The configuration engine's assertion sees a tile acknowledge that arrives outside a wait. Last, each reset is released 0.1 ns after a rising edge of its running clock, so that a synchronizer that ended it an edge early would break the seventh-edge rule above.
     -
   * - ``reset_between_edges``
     - Both resets asserted and released with both clocks stopped, as at power-up, with records waiting at ``m_axis``, then the checks above. Then a read of a tile 5 word abandoned to an APB reset of 1.1 ns with no ``apb_clk`` rising edge inside, at each of seven cycles from its setup phase, 2 ns or 6 ns after the edge. The next transfer starts at the following falling edge, a read that must return its own word, or a write that must complete with ``apb_prdata`` at 0 and read back.
     -
   * - ``config_errors``
     - Every configuration word of tile 5 written and read back, unused bits reading 0, and two words of each other tile written all ones and all zeros in turn and read back. Unmapped addresses (including configuration words 0x6E, 0x6F and 0x74 to 0x77), a write to ``TILE_STATUS``, every ``TILE_CTRL`` with address bits 1:0 set, and each refusal rule with the enable requested and with it applied.
     -
   * - ``flows``
     - Random rule sets over the element row and one other row of each tile, chosen apart from the rows that the workload and elements use, in two rounds of four tiles that cover all eight, random traffic with ``tkeep`` from 0 to 8 bytes, flows ended on empty beats (also while the flow's last full beat is still being sent), bubbles on both streams and random ``m_axis_tready``. A state on the first byte of every flow reports, so a lost or extra flow start shows, and two counters of each tile count every byte to a target of 9 to 15, each seen by a listener on its own line.
     -

The runs take about 375,000 core cycles together. ``elements`` takes 119,000 of them, of which the sweeps take 91,000 for their 3,792 APB transfers and 20,500 records, and the counters above 15 take 8,500. ``match_ram`` takes 53,000 for its 2,100 transfers.

Crosspoint and select sweeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweeps run on all eight tiles at once, four on each stream, with the same flows on both streams. Every tile gets the same configuration, with state 16r + c matching only symbol (c - r) mod 16 of a set of 16 symbols, so that each symbol is matched by exactly one state in every row. The symbols are ``a`` with no bit, each single bit, and the groups 0x0F, 0xF0, 0x33, 0xCC, 0x55 and 0xAA flipped. Sixteen sources, one in each column, are started on the first byte of a flow. Their symbols differ, so a first byte starts exactly one of them, every row holds at least one, and the sources of columns k and k + 8 lie in different rows.

Row crosspoints. Every row crosspoint is enabled and every line selects nothing. For each row, a flow of 257 bytes starts the row's first source and then walks over every ordered pair of the row's columns, repeats included, back to that source. Only the sources report, so a crosspoint stuck at 0 ends the walk and loses at least its last record. The eight walks give 264 records a tile.

Global crosspoints and select codes. Every global crosspoint is enabled, the row masks are rewritten with random values, and every state reports. In 16 phases, line g selects the source of column (g + phase) mod 16. Each flow has two bytes. The first starts one source and so raises one line, and the second is matched by one state in every row, which in the other seven rows only that line can enable. In each phase a line's two flows end on symbols phase and phase + 8 (mod 16) of the set. A symbol thus comes to a line in two phases whose sources lie in columns 8 apart, and so in different rows, and every global crosspoint of every tile is once the only path into its state. Over the phases each line selects a state of every column and of every row group, as the select decode needs. The 256 flows give 2,304 records a tile.

The configuration writes every mapped word, and the 976 words of the eight tiles are read back while the flows run, with noise on the APB write data, so that a word loaded by a read shows in that read. Each word is read while it holds a value other than all ones, because the mutant runs start every register at all ones (``+verilator+rand+reset+1``) and a write that loads nothing must show as well. So the global masks, which are random during the walks, and every other word except the row masks are read during the walks, and the row masks during the phases.

First byte held by a stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``reload``, the tile re-enabled while its stall is high has 64 states reporting on every byte, so its hit FIFO stays at the stall level for about 300 cycles after the disable, longer than the two writes and the rest of the flow take. The next flow opens with three one-byte beats. The bench checks the cycle in which the pending enable's stall meets the flow's first byte. After the beat of that byte is taken, the serializer takes two more beats into its buffer and must refuse the beat offered in the cycle after, for at least 32 cycles. Without the hold, the beat is taken in that cycle. The run saw 296 cycles of refusal.

Tile bench
----------

``nfa_tile_tb`` drives one tile at its ports as the spine would. Inputs change on the falling edge, ``sym_byte`` is held at the match word address from the cycle before ``cfg_req`` until ``cfg_ack``, and at most two more bytes arrive after ``sym_stall`` reads high. ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` carry noise without ``cfg_req``, as do the byte fields without ``sym_valid``. The bench holds the spine's count of credits and returns them at a set rate. In every cycle it checks that ``cfg_rdata`` is 0 without ``cfg_ack``, that ``cfg_ack``, ``rpt_valid`` and ``sym_stall`` are known, and that no record comes while the tile holds no credit. Every ``cfg_req`` must be answered within 8 cycles. The bench is an extra bench of ``signoff/nfa_tile.toml``, so the tile's mutants are also judged against it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it covers
   * - ``config``
     - Every configuration word written with noise and read back, unmapped words and unused bits reading 0. Every match SRAM half word of both banks written and read back, and a half 0 that changes nothing until half 1 of another word takes it. Then a write to each ``cfg_addr`` from 0x84 to 0xFF, which the spine never sends and the interface does not list. Bits 6:0 of these addresses name words 4 to 127, so the bench requires that none of them changes a word or the SRAM, and that each reads 0. All words and SRAM words are read back again.
   * - ``records``
     - Row and global masks clear, states started on every byte, on the first byte of a flow or never, and sparse random match columns in which symbol x below 128 always matches state x, so that the records of every byte follow from its column alone, in byte order and lowest state first. In three rounds every state takes each start mode in turn and reports, and a flow of two bytes opens with the symbol of each state. Then, with random start modes and report bits, forty flows with credits returned at once, forty with credits returned slowly and gaps between bytes, and thirty with no credits, during which ``sym_stall`` must be high for at least 2,000 of 3,000 cycles before the backlog drains. Offsets cross the 20-bit wrap. Last, a reset with records queued and credits out, after which no old record may come, and flows from the first cycle after the release.
   * - ``selects``
     - Every state code on every line. Row masks are clear, every state is started on a first byte, and one listener state a line takes only that line. In 128 phases line g selects state (16g + phase) mod 128, and for each line a flow starts its source alone with a symbol that only the source matches, then sends a symbol that only the listeners match. Exactly the listener of that line must report on the second byte.

The three runs take 82,000 cycles and about 1 s together.

Long run
--------

``wrap`` is not among the bench's runs, because it takes 1,054,000 core cycles and about two minutes. Both streams pass 2^20 bytes with no tile enabled. Then a tile on each stream reports eight states on each byte of a run from 48 bytes before the wrap to 8 bytes after it, and on bytes 200 to 232 after it, under random ``m_axis_tready``. Records of the bytes before the wrap are widened after the stream's counter has passed it, which takes their high part from the register that holds the counter's upper part before its last step. Run it, and its bad input, with::

   make check-offset-wrap
   make check-offset-wrap-bad

The second applies ``tests/cases/checks/offset_wrap_borrow.patch`` to a copy of the RTL, which widens those records with a high part one too large, and must fail on them. Both build the bench with ``tb/asap7_cells.sv`` for the two kit cells that the RTL instantiates, because the kit's models are built on UDPs, which Verilator cannot read. Neither target is part of ``make checks`` or of CI.

Results
-------

Run ``nfa_cluster_rtl_1`` judged the cluster bench before the sweeps of every tile, the counters above 15, the held first byte, the one-write stream change, the tile bench and the long run were added. The later figures are on the RTL of that run, the cluster bench and programs of commit a150351 and the tile bench of commit b831d8c, from these commands:

- cluster: ``signoff run signoff/nfa_cluster.toml -j 3 --only design,bench,coverage,mutants``
- cluster, second draw: ``signoff run signoff/nfa_cluster.toml -j 3 --seed 2 --only mutants``
- tile: ``signoff run signoff/nfa_tile.toml -j 3 --only design,bench,mutants``
- tile, second draw: ``signoff run signoff/nfa_tile.toml -j 3 --seed 2 --only mutants``
- long run: ``make check-offset-wrap`` and ``make check-offset-wrap-bad``

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - bench
     - all ten runs pass, 374,000 core cycles and 44 s of processor time together (run nfa_cluster_rtl_1). With the later runs, 339,000 core cycles, and 43 s and 45 s in the cluster and tile commands, as the shared machine was loaded. With ``core_clock_stop`` and ``reset_between_edges`` (run nfa_cluster_rtl_2), twelve runs pass in 374,793 core cycles and 20.7 s of simulation, and 375,561 cycles with the resets released just after a clock edge (commit 3cc8f69).
   * - ``stream_bytes_per_kcycle``
     - 2,000 (run nfa_cluster_rtl_1, and the cluster command)
   * - coverage
     - 98.5% of lines (515 of 523) and 98.3% of branches (235 of 239) in run nfa_cluster_rtl_1, and the same with the cluster command
   * - mutants, cluster
     - 28 of 30 drawn over all modules caught, 20 of 20 in control logic (run nfa_cluster_rtl_1, and the cluster command). 29 of 30 and 20 of 20 on the reset synchronizers of run nfa_cluster_rtl_2.
   * - mutants, cluster, second draw
     - 27 of 30 over all modules caught and 19 of 20 in control logic. Run nfa_cluster_rtl_1 caught 24 of 30 and 16 of 20. With the reset synchronizers and the bench of commit 3cc8f69 (run nfa_cluster_rtl_2), 28 of 30 and 19 of 20.
   * - mutants, tile
     - 30 of 30 over all modules caught, 20 of 20 in control logic. The cluster bench alone, which is what binds at a release, catches 29 of 30.
   * - mutants, tile, second draw
     - 30 of 30 over all modules caught, 20 of 20 in control logic. The cluster bench alone catches 27 of 30.
   * - tile bench
     - all three runs pass
   * - long run
     - passes, 1,054,000 core cycles and 108 s. The bad input fails on records of the bytes before the wrap, widened to 2,097,136 instead of 1,048,560. The second draw's build with mutant 109 fails on offset 17,825,792 instead of 1,048,576.

The uncovered branches are the unused state codes of the APB slave and the configuration engine, which only a start before the first reset edge can hold, the refusal of an APB transfer that sees the core reset while it waits for the acknowledge of the previous one to fall, and the register of the byte counters' upper part, which loads when bit 20 first steps and which only the long run reaches. A mutant in either ``default`` branch would survive for the same reason. No draw placed one there.

The mutants that survive are listed below with the reason that no run of these benches sees them. The second draw's are those of commit 3cc8f69. A mutant of a cluster draw inside a tile changes that one instance, while the tile draw changes all eight. Only the cluster bench judges a cluster draw.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - draw
     - mutant
     - reason
   * - cluster
     - the clock of one configuration word gate of tile 0 inverted
     - the word is loaded half a cycle away from its edge, from write data that is held until the next request
   * - cluster, second draw
     - the reset of the active vector of tile 1 stuck inactive
     - every byte after a core reset starts a flow, which ignores the active vector, and the hit register is reset, so the old vector never reaches a record
   * - cluster, second draw
     - the clock of one configuration word gate of tile 6 inverted
     - as for the first draw's gate
   * - cluster, second draw
     - bit 4 of the segment of bits 27:20 of the stream 0 byte counter stuck at 1 at its increment
     - the segment first steps at 2^20 bytes, which only the long run reaches. The long run catches it.

Outcomes the bench accepts either way
-------------------------------------

The interface contract leaves these open, and the bench accepts each outcome it allows.

- An access that overlaps the assertion of a core reset, and a write whose outcome is then unknown (the word reads back as the old or the new value).
- An access in the first three ``apb_clk`` cycles after a core reset, which may be refused (``TILE_STATUS`` reads 0 either way).
- A write cut off by an APB reset, which may or may not have taken effect.

Not covered
-----------

- The byte counters above bit 27 and their wrap after 2^48 bytes. The long run steps the segment of bits 27:20 once, and it stands outside the short runs, so sign-off's coverage and mutants do not count it.
- ``STATES`` other than 128. The benches cannot read the parameter and assume 128.
- Scan shift, and ``scan_out``. Only ``scan_en`` low is simulated, and ``scan_out`` is not checked, because a stitched netlist drives it from the last flop of each chain. The chains are shifted by the project's own scan check instead. The RTL's tie-low of ``scan_out`` is therefore seen by no run.
- The state of a staged match SRAM half across a core reset.
- A fixed phase between ``core_clk`` and ``apb_clk``, and the 10 ns ``apb_clk`` in ``elements``, ``match_ram`` and ``config_errors``, which run it at 2.5 ns.
- The reset of a tile's active vector. The spine sends the first byte of a flow after every reset, so only a tile that took a byte with ``sym_first`` low right after its reset could show it, and neither bench sends one.
- Gate-level runs outside the bench's programs. The sign-off's gate simulation passed the twelve runs on the synthesized and the final netlist of the cluster (24 of 24 in the release run ``nfa_cluster_signoff_6``), and the tile's ten on the tile's netlists (20 of 20 in ``nfa_tile_signoff_8``). The tile bench and the long run have not been run on a netlist.
