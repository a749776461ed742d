RTL mends after release 2.0
===========================

Release 2.0's RTL had three faults on input that the interface allows. Each
was mended at its cause in ``rtl/``, and each got a check that fails on
release 2.0's RTL and passes on the mended one. Record run V16 built the
mended design from the RTL at ``61089c3``; its own view check found kit
Metal1 inside the keep-out, so it was not signed off. Record run V17 built
it again with rows kept off the keep-out's edges (``e6b4529``) and a clock
sink stage added after its first sign-off (``041970f``), and passed
sign-off, but its layout broke the kit's rules between the two supplies'
wells at the fence's edges, which sign-off does not see. Record run V18 at
``32173a9``, with the always-on rows 2.40 um off the fence, is signed off
(``runs/domain_wells.rst``).

Raw_sof inside a line
---------------------

A ``raw_sof`` that arrived while a line with fewer than ``width`` pixels
still waited for its ``raw_eol`` set ``early_sof`` but not ``short_line``.
Both branches of ``raw_input`` that take a ``raw_sof`` (discarded as early,
or accepted as the next frame while the last line of the frame before is
still open) now raise ``short_line`` when the line state is ``LINE`` or
``GAPPED`` (``0a9d1eb``). A ``raw_sof`` in ``DROP``, the ignored tail of a
long line or a line dropped during a fill, raises no line flag.

The bench's ``framing`` run judged every flag except ``short_line`` for a
``raw_sof`` inside a line. It now judges all of them, and has two more
records: a ``raw_sof`` inside a gapped line, and a last line left open
whose ``short_line`` is raised by the next frame's accepted ``raw_sof`` and
read with that frame's flags. The bench built from release 2.0's RTL
(``8a52bff``) fails exactly there::

    ERROR cycle 32521: record 7: flags (bad_size..gap) 001000, expected 001010 under mask 111111
    ERROR cycle 53784: record 12: flags (bad_size..gap) 001001, expected 001011 under mask 111111
    ERROR cycle 61812: record 14: flags (bad_size..gap) 000000, expected 000010 under mask 111111

Zero lines after a width increase
---------------------------------

``line_scheduler`` started a timed line (the lines that an early
``raw_sof`` leaves missing, and the two vblank rows) once the line timer
reached the measured period and the current line had ended. The first line
of a frame is not measured, so after a width increase the period still held
the narrow frame's value, and each zero line started in the cycle after the
one before ended. A timed line now also waits for the timer to reach
``width`` + 31, a spacing of at least ``width`` + 32 cycles, with
``width`` + 31 held in the register ``least_period`` (``0a9d1eb``).

The new bench run ``zero_lines`` sends a 64 x 16 frame at 96 cycles a line,
then 304 x 16 frames at 344 cycles a line: one with an early ``raw_sof`` at
the slot of line 1, one with the ``raw_sof`` inside line 0 after 200
pixels, and an exact frame after them. The bench times every output row
from its internal line, with the missing lines on the line timer as the
interface gives it. On release 2.0's RTL, 2,121 errors, among them::

    ERROR cycle 3878: framing of frame 1 row 0 column 0: valid 1 sof 0 eol 0
    ERROR cycle 4181: framing of frame 1 row 0 column 303: valid 1 sof 0 eol 0
    ERROR cycle 16834: record 2: flags (bad_size..gap) 001000, expected 001010 under mask 111111

The last line is the first mend's, for the ``raw_sof`` inside line 0.

Configuration transfer cut by a ring reset
------------------------------------------

``register_ring`` clears ``request`` and ``ready`` together, and
``config_sync`` synchronizes them separately. With the fall of ``request``
seen one ``pclk`` edge before the fall of ``ready``, the completion was
accepted in that cycle, so the cut configuration became valid,
``status_clear`` fired and ``bad_size`` could be set. The completion is now
confirmed one cycle later, with ``ready`` still seen (register
``confirm``), and the pending configuration, ``status_clear`` and
``bad_size`` follow the confirmed acceptance (``61089c3``).

``tests/unit/run_ring_reset.sh`` (Icarus) wires ``register_ring`` and
``config_sync`` as the top level does, delays the ``ready`` path by 0, 0.5
or 2.0 ns, and sweeps the ring reset over one ``pclk`` period in 0.1 ns
steps while ``request`` is still high, for width 640 and 644, each with
``status_clear``. ``tests/faults/ring_reset_unconfirmed.patch`` restores
release 2.0's ``config_sync``:

.. list-table::
   :header-rows: 1

   * - Delay of ``ready``
     - Phases applied, release 2.0's ``config_sync``
     - Phases applied, mended
   * - 0 ns
     - 0 of 73
     - 0 of 73
   * - 0.5 ns
     - 5 of 73 (6.8 to 7.2 ns after ``ack``)
     - 0 of 73
   * - 2.0 ns
     - 20 of 73 (5.3 to 7.2 ns after ``ack``)
     - 0 of 73

``make ci-check`` runs it with the fault (about 6 s).

Function checks
---------------

At ``61089c3``, ``signoff run signoff/demosaic.toml --only
lock,design,bench,coverage,mutants`` passed: 16 of 16 bench items (twelve
runs), 98.6% of lines and 96.5% of branches, and 26 of 30 and 18 of 20
mutants (``--seed 2``: 26 of 30 and 17 of 20). The new survivor of the
default draw is explained in :doc:`mutants`. The model's tests, the
sequencer unit bench, the four-state runs and the standby bench passed on
the mended RTL, each with its faults.

Record run V16
--------------

V16 ran ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``
in a fresh clone at ``61089c3`` (a path of the same length as V15's) with
the locked limits copied in and an empty build folder, from 09:29 on.
The tree stage gave setup +0.017 ns and hold +0.016 ns at the slow corner
on its estimate, the global route stage setup +0.045 ns and hold -0.156 ns
at the fast corner after its repair, and detailed routing took 2,537 s
with 0 violations. The repair stage took three rounds::

    eco round 1: input: setup 0.396 ns, hold -0.040 ns, 26 slew, 21 capacitance, 11 antenna, 0 open
                 repaired: setup 0.435 ns, hold 0.045 ns, 0 slew, 0 capacitance, 1 antenna, 0 open
    eco round 2: repaired: setup 0.440 ns, hold 0.051 ns, 0 slew, 0 capacitance, 0 antenna, 0 open
    eco round 3: nothing to repair

Round 1 put 49 buffers on SRAM outputs, sized up or split 3 drivers, added
131 diodes and routed 587 nets again, and took 8,280 s, of which its three
antenna passes took about 25 min each. They left one pin over the ratio,
``fanout3437/A`` on the long fanout net ``net3650`` (Metal2 492 against
200), with three diodes within 20 um of it. Round 2 added 4 SRAM output
buffers and 5 diodes, routed 31 nets again, and its antenna passes cleared
that pin (4,278 s). The final stage named 3,469 cells of the fence under
``u_pyramid``.

Sign-off::

    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote V16's figures into ``runs/signoff.csv``. Its figures:
setup +0.440 ns, hold +0.051 ns, 36,954 placed cells, 716,802 um2 of cells,
74.70 mW with 0.0748 mW of leakage, worst static drop 0.88%, clock slew
123.6 ps, clock skew 0.769 ns, 2,503,421 um of wire and 268,551 vias. Some
of its lines::

    PASS  drc          3 of 3 items passed, 3293 s

    PASS  slack        57 of 57 items passed, 551 s
    PASS  electrical   28 of 28 items passed, 546 s
    PASS  lvs          11 of 11 items passed, 1542 s
    PASS  gatesim      24 of 24 items passed, 1574 s
    PASS  routing      6 of 6 items passed, 1984 s
    PASS  ir           3 of 3 items passed, 2105 s
    PASS  mutants      2 of 2 items passed, 2381 s

Own scripts
~~~~~~~~~~~

``make views`` failed in its check of the abstract against the layout::

    lef gds: 326 pin shapes of 85 pins found in the layout
    FAIL Metal1: 1 layout shapes outside the obstructions and pins, first at (733.92,608.36;733.925,608.8)
    lef gds: Metal1 holes 1, layout shapes in them 1

The one Metal1 hole of the abstract is the keep-out, whose west edge lies
at x = 733.92 um. The shape belongs to an ``sg13g2_nor3_2`` placed from
729.60 to 733.92 um against that edge. In the kit's layout of that cell the
lower Metal1 shape runs from x = 0 to 4.325 um, 5 nm past the 4.32 um
outline of its LEF, so the cell's Metal1 enters the keep-out although the
cell itself does not. Release run V15's GDS passed the same check. The
requirements allow nothing below Metal5 in the keep-out, so the check is
right, and a monitor placed in the keep-out by the chip could break the
Metal1 spacing rule to it. The fix belongs in placement (a blockage a site
wider than the keep-out), and needs a new run. ``make views`` stopped
there, so the view checks after it (the netlist, Liberty, off-state, UPF,
SPEF and SDC checks) did not run inside V16. ``make -k views`` in V16's
clone, run beside its sign-off, ran them on V16's views, and each passed:
the netlist check, the four timing model checks, both off-state checks
with the four-state run of the netlist view, the UPF check, both SPEF
checks and the SDC check of each mode. The UPF check found::

    upf check: 91965 cells of PD_PYR (u_pyramid), 0 flow buffers and ties in its fence, 63348 cells of PD_AON, decap and fill among them 118345

Of the other own scripts, ``make views-as-release`` (85 PIN sections and
the pin order equal to release 1.2's) and its fault, the scan shift on all
eight chains (862, 863, 863, 863, 863, 834, 834 and 148 flip-flops) with
its faults, the four-state runs on the netlist view, the floorplan check,
the clock report, the register-hold check, and ``make ir`` with its
faults had passed when this was written; ``make antenna-strict`` and
``make spare-report`` had not yet ended. ``make ir`` at the workload power
(74.26 mW) and at 1.25 times it (92.83 mW)::

    VDD         1.00x      74.26    30.40     8.57    0.71     1.60  met
    VDD_PYR     1.00x      74.26    43.80     6.17    0.51     1.60  met
    VSS         1.00x      74.26    74.20    10.50    0.88     1.60  met
    VDD         1.25x      92.83    38.00    10.70    0.89     2.00  met
    VDD_PYR     1.25x      92.83    54.75     7.71    0.64     2.00  met
    VSS         1.25x      92.83    92.75    13.20    1.10     2.00  met

Fill density on V16's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/fill_density.sh`` (3 threads, at low priority beside V16's
sign-off) gave Metal2 30.18% and Metal3 32.03% after the kit's fill,
below their 35% minimum as on V15's GDS (row ``own.density``). Its Activ
and GatPoly fill steps stopped at their 1,800 s time-out, so the script
failed and gives no figure for those layers (Activ 37.83% before fill).

Keep-out gap
------------

The floorplan drew its rows up to the keep-out's west and east edges, so a
cell could abut the keep-out, and a kit cell whose Metal1 runs past its
outline put that Metal1 inside it. Since ``e6b4529`` the rows stop
``KEEPOUT_CELL_GAP`` (0.48 um, one site) short of both edges. The rows that
the keep-out's south and north edges cross were already cut there, and the
rows below and above it lie 0.39 and 0.81 um from it. The floorplan check
(``scripts/check_floorplan.py``) has a new item, ``keepout gap``, for rows
closer than that to the west or east edge. On V16's final database it
fails::

    FAIL keepout gap: 82 rows within 0.48 um of the keep-out's west or east edge ROW_137_0 ROW_138_0 ROW_139_0

On the floorplan database of ``e6b4529`` it passes (0 rows), and the new
fault ``tests/faults/row_at_keepout.py`` (a row of ten sites ending on the
west edge, which ``scripts/run_faults.sh`` runs with the other floorplan
faults) fails it with 1 row.

Record run V17
--------------

V17 ran ``make -j2 signoff THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
in a fresh clone at ``e6b4529`` (a checkout path of 11 characters, with
``build`` linked to a folder whose path has 36, as V15 and V16) with the
locked limits copied in and an empty build folder, from 15:46 on. Twelve
threads instead of seven took detailed routing from 2,537 s (V16) to
2,064 s. The tree stage gave setup +0.038 ns and hold +0.014 ns on its
estimate, the global route stage setup -0.040 ns and hold -0.029 ns after
its repair, and detailed routing ended with 0 violations. The repair stage::

    round 1:
    input: setup 0.318 ns, hold -0.088 ns, 35 slew, 31 capacitance, 12 antenna, 0 open
    repaired: setup 0.382 ns, hold 0.039 ns, 0 slew, 0 capacitance, 0 antenna, 0 open
    round 2: nothing to repair

Round 1 put 55 buffers on SRAM outputs, sized up or split 5 drivers, added
146 diodes and routed 615 nets again (5,207 s); its antenna passes left no
pin over the ratio.

First sign-off
~~~~~~~~~~~~~~

The sign-off command on that build (drc 2,963 s) gave::

    SIGNOFF FAIL demosaic (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/typ_1p20V_25C: 168.3 ps (at most 150), u_pyramid/u_store_l1.level1_held[0][68]$_DFF_P_/CLK; 1 of 6134 pins over

(the same for ``pyroff`` and ``shift``). Every own script of ``make -j2
signoff`` passed on that build: ``make views`` with the abstract against
the layout (``Metal1 holes 1, layout shapes in them 0``: the keep-out is
clean), ``make views-as-release`` and its fault, the scan shift, the
four-state runs on the netlist view, the floorplan check (with ``keepout
gap``: 0 rows), the clock report, the register-hold check, ``make ir`` and
its faults, ``make antenna-strict`` (0 markers) and ``make spare-report``
with its faults.

The flip-flop hung on ``clknet_6_25_0_u_pyramid/clk_level1_regs``, a
level-6 net of the level-1 register tree whose driver (a ``sg13g2_buf_8`` at
(1,938.7, 880.7) um) also feeds two leaf buffers and one more flip-flop
south of a level-1 SRAM; the flip-flop stood at (1,918.1, 1,028.2) um, north
of it. The router took the net round the memory: 1,355 um of wire (Metal2
180, Metal3 492, Metal4 324, Metal5 359 um) reaching x = 2,318.9 um, for
pins that span 129 x 151 um. The next sink at the typical corner read
125.1 ps (a spare flip-flop). Its data input had 1.51 ns of hold slack and
its scan input 0.32 ns at the fast corner on V17's views, so a buffer ahead
of its clock pin costs no hold.

Clock sink stage
~~~~~~~~~~~~~~~~

The tree stage judges the tree on placement estimates, and the repair
stage leaves clock nets to the tree, so nothing in the flow judged sink
slew on the routed wires as sign-off does. ``flow/clock_sinks.tcl``
(``041970f``) runs after the repair stage on its database: it extracts the
routed design in a session of its own, reads the typical Liberty views, and
gives every standard-cell clock pin over ``CLOCK_SINK_SLEW`` (0.150 ns) less
``CLOCK_SINK_SLEW_MARGIN`` (10%) a ``sg13g2_buf_4`` beside it, named in the
switched instance with its sink and joined to the fence. The changed nets
lose their wires and are routed again, the stage judges the sink slews once
more and stops with an error if any is still over, and the repair rounds of
``flow/eco.tcl`` then judge timing, slew, antennas and opens on its result.
On V17's repaired database (trial CS1, 12 threads, outside make)::

    clock sinks: 6148 register clock pins, worst 168.3 ps, limit 135.0 ps
    clock sinks: u_pyramid/clock_sink5286 (sg13g2_buf_4) drives u_pyramid/u_store_l1.level1_held[0][68]$_DFF_P_/CLK, 168.3 ps on net clknet_6_25_0_u_pyramid\/clk_level1_regs
    clock sinks: 2 nets routed again: clknet_6_25_0_u_pyramid\/clk_level1_regs clock_sink_net5283
    clock sinks: 6148 register clock pins, worst 125.1 ps, limit 135.0 ps
    clock sinks: 1 sinks buffered, 0 over the limit after

A first try extracted in the stage's own session, and the detailed route
after it stopped on DRT-1010 (non-orthogonal wires), since the extraction
changes the session's wires; the stage now extracts its input in a session
of its own, as the repair stage does.

Fill density on V17's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~

FD17, ``scripts/fill_density.sh`` with 4 threads on the GDS of V17's first
pass (before the clock sink stage, which adds one buffer), beside V17's own
scripts, passed as a script::

    layer       before %   after %  min %  max %    fill um2  keep-out um2    SRAM um2  result
    Activ          37.83     38.84  35.00  55.00    29651.40       9895.36        0.00  within
    GatPoly        24.82     25.43  15.00           17955.00       5992.00        0.00  within
    Metal1         39.00     41.40  35.00  60.00    70499.12      14660.56     3349.84  within
    Metal2         16.67     30.11  35.00  60.00   395804.48      14689.69      642.22  below
    Metal3         21.15     31.99  35.00  60.00   319021.60      14728.10     4912.30  below
    Metal4         18.94     43.24  35.00  60.00   715631.48      14685.17    42232.50  within
    Metal5          9.27     49.98  35.00  60.00  1198869.88      11654.15   310392.81  within
    TopMetal1      17.30     33.22  25.00  70.00   468800.00       5670.00   167350.70  within
    TopMetal2       0.00     47.02  25.00  70.00  1384600.00      10617.64   452019.86  within

Metal2 and Metal3 stay below their 35% minimum after the kit's fill, as on
V15's and V16's GDS (row ``own.density``). Its Activ fill step took
1,761.6 s of its 1,800 s time-out beside the other runs.

Sign-off at 041970f
~~~~~~~~~~~~~~~~~~~

The same command in the same clone, pulled to ``041970f``, kept V17's
stages 1 to 8 by their content stamps and ran the clock sink stage, the
final stage and everything after them, from 19:52 on. The clock sink stage
gave the lines of trial CS1 above (1 sink buffered, worst sink slew 125.1
ps after), and the repair round after it found nothing to repair (186 s):
setup +0.388 ns and hold +0.097 ns at the slow corner, hold +0.039 ns at
the fast one. The sign-off command (drc 3,065 s) gave::

    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote these figures into ``runs/signoff.csv``: setup +0.388 ns,
hold +0.039 ns, 36,880 placed cells, 717,557 um2 of cells, 74.89 mW with
0.0748 mW of leakage, worst static drop 0.89%, clock slew 125.1 ps, clock
skew 0.804 ns, 2,498,358 um of wire and 268,226 vias. Some of its lines::

    PASS  clocks       24 of 24 items passed, 475 s
    PASS  bench        16 of 16 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 473 s
    PASS  lvs          11 of 11 items passed, 1262 s
    PASS  routing      6 of 6 items passed, 1642 s
    PASS  mutants      2 of 2 items passed, 1792 s
    PASS  drc          3 of 3 items passed, 3065 s

Own scripts at 041970f
~~~~~~~~~~~~~~~~~~~~~~

``make views`` failed in that pass, in its read-back of the ``func``
constraints::

    sdc check max: worst 0.3878 (source 0.3822), total 0.0000 (source 0.0000)
    FAIL max slack differs from the source constraints

The views folder held the first pass's views. ``make views`` rebuilt the
abstract, the netlist and the SPEF from the new final database, but not the
timing models, the SDC of each mode or the SPEF checks: the corner SPEFs
are written by the nominal SPEF's recipe and have no recipe of their own,
so make judged the files behind them by the corner SPEFs' old dates. The
``func`` SDC it checked was the first pass's, and its source slack
(0.3822) the first pass's. A later own script rebuilt that SDC with the
new dates. The views folder was then moved aside and ``make views`` run
again from an empty folder on the same build (``make views THREADS=4``),
and every view check passed: the abstract against the layout (``Metal1
holes 1, layout shapes in them 0``), the netlist check, the four timing
model checks, both off-state checks with the four-state run of the netlist
view, both SPEF checks, the SDC check of each mode (``func``: worst 0.3878
against a source of 0.3878) and the UPF check::

    upf check: 92087 cells of PD_PYR (u_pyramid), 0 flow buffers and ties in its fence, 63228 cells of PD_AON, decap and fill among them 118421

The own scripts that read the views (``make views-as-release``, the scan
shift, the four-state runs, the register-hold check, the clock report)
had read the new netlist, abstract, SPEF and ``func`` SDC in that pass,
whose files carry the new dates; the README lists the stale-views rebuild
as open.

In the same pass ``make views-as-release`` and its fault, the scan shift
on all eight chains (863, 863, 863, 863, 864, 835, 835 and 148
flip-flops) with its faults, the four-state runs on the netlist view
(domain clock 8.013 us after each ``pwr_good`` rise), the floorplan check
(``keepout gap``: 0 rows), the clock report, the register-hold check, and
``make ir`` with its faults passed. ``make ir`` at the workload power
(74.46 mW) and at 1.25 times it (93.07 mW)::

    VDD         1.00x      74.46    30.50     6.16    0.51     1.60  met
    VDD_PYR     1.00x      74.46    43.90     5.96    0.50     1.60  met
    VSS         1.00x      74.46    74.40    10.70    0.89     1.60  met
    VDD         1.25x      93.07    38.12     7.71    0.64     2.00  met
    VDD_PYR     1.25x      93.07    54.88     7.45    0.62     2.00  met
    VSS         1.25x      93.07    93.00    13.30    1.11     2.00  met

``scripts/spare_report.py`` and its faults, run by hand on the same final
database beside the pass (as ``make spare-report`` and ``make
spare-report-faults`` run them), passed: 58 always-on and 60 switched
clusters, farthest logic cells 141.6 and 138.0 um from their clusters,
spares 9.37% and 3.74% of each domain's logic, and 4 of 4 faults caught.
``scripts/antenna_strict.sh``, run by hand on the same final GDS as ``make
antenna-strict`` runs it, found 0 markers (about 18 minutes). The pass's
own ``make antenna-strict`` (0 markers), ``make spare-report`` and ``make
spare-report-faults`` (4 of 4 caught) then passed as well; the make command
ended with status 2, for ``make views`` in the pass.
