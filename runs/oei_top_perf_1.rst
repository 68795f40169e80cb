Performance-counter ECO on the released top (run oei_top_perf_1)
================================================================

``make eco-gds`` at 8 threads, on the routed database of run ``oei_top_final_9`` (release 1.1), with the patch ``eco/perf_counters.patch`` and the flow as committed in 59490eb. The stages are those of ``flow/oei_top_eco``: ``patch``, ``place``, ``clock``, ``route``, ``repair`` and ``final``, each saving its database.

Change
------

Synthesis of the patched RTL, with the tile a black box and the released floorplan for wire estimates, gives 28,865 cells against the released 26,461. ``scripts/eco_cones.py`` pairs the two netlists by register name and finds 605 new flops and 5 new clock gates, and no released register missing. Synthesis restructured the logic of 3,507 released registers, which keep their released gates. The proofs of sign-off's equiv check show that the ECO's netlist still computes them as the patched RTL does. The new registers' cones and the new logic of ``apb_prdata`` and ``apb_pslverr`` are copied in, 2,613 cells, which sets the goal on cells added at 5,226.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
   * - patch
     - 2,613 cells and 2,626 nets added, 33 ports driven anew, 245 gates of the released read mux and error response swept, 605 flops swapped to scan flops
   * - place
     - new cells at the mean of the pins they share nets with, then legalized with every released cell locked; 574 moved more than 12 rows, at most 17.7 um
   * - clock
     - each new gate on the tap net of the nearest released gate (``apb_clk``: its nearest leaf), trees under the new gates by the tree builder; 461 ``clk`` flops join chain 20 at the link nearest to them (1,243 flops now), the 144 ``apb_clk`` flops join chain 23 (424)
   * - route
     - 3,058 nets with new or changed pins lose their wires and are routed again incrementally, 0 violations, 0 antenna nets
   * - repair
     - extracted timing, released cells and nets held: 681 buffers on 588 new nets, 250 cells resized, 29 hold buffers; 398 nets routed again, 0 violations
   * - final
     - fill, rule checks (0 markers, 0 antenna nets), extraction, DEF, netlist, SPEF; GDS merged by ``flow/oei_top/gds.py``

Results
-------

Flat timing of both levels is from ``make eco-flat-timing`` (``scripts/flat_timing.tcl``), against the same reports of ``oei_top_final_9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oei_top_final_9``
     - this run
   * - top cells without fill (``scripts/vt_share.py``)
     - 56,778
     - 59,882
   * - SLVT share
     - 13.6%
     - 13.2%
   * - setup, SS, func (flat)
     - +28.0 ps
     - +0.5 ps
   * - hold, FF, func (flat)
     - +9.4 ps
     - +2.6 ps
   * - setup, SS, shift / hold, FF, shift (flat)
     - see ``oei_top_final_9``
     - +673.2 ps / +2.6 ps
   * - accumulator loop in each of the 14 tiles, SS
     - +31.0 ps
     - +31.0 ps
   * - ``clk`` insertion delay of the top's flops, SS
     - 528.4 to 583.2 ps
     - 522.0 to 642.3 ps
   * - ``clk`` skew over every flop of both levels, SS / FF
     - 58.4 / 78.1 ps
     - 120.3 / 86.2 ps
   * - ``apb_clk`` insertion delay, SS
     - 103.6 to 110.4 ps
     - 105.8 to 194.8 ps

The new paths, from a timer session on the final database with its extraction: the worst setup end is ``u_boys_server.lookup_age[2]`` at +0.51 ps (SS), the worst hold end ``u_perf.served_age[6]`` at +26.4 ps (FF), and the read data and error response outputs have +1,055.8 ps of setup and +70.6 ps of hold. The new flops' insertion delays at SS are 548.5 to 550.7 ps under the crossing's held copy, 586.2 to 592.7 ps under the counters' gate, 522.0 to 523.0 ps under the lookup register's gate, 639.1 to 642.3 ps under the ages' gate, and 192.4 to 194.8 ps for the APB registers on ``apb_clk``.

The ages miss the insertion limit of 595 ps by 47.3 ps and take the skew over every flop to 120.3 ps against 100 ps. The 112 ages sit along the spine at x 310 to 405 um, beside the server's request registers, about 100 um from the nearest released gate's tap, so their gate's clock arrives 30 ps after that tap and the tree under it adds about 120 ps. Four placements of their clock were tried, each laid out to the final stage:

.. list-table::
   :header-rows: 1

   * - Ages clocked by
     - Their insertion at SS
   * - their gate on the nearest released gate's tap, with a tree under it (the lookup register then on leaves of the row register's tree, which took it to 605 ps)
     - 586 to 591 ps
   * - their gate cloned three times, each clone beside its registers on the nearest released gate's tap, driving them directly
     - 598 to 614 ps
   * - no gate, each age on the nearest ungated leaf of the released tree, at most six new loads a leaf
     - up to 646 ps
   * - their gate on the nearest released gate's tap, with a tree under it (this run)
     - 639 to 642 ps

The first and the last differ by the age gate's place, which moved with the lookup register's own gate. A tap for the ages of their own on the trunk, balanced like the released taps, was not tried.

Sign-off
--------

The whole run ``signoff run signoff/oei_top_eco.toml --record -j 10`` on this layout is ``oei_top_eco_signoff_1`` (``runs/signoff.csv``). Its frozen check stopped with an error, because sign-off's reader takes an older database schema than the router writes (``incompatible database schema revision 0.139 > 0.129``). With the released top's DEF as the start and the 245 swept gates listed under ``except``, ``signoff run signoff/oei_top_eco.toml --only frozen`` passes 6 of 6 items on this layout:

.. list-table::
   :header-rows: 1

   * - Frozen figure (sign-off 1.6d)
     - Value
   * - cells added (goal at most 5,226, twice the 2,613 of synthesis)
     - 3,349
   * - cells removed (the swept read mux and error response)
     - 245
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 6,904

Its electrical check failed on 11 APB input ports, whose new loads the patch stage had joined to the port's own net, ahead of the released input buffer. The checks after it were run on two more layouts, each built by ``make eco-gds`` with ``ECO_TOP_DIR`` set to its own folder. Each was checked with ``--only electrical,frozen,slack``, through a copy of the configuration that points at that folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off (``--only``)
   * - ``oei_top_perf_2`` (5f4202a)
     - new loads of an input port join behind its released buffer
     - frozen: 2 released cells moved (0.05 and 0.11 um), by the legalizing inside the tree builder, the diodes or the repairs, which ran before the released cells were held; electrical: port buffers pass, 37 scan-enable pins of the new APB registers at 380 ps against 320 ps; slack passes (+23.4 ps setup, +15.8 ps hold)
   * - ``oei_top_perf_3`` (2991a99)
     - released cells held before every step that places; at most six new loads on each released scan-enable net
     - frozen, electrical and slack pass (+23.4 ps setup, +17.3 ps hold); the items that failed are only the two pending rows, which nothing fails under any more, so they are taken out of ``signoff/pending``


Scan
----

``make eco-scan-shift`` shifts every chain of the ECO's netlist through the tiles' netlists. No chain mixes clocks: the ``apb_clk`` flops are on chain 23 alone and the ``clk`` flops on chain 20, and no chain ends on a synchronizer's first stage (the stage never takes a link after one).

Not checked here
----------------

No whole sign-off run has been made on ``oei_top_perf_3``, the layout that the committed flow builds. The whole run on ``oei_top_perf_1`` had not reached its DRC, levels, goals and record checks when this record was written.

The hand-off checks of the ECO's views against flat timing (``make eco-handoff-check``) were not run. The mutant and gate-simulation checks come from sign-off's run, recorded in ``runs/signoff.csv``.
