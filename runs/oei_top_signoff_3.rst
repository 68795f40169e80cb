oei_top sign-off, whole run on the ECO layout
=============================================

``signoff run signoff/oei_top.toml -j 14 --record`` (sign-off 1.6d) at commit 2b5c32f, on the layout of run ``oei_top_eco_1`` (the flow of 0e32bb3). It ran every check, drc included, in 3,205 s for the longest (drc) and finished at SIGNOFF OPEN: 28 checks pass and the only open item is the n-well count of the lvs check, listed in ``signoff/pending`` as a tool item. It is not SIGNOFF PASS, so the top is not signed off.

::

   PASS  lock size structure design placement crossings equiv bench grid coverage macros
         parasitics electrical slack corners gatesim power mutants rtl exceptions clocks
         constrained sdc ir routing drc levels goals
   N/A   frozen, rebuilt, faults, record (nothing listed); antenna (the kit has no antenna rules)
   OPEN  lvs          6 of 7 items passed
         fail wells: 2562 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3205 s
         note: the deck ran on 584 of the die's 2916 windows; --seed draws others
         note: 628697 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF OPEN oei_top (not signed off): 28 passed; open: lvs

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +34.9 / +197.9 / +285.8 ps (worst: ``load_data[16]`` to ``u_load.ready`` at SS)
   * - setup slack, shift, SS
     - +745.5 ps
   * - hold slack, SS / TT / FF (both modes)
     - +56.5 / +37.5 / +18.5 ps (worst at FF: ``u_jobctl.job_origin[24]`` to ``u_seq.feed_data[63]`` SI)
   * - clock latency (sign-off's figure), skew, port skew, clock slew
     - 487.0 ps, 88.9 ps, 32.5 ps, 35.1 ps
   * - static IR drop, worst rail
     - 1.29% (9.0 mV), against 2%
   * - power, workload at TT
     - 136.3 mW, of which the SRAM macros' budgets and the tiles' own runs 126.3 mW
   * - cells placed in the top
     - 55,259
   * - mutants killed, all / control
     - 86.7% (26 of 30) / 70.0% (14 of 20), at both bars; survivors in ``runs/mutants.rst``
   * - throughput, (d|d) nuclear attraction over 256 charges
     - 13.235 micro-ops per cycle on 14 tiles, 15.126 scaled to 16

The drc check passed in 53 minutes here, where the first whole run (``oei_top_signoff_1``, an earlier sign-off version) had drawn one window a minute and was stopped; this version runs the windows side by side. A run of drc alone on the layout before the ECO, earlier the same day, also passed.

The lvs check's wells item was tried again, as sign-off 1.6d was new: on the layout before the ECO (a run of lvs alone) and in this run it counts the same 2,562 n-wells inside the fourteen tiles (183 row pairs each) and none of their taps, while the tile's own whole run passes the item on the tile's GDS, which the top's GDS holds unchanged. It stays a tool item.
