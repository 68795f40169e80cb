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
   * - ``oei_fadd_lzc.sv`` in tile 13: bit 1 of the count for a leading one 36 to 39 places down inverted
     - ``mp_cancel`` in ``test=operators``, added for the third draw (Directed jobs of the top, below), whose pair 13 cancels to depth 37
     - caught in the rerun of this draw
   * - ``oei_boys_server.sv``: reset value of ``read_valid``
     - none: after a reset the server sends one row of beats to the tile named by the unreset ``read_tile``, and every landing buffer is read only after the row of its own ``SPLIT`` has landed. This is argued, not proved.
     - survives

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

Three of the last four show logic that no input reaches (the work-feed decode above register 7, lane 1's operand check for pair beats, the start condition of ``prepared_b``). The RTL is frozen, and these are listed for its owner rather than changed. The ``acc_wait[2]`` update does bind in an overlap (p|p) job with one pair, but the ``ACC`` that it holds back changes no value, as the third draw's table below explains.

With the directed jobs of the further draws, this draw was run again at 54ba4e9 with the uncommitted bench changes (``signoff run signoff/oei_top.toml --only bench,mutants -j 4``). It catches 27 of 30 and 14 of 20. The new catch is the adder's count in tile 13, and the other survivors are those listed above.

Further draws
-------------

Sign-off's ``--seed`` gives other draws from the same RTL. Seeds 2 and 3 were run at both levels. The tile's bench was given three directed runs for their survivors, and both draws were run again with them. Each top survivor was first answered with the stimulus and check that a test needs, or with the reason that no input reaches it. The top's bench was then given those tests (Directed jobs of the top, below), and both top draws were run again.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 12 12 12 12

   * - Level
     - Seed
     - Commit
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - tile
     - 2
     - 2670ff8 before, 84493f5 with uncommitted bench changes after
     - 22 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20
   * - tile
     - 3
     - 2670ff8 before, 84493f5 with uncommitted bench changes after
     - 25 of 30
     - 30 of 30
     - 18 of 20
     - 19 of 20
   * - top
     - 2
     - 2670ff8 before, 54ba4e9 with uncommitted bench changes after
     - 21 of 30
     - 21 of 30
     - 15 of 20
     - 16 of 20
   * - top
     - 3
     - 2670ff8 before, 54ba4e9 with uncommitted bench changes after
     - 23 of 30
     - 28 of 30
     - 14 of 20
     - 15 of 20

The RTL is the same at all three commits. The top's seed 2 still fails the bar of 26 for all modules. Its nine survivors there were argued unreachable, unobservable or equivalent before, and no test was proposed for any of them. Seed 3 now meets both bars.

Directed runs of the tile
~~~~~~~~~~~~~~~~~~~~~~~~~

The runs ``+test=sources``, ``+test=arith`` and ``+test=modes`` drive the tile from the bench itself, with no case files, and check every read-out and Boys request against values worked out in the bench. A register is seen by an ``ACC`` into a cleared accumulator at a window where it lands exactly, and a result whose bit pattern matters (a NaN, an infinity, a signed zero) is first passed through ``RSQ``, which maps every pattern to a number. Every field that a micro-op does not use carries a live value and names the tile for read-out, and between steps the micro-op and feed pins hold live values without valid. A read-out or request that no step asked for fails the run. With them, sign-off's bench, coverage and gate-level checks pass at 84493f5 with the uncommitted bench changes: all five runs take 1.3 seconds in RTL, cover 433 of 433 lines and 133 of 133 branches, and pass on the synthesized and final netlists from every start.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Stimulus
   * - ``test=sources``
     - Every operand, work and landing register is filled twice, with beats and addresses in either order and work beats at every address from 0 to 47. Each beat is followed by the same beat for another tile and again without valid. Every source is then read through port a (``ACC``) and through port b (``0 + b``).
   * - ``test=arith``
     - ``SUB`` cancels to every depth from 2\ :sup:`-1` to 2\ :sup:`-53`, in both orders, with and without a trailing one. ``SPLIT`` leaves remainders with their leading one at every bit from 2\ :sup:`-56` to 2\ :sup:`-4`, of both signs, and is also taken at the ends of the grid, at the top of each binade and off the grid, with the select flag seen through ``SEL``. ``MUL``, ``ADD``, ``SUB`` and ``MAX`` take infinities, NaNs with a single fraction bit, zeros, overflow and underflow on both ports.
   * - ``test=modes``
     - A reset is applied with a ``SPLIT`` and a read-out of the tile on the micro-op pins and a beat on the feed pins, all without valid, and the window, lanes, select flags and accumulators are checked after it. Then ``test_mode`` is held high for 12 cycles with fixed feed pins, after which every source must hold what the open clock gates loaded.

Tile, seed 2
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Survivor
     - Test
     - Result
   * - ``oei_fmul.sv:36``: ``inf`` stuck at 0
     - ``test=arith``, +Inf x 2\ :sup:`-1000`
     - caught
   * - ``oei_fadd_lzc.sv:22``: the found bit of position 52 inverted in the merge of the count
     - ``test=arith``, (1 + 2\ :sup:`-52`) - 1
     - caught
   * - ``oei_tile_decode.sv:27``: port b's select of source 38 (work register 22) compares with 46
     - ``test=sources``, work register 22 through port b
     - caught
   * - ``oei_tile.sv:124``: ``issue_special`` stuck at 1 in the enable of the operand registers
     - none: the operand registers then load in every cycle, but every consumer takes them only in the cycle after an issue, when both designs have loaded the same value. This is argued, not proved.
     - survives
   * - ``oei_tile_special.sv:232``: leading-zero count of bit 8 made 45
     - ``test=arith``, ``SPLIT`` of 1 + 2\ :sup:`-48`
     - caught
   * - ``oei_tile_regfile.sv:118``: ``feed_beat_q[0]`` stuck at 1 in the enable of buffer 1, beat 1
     - ``test=sources``, buffer 1 filled with beats 2, 1, 0
     - caught
   * - ``oei_tile_regfile.sv:82``: ``feed_kind == FEED_WORK`` inverted for address 17
     - ``test=sources``, a work beat at address 17
     - caught
   * - ``oei_tile_special.sv:232``: bit 1 of the leading-zero count inverted for a leading one at bits 0 to 6
     - ``test=arith``, ``SPLIT`` of 1/8 + 2\ :sup:`-55`
     - caught
   * - ``oei_tile.sv:75``: reset value of ``uop_valid_q``
     - ``test=modes``, the reset with a live micro-op
     - caught
   * - ``oei_tile_special.sv:122``: ``valid_2`` stuck at 1
     - none, as in the first draw
     - survives

Tile, seed 3
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Survivor
     - Test
     - Result
   * - ``oei_fadd.sv:89``: ``inf_q2`` stuck at 0
     - ``test=arith``, +Inf + (-1.5 x 2\ :sup:`1023`)
     - caught
   * - ``oei_fmul.sv:31``: ``~(|a[51:0])`` stuck at 0 in ``inf_a``
     - ``test=arith``, +Inf x 2\ :sup:`-1000`
     - caught
   * - ``oei_icg.sv:8``: ``test_en`` stuck at 0 at the clock gate of work register 39
     - ``test=modes``, the cycles with ``test_mode`` high
     - caught
   * - ``oei_tile_special.sv:55``: ``b[21]`` stuck at 0 in ``b_nan``
     - ``test=arith``, ``MAX`` of 1 and a NaN with fraction bit 21 alone
     - caught
   * - ``oei_tile_special.sv:232``: ``magnitude_3[28]`` stuck at 0 in the leading-zero count
     - ``test=arith``, ``SPLIT`` of 1 + 2\ :sup:`-28`
     - caught
   * - ``oei_tile_special.sv:122``: ``valid_2`` stuck at 1
     - none, as in the first draw
     - survives
   * - ``oei_tile.sv:122``: ``red_en`` stuck at 1 in ``issue_read``
     - every directed run, whose micro-ops name the tile for read-out with ``red_en`` low
     - caught

Directed jobs of the top
~~~~~~~~~~~~~~~~~~~~~~~~

The top's tests are four jobs of the case generator and two changes to runs of the bench. The expected elements of every new job come from the model, as for the other jobs, and the jobs are appended after the existing ones, which keep their values. Each test was first run in the simulator against a copy of the RTL module with its mutant written in by hand (in the build folder, with the fault limited to the mutant's tile). Each copy failed the run that the test is in, except that of ``oei_seq`` for the ``acc_wait[2]`` update (Top, seed 3), and the frozen RTL passed all eleven runs. Sign-off's draws were then run at 54ba4e9 with the uncommitted changes to ``tb/oei_top_tb.sv``, ``tests/gen_cases.py`` and the case files, by ``signoff run signoff/oei_top.toml --only bench,mutants --seed N -j 4`` for seeds 2 and 3 and without ``--seed`` for the first draw, with no case file regenerated during any run. The generator's two new checks (the arguments T of ``boys_tiles`` and the negation of ``wrap_c``) were each seen to fail once on a copy of the generator with a charge moved or changed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Test
     - Run
     - Stimulus and check
   * - ``mp_cancel``
     - ``test=operators``
     - Multipole (s|s), moment (1, 0, 0), origin (1, 0, 0) and 14 pairs given as host values. Pair ``p`` has ``Px`` = 1 + 2\ :sup:`-d` and ``K`` = 2\ :sup:`d` (1 + p/16), so that ``Px - Ox`` cancels to depth ``d`` in tile ``p`` and each term is exactly 1 + p/16. ``d`` is 17 in tile 11 and 37 in tile 13, and the other tiles cancel to depths from 1 to 52.
   * - ``mp_dp_xx``
     - ``test=operators``
     - Multipole (d|p), moment (2, 0, 0), one pair. Element 0, (xx|x), takes the program of key 38 along x in lane 0. One pair is enough, because the first element task of the job always goes to lane 0.
   * - ``boys_tiles``
     - ``test=boys``
     - Nuclear (s|s) with the pair of ``boys_edges`` and 14 charges at P + (a, b, c)/64, T = 2045/64 in tile 3 and T = 1/64 in tile 13, which the generator checks exactly. It was proposed with the class of ``boys_edges``, but both faults change ``F_0`` already, and (s|s) takes 1,792 micro-ops in 289 cycles of the model where (d|d) would take 38,906 in 3,044.
   * - ``wrap_c``
     - ``test=overflow``
     - ``wrap_a`` with every charge negated and the same window, so that tile 4 takes two positive contributions of at least 2\ :sup:`126` (charges 4 and 18) and wraps up once. The generator checks that its element is exactly the negative of ``wrap_a``'s. It was proposed with 6.0 and -5.9 exchanged between even and odd charges, which leaves the charge at each position with another magnitude and would need the window's bound checked again.
   * - flow order
     - ``test=flow``
     - ``late_pair`` and ``stale`` now run first, so that ``long_ov`` starts after a job that has read all its words. After the loads into the other buffers, ``next_ov``'s header is sent to pair table 0, ``load_ready`` must stay low for the next 64 cycles, and then its words follow. No job or check was removed.
   * - reset release
     - ``test=apb_reset``
     - The reset while idle is released 0.05 ns after an ``apb_clk`` edge. ``apb_pready`` must be low 0.05 ns after the second edge that follows and high after the third, and the access in the first cycle after the reset follows as before.

The copy of ``oei_acc_bank`` stuck the comparison at 1 for all four accumulators of tile 4, and sign-off's report names only the array ``wrap``. Its mutant was caught by ``test=overflow`` after ``wrap_c`` was added, so it reaches accumulator 0, the only one that ``wrap_c`` fills.

The new work is about 1,650 cycles of the model in four short jobs. CPU times moved too much with the machine's load to compare (the sums of the eleven runs in sign-off's bench check were 23.9 s before, at a load average of 1.3, and 23.9 to 32.5 s after, at 4 to 8), so the runs were compared by their instruction counts under callgrind, on the bench binaries that sign-off's bench check had built from 54ba4e9 and from the changed files. Both were run with the new case files, which the old bench reads as before. The other six runs are unchanged to within 0.01%.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Before (10\ :sup:`9` instr.)
     - After
   * - ``test=operators``
     - 17.50
     - 18.32
   * - ``test=overflow``
     - 7.37
     - 7.98
   * - ``test=boys``
     - 4.66
     - 5.01
   * - ``test=flow,backpressure=40,gaps=30,seed=3``
     - 7.08
     - 7.09
   * - ``test=apb_reset,seed=6``
     - 5.05
     - 5.05
   * - all eleven runs
     - 114.10
     - 115.88 (+1.6%)

At the 41 to 42 s that sign-off reported for the bench under load before, 1.6% is about 0.7 s more, so the 40 s guidance is still met only when the machine runs at its best.

What stays open: the top's seed 2 fails the bar for all modules at 21 of 30, with no test proposed for its survivors, and the ``acc_wait[2]`` update of seed 3 and the first draw stays a survivor on the strength of a model search. The hand-made copies show that each test reaches its fault, and sign-off's draws show that it catches sign-off's mutant, but neither proves that a test catches every form of the fault.

Top, seed 2
~~~~~~~~~~~

Tiles are named by their index. Pair ``p`` of an overlap, kinetic or multipole job is computed in tile ``p mod 14``, and charge ``c`` of a nuclear job in tile ``c mod 14``.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Survivor
     - Stimulus and check, or reason
     - Status
   * - ``oei_tile_special.sv:56``, tile 8: ``b[19]`` stuck at 1 in ``both_zero``
     - It changes only ``MAX(-0, +0)``. The one ``MAX`` of any program is entry 10 of the Boys program, whose b is the constant 31.9375, so no input reaches it. The tile's ``test=arith`` covers ``MAX`` of zeros.
     - unreachable, argued
   * - ``oei_seq_pair_index.sv:41``, lane 0, x: key 4 mismatched for ``start``
     - Key 4 has a program of length 0, whose start is never read.
     - unreachable, argued
   * - ``oei_tile_decode.sv:27``, tile 12: port a's select of constant 15 (source 111) compares with 103
     - Port a never reads source 103 or 111: the Boys program reads constants 96 and 99 there, the direction and factor programs none, and the element sources are registers or constant 97.
     - unreachable, argued
   * - ``oei_seq.sv:201``, lane 1: ``head_op[3]`` inverted in ``op == OP_SPLIT`` of the work-register wait
     - The element programs hold only ``MUL``, ``ADD``, ``SUB`` and ``ACC``, and no opcode 13 exists, so the term is 0 with and without the mutant.
     - unreachable, argued
   * - ``oei_fadd_lzc.sv:21``, tile 9: the found bit of positions 48 to 51 stuck at 1
     - It sets the found bit of positions 48 to 55, below which only the eight zero pad bits lie, so the count changes only for a zero sum, which is packed as zero anyway.
     - equivalent, argued
   * - ``oei_seq_element.sv:349``, lane 0: ``term[0]`` stuck at 0 in ``term + 2'd1``
     - ``term_count`` is 1 or 3, and the mutant changes ``next_last`` only for a count of 2 or 4.
     - unreachable, argued
   * - ``oei_sram_256x256.sv:10``, charge buffer 0: ``ce`` stuck at 1
     - The buffer then reads in every cycle, but its data is taken only in the cycle after a real read, before the next read changes it.
     - unobservable, argued
   * - ``oei_icg.sv:8``, tile 1: clock of the gate of landing buffer 0, beat 1, inverted
     - The beat is then written half a cycle early with the same data. The sequencer reads a landing buffer only after all beats of its row have landed.
     - unobservable, argued
   * - ``oei_seq_pair_rom.sv:10``, lane 1: bit 12 of the entry stuck at 0
     - Bit 12 is bit 5 of the a source, which is 0 in all 433 entries and in the default; checked over the table.
     - equivalent, proved by the table
   * - ``oei_tile.sv:278``, tile 5: lost reset of ``mul_pipe``
     - Zeros shift into ``mul_pipe`` in every cycle of a reset and after it until the next job, so the old bits leave within five cycles and write only work registers, which every job writes before it reads them.
     - unobservable, argued
   * - ``oei_acc_bank.sv:146``, tile 4: ``wrap[i] == 12'h7FF`` stuck at 1
     - ``wrap_c`` in ``test=overflow``: ``wrap_a`` with every charge negated, same window. Tile 4 takes two positive contributions of at least 2\ :sup:`126` (charges 4 and 18) and counts one wrap up, where the mutant sets the overflow flag instead. The proposal exchanged 6.0 and -5.9 between even and odd charges, which changes the magnitudes at each position, so the negation was used.
     - caught
   * - ``oei_acc_bank.sv:153``, tile 2: ``wrap[i] == 12'h800`` stuck at 0
     - It needs 2049 wraps down in one accumulator in one pass, that is more than 4096 contributions of nearly -2\ :sup:`127`. No job within the bench's 40 seconds comes near that. The tile's ``part=saturate`` catches it.
     - no short test
   * - ``oei_tile.sv:244``, tile 3: reset value of ``split_1``
     - One spurious Boys request after a reset, as for ``split_2`` in the first draw. The tile's bench catches it.
     - unobservable, argued
   * - ``oei_tile.sv:219``, tile 12: ``issue_operands`` stuck at 1 in the operand clock enable
     - As the tile's survivor of seed 2: the operand registers load in every cycle, and are read only in the cycle after an issue.
     - unobservable, argued

Top, seed 3
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Survivor
     - Stimulus and check, or reason
     - Status
   * - ``oei_seq.sv:704``: ``boys_head_step[6]`` stuck at 1 while the sequencer is idle
     - The value held between jobs is never read: a job start clears ``boys_valid``, and the take that sets it again also loads ``boys_head_step``.
     - unobservable, argued
   * - ``oei_tile_regfile.sv:82``, tile 12: the work feed of address 26 stuck at 0
     - Work beats carry only addresses 0 and 4. The tile's ``test=sources`` feeds every address.
     - unreachable, argued
   * - ``oei_fadd_lzc.sv:22``, tile 11: the found bit of position 16 stuck at 1 in the merge of the count
     - ``mp_cancel`` in ``test=operators``. The direction program's ``Px - Ox`` cancels to depth 17 in tile 11 (this mutant gives 16) and to depth 37 in tile 13 (the first draw's survivor gives 39), and element 0 differs from the model.
     - caught
   * - ``oei_tile_special.sv:80``, tile 3: ``a_exponent == EXPONENT_SIXTEEN`` inverted in ``split_saturated``
     - ``boys_tiles`` in ``test=boys``, nuclear (s|s) with the pair of ``boys_edges`` (p = 64) and 14 charges at P + (a, b, c)/64, charge 3 at (44, 10, 3) and charge 13 at (1, 0, 0). In tile 3, T = 2045/64 must saturate (row 255, flag set), and the mutant requests row 0 with the flag clear, so element 0 differs from the model.
     - caught
   * - ``oei_jobctl.sv:161``: ``running & ~job_start & job_busy`` stuck at 1 in ``reads_done``
     - Reachable from the second job on, because ``job_reads_done`` stays high after a job until the next start. ``test=flow`` now runs ``late_pair`` and ``stale`` before ``long_ov``, sends ``next_ov``'s header to pair table 0 while ``long_ov`` runs, and checks that ``load_ready`` stays low for 64 cycles after it. The mutant raises ``load_ready`` and would take the beats into the table in use.
     - caught
   * - ``oei_seq_pair_index.sv:181``, lane 0, x: ``prepared_b[1]`` stuck at 1 in the match of key 38 for ``length``
     - ``mp_dp_xx`` in ``test=operators``, multipole (d|p), moment (2, 0, 0), one pair. Element 0, (xx|x), needs key 38's program of length 28 in lane 0, which the mutant drops.
     - caught
   * - ``oei_rst_sync.sv:11``, APB domain: ``meta_n`` never reset
     - The APB domain then leaves reset after the second ``apb_clk`` edge instead of the third. ``test=apb_reset`` now releases the reset while idle just after an ``apb_clk`` edge and checks that ``apb_pready`` is still low after the second edge that follows and high after the third.
     - caught
   * - ``oei_acc_bank.sv:101``, tile 11: ``clear`` stuck at 0 in ``wipe``
     - Every job starts with its accumulators at zero without ``CLR``: a reset wipes them, every pass reads out (and so clears) each accumulator that it fills, and an abort comes only with a reset. The tile's ``part=main`` catches it.
     - unobservable, argued
   * - ``oei_seq.sv:861``: ``2 < readout_members`` stuck at 0 in the ``acc_wait[2]`` update, the first draw's survivor
     - The proposed ``ov_pp``, overlap (p|p) with one pair, does not catch it, and it was not added. The mutant moves the first ``ACC`` of pass 1 into accumulator 2 from cycle 95 to cycle 86, as proposed, but only tile 0 has its lane set, and tile 0's accumulator 2 was read out at cycle 80, before the keep-out of that ``ACC``. Tiles 5 to 13, whose read-outs fall within it, add nothing. More pairs do not help, because each pair adds four feed beats before the pass's element tasks, which moves the ``ACC`` about four cycles later and the read-out of the last busy tile only one. The hand-made copy passed ``test=operators`` with ``ov_pp``. The model, with this update removed from its issue rule and its keep-out checks turned off, gave the same elements and cycle counts as without the change for 408 jobs: every class of 7 or more elements of the three pair operators at eight pair counts from 1 to 29 (multipole with ten moments), and nuclear jobs of 1 to 3 pairs with 1 to 29 charges. This is a search, not a proof.
     - unobservable, model search
   * - ``oei_cdc_core.sv:85``: ``job_done`` stuck at 1 as the condition of ``report_count``
     - ``job_done_count`` changes only at a job's last result write, which ``job_done`` follows in the next cycle, so ``report_count`` has the same value whenever ``raise`` takes it.
     - unobservable, argued
   * - ``oei_tile.sv:75``, tile 2: reset value of ``feed_valid_q``
     - One spurious beat after a reset, before any job: every job starts with ``LANEOFF`` for both buffers and writes every register before it reads it. The tile's ``part=main`` catches it.
     - unobservable, argued
   * - ``oei_tile.sv:244``, tile 13: ``issue_max`` stuck at 1 in ``max_1``
     - The special unit then takes every ``SPLIT`` and ``RSQ`` as ``MAX`` for its direct value. In ``boys_tiles`` (above), charge 13 has T = 1/64, below the grid, whose ``SPLIT`` must return T, and the mutant returns 31.875.
     - caught
   * - ``oei_load.sv:116``: reset value of ``address``
     - ``address`` is used only by stored beats, which need ``receiving``, which only a header sets, and a header also loads ``address``.
     - unreachable, argued
