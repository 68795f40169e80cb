1 GHz top on the widened tile (runs oei_top_1g_7 to oei_top_1g_13)
===================================================================

``make GRADE=1g top-final top-gds top-flat-timing`` at 6 threads on the tile of ``oei_tile_1g_7``, with the clock changes of ``runs/oei_top_final_15.rst`` as they came in. The top is the ECO's design, synthesized and laid out in full. Runs ``_7`` to ``_11`` were synthesized from RTL whose reduction counted the magnitude's leading zeros twice (fixed at 615601d), so their port paths are the same logic as ``_12``'s except inside the reduction's normalizer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk`` at SS, flat
     - Setup at SS, flat
     - Hold at FF, flat
   * - ``oei_top_1g_7``
     - release 1.2's flow on the widened tile
     - 538.9 to 598.3 ps
     - -112.3 ps, ``load_data`` to ``u_jobctl.state[0]``
     - -7.1 ps
   * - ``oei_top_1g_8``
     - pad delay floor at the bare cell delay
     - 535.4 to 595.6 ps
     - -118.9 ps
     - -9.2 ps
   * - ``oei_top_1g_9``
     - tiles set the clock target
     - 540.4 to 593.1 ps
     - -74.3 ps, ``u_jobctl.state[0]``
     - +1.9 ps
   * - ``oei_top_1g_10``
     - pad floor with the margin
     - 529.9 to 592.0 ps
     - -172.2 ps, ``u_jobctl.overflow``, ``g_boys_table[0]`` address
     - +5.8 ps
   * - ``oei_top_1g_11``
     - no hold buffer on an input port's own net
     - 534.6 to 591.6 ps
     - -82.2 ps, ``u_jobctl.state[0]``
     - +3.6 ps
   * - ``oei_top_1g_12``
     - reduction fixed
     - 534.5 to 588.9 ps
     - -41.0 ps
     - -2.3 ps
   * - ``oei_top_1g_13``
     - pins from the released abstract
     - 534.8 to 589.6 ps
     - -92.3 ps, ``u_result.res_data[73]``
     - -0.5 ps, ``u_load.target[2]``

The clock changes brought the insertion delay within 595 ps, the open item of release 1.2's grade (613.5 ps). Setup and hold on the port paths stay open and vary from run to run by more than any of the changes, because the same two things limit them in every run:

- The port budgets count from the mean clock arrival, and the west capture registers lie on taps whose arrival differs from that reference by up to about 110 ps once the 5% derates are applied to both over some 550 ps of tree. Hold at FF then needs some 120 ps of path delay from the input port.
- The hold repair puts that delay where the short and long branches of a port still share a net. In ``_7`` it stood between ``load_data[2]`` and its port buffer (eight ``BUFx6f``, 115 ps at SS), in ``_11`` between the port buffer and its loads, and in both the long branch into job admission paid it.

Keeping hold buffers off the ports' own nets (``_11``, kept in ``flow/grade_1g.tcl``) only moved them one stage in. A fix would have to split each port's fanout ahead of hold repair, or clock the port capture registers earlier within the skew limit, and neither was tried.

``oei_top_1g_13``'s abstract is the released top's (``cmp``), its ``apb_clk`` reaches its flops at 125.2 to 211.4 ps (skew 86.2 ps, within 100 ps), every tile's accumulator loop is +69.4 ps, and every scan chain shifts (``make GRADE=1g top-scan-shift``). The sign-off run ``oei_top_1g_signoff_2`` was stopped in its DRC check to give the machine to the released and the ECO's tops. By then its slack check was open on one item, setup in func mode at SS, -103.7 ps from ``res_ready`` to ``u_result.res_data[73]`` (216 of 19,417 ends), and every other check that had run passed, hold among them. A first start beside three other runs was ended by the kernel for memory.
