Top, release 2.0: release 1.1's patches taken into the sources
==============================================================

Release 2.0 starts from release 1.1's function. The RTL, bench and model patches of the ECO
(``eco/eco1/rtl.patch``, ``bench.patch`` and ``model.patch`` at commit ``d515000``, tag ``v1.1``)
were applied to ``rtl/``, ``tb/`` and ``model/`` in one commit, and ``u_apb_regs.pair_z_limit``
joined the settings' qualified crossing in ``signoff/puffin_dts.toml``, as in the ECO's own
configuration. The bench and model now equal the locked copies, and the sign-off's lock check
passes.

Proof against release 1.1
-------------------------

The top was synthesized from the new ``rtl/`` with ``make synth LEVEL=puffin_dts``, and release
1.1's patched copy with ``make eco1-synth LEVEL=puffin_dts`` in a work tree of ``d515000``, both on
the same tile views (tile rebuilt from this checkout). The two netlists are the same file:

.. code-block:: text

   86f097333764d4eb817457ab2eb466daffe62075efedf189e30c452afe3672c6  build/puffin_dts/synth/puffin_dts.v
   86f097333764d4eb817457ab2eb466daffe62075efedf189e30c452afe3672c6  (d515000) build/eco1/synth/puffin_dts.v

The equivalence checker still compared them register by register, with the tile and the SRAMs as
cells compared at their pins (``tools/equiv_netlists.sh``, both clocks, glitches on clocks and
resets not looked for):

.. code-block:: text

   equiv-netlists: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
     mode strict, register by register, assuming control_rule: off ...; boxes, compared at their
     pins alone: 11
   equiv-netlists: puffin_dts passed in 1 s

The same compare with the first two-input AND of the new netlist turned into an OR
(``tests/cases/equiv_and_to_or.sed``) ended ``NOT-EQUIVALENT (exit 1)``, so the script fails on a
bad input.

The sign-off's lock, design and bench checks on the folded top passed, with the locked bench's
twelve runs and release 1.1's figures:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 302 s
   figures: bench_event_cycles=1020 bench_stall_cycles=552

The top built from these sources through the flow (tile rebuilt from this checkout, eight
threads) reached GDS in about four minutes, with the flow's worst setup slack at finish +0.58 ns.
That layout is the baseline that release 2.0's changes are measured against; its figures are in
the records that follow.

What follows
------------

The ECO stage, its configuration and its patches leave the sources in the next commit; 1.0 and
1.1 build from their tags. CI's lane for the patched copy is gone with this commit, since the
patches no longer apply to sources that already hold them.
