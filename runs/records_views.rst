Corners of the timing views
===========================

A block's timing view written with several corners loaded in one timer session can take the slow corner's clock-to-output into its fast view, and the level above then reads hold at FF against delays that are too long, which hides hold misses there. Each view of this project is written in a session of its own with one corner loaded: the tile's by ``flow/oei_tile/10_views.tcl`` (``make tile-views``, from an SDC without ``set_driving_cell``), and the top's packaged models by ``flow/oei_top/handoff_model.tcl`` (``make handoff``). This record reads the views that came out and shows that each carries its own corner's delays.

What was run
------------

``make records-views`` at the work tree on 2dfa0cb, with the record script as committed with this record, and once more with ``RECORDS_TILE`` set to the tile's folder of the clean build of release 1.1 (a8c5eca). It reads:

- the tile's three views of run ``oei_tile_final_8``, which the top's sign-off reads for each ``oei_tile`` instance (``build/oei_tile/views/oei_tile_{slow,typical,fast}.lib``). The release build's files are byte for byte the same, and both reads gave the same figures;
- the top's six packaged models of run ``oei_top_final_9``, as committed in ``views/oei_top/``. They are byte for byte the models that ``make handoff`` wrote in the release build.

``scripts/records_views.py`` reads a level's three views, SS, TT and FF, with the Liberty reader of the hand-off checks (``scripts/handoff_liberty.py``), and takes every clock-to-output arc at an ideal clock slew and a 10 fF load: the late figure from the arcs without an ``sdf_cond``, the early one from the arcs with one, which hold the early times. It fails unless every arc is slower at SS than at TT, and slower at TT than at FF, for both the late and the early figure. It also fails unless each view names its corner's supply voltage (0.63, 0.70 and 0.77 V), unless the three views time the same arcs, and on a file or table that it cannot read.

``make records-views-test`` shows it fail on two broken inputs. The first is the tile's slow view with the fast corner's header, which is what a session with several corners loaded writes: it fails on all 160 arcs and names no voltage fault, for example ``pin red_data[105] from clk: late clock-to-output 231.1 ps at typical is not above 329.7 ps at fast``. The second is the slow view given as the fast one, which fails on its voltage and on every arc. The script also failed on a missing file and on a table value that is not a number (tried by hand, not in the test).

Figures
-------

The lines below are ``build/records/views.txt``, as ``scripts/records_views.py`` wrote it.

.. code-block:: text

   oei_tile slow     0.63 V  160 clock arcs  late  290.4 ..  361.3 ps  early  263.2 ..  336.9 ps
   oei_tile typical  0.70 V  160 clock arcs  late  206.4 ..  259.0 ps  early  190.4 ..  243.3 ps
   oei_tile fast     0.77 V  160 clock arcs  late  159.3 ..  202.6 ps  early  149.4 ..  191.9 ps
   oei_tile slow minus typical, late: smallest gap 78.4 ps (pin scan_out[3] from clk)
   oei_tile typical minus fast, late: smallest gap 43.9 ps (pin scan_out[3] from clk)
   oei_tile slow minus typical, early: smallest gap 69.1 ps (pin red_data[24] from clk)
   oei_tile typical minus fast, early: smallest gap 39.5 ps (pin red_data[24] from clk)
   oei_tile: PASS (clock slew 0, load 10 fF)
   oei_top_func slow     0.63 V  190 clock arcs  late  290.1 .. 1905.4 ps  early  273.2 .. 1804.7 ps
   oei_top_func typical  0.70 V  190 clock arcs  late  201.3 .. 1411.0 ps  early  191.8 .. 1341.6 ps
   oei_top_func fast     0.77 V  190 clock arcs  late  151.6 .. 1145.2 ps  early  145.3 .. 1068.8 ps
   oei_top_func slow minus typical, late: smallest gap 88.8 ps (pin apb_pready from apb_clk)
   oei_top_func typical minus fast, late: smallest gap 49.7 ps (pin apb_pready from apb_clk)
   oei_top_func slow minus typical, early: smallest gap 81.4 ps (pin apb_pready from apb_clk)
   oei_top_func typical minus fast, early: smallest gap 46.4 ps (pin apb_pready from apb_clk)
   oei_top_func: PASS (clock slew 0, load 10 fF)
   oei_top_shift slow     0.63 V  190 clock arcs  late  290.1 .. 1905.4 ps  early  273.2 .. 1804.7 ps
   oei_top_shift typical  0.70 V  190 clock arcs  late  201.3 .. 1411.0 ps  early  191.8 .. 1341.6 ps
   oei_top_shift fast     0.77 V  190 clock arcs  late  151.6 .. 1145.2 ps  early  145.3 .. 1068.8 ps
   oei_top_shift slow minus typical, late: smallest gap 88.8 ps (pin apb_pready from apb_clk)
   oei_top_shift typical minus fast, late: smallest gap 49.7 ps (pin apb_pready from apb_clk)
   oei_top_shift slow minus typical, early: smallest gap 81.4 ps (pin apb_pready from apb_clk)
   oei_top_shift typical minus fast, early: smallest gap 46.4 ps (pin apb_pready from apb_clk)
   oei_top_shift: PASS (clock slew 0, load 10 fF)

Every clock arc of both levels is slower at each corner than at the next faster one, by at least 39.5 ps, and the FF views give a little over half the SS delays (the tile's largest late clock-to-output is 202.6 ps at FF against 361.3 ps at SS). So no view carries the slow corner's delays. The top's func and shift models give the same clock-to-output, because the same output registers are timed in both modes; only the input budgets differ. The top's largest figures, up to 1,905 ps at SS, are the ``scan_out`` ports, which are false paths in func mode and run at the 10 ns shift clock in shift mode (Integration notes, Port budgets).

What this does not show
-----------------------

The record compares the views with each other, not with flat timing of the layout. For the top's models that comparison is ``make handoff-check``, whose largest gap is 2.55 ps (``doc/handoff.rst``). For the tile's views there is no comparison with flat timing arc by arc. The top's flat timing (``make top-flat-timing``) reads the tile's gates and SPEF, not its views, so its figures do not rest on them; the top's sign-off reads the views.
