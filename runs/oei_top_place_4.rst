oei_top placement with free control logic and setup repair
===========================================================

The third attempt on the real netlist (RTL of 3f62a93, 26,450 cells from synthesis, 14 tiles by their abstract and slow view). Its cause was read from the paths of ``oei_top_place_2``. The worst bus there ran from the midpoint register at x = 626 um west to an inverter at (203.5, 5.9) um and back east to tile 13 at x = 950 um. The kit's scan flop has only an inverted output, so synthesis puts an inverter behind every register, and the flattened netlist gives that inverter no unit name. The floorplan fenced every cell without a spine-stage name into the west region, so each spine register's inverter, and with it every spine bus, was held there. That is also why 4,356 nets crossed the west region's east edge.

Three runs followed, each from the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - placed WNS at SS
     - violating ends
     - buffers added
   * - ``oei_top_place_2``, all other cells fenced west
     - -1202.7 ps
     -
     - about 58,000
   * - only registers fenced west
     - -700.4 ps
     - 1,512
     - about 40,000
   * - no fence for the control logic, placement keeps no buffers of its own
     - -1323.6 ps
     - 950
     - 18,386
   * - the same with setup repair before and after legalizing
     - +108.7 ps
     - 0
     - 21,200

With only the registers fenced, the spine buses left the list of failing paths, and the control registers piled up against the fence's east edge at x = 204 um while their logic spread into the spine, out to x = 310 um. Without the fence, the control logic gathers in the west region and the first 80 um of the spine. The worst path was then the sequencer's feed select, driven through a chain of 40 buffers that the slew repair built in series along the column of selects beside the SRAM pins::

    u_seq.beat_origin$_DFFE_PP_/QN   85.0
    load_slew170666 .. load_slew170834 (40 buffers, x = 61 um, y = 51 to 14 um)   1862.5
    u_seq.feed_data[109]$_DFFE_PP_/D   2368.9   slack -1323.6

The top's flow, unlike the tile's, had no setup repair before the clock tree. One pass of it removed 3,893 buffers, inserted 6,707 and rebuilt 478 cones, and the placement met with 72.7 ps before legalizing. Legalizing then cost up to 127 ps, so the repair now aims at a 40 ps margin and a second, narrower pass runs after legalizing and before the final legalization::

    worst slack max 108.66
    worst slack min 15.84
    cells 48115 SLVT 6388 LVT 5398 RVT 36329 SLVT share 13.3% (limit 28.0%)

The figures are from estimated wires with ideal clocks, as the placement target asks. The SRAM outputs still pass the 2:1 buffer select before the sequencer's feed register, which the plan does not allow, and this run does not change that.
