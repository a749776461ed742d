First placement at 137 MHz
==========================

The full design at ``EDGE_DIRECTIONS`` = 8 was taken through synthesis,
floorplan, power grid, scan swap, global placement, chain stitching and
detailed placement with ``make place``. Timing is at the slow corner
(1.08 V, 125 C) in mode ``func``, with 5% derates, 0.22 ns setup uncertainty,
ideal clocks and placement parasitics. The target at this stage is a WNS no
worse than 5% of the period, -0.365 ns.

Run 1: repair_design only
-------------------------

The first run reached detailed placement at commit b583693 with
``repair_design`` as its only repair::

    wns_ns -3.892
    tns_ns -443.370
    Design area 1527762 um^2 53% utilization.

The worst path ran from a configuration register (``u_config_sync.settings[22]``,
the low bit of ``bayer``) into the first stage of the level-0 kernel. Of its
10.6 ns, about 5 ns were a chain of seven ``sg13g2_buf_1`` fanout buffers.
Grouped by endpoint, the 400 worst endpoints were in both kernels (226),
the level-0 store's fallback words (81), fusion (36) and the scheduler and
input (18). Every group showed the same shape: a wide net, either the
static configuration or a column select, buffered by ``repair_design`` as
a deep tree of the smallest buffer to meet the fanout limit of 8, ahead of
one adder or compare.

Run 2: timing repair after repair_design
----------------------------------------

``repair_timing -setup`` was added to the placement stage right after
``repair_design``. It sizes those trees up and moves the late loads, with no
change of the RTL. A trial on the run-1 database reached -0.331 ns before
detailed placement and -0.06 ns after it. The stage as committed gives::

    wns_ns -0.138
    tns_ns -1.629

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Area (um2)
   * - 1, repair_design only
     - -3.892
     - -443.37
     - 1,527,762
   * - 2, with repair_timing
     - -0.138
     - -1.629
     - see ``runs.rst``

The placed design is within the 5% target. Hold, the other modes and the
fast corner were not judged at this stage, since the clock tree is not built.

Global route and the L0 channels
--------------------------------

``make groute`` routes the placed design globally for congestion only. On
run 2 it ended with a total overflow of 2,909 (Metal2 1,398, Metal3 474,
Metal4 905, Metal5 132), and 2,759 overflow markers. Every marker lay over
the L0 column (x below 700 um, y 400 to 1,000 um), 2,219 of them vertical,
and almost all on gcells of zero capacity, that is over the SRAMs, which
block Metal1 to Metal4.

A count of the nets with pins in more than one band of the column gave 237:
the write data, address and enables that reach all eight L0 SRAMs (about 120
nets), the single tie cells of the SRAMs' constant pins, and 114 logic nets
whose cells the placer had put into different channels. Between two
channels a net can only pass round the column's east end, a detour of up to
1,200 um that the global router would not take, and repair buffers placed on
a straight Steiner branch were legalised into the wrong channel.

Run 3 made two changes, both in the flow:

* soft placement blockages over the four channels, so that global placement
  keeps logic out of them (the rows stay usable for buffers and ties);
* before ``repair_design``, every net into the L0 SRAMs gets one buffer per
  channel at the channel's mouth (288 nets), and a constant gets its own tie
  cell there, so that no net needs to cross the column.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets across the column
     - Overflow
     - Markers in channels 0 to 3
     - Placed WNS (ns)
   * - 2, commit 540fdb7
     - 237
     - 2,909
     - 0, 47, 28, 0
     - -0.138
   * - 3, commit 5b0e56f
     - 9 (8 mouth buffers standing a few um west of the column edge, and ``pclk``)
     - 4
     - 1, 1, 1, 1
     - -0.217

The four remaining markers are at the channel mouths (x 590 to 598 um),
each one track over a capacity of 20, where the mouth buffers stand. The
placed WNS of run 3 is still within the -0.365 ns target.
