Verification
============

The cluster is verified by one self-checking testbench, ``nfa_cluster_tb`` in ``tb/nfa_cluster_tb.sv``, which drives only the cluster ports. The tile has no bench of its own and is tested where it stands, as ``dut.u_tile0`` to ``dut.u_tile7``. The expected behaviour comes from a reference model written from the interface contract, ``model/nfa_model.py``, and never from the RTL.

Model and programs
------------------

The model is cycle-independent. For every tile it gives the records in the order the tile must deliver them (byte order, lowest state first), with the counter and boolean outputs acting on the same byte as the states that feed them. It also gives the outcome of every APB access under the refusal rules of the register map. Records of different tiles are compared per tile, because their order at ``m_axis`` is free.

``model/gen_cases.py`` builds one program per run from fixed seeds and writes it to ``tests/cases/RUN.hex``, which the bench loads with ``$readmemh``. A program is a list of APB accesses with their expected outcome, stream beats, expected records, waits and named bench actions (resets, disables at a chosen byte, throughput windows). Regenerate the programs and run the model's own checks with::

   python3 model/gen_cases.py
   python3 -m unittest discover -s model

Configuration flip-flops and match SRAMs have no reset, so a program writes every word that can change a tile's records. A state whose match bits are clear for every symbol of the traffic never becomes active, so its words, and any select or element that only it listens to, are left unwritten. A state started on every byte is active exactly when it matches, so its masks are left unwritten too. The model refuses to run a tile on which a word that matters is missing. This keeps the runs short, since each APB transfer costs about 57 core cycles through the crossing.

The bench holds the sequence of a program in step with the model only where a test makes it so. An enable is requested with the stream drained, and a tile is disabled only after its stream has drained. Where a run disables or resets a tile in mid-flow, the flow's records of that tile are marked as possibly cut. The bench then accepts any prefix of them that ends between the stream position at the start of the disabling write (less 32 bytes) and at its completion.

Checks in every cycle
---------------------

Inputs change on the falling edge of their clock and outputs are sampled by clocking blocks just before the rising edge, so that gated and buffered clocks cannot race the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - signal
     - rule
   * - ``s0_axis_tready``, ``s1_axis_tready``
     - low in every cycle with ``core_rst_n`` low, including the cycle in which it falls
   * - ``m_axis_tvalid``
     - low while ``core_rst_n`` is low. A beat that is offered stays unchanged until it is taken.
   * - ``m_axis_tdata``
     - 0 whenever ``m_axis_tvalid`` is low. Bits 63:59 are 0. Every beat taken matches the next expected record of its tile.
   * - ``apb_pready``
     - low while ``apb_rst_n`` is low
   * - ``apb_prdata``
     - 0 except in the cycle in which a read completes without error

Outputs are judged from the third ``apb_clk`` cycle of the reset that opens every run, so that netlists starting from random or all-ones state are not judged before the reset has acted. Bytes that ``tkeep`` leaves out, and ``tdata``, ``tkeep`` and ``tlast`` while ``tvalid`` is low, carry noise. ``scan_in`` carries noise with ``scan_en`` low.

Runs
----

Each run is one entry of the bench's plusargs in ``designs/nfa_cluster.json``. Every run has a watchdog of 4 ms of simulated time, and every wait in a program has its own time-out. Every alphabet holds ``a`` (0x61) and its complement (0x9E), so that each bit of every tile's byte takes both values. The workload's alphabet is ``a`` and the eight symbols that differ from it in one bit, so that a stuck byte or address bit in any tile folds two written match columns onto one.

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
     - All eight tiles. Every counter (pulse and latch, targets 1 to 4, one disabled in four tiles, clear against count on one byte) and every boolean (AND, OR, inverted, empty masks) drives a global line, and a listener state on each line reports. A second round moves each tile to the other stream, turns every counter between pulse and latch and every boolean between AND and OR, and selects the other booleans and states of several groups, one that never becomes active and one code above 139. Two more rounds sweep every line over sources in the state groups. States on the first byte of every flow report, and the row's unused states, which are never started or enabled, match every symbol and report, so that a fault in their start or enable logic shows. All records are checked at exact byte offsets, including the case of a counter with target 2 on ``c`` and input ``ccc``, which reports on byte 2.
     - R1
   * - ``reload``
     - A tile disabled in mid-flow, rewritten and enabled for the next flow while another tile stays on the stream. A tile rewritten while its stream is idle in mid-flow, whose requested enable refuses match SRAM and configuration writes and applies only at the next flow. A tile moved from stream 0 to stream 1 with its last records still queued. A tile re-enabled while its stall is high, whose next flow must arrive whole.
     - R2, R7
   * - ``match_ram``
     - Every match SRAM half word of tile 2 written and read back while tile 2 follows the busy stream 1, a staged half that changes nothing until half 1 is written, then every symbol streamed through tile 2 with all its states started on every byte, against the written columns.
     - R3
   * - ``backpressure``
     - All eight tiles reporting under bursty ``m_axis_tready`` with holds past 16 cycles. Then ``m_axis_tready`` held low for 2,000 cycles with one record pending, during which neither stream may take more than 16 bytes after the 40th cycle, and the record's offset is checked on release.
     - R4, R6
   * - ``report_rate``
     - One state reporting on every byte: stream 0 must take exactly 1,000 bytes per 1,000 cycles and the output carry at least 995 records. Then all eight tiles report on every byte while ``m_axis`` takes one beat every 15 cycles, which never trips the 16-cycle rule: each stream must take at least 56 bytes in 150 cycles, because the 64-entry report queue must be nearly full before a tile stalls. Next every tile reports all 128 states on one byte, which keeps its encoder waiting for queue space for several hundred cycles, and the bytes that follow, which have no hit, must pass at least 300 in 500 cycles, because a tile pushes no empty hit vector. Then four rounds in which four tiles stall one stream while the other four follow the other stream: the free stream must keep 1,000 bytes per 1,000 cycles, the stalled one take at most 260 and the output carry at least 500 records. In two rounds every state of the stalled tiles reports on a byte, so that full hit vectors pass through every FIFO entry of every tile.
     - R5
   * - ``core_reset``
     - Core reset alone in mid-traffic and twice in mid-transfer (one and twelve core cycles into the access phase). Accesses during the reset are refused with no wait state, an access in the first ``apb_clk`` cycle after the release completes either way, beats offered across the release are counted from offset 0, tile control is cleared and the configuration is kept.
     - R8, R15
   * - ``apb_reset``
     - APB reset alone in the access phase of a write and of a read while both streams run. A read issued in the first cycle after the release must complete normally with its own data. The streams' records are all checked.
     - R8
   * - ``config_errors``
     - Every configuration word of tile 5 written and read back, unused bits reading 0, and two words of each other tile written all ones and all zeros in turn and read back. Unmapped addresses (including configuration words 0x6E, 0x6F and 0x74 to 0x77), a write to ``TILE_STATUS``, every ``TILE_CTRL`` with address bits 1:0 set, and each refusal rule with the enable requested and with it applied.
     -
   * - ``flows``
     - Random rule sets over the element row and one other row of each tile, chosen apart from the rows that the workload and elements use, in two rounds of four tiles that cover all eight, random traffic with ``tkeep`` from 0 to 8 bytes, flows ended on empty beats (also while the flow's last full beat is still being sent), bubbles on both streams and random ``m_axis_tready``. A state on the first byte of every flow reports, so a lost or extra flow start shows, and two counters of each tile count every byte to a target of 9 to 15, each seen by a listener on its own line.
     -

The runs take about 331,000 core cycles together. ``match_ram`` takes 121,000 cycles of that for its 2,048 APB transfers of about 57 core cycles each.

Results
-------

These figures come from ``signoff run signoff/nfa_cluster.toml --only design,bench,coverage``, from ``--only mutants`` on both ``signoff/nfa_cluster.toml`` and ``signoff/nfa_tile.toml``, all on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - bench
     - all ten runs pass, 331,000 core cycles and 30 s together
   * - ``stream_bytes_per_kcycle``
     - 2,000
   * - coverage
     - 98.8% of lines, 99.1% of branches
   * - mutants, cluster
     - 27 of 30 drawn over all modules caught, 17 of 20 in control logic
   * - mutants, tile
     - 27 of 30 drawn over all modules caught, and the control draw passes

The cluster's surviving mutants are a stuck row crosspoint of one state that no rule uses with that bit, two clock inversions that only move a configuration write or an APB reset release by half a cycle, and three in control logic (a queue request term, a receive buffer index, and the enable of a configuration word that no run reads back in that tile). The tile's are a word enable term that only match SRAM accesses could reach and no match address selects, and two crosspoints (a row bit and a global line) of states that no rule uses with them.

Outcomes the bench accepts either way
-------------------------------------

The interface contract leaves these open, and the bench accepts each outcome it allows.

- An access that overlaps the assertion of a core reset, and a write whose outcome is then unknown (the word reads back as the old or the new value).
- An access in the first three ``apb_clk`` cycles after a core reset, which may be refused (``TILE_STATUS`` reads 0 either way).
- A write cut off by an APB reset, which may or may not have taken effect.

Not covered
-----------

- The 20-bit record offset wrap and the 48-bit byte counter wrap. No run reaches 2^20 bytes on a stream, so the widening of an offset across a wrap, and the upper bits of both byte counters, are not exercised.
- Counter targets above 15, so the upper eight bits of the 12-bit count never toggle.
- ``STATES`` other than 128. The bench cannot read the parameter and assumes 128.
- Scan shift, and ``scan_out``. Only ``scan_en`` low is simulated, and ``scan_out`` is not checked, because a stitched netlist drives it from the last flop of each chain. The chains are shifted by the project's own scan check instead. The RTL's tie-low of ``scan_out`` is therefore seen by no run.
- A ``TILE_CTRL`` write that changes ``STREAM`` and sets ``ENABLE`` at once from the disabled state.
- The state of a staged match SRAM half across a core reset.
- A stall that is still high when a requested enable meets a first byte is set up but not observed. The run checks that the next flow's records arrive complete.
- A fixed phase between ``core_clk`` and ``apb_clk``.
- Gate-level runs. No netlist had been built when the bench was last run.
