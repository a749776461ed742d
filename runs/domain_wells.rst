Wells of the two supplies
=========================

The rows of the switched region and the always-on rows meet on the same row
lines at the fence's west and east edges. Their NWells are different nets,
VDD_PYR inside the fence and VDD outside it. The kit's rules between them
are NW.b1 (1.8 um of p-well between NWells of different nets), NBL.c (3.2 um
between buried layers of different nets) and NBL.d (2.2 um from a buried
layer to an NWell of another net). The kit deck derives a buried layer under
every NWell wider than 2.99 um, 1.0 um inside its edge, which is where two
rows share a VDD rail.

Cause
-----

Up to ``fbea249`` the floorplan ended the rows 1.44 um apart at both fence
edges. The kit's cells draw NWell 0.24 to 0.30 um past their outline, so the
two supplies' NWells came within 0.84 to 0.96 um of each other on every row
line that crosses a fence edge. Record run V17 (``041970f``) had this
floorplan, and its sign-off passed ``drc``.

The kit deck's ``nwell`` and ``nbulay`` tables on the whole placed layout of
that floorplan (run DW0, deep mode) found no marker. The deck's connectivity
runs through each transistor's active area from source to drain, so on the
whole die the wells of both supplies join one net through the devices and
VSS, and its rules between wells of different nets have nothing to compare.
On 60 um windows cut from the same layout the same deck joins less. In
three of the eight windows on the fence's edges it flagged NW.b1, NBL.c and
NBL.d on every row pair away from the cut lines::

    FAIL west_south: window (952.56, 108.92) to (1012.56, 168.92), 38 tables with the extra rules:
      NBL.c 6 first (981.840, 158.760) NBL.d 6 first (981.840, 158.760) NW.b1 6 first (981.840, 158.760)
    FAIL east_south: window (2306.16, 108.92) to (2366.16, 168.92), 38 tables with the extra rules:
      NBL.c 6 first (2336.880, 158.760) NBL.d 6 first (2336.880, 158.760) NW.b1 6 first (2336.880, 158.760)
    FAIL east_third: window (2306.16, 443.53) to (2366.16, 503.53), 38 tables with the extra rules:
      NBL.c 6 first (2336.880, 491.400) NBL.d 6 first (2336.880, 491.400) NW.b1 6 first (2336.880, 483.840)

The other five found none away from the cut lines, so the deck on a window
shows these rules only where the cut leaves the two supplies' nets apart.

Fix
---

From ``32173a9`` the always-on rows end 2.40 um short of the fence
(``FENCE_ROW_GAP``), which is 1.8 um plus twice the 0.30 um overhang, five
sites. The region's rows still reach its edges, so the fence loses no site.
At the fence's south edge the two domains' rows share a VSS rail and their
NWells lie at least 3.19 um apart, and the level-2 memories keep the rows
below them 2.5 um off (``MACRO_HALO_BELOW``), as before.

Checks
------

The floorplan check has an item, ``domain row gap``: every row outside the
fence keeps 2.40 um from any row inside it on the same row line. The fault
``tests/faults/row_at_fence.py`` adds a row that ends 1.44 um short of the
fence's west edge, and the check fails on it::

    fault row_at_fence: FAIL domain row gap: 487 rows in the fence, 1 other rows within 2.40 um of one on the same line ROW_FAULT_FENCE 1.44 um from ROW_53_1

``make domain-drc`` (``scripts/domain_drc.py``) runs on the final GDS and
DEF. It first splits the die's merged NWell by supply, inside the fence or
clear of it, and measures NW.b1, NBL.c and NBL.d between the two sets with
the deck's derivation of the buried layer. A well that crosses a fence edge
fails. It then runs the kit's main and extra rules (``run_drc.py`` without
``--disable_extra_rules``, density left to ``make fill-density``) on 15
windows of 60 um where the supplies meet: each fence edge at its south end,
a third and two thirds of its height and its north end, the corners of the
two level-2 memories on the fence's south edge, and that edge between and
beside them. Markers within 5 um of a window's cut lines, and markers inside
a cell that the cut has clipped, are listed and not counted. ``make
domain-drc-fault`` puts a fill cell at an always-on row's end 1.44 um short
of the fence's west edge, and must fail NW.b1.

Runs DW0 and DW1 ran the script on the placed layout of each floorplan, with
every empty site filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` and the
GDS streamed by ``flow/stream.py``. The wells come from the cells alone, so
routing does not change them.

.. list-table::
   :header-rows: 1

   * - Item
     - DW0, rows 1.44 um apart (``fbea249``'s floorplan)
     - DW1, rows 2.40 um apart (``32173a9``)
   * - NW.b1 between the supplies' wells, whole die
     - 290
     - 0
   * - NBL.c, whole die
     - 288
     - 0
   * - NBL.d, whole die
     - 576
     - 0
   * - kit deck on the 15 windows, counted markers
     - 54: NW.b1, NBL.c and NBL.d 6 each in ``west_south``, ``east_south``
       and ``east_third``
     - 0 (5,630 at the cut lines)
   * - the script's fault on the layout
     - n/a
     - fails: NW.b1 1, NBL.d 1 between the supplies' wells; the kit deck
       found no marker in the fault's window

Record run V18
--------------

V18 ran ``make -j2 signoff THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
in a fresh clone at ``32173a9``, with a checkout path of 11 characters and
``build`` linked to a folder whose path has 36, from an empty build folder.
Global routing took 1,348 s and detailed routing 1,241 s. The repair stage's
first round took 3,399 s and its second found nothing to repair::

    input: setup 0.325 ns, hold -0.086 ns, 21 slew, 31 capacitance, 16 antenna, 0 open
    repaired: setup 0.368 ns, hold 0.050 ns, 0 slew, 0 capacitance, 0 antenna, 0 open

The clock sink stage buffered one pin, the clock of a spare flip-flop on a
level-6 net of the switched tree::

    clock sinks: 6138 register clock pins, worst 151.8 ps, limit 135.0 ps
    clock sinks: u_pyramid/clock_sink5439 (sg13g2_buf_4) drives u_pyramid/spare_50_dff1/CLK, 151.8 ps on net clknet_6_30_0_pyramid_clk_regs
    clock sinks: 6138 register clock pins, worst 96.4 ps, limit 135.0 ps

The repair round after it found nothing to repair. Sign-off gave::

    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``drc`` in 1,835 s. ``runs/signoff.csv`` is its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - V17 (``041970f``, rows 1.44 um off the fence)
     - V18 (``32173a9``, rows 2.40 um off the fence)
   * - setup slack, all modes and corners
     - +0.388 ns
     - +0.370 ns
   * - hold slack, all modes and corners
     - +0.039 ns
     - +0.053 ns
   * - placed cells without fill and decap
     - 36,880
     - 37,001
   * - cell area
     - 717,557 um2
     - 717,116 um2
   * - power at the workload
     - 74.89 mW
     - 74.65 mW
   * - worst static drop at the workload
     - 0.89%
     - 0.93%
   * - clock slew at typical, skew
     - 125.1 ps, 0.804 ns
     - 96.4 ps, 0.631 ns
   * - wire, vias
     - 2,498,358 um, 268,226
     - 2,508,640 um, 268,279
   * - scan chains
     - 863, 863, 863, 863, 864, 835, 835, 148
     - 861, 862, 861, 862, 862, 834, 834, 148
   * - NW.b1, NBL.c, NBL.d between the supplies' wells
     - not measured on V17's GDS (its build is gone); 290, 288 and 576 on
       the placed layout of the same floorplan (DW0)
     - 0, 0 and 0

The own scripts of ``make -j2 signoff`` at ``32173a9``: every one passed in the same pass, and make ended with status 0: the view
checks, ``make views-as-release`` and its fault, the scan shift (chains of
861, 862, 861, 862, 862, 834, 834 and 148 flip-flops) and the four-state
runs with their faults, the floorplan check, the clock report, the
register-hold check, ``make ir`` (at 1.25 times the workload, 92.77 mW:
VDD 0.65%, VDD_PYR 0.59%, VSS 1.16%) and its faults, ``make antenna-strict``
(0 markers) and ``make spare-report`` with its 4 faults.
``make domain-drc`` is not among them at that commit. The script of
``a164073`` was run by hand on V18's final GDS and DEF with four jobs, and
passed::

    pass wells by supply: 1351 VDD_PYR and 1971 VDD wells, NW.b1 1.8, NBL.c 3.2 and NBL.d 2.2 um kept
    domain drc: wells by supply and 15 windows, 0 markers in the windows, 8895 at the cut, 0 failed

Its fault on the same GDS failed as it must (NW.b1 1 and NBL.d 1 between the
supplies' wells; the kit deck found no marker in the fault's window).

Not checked
-----------

The kit deck runs only on the 15 windows, so elsewhere along the fence edges
the rules between the supplies rest on the script's own measure. The
markers at the cut lines (Act.a, Gat.a, M1.a, NW.e and others, from shapes
that the cut splits) are not judged.
