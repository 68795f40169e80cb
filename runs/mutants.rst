Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and the benches must catch 26 and 14 of them. The draw comes from each expression's own text. Every survivor of the first draws was given a directed test, or the reason why none can catch it is stated here. The runs below were made at commit 7fd047d.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Survivor
     - Test added to the tile's bench
     - Result
   * - ``oei_tile.sv``: ``feed_valid_q`` stuck at 1 in the feed take
     - beats without valid, with live data, of every kind, then the registers and lane read back
     - caught
   * - ``oei_tile_regfile.sv``: operand group 3 take stuck at 1
     - pair beat 3 sent to another tile and without valid, then operands 12 to 15 read back
     - caught
   * - ``oei_tile_regfile.sv``: work register 45's feed hit stuck
     - an ADD into register 45 while other beats pass, then register 45 read back
     - caught
   * - ``oei_fmul.sv``: rounding carry into the exponent stuck at 0
     - products that round up to 2.0, to the least normal and to infinity
     - caught
   * - ``oei_tile_special.sv``: bit 5 of the leading-zero count stuck at 1
     - ``SPLIT`` remainders of +-2^-35
     - caught
   * - reset values of ``boys_buf`` and ``feed_valid_q`` inverted
     - a reset in the middle of a run, with outputs checked to be zero while their valid is low
     - caught
   * - ``oei_acc_bank.sv``: wrap-count saturation
     - each accumulator taken to +2047 and -2048 wraps exactly, then one step past each
     - caught
   * - ``oei_tile_special.sv``: ``valid_2`` stuck at 1
     - none: it re-clocks stages 3 to 5 with stage-2 values that are held anyway, and those stages are read only when an operation writes back. This is argued, not proved.
     - survives

Result in sign-off's draw: 29 of 30 caught, and 20 of 20 in control logic (``make ci`` in a clean clone at 7fd047d).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Survivor
     - Test added to the top's bench
     - Result
   * - ``oei_rst_sync.sv``: the test-mode bypass of the core reset
     - in ``test=core_reset``, both resets under ``test_mode``, and ``load_ready`` high three edges after ``rst_n`` rises
     - caught
   * - ``oei_fmul.sv`` in tile 4: a partial-product bit inverted
     - ``ov_tie`` in ``test=operators``, an (s|p) overlap whose products in tile 4 are exact rounding ties
     - caught
   * - ``oei_tile_special.sv`` in tile 11: reset value of ``split_2``
     - none at the top: the one spurious Boys request after a reset is served before any job feeds the tiles. The tile's bench catches it.
     - survives
   * - ``oei_seq.sv``: ``split_age`` saturation inverted
     - none: it blocks the west feed for one more cycle after each ``SPLIT`` and changes no value, and the bench has no fixed cycle reference against the model
     - survives
   * - ``oei_fadd`` leading-zero count in tile 13, Boys server ``read_valid`` reset
     - none yet; the second looks unobservable at the ports, like ``split_2``
     - survive

The top's first judged draw was invalid: the case files grew while that run was going, and 28 of its 50 mutant runs crashed on reading them, which counted as catches. Case files must not be regenerated during a sign-off run.

Result in sign-off's draw: 26 of 30 caught, and 14 of 20 in control logic, exactly at both bars (``make ci`` in a clean clone at 7fd047d). The six control survivors of that draw were run on sign-off's own mutated netlist in the simulator, each with every run of the bench, and none changes a value at the ports. The bench was not changed for them, so the top stays exactly at both bars.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no port check catches it
   * - ``oei_seq`` 201, the work-register wait for MUL and ADD stuck at 1 (lane 0)
     - it can only hold a later read back, never let one through early; every result beat of every run came in the same cycle with and without it
   * - ``oei_seq`` 364, the lane-ready term of a pair beat stuck at 0 (lane 1)
     - a pair beat meets only a task's first micro-op, whose a source is always an operand register and is held back by the unmutated check; a probe found no cycle where the mutant would issue early
   * - ``oei_seq`` 649, ``job_start && !job_busy`` stuck at 0 (``prepared_b`` only)
     - ``running`` implies ``job_busy``, so that branch is idle at every start
   * - ``oei_seq_element`` 447, ``phase_terms`` stuck at 1 (lane 1)
     - in the netlist the mutated arm is the one ``phase_terms`` selects itself, so the mutant is equivalent
   * - ``oei_seq`` 862, the ``acc_wait[2]`` update at a read-out start stuck at 0
     - ``acc_wait`` was 0 at all 203 read-out starts of the bench, and reaches 0 before the next read-out of any job
   * - ``oei_tile_regfile`` 92, the feed hit of work register 18 in tile 4 stuck at 0
     - work feeds carry only addresses 0 and 4, so registers 8 to 47 are never fed

The last four show logic that no input reaches (the work-feed decode above register 7, lane 1's operand check for pair beats, the ``acc_wait[2]`` decrement at a read-out start, the start condition of ``prepared_b``). The RTL is frozen, and these are listed for its owner rather than changed.
