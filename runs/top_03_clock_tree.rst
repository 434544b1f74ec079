Top, placement and clock tree
=============================

The top was synthesized and placed again after the pair unit's RTL changed and after the flow's
mode began to hold ``test_mode`` at 0. The tile entered as the views of its routed layout. The
die stays at 2,470 by 2,060 um.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier placement
     - this placement
   * - placed cells
     - 54,639
     - 55,106
   * - standard cell area
     - 1,129,480 um2
     - 1,132,743 um2
   * - setup WNS / TNS, slow, func
     - +0.738 / 0 ns
     - +0.752 / 0 ns
   * - hold, fast / slow, ideal clocks
     - -0.290 / -0.701 ns
     - -0.270 / -0.652 ns

Every hold miss at placement is on an SRAM's ``A_DIN``, as before. Synthesis and placement took
3 min 43 s on 8 threads.

Clock tree
----------

Both trees were built with clusters of at most 8 sinks and a buffer distance of 160 um. The port
budgets were then read again from the SDC (``post_cts.tcl``), and setup
and hold were repaired with a hold margin of 0.1 ns.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - levels
     - latency (ns)
     - skew (ns)
   * - ``clk``
     - 11,115
     - 2,695
     - 17 to 33
     - 2.05 to 3.45
     - 1.39
   * - ``pclk``
     - 466
     - 110
     - 4 to 5
     - 0.80 to 0.83
     - 0.03

The skew of 1.39 ns that the tree builder reports is the tile's clock pins against the registers,
as intended. Arrivals of ``clk`` after the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - slow (ns)
     - fast (ns)
   * - top registers
     - 11,104
     - 3.39 to 3.62, mean 3.50
     - 1.56 to 1.71, mean 1.64
   * - tile clock pins
     - 4
     - 2.16 to 2.21
     - 1.06 to 1.08
   * - SRAM clock pins
     - 7
     - 2.61 to 3.39
     - 1.25 to 1.60

The tile's views give 1.17 to 1.67 ns of internal insertion at the slow corner, so the tile's
registers line up with the top's. The SRAMs are clocked up to 0.9 ns early, which the read paths
into their capture registers use.

After the tree the repair removed 794 buffers and inserted 704 for setup, and inserted 645 hold
buffers, most of them on the SRAM inputs. The stage ended at +0.21 ns setup and +0.10 ns hold, with
placement parasitics, and took 77 s.

What is not settled
-------------------

- The tree has up to 33 levels and 2,805 buffers in all. Its latency of about 3.5 ns at the slow
  corner must be balanced by the chip's tree (see Puffin-DTS integration notes, Clock).
- The arrivals above are estimates on placement parasitics. The extracted figures are in
  ``top_05_first_finish.rst``.
