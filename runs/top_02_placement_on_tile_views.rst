Top, placement on the routed tile's views
=========================================

The top was placed again with the real constraints and the views of the routed tile (abstract,
GDS and one Liberty view per corner, each written with only its corner loaded).

The first attempt kept the kit's default macro halo of 40 um as soft blockages. That packed the
standard cells to 74% in what was left, so the halo was set to zero in the flow and the keep-outs
come only from the floorplan script (10 um around each SRAM, 5 um beside the tiles, placement
blockages in the channels between tiles).

.. list-table::
   :header-rows: 1

   * - figure
     - kit halo
     - floorplan keep-outs only
   * - cell density in the free rows
     - 74%
     - 57.07%
   * - placement overflow
     - n/a
     - 0.0986
   * - setup WNS, slow, func
     - n/a
     - +0.738 ns
   * - TNS
     - n/a
     - 0
   * - hold WNS, fast, ideal clocks
     - n/a
     - -0.290 ns (98 endpoints)

Synthesis gave 47,171 cells of the top's own logic (11,568 registers, 1,505 buffers), placement
54,628 (2,804 ties, 3,995 buffers), a ratio of 1.158 (1.099 without ties). The worst setup path
is the read of ``u_track_sram_0`` into its capture register (macro 6.79 ns plus one buffer), then
pair-unit stages within 0.08 ns of it. Every hold miss ends on an SRAM ``A_DIN`` pin of the track
and vertex macros. Hold is repaired after the clock tree.

In the flow's own mode, which left ``test_mode`` free, the path from ``test_mode`` to the tiles'
``rst_n`` missed by up to 0.90 ns, and repair built rebuffer chains on the reset tree. No sign-off
mode has that path, so the flow mode now holds ``test_mode`` at 0.

With five or six tiles the top synthesizes (47,568 and 48,411 cells), but the floorplan stops:
five tiles need a 1,754 um column where the outline leaves 1,635 um.
