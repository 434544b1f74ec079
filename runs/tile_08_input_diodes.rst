Tile, a diode at every input
============================

The top's antenna rule for the tile inputs (``top_14_antenna_and_port_buffers``) put 475 diodes
beside the tile pins, because the abstract gives some inputs an inside ratio (``ANTENNAMAXAREACAR``)
of up to 195 against the kit's cumulative limit of 200. Those diodes stand in the copy regions at
the tiles' west edges and cost the top about 90 tracks of global-route overflow there (102 tracks
with them, 14 without, ``top_11_route_overflow``). The inside ratio comes from the wire between
an input pin and its first register, which for ``bc_vertex[42]`` runs 160 um on Metal5.

Fix
---

``flow/puffin_tile/route_prepare.tcl`` runs before global routing. It places an
``sg13g2_antennanp`` at the west edge of the core beside each input pin but the clock, connects it
to the pin's net and legalizes it. That gives 201 diodes (1,094 um2, 0.2% of the core). The diode
protects the wire on both sides of the pin, and the abstract now gives each input its diffusion
(``ANTENNADIFFAREA 2.0154 LAYER Metal3``), so the top's rule places no diode at the tile pins.
The kit's diffusion rule lifts the cumulative limit from 200 to over 3,200 for any diode of
0.16 um2 or more.

Check
-----

The tile was rebuilt with the diodes from the commit of ``signoff_02_clean_checkout`` and judged
by ``signoff run signoff/puffin_tile.toml --only`` with the checks below. DRC ran separately.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 17 s
   PASS  placement    3 of 3 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  routing      6 of 6 items passed, 968 s
   PASS  electrical   19 of 19 items passed, 1008 s
   PASS  slack        42 of 42 items passed, 1009 s
   PASS  lvs          8 of 8 items passed, 1248 s

.. list-table::
   :header-rows: 1

   * - figure
     - without diodes (``signoff_02``)
     - with diodes
   * - setup slack, slow (ns)
     - +0.509
     - +0.492
   * - hold slack, fast (ns)
     - +0.041
     - +0.064
   * - cell area (um2)
     - 340,060
     - 341,540
   * - diodes at the tile pins placed by the top
     - 475
     - 0

The tile's whole sign-off run with the diodes is part of the next ``make signoff``.
