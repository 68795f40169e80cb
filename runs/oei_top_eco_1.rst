oei_top final layout with the ECO stage (run oei_top_eco_1)
===========================================================

``make top-gds`` at commit 0e32bb3, with the top's stages at 8 threads. The checksum stamps of three flow scripts were newer than the routed database of ``oei_top_final_4``, so make rebuilt the top from its floorplan. The rebuilt layout is the same as that run's: before the ECO its session read the same setup slack (+42.49 ps), hold slack and slews to the hundredth of a picosecond, and the tree stage gave the same 449 to 540 ps. The routed database then went through the new ECO stage (``flow/oei_top/eco.tcl``, 3 minutes) and the final stage.

Why an ECO stage
----------------

``oei_top_signoff_2`` left two misses that the flow's repairs did not reach:

- the test enable into the nine clock gates (one OR2x2 at (251.3, 126.1) um driving SE pins from x = 97 to 617 um) reached 0.743 ns of slew against 0.32 ns, and five repair buffers on long wires by the tiles were over the limit too; design repair leaves the enable as it is, since func mode holds it constant, and on the routed top it rebuffers some 5,000 nets by the tiles' pins, which no limit asks for (seen in a trial of this stage);
- hold at FF was -28.3 ps on paths from the scan inputs and the load unit's inputs, where the flow's own sessions read them positive.

The second has a cause found this time. The flow's session, reading sign-off's own parasitics of the same layout, gives the same hold slacks as sign-off to the tenth of a picosecond (-28.26 ps on ``scan_in[17]``). With the flow's extraction it reads +2.35 ps on that path: sign-off extracts the wide clock trunk with about three times the resistance and some 40% less capacitance (the net after ``clk_trunk_1``: 1,588 ohm and 14.0 fF against 539 ohm and 24.1 fF), which is what a trunk drawn at the default width would give, so its clock arrives later at the west flops than at the mean arrival that the port budgets count from. The flow's extraction was tried with the kit's via resistances added, with no change. The two-corner session with func mode alone reads the same hold as a session with the fast corner alone (within 2.5 ps), so the shift scenes, not the corners, made the earlier ECO attempts' port timing wrong.

The stage
---------

In one session with both corners and func mode, on the routed database and the flow's extraction:

- the test enable's sinks are grouped by x (a gap of over 60 um starts a group), and each group gets a chain of BUFx4 from its middle back towards the driver, at most 100 um apart: 7 buffers in 3 groups;
- each pin within 20 ps of the 320 ps slew limit gets a BUFx8 halfway along its wire: 7 pins;
- hold repair at FF with a 12 ps margin, the core clock's input ports taken 25 ps earlier for it alone (the gap above is about 28 ps on port paths and 10 ps on register paths): 31 ends, 467 buffers, 117 cells resized;
- legalizing, incremental global routing and detailed routing of the changed nets: 81 router violations after the first pass, none after the second; no antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure (the stage's own session, SS setup, FF hold)
     - Before the ECO
     - After
   * - setup slack
     - +42.49 ps
     - +42.47 ps
   * - hold slack (inputs taken 25 ps early)
     - -0.17 ps
     - +22.51 ps
   * - slew misses at SS
     - 5 pins, worst 427 ps (the test enable hidden by its constant)
     - none; the test enable 18 to 55 ps at the nine SE pins with the constants lifted
   * - cells in the top
     - 54,778
     - 55,259, SLVT 15.8% (``scripts/vt_share.py``)

Results
-------

Flat timing of both levels (``make top-flat-timing``): setup +39.7 ps and hold +34.4 ps at SS, setup +306.4 ps and hold +10.2 ps at FF (was -2.6 ps); shift mode +733.9 ps setup at SS, hold as in func. ``clk`` 449.0 to 539.5 ps at SS over 130,183 flops of both levels, skew 90.6 ps; 293.9 to 375.2 ps at FF, skew 81.3 ps. Accumulator loop +85.6 ps at SS in all fourteen tiles. ``make top-scan-shift`` shifts all 24 chains.

``signoff run signoff/oei_top.toml --only slack,electrical`` on this layout: both pass. Setup +34.9 ps at SS (``load_data[16]`` to ``u_load.ready``, whose worst path was +82.9 ps before the hold buffers went on it), hold +18.5 ps at FF (``u_jobctl.job_origin[24]`` to ``u_seq.feed_data[63]`` SI). The whole sign-off run on this layout is ``oei_top_signoff_3``.

The picture ``doc/images/oei_top.png`` was drawn from this run's DEF by ``scripts/layout_image.tcl``.
