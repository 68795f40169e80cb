Scan chains of the routed netlists
==================================

Every flop of both levels is traced to its chain in the routed netlists of run ``oei_top_final_8`` (``final.v``) and of the tile of run ``oei_tile_final_8`` (``views/oei_tile.v``), at commit e2f54d6 with the record scripts as committed. ``make records`` runs ``scripts/records_scan.py``, which writes this summary to ``build/records/scan.txt``. The list of every flop is written to ``build/records/scan_flops.txt`` and is not committed. Each of its lines gives the level, the chain, the position and the flop, where position 1 is the flop nearest ``scan_in``. The top's lines run through the tiles, so each tile's flops appear there under their instance (``g_tile[3].u_tile/...``).

A chain is followed from ``scan_in[k]`` through buffers and inverters to the next scan input, and through each tile from its ``scan_in[j]`` to its ``scan_out[j]``. It must end at ``scan_out[k]``. A chain that stops, forks, loops or ends at another output fails the script, and so does a scan flop on no chain, a plain flop with no known reason, a chain that mixes clocks, a chain that ends on a synchronizer's first stage (``*u_sync.meta*``) or a chained flop whose scan enable does not come from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
   * - tile 0 to 7
     - 1,113 or 1,114
     - ``clk``
   * - top 0 to 15, through seven tiles each
     - 7,791 or 7,798
     - ``clk``
   * - top 16 to 22, the top's own flops
     - 782
     - ``clk``
   * - top 23, the top's own flops
     - 280
     - ``apb_clk``

The lengths and polarities of the 24 top chains are the same as those that the shift simulation found on the same layout (``make top-scan-shift``).

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - On chains
     - Off chains
     - Share on chains
   * - tile (one instance)
     - 8,907
     - 8,907
     - 0
     - 100%
   * - top, own flops
     - 5,758
     - 5,754
     - 4
     - 99.93%
   * - design (14 tiles and the top)
     - 130,456
     - 130,452
     - 4
     - 99.997%

The four flops off the chains are the two stages of each reset synchronizer (``u_core_rst_sync`` and ``u_apb_rst_sync``, ``meta_n`` and ``hold_n``). They clear asynchronously, have no scan twin in the kit, and are bypassed by ``test_mode`` in shift. No flop is kept plain for a scan output (the flow's ``*scan_out_q*`` pattern matches none), no chain needs a lockup latch because none mixes clocks, and the SRAMs' own registers are inside the macros, outside any netlist. The seven first stages of the crossing's synchronizers lie inside chains 17 and 23, none at a chain's end.

Every chained flop takes its scan enable from ``scan_en`` without inversion.

What was not checked
--------------------

The trace reads the connections only. That a pattern shifts through every chain is shown by the shift simulation, not here.
