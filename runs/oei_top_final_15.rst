Top on the widened tile, the clock pads and the pins (runs oei_top_final_10 to oei_top_final_15)
================================================================================================

``make top-final top-gds`` at 8 threads, on the tile of ``oei_tile_final_9`` (14-bit wrap count), then ``make top-flat-timing``. The flat check now fails on a miss (``scripts/flat_timing_check.py``), so these were the first runs judged against the specification's 595 ps insertion delay and 100 ps skew by a check that can fail.

Runs ``_10`` to ``_13`` were synthesized from RTL whose reduction counted the magnitude's leading zeros twice once the wrap count was 14 bits wide (fixed at commit 615601d, found by the top testbench). Their RTL differs from ``_14``'s in one line of the reduction's normalizer, and they decided only the clock changes below. ``_15`` is the layout that is signed off.

Cause
-----

The first top on the widened tile put ``clk`` at up to 612.8 ps at SS (``oei_top_final_10``), where release 1.2's top read 586.8 ps. The tile was not the cause: the released tile, rebuilt at 75bc656, has a mean register arrival 2.4 ps later than the widened tile's. The tree stage's pad rounds were:

.. code-block:: text

   clock pads, round 5: 33 fine added at 21.6 ps each, latest tap 610 ps
   clock pads, round 6: 62 fine added at 11.3 ps each, latest tap 607 ps
   clock pads, round 7: 16 fine added at 22.7 ps each, latest tap 634 ps

Round 5 gained only 11.3 ps a pad on average with the margin, because other taps moved while the pads were legalized, so round 6 sized its pads at half their delay and put in twice too many. Up to 60 ps overshoot followed (``west22`` 573 to 634 ps), and since every tap is padded to the latest one, every other tap followed it.

Fix
---

- A round's delay per pad is never taken below the cell's own delay with the 20% margin. At the bare delay (``_11``) one fine pad still went into gaps of 16 to 19 ps and gained 21 ps, so the latest tile crept up by about 3 ps a round.
- The tiles set the target. Register taps aim 6 ps ahead of the latest tile, because the estimate of a register tree errs by 14 to 20 ps against flat timing (``col0`` read 614 ps in the estimate of ``_11`` and 599.8 ps flat), and a register tap that overshoots no longer pulls the others after it (``_12``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latest tap, tree estimate
     - ``clk`` at SS, flat
     - Skew SS / FF
     - Flat setup SS, hold FF
   * - ``oei_top_final_10``
     - none (release 1.2's flow)
     - 634 ps
     - 549.6 to 612.8 ps
     - 63.2 / 69.8 ps
     - +24.1, +10.0 ps
   * - ``oei_top_final_11``
     - pad delay floor at the bare cell delay
     - 614 ps
     - 533.5 to 599.8 ps
     - 66.3 / 68.6 ps
     - +23.8, +10.0 ps
   * - ``oei_top_final_12``
     - tiles set the target, register taps 6 ps ahead
     - 613 ps (tile 4)
     - up to 595.1 ps (tile 4)
     - not kept
     - +17.7, not kept
   * - ``oei_top_final_13``
     - floor with the margin
     - 609 ps
     - 520.9 to 582.2 ps
     - 61.4 / 67.0 ps
     - +24.0, +10.0 ps
   * - ``oei_top_final_14``
     - the same flow, reduction fixed
     - 608 ps
     - 528.8 to 586.2 ps
     - 57.4 / 73.4 ps
     - +19.3, +10.0 ps
   * - ``oei_top_final_15``
     - pins from the released abstract
     - see below
     - 524.0 to 582.8 ps
     - 58.8 / 74.4 ps
     - +22.2, +10.0 ps

The flat check of ``_10`` and ``_11`` also failed on 105 drivers without parasitics. All drive nothing (unused adder outputs, 6 in each tile and 20 at the top, and one trunk inverter without a sink), so the report now counts only those with a load, which is none on every run since.

Pins
----

The abstract of ``_14`` was not release 1.2's: the pin placer had put ``rst_n`` and ``apb_rst_n`` on M6 beside their M4 slots, and at the 1 GHz top (``oei_top_1g_12``) some 150 pins had moved, because the placer's slots follow the netlist. The pin stage now places every pin where ``views/oei_top/oei_top.lef`` has it and stops if the count differs from the design's ports. The rebuilt abstracts of ``_15`` and ``oei_top_1g_13`` are that file byte for byte.

Results
-------

``oei_top_final_15`` (final DEF ``73034086...``): flat timing passes at SS and FF in both modes. The accumulator loop is +56.2 ps in every tile, ``apb_clk`` reaches its flops at 93.8 to 98.0 ps at SS, and the router's own final figures are setup +5.4 ps and hold +40.2 ps. SLVT is 12.8% of 55,839 cells. The ECO on this layout is ``oei_top_perf_14`` and the 1 GHz top with the same flow ``oei_top_1g_13`` (``runs/oei_top_1g_13.rst``). The scan shift moves a pattern through all 24 chains with no bit wrong (``make top-scan-shift``).

Sign-off
--------

``oei_top_signoff_8`` (``signoff run signoff/oei_top.toml --record -j 6``, beside the ECO's run) gives SIGNOFF PASS with 30 checks in 100 minutes, at a peak of 14.7 GB:

.. code-block:: text

   slack setup/func/SS 0.008264 ns (at least 0), res_ready to u_result.res_last$_DFFE_PP_/D
   slack hold/func/FF 0.024673 ns (at least 0), u_reduce.write_data[2]$_DFFE_PP_/QN to g_result_buffer[1].u_sram.u_macro/wd_in[2]
   ir drop/VSS 1.2879 % (at most 2), 9.02 mV at g_charge_buffer[0].u_sram.u_macro (18.785, 44.064)
   coverage lines 99.854 % (at least 90), 2728 of 2732 covered; not rtl/oei_acc_bank.sv:151, ...
   goals uops_per_cycle_at_16_tiles 15.126 (at least 15)

Sign-off times the tiles by their views, so its setup figure (+8.3 ps) lies below flat timing's (+22.2 ps) on the same result-stream path. Its clock latency is 515.9 ps and the skew over the top's own flops 54.8 ps. The four lines of the top's bench that coverage misses are the wrap count's saturation, which the tile's bench reaches.

``make handoff-check`` and ``make handoff-test`` pass on this layout (a84ef29), the files check reading the whole run ``oei_top_signoff_8`` of the same layout. The model check had failed on ``load_ready`` alone: 7.93 ps (late) and 8.35 ps (early) below flat timing at SS and 5.24 ps (early) at FF. The model was right and the check read it wrong. The model gives every output pin its own capacitance (the wire to the pin, 3.72 fF on ``load_ready``), and a timer adds it to the external load: a netlist of one instance of the SS model with 10 fF on ``load_ready`` reads 13.72 fF and 888.3 ps, against 887.8 ps in flat timing. The check read the tables at 10 fF alone, and ``load_ready``'s driver is the weakest output (``BUFx2``, about 2.9 ps a fF at SS), so the missing 3.72 fF read some 8 ps fast. Read at the sum, every arc is within 2.6 ps in both modes at SS and FF. A copy of the SS model without ``load_ready``'s own capacitance gives the two old faults to the hundredth, and ``make handoff-check-model-test`` now sees the check fail on it.

ECO
---

The ECO's stages on this layout (``oei_top_perf_14``) swept 218 released cells, whose names the ECO's frozen exceptions now list. Flat timing passes: ``clk`` at 524.0 to 594.0 ps at SS, 1.0 ps inside the limit, skew 70.1 and 75.1 ps, setup +13.0 ps, hold +35.6 and +10.0 ps, ``apb_clk`` 100.6 to 116.6 ps. Every scan chain shifts. ``oei_top_eco_signoff_5`` gives SIGNOFF PASS with 31 checks in 120 minutes at a peak of 17.3 GB: setup +13.3 ps at SS, hold +17.5 ps at FF, 3,472 cells added against the goal of 5,226, 218 removed, none resized or moved, 5,614 nets rerouted, and its bench reads 15.157 micro-ops a cycle scaled and a Boys latency of 9 from the counters, with no mismatch against the model. ``make eco-handoff-check`` fails its model check on ``load_ready``, as the released top's does, and on the setup arc of ``apb_pwdata[1]`` (8.04 ps above flat timing); ``apb_prdata[0]`` (R6-1) is within the tolerance on this layout.

Not checked: the runs ``_10`` to ``_14`` were not signed off, and ``_12``'s whole report was overwritten before it was copied.
