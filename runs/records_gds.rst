GDS without timestamps
======================

The tile's and the top's GDS are written by KLayout's Python module from the routed DEF (``flow/oei_tile/gds.py`` and ``flow/oei_top/gds.py``). By default the writer puts the time of writing into the library header and into the header of every cell. Two builds of one layout then differ in checksum, and the hand-off's checksum of the GDS changes with every rebuild. Both scripts now write with ``gds2_write_timestamps`` off, so that every date field holds zeros.

What was run
------------

The tile's GDS was written twice from ``build/oei_tile/final.def`` with the script as committed at 0c8a81f, and twice with the changed script. The arguments were those of the ``tile-gds`` rule, and each run wrote to its own scratch file in ``build/records_r5/gds``. The top's GDS was written twice with the changed script from ``build/oei_top/final.def``, with the arguments of the ``top-gds`` rule. ``build/oei_tile/final.gds`` and ``build/oei_top/final.gds`` were left as they were.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Scratch file
     - sha256
   * - tile, before, first
     - ``c6355d7cfb90aaea9a6c6fd97ed7dd9a221145d6edb313d64906efacda9dc3b4``
   * - tile, before, second
     - ``97f1a9cf7782e84f876167dc0c9a7957016fc287340525824da8f4f53f3bc395``
   * - tile, after, first
     - ``cac2f3f1a4294fc2a95711f7a0c0b4b804d0fcbf9ce04cd6bdce594923002c24``
   * - tile, after, second
     - ``cac2f3f1a4294fc2a95711f7a0c0b4b804d0fcbf9ce04cd6bdce594923002c24``
   * - top, after, first
     - ``f952ebc120ffd813ca4ddeb8f5e8a0974d3cefdf5857bab4950a1d3c4f125abc``
   * - top, after, second
     - ``f952ebc120ffd813ca4ddeb8f5e8a0974d3cefdf5857bab4950a1d3c4f125abc``

The tile's GDS has 244 date fields (one library and 243 cells) and the top's has 308. All four tile files and the released ``build/oei_tile/final.gds`` give the new checksum once their date fields are set to zero, and the released top GDS gives the top's. So the change leaves the drawing untouched. Because the writer sets its own dates for every cell, the kit's cells and the tile inside the top carry no dates of their own either.

Other GDS steps
---------------

The router writes no GDS in this flow. The hand-off copies the top's GDS with ``cp``, which keeps the bytes as they are. Sign-off's DRC writes window files of its own (for example ``build/signoff/oei_top_drc_r41/drc/window365.gds``) with the time of writing. These are sign-off's working files and are not handed over.

Note that the first build after this change gives both GDS files new checksums. Sign-off's report of the last whole run holds the checksums of the stamped files, so ``make handoff-check-files`` compares against it only after sign-off has run again on the new GDS.
