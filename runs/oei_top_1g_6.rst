1 GHz top (run oei_top_1g_6)
============================

``make GRADE=1g top-final top-gds top-flat-timing`` at 10 threads at commit e269c77, on the 1 GHz tile of ``oei_tile_1g_6``. The top is the ECO's design, the frozen tree with ``eco/perf_counters.patch`` applied, synthesized and laid out in full by the released top's flow: its floorplan, pins, macro placement, grid and clock trunk. The counters, the ages and the new read logic are placed and clocked like every other register, and no pad count is set by hand. The grade's settings are the tile's (``flow/grade_1g.tcl``), except that hold repair at the top keeps LVT buffers. This layout is the same file as ``oei_top_1g_4`` (final DEF ``6925c615...``), built again from the committed flow.

The abstract of the grade's top, ``views/oei_top_1g/oei_top.lef``, is the same file as the released top's ``views/oei_top/oei_top.lef`` (``cmp``).

Attempts
--------

Each row is a whole build from synthesis to the final stage and flat timing of both levels at SS and FF (``scripts/flat_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup at SS, flat
     - Worst hold at FF, flat
     - ``clk`` insertion at SS, every flop
   * - ``oei_top_1g_1``
     - tile ``_5``; hold repair may take the kit's hold cells, as in the tile
     - -89.5 ps, ``load_valid`` to ``u_load.address[2]``
     - -0.5 ps
     - 541.4 to 599.4 ps
   * - ``oei_top_1g_2``
     - clock gates moved to the middle of their registers before the trunk's taps; no hold cells at the top
     - -69.6 ps, ``load_data[22]``
     - not read
     - 553.0 to 613.7 ps
   * - ``oei_top_1g_3``
     - gates on the trunk one stage nearer the root; hold repair on SLVT buffers alone
     - -95.0 ps, ``load_data[2]``; SLVT 39.0% of the cells
     - -12.4 ps
     - 564.6 to 629.1 ps
   * - ``oei_top_1g_4``, ``_6`` (this run)
     - tile ``_6``, with the released tile's pins; the committed flow
     - -13.6 ps, ``load_data[8]`` to ``u_load.address[0]``
     - -5.6 ps, ``res_ready`` to ``u_result.res_last``
     - 552.5 to 613.5 ps
   * - ``oei_top_1g_5``
     - as ``_4``, with the gates moved to the middle of their registers
     - -251.0 ps
     - not read
     - 595.4 to 675.1 ps

Hold cells on the port paths cost up to 114 ps a cell at SS (``HB4xp67`` on ``load_valid`` in ``_1``), which is why the top keeps buffers. SLVT buffers have the smallest ratio of SS to FF delay (1.7, against 1.8 for LVT and 2.0 for RVT), but at the top they took the SLVT share to 39%, over the 28% cap. The gate experiments (``_2``, ``_3``, ``_5``) made the latest tap later, because a gate moved west of the trunk's end hangs on a long wire from the last trunk stage. None of them is kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flat timing of both levels)
     - ECO's top at 900 MHz (``oei_top_perf_7``)
     - This run
   * - setup, SS, func
     - +22.6 ps
     - -13.6 ps, load stream inputs
   * - hold, FF, func and shift
     - +10.2 ps
     - -5.6 ps, result stream input
   * - setup, SS, shift
     - +675.0 ps
     - +448.0 ps
   * - accumulator loop, SS, each of the 14 tiles
     - +31.0 ps
     - +69.2 ps in every tile
   * - ``clk`` insertion delay at every flop, SS
     - 515.8 to 590.1 ps
     - 552.5 to 613.5 ps
   * - ``clk`` skew at every flop, SS / FF
     - 74.3 / 78.9 ps
     - 61.0 / 79.5 ps
   * - ``apb_clk`` insertion delay / skew, SS
     - 105.6 to 194.7 / 89.1 ps
     - 110.8 to 194.3 / 83.5 ps
   * - top cells without fill; SLVT share
     - 59,926; 13.2%
     - 54,489; 23.2% (12,631 SLVT, 35,612 LVT, 6,246 RVT)
   * - hold buffers at the top
     - not counted
     - 7,358

The worst path of each class at SS (setup) and FF (hold), from ``make GRADE=1g records-paths``:

.. code-block:: text

   load stream inputs      SS setup  -13.6  load_data[8] -> u_load.address[0]
   load stream inputs      FF hold    -2.8  load_data[1] -> u_load.tag_valid[3]
   result stream input     SS setup  +11.1  res_ready -> u_result.res_data[51]
   result stream input     FF hold    -5.6  res_ready -> u_result.res_last
   from spine registers    SS setup  +15.8  u_spine_west.red_data[0] -> u_reduce.total_sum[130]
   through the tiles' feed SS setup +122.3  u_spine_mid.feed_data[126] -> g_tile[13] feed_data_q[126]
   accumulator loop        SS setup  +69.2  g_tile[11] acc[2][78] -> acc[2][119]
   APB inputs              SS setup +1318.3 apb_paddr[4] -> apb_prdata[10]

Power at TT on the workload at 1 ns (``make GRADE=1g records-power``, ``build/records_1g/power.txt``): 190.9 mW in the cells and the SRAMs' Liberty power, 221.3 mW with the SRAM budgets as sign-off counts them. Each tile draws 10.856 to 10.866 mW, against 9.22 mW at 900 MHz, and the grade's configuration gives sign-off 10.87 mW a tile. Leakage is 1.16 mW in the cells, 686 uW of it in SLVT cells, and 1.16 mW in the SRAM macros. That record was written with the ECO's sign-off figure as its comparison, because the grade's top had no sign-off figure yet.

Sign-off
--------

``signoff run signoff/oei_top_1g.toml --record -j 8`` at 52c1166 (``oei_top_1g_signoff_1``, 3,912 s) gives SIGNOFF FAIL: 29 checks pass, and the slack check fails on setup at SS alone.

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.026724 ns (at least 0), load_data[8] to u_load.address[0]$_DFFE_PP_/D; 42 of 19389 endpoints miss, by 0.1478 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL oei_top_1g (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ECO's top at 900 MHz (``oei_top_eco_signoff_3``)
     - This run
   * - setup at SS / TT / FF, func
     - +18.0 ps at the worst corner
     - -26.7 / +113.8 / +180.4 ps
   * - hold at SS / TT / FF, func and shift
     - +17.9 ps at the worst corner
     - +41.4 / +32.1 / +12.1 ps
   * - clock latency / skew / port skew
     - 522.2 / 82.1 ps
     - 545.6 / 75.3 / 49.3 ps
   * - static drop
     - 1.29%
     - 1.34%
   * - power at TT on the workload / leakage
     - 193.2 mW
     - 220.2 / 1.48 mW
   * - micro-ops a cycle scaled to 16 tiles / Boys latency / counter mismatches
     - 15.157 / 9 / 0
     - 15.157 / 9 / 0
   * - coverage of lines / branches; mutants caught
     - see ``oei_top_eco_signoff_3``
     - 99.86% / 99.79%; 90%
   * - DRC windows, router violations
     - clean
     - 0, 0

The four-state check after reset runs on the same patched RTL as the ECO's (``make eco-xprop-check``, in CI) and passes.

Causes of what is open
----------------------

The load and result stream inputs are timed from the mean clock arrival, which a tile register near 580 ps gives, while their capture registers in the west region sit on a tap whose earliest arrival at SS came 104 ps before that reference and whose latest at FF 110 ps after it (``load_valid`` to ``u_load.address[2]`` in ``oei_top_1g_1``; the 5% derate on either side over some 450 ps of tree, and the tap's place). Hold at FF then needs some 120 ps of path delay, which costs about twice that at SS, against the 517 ps that the 450 ps budget leaves.

The clock insertion delay exceeds 595 ps because every tap is padded to the latest one, and here that is the Boys rows' clock gate (768 registers), which placement left 112 um east of its registers: its tap came 11 ps after the latest tile tap in the pad rounds, and the fine pads then ratcheted the target up by 15 ps (``latest tap`` 618 to 633 ps in the tree stage's log). Moving gates amid their registers, which cured it in the tile, here put them beyond the trunk's end.

Not checked here
----------------

``make GRADE=1g top-scan-shift`` shifts every chain of this netlist through the tiles' netlists: all 24 chains shift, 0 bits wrong. The whole sign-off run of this layout is ``oei_top_1g_signoff_1``. The hand-off model check of the grade's top was not run.
