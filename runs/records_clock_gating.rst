Clock gating in the routed netlists
===================================

Every clock gate is an ``oei_icg`` wrapper around one kit ICG cell. The flops behind each gate are found in the routed netlists of run ``oei_top_final_8`` (``final.v``) and of the tile of run ``oei_tile_final_8`` (``views/oei_tile.v``), at commit e2f54d6 with the record scripts as committed. ``make records`` runs ``scripts/records_clock_gating.py``, which writes every gate to ``build/records/clock_gating.txt``.

A gate's flops are the clock pins reached from its ``GCLK`` through the tree's buffers and inverters. Its enable is followed back from ``ENA`` through buffers and inverters to the first other cell, and then through logic to the registers, ports and macro outputs that feed it. Registers are named by their RTL names, without the suffix that synthesis appends. A gate whose enable is not driven, and a flop behind two gates, fail the script.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Behind a clock gate
     - Share
     - Gates
   * - tile (one instance)
     - 8,907
     - 6,612
     - 74.2%
     - 65
   * - top, own flops
     - 5,758
     - 2,977
     - 51.7%
     - 9
   * - design (14 tiles and the top)
     - 130,456
     - 95,545
     - 73.2%
     - 919

Tile
----

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Enable from
   * - ``u_icg_feed``
     - 256
     - port ``feed_valid`` and ``rst``, through an OR2
   * - ``u_icg_operand``
     - 128
     - ``uop_valid_q``, ``uop_q`` (4 bits) and ``rst``
   * - ``u_icg_red``
     - 141
     - ``red_valid``, ``read_1`` and ``rst``
   * - ``u_regfile.g_operand[0..3].u_icg``, 4 gates
     - 256 each
     - the feed registers (``feed_valid_q``, ``feed_kind_q``, ``feed_beat_q``, ``feed_bcast_q``, ``feed_tile_q``), ``tile_id_q`` and ``rst``
   * - ``u_regfile.g_land[0..1].g_beat[0..2].u_icg``, 6 gates
     - 256 each
     - as the operand gates, with ``feed_buf_q``
   * - ``u_regfile.g_work[0..47].u_icg``, 48 gates
     - 64 each
     - the feed registers but ``feed_beat_q``, with ``feed_addr_q``, ``tile_id_q``, the write-back stage (``dst_pipe[4]``, ``add_pipe``, ``mul_pipe``, ``special_pipe``) and ``rst``
   * - ``u_special.u_icg_2``
     - 129
     - ``split_1``, ``max_1``, ``rsq_1``, ``sel_1`` and ``rst``
   * - ``u_special.u_icg_3``, ``_4``, ``_5``
     - 132, 127, 67
     - ``u_special.valid_2``, ``valid_3``, ``valid_4``, each with ``rst``

The 2,295 ungated flops of the tile are mostly the pipeline registers of the multiplier and adder, the four accumulators (``u_acc_bank.acc``, 512 flops) and the micro-op register ``uop_q``.

Top
---

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Enable from
   * - ``u_boys_server.u_row_gate``
     - 768
     - ``u_boys_server.read_valid`` and ``core_reset_held``
   * - ``u_reduce.u_pipe_gate``
     - 718
     - the reduction's stage valids (``lz_valid``, ``mag_valid``, ``norm_valid``, ``round_valid``, ``total_valid``), ``beat_count``, ``u_spine_west.red_valid`` and ``core_reset_held``
   * - ``u_spine_west.u_feed_gate``
     - 273
     - ``u_seq.feed_valid``, ``u_boys_server.beat_valid`` and ``core_reset_held``
   * - ``u_spine_mid.u_feed_gate``
     - 273
     - ``u_spine_west.feed_valid`` and ``u_spine_west.west_rst_n``
   * - ``u_jobctl.u_descriptor_gate``
     - 258
     - the crossing's core half (``u_cdc_core.start_ack``, ``outstanding``, ``u_phase.phase``, ``u_sync.q``) and ``core_reset_held``
   * - ``u_load.u_data_gate``
     - 256
     - ports ``load_valid`` and ``load_first``, ``u_load.ready``, ``receiving``, ``expected``, ``received`` and ``core_reset_held``
   * - ``u_reduce.u_part_gate``
     - 149
     - ``u_spine_west.red_valid`` and ``core_reset_held``
   * - ``u_spine_mid.u_red_gate``
     - 141
     - the ``red_valid`` outputs of all 14 tiles and ``u_spine_west.west_rst_n``, through 95 cells
   * - ``u_spine_west.u_red_gate``
     - 141
     - ``u_spine_mid.red_valid`` and ``core_reset_held``

The 282 flops of the ``apb_clk`` domain are not gated. The ungated flops on ``clk`` are mostly the sequencer's lanes and cursors, its feed register and the result unit's stages.

Weakness of the feed gate's enable
----------------------------------

``u_icg_feed`` takes its enable ``feed_valid`` straight from the tile's input pin rather than from the input register ``feed_valid_q``, so this one enable path starts at the tile's boundary. In ``rtl/oei_tile.sv`` the gate's enable is ``rst | feed_valid``, and the gate clocks the input register ``feed_data_q`` (256 flops) in the cycle that ``feed_valid_q`` is loaded. In the tile's routed netlist the port buffer ``input4589`` (BUFx2) drives the OR2 ``_33748_`` at the gate's ``ENA``, whose other input is ``rst`` (the register's QN through an inverter), and it drives the AND2 in front of ``feed_valid_q`` as well. Every other data input of the netlist reaches only the D pin of its own input register, which is what the tile's port budget assumes (667 ps of the 1,111 ps cycle outside the tile).

The gate is clocked from a leaf of the tile's tree, 79.5 ps ahead of the input registers at SS, and its setup (55.7 ps) is longer than that of ``feed_valid_q`` (24.4 ps). Static timing of the tile alone at SS, run by hand outside ``make records`` on the func constraints and the view's slow parasitics, gives this path 140.5 ps of slack, the least of any input path. The next is 179.3 ps (``feed_data`` into ``feed_data_q[102]``), and ``feed_valid`` into ``feed_valid_q`` has 238.3 ps. The tile's slow timing model gives ``feed_valid`` a setup of up to 163.3 ps, the largest of any input (``feed_data`` follows at 124.7 ps). The top's flat timing covers the path, but its slack there was not read out.

What was not checked
--------------------

The enable sources are read from the connections. That each gate opens in the cycles its registers are written is covered by the testbench and the equivalence checks, not here.
