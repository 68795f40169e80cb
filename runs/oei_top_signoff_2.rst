oei_top sign-off on the final layout
====================================

The layout of commit 7612214 (the flow after ``oei_top_signoff_1``: test controls buffered with their constants lifted, design repair after the tree, input ports taken 40 ps early for hold repair at global route) was judged by ``signoff run signoff/oei_top.toml --only`` with every layout, timing and netlist check but drc, and, at commit 7fd047d, by the function checks (bench, coverage, mutants, gatesim) in a run of their own. The drc check is left out because its 584 windows take some nine hours on this machine (``oei_top_signoff_1``).

::

   PASS  size, structure, equiv, placement, crossings, grid, macros, parasitics, corners,
         power, ir, routing, clocks, constrained, exceptions, sdc, levels
   FAIL  electrical   slew/func/SS: 12 pins over; worst u_spine_mid.u_red_gate.u_cell/SE 0.7427 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.02832 ns, scan_in[17] to u_seq.feed_data[21]$_DFF_PP_/SI;
                      8 of 17907 endpoints miss, by 0.108 ns in all
   OPEN  lvs          wells (tool: the tiles' n-wells, see signoff/pending)
   FAIL  goals        the layout run measured no bench figure (goals come from the function run)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +42.0 / +214.2 / +299.0 ps
   * - hold slack, func, SS / TT / FF
     - +48.8 / +4.7 / -28.3 ps
   * - clock latency (sign-off's figure), skew, port skew, clock slew
     - 487.0 ps, 88.9 ps, 32.4 ps, 35.1 ps
   * - static IR drop, worst rail
     - 1.29% (9.0 mV), against 2%
   * - power, workload at TT
     - 136.3 mW, of which the SRAM macros' budgets and the tiles' own runs 126.3 mW
   * - cells placed in the top, SLVT share
     - 54,778, 16.0%
   * - router violations
     - 0

Flat timing of both levels on the same layout (``scripts/flat_timing.tcl``): setup +42.2 ps and hold +34.4 ps at SS, hold -2.6 ps at FF, ``clk`` 448.9 to 539.5 ps at SS with 90.6 ps of skew and 293.9 to 375.2 ps at FF with 81.3 ps, accumulator loop +85.6 ps in every tile. ``scripts/scan_shift`` shifts all 24 chains.

Two further attempts on the open items were not kept. Design repair after the tree with the test constants lifted and a 20% slew margin cleared the slew misses, and taking the scan inputs 40 ps early too was meant to clear their hold, but in that run the route stage's own session read setup at -196.9 ps and hold at -545 ps on the load unit's port paths, so its port timing could not be trusted. An ECO stage on the routed database, in the same two-corner session, read the same kind of figures (956 hold misses, setup -225 ps) and was dropped. The cause, a difference in how the port budgets' mean clock arrival is taken in that session, was not found.

A third attempt on the slew ran design repair at the end of the tree stage, after timing repair, with the test constants lifted, and marked the buffers it would put on the test enable so that later repairs keep them. It put none there: the enable is one OR2x2 at (251.3, 126.1) um driving the nine gates' SE pins from x = 97 to 617 um, and design repair leaves that net as it is with or without the constants. The run was stopped and the change taken back. The net needs buffers placed by a script of its own.
