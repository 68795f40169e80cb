oei_top sign-off, first whole run
=================================

``signoff run signoff/oei_top.toml -j 10 --record`` at commit bf181e4, on the layout of run ``oei_top_final_3``. The run was stopped after 45 minutes, when its drc check had finished 45 of its 584 windows of 10 um (a fifth of the die, as the command draws them for a large die) and was running at about one window a minute on this machine, with other jobs beside it. At that rate the check alone would have taken some nine hours, beyond the session. So this run has no verdict and wrote no figures. The checks that finished before it was stopped:

::

   PASS  lock, size, structure, design, placement, crossings, grid, parasitics, corners, equiv,
         coverage, bench, macros, gatesim, power, rtl, exceptions, clocks, constrained, sdc
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 49 pins over; worst g_tile[6].u_tile/test_mode 8.135 ns (at most 0.3198)
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.019136 ns (at least 0), load_last to u_load.receiving$_DFF_P_/D;
              324 of 17907 endpoints miss, by 1.978 ns in all
   OPEN  lvs          6 of 7 items passed
         fail wells: 2562 n-wells reach no tap (fill every row): 637.767,239.49 um, ... [open: tool: ...]
   not finished: drc (45 of 584 windows), ir, routing, mutants, levels, goals, record

Worst slacks from its timing reports, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 0.0309
     - 0.2097
     - 0.2940
     - 0.0543
     - 0.0170
     - -0.0191
   * - shift
     - 0.7415
     - 0.8695
     - 0.9387
     - 0.0543
     - 0.0170
     - -0.0191

Causes and what followed
------------------------

- Slew: ``test_mode`` and ``scan_en`` are held by case analysis in both modes, which kept port buffers off them and hid their nets, and those of the test enable into the clock gates, from design repair. ``test_mode`` reached the fourteen tiles unbuffered. Some forty other nets ended slightly over the limit after legalizing and the tree. The repair stage now lifts the two constants for port buffering and design repair, and the tree stage runs design repair once more on placement estimates.
- Hold at FF: all but one of the 324 ends are input-port paths (``load_data``, ``load_first``, ``load_last``, ``res_ready``) into the load and result units. Their budgets count from the mean clock arrival, which differs between the flow's session, with the tiles as timing views and both corners loaded, and sign-off's, one corner at a time. Flat timing read them 5 ps above zero, sign-off 19 ps below. The global-route stage now takes these ports 40 ps earlier for hold repair alone. A uniform hold margin of 60 ps was tried first and stopped at the repair's buffer limit (11,609 buffers, 8,820 ends) with -19 ps left, so it was taken back.
- Wells: the 2,562 n-wells are those of the fourteen tiles, 183 row pairs each, every one reported at the middle of its tile. The check traces a tile only to its pins and does not see its taps. The tile's own whole run passes the same check on the same GDS. This stays open as a tool item.
