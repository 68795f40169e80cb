Integration notes
=================

Spirula-OEI is delivered as one hardened top level, ``oei_top``, that contains its fourteen tiles and nine SRAM macros. The chip places four copies beside the two-electron engines, with the NoC router and the management block as neighbours on the west side. It balances the block's clock against the neighbouring engines, times the block from its Liberty models and connects its supplies on M8 and M9. The layout figures on this page are from run ``oei_top_final_8``, whose nets, timing and views the release layout ``oei_top_final_9`` repeats byte for byte; the two differ only in the flavour of taps and fill. Sign-off's figures are from the whole run ``oei_top_signoff_6`` of release 1.1, which gives the top SIGNOFF PASS (record "Release 1.1").

Placement
---------

The block is a rectangle of 1071.36 x 267.84 um, 286,953 um2 (the die area of ``build/oei_top/final.def``), four times as wide as it is high. Its origin is the southwest corner, and the abstract (Hand-off views, Abstract) gives it as a ``BLOCK`` of that size. Every port except ``clk`` leaves the west edge, grouped by interface in the order of the data flow. The pins are 0.084 x 0.024 um rectangles on M4, two tracks (0.096 um) apart.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 30

   * - Group
     - Ports
     - Layer
     - Place (um)
   * - load
     - ``load_valid``, ``load_ready``, ``load_first``, ``load_last``, ``load_data``
     - M4
     - west edge, y = 134.69 to 159.55
   * - reset
     - ``rst_n``, ``apb_rst_n``
     - M4
     - west edge, y = 134.40 and 134.50
   * - APB
     - ``apb_clk`` and the ``apb_*`` ports
     - M4
     - west edge, y = 126.43 to 134.30
   * - result
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data``
     - M4
     - west edge, y = 96.58 to 109.06
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4
     - west edge, y = 91.78 to 96.48
   * - clock
     - ``clk``
     - M7
     - south edge, x = 1070.21 to 1070.24, at the southeast corner

Positions are the lower edges of the pins as the abstract gives them. M1 to M7 are obstructed over the whole die except for an opening round each pin, so the chip routes over the block on M8 and M9 only.

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are pins on every strap of the block's M8 and M9 mesh, as the abstract gives them, so that the chip's mesh can join them on either layer. Each strap is 2 um wide and crosses the whole die. M8 and M9 hold no signal wire and no other shape of the block, and a chip wire over the block on these layers must keep clear of the straps.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Layer
     - Direction
     - ``VDD`` straps, centred at
     - ``VSS`` straps, centred at
   * - M8
     - horizontal
     - y = 14.66 + 12.5k um, 21 straps
     - y = 20.91 + 12.5k um, 20 straps
   * - M9
     - vertical
     - x = 14.66 + 25k um, 43 straps
     - x = 27.16 + 25k um, 42 straps

Bumps
~~~~~

The static drop inside the block was analysed with the supplies fed at assumed bump positions on M9, on a 50 um grid for each rail, with ``VDD`` bumps at (12.5 + 50i, 12.5 + 50j) um and ``VSS`` bumps at (50 + 50i, 37.5 + 50j) um from the block's origin, 132 and 105 of them over the die. Each 16 um pad covers an M9 strap of its own net. Sign-off feeds each rail at three points on that strap, 6 um apart along it, which ``scripts/bump_sources.py`` writes into ``signoff/oei_top.bumps.toml`` from the same figures. The chip's bump map must place a pad over each of these points, or the drop must be analysed again with the chip's own positions.

Clocks
------

``clk`` must enter at the southeast corner, where the chip's clock spine drops. Inside the block it runs north to a feed 4 um inside the east end of the spine, which carries it west along the spine's middle line to a root at x = 584.2 um. From the root one branch runs west to the middle of the west region and one back east to the east end. Every tap hangs on the branch, so no tap lies more than half the run from the root. Pad buffers beside each tap balance every flop of both levels, the tiles' flops included, to one insertion delay within the specification's 595 ps (Floorplan, Clock trunk). With the earlier single trunk from the east end (run ``oei_top_final_7``) the skew through the hierarchy was 125.3 ps at FF, and the root midway brings it to 74.4 ps (run ``oei_top_final_15``), so the 100 ps target holds at both corners.

``apb_clk`` comes from the management processor and has no phase relation to ``clk``. Its tree is built by the tree builder alone, from the pin at the west edge. Both clocks must run while either reset is asserted (Resets).

The insertion delays below come from flat timing of both levels on the routed layout (``make top-flat-timing``, reports ``flat_slow_func.rpt`` and its like in ``build/oei_top/reports/``), which read the committed constraints, with their 5% derates and the ``BUFx4_ASAP7_75t_L`` driving cell on every input, the clock pins included. Func and shift mode give the same figures. The reports list every clock tap and tile.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Flat timing, run ``oei_top_final_15``
     - SS (ps)
     - FF (ps)
   * - ``clk``, all 130,337 flops of both levels
     - 524.0 to 582.8, skew 58.8
     - 373.2 to 447.6, skew 74.4
   * - ``clk``, the top's own flops and SRAMs
     - 524.0 to 578.5
     - 380.7 to 447.6
   * - ``clk``, the tiles' flops
     - 529.1 to 582.8
     - 373.2 to 438.2
   * - ``apb_clk``
     - 93.8 to 98.0, skew 4.2
     - 56.9 to 60.6, skew 3.7

The Liberty models (Hand-off views, Timing models) give the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock, the earliest and latest arrival at any register of both levels. These are nominal, without derates, and count from an ideal edge at the clock pin, so the chip derates them itself. The figures below are the rising-edge values at zero input slew, the point that ``make handoff-check`` compares with flat timing.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Func models of ``oei_top_final_15``
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, min to max
     - 420.2 to 526.0
     - 351.7 to 444.6
     - 313.1 to 414.7
   * - ``apb_clk``, min to max
     - 62.1 to 69.0
     - 49.6 to 55.3
     - 42.7 to 47.9

The minimum is the earliest arrival on the early path, and the maximum the latest on the late path. Even without derates, the two paths' arrivals differ at the registers, so the models' range is wider than the block's skew. ``make handoff-check-model`` times both paths in flat sessions, which gave every insertion figure of the func models of ``oei_top_final_15`` exactly.

Port budgets
------------

The budgets count from the mean arrival of the port's clock at the block's registers, clock gates left out, and the register nearest that mean is the reference of every budget. The chip's clock balancing must hold the neighbours' registers at that mean. Timed as sign-off times the top, with the constraints' derates, run ``oei_top_final_8`` puts the mean arrival of ``clk`` at 522.3 ps at SS, 426.4 ps at TT and 380.0 ps at FF, and that of ``apb_clk`` at 101.4, 75.1 and 60.6 ps (Hand-off views, Constraints). Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 10 fF. A budget is the latest arrival at an input or the latest required time at an output. The earliest is 0 ps at every port.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Ports, func mode
     - Budget
     - Clock
   * - ``load_*``, both directions
     - 450 ps
     - ``clk``
   * - ``res_*``, both directions
     - 500 ps
     - ``clk``
   * - ``apb_*``, ``apb_rst_n``
     - 4 ns
     - ``apb_clk``
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - 445 ps (40% of the period)
     - ``clk``
   * - ``scan_in[23]``, ``scan_out[23]``
     - 4 ns
     - ``apb_clk``

``rst_n`` and ``apb_rst_n`` are asynchronous. Their assertion is bounded to one cycle of their clock after the budget, and their release is synchronized inside the block. In func mode ``scan_en`` and ``test_mode`` are held low, and ``scan_out[22:0]`` are false paths for setup. In shift mode both clocks run at 10 ns and every port has a budget of 4 ns, with ``scan_en`` against both clocks. The packaged SDC of each mode and corner holds these budgets with the reference register and the reset bounds written out, and is read without any other file (Hand-off views, Constraints).

Resets
------

The two resets are independent, and neither order of assertion or release is required. Each takes effect at the first rising edge of its own clock after its input falls, and ends at the third rising edge after the input rises (Interface, Resets). Each must be held low for at least 64 cycles of ``clk`` and 4 cycles of ``apb_clk``, with both clocks running. At power-up both can be asserted together, as the testbench does. An APB access or a stream transfer may start in the first cycle after its domain's reset ends.

Each reset is registered in its own domain, and that register gates ``load_ready``, ``res_valid`` and ``apb_pready``, so these outputs fall at the first clock edge after the reset is asserted and never change between edges (Design review, R2-4).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect on a job in flight
   * - ``rst_n`` alone
     - The job stops. Its results not yet streamed are lost, and every table's and buffer's tag becomes invalid, so the host must load the Boys tables, the pair table and the charge buffer again. The APB domain reports the job with ``STATUS.ABORTED`` set and ``BUSY`` clear, which raises ``apb_irq`` when enabled (Design review, R2-3). A packet cut by the reset is discarded, and after the release the load unit drops beats up to the next ``load_first``, so the NoC must send each unfinished packet again from its header (Design review, R2-5).
   * - ``apb_rst_n`` alone
     - The APB registers are cleared, ``IRQ_ENABLE`` included. The job runs on and streams its results, but its completion is not reported. ``STATUS.BUSY`` reads 1 after the release until the core has confirmed that it is idle, so the host can start a new job once ``BUSY`` reads 0 (Design review, R2-3).
   * - both
     - Everything is cleared as for each alone.

``test_mode`` bypasses the reset synchronizers, so in test the chip's test controller drives both resets directly, and it holds them released during shift.

Registers and streams
---------------------

The management processor drives the block over APB without wait states. The register file holds an identification word, a control register with ``START`` and ``CLEAR``, a status register (``BUSY``, ``DONE``, ``OVERFLOW``, ``ABORTED``, ``REJECTED``), an interrupt enable, the job descriptor from 0x010 to 0x034 (operator and shell classes, counts, accumulator window, tags and the multipole origin) and the element count of the last job. Accesses to unlisted addresses, writes to read-only registers and writes to the descriptor while ``BUSY`` is set are answered with ``apb_pslverr``. The full map is in Interface, APB registers.

A job runs as follows:

1. The host loads the three Boys tables once after each ``rst_n``, then a pair table and, for nuclear attraction, a charge buffer, each with a tag.
2. It writes the descriptor, naming the buffers and their tags, and sets ``CTRL.START``.
3. The job waits with ``BUSY`` set until its buffers hold complete loads with those tags and a result buffer is free (Interface, Job admission), then runs and streams its elements.
4. ``STATUS.DONE`` is set, and ``apb_irq`` raised when enabled, once the last element is in the result buffer.

A ``START`` with a field out of range, or while ``BUSY`` is set, sets ``REJECTED`` and starts nothing.

The load stream takes 256-bit beats with ready and valid. A packet is a header beat, marked by ``load_first``, and data beats up to the one marked ``load_last``. The header gives the kind of table or buffer, its index, the first word address, the word count (1 to 256) and the tag. A tag becomes valid only when exactly the word count has arrived. While a job runs, a packet into a buffer that the job reads waits after its header, with ``load_ready`` low, until the job has read its last word. The header fields, the word formats and the rules where loads meet other traffic are in Interface, Load stream.

The result stream gives 128-bit beats with ready and valid, two FP64 elements to a beat (element ``2i`` in the low half) and ``res_last`` on a job's last beat. Jobs stream in start order, and ``res_valid`` and ``res_data`` hold while ``res_ready`` is low (Interface, Result stream).

Scan
~~~~

Every flop except the four reset synchronizer stages is on one of 24 chains, 16 through the tile rows and 8 through the top's own flops. In shift both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are high and both resets are held released. Chains 0 to 22 shift on ``clk`` and chain 23 on ``apb_clk``. The shift simulation of run ``oei_top_final_8`` (``make top-scan-shift``) traced these lengths and shifted every chain.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops each
     - Clock
   * - 0 to 15
     - 7,791 or 7,798
     - ``clk``, seven tiles of the north or south row
   * - 16 to 22
     - 782
     - ``clk``
   * - 23
     - 280
     - ``apb_clk``

Some chains invert the bit shifted in and some do not. The scan description (Hand-off views, Scan description) gives each chain's length, polarity, clock and pins for the tester flow, and lists every scan flop in chain order. Hold at ``scan_in`` and ``scan_en`` does not depend on the shift period, so the chip must time it with the shift models.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on the M8 and M9 mesh above. The specification's static drop of 3% per rail is shared as 1% inside the tile and 2% in the top's grid.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Figure
     - Value
     - Run
   * - static drop, worst rail, sign-off, with each tile at its workload power of 9.23 mW
     - 1.29% (VSS, at the SRAM macros), against 2%; 0.74% at the worst tile (VDD)
     - ``oei_top_ir_1``, record "Tiles' workload power in the top's drop analysis"
   * - static drop inside the tile
     - 0.27%, against 1%
     - ``oei_tile_signoff_3``
   * - power, sign-off, the tiles at their workload power of 9.23 mW
     - 192.7 mW
     - ``oei_top_ir_1``
   * - power, the design on the workload at TT (tiles 129.1 mW, top 10.6 mW, SRAMs 23.4 mW)
     - 163.2 mW, 193.6 mW with the SRAM budgets
     - record "Power at TT on the workload"
   * - SLVT share of cells, top
     - 13.6% (7,741 of 56,778)
     - ``oei_top_final_8``, ``scripts/vt_share.py``
   * - SLVT share of cells, tile
     - 3.0% (1,108 of 37,213)
     - ``oei_tile_final_8``, record "Threshold flavours of the placed cells"

Sign-off's power check simulated the bench's workload run (``test=workload``, (d|d) nuclear attraction over 256 charges) on the final netlist in func mode, with ``clk`` at 1.111 ns and ``apb_clk`` at 10 ns, and took the power at the typical corner (TT, 0.7 V) with extracted parasitics. Glitches are not counted. Each SRAM macro is counted at its Liberty power and the specification's budget, 4.0 mW for a 256x256 macro and 1.2 mW for a 256x64 macro, and each tile at 9.23 mW, the largest tile of the power record on the top's workload. Sign-off's drop analysis draws each tile's current through the vias from the top's M7 straps into the tile's M6 supply pins (13.3 to 14.4 mA a tile on VDD, against the 13.19 mA of 9.23 mW). The worst drop lies at the SRAM macros at the west end, away from the tiles, so the figure did not move when the tiles' power was added; at the tiles it is 0.46 to 0.74%, to which the tile's own 0.27% adds. Both figures draw their power through the bump points above, so a chip workload that draws more, or other bump positions, needs the drop analysed again.

Cell counts for the Vt mix leave out taps, fill and decaps. The top's share fell from 20.5% in run ``oei_top_final_7`` to 13.6%, and both levels are well inside the 28% limit. Leakage by flavour is in the power record: SLVT, 4.0% of the cells, gives 84% of the cells' leakage at TT.

The 1 GHz grade
---------------

The 1 GHz grade (``make GRADE=1g``) fits the same slot. Its top's abstract, ``views/oei_top_1g/oei_top.lef``, is the same file as ``views/oei_top/oei_top.lef``, so placement, pins, obstructions and supplies are as above, and so are the port budgets in nanoseconds (load stream 450 ps, result stream 500 ps, APB 4 ns). The reset, test and core scan ports take 40% of the 1 ns cycle, 400 ps, where the released top gives them 445 ps. Its timing models are in ``views/oei_top_1g/``, and ``make GRADE=1g handoff-built`` builds them with the rest of the package in ``build/handoff_1g/``.

The chip must time the grade with a 1.000 ns core clock. Flat timing of the grade's top (run ``oei_top_1g_19``) puts ``clk`` at 532.1 to 592.3 ps at SS, later than the released top's 524.0 to 582.8 ps, with a skew of 60.1 ps, and the mean arrival that the port budgets count from moves with it. Sign-off gives the grade's top 220.2 mW at TT on the workload, with each tile at 10.87 mW. The grade's top is not signed off: its load stream's paths into job admission miss setup at SS by up to 14.9 ps in sign-off (Open items).

Open items
----------

These are the known weaknesses of the block as delivered, with the run or record that shows each.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Shown by
   * - The top's mutant checks are thin. Sign-off's own draw catches 27 of 30 and 14 of 20, exactly at the control bar. The draw of ``--seed 2`` catches 21 of 30, below the bar of 26, and its nine survivors are argued unreachable, unobservable or equivalent, with no test proposed. The draw of ``--seed 3`` catches 28 of 30 and 15 of 20.
     - the mutant record, on the bench with its directed jobs
   * - Setup is thin. Flat timing reads +28.0 ps at SS, at the load port's inputs (``u_load.tag_valid[1]``), and sign-off +17.1 ps. Hold at FF is +9.4 ps on ``u_result.res_data``. Both streams' budgets must be held by the chip as given.
     - ``oei_top_final_8``; ``oei_top_signoff_6``
   * - The SRAM macros have only typical views. Their paths at SS and FF are timed on those views with twice the cell derate, so figures that rest on them are estimates.
     - the constraints of both modes
   * - Sign-off's Boys latency goal is judged on the model's figure (8 cycles), which the bench prints. Monitors in every tile measure 9 cycles for the uncontended lookups, against the limit of 10, but sign-off refuses a bench that binds into the design, so they run only in the project's own runs. This holds for release 1.1's top. The ECO's top reports the figure in ``PERF_BOYS_LATENCY``, and its sign-off bench reads 9 there.
     - record "Top bench, measured Boys latency and throughput"; Design review, R3-1
   * - The pair tables and charge buffers pass a 2:1 buffer select and the sequencer's feed select before the feed register, against the plan's rule that every macro output is registered before logic. The path meets the clock in the routed top.
     - flat timing of ``oei_top_final_8``
   * - The tile's feed clock gate takes its enable from the ``feed_valid`` input pin, not from an input register, so one enable path starts at the tile's boundary. It has 140.5 ps of slack in the tile alone. The top's flat timing covers it, but its slack there was not read out.
     - record "Clock gating in the routed netlists"
   * - The insertion delay at SS is within 8.2 ps of its 595 ps limit, on the flops of tiles 4 and 11.
     - flat timing of ``oei_top_final_8``
   * - ECO's top (release 1.2): the model of func mode reads the earliest arrivals at ``apb_prdata[0]`` 8 to 15 ps below flat timing (clock-to-output from ``apb_clk`` and the arcs from ``apb_paddr[2]`` to ``[4]``), outside the hand-off tolerance of 5 ps. The model is the earlier, so a receiver's hold check on it is pessimistic there; its setup arcs agree.
     - ``make eco-handoff-check``; ``runs/oei_top_perf_7.rst``; Design review, E-8
   * - ECO's top: the cause of that gap is the router's joint timing of two gate inputs that carry one net, which flat timing applies and the model writer does not (layout ``oei_top_perf_9``, 3 faults at SS and 3 at FF). Its ``apb_clk`` registers now end within 11.4 ps of each other.
     - ``runs/oei_top_perf_9.rst``; Design review, R6-1 and R6-3
   * - 1 GHz grade: the top misses setup at SS by 14.9 ps on ten ends of job admission and the load unit, behind ``load_data``, and flat timing gives setup -10.2 ps and hold at FF -2.7 ps on the same paths. ``clk`` reaches every flop within 592.3 ps.
     - ``oei_top_1g_signoff_4``; ``runs/oei_top_1g_19.rst``; ``signoff/pending``
   * - ECO's top: the clock gates of the Boys server's ages and of the counters hang on tile-column taps behind pad buffers set by hand, and their flops end 20 to 30 ps before the released registers under the same region's gates. A change to the trunk must check them again.
     - ``make eco-flat-timing``; ``runs/oei_top_perf_7.rst``; Design review, E-7

Building the views
------------------

Every view is rebuilt from the committed files by make. A stage is redone when the content of a committed input changes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make tile-views``
     - the tile from RTL to GDS, with its LEF abstract, Liberty at SS, TT and FF, netlist, DEF and SPEF in ``build/oei_tile/views/``
   * - ``make top-gds``
     - the top's layout through the merged GDS in ``build/oei_top/`` (``final.def``, ``final.v``, ``final.spef``, ``final.gds``)
   * - ``make handoff HANDOFF_RUN=NAME``
     - the hand-off package in ``build/handoff/``: abstract, Liberty models of func and shift mode at SS, TT and FF, SPEF of each corner, netlist, DEF, GDS, the SDC of each mode, the scan description and a manifest naming the layout run ``NAME``
   * - ``make handoff-views``
     - the abstract, the models and the scan description copied to ``views/oei_top/``
   * - ``make handoff-check``
     - the models against flat timing, the abstract against the DEF, and the packaged files against the layout and sign-off
   * - ``make handoff-test``
     - each of those checks on a spoiled input, which must fail

``make handoff`` fails without a run name, and its variables choose the layout, tile views and sign-off run that are packaged (Hand-off views, Building). The reference model is in ``model/`` (Python 3.11 with NumPy).
