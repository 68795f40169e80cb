Performance-counter ECO on the released top (run oei_top_perf_7)
================================================================

``make eco-gds`` at 8 threads at commit e329aac (the flow of release 1.2's commit c1093ff), on the routed database of run ``oei_top_final_9`` (release 1.1), with the patch ``eco/perf_counters.patch``. The stages are those of ``flow/oei_top_eco``: ``patch``, ``place``, ``clock``, ``route``, ``repair`` and ``final``, each saving its database. The layout was built twice, in ``build/oei_top_eco_8`` and in ``build/oei_top_eco``, and the two DEFs have the same SHA-256 (``b9f03f0e...``). This run follows ``oei_top_perf_1`` (``runs/oei_top_perf_1.rst``), whose two open items it closes: the clock insertion delay and skew of the new flops.

Change against oei_top_perf_1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - What changed, and why
   * - patch
     - A changed output port keeps its released output buffer beside the pin, and the new cone's last gate drives the buffer's input. Driven straight from the new cones, 14 APB outputs ran wires of about 25 um from gates that the repair could not move. The hand-off model, which counts the pin's load alone, then read every arc into them 7 to 11 ps early against flat timing (394 faults of ``make eco-handoff-check`` on ``oei_top_perf_5``). The stage now sweeps 212 released gates, not 245, and the ``[frozen]`` table lists those 212.
   * - clock
     - The gates of the Boys server's 112 ages and of the counters (197 flops) move to the middle of their registers. Each takes the nearest tile-column tap, which the trunk reaches about 130 ps before the released gates' taps, behind pad buffers of the released trunk's kind (``BUFx4_ASAP7_75t_L``): three for the ages and two for the counters (``eco_early_gates`` in ``flow/oei_top_eco/settings.tcl``).
   * - place, route, repair, final
     - unchanged

Attempts at the clocks of the new flops
---------------------------------------

Each row is a layout built to the final stage in its own folder. The insertion figures are the flow's final-stage report at SS, or the timer on the final database and its extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock of the ages and the counters
     - Outcome
   * - ``oei_top_perf_1`` to ``_3``
     - each new gate on the tap net of the nearest released gate
     - ages 639 to 650 ps, against 595; skew 120 to 130 ps, against 100
   * - ``oei_top_perf_4``
     - the ages' gate at the middle of its registers on the nearest tile-column tap, no pads
     - ages 478.5 to 486.9 ps, clk 478 to 588 ps, skew 110 ps, setup -16.2 ps
   * - ``oei_top_perf_5`` (ef8a652)
     - as ``_4``, three pads ahead of the gate
     - ages 562.5 to 567.0 ps; flat: clk 519.7 to 589.4 ps, skew 69.7 ps at SS and 82.6 ps at FF
   * - ``oei_top_perf_6``
     - as ``_5``, with the released output buffers kept
     - the counters, still on a released gate's tap, at 594.3 ps, 0.7 ps under the limit; setup +2.0 ps
   * - ``oei_top_perf_7`` (e329aac, this run)
     - the counters' gate too on a tile-column tap, two pads
     - counters 550.8 to 558.6 ps, ages 561.1 to 565.4 ps, clk 515.8 to 590.1 ps over both levels, skew 74.3 ps at SS and 78.9 ps at FF
   * - ``oei_top_perf_8``
     - as ``_7``, with ``repair_design -max_wire_length 30`` on the new nets, against the model gap at ``apb_prdata[0]`` (below)
     - setup -296.8 ps after the repair; not kept

The pad counts come from ``oei_top_perf_4``: the ages came 40 to 100 ps before the released registers (528 to 583 ps), and a pad of this kind adds about 25 ps. They are set by hand, as the released trunk's pads were tuned by rounds; the counters take one pad less for their larger tree.

Results
-------

Flat timing of both levels is from ``make eco-flat-timing`` (``scripts/flat_timing.tcl``) on this layout, against the same reports of ``oei_top_final_9``. The frozen figures and sign-off's slack and clocks are from ``signoff run signoff/oei_top_eco.toml --only electrical,frozen,slack,clocks,corners,parasitics,routing -j 5`` on this layout (``oei_top_eco_check_7``, all seven checks pass).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oei_top_final_9``
     - this run
   * - top cells without fill (``scripts/vt_share.py``)
     - 56,778
     - 59,926
   * - SLVT share
     - 13.6%
     - 13.2%
   * - setup, SS, func (flat)
     - +28.0 ps
     - +22.6 ps
   * - hold, FF, func (flat)
     - +9.4 ps
     - +10.2 ps
   * - setup, SS, shift / hold, FF, shift (flat)
     - see ``oei_top_final_9``
     - +675.0 ps / +10.2 ps
   * - setup / hold, sign-off (worst of SS, TT and FF, both modes)
     - +17.1 ps / +17.8 ps (``oei_top_signoff_6``)
     - +18.0 ps / +17.9 ps
   * - accumulator loop in each of the 14 tiles, SS
     - +31.0 ps
     - +31.0 ps
   * - ``clk`` insertion delay, every flop of both levels, SS
     - 528.4 to 583.2 ps
     - 515.8 to 590.1 ps
   * - ``clk`` skew over every flop of both levels, SS / FF
     - 58.4 / 78.1 ps
     - 74.3 / 78.9 ps
   * - ``apb_clk`` insertion delay, SS
     - 103.6 to 110.4 ps
     - 105.6 to 194.7 ps
   * - sign-off's clock latency and skew
     - 503.0 ps / 71.0 ps (``oei_top_signoff_4``, on ``oei_top_final_8``)
     - 522.2 ps / 82.1 ps

The new flops' insertion delays at SS, from a timer session on the final database with its extraction: 550.8 to 558.6 ps for the counters, 561.1 to 565.4 ps for the ages, 515.8 to 516.3 ps for the lookup register (on a released gate's tap, no tree), 545.7 to 585.5 ps for the crossing's registers with the held copy, and 192.8 to 194.7 ps for the APB registers on ``apb_clk``.

.. list-table::
   :header-rows: 1

   * - Frozen figure (sign-off 1.6d)
     - Value
   * - cells added (goal at most 5,226, twice the 2,613 of synthesis)
     - 3,360
   * - cells removed (the swept read mux and error response, listed under ``except``)
     - 212
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 7,117

Scan
----

``make eco-scan-shift`` shifts every chain of the ECO's netlist through the tiles' netlists: all 24 chains shift, 0 bits wrong. The 461 ``clk`` flops join chain 19 (1,243 flops) and the 144 ``apb_clk`` flops chain 23 (424 flops), so no chain mixes clocks.

Hand-off views
--------------

``make eco-handoff-built eco-handoff-views`` built the views from this layout into ``build/handoff_eco`` and copied them to ``views/oei_top_eco/`` (c1093ff). ``make -k eco-handoff-check`` on them, before any whole sign-off run of this layout:

- abstract check: pass; model checks of the shift mode at SS and FF: pass.
- model checks of func mode: 4 faults at SS and 3 at FF, all on ``apb_prdata[0]``. The model's earliest clock-to-output and the earliest arcs from ``apb_paddr[2]``, ``[3]`` and ``[4]`` read 8 to 15 ps below flat timing, outside the 5 ps tolerance. The side is the safe one for a receiver's hold, but the check is two-sided and fails. That bit's last new gate, an ``INVx1_ASAP7_75t_SL``, drives 48 um of wire to the released output buffer. The cause of the gap was not found, and the one repair tried (``oei_top_perf_8``) broke setup. This stays open.
- files check: 3 faults, because it compares the package with sign-off's whole run, and ``build/signoff/oei_top_eco`` then held an older partial run. Its configuration was the released top's until 00ecae5.

Not checked here
----------------

The whole sign-off run on this layout is that of release 1.2 (``runs/release_1.2.rst``).
