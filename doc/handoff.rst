Hand-off views
==============

The chip places ``oei_top`` four times as a hardened block, times it from its Liberty models, balances its clock against the neighbouring blocks and connects its supplies on M8 and M9. Everything it needs is written by ``make handoff`` from the routed layout into ``build/handoff/``. The LEF abstract, the Liberty models and the scan description are small enough to be committed, and ``make handoff-views`` copies them to ``views/oei_top/``. Each names its generator in its first line, or in its ``generator`` key where the format has no comments.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``oei_top.lef``
     - abstract: outline, signal pins as routed, supply pins on the M8 and M9 straps, obstructions on M1 to M7
   * - ``oei_top_func_slow.lib``, ``_typical``, ``_fast``
     - timing model of func mode at SS, TT and FF
   * - ``oei_top_shift_slow.lib``, ``_typical``, ``_fast``
     - timing model of shift mode at SS, TT and FF
   * - ``oei_top_slow.spef``, ``_typical``, ``_fast``
     - parasitics of the top's own nets at each corner
   * - ``oei_top.v``, ``oei_top.def``, ``oei_top.gds``
     - routed netlist with scan, routed DEF and merged GDS, copied from the layout folder
   * - ``oei_top_func_slow.sdc``, ``_typical``, ``_fast``, and ``oei_top_shift_slow.sdc`` and its like
     - the constraints of each mode at the block's boundary for each corner, as sign-off applies them, read without any other file
   * - ``oei_top_func_slow_model.sdc`` and its like
     - the same without ``set_driving_cell``, from which the model of that mode and corner is written
   * - ``oei_top_scan.json``, ``oei_top_scan_cells.txt``
     - scan description for a tester flow, and every scan flop in chain order
   * - ``manifest.json``
     - sha256 of every view, the commit (``git describe --always --dirty``) and the layout run

Building
--------

``make handoff HANDOFF_RUN=NAME`` builds the package, where ``NAME`` is the run record of the layout. It fails without a run name. The variables below select what is packaged. A layout folder that no rule of the Makefile builds, given as an absolute path for example, is packaged as it stands. Under its default name the layout and the tile are first brought up to date by their own rules. Every layout session runs on 3 threads.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Variable
     - Default
     - Meaning
   * - ``HANDOFF_LAYOUT``
     - ``build/oei_top``
     - routed layout: ``10_final.odb``, ``final.v``, ``final.def``, ``final.gds``, ``final.spef``
   * - ``HANDOFF_TILE_VIEWS``
     - ``build/oei_tile/views``
     - tile netlist and SPEF of each corner
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - the package
   * - ``HANDOFF_RUN``
     - none
     - layout run, written to the manifest
   * - ``HANDOFF_SIGNOFF``
     - ``build/signoff/oei_top``
     - sign-off's last whole run of the top, read by ``make handoff-check-files``
   * - ``HANDOFF_VIEWS``
     - ``views/oei_top``
     - target of ``make handoff-views``

Abstract
--------

``flow/oei_top/handoff_lef.tcl`` writes the abstract from the routed database. The router's own abstract writer was not used, because it leaves the M8 straps out of the supply pins and lays each layer's obstruction over that layer's pins. Every signal pin keeps the layer and the rectangle of the DEF: the load stream, result stream, APB and test pins on M4 at the west edge, and ``clk`` on M7 at the southeast corner. ``VDD`` and ``VSS`` carry every strap of their net on M8 and M9 as pin shapes, so that the chip's mesh can join them on either layer. M1 to M7 are obstructed over the whole die except for an opening round each pin, as wide as the layer's minimum spacing (0.024 um on M4, 0.032 um on M7). M8 and M9 hold nothing but the straps and carry no obstruction. The kit's LEF has no antenna data, so neither has the abstract.

Timing models
-------------

``flow/oei_top/handoff_model.tcl`` writes one model for each mode and corner in a session of its own, since with several corners loaded every model takes the slow corner's clock-to-output. Each session reads both levels as gates, the top's netlist with each tile's gates below its instance, the top's SPEF of the corner and the tile's SPEF under every tile. The tile's own Liberty views are not used, because they are written in func mode only and carry no ``scan_en`` arcs. The constraints are the model SDC of the mode and corner, without ``set_driving_cell``, since the model would otherwise count the clock port's driving cell into every arc.

The kit has one set of extraction rules, so ``flow/oei_top/handoff_spef.tcl`` extracts the same parasitics for each corner, each in a session of its own. The three files differ from each other and from the layout's ``final.spef`` only in the last digits of a few coupling capacitances, which depend on the order of work between threads.

A model holds the following:

- setup and hold at every input against each clock that captures it, with the constraints' derates of 5% (10% on the SRAMs) included, since the chip's derates do not reach a timing check
- clock-to-output at every output, latest and earliest, and the paths from the APB inputs through the read multiplexer to ``apb_prdata`` and ``apb_pslverr``, all as nominal delays that the chip derates
- the clock's insertion delay at the corner as ``max_clock_tree_path`` and ``min_clock_tree_path`` of ``clk`` and ``apb_clk``, nominal, the latest and earliest arrival at any register of both levels
- pin capacitances, ``max_transition`` at every pin and ``max_capacitance`` at every output

Clock uncertainty is left to the chip's constraints. The model keeps no path between ``clk`` and ``apb_clk`` and no bound set on a port: the resets, and ``scan_en`` in shift mode, are timed by plain recovery or setup checks against their clock, and their ``set_max_delay`` bounds stay in the packaged SDC. The func models keep clock-to-output arcs at ``scan_out[0]`` to ``scan_out[22]``, which func mode takes as false for setup.

Shift mode has models of its own. In shift, ``test_mode`` opens every clock gate and bypasses the reset synchronizers, and ``scan_en`` is timed to every scan flop and clock gate of both levels, none of which the func models contain. Shift runs at 10 ns, so setup has margin to spare, but hold at ``scan_in`` and ``scan_en`` does not depend on the period and must be timed by the chip with the shift models.

Constraints
-----------

The chip applies the port budgets at the block's boundary, that is, to the neighbours' paths into and out of the block. The budgets count from the mean clock arrival at the registers of the port's clock (Integration notes, Port budgets), which the chip's clock balancing must hold the neighbours' registers to. The committed constraints take that reference and the mean arrival from sign-off's SDC helper, which a chip's timer does not have, so the package holds plain SDC that is read alone, one file for each mode and corner.

``flow/oei_top/handoff_sdc.tcl`` writes each file in a session that loads the top as sign-off times it at one corner: the routed netlist with each tile as its Liberty view of the corner, the SRAM Liberty views, the packaged SPEF of the corner, a built clock tree and propagated clocks. It reads the committed SDC of the mode with the helper, then writes the committed text with the helper's words replaced by what the helper returned. ``set_propagated_clock [all_clocks]`` stands in place of the ``source`` line, every budget names its reference register with ``-reference_pin``, and the reset bounds hold the mean arrival as a figure. The first line names the generator, the committed file with its sha256 and the corner, and the units (ps and fF). The timer's own ``write_sdc`` was not used, because it left out the derate of one of the two SRAM cells.

The model SDC is written from the committed SDC without ``set_driving_cell`` in the same way. Without the driving cell on ``clk`` the clock arrives earlier, so its reference register and figures differ from those of the full file (494.2 against 522.3 ps for ``clk`` at SS in func mode). Each reference register is a register of the top's own, so the flat model sessions find it too.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk`` mean arrival
     - ``apb_clk`` mean arrival
     - ``rst_n`` and ``apb_rst_n`` bounds, func
   * - SS
     - 522.330 ps
     - 101.363 ps
     - 1633.330 ps, 10101.363 ps
   * - TT
     - 426.436 ps
     - 75.139 ps
     - 1537.436 ps, 10075.139 ps
   * - FF
     - 379.955 ps
     - 60.554 ps
     - 1490.955 ps, 10060.554 ps

The figures are those of the full files of layout run ``oei_top_final_8`` (``make handoff HANDOFF_DIR=build/handoff_sdc``), and ``make handoff`` on ``oei_top_final_9`` in the clean build of release 1.1 gives the same. They are the midpoints of the early and late arrival with the constraints' derates, and so lie above the nominal insertion delays.

Scan description
----------------

``scripts/handoff_scan.py`` traces every chain in the routed netlist through the tiles' netlists, with the parser of ``scripts/scan_shift``, and writes ``oei_top_scan.json``. The ``shift`` key holds the period of each clock in shift (from the shift SDC) and the level of each input held during shift. ``scan_en`` is high, as the polarity of the path to every scan flop's ``SE`` pin shows, ``test_mode`` is high by the shift SDC's case analysis, and both resets are held released. Each entry of ``chains`` holds:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Key
     - Meaning
   * - ``chain``, ``scan_in``, ``scan_out``
     - chain number and its ports
   * - ``clock``
     - the clock port that reaches every flop of the chain
   * - ``length``
     - flops from ``scan_in`` to ``scan_out``, the tiles' flops included
   * - ``inverting``
     - the bit leaving ``scan_out`` is the complement of the bit shifted in
   * - ``scan_in_pin``, ``scan_out_pin``
     - layer and centre of each pin on the boundary
   * - ``segments``
     - the stretches of the chain in order from ``scan_in``, each the top's own flops or one chain of one tile

``oei_top_scan_cells.txt`` lists every scan flop by chain and position, position 0 being the first flop after ``scan_in``.

Checks
------

Each check is a make target, and each has a test target that spoils one input and expects the check to fail.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - Compares
     - Test
   * - ``handoff-check-model``
     - every model figure at SS and FF in both modes with flat timing of the routed layout, port by port (``flow/oei_top/handoff_ports.tcl``, ``scripts/handoff_model_check.py``), and the insertion delay with the latest and earliest register arrival. Output delays are read at 10 fF plus the output pin's own capacitance, which a timer adds to the external load
     - ``handoff-check-model-test``: hold at ``load_valid`` 20 ps too easy, and ``load_ready``'s own capacitance dropped (its delays then read about 8 ps fast at SS)
   * - ``handoff-check-abstract``
     - every port of the netlist against its pin, layer and rectangle in the DEF, the outline against the die area, the supply pins against the DEF's straps, and the area left open on M1 to M7; then both views read by the stock tools (``scripts/handoff_lef_check.py``, ``flow/oei_top/handoff_read.tcl``)
     - ``handoff-check-abstract-test``: one pin moved a track, one layer's obstruction dropped
   * - ``handoff-check-files``
     - the packaged DEF and GDS against the checksums in sign-off's report, every packaged SDC's first line against the committed SDC that sign-off judged (by its sha256) and against the file's mode and corner, the netlist against the layout's ``final.v`` and, net by net, against the DEF, and the SPEFs against the layout's and sign-off's (``scripts/handoff_files_check.py``)
     - ``handoff-check-files-test``: one buffer input moved to another net
   * - ``handoff-check-sdc``
     - every packaged SDC read alone, with ``source`` made to fail, against the committed SDC read with the helper, both at the file's corner as sign-off times the top: the worst setup and hold slack at every port (``flow/oei_top/handoff_sdc_slacks.tcl``, ``scripts/handoff_sdc_check.py``)
     - ``handoff-check-sdc-test``: the helper's ``source`` line put back, the ``load_valid`` input budget 5 ps larger

``make handoff-check`` runs the four checks and ``make handoff-test`` their tests.

Flat timing reads the model's own constraints, without clock uncertainty, without paths between the clocks and without bounds set on ports, with every port against the ideal edge of its clock at the clock port. Setup and hold are taken with the derates, the delays without. Every model figure must then lie within 5 ps of the flat one, either way. The largest gap on the layouts of runs ``oei_top_final_8`` and ``oei_top_final_9`` was 2.55 ps (2.9 ps on earlier layouts), from reading the model's tables at zero slew and 10 fF. The tolerance stays below the constraints' 8 ps hold uncertainty, so an error that the check lets pass is smaller than the margin that every hold path keeps. A model arc that flat timing does not have, or the reverse, fails the check, except at the ``scan_out`` ports named above.

An opening in an obstruction may reach at most 0.05 um beyond a pin, above the widest spacing of the pin layers.

Sign-off extracts its own parasitics, so the packaged SPEF cannot equal the one that sign-off judged. Each packaged corner must hold the nets of the layout's ``final.spef`` with every net's capacitance within 0.1 fF. Against sign-off's, every net that reaches a cell must be in both, sign-off's three corners must be one file, and the total capacitance must lie within 10%. On the layout of sign-off's last run the two extractions differed by 6.3% in total and by a median of 12% per net, sign-off reading less (Tools, Extraction against sign-off).

A packaged SDC passes when its session reads it without an error or a warning, its text holds no ``source`` command and names none of the helper's procs or its path, and the slack at every port lies within 0.1 ps of that given by the committed SDC. The model SDC is compared with the committed SDC without ``set_driving_cell``. Messages of the libraries and the netlist are taken before the constraints are read and are not counted. The helper is installed on the build machine, so the session redefines ``source`` to raise an error rather than rely on the file being absent.
