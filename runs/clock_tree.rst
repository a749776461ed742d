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

Gates on the trunk
------------------

Run R is the clean run at 3a3752c. Its clock
tree stage added 1,999 hold buffers, and its global route stage 119 more.
``make hold-classes`` sorts the buffers of a stage by the worst hold path
through each one and names the clock gate nearest to its launch and its
capture register:

.. code-block:: text

   class                         buffers    share  unshared clock, fast (ns)
   SRAM inputs                       753    37.7%                      1.689
   scan shift                        347    17.4%                      2.796
   always-on to pyramid              211    10.6%                      2.930
   register pairs, always-on         688    34.4%                      2.959

      529  register pairs, always-on: root -> u_line_store_l0.u_hold_gate.u_cell
      240  SRAM inputs: u_pyramid/u_gate_level1.u_cell -> u_pyr_clock_gate.u_cell
      217  SRAM inputs: root -> root
      211  always-on to pyramid: root -> u_pyr_clock_gate.u_cell
      159  register pairs, always-on: root -> u_line_store_l0.u_column_gate.u_cell
      152  scan shift: root -> u_line_store_l0.u_hold_gate.u_cell

The tree builder puts every clock gate on the tree that it builds for the
SRAMs, and that tree parts from the registers' tree at the port. It then
pads every branch with its own chain of delay buffers to the deepest one,
the level-1 registers at 3.65 ns (slow corner), which sit behind the domain
gate, the domain gate's SRAM tree, the level-1 gate and their own tree. A
path from an ungated register to a register behind a level-0 gate therefore
shares nothing but the port, and each side has its own padding (fast corner):

.. code-block:: text

   launch   pclk (in), delaybuf_112_pclk to delaybuf_134_pclk (23), clkbuf_regs_0_pclk, ...     1.386
   capture  pclk (in), clkbuf_0_pclk, clkbuf_1_1__f_pclk, delaybuf_69_pclk to delaybuf_85_pclk (17),
            u_line_store_l0.u_column_gate.u_cell/GCLK, ...                                         1.659
            0.000   clock reconvergence pessimism

The clock tree stage now moves the gates onto the trunk after the builder.
The domain gate is driven from the port and stands beside it. The level-1
gate keeps its place and is driven from the domain gate through a
``sg13g2_buf_16`` at the fence's south edge. The level-0 column and hold
gates are driven from the end of the ungated registers' padding, which they
share from then on. The fallback gate's registers lie 0.72 ns below the
gate, against 0.92 ns for the ungated registers below the end of their
padding, so it keeps its own chain. The chains are then trimmed, in up to
three passes because each buffer taken out lengthens the wire of the one
before it, until every branch arrives with the level-1 registers.

Two earlier versions were taken through global route and dropped. With the
fallback gate on the trunk as well, its registers were 0.24 ns early and the
shared chain could not be trimmed, so the ungated registers stayed at
2.96 ns against 2.67 ns in the pyramid, and global route ended at -0.050 ns
setup (776 hold buffers at the tree stage, 359 at global route). With the
level-1 gate moved to the fence's edge, the long wire to its sinks lay in
front of the level-1 SRAMs' delay chain alone (0.311 ns in one stage at the
fast corner). Their lead, set at the slow corner, was gone at the fast
corner, and global route ended at -0.119 ns hold on inputs of the level-1
SRAMs and -0.034 ns setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R (3a3752c), clock tree stage
     - Trial Y (19f06a8), clock tree stage
   * - Hold buffers, tree stage
     - 1,999
     - 878
   * - SRAM inputs
     - 753
     - 792
   * - Scan shift
     - 347
     - 84
   * - Always-on to pyramid
     - 211
     - 2
   * - Register pairs, always-on
     - 688
     - 0
   * - Delay buffers left in the tree
     - 109
     - 75
   * - Register arrival, slow corner, lowest and highest branch mean (ns)
     - 3.452 to 3.704
     - 2.777 to 2.879
   * - Register arrival, fast corner, lowest and highest branch mean (ns)
     - 1.409 to 1.556
     - 1.145 to 1.245
   * - Skew within the level-1 branch, slow corner (ns)
     - 0.403
     - 0.403
   * - Setup WNS, slow, tree stage (ns)
     - +0.073
     - +0.050
   * - Hold WNS, fast, tree stage (ns)
     - -0.005
     - +0.004
   * - Setup WNS, slow, global route before and after repair (ns)
     - -0.895, +0.053
     - -0.994, +0.035
   * - Hold WNS, fast, global route before and after repair (ns)
     - -0.185, -0.006
     - -0.124, +0.008
   * - Hold buffers, global route
     - 119
     - 275
   * - Hold buffers, both stages
     - 2,118
     - 1,153
   * - Overflow markers, global route before and after repair
     - 0, 0
     - 0, 0
   * - Design area with SRAMs, global route (um2)
     - 1,638,308
     - 1,629,345

Arrivals are the placement estimate of ``make hold-classes`` on each stage's
database, both corners in one session. Hold buffers are counted by name
against the database before the stage. The global route stage's own log
reports fewer (26 in run R, 20 and 1 in trial Y), and the difference was not
traced.

Setup at global route ends 0.018 ns lower than in run R, on the same path
inside the level-1 correction kernel (``u_correct_l1.u_kernel.control[114]``
to ``blended[22]``), whose launch and capture registers both sit in the
level-1 tree. The global route stage found 246 hold endpoints against 142
in run R and added more buffers, most on scan shift from the level-1
registers to the domain gate's registers (142), whose trees part at the
domain gate. Fewer paths leave the tree stage with slack beyond its 0.03 ns
hold margin, which is the likely cause, but this was not checked.

The SRAM inputs are now the largest class, and their cause is not the
derate. The SRAMs' hold time at the fast corner is 0.31 to 0.42 ns, while
the lead of 0.4 ns, which the flow sets at the slow corner, is 0.06 to
0.13 ns at the fast corner. A longer lead would cover it, and the SRAM
outputs cannot fail hold (1.9 ns from clock to ``A_DOUT`` at the fast
corner), but it takes the same time from the setup of every path into the
SRAMs and changes the specified lead, so it was not taken.

The long wire from the fence's edge to the level-1 gate gives the gate's
clock pin a slew of 0.38 ns at the slow corner (placement estimate on the
global route stage's database), against 0.04 ns in run R, and the domain gate's
clock pin, now on the port's net, has 0.15 ns against 0.05 ns. The clock
pins of the registers and SRAMs are unchanged (0.22 ns at most). The
sign-off limit of 150 ps at the typical corner was not measured on trial Y.
A further version with a ``sg13g2_buf_16`` every 250 um along that wire
brought the gate's clock pin to 0.04 ns, but the level-1 registers then
arrived 0.23 ns later, the tree stage added 1,022 hold buffers, and global
route ended at +0.001 ns setup and -0.177 ns hold at the slow corner
(-0.039 ns at the fast corner). That version was not kept, and the cause of
its hold misses was not traced.

Trial Y started from copies of run R's stages up to detailed placement and
was built with four threads. It was taken through global route only. The
routing, the repair rounds, sign-off and the clock report on extracted
parasitics were not run on it.

SRAM clock taps
---------------

The tree stage of run V3 put 935 of its 1,013 hold buffers on SRAM inputs.
An SRAM input needs 0.31 to 0.42 ns of hold at the fast corner, and the
SRAMs arrived almost with their registers there, because the lead of
0.4 ns was made by taking delay buffers out of the SRAM branches. Most of
those buffers also lie in front of registers, so the flow could not take
them out, and the trimmed tree left the L0 SRAMs between 0.0 and 0.5 ns
ahead at the slow corner (``clock tree:`` lines of the tree stage's log)::

    sram u_line_store_l0.slot[2].half[1].u_sram.u_macro/A_CLK   mean 2.885 ns
    registers                                                   mean 2.863 ns

Since ``6c0afec`` each SRAM leaf buffer takes its clock from the net up its
own branch whose arrival gives the lead, through an ``sg13g2_buf_8`` placed
next to that net's driver. The tap moves up one net at a time while the
SRAMs arrive late and stops at a net with eight loads or at a clock gate's
output. The lead is now 1.0 ns at the slow corner. The global route stage
moves a late tap one net further up (run V6: none moved). Tree stage of
run V6 (``make hold-classes``)::

    clock tree: SRAM leaf clkbuf_channel3855 (1 pins) 1.874 ns, goal 1.870,
      lead 0.996 ns, tap clkbuf_sramtap3871 on clknet_channel3851 (1 loads)
    clock tree: SRAM leaf u_pyramid/clkbuf_channel3864 (2 pins) 2.032 ns,
      goal 1.833, lead 0.800 ns, tap u_pyramid/clkbuf_sramtap3877 on
      u_pyramid/clk_level1 (3 loads)

The first two builds of trial ST stopped at the tree stage. In the first,
a net name taken from OpenSTA (``clknet_1_0__leaf_u_pyramid/clk_level1``)
was not found in the database, whose name escapes the slash, so the taps
now look nets up through ``sta::sta_to_db_net``. In the second, the new
leaf buffer of the two level-2 SRAMs was left off the site grid
(DPL-0033), because the taps were built before the stage recorded its
existing cells and legalisation moved only the cells added after that. The
record now starts before the taps are built.

The four SRAMs behind the level-1 gate stop at the gate's output, since
the level-1 registers have no delay buffers, and lead by 0.8 ns.

.. list-table:: Tree stage, hold buffers and arrivals (``make hold-classes``)
   :header-rows: 1

   * - Figure
     - Run V5 (lead 0.4 ns, as V3)
     - Run V6 (taps, lead 1.0 ns)
   * - hold buffers at the tree stage
     - 1,013
     - 79
   * - of which on SRAM inputs
     - 935
     - 3
   * - of which on scan shift
     - 77
     - 75
   * - always-on SRAMs, slow mean / fast mean (ns)
     - 2.599 / 1.171
     - 1.830 / 0.844
   * - always-on registers without gate, slow mean / fast mean (ns)
     - 2.857 / 1.181
     - 2.857 / 1.181
   * - pyramid SRAMs behind the domain gate, slow / fast (ns)
     - 2.455 / 1.098
     - 1.869 / 0.853
   * - pyramid SRAMs behind the level-1 gate, slow / fast (ns)
     - 2.466 / 1.030
     - 2.026 / 0.848
   * - pyramid registers behind the domain gate, slow / fast (ns)
     - 2.837 / 1.175
     - 2.837 / 1.175
   * - setup WNS at the tree stage (ns)
     - +0.058
     - +0.058

The hold buffers of the whole flow fell from 1,334 to 231 (instances named
``hold*`` in the final netlists of runs V5 and V6). The routed figures of
run V6 are in :doc:`closure`: setup +0.382 ns, hold +0.044 ns and a clock
slew of 116 ps at the typical corner, against +0.294 ns, +0.036 ns and
133 ps in run V5.

The read paths out of the SRAMs gained the lead. Five of run V5's ten
worst setup paths in ``func`` ran from an L1 SRAM's ``A_DOUT`` to
``u_store_l1.level1_held`` (+0.309 to +0.425 ns), and none of run V6's ten
do (``make worst-paths``). Hold at the SRAM inputs costs 3 buffers, and the
paths into the SRAMs still meet setup.
