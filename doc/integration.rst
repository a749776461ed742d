Integration notes
=================

The demosaic engine is a flat hard block with two supplies, VDD (always on)
and VDD_PYR (switched outside the block by the handpiece regulator), and a
common VSS. It takes 12-bit Bayer raw on its west edge and gives 36-bit RGB
on its east edge, one pixel per cycle of ``pclk``. The register ring, the
power handshake and the clocks enter on the south edge, and the test ports
on the north edge. The behaviour at the ports is specified in
:doc:`interface`, and the image processing, floorplan and grid in
:doc:`specification`.

Release 2.0's own layout figures (clock arrival, static drop, power,
spares, decap and density) are those of its release run V15 (commit
``16f9823``), in Release 2.0 below; the sections before it give release
1.1's. Figures taken from a layout come from run V6 (commit ``6c0afec``) where
its SRAM clock taps changed them: clock insertion delays, static drop and
the read-back of the timing models. The outline, the pins, the LEF and the
scan chains are the same in runs V3, V5 and V6, and the other layout
figures come from run V3 (commit ``35b0d4e``; views and own scripts at
``8dba2da``) unless another commit is named. Release 1.0 (commit ``2c0a698``,
run V5) has run V3's clock tree.

Outline and origin
------------------

All coordinates on this page are in um, in the block's own frame. The
origin is the south-west corner of the die and the block is drawn in R0,
with its long edges north and south.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left
     - Upper right
   * - die (outline of the abstract)
     - (0, 0)
     - (2,426.76, 1,213.38)
   * - core rows
     - (10.08, 11.34)
     - (2,416.32, 1,202.04)
   * - switched region ``PD_PYR`` (run V3)
     - (982.56, 109.62)
     - (2,336.16, 1,202.04)
   * - keep-out for the droop monitor
     - (733.92, 531.69)
     - (883.92, 681.69)

The outline was fixed at RTL freeze. The eight level-0 SRAMs stand in a
column along the west edge, the four level-1 SRAMs along the north edge of
the switched region and the two level-2 SRAMs along its south edge.

Pins
----

Signal pins lie on Metal2 on the north and south edges and on Metal3 on the
east and west edges. Each pin is 0.28 um wide and reaches 1 um into the die.
The supply pins are TopMetal1 shapes on the supply straps described
below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Span along the edge (run V3)
   * - west
     - Metal3
     - ``raw_data[0]`` to ``raw_data[11]``, ``raw_eol``, ``raw_sof``,
       ``raw_valid`` (south to north)
     - y = 732.90 to 778.68, at the mouth of the third level-0 channel
   * - east
     - Metal3
     - ``rgb_data[0]`` to ``rgb_data[35]``, ``rgb_eol``, ``rgb_sof``,
       ``rgb_valid`` (south to north)
     - y = 316.68 to 896.70
   * - south
     - Metal2
     - ``pclk``, ``rst_n``, ``ring_clk``, ``ring_in``, ``ring_out``,
       ``ring_rst_n``, ``ring_shift``, ``ring_update``, ``pwr_good``,
       ``pwr_req`` (west to east)
     - x = 1,208.16 to 1,363.20
   * - north
     - Metal2
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
       ``scan_out[7]``, ``test_mode`` (west to east)
     - x = 636.00 to 953.28

The centre and layer of every pin are listed in the pin order file, which
``make views`` writes from the final database (see `Views`_). Every input
is timed with an ``sg13g2_buf_2`` driver and every output with a 20 fF
load, and each data input has a buffer at its pin inside the block.

Supply taps and static drop
---------------------------

The block has no supply ring. TopMetal1 straps 5 um wide run north to south
over the whole die at a 60 um pitch per rail. There are 41 VDD straps
(x = 15.08 + 60 n) and 40 VSS straps (x = 55.08 + 60 n), and 23 VDD_PYR
straps over the switched region only (x = 995.08 to 2,315.08). Metal1
rails under every row are fed from these straps by via stacks, and Metal5
straps feed the SRAMs.
The block has no Metal5 or TopMetal2 strap across the rows, so current
between two straps of a rail flows only in the Metal1 rails.

The chip connects each rail through exactly five TopMetal2 taps, which are
the only supply sources of the block's drop analysis. Each tap must cover
the full 5 um width of its strap with TopVia2 at the centre given below. The
positions are also the ``[power]`` sources of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Rail
     - North edge (y = 1,210.88)
     - South edge (y = 2.50)
     - Centre
   * - VDD
     - x = 375.08 and 2,355.08
     - x = 375.08 and 1,815.08
     - (975.08, 606.69)
   * - VDD_PYR
     - x = 1,355.08 and 1,955.08
     - x = 1,355.08 and 1,955.08
     - (1,235.08, 606.69)
   * - VSS
     - x = 595.08 and 1,795.08
     - x = 595.08 and 1,795.08
     - (1,195.08, 606.69)

The static drop limit of the whole chip is shared between the chip's grid
and the block's, because their drops add. The block's share is 2% of the
1.2 V supply from a tap to any cell, on each of VDD and VDD_PYR, at 1.25
times the power of the sustained workload (full pyramid, 1080p60,
dense-edge chart). The drop is linear in the current, so this is 1.6% at
the workload power. The chip's grid must deliver the supply at every tap
within the remainder of the chip's own budget, with the tap currents
below.

``make ir`` measures the block's share. It runs the workload of the
testbench on the final netlist, annotates the activity of every cell pin,
computes the power at the typical corner (1.2 V, 25 C) with extracted
parasitics, and solves each rail with OpenROAD's ``analyze_power_grid``,
fed only at the five taps above and with the technology LEF's layer
resistances. It repeats the solution with every instance at 1.25 times its
power. It fails on a missed limit, an input that is missing, a report line
that it cannot read or a tap that lies on no strap of its rail, and
``make ir-faults`` shows three such faults. VSS is held to the same limit,
because its rise adds to the drop that a cell sees.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power at the workload (mW)
     - Tap current, five taps (mA)
     - Drop at the workload
     - Drop at 1.25 times
     - Limit at 1.25 times
   * - VDD
     - 29.3
     - 24.4
     - 6.54 mV (0.55%)
     - 8.18 mV (0.68%)
     - 2%, met
   * - VDD_PYR
     - 44.8
     - 37.3
     - 6.43 mV (0.54%)
     - 8.04 mV (0.67%)
     - 2%, met
   * - VSS
     - 74.1
     - 61.8
     - 13.8 mV (1.15%)
     - 17.2 mV (1.44%)
     - 2%, met

These figures come from run V6's final database (74.09 mW in all). In
run V3's database the worst VDD drop lay in the always-on strip at the
west edge of the keep-out (727.9, 604.3), about 250 um west of the
centre-tapped strap at x = 975.08. The worst VDD_PYR drop lay near the
south-west corner of the switched region (1,140.5, 113.4), and the worst
VSS rise in the always-on strip just west of the switched region (963.4,
593.5). The sign-off checks ``power`` and ``ir`` use the same taps and gave
74.5 mW, 0.55% on VDD, 0.54% on VDD_PYR and 1.16% on VSS for run V6, with
the worst points within 7 um of those of run V3.

Keep-out
--------

The chip's standard-cell supply-droop monitor goes into the keep-out, a
150 um square from (733.92, 531.69) to (883.92, 681.69), centred a third of
the die width from the west edge on the mid-height line. It holds no cell
of the block and no block shape on Metal1 to Metal4 or on the vias up to
Via4. Since commit ``e6b4529`` the block's rows stop 0.48 um (one site)
short of its west and east edges, because some of the kit's cells draw
Metal1 up to 5 nm past their outline (record run V16 at ``61089c3`` had an
``sg13g2_nor3_2`` against the west edge whose Metal1 reached 5 nm into the
square). The nearest rows below and above the square end 0.39 and 0.81 um
from its south and north edges. The layers from Metal5 up carry block
wiring across it:

.. list-table::
   :header-rows: 1

   * - Layer
     - Block wiring across the keep-out
   * - TopMetal1
     - five supply straps, 5 um wide, over the full height of the square.
       VDD lies at x = 735.08, 795.08 and 855.08, and VSS at x = 775.08 and
       835.08. No VDD_PYR strap crosses the square
   * - TopVia1
     - none
   * - Metal5
     - signal wires only. In run V3's final database, 17 nets cross the
       square in 29 wire segments, among them the root net of the
       ``pclk`` tree (``clknet_0_pclk``) and one of its leaf nets
   * - Via4 and below
     - none

The straps that cross the square carry VDD and VSS, so the monitor can be
fed from them through via stacks placed clear of the block's Metal5 wires.
Their exact positions are in the final DEF.

Wells of the two supplies
-------------------------

The NWells of the switched rows are on VDD_PYR and those of the always-on
rows on VDD. Inside the block they meet only at the fence's west and east
edges, where rows of both domains lie on the same row lines, and at its
south edge, where the two domains' rows share a VSS rail and their NWells
lie at least 3.19 um apart. Since commit ``32173a9`` the always-on rows end
2.40 um short of the fence's west and east edges, so the two supplies'
NWells keep the kit's 1.8 um of p-well between NWells of different nets
(NW.b1), and the buried layer that the kit deck derives under two rows
that share a VDD rail keeps NBL.c and NBL.d. ``make domain-drc`` checks the
final GDS for it.

Releases 1.0 to 2.0 and record run V17 were built with these rows 1.44 um
apart, so in their GDS the NWells of VDD and VDD_PYR come within 0.84 to
0.96 um of each other on every row line at both edges. The kit deck on the
whole die does not show it, because its connectivity joins both supplies'
wells into one net through the transistors, but it does on a window cut
from the layout (``runs/domain_wells.rst``).

Fill
----

The block holds no fill on any layer, and the chip fills over it with the
kit's filler in the same pass as the rest of the die. Every layer is the
chip's to fill: Activ and GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2, over the whole outline. The kit's fill acts only inside an
EdgeSeal ring, and it places nothing over the rows or inside the SRAMs on
Activ, GatPoly and Metal1 to Metal3, so the block gains most of its fill on
the upper layers.

Two places need the chip's attention:

- The keep-out must stay free of fill on Activ, GatPoly and Metal1 to
  Metal4 until the droop monitor is placed, or carry the chip's no-fill
  layers. The block's GDS has no no-fill marker over it, and the kit's fill
  put about 10,000 um2 on each of those layers into the square.
- The kit's fill covers the SRAMs on Metal4 to TopMetal2 (452,020 um2 of
  TopMetal2 over them). Whether the memories allow fill above them has not
  been checked against their documentation.

``make fill-density`` runs the kit's filler from the PDK over a copy of the
final GDS inside an EdgeSeal ring drawn just outside the outline, merges the
fill back without the ring, and runs the kit's density deck on the outline
before and after. The kit's filler keeps 1.5 to 2.0 um between metal fill
shapes in batch mode, so the script runs its metal step on a run-time copy
with 0.6 um on Metal1 to Metal5, the larger of the kit's two fill-to-fill
minimums (``runs/fill_density.rst``). The chip's fill must use the same
spacing to reach the figures below. On a copy of record run V11's GDS,
whose rows hold decap cells:

.. list-table::
   :header-rows: 1

   * - Layer
     - Block alone
     - After the kit's fill
     - Fill inside the outline (um2)
     - Of it in the keep-out (um2)
     - Limits
   * - Activ
     - 37.83%
     - 38.82%
     - 29,305
     - 9,549
     - 35 to 55%
   * - GatPoly
     - 24.86%
     - 25.46%
     - 17,745
     - 5,782
     - at least 15%
   * - Metal1
     - 39.02%
     - 41.41%
     - 70,503
     - 14,663
     - 35 to 60%
   * - Metal2
     - 16.61%
     - 30.38%
     - 405,563
     - 14,672
     - 35 to 60%
   * - Metal3
     - 21.06%
     - 32.18%
     - 327,279
     - 14,525
     - 35 to 60%
   * - Metal4
     - 18.96%
     - 43.44%
     - 720,871
     - 14,645
     - 35 to 60%
   * - Metal5
     - 9.22%
     - 50.09%
     - 1,203,282
     - 11,299
     - 35 to 60%
   * - TopMetal1
     - 17.30%
     - 33.22%
     - 468,800
     - 5,670
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 47.02%
     - 1,384,600
     - 10,618
     - 25 to 70%

The decap cells carry the Activ, GatPoly and Metal1 of the rows, which
release 1.2's plain fill did not (Activ 30.43% and Metal1 26.87% of the
outline before fill on run V10's GDS). Metal2 and Metal3 stay below 35%:
the routed layers leave the kit's fill too little room at its spacing. The
deck's marker file after fill flags 2 local Metal2 windows (M2Fil.h) and
the global rules M2.j and M3.j, against 18, 15, 15 and 18 local windows of
Metal2 to Metal5 before fill. The chip must make up Metal2 and Metal3
density around the block. A full DRC of the filled copy was not run.

On a copy of record run V14's GDS (commit ``57e7123``) every layer lies
within 0.3 points of the table: Activ 38.83%, GatPoly 25.45%, Metal1
41.41%, Metal2 30.38%, Metal3 32.12%, Metal4 43.34%, Metal5 49.83%,
TopMetal1 33.22% and TopMetal2 47.02% after fill, with the same marker
windows. On a copy of release run V15's GDS (commit ``16f9823``, release
2.0) Metal2 reaches 30.40% and Metal3 32.07%, the other layers as in V14,
with the same marker windows.

Clocks
------

``pclk`` runs at 137 MHz (7.299 ns) and ``ring_clk`` at 20 MHz (50 ns). The
two are asynchronous to each other, and ``ring_clk`` must run freely
whenever the ring or the configuration handshake is used. In scan shift both
run at 20 MHz.

Each clock has its own tree inside the block, built from the pin. The chip
balances its own tree to the block's clock pins with the insertion delays
below, which run from the pin to the sinks. Every port budget of the block
is counted from the mean arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow corner, mean (min to max), ns
     - Fast corner, mean (min to max), ns
   * - ``pclk``, always-on registers
     - 1,538
     - 2.687 (2.403 to 2.784)
     - 1.183 (1.076 to 1.217)
   * - ``pclk``, registers of ``PD_PYR``
     - 4,196
     - 2.514 (2.296 to 2.672)
     - 1.080 (0.990 to 1.127)
   * - ``pclk``, ``raw_*`` input registers
     - 15
     - 2.690 (2.670 to 2.721)
     - 1.183 (1.175 to 1.193)
   * - ``pclk``, ``rgb_*`` output registers
     - 39
     - 2.697 (2.679 to 2.735)
     - 1.185 (1.178 to 1.203)
   * - ``pclk``, level-0 SRAMs
     - 8
     - 1.476 (1.382 to 1.569)
     - 0.663 (0.620 to 0.710)
   * - ``pclk``, SRAMs of ``PD_PYR``
     - 6
     - 1.618 (1.390 to 1.737)
     - 0.702 (0.623 to 0.744)
   * - ``ring_clk``, ring registers
     - 146
     - 0.697 (0.682 to 0.708)
     - 0.357 (0.339 to 0.366)

The figures are from run V6's final database with the corner parasitics
of its views, at the slow corner (1.08 V, 125 C, maximum RC) and the fast
corner (1.32 V, -40 C, minimum RC).
``make clock-report`` reports the same groups for the final database of a
build.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget outside the block
   * - ``raw_*``
     - arrive at most 3.3 ns after ``pclk``
   * - ``rgb_*``
     - captured outside within 2.9 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - 20 ns on ``ring_clk``
   * - ``scan_in[*]``, ``scan_out[*]``
     - 40% of the period of the chain's clock
   * - ``rst_n``, ``ring_rst_n``, ``pwr_good``, ``pwr_req``
     - asynchronous, inside the block bounded to 7.299 ns

Resets
------

``rst_n`` resets the ``pclk`` domain and ``ring_rst_n`` the ring domain.
Both are asserted asynchronously and released through a two-stage
synchronizer, so a release takes effect on the second rising edge of the
domain's clock after the pin rises. The clock must run during the minimum
low time, and ``pclk`` also while ``ring_rst_n`` is low, because the ``pclk``
side sees a ring reset only on its own edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Notes
   * - ``rst_n``
     - 3 ``pclk`` cycles
     - ``pwr_req`` falls at once. The ring keeps its configuration, and the
       ``pclk`` side reloads it after the release
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles
     - the ring ignores ``ring_shift`` and ``ring_update`` on the first two
       ``ring_clk`` edges after the release. Video continues with the
       applied configuration
   * - ``pwr_good`` low
     - none
     - resets the power sequencer's on state only (see `Power sequence`_)
   * - domain reset of ``PD_PYR``
     - 16 ``pclk`` cycles
     - generated inside the block on every power-up of VDD_PYR, at least
       8.0 us after the rise of ``pwr_good``

At power-on both resets are held low until VDD is stable and both clocks
run. Video is accepted from the first ``raw_sof`` after the configuration
has been reloaded and applied, about ten ``ring_clk`` cycles after both
releases. The reset of each domain alone, and its effect on the other, is
given in :doc:`interface` (Resets).

Power sequence
--------------

VDD must be on whenever the block is used. VDD_PYR is on only while the
pyramid is wanted, and the block asks for it with ``pwr_req``. The
regulator and the firmware follow these rules:

* The regulator may remove VDD_PYR only while ``pwr_req`` is low.
* The regulator raises ``pwr_good`` only when VDD_PYR is within its
  operating range, and drops it no later than VDD_PYR leaves that range.
* VDD_PYR must be settled 8.0 us after ``pwr_good`` rises, because the
  block resets the pyramid after that time. A rail that needs longer must
  have its ``pwr_good`` delayed by the regulator.
* ``pwr_good`` is low while VDD_PYR is off, also at power-on.
* ``pclk`` and ``ring_clk`` run until ``pwr_req`` is low. The sequencer runs
  on ``pclk`` and takes the configuration from the ring through a
  handshake on both clocks.
* ``pwr_req`` is a register output of the ``pclk`` domain and is sampled
  asynchronously by the regulator.

Power-up of the pyramid:

#. Firmware writes ``pyramid_enable`` = 1 through the ring. The value is
   applied at the next accepted ``raw_sof``, or at once while no frame is in
   progress, and ``pwr_req`` rises.
#. The regulator brings up VDD_PYR and then raises ``pwr_good``.
#. The block sees ``pwr_good`` two to three ``pclk`` cycles later and waits
   for the rail to settle, so that the domain reset starts 1,097 to 1,100
   ``pclk`` periods (at least 8.0 us) after the rise. It holds the pyramid
   in reset for 16 cycles and then opens the clamps. The wait is derived in
   :doc:`specification` (Power sequencer).
#. The pyramid processes the first input frame whose ``raw_sof`` arrives
   after the clamps opened, and the output switches to it at that frame's
   output frame start. Status bit ``pyramid_active`` then reads 1.

Power-down of the pyramid:

#. Firmware writes ``pyramid_enable`` = 0. The value is applied at the next
   accepted ``raw_sof``, or at once while no frame is in progress.
#. The output select takes the fallback at the next output frame start, or
   at once while no output frame is in progress. In the same cycle the
   clamps close, the domain clock stops, the domain reset is asserted and
   ``pwr_req`` falls.
#. The regulator removes VDD_PYR and drops ``pwr_good``.

A fall of ``pwr_good`` while VDD_PYR is in use, however short, closes the
clamps and selects the fallback at once and sets the sticky flag
``pwr_fail``. One output pixel can be corrupted, and the framing is kept.
The block then waits for ``pwr_good`` again with ``pwr_req`` high if
``pyramid_enable`` is still 1. A fall during the settle wait sets no
``pwr_fail`` and only starts the wait again at the next rise.

Standby with the sensor stopped mid-frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input frame that stops before its last line stays in progress, because
the block has no time-out on the input. A configuration written to the ring
then reaches the ``pclk`` side but is not applied, so ``pyramid_enable`` = 0
does not take effect, ``pwr_req`` stays high and VDD_PYR must stay on.
``config_busy`` reads 0 once the transfer is done, so it does not show this
case.

Firmware that enters standby must therefore do the following:

#. Write ``pyramid_enable`` = 0 with the other fields unchanged.
#. Read the ring back after at least one frame time. If bit 42
   (``pwr_req``) is 0, standby can go on.
#. If ``pwr_req`` is still 1 and the sensor is stopped, read the sticky
   flags if they are wanted, then hold ``rst_n`` low for at least 3 ``pclk``
   cycles with ``pclk`` running. The reset ends the stalled frame, closes the
   clamps and drops ``pwr_req`` at once, and clears the sticky flags.
#. After the release the block reloads the ring's configuration, now with
   ``pyramid_enable`` = 0, and applies it at once because no frame is in
   progress. Check that bit 42 reads 0 before the regulator removes VDD_PYR.

If the regulator has removed VDD_PYR anyway, ``pwr_fail`` is set and
``pwr_req`` stays high, and the same reset ends that state. When the
sensor restarts, video resumes on the fallback at the first ``raw_sof``
after the reload, and the pyramid returns only when firmware writes
``pyramid_enable`` = 1 again. If the sensor restarts before the reset, its
first ``raw_sof`` is an early start (flag ``early_sof``). The stalled frame
is then completed with zero pixels. The new configuration is applied as
soon as that frame's output has ended, since no frame is then in progress,
and ``pwr_req`` falls before the next ``raw_sof`` is accepted.

``tests/standby/run.sh`` checks these cases on release 1.1's RTL and on the
changed RTL of release 1.2 (``--design eco/design.json``) with 128 x 32 frames,
with the regulator and VDD_PYR modelled in its testbench. The sensor stops
after 14 lines of a pyramid frame and ``pyramid_enable`` = 0 is written. The
stall is then ended in three runs: by a 3-cycle ``rst_n`` pulse, by a
restart of the sensor before any reset, and by the same reset after the
regulator has removed VDD_PYR. The runs check that ``pwr_req`` stays high
for more than a frame time while ``config_busy`` reads 0, that the reset
drops ``pwr_req`` and closes the clamps before the next ``pclk`` edge and
clears the sticky flags, and that video resumes on the fallback at the
first ``raw_sof`` after the reload and matches the model. After an early
start they check ``early_sof``, the framing of the completed frame, and
that ``pwr_req`` falls only after that frame's output has ended. With
``--fault`` the script applies four deliberate faults to a copy of the RTL
and must catch each.

Register ring
-------------

The block is one member of the chip's daisy-chained ring. Its ring register
is 48 bits long and ``ring_out`` is bit 0. A ring master shifts 48 bits in,
least significant bit first, pulses ``ring_update`` and shifts 48 bits out
to read the configuration and status back. The fields are specified in
:doc:`interface` (Register ring).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
   * - 10:0
     - ``width``
     - rw
     - 1920
   * - 21:11
     - ``height``
     - rw
     - 1080
   * - 23:22
     - ``bayer``
     - rw
     - 0
   * - 24
     - ``pyramid_enable``
     - rw
     - 0
   * - 28:25
     - ``gain_l1``
     - rw
     - 4
   * - 32:29
     - ``gain_l0``
     - rw
     - 4
   * - 33
     - ``status_clear``
     - w
     - 0
   * - 38:34
     - ``gap``, ``short_line``, ``long_line``, ``early_sof``, ``long_frame``
     - r
     - 0
   * - 39
     - ``bad_size``
     - r
     - 0
   * - 40
     - ``pwr_fail``
     - r
     - 0
   * - 41
     - ``pyramid_active``
     - r
     - 0
   * - 42
     - ``pwr_req``
     - r
     - 0
   * - 43
     - ``pyramid_idle``
     - r
     - 1
   * - 44
     - ``config_busy``
     - r
     - 0
   * - 47:45
     - ``revision``
     - r
     - 2

Test mode and scan
------------------

Full scan uses eight chains, each inside one power domain and on one clock.
``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends it. The chain
lengths below are from run V3's placement, where the flow stitches the
chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Clock
     - Flip-flops
   * - 0 to 3
     - ``PD_PYR``
     - ``pclk``
     - 839 each
   * - 4
     - ``PD_PYR``
     - ``pclk``
     - 840
   * - 5, 6
     - ``PD_AON``
     - ``pclk``
     - 769 each
   * - 7
     - ``PD_AON``
     - ``ring_clk``
     - 146

Shift runs at 20 MHz on both clocks, so a load of the longest chain takes
840 cycles (42 us). During test the tester holds these inputs:

.. list-table::
   :header-rows: 1

   * - Port
     - Value
     - Reason
   * - ``test_mode``
     - 1 for the whole test
     - holds ``pwr_req`` high, opens the clamps, forces every clock gate on
       and bypasses the reset synchronizers
   * - ``scan_en``
     - 1 while shifting
     - selects the scan input of every flip-flop
   * - ``rst_n``, ``ring_rst_n``
     - 1 while shifting
     - in test mode the resets reach the flip-flops directly
   * - ``pwr_good``
     - 1
     - VDD_PYR must be supplied for the whole test, because chains 0 to 4
       lie in ``PD_PYR``

In functional operation ``scan_en`` and ``test_mode`` are held low. The
outputs ``scan_out[0]`` to ``scan_out[4]`` pass through the domain's clamps
and read 0 while the pyramid is off. A scan load leaves the sequencer's
one-hot state in any pattern, and some patterns do not return to ``OFF`` by
themselves (no state bit set keeps ``pwr_req`` low until a reset, and two
bits set can open the clamps). ``rst_n`` must therefore be asserted after
``test_mode`` falls and before functional operation. The project's scan simulation shifts
every chain of the final netlist. Capture is not simulated.

Spare cells
-----------

Release 2.0 is a respin of the base layers on the floorplan of release 1.2.
Its rows hold clusters of spare cells in both power domains, so that the
next change can be made in the metal layers alone. A cluster is a fixed set
of cells placed side by side, with every input tied and every output open.
Switched clusters stand inside the ``PD_PYR`` fence and run on VDD_PYR, and
always-on clusters stand outside it on VDD.

Contents
~~~~~~~~

Every cluster holds the cells below. The last column names the kind of
change that each cell is kept for.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Kept for
   * - ``sg13g2_sdfrbp_1``
     - 2
     - one more register bit in either domain, such as a sequencer state bit
       or a ring register bit. It is the scan flip-flop with reset that the
       flow uses for every register, so the new bit has a clock leaf and a
       scan path from the start
   * - ``sg13g2_slgcp_1``
     - 1
     - a new clock-gate enable, in the cell of the ``clock_gate`` wrapper
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - next-state and decode terms in the sequencer or in the line
       scheduler's control
   * - ``sg13g2_inv_1``
     - 2
     - a changed polarity, or the inverted term of a new condition
   * - ``sg13g2_mux2_1``
     - 1
     - a hold or load path in front of a new register bit, or a changed
       select
   * - ``sg13g2_xor2_1``
     - 1
     - a counter bit or an equality compare
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a set or clear term added to an existing condition
   * - ``sg13g2_buf_8``
     - 1
     - a buffer for a repair, on a net that the change lengthens or loads
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each, always-on clusters only
     - a clamp on a new output of the switched domain, clamped to 0 or to 1.
       They are the cells that ``iso_clamp`` instantiates
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - as needed
     - the constants on the spare inputs, placed in the cluster

A switched cluster contains 23 inputs tied low and 2 tied high, and an
always-on cluster 27 and 2. Each tie cell drives at most 8 inputs, which is
the kit's fanout limit, so a switched cluster takes three ``sg13g2_tielo``
and one ``sg13g2_tiehi`` and an always-on cluster four and one. From the
cell widths in the kit's LEF at a row height of 3.78 um, a switched cluster
covers 297.6 um2 and an always-on cluster 323.0 um2.

Connection
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Connection
   * - gate inputs, ``sg13g2_slgcp_1`` ``CLK``, ``GATE`` and ``SCE``
     - tie low
   * - flip-flop ``D``
     - tie low
   * - flip-flop ``RESET_B``
     - tie high
   * - flip-flop ``CLK``
     - the domain's clock net, taken into the clock tree
   * - flip-flop ``SCD`` and ``SCE``
     - the scan chain of the domain and clock, and ``scan_en``
   * - every output
     - open, except flip-flop ``Q``, which feeds the next scan input

The tie cells of a cluster belong to its domain. Gates and tie cells are
set dont_touch, so that repair and buffer removal leave them alone. The
flip-flops are not, because the tree builder stops on a dont_touch
flip-flop (ODB-0370) and must give each one a leaf.

Always-on flip-flops take the ``pclk`` net. Switched flip-flops take
``pyramid_clk``, the output of the domain clock gate that clocks every
register of ``u_pyramid``. The cluster next to the register ring takes
``ring_clk`` in place of ``pclk``, for one more bit of the ring. Each
flip-flop is stitched into a chain of its own domain and clock, so every
chain still lies in one domain and on one clock, and the chain flush tests
the spare's scan path. The spares of a chain come first after its scan
input, walked from north to south, and the chain's registers follow. A change then connects only ``D``, ``Q`` and, where
needed, ``RESET_B``.

The spare clock gate has its clock input tied low until a change connects
it to a clock net, and the clock tree stage leaves a gate with a tied clock
out of every tree. A change
that uses it inside ``PD_PYR`` must OR its enable with ``cg_force``,
because every clock gate of the switched domain is held open during the
domain reset, which a gate without that term would block.

Names and domains
~~~~~~~~~~~~~~~~~

Switched spares and their tie cells are named
``u_pyramid/spare_<cluster>_<cell>`` and join the fence group. The cluster
is a number, or ``sequencer``, ``ring`` or ``clamp`` for the three extra
always-on clusters, and the cell is a short role name (``dff0``, ``nand``,
``lo1``). The UPF
places the instance ``u_pyramid`` in ``PD_PYR``, so these names put the
spares in that domain. The UPF check accepts a fenced cell outside
``u_pyramid`` only as a buffer, inverter, tie, delay or antenna cell, and a
flat-named spare gate or flip-flop would fail it and be handed off in
``PD_AON``. Always-on spares are named ``spare_aon_<cluster>_<cell>`` at the
top level. The final stage names every other cell of the fence under
``u_pyramid`` too, so that the flow's own buffers, ties and diodes on
VDD_PYR also fall in ``PD_PYR`` by name.

The spares need no ``[[allow]]`` entry in the sign-off configuration and
no pending row. The sign-off command's own documentation says that spares
need no entry, and its constant-output and unread-input findings apply
only to top-level ports, so an entry for a spare would match nothing and
fail ``structure``.

Placement
~~~~~~~~~

Every logic cell, that is every cell with an output other than fill, decap
and SRAMs, must lie within 150 um (Manhattan) of a cluster of its own domain,
so that a change has a spare on the right supply within a short wire. The
distance is taken to the mean position of the cluster's cells.

The clusters are placed by the stage ``flow/spares.py``, which runs after
global placement and before the scan chains are stitched. Detailed placement
then legalises them with the rest. The stage covers each domain at 135 um,
which leaves 15 um for legalisation to move the spares and the cells around
them. Ties, port buffers and repair buffers are only added after it, in the
L0 and L1 channels, along the core edges and in the south corridor, so the
stage covers every row of the domain at a 10 um pitch as well as the placed
cells. A cover of the placed cells alone (commit ``d311257``) left 623 cells
of the placed database beyond 150 um.

The stage first takes sites by greedy cover: the site that reaches the most
points not yet covered, with ties broken by the lowest coordinates. Greedy
cover leaves pairs of clusters that share the ends of a thin channel or
strip, so any two clusters whose points no other cluster reaches are then
replaced by one site that reaches them all, until no pair merges. The result
depends only on the placement. Sites lie on a 10 um grid, switched ones
inside the fence and always-on ones outside it, and never in the keep-out,
over an SRAM or in its halo. Sites in the channels between the SRAMs are
allowed, because ties and repair buffers stand there.

Three always-on clusters are added first, at the site nearest the centre of
the power sequencer, of the register ring (``u_register_ring``, with its
flip-flops on ``ring_clk``) and of the clamps (``u_iso_clamp``), because a
change is most likely to touch them.

The figures below are from trial SP1, a build of commit ``361d5dc`` to
detailed placement, with ``make spare-report`` on its placed database. A
second detailed placement of the same global placement without the spare
stage gives the figures on the right.

.. list-table::
   :header-rows: 1

   * - Figure
     - With spares
     - Without spares
   * - clusters, ``PD_AON`` and ``PD_PYR``
     - 54 and 57
     - none
   * - spare cells with their ties, ``PD_AON`` and ``PD_PYR``
     - 1,134 and 1,026
     - none
   * - spare area, ``PD_AON``
     - 17,472.7 um2, 9.72% of the domain's logic
     - none
   * - spare area, ``PD_PYR``
     - 16,961.0 um2, 3.85% of the domain's logic
     - none
   * - farthest logic cell from a cluster of its domain
     - 141.1 um (``PD_AON``, a tie on an L0 SRAM's ``A_BM`` pins), 139.8 um
       (``PD_PYR``)
     - not measured
   * - largest tie fanout
     - 8
     - not measured
   * - utilisation over the core less the keep-out
     - 56.41%
     - 55.15%
   * - scan chains 0 to 4, 5 and 6, 7
     - 862, 822, 148
     - 839 (840 for chain 4), 769, 146
   * - setup WNS and TNS at placement
     - -0.162 ns, -1.169 ns
     - -0.180 ns, -1.254 ns

Trial SP1 was then taken through ``make final`` at commit ``37420c5``. On
its final database ``make spare-report`` passes with the same clusters, the
farthest logic cells at 144.3 um (``PD_AON``, a clamp) and 140.3 um
(``PD_PYR``), spare areas of 8.80% and 3.57% of the domains' logic, and a
utilisation of 58.40% with the spares and 57.18% without. The router ended
with no violation, and ``make views`` with its UPF check and the floorplan
check pass on that database.

The spares take 5.6% of the placed logic's area and 5.1% of the final
logic's, above the 1 to 3% that the plan expected. That figure holds for a
cover of the logic alone, but the always-on domain is mostly channels and
strips 60 to 100 um wide, along which a cluster at mid-width reaches 170 to
210 um. The switched domain is compact and stays near the expected share.

On release 2.0's RTL (record run V11, commit ``95d4c50``) the stage made 58
always-on and 56 switched clusters, 1,998 spare cells and ties with
18,731.9 um2 (12.68% of the always-on logic) and 16,663.4 um2 (4.06% of the
switched logic), about 5% of the logic's area. Its farthest cells lay at
134.6 and 135.0 um, and the chains are 861 or 862 flip-flops long on
chains 0 to 4, 830 on chains 5 and 6 and 148 on chain 7. The utilization
over the whole core is 58.02% with the spares, against 56.71% for release
1.2 without them.

On the final database of record run V14 (commit ``57e7123``), after the
tree and the repairs, ``make spare-report`` gave 58 always-on and 56
switched clusters with 18,808.1 um2 (9.40% of the always-on logic's
200,141 um2) and 16,670.7 um2 (3.49% of the switched logic's 477,213 um2),
5.2% in all; the farthest logic cells lay 141.6 um (``tie_302``) and 138.7
um (``u_pyramid/wire4835``) from a cluster of their domain, the largest
tie fanout was 8, and the utilization over the core less the keep-out was
58.53% with the spares and 57.29% without them. Repair had sized 21 of the
116 always-on and 2 of the 112 switched spare flip-flops up to
``sg13g2_sdfrbp_2``. Release run V15 (commit ``16f9823``, release 2.0)
gave the same clusters, areas, farthest cells, tie fanout and sized
flip-flops, and 58.54% and 57.29%.

The clock tree stage gives every spare flip-flop a leaf of its domain's
tree. Repair may size a spare flip-flop up, because its output drives the
next scan input. In the final database of trial SP1, 19 of the 108
always-on and 3 of the 114 switched spare flip-flops are
``sg13g2_sdfrbp_2``.

Changes and clusters
~~~~~~~~~~~~~~~~~~~~

A change is made in the metal layers only. It clears dont_touch on the
spares that it uses, since the database refuses to connect a pin of a
dont_touch cell (ODB-0369), disconnects their inputs from the tie cells and
connects them to the new nets. The table gives the cluster that serves each
of three typical changes, as printed by ``make spare-report`` on the final
database of trial SP1.

.. list-table::
   :header-rows: 1

   * - Change
     - Cluster
     - Distance from the unit's centre
   * - one more ring register bit
     - ``spare_aon_ring``, flip-flops on ``ring_clk``
     - 13.5 um
   * - one more clamp on a switched-domain output
     - ``spare_aon_clamp``
     - 34.1 um
   * - a gate in the line scheduler's control
     - ``spare_aon_31``
     - 121.8 um

A change that uses spares must also keep these rules:

- A spare AND2 or OR2 used as a clamp takes the clamp enable on its second
  input (``iso_n`` for an AND clamp, ``iso`` for an OR clamp), and its
  instance joins the isolation strategy of the UPF (an OR clamp needs a
  strategy of its own, since the present one covers ``u_pyramid/idle``
  alone). The four-state bench finds the clamps by the ``u_iso_clamp``
  prefix and counts 42 clamp inputs, so its clamp list grows with the
  change. The nearest always-on AND2 to a point on the fence edge is up to
  362 um away on the west edge, 1,163 um on the south edge and 1,716 um on
  the east edge (the placed database of trial SP1), because the always-on
  clusters cover the always-on logic, which stands at the fence's west
  edge.
- A switched clock gate ORs its enable with ``cg_force``. That net has one
  load, 545 um from a switched spare clock gate at the median and 1,269 um
  at most (trial SP1), so the new wire takes the cluster's ``sg13g2_buf_8``.
  An always-on clock gate also moves ``SCE`` from its tie to ``scan_en``, or
  its registers leave the chain while the enable register holds 0.
- Two spare flip-flops run on ``ring_clk``. A third ring bit needs a
  ``pclk`` spare clocked from ``ring_clk`` and moved from its chain to chain
  7, because every chain lies on one clock.
- The spares that a change leaves unused keep dont_touch. The ECO repair of
  release 1.2 (``flow/eco_change.py``) sets every start cell dont_touch and
  clears it again at the end, which would leave the unused spares without
  it.

Report
~~~~~~

``make spare-report`` reads the final database (``SPARE_INPUT`` selects
another) and prints, per domain, the clusters and spare cells by type, the
logic cell farthest from a cluster of its own domain with its distance, the
largest tie-cell fanout, the spare area as a share of the logic's and the
utilisation with and without the spares. It also counts the decap cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``) and their area on each of VDD
and VDD_PYR, with their leakage from the kit's typical and slow Liberty,
and names the cluster nearest to the centre of ``u_register_ring``,
``u_iso_clamp`` and ``u_line_scheduler``.

The report fails on any of these:

- a domain without spares
- a spare or its tie cell on the wrong supply (its power pin not on VDD for
  ``PD_AON`` or VDD_PYR for ``PD_PYR``), or on the wrong side of the fence
  group
- a spare in the keep-out
- a tie cell with more than 8 loads
- a logic cell farther than 150 um from a cluster of its own domain
- an input that it cannot read

``make spare-report-faults`` plants a bad input of each kind in memory (a
spare moved into the keep-out, a switched spare's supply pin on VDD, a tie
with 9 loads, and the always-on spares removed) and fails unless the report
catches every one. On the global placement of trial SP1, where 199
always-on cells still stand inside the fence until legalisation moves them
out, the report fails with 20 always-on cells up to 279.3 um from a cluster.

Views
-----

``make views`` writes the hand-off views under ``build/demosaic/views/``
from the final database and checks each one in a session of its own. The GDS
is written by ``make final`` under ``build/demosaic/final/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Check
   * - ``demosaic.lef``
     - die size, signal pins on Metal2 and Metal3, VDD, VDD_PYR and VSS on
       TopMetal1, Metal1 to TopMetal1 obstructed outside the pins, the
       keep-out open from Metal1 to Metal4. A signal pin is open for one
       track pitch on its three outer sides, except where the block's own
       wire of that pin lies
     - pins against the pin order, supplies, keep-out at its planned place,
       and against the GDS: outline, every pin shape and label, no layout
       shape outside the obstructions and pins, nothing on TopMetal2
   * - ``demosaic_pins.txt``
     - every signal port by die edge, with layer and centre in um
     - the same as the LEF and the netlist
   * - ``demosaic_on_slow.lib``, ``demosaic_on_fast.lib``
     - timing models with VDD_PYR on (mode ``func``), one corner each
     - port slack against the netlist with SPEF at the same corner
   * - ``demosaic_off_slow.lib``, ``demosaic_off_fast.lib``
     - timing models with VDD_PYR off (mode ``pyroff``). ``scan_out[0]``
       to ``scan_out[4]`` are constant 0 and carry no arc
     - as above, and against the four-state simulation of the netlist with
       VDD_PYR off
   * - ``demosaic_*.budgets.sdc``
     - the port budgets of each model's mode, for a chip-level read-back
     - read with the model
   * - ``demosaic.v``, ``demosaic_pg.v``
     - netlist without and with fill, decap and tap cells and supply pins.
       Both contain the antenna diodes
     - ports against the pin order, every instance pin named in the SPEF
       present
   * - ``demosaic_slow.spef``, ``demosaic_fast.spef``
     - parasitics of the slow corner at maximum RC and of the fast corner
       at minimum RC, also read by ``make clock-report``
     - capacitance scaled from ``demosaic.spef`` and nothing else changed
   * - ``demosaic_func.sdc``, ``demosaic_pyroff.sdc``, ``demosaic_shift.sdc``
     - constraints by mode, every value resolved
     - plain SDC only, read by OpenSTA with the netlist and the slow SPEF
       with no unmatched name and no unconstrained endpoint, and the same
       worst and total slack as the source constraints
   * - ``demosaic.upf``
     - both domains, their supplies and the clamp cells
     - read by ``read_upf`` against the final database: every cell of
       ``u_pyramid`` in the fence and on VDD_PYR, with only buffers and
       ties added there by the flow, every other cell on VDD, every net out
       of the fence through a clamp that the file names

The timing models count from the clock pins and carry the block's clock
tree as clock-tree arcs, so the chip must time them with propagated clocks.
The setup, hold and clock-to-output values are taken from the worst path
through each port of the netlist at the model's corner. Clock-to-output
values are stored divided by the 0.95 and 1.05 derates of the constraints,
so the chip must time the model with those derates to get the block's own
figures. The budgets file of a model carries them, with the port budgets of
its mode stated against the clock pin and the block's mean clock arrival
resolved. Every model is written from its mode's hand-off constraints, so
the mean arrival is taken at the register that those constraints name,
which was chosen at the slow corner, and at that register's arrival at the
model's own corner. The project's constraints choose the register again at
each corner. Read at the fast corner on the final database of commit
581d713 they took another one, and every ``pclk`` port of the fast models
then differed from the netlist by 0.019 ns. An output whose latest and earliest
changes come from different registers (the clamped ``scan_out`` bits) has
two clock-to-output arcs, one for each, under complementary conditions on
the clock pin.

Read by OpenSTA with its budgets file, each model must give the slack of
every port within 0.020 ns of the netlist's. In run V6 the worst difference
was 0.0032 ns at the slow corner and 0.0025 ns at the fast corner with
VDD_PYR on, and 0.0014 ns and 0.0015 ns with it off. The netlist's port
nets are RC trees and the model's inputs are a single capacitance, so the
delay of the driving cell differs slightly on long port nets
(``scan_in[0]`` to ``scan_in[4]``). The netlist contains the antenna diodes, because the
SPEF connects them and OpenSTA drops the RC tree of any net whose SPEF
names a pin that the netlist lacks. Without them, in the whole runs of
commits abfb7fc and 581d713, the netlist's slack at ``raw_data[8]`` and
``scan_in[5]`` was up to 0.133 ns better for setup and worse for hold than
the layout's, while the models agreed with the layout within 0.004 ns. The
off-state models are compared with the netlist in which
every path through a VDD_PYR cell is cut, because those paths do not exist
while the domain is off.

Release 2.0
-----------

Release 2.0 is built from RTL by ``make final`` on release 1.2's floorplan,
so that the chip can swap it in unchanged and the next change to it can be
made in the metal layers alone. ``rtl/`` holds release 1.2's function (the
settle wait of 1,093 cycles) and the ``revision`` field reads 2. The die and
the core are release 1.2's figures, fixed in the floorplan settings, and the
pins, the pin order, the SRAM places, the keep-out, the fence and the power
grid follow from them as before.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - die, core, pins and pin order
     - as listed above
     - unchanged. The LEF's PIN sections and the pin order are byte-equal
       to release 1.2's (``make views-as-release``)
   * - netlist
     - release 1.1's synthesis with the ECO's cones
     - synthesized again from ``rtl/``, so the names of gates and nets
       differ. Registers keep their RTL names
   * - spare cells
     - none
     - clusters in both domains (Spare cells)
   * - decap cells
     - none, plain fill only
     - ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in every gap of the rows
       of both domains that takes one, plain fill in the rest
   * - timing models, both power states
     - arcs of release 1.2's layout
     - arcs of the new layout. Leakage includes the decap and spare cells
   * - SPEF
     - release 1.2's layout
     - the new layout
   * - LEF obstructions
     - release 1.2's routing
     - the new routing, with the same open keep-out
   * - UPF
     - ``u_pyramid`` in ``PD_PYR``
     - unchanged. Every cell of the fence is named under ``u_pyramid``:
       the switched spares, the decap and fill there, and the buffers,
       inverters, ties, delay cells and diodes that the flow adds on
       switched nets (release 1.2 left many of those under flat names, and
       the UPF check accepted them by cell kind)
   * - antenna diodes
     - the ECO's repair counted each cell input's own Metal1
     - every diode decision of the flow counts it

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

From release run V15's final database (commit ``16f9823``): ``make
clock-report`` on the extracted parasitics of each corner, ``make ir``, and
sign-off's ``power`` and ``slack``. The chip balances its tree to these
arrivals, as to release 1.1's in Clocks.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow corner, mean (min to max), ns
     - Fast corner, mean (min to max), ns
   * - ``pclk``, always-on registers, spare flip-flops among them
     - 1,660
     - 2.596 (2.408 to 3.127)
     - 1.131 (1.063 to 1.411)
   * - ``pclk``, registers of ``PD_PYR``, spare flip-flops among them
     - 4,308
     - 2.489 (2.304 to 2.805)
     - 1.064 (0.996 to 1.197)
   * - ``pclk``, ``raw_*`` input registers
     - 15
     - 2.631 (2.599 to 2.650)
     - 1.133 (1.125 to 1.140)
   * - ``pclk``, ``rgb_*`` output registers
     - 39
     - 2.652 (2.466 to 2.731)
     - 1.141 (1.064 to 1.179)
   * - ``pclk``, level-0 SRAMs
     - 8
     - 1.494 (1.393 to 1.579)
     - 0.671 (0.616 to 0.711)
   * - ``pclk``, SRAMs of ``PD_PYR``
     - 6
     - 1.647 (1.398 to 1.784)
     - 0.714 (0.622 to 0.764)
   * - ``ring_clk``, ring registers
     - 148
     - 0.709 (0.678 to 0.726)
     - 0.367 (0.341 to 0.382)

The always-on spread (2.408 to 3.127 ns slow) is wider than release
1.1's; trial SP1 traced such late arrivals to the spare flip-flops in the
east strip and the corridor (Spare cells), and V15's were not traced to
their cells. Power at the workload is 74.51
mW with 0.0749 mW of leakage at the typical corner, of which the decap
cells take 0.063 mW. Static drop at the workload (74.1 mW in ``make ir``)
is 0.64% on VDD, 0.49% on VDD_PYR and 0.89% on VSS, and at 1.25 times it
(92.6 mW) 0.80%, 0.61% and 1.11%. Setup slack over all modes and corners
is +0.519 ns and hold slack +0.050 ns.

Mended RTL
~~~~~~~~~~

Commit ``61089c3`` is release 2.0 with three mends of its RTL: a
``raw_sof`` that ends a line still waiting for its ``raw_eol`` sets
``short_line``, the timed lines of a frame start no less than ``width`` +
32 cycles apart, and a configuration transfer that saw a ring reset is
always discarded (interface, Video input, Framing errors and Configuration
transfer). Its ports, pin order, LEF PIN sections and UPF are release 2.0's,
and ``revision`` still reads 2. Its netlist, timing models, SPEF and LEF
obstructions come from its own build on release 2.0's floorplan, with the
rows one site off the keep-out's west and east edges (Keep-out) and the
always-on rows 2.40 um off the fence's west and east edges (Wells of the two
supplies). Record
run V16 at ``61089c3`` was not signed off: one ``sg13g2_nor3_2`` against the
keep-out's west edge reached 5 nm into it with its Metal1. Record run V17
(``e6b4529``, with the clock sink stage of ``041970f`` after the repair
stage, which gave one flip-flop whose tree net runs round an SRAM a buffer
of its own) passed sign-off, but its layout had the always-on rows 1.44 um
off the fence, which breaks the kit's rules between the two supplies' wells.
Record run V18 at ``32173a9`` is signed off: setup slack over all modes and
corners +0.370 ns, hold slack +0.053 ns, 37,001 placed cells, 74.65 mW at
the workload and worst static drop 0.93% (``runs/domain_wells.rst``). The
views that the chip takes for the mended RTL are V18's; the figures above
are release 2.0's (release run V15).

Decap and fill
~~~~~~~~~~~~~~

The route stage fills the rows with decap cells after the last legalisation
and before detailed routing, so that the router sees their Metal1 bars
beside the pins that it reaches. ``filler_placement`` must close every gap,
so it is given the plain fill cells as well, and those are taken out again
and placed only after routing. The routed-design repair stage takes the
decap cells out for its legalisation and places them again before each of
its routes. Every decap and fill cell takes the rail of the rows it stands
in, and those inside the fence are named under ``u_pyramid`` and join the
fence group, so that the UPF's ``PD_PYR`` element and its check cover them.
The decap cells carry Activ and GatPoly in the rows, which plain fill does
not, and their leakage adds to the block's (Fill, and the figures of the
release runs in ``runs/``).

Antennas
~~~~~~~~

Every diode decision of the global route stage and of the routed-design
repair adds each standard cell input's own Metal1 area over its gate area,
from the cell LEF, to OpenROAD's cumulative ratio, as the kit's deck counts
it and as release 1.2's ECO repair did. The router's jumper step runs before
the diodes and is judged on OpenROAD's own ratio.

Release 1.2
-----------

This section describes commit ``2665bbf``, which builds and signs off
release 1.2. The ECO's patch, its configuration and its make targets are
not in later commits, since release 2.0 carries the change in ``rtl/``.
``flow/eco_change.py`` and ``flow/eco_picture.py`` stay as the base of the
next ECO.

Release 1.2 is made as a functional ECO on the routed database of release
1.1 (commit ``41a2981``, run V8), so that the ports, the pins,
the outline and the place of every cell kept from release 1.1 stay as they
are. ``rtl/`` keeps the RTL of release 1.1, from which ``make final``
rebuilds the release database. The change is the patch
``eco/settle_revision.patch``, which ``make eco-rtl`` applies to a copy
under ``build/demosaic/eco/rtl/``, and ``make eco-synth`` synthesizes that
copy.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ports and pins
     - as listed above
     - no change
   * - power sequence
     - ``RESET`` 4 to 7 ``pclk`` periods after the rise of ``pwr_good``
     - state ``SETTLE``, ``RESET`` 1,097 to 1,100 periods (at least 8.0 us)
       after the rise
   * - ring bits 47:45
     - reserved, read 0
     - ``revision``, reads 1
   * - sequencer register ``count``
     - 4 bits
     - 11 bits
   * - scan
     - chains as listed above
     - the always-on ``pclk`` chain that holds the sequencer's registers is
       8 flip-flops longer

The new behaviour is specified in :doc:`interface` (Register ring, Power
sequence) and :doc:`specification` (Power sequencer, Revision).

ECO procedure
~~~~~~~~~~~~~

``make eco-final`` runs the ECO as make stages of ``flow/eco_change.py``, a
Python script on OpenDB, each a session that saves its database under
``build/demosaic/eco/``. It starts from the final database of release 1.1 as
``make final`` builds it.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``1_synth``
     - the changed RTL through the release's own synthesis script
   * - ``2_edit``
     - the input cones of the changed registers replaced by their cones from
       the new netlist, registers matched by name, and the gates left without
       loads removed
   * - ``3_place``
     - each new cell in the free sites nearest the cells it connects to, the
       fill there removed
   * - ``4_connect``
     - clock, reset, scan enable and scan chain of each new register
   * - ``5_route``
     - the nets whose pins changed lose their wires, get guides from a whole
       global route and are routed in detail among the kept wires
   * - ``6_repair``
     - fanout, slew, capacitance, setup and hold repair with every cell and
       net of release 1.1 held; then a diode at each input over the antenna
       ratio on any net, whose net is routed again; then fill
   * - ``final``
     - DEF, netlists and GDS by the release's own final stage

The changed registers are those that ``ECO_REGISTERS`` names (the state,
count, request, clock enable, gate force and ``domain_ok`` registers of
``u_power_sequencer``, and ``u_register_ring.shift_reg[45]``) and every
register that reads a register whose name now stands for another function.
Synthesis encodes the one-hot state afresh for seven states, so the bits
``state[0]`` to ``state[6]`` take new states (``state[3]`` is ``SETTLE``
and the new ``state[6]`` is ``WARM``). Yosys keeps a register with reset
value 1 as a flip-flop that stores the inverted value, so ``shift_reg[45]``
changes polarity. The readers that this adds are ``domain_up``, ``pwr_fail``,
``u_output_select.select_pyramid`` and ``shift_reg[44]``. A net that the new
netlist names and the change does not touch is taken from the database as
it is, a database gate of the same kind on the same nets serves as it is,
and buffers of the new netlist are left to the repair. New loads of an input
port go behind the port's own buffer, and a new load of a buffer tree joins
its nearest net with room under the fanout limit of 8. The new registers
``state[6]`` and ``count[10:4]`` become scan flip-flops
(``sg13g2_sdfrbpq_1``), keep their names, and every other register keeps
its instance.

Each new register takes its clock from the nearest leaf of the always-on
``pclk`` tree that drives fewer than eight sinks, and its reset and scan
enable from the trees of the sequencer's own registers. The eight new
registers join the always-on ``pclk`` chain right after
``u_power_sequencer.clock_on``, nearest first, so that chain holds 777
flip-flops against 769 in the other always-on ``pclk`` chain. The stage
writes its own chain log, which the scan shift simulation and the floorplan
check of the ECO's sign-off read.

The repair judges the antenna ratio of every net, not only the changed
ones. OpenROAD's check starts at the first via, while the kit's deck also
counts a cell input's own Metal1 shape inside the cell (2.45 of the ratio
for the scan input of ``sg13g2_sdfrbpq_1``), so the repair adds that
shape's ratio, from the cell LEF, to each input's cumulative ratio. A
release 1.1 net that gets a diode this way is routed again.

``signoff/demosaic_eco.toml`` signs off the ECO'd design with the same
locked limits. Its ``[frozen]`` table holds the ports, pins, pin order,
outline and placement of the ECO'd database to the release database, and
TopVia1 to TopMetal2 unchanged. Its exceptions name each of the 58 gates
that the edit removes, and the edit stops when the gates it removes differ
from that list. Fill cells are not counted as cells there. Equivalence is
checked against the new synthesis, the RTL check runs against the changed
RTL, and the gate-level simulation runs the testbench with the change's
defines on the ECO'd netlist. ``make signoff-eco`` runs that configuration
and every own script of ``make signoff`` on the ECO'd design: the views,
with the abstract and pin order compared to release 1.1's, the scan shift
with the ECO's chain log, the four-state runs with the settle wait, the
floorplan check, the clock report, ``make ir``, its faults and ``make
antenna-strict``. The four-state settle run is also run on release 1.1's
netlist, where it must fail.

Changed layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Change
   * - NWell, Activ, GatPoly, pSD, Cont
     - new cells near the sequencer and the ring register, in sites that
       held fill cells
   * - Metal1
     - the new cells' own shapes (the flow routes no signal on Metal1)
   * - Via1 to Via4, Metal2 to Metal5
     - the rerouted nets (run V10, sign-off's wire lengths of the ECO'd
       design against its release 1.1 build: Metal2 +1,768 um, Metal3
       +1,443 um, Metal4 +1,104 um, Metal5 +57 um, 675 vias more)
   * - TopVia1, TopMetal1, TopMetal2
     - none

Every standard cell of the kit, fill cells included, draws NWell, Activ,
GatPoly, pSD and Cont, and a scan flip-flop's NWell differs from a fill
cell's. Release 1.1 holds no spare cells, so the change needs new base
layers on the chip. A metal-only change would have needed spare cells
placed before the base layers were fixed. The chip's fill over the block
must be made again where the layers changed.

ECO figures
~~~~~~~~~~~

Release 1.2 is commit ``2665bbf``. Its release run V10 (``make -j2 signoff
signoff-eco`` in a fresh clone at that commit, ``runs/eco.rst``) built
release 1.1's database and the ECO, and gave ``SIGNOFF PASS demosaic_eco``
with ``record`` holding it to the record run V9, then ``SIGNOFF PASS``
under ``--release``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Taken from
   * - cells added, removed, resized, moved
     - 113, 58, 0, 0
     - sign-off check ``frozen``
   * - nets routed again
     - 275
     - sign-off check ``frozen``
   * - setup and hold slack
     - +0.293 ns (slow corner, ``func`` and ``pyroff``), +0.052 ns (fast
       corner); ``shift`` +6.198 ns setup
     - sign-off check ``slack``
   * - hold of the sequencer's state and count registers
     - 0.232 to 0.358 ns at the fast corner in ``func``
     - ``make register-hold``
   * - length of the chain that takes the new registers
     - 777 (chain 6), against 769 in chain 5
     - the ECO's chain log, the floorplan check
   * - static drop, workload
     - VDD 0.545%, VDD_PYR 0.526%, VSS 1.141% at 72.7 mW
     - sign-off check ``ir``
   * - domain clock and domain reset after the ``pwr_good`` rise
     - 8.013 us and 8.130 us
     - four-state run ``offon_settle`` on the netlist view
