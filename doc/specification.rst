Specification
=============

The demosaic engine of the endoscope video processor turns 12-bit Bayer raw
from the sensor receiver into 36-bit RGB for the color-correction block, at
one pixel per cycle of the 137 MHz pixel clock. It is a flat block in IHP
SG13G2 with two power domains. A Laplacian-pyramid demosaic runs on the
switched supply VDD_PYR, and a bilinear demosaic on the always-on supply VDD
keeps video flowing while VDD_PYR is removed. The ports, the register ring,
the framing rules, the resets and the power sequence are given in
:doc:`interface`. This document gives the image processing exactly, then the
units, the power sequencer, the floorplan, the power grid and the clocks.

The reference model in ``model/demosaic_model.py`` computes every output pixel
of this document bit for bit, with line buffers of the hardware's capacity.

Notation
--------

``M0(y, x)`` is input pixel ``x`` of input row ``y``. ``W`` and ``H`` are the
configured width and height. All divisions are written as shifts. ``>>`` on a
signed value is an arithmetic shift, so ``(a + 2) >> 2`` rounds half up.
``clip12(v)`` limits a value to 0 to 4095 and ``sat12(v)`` to -2048 to 2047.

The color of a site follows from ``bayer`` and the parities of its row and
column:

.. list-table::
   :header-rows: 1

   * - ``bayer``
     - (even row, even col)
     - (even, odd)
     - (odd, even)
     - (odd, odd)
   * - 0 RGGB
     - R
     - G
     - G
     - B
   * - 1 GRBG
     - G
     - R
     - B
     - G
   * - 2 GBRG
     - G
     - B
     - R
     - G
   * - 3 BGGR
     - B
     - G
     - G
     - R

Every level of the pyramid keeps the same pattern, so the same table gives
the color at level 1 and level 2 from the row and column numbers of that
level. A site is green when the parities of its row and column differ from
each other exactly when ``bayer`` is 0 or 3. A column holds either red or blue
as its non-green color, the column's *field*: R when the column parity equals
bit 0 of ``bayer``, else B.

Level-0 window
--------------

The window of output row ``c`` (produced while input row ``y = c + 2`` arrives)
holds rows ``c - 2`` to ``c + 2`` and, at column ``x``, columns ``x - 2`` to
``x + 2``. Rows and columns outside the frame are mirrored about the first and
last row and column: row ``-1`` is row 1, row ``-2`` is row 2, row ``H`` is
row ``H - 2`` and row ``H + 1`` is row ``H - 3``, and columns alike. Output
rows ``H - 2`` and ``H - 1`` are produced during vertical blanking from the
stored rows alone. Input rows 0 and 1 give no output row, and their window
rows with a negative index are don't-care.

Bilinear fallback
-----------------

For site ``(c, x)`` with value ``v`` and neighbors ``N``, ``S``, ``E``, ``W``
(one row or column away) and the four diagonal neighbors:

.. list-table::
   :header-rows: 1

   * - Site
     - R
     - G
     - B
   * - R
     - ``v``
     - ``(N + S + E + W + 2) >> 2``
     - ``(sum of diagonals + 2) >> 2``
   * - B
     - ``(sum of diagonals + 2) >> 2``
     - ``(N + S + E + W + 2) >> 2``
     - ``v``
   * - G with red horizontal neighbors
     - ``(E + W + 1) >> 1``
     - ``v``
     - ``(N + S + 1) >> 1``
   * - G with blue horizontal neighbors
     - ``(N + S + 1) >> 1``
     - ``v``
     - ``(E + W + 1) >> 1``

Pyramid levels
--------------

Level 1 (``M1``, ``W/2`` by ``H/2``) and level 2 (``M2``, ``W/4`` by ``H/4``)
are Bayer mosaics of the same pattern, made by same-color downsampling. With
``p = r mod 2`` and ``q = k mod 2``:

``M1(r, k) = (M0(2r-p, 2k-q) + M0(2r-p, 2k-q+2) + M0(2r-p+2, 2k-q) + M0(2r-p+2, 2k-q+2) + 2) >> 2``

and ``M2`` is made from ``M1`` the same way. Each sample therefore averages
four samples of its own color one level finer, and never needs a mirrored row
or column.

Input row ``y`` is written into level-0 slot ``y mod 4`` after row ``y - 4``
has been read from that slot at the same column. The coarse rows are formed on
a fixed schedule from rows already received:

.. list-table::
   :header-rows: 1

   * - ``y mod 8``
     - L1 row formed
     - L2 row formed
     - L2 base rows (stored)
   * - 2, 6
     - ``(y - 2) / 2`` from L0 rows ``y - 2`` and ``y``
     - at 6: ``(y - 6) / 4`` from L1 rows ``(y - 6) / 2`` and ``(y - 2) / 2``
     - ``2k - 2`` and ``2k - 1``
   * - 3, 7
     - ``(y - 1) / 2`` from L0 rows ``y - 2`` and ``y``
     - at 7: ``(y - 3) / 4`` from L1 rows ``(y - 5) / 2`` and ``(y - 1) / 2``
     - 3: ``2k - 2`` and ``2k - 1``. 7: ``2k - 1`` and ``2k``
   * - 0, 1, 4, 5
     - none
     - none
     - none

Here ``k = floor(y / 8)``. L1 row ``r`` is written into L1 slot ``r mod 2``
over row ``r - 2``, and L2 row ``s`` into L2 slot ``s mod 2`` over row
``s - 2``. The L2 base is always the two newest stored L2 rows, read ahead of
the in-place write, so at ``y mod 8 = 7`` it is rows ``2k - 1`` and ``2k``
while row ``2k + 1`` is written over row ``2k - 1``. Two consecutive rows
always hold one row of each phase, so the base is formed in either row order.

Column-pair differences
-----------------------

In two consecutive rows of one level, every column holds one green sample and
one sample of the column's field. Their difference ``X - G`` (13 bits signed)
is the *column-pair difference* of that column and row pair. It is the raw
measure of color from which every color difference below is built.

Color differences are stored halved, as ``cdr = (R - G) / 2`` and
``cdb = (B - G) / 2``, rounded and saturated to 12 bits signed, because a full
range difference needs 13 bits and the color-difference line must fit its two
memories. Note that the halving loses the lowest bit. On a flat field with
an odd difference, the colors rebuilt at a site are one code off (B - G = 95
gives G = 3998 instead of 3999 at a blue site of value 4094), and a
difference of 4095 saturates to 2047 and rebuilds as 4094. The model and the
testbench expect exactly these values.

Level-2 chroma
--------------

For each L2 column ``k`` of the two stored L2 rows, ``d(k)`` is the
column-pair difference, with columns ``-1`` and ``W/4`` mirrored to ``1`` and
``W/4 - 2``. The chroma of column ``k`` is

* own field: ``sat12((2 d(k) + 2) >> 2)``,
* other field: ``sat12((d(k-1) + d(k+1) + 2) >> 2)``,

assigned to ``cdr`` and ``cdb`` by the column's field. The L2 base is present
once both stored L2 rows were written in the current frame.

Edge-directed correction
------------------------

Both corrections use one kernel on a window of three rows of their level,
``T - 2``, ``T - 1`` and ``T`` (``T`` is the target row), and five columns
``j = -2 .. 2`` around the target column. ``A(i, j)`` is the sample in row
``T + i``. Columns outside the level's width are mirrored.

For each column ``j`` the lower pair (rows ``T - 1``, ``T``) gives
column-pair difference ``dl(j)`` and the upper pair (rows ``T - 2``, ``T - 1``)
gives ``du(j)``. The *same* field is the field of the target column, found at
``j = -2, 0, 2``, and the *cross* field is the other, at ``j = -1, 1``.

Each direction ``n`` has a gradient and two candidates, each the sum of four
column-pair differences:

.. list-table::
   :header-rows: 1

   * - ``n``
     - Direction
     - Gradient
     - Same-field sum
     - Cross-field sum
   * - 0
     - horizontal
     - ``|A(0,-2) - A(0,2)| + |A(-1,-1) - A(-1,1)|``
     - ``4 dl(0)``
     - ``2 dl(-1) + 2 dl(1)``
   * - 1
     - vertical
     - ``|A(0,-1) - A(-2,-1)| + |A(0,1) - A(-2,1)|``
     - ``2 dl(0) + 2 du(0)``
     - ``dl(-1) + du(-1) + dl(1) + du(1)``
   * - 2
     - rising diagonal
     - ``|A(0,-2) - A(-2,0)| + |A(0,0) - A(-2,2)|``
     - ``3 dl(0) + du(2)``
     - ``2 dl(-1) + 2 du(1)``
   * - 3
     - falling diagonal
     - ``|A(0,2) - A(-2,0)| + |A(0,0) - A(-2,-2)|``
     - ``3 dl(0) + du(-2)``
     - ``2 dl(1) + 2 du(-1)``
   * - 4
     - west
     - ``|A(0,0) - A(0,-2)| + |A(-1,0) - A(-1,-2)|``
     - ``3 dl(0) + dl(-2)``
     - ``4 dl(-1)``
   * - 5
     - east
     - ``|A(0,0) - A(0,2)| + |A(-1,0) - A(-1,2)|``
     - ``3 dl(0) + dl(2)``
     - ``4 dl(1)``
   * - 6
     - north-west
     - ``|A(0,-1) - A(-2,-1)| + |A(-1,-2) - A(-1,0)|``
     - ``2 dl(0) + 2 du(0)``
     - ``2 dl(-1) + 2 du(-1)``
   * - 7
     - north-east
     - ``|A(0,1) - A(-2,1)| + |A(-1,2) - A(-1,0)|``
     - ``2 dl(0) + 2 du(0)``
     - ``2 dl(1) + 2 du(1)``

The correction uses directions ``0`` to ``EDGE_DIRECTIONS - 1``. The direction
with the least gradient wins, and the lowest ``n`` wins a tie. The local color
differences are ``sat12((sum + 4) >> 3)`` of the winner's two sums, assigned
to ``cdr`` and ``cdb`` by the target column's field.

With a base ``b`` from the coarser level and a gain ``g`` in eighths (0 to 8)
the corrected difference of each color is

``sat12(b + (((local - b) * g + 4) >> 3))``

and with no base it is the local difference alone.

Level-1 correction
~~~~~~~~~~~~~~~~~~

It runs while L1 row ``r`` is formed, with ``T = r``. Rows ``r - 1`` and
``r - 2`` come from the L1 store. For L1 row 1, row ``-1`` is replaced by
row 1 itself, the same-phase row being formed, so its window holds rows 1, 0
and 1. L1 row 0 has no row of the other phase and gives no color difference.
Its color-difference line is written as zero and marked invalid. The base of L1 column
``k`` is the L2 chroma of L2 column ``k >> 1``, and the gain is ``gain_l1``.
The result is written into the color-difference line in place, after the
stored line has been read at the same column.

Level-0 correction
~~~~~~~~~~~~~~~~~~

It runs for output row ``c`` with ``T = c``, on rows ``c - 2``, ``c - 1``,
``c`` of the level-0 window (mirrored at the top). The base of column ``x`` is
taken at L1 column ``x >> 1`` from the color-difference lines, by input row
``y = c + 2``:

.. list-table::
   :header-rows: 1

   * - ``y mod 4``
     - Base
   * - 2, 3
     - ``(stored + computed + 1) >> 1``, each color, where ``stored`` is the
       line read before the in-place write and ``computed`` the line of the
       L1 row formed in this input row
   * - 0, 1
     - the stored line alone

A line that is invalid or was not written in the current frame does not
count. With one valid line the base is that line, and with none there is no
base. The gain is ``gain_l0``.

Fusion
~~~~~~

With the site value ``v`` and the corrected ``cdr`` and ``cdb``:

.. list-table::
   :header-rows: 1

   * - Site
     - G (unclipped)
     - R
     - B
   * - G
     - ``v``
     - ``clip12(G + 2 cdr)``
     - ``clip12(G + 2 cdb)``
   * - R
     - ``v - 2 cdr``
     - ``v``
     - ``clip12(G + 2 cdb)``
   * - B
     - ``v - 2 cdb``
     - ``clip12(G + 2 cdr)``
     - ``v``

The output green is ``clip12(G)``.

Stale and unknown lines
-----------------------

Every line store keeps a written-this-frame flag for each line, cleared at
the accepted ``raw_sof``. Data read from a line without its flag is masked to
zero before use, so stale or unknown memory words never reach the datapath.
The rules above never read such a line, and the model fails if they would.

Units
-----

One module per file. The domain decides the placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - ``raw_input``
     - AON
     - input register, framing against the configured size, fill, error flags
   * - ``line_scheduler``
     - AON
     - row and column counters, the ``y mod 8`` schedule, line timer, output
       framing, frame-in-progress state
   * - ``line_store_l0``
     - AON
     - eight 256x48 memories, four pixels a word, one line slot per pair, the
       mirrored column stream and a second, later read for the fallback
   * - ``fallback``
     - AON
     - bilinear demosaic over a 3x3 window
   * - ``output_select``
     - AON
     - source select at output frame start, output register
   * - ``iso_clamp``
     - AON
     - AND clamps (to 0) and OR clamps (to 1), one kit cell each
   * - ``power_sequencer``
     - AON
     - isolation, power request, settle wait, domain reset and clock enable
   * - ``register_ring``
     - AON
     - ring shift register on ``ring_clk``, configuration, status and
       revision
   * - ``config_sync``
     - AON
     - ``pclk`` side of the configuration handshake, application at frame
       start
   * - ``pyramid``
     - PYR
     - the switched domain, instance ``u_pyramid``
   * - ``pyramid_builder``
     - PYR
     - L0 to L1 and L1 to L2 downsampling
   * - ``line_store_l1``
     - PYR
     - four 256x48: two L1 lines (four pixels a word, one line per memory)
       and one color-difference line (two pixels a word over two memories)
   * - ``line_store_l2``
     - PYR
     - two 256x32, one L2 line per memory, two pixels a word
   * - ``chroma_l2``
     - PYR
     - level-2 chroma
   * - ``correct_l1``, ``correct_l0``
     - PYR
     - edge-directed correction over ``EDGE_DIRECTIONS`` directions
   * - ``fusion``
     - PYR
     - RGB from the level-0 sample and the corrected differences

Memories, clock gates and synchronizers are used through the wrappers
``sram_256x48``, ``sram_256x32``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. Each memory has ``A_DLY`` tied high and its BIST inputs tied
off. No logic sits between a memory's read data and the first register,
because the read takes about 5.3 ns at the slow corner.

Each level-0 memory has its own registers for its column-read and write
strobes, placed beside it. They are loaded one edge ahead from the
scheduler's next state (``next_column_read``, ``next_write``) and the
store's next word places. A single decode of ``line_valid`` for all eight
memories was the worst path of the routed design, because it had to reach
the whole 1,200 um column after five levels of logic. The registered
strobes equal the decode of the current state on every edge after reset;
``tests/formal`` proves this by induction. The fallback read stays decoded
from the current state.

Internal timing
---------------

A raw pixel is registered at the ports, enters the internal line one edge
later and reaches the level-0 column stream at the third edge. The column
stream carries, for each internal line ``y = 0 .. H + 1``, ``W`` consecutive
columns of the five mirrored rows ``y - 4`` to ``y``, followed by at least 32
idle cycles. Lines ``H`` and ``H + 1``, and the lines that an early
``raw_sof`` leaves missing, are started by the line timer no less than
``W + 32`` cycles after the line before, so the idle cycles hold for them
too. The pyramid gives pixel ``(y - 2, x)`` exactly 48 edges after
column ``x`` and the fallback reads its rows a second time from the level-0
memories so that its pixel arrives on the same edge. The clamps and the
output select follow, and the output register is loaded 53 edges after the
input pixel was sampled.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
   * - input register to column stream
     - 3
   * - pyramid, column to RGB
     - 48
   * - edge-directed kernel inside each correction
     - 10
   * - fusion
     - 3
   * - fallback window to RGB
     - 4
   * - output select and output register
     - 2

Power sequencer
---------------

The power sequencer is a state machine on ``pclk`` in the always-on domain.
Its states and outputs, and the requests that meet in them, are given in
:doc:`interface` (Power sequence). It sees ``pwr_good`` through two
synchronizers in series. The first is the ``reset_sync`` instance
``u_pwr_good_sync`` at the top level, whose output also clears the clamp
state asynchronously, and the second is the ``sync_2ff`` instance
``u_good_sync`` inside the sequencer.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Function
   * - ``state``
     - 7 states
     - ``OFF``, ``WAIT_GOOD``, ``SETTLE``, ``RESET``, ``WARM``, ``READY``
       and ``ON``
   * - ``count``
     - 11
     - cycles in ``SETTLE`` (0 to 1,092) and in ``RESET`` (0 to 15), cleared
       at the next edge in every other state
   * - ``domain_ok``
     - 1
     - set at the step from ``SETTLE`` to ``RESET``, cleared at once by a
       fall of ``pwr_good`` and at every step to ``OFF`` or ``WAIT_GOOD``
   * - ``pwr_fail``
     - 1
     - sticky, set by a fall of ``pwr_good`` seen in ``RESET``, ``WARM``,
       ``READY`` or ``ON``

Settle wait
~~~~~~~~~~~

The regulator raises ``pwr_good`` when VDD_PYR enters its operating range,
and the rail needs up to 8.0 us more to settle. The domain reset must not
start earlier, so the sequencer waits in ``SETTLE`` between ``WAIT_GOOD`` and
``RESET``.

The rise of ``pwr_good`` passes ``u_pwr_good_sync`` in two edges and
``u_good_sync`` in two more, and the state leaves ``WAIT_GOOD`` at the next
edge. The first ``SETTLE`` cycle therefore starts at least 4 periods after
the rise. The count is sized with the constraint period of 7.299 ns, which
is slightly shorter than 1/137 MHz (7.2993 ns), so a count that covers 8.0
us at 7.299 ns also covers it at 137 MHz. From the rise to the first
``RESET`` cycle it takes

``N = ceil(8.0 us / 7.299 ns) = ceil(1,096.04) = 1,097`` periods,

of which 4 are spent in the synchronizers and ``WAIT_GOOD``. ``SETTLE``
therefore lasts ``SETTLE_CYCLES`` = 1,093 cycles, set in ``demosaic_pkg``,
and the first ``RESET`` cycle starts at least 1,097 x 7.299 ns = 8.007 us
after the rise. The latest start adds one period for the position of the
rise within a cycle and one for each synchronizer that resolves a cycle
late, which gives 1,100 periods or 8.029 us. The domain reset then lasts 16
cycles before the clamps open.

The margin is only 7 ns. ``pclk`` must not run faster than 137.125 MHz (a
period of 8.0 us / 1,097 = 7.2926 ns), which is 0.09% above its nominal
frequency, or the wait ends before 8.0 us.

``count`` holds 11 bits because the wait counts up to 1,092. It counts from
0 in ``SETTLE`` and, after the wait, from 0 again in ``RESET``. The wait ends
at a count of 1,092, and the domain reset ends when ``count[3:0]`` reaches
15, which is enough because ``count`` never passes 15 in ``RESET``.

A fall of ``pwr_good`` seen in ``SETTLE`` takes the state back to
``WAIT_GOOD``, where ``count`` is cleared. It sets no ``pwr_fail``, because the
domain has not been reset or used yet, and the next rise starts the whole
wait again. The synchronizer shows a fall at the second edge after the pin
falls, so a fall in the last two ``SETTLE`` cycles is seen in ``RESET`` at a
count of 0 or 1. The sequencer takes it as a fall in the wait: ``pwr_fail``
is not set while ``state`` is ``RESET`` and ``count[3:1]`` is 0. Both terms
come from registers, so the guard adds no path from the unsynchronized pin.
A fall from the first ``RESET`` cycle on is seen at a count of 2 or more and
sets ``pwr_fail``.

The settle wait is part of the RTL from release 2.0 on. Release 1.2 had
the same wait, added as an ECO on the routed database of release 1.1.
Releases 1.0 and 1.1 have no ``SETTLE``. Their ``WAIT_GOOD`` goes to
``RESET`` at the edge after ``pwr_good`` is seen high, so the first
``RESET`` cycle comes 4 to 7 periods after the rise, and ``count`` holds 4
bits. ``domain_ok`` is set there at the step from ``WAIT_GOOD`` to
``RESET``.

Revision
--------

Ring bits 47:45 hold the read-only field ``revision``, which is set from
``REVISION`` in ``demosaic_pkg``. The ring register takes it at
``ring_rst_n`` and at every ``ring_update``. While ``ring_shift`` is high
the field shifts through the ring like every other bit, so a value written
into it lasts only until the next update. Firmware tells the releases apart
by this field.

.. list-table::
   :header-rows: 1

   * - Release
     - ``revision``
     - Settle wait
   * - 1.0, 1.1
     - 0 (bits reserved)
     - none
   * - 1.2
     - 1
     - 1,093 cycles, added by ECO
   * - 2.0
     - 2
     - 1,093 cycles, in the RTL

Floorplan
---------

The die is a 2:1 rectangle with its long edges north and south. The core is
sized so that standard cells and SRAMs fill 53% of it less the keep-out.
Every flip-flop is placed as its scan twin, so the cell area is counted with
scan flip-flops. At ``EDGE_DIRECTIONS`` = 8 this gives 558,211 um2 of cells and
949,176 um2 of SRAM, a die of 2,426.76 x 1,213.38 um and a core of
(10.08, 11.34) to (2,416.32, 1,202.04) um.

The eight level-0 SRAMs stand in a column along the west edge as four pairs,
each pair facing a channel, the lower SRAM mirrored (pins north) and the
upper one in R0 (pins south). Two pairs meet back to back at three seams,
which are 1.8 um wide. The memories' NWell and Metal4 reach their back
edge and their Metal2 stops 0.025 um short of it, so abutted memories break
the Metal2 space (M2.b, 0.21 um). In the layout that sign-off checks, the
wells of each memory form a net of their own, so the p-well width between
wells of different nets (NW.b1, 1.8 um) is the widest rule across the seam.
At 0.62 um, the NWell space for one net (NW.b), the kit deck's raw report
of run R held 4,522 NW.b1 markers at the seams, and sign-off failed on
them. The channel height is the core height less eight SRAM heights of
118.78 um and the three seams, divided by four, which is 58.765 um. The
criterion for a channel is a global route with no overflow in it. The
planned 60 um was an estimate. Trial T routed the 58.765 um channels
globally with no overflow on any layer, and the floorplan script stops
below 58.7 um. A smaller cell area would narrow the channels further and
calls for a new floorplan.

The channels carry only what the SRAMs need. Soft blockages keep global
placement out of them, and every net into the level-0 SRAMs gets one buffer
for each channel at the channel's mouth (a constant gets its own tie cell),
so that no net has to pass between two channels, which the SRAMs block from
Metal1 to Metal4. Cells added by repair after the clock tree are kept out of
the channels during legalisation, and repair cells that land on an SRAM are
moved beside it. The channel of each level-1 pair also has a soft blockage,
so that the correction logic stays below the pairs and its nets do not have
to go round an SRAM. Rows stop 2 um above and below every SRAM and 2 um
beside it.

The switched domain is an exclusive region from x = 982.56 um to 80 um short
of the east edge and from 100 um above the south edge to the north edge of
the core. Its four level-1 SRAMs stand as two facing pairs along the north
edge and its two level-2 SRAMs side by side along the region's south edge with
pins north. The south corridor below the region and the 80 um east strip are
always-on. The always-on rows west and east of the region end 2.40 um short
of its edges. The two domains' NWells are different nets, which need 1.8 um
of p-well between them (NW.b1), and the kit's cells draw NWell up to 0.30 um
past their outline. At the region's south edge the two domains' rows share a
VSS rail, so their NWells lie at least 3.19 um apart. The keep-out of
150 x 150 um, centred a third of the die width from the west edge on the
mid-height line, is a placement blockage and a routing obstruction on Metal1
to Metal4 and their vias.

Raw input pins enter on the west edge at the mouth of the third channel, RGB
pins leave on the east edge, ring, power and clock pins are on the south edge
and test pins on the north edge. Every data input has a buffer at its pin,
because a port has no diffusion behind it and a long wire from the pin to the
first gate would break the antenna ratio.

Power grid
----------

Metal1 rails follow the rows and take the supply of their region. TopMetal1
straps 5 um wide run north to south over the whole die in VDD, VDD_PYR and
VSS triplets at a 60 um pitch, and drop via stacks only into their own
region. Metal5 straps cross the SRAMs' Metal4 supply pins in a grid for each
SRAM. Metal5 straps over standard-cell rows would run parallel to the Metal1
rails and could not feed them, so every row, the level-0 channels included,
is fed from TopMetal1 through via stacks every 60 um, and the routing
capacity of a channel is counted net of those stacks. Signals use Metal1 to
Metal5. TopMetal2 belongs to the chip.

Clocks
------

``pclk`` enters on the south edge near the middle and ``ring_clk`` beside it.
The switched domain's clock passes the domain clock gate ``u_pyr_clock_gate``
in the always-on area. Inside the pyramid the level-1 and level-2 datapath
runs behind two further clock gates, enabled only on the input rows where
that work happens, and the fallback's datapath has its own gate.

The tree builder gives each gated branch its own tree, with at most eight
sinks on a net and a buffer every 250 um on long branches. It hangs every
clock gate on the SRAMs' tree, which parts from the registers' tree at the
port, and pads every branch to the deepest one with a chain of delay
buffers. The flow then moves the gates onto the trunk. The domain clock gate
is driven from the port and stands in the corridor beside it. The level-1
gate keeps its place among its sinks and is driven from the domain gate
through two buffers, one at the fence's south edge and one halfway to the
gate, so that the slew at its clock pin stays near the registers'. The
level-0 column and hold
gates are driven from the end of the delay chain in front of the ungated
registers, which they then share with those registers. The fallback gate,
whose tree is shorter, and the level-2 gate keep the builder's chains. The
flow takes out enough of each chain that its registers arrive with the
level-1 registers, which have no chain. The first buffer of every tree
stands next to its port or clock gate, inside the region for the switched
domain, because a gate of the kit's single size cannot drive the wire to the
centre of its sinks. The SRAMs lead the mean arrival of their domain's
registers by 1.0 ns at the slow corner, which leaves about 0.35 ns at the
fast corner, where an SRAM input needs 0.31 to 0.42 ns of hold. The paths
into the SRAMs give up that time from their setup slack, and the read paths
out of them gain it. Because most delay buffers in front of an SRAM also
lie in front of registers, the lead is not made by taking buffers out. Each
SRAM's leaf buffer takes its clock from the net up its own branch whose
arrival gives the lead, through a tap buffer (``sg13g2_buf_8``) next to
that net's driver, and a clock net keeps no more than eight loads. The
SRAMs behind the level-1 gate, whose registers have no delay buffers, are
tapped at the gate's output and lead by about 0.8 ns. The SRAM clock pins of a
channel are driven from buffers at the channel's mouth, since the builder
would otherwise cluster SRAMs that stand back to back but face different
channels. On global-route parasitics, where the wires to the SRAMs are
longer than the placement estimate, a tap that arrives late moves one net
up its branch. The insertion
delay at the slow corner is about 2.8 ns (run record Clock tree and repair).
