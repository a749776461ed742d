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
   * - C, as B with the fanout limit met
     - 2,276
     - 1,603,650
     - +0.046
     - +0.004
     - see ``routing.rst``

Run B's routed design showed 17 nets over the fanout limit of 8: the scan
enable (5,871 loads, left unbuffered because case analysis makes it a
constant), the tie cells (up to 4,397 loads) and five clock nets of the tree
(up to 32 loads). On that design ``check_antennas`` had not ended after
15 minutes, and ``repair_antennas`` ran for 45 minutes before its diodes
failed legalisation. Run C splits every tie to eight loads, builds the test
controls' buffer trees with their case analysis lifted, and gives each
clock net over eight loads one more level of buffers. No net is over the
limit after its clock tree stage.

Run B leaves 0.053 ns of hold TNS that ``repair_timing`` did not close;
the routed-design repair stage takes it up again. Its 68 remaining overflow
markers are at the channel mouths, 37 of them at channel 0.

Clock arrival by sink group on the routed design of run C, with the
extracted parasitics of the hand-off views, from ``make clock-report``
(``scripts/clock_report.tcl``, one corner a session; SRAM clock pins are
counted apart from the registers):

.. code-block:: text

   corner slow: clock arrival at the sinks in ns (source latency 0)
   group                           sinks      min     mean      max   spread
   pclk registers PD_AON            1523    3.072    3.203    3.361    0.289
   pclk registers PD_PYR            4196    2.826    3.050    3.647    0.822
   ring_clk registers PD_AON         146    0.638    0.666    0.687    0.049
   ring_clk registers PD_PYR           0
   pclk SRAMs PD_AON                   8    2.992    3.182    3.321    0.329
   pclk SRAMs PD_PYR                   6    2.641    2.717    2.805    0.164
   pclk raw_* input registers         15    3.221    3.235    3.268    0.047
   pclk rgb_* output registers        39    3.194    3.225    3.246    0.052

   corner fast: clock arrival at the sinks in ns (source latency 0)
   group                           sinks      min     mean      max   spread
   pclk registers PD_AON            1523    1.377    1.447    1.544    0.167
   pclk registers PD_PYR            4196    1.264    1.370    1.823    0.559
   ring_clk registers PD_AON         146    0.338    0.362    0.378    0.040
   ring_clk registers PD_PYR           0
   pclk SRAMs PD_AON                   8    1.436    1.641    1.777    0.341
   pclk SRAMs PD_PYR                   6    1.195    1.254    1.312    0.117
   pclk raw_* input registers         15    1.443    1.454    1.471    0.028
   pclk rgb_* output registers        39    1.434    1.446    1.457    0.023

On the routed design the pyramid's SRAMs lead their registers' mean by
0.33 ns at the slow corner, but the L0 SRAMs lead theirs by only 0.02 ns:
the lead set at the tree stage is lost in routing on the L0 branch. The
pyramid's registers spread over 0.82 ns. Both are open.
