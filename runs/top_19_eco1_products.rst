Top, release 1.1: a smaller patch, with products that select the new value
==========================================================================

Record ``top_18_eco1_pair_z_window`` ended with the ECO's goal on nets rerouted missed: 1,422
against the bound of 1,300. The cause was the patch. The APB read path's 20 changed points differ
from 1.0 only when 0x014 is accessed, which random patterns never show, so the search for a small
term on the old net found none and their cones were copied whole: 520 cells, with 232 of 1.0's
read multiplexer swept, and the router moved 1.0's nets aside for them. The bound was not
changed. This record is trial E, the same ECO stage with the patch made as the specification,
section Release 1.1, ECO, now describes, on the same build of 1.0's top (DEF SHA-256
``36520836d74d...``) at eight threads, commit ``006c028``.

Figures marked *sign-off* come from ``signoff run signoff/puffin_dts_eco1.toml --only
frozen,goals,slack,electrical,clocks`` on the trial's layout; ``--only`` leaves out the goals'
bench and area figures.

The patch
---------

For each changed point the solver says in which direction it differs from 1.0, and which product
of ports and register states holds wherever it does. The pin keeps its old net and the product
selects the new value. From ``make eco1-patch``:

.. code-block:: text

   eco points: 391 added, 29 changed
   cells added: 404 (98 registers), cells removed: 3
   layout nets reused: 90, proved equal: 90
   pins rewired: 29, 27 of them behind one gate on the old net
   patterns from the solver's counterexamples: 6
     _001379_ or product(port:paddr[4]=1, port:paddr[5]=0, port:paddr[2]=1, port:paddr[3]=0,
       port:paddr[9]=0, ... port:paddr[0]=0, reg:u_apb_regs.u_pclk_sync.q[3]=1, port:pwrite=0,
       reg:u_apb_regs.z_limit_setting[0]=0)
     _002596_ mux product(reg:u_pair_unit.u_pair_math.valid_pipe[27]=1,
       reg:u_pair_unit.u_pair_math.zs_inside=0, reg:u_pair_unit.u_pair_math.rejected_pipe[27]=0)

(lines cut and wrapped). ``prdata[15:0]`` each keep 1.0's net behind an OR gate whose term is a
read of 0x014 with the core out of reset and the bit of ``z_limit_setting`` set (the register
holds the bit inverted, since it resets to 1); the twelve address literals and the two others
are one product, shared by the sixteen bits. ``pready`` and the read gate's enable take an AND
with the inverse of a write of 0x014 that must wait, ``pslverr`` an OR with an access of 0x014
during the core's reset, and ``settings_send`` an AND on the write that starts a transfer.
``entry_valid[7:2]`` each take a multiplexer that selects 1.0's value except for a valid pair that
is not rejected and lies outside the window, where the evaluated cone gives the value without an
insert. ``entry_valid[1:0]`` were smaller copied. The sorter's list gate keeps its single AND gate
with ``zs_inside``. Of the 305 logic cells, most are the new registers' own input multiplexers,
which the patched synthesis builds and the patch copies.

Layout
------

The layout stage did not change. From ``build/eco1/reports/steps.txt`` and the router's log:

- Repair: 45 buffers for fanout and capacitance on 38 nets; setup repair from -0.797 ns against
  its 0.4 ns margin at ``u_pair_unit.u_sorter.u_list_gate.u_cell/GATE`` (the new AND gate) to
  +0.176 ns, with 60 buffers inserted, 31 removed and 23 new cells resized; 6 hold buffers.
- Incremental global route of 753 nets: an overflow of 32 after the first pass, then 7 gcell
  edges 8 tracks over the adjusted capacity, all with free tracks, after rerouting with the nets
  around them.
- Detailed route from the wires of 142 nets: 320, 31, 8, 3, 1 and 0 violations; 6 jumpers on 5
  nets for antennas; 0 violations at the end.
- Clock step: as in trial D, every changed branch within the port registers' window; the new
  APB register's gate on ``clknet_leaf_1_pclk`` beside ``u_apb_regs.u_read_gate``, its 16
  registers at 1.149 to 1.150 ns, +0.10 ns from ``pclk``'s mean, against a window of 0.40 ns.

.. list-table::
   :header-rows: 1

   * - trial
     - patch cells / swept
     - cells added / removed / moved
     - setup, hold (ns), *sign-off*
     - nets rerouted, *sign-off*
   * - D (record ``top_18``)
     - 520 / 232
     - 591 / 232 / 0
     - +0.398, +0.080
     - 1,422
   * - E
     - 404 / 3
     - 499 / 3 / 0
     - +0.398, +0.087
     - 946

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 149 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 112 changes
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        45 of 45 items passed, 169 s
   PASS  clocks       16 of 16 items passed, 392 s
   ERROR goals        3 of 5 items passed
           cells_added pass 499 (at most 640)
           cells_moved pass 0 (at most 0)
           nets_rerouted pass 946 (at most 1300)

The goals' other two items, ``bench_event_cycles`` and ``die_area_um2``, end in an error in this
run because ``--only`` leaves out the checks that measure them.

A first try of trial E took the product's port literals from the port nets themselves, ahead of
the port buffers. The sign-off's electrical check failed it (``port_buffers: 5 ports meet logic
with no buffer or pad between: paddr[2], paddr[4], penable, psel, pwrite``), with 502 cells added
and 957 nets rerouted. The literals now come from the buffers' outputs, and the check passes.

The ECO netlist is proved against the patched synthesis (``make eco1-verify``): 48,307 points
equal, none added, removed or changed, and 92 multiplier partial-product points undecided by the
compare's solver (96 in trial D), which the sign-off's and the project's equivalence checks
prove.

With the goal met, its row ``puffin_dts_eco1:goals:nets_rerouted`` leaves ``signoff/pending``.
The release run of 1.1 is record ``signoff_04_clean_checkout``.
