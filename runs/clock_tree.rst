Clock tree and repair
=====================

``make cts`` builds the trees of ``pclk`` and ``ring_clk`` on the placed
design, repairs setup at the slow corner and hold at both corners in
``func``, then hold in ``shift``, and legalises. Slack below is from the
stage's own report (placement parasitics, propagated clocks, the committed
SDC with the port budgets taken from the built tree).

First builds
------------

The first build stopped in the tree builder (CTS-0118, no physical master
for its dummy load cell), and dummy loads were turned off. The next build
showed a clock skew of 3.2 ns and a worst hold of -1.05 ns. Three causes
were read from the clock paths:

* The port ``pclk`` and the clock gates, which exist only as
  ``sg13g2_slgcp_1``, each drove a long wire to a first buffer placed at
  the centre of its sinks. The domain gate's output had a slew of 0.97 ns
  and took 0.74 ns. The first buffer of every tree is now moved next to its
  port or gate (inside the fence for the ``PD_PYR`` trees).
* The tree builder balanced the SRAM clock pins to the deepest register
  tree with chains of up to 30 ``sg13g2_buf_16`` delay buffers, so the
  SRAMs arrived 0.35 to 0.85 ns after their registers instead of about
  0.4 ns before them. The stage now takes delay buffers out of each chain
  until the SRAMs lead the mean arrival of their domain's registers by
  ``SRAM_CLOCK_LEAD`` (0.4 ns).
* Legalisation failed on the level-2 SRAM (DPL-0017) and on hold buffers
  that the repair had added to the fence group but placed outside it.
  Such cells are now moved just inside the fence first.

Channel spill and buffer distance
---------------------------------

Run A (``CTS_BUF_DISTANCE`` 100 um) met setup (+0.024 ns) and hold
(+0.005 ns) at the stage, but with 3,907 hold buffers, and its global route
had 808 overflow markers, against 4 before the tree. The markers lay in and
around L0 channel 0 (x 300 to 700 um, y 0 to 300 um). Of the hold buffers,
288 had been legalised into the rows of channel 0, which only soft
blockages keep free, next to the crowded always-on logic at the column's
south-east corner.

Run B changed two things. Legalisation after repair now treats the
channels as hard blockages, holds the cells already in them, and moves new
cells that the repair put there out to the mouth. The distance between tree
buffers went from 100 to 250 um, which shortened the insertion delay by
about 0.65 ns and the pessimism of the 5% derates on the unshared part of
the clock paths with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Cell area (um2)
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Global-route overflow markers
   * - A, 100 um
     - 3,907
     - 1,603,285
     - +0.024
     - +0.005
     - 808
   * - B, 250 um, channels held
     - 2,018
     - 1,586,843
     - +0.018
     - -0.034
     - 68

Run B leaves 0.053 ns of hold TNS that ``repair_timing`` did not close;
the routed-design repair stage takes it up again. Its 68 remaining overflow
markers are at the channel mouths, 37 of them at channel 0.

CLOCKS_PLACEHOLDER
