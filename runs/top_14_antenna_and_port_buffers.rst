Top, antenna at the tile inputs and a lost port buffer
======================================================

``make signoff`` from a clean checkout of commit ``1da1336`` rebuilt both levels. The tile passed
its whole sign-off run (SIGNOFF PASS, 27 checks, in 2,832 s). The top's whole run had 21 checks
passed and two failed when it was stopped, 45 minutes in, during DRC:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 1546 s
           fail nets: 2 nets break an antenna rule: g_port[3].u_port.tile_bc_vertex[42] on Metal4 at
           u_tile_3/bc_vertex[42] (ratio 253.80, at most 200.00), g_port[3].u_port.tile_bc_vertex[43]
           on Metal4 at u_tile_3/bc_vertex[43] (ratio 273.58, at most 200.00)
   FAIL  electrical   18 of 19 items passed, 1683 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[12]

The checks that had passed by then: lock, design, size, structure, placement, grid, equiv,
coverage, parasitics, slack (45 of 45), corners, crossings, rtl, exceptions, constrained, clocks,
sdc, lvs and bench. The run was stopped so that the fixed top could have the next whole run.

Antenna
-------

``top_11_route_overflow`` took the diodes off the tile pins, since the router's antenna check
reported no violation without them. The tile's abstract gives each input its gate area and the
cumulative ratio that its wires inside the tile have already collected (``ANTENNAMAXAREACAR``).
For ``bc_vertex[42]`` and ``[43]`` that is 189.5 and 195.4 of the limit of 200, so a few microns of
top wire break the rule. Sign-off adds the two; the router's check did not. Of each tile's 189
inputs with a gate and no diffusion inside, 16 have an inside ratio between 150 and 200, 43
between 50 and 150 and 85 below 50. The stricter deck of ``top_11_route_overflow`` ran on a
layout without these two long wires, so it did not show them.

Fix: ``flow/puffin_dts/route_prepare.tcl`` puts a diode at a tile input when 1.5 times the net's
half-perimeter exceeds the top wire that the input can still take, which is the ratio left below
200 times its gate area over the 0.2 um wire width. That placed 475 diodes (against 1,012 at every
pin before ``top_11_route_overflow``). With 1.2 times the half-perimeter it placed 425, with the
same overflow.

Port buffer
-----------

The chain stitch puts a buffer behind each ``scan_in`` port. Setup repair at placement
(``repair_timing``, "Removed 785 buffers") took out the one behind ``scan_in[12]``, which then fed
the scan input of ``u_apb_regs.snapshot[1][28]`` directly. Earlier builds kept it by chance.

Fix: ``flow/puffin_dts/port_buffers.tcl`` runs before that repair and marks every buffer on a port
net, but the clocks', as not to be touched (400 cells).

Check of the fixes
------------------

The fixed top was rebuilt with the tile views of the clean run (build ``P``, 9 minutes on
8 threads) and checked by ``signoff run signoff/puffin_dts.toml --only antenna,electrical``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 134 s
   PASS  electrical   19 of 19 items passed, 542 s

Global route of this build ended 102 tracks over the adjusted capacity on 78 edges (117 after the
first route), none short of tracks, against 51 in the build without any tile diode. Detailed
routing ended with no violation.

The stricter copy of the kit's antenna deck of ``top_11_route_overflow`` was run once more, on the
merged GDS of the shipped top (the clean run's layout of ``f80fdb4``, tiles and SRAMs included).
On 12 threads it took 42 minutes and reported no marker in any of its 31 rules.
