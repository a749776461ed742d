Release 2.0 runs
================

Release 2.0 is built from ``rtl/`` on release 1.2's floorplan, with spare
clusters in both domains, decap cells in the rows and each cell input's own
Metal1 in every antenna decision. Trial T1 tried the decap and antenna
stages on release 1.1's RTL, record run V11 built the whole release, and
trial T2 took run V11's routed database through the repair stage that its
failure asked for. Record runs V12 and V13 and trials T3 to T5 found and
fixed three more faults of the repair stage, and record run V14 passed
sign-off with every own script. Trial T6 took V14's database through the
final stage that names the fence's cells, and release run V15 built
release 2.0 at ``16f9823`` and passed sign-off, its own scripts and
``signoff run --release``.

Trial T1: decap and antennas
----------------------------

T1 ran ``make final THREADS=6`` in a clone of ``a7dc2c3`` with run V10's
stage folders copied in. The floorplan with the fixed die and core gave
run V10's floorplan database byte for byte, and so did the power grid and
global placement stages. The route stage first stopped::

    [ERROR DPL-0002] Could not fill gap of 1249 sites (599.52x3.78 um) at (608.64, 11.34) um between ? and clkbuf_0_pclk

``filler_placement`` must close every gap, and the widths of
``sg13g2_decap_8`` and ``sg13g2_decap_4`` alone cannot. It now gets the
plain fill cells too, which are taken out again before detailed routing
and placed after it (``c1cf86e``). Routing then took 1,186 s with 0
violations (run V10: about the same iterations, 5,448 and 5,521 violations
after the first pass). The first repair round stopped in its antenna pass::

    [ERROR DRT-0297] inst DECAP_26_2026 not found in db

The pass had taken every decap cell out to make room for its diodes and
placed them again, but the detailed router keeps the cells of its first
run in the session. The diodes now go into the gaps that the decap cells
leave (``95d4c50``), and the round passed: setup +0.382 ns and hold +0.051
ns, with one diode in the antenna pass. ``make antenna-strict`` on T1's GDS
found 0 markers, and the UPF check passed on its database and failed on
the copy with one decap cell of the fence moved to VDD
(``tests/faults/decap_supply.tcl``).

Record run V11
--------------

V11 ran ``make signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in
a fresh clone at ``95d4c50`` with an empty build folder. A first start at
``2c001bf`` was stopped in global placement once T1 showed the DRT-0297
stop. The flow took about 1 h 45 min, of which the repair stage took 55
min in two rounds, and sign-off 27 min more for ``drc``::

    SIGNOFF FAIL demosaic (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

``electrical`` failed at the slow corner in all three modes on 19 pins of
one net of the scan enable tree::

    fanout3457/A        1.000    1.241   -0.241 (VIOLATED)
    antenna_groute_54/A 1.000    1.241   -0.241 (VIOLATED)
    fanout3609/X        1.000    1.201   -0.201 (VIOLATED)

The driver, ``fanout3609`` (``sg13g2_buf_2`` at x = 978 um, y = 1,058
um), fed eight buffers and four diodes up to 1,470 um away, as far as the
spare flip-flops in the south corridor. The repair stage saw the 19 misses
but ``repair_design`` found 2 of them on its own wire estimate and left
them, in both rounds. The stage now sizes up each buffer whose extracted
net misses the slew limit, through ``ECO_BUFFER_SIZES`` (``f624f0c``).

Every other check passed: ``structure``, ``equiv``, ``rtl``, ``gatesim``
and ``crossings`` with the spares in (rows S1 and P1 of the review table),
``routing``, ``antenna``, ``drc`` (0 markers) and ``lvs`` with the decap
cells before routing (row S3), ``slack``, ``clocks``, ``ir``, ``power``,
``coverage`` and ``mutants``. The record file that the run wrote was not
committed, since the run failed.

The own scripts of V11 were not completed. While the sign-off command ran,
a ``make spare-report`` from another checkout was given V11's build folder.
Its newer flow files rewrote the stage stamps there, and V11's own ``make
views`` then began to rebuild the flow from global placement. Both were
stopped. The final database, GDS and views of V11 had not been rewritten,
and the own scripts ran on trial T2 instead.

Trial T2: the slew repair
-------------------------

T2 ran ``make final THREADS=6`` at ``f624f0c`` with V11's stage folders
copied in. The first repair round sized up two buffers and left no slew,
capacitance or antenna miss; the second found nothing to repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - V11, first repair round
     - T2, first repair round
   * - setup, hold
     - +0.430 ns, +0.052 ns
     - +0.433 ns, +0.052 ns
   * - slew, capacitance, antenna misses after it
     - 19, 0, 0
     - 0, 0, 0
   * - second round
     - repaired 21 nets, no gain
     - nothing to repair

On T2's final database the own scripts of ``make signoff`` passed, run one
by one with the routed stages held (``make -o``): ``make views`` with every
read-back check, ``make views-as-release`` (85 PIN sections and the pin
order equal to release 1.2's), the scan shift on all eight chains with its
four faults detected, the four-state ``reset``, ``offon`` and
``offon_settle`` runs (domain clock 8.013 us after each ``pwr_good``
rise), the floorplan check (outline equal to the fixed figures, chains
861, 862, 861, 862, 862, 830, 830 and 148), the clock report, the hold
report of the sequencer (0.230 ns at least), ``make ir``, ``make
spare-report`` and its faults, and ``make antenna-strict`` with 0 markers.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at the workload (74.0 mW)
     - Drop at 1.25 times it
   * - VDD
     - 0.52%
     - 0.65%
   * - VDD_PYR
     - 0.51%
     - 0.64%
   * - VSS
     - 0.89%
     - 1.12%

The spare report on T2's final database::

    spare farthest AON tie_302 141.6 um from cluster 40
    spare area AON 18771.8 um2, 9.40% of the logic's 199756 um2
    spare farthest PYR u_pyramid/wire4521 139.2 um from cluster 46
    spare area PYR 16667.1 um2, 3.50% of the logic's 476461 um2
    spare tie fanout max 8
    spare utilization 58.48% with spares, 57.23% without
    decap VDD sg13g2_decap_8 39089 sg13g2_decap_4 2707 area 516107.9 um2 leakage typ 31998.0 nW slow 7979.3 nW
    decap VDD_PYR sg13g2_decap_8 35964 sg13g2_decap_4 6558 area 504366.9 um2 leakage typ 31048.9 nW slow 7742.6 nW

The spares take 5.2% of the logic's area. The decap cells cover 1,020,475
um2 and add 63.0 uW of leakage at the typical corner and 15.7 uW at the
slow one, whose Liberty gives the decap cells a quarter of the typical
leakage. Repair sized 12 of the 228 spare flip-flops up to
``sg13g2_sdfrbp_2``.

Record run V12
--------------

V12 ran ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``
in a fresh clone at ``d86e2f4``, with the slew step and the spares leading
each chain. Its first repair round stopped::

    Error: eco.tcl, 422 eco: pin u_pyramid/u_store_l1.level1_address[0][11]$_DFF_P_/Q of the slew report not found

The slew report prints bus brackets without the escapes that the database
keeps in its instance names, so the lookup failed, the round failed and
the stage kept the unrepaired routed database (hold -0.035 ns). The run was
stopped in its views. The step now looks the name up with the escapes too,
and names a pin that it still cannot find instead of stopping the round
(``4bf0b2a``). Trial T2 had no such pin among its violators.

Trial T3 took V12's routed database through the changed stage
(``make final THREADS=8`` at ``4bf0b2a`` with V12's stages 1 to 7 copied
in). Its first round sized up two buffers and ran 42 min::

    input: setup 0.389 ns, hold -0.035 ns, 35 slew, 32 capacitance, 21 antenna
    repaired: setup 0.548 ns, hold 0.047 ns, 3 slew, 0 capacitance, 0 antenna

Three slew misses were left, read on the round's own extraction::

    u_pyramid/wire1232/A   1.000   1.036   -0.036 (VIOLATED)
    fanout2737/A           1.000   1.023   -0.023 (VIOLATED)
    fanout2736/A           1.000   1.012   -0.012 (VIOLATED)

The second round repaired again and left one slew miss::

    repaired: setup 0.547 ns, hold 0.050 ns, 1 slew, 0 capacitance, 0 antenna

A third round had not finished when T3 was stopped, so T3 reached no
final database and no sign-off. The step sized up only buffers, through
``ECO_BUFFER_SIZES``, and left a miss whose driver is a flip-flop or a gate
to ``repair_design``, which judges routed nets on its own estimate. The pin
left after the second round is the input of a repair buffer,
``u_pyramid/wire1232`` (``sg13g2_buf_8``), whose net is driven by the scan
flip-flop ``u_pyramid/u_store_l1.level1_address[0][11]`` (``sg13g2_sdfrbpq_2``)
through about 300 fF of wire, read on the second round's extraction with
``report_check_types -max_slew``: 1.04 ns against 1.0 ns at the slow
corner. A driver that cannot be sized up now gets a buffer of
``ECO_SLEW_SPLIT_BUFFER`` (``sg13g2_buf_8``) at its output pin, which then
drives the whole net, named in the switched instance when the driver is
(``7916c3d``).

Trial T4 ran one repair round of ``7916c3d`` (``flow/eco.tcl`` with the
Makefile's settings, 4 threads) on T3's second-round database::

    eco: u_pyramid/slew_split5372 (sg13g2_buf_8) splits net u_pyramid/u_store_l1.g_level1\[0\].u_line.addr\[3\] at driver u_pyramid/u_store_l1.level1_address\[0\]\[11\]$_DFF_P_
    eco: 5 nets routed again
    eco: 0 slew and 0 capacitance misses after the repair
    setup 0.547 ns, hold 0.050 ns, shift hold 0.050 ns, 0 antenna

T4 checks only the new step on one database; the whole flow at
``7916c3d`` is the next record run's.

Record run V13
--------------

V13 ran ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``
in a fresh clone at ``7916c3d`` with an empty build folder. The floorplan,
power grid, scan, placement and clock tree stages gave the same databases
as V12 byte for byte. The global route stage wrote the same log as
V12's, but the detailed router read 332,167 route guides from it against
V12's 332,175, so the routed designs differ. The flow took about 1 h 25
min and sign-off 25 min more; the repair
stage took 57 min in three rounds::

    eco round 1: input: setup 0.437 ns, hold -0.033 ns, 31 slew, 35 capacitance, 16 antenna
                 repaired: setup 0.531 ns, hold 0.051 ns, 11 slew, 0 capacitance, 0 antenna
    eco round 2: repaired: setup 0.541 ns, hold 0.049 ns, 0 slew, 0 capacitance, 0 antenna
    eco round 3: nothing to repair

The first round split one driver, ``u_pyramid/_31992_``, four times over:
OpenSTA keeps a split driver's old wires on its pin until the next
extraction, so each pass of the step saw the same miss again and put
another ``sg13g2_buf_8`` in series, and the buffers that ``insert_buffer``
already named in the switched instance got the prefix twice
(``u_pyramid/u_pyramid/slew_split5203``). The step now takes each driver
once a call and keeps a name that has the prefix (``8c94b54``); on V13's
routed database it then split six drivers once each, with single
prefixes. The 11 misses after round 1 lay on two ``sg13g2_buf_2`` drivers
that the round's own routes had lengthened, and round 2 sized them up.

Sign-off gave ``SIGNOFF FAIL demosaic (not signed off): 27 passed; failed:
parasitics, electrical``. ``electrical`` failed only on the pending row
``demosaic:electrical``, under which nothing failed, and the row is gone
(``57e7123``). ``parasitics`` failed at all three corners on one net::

    fail slow_1p08V_125C: 1 of 35814 loaded nets have no or partial parasitics (unrouted or open?): spare_aon_2_lo1_net

The net is the tie-low net of always-on spare cluster 2. Its routed wires
join all nine pins, and ``lvs`` passed, but the extraction leaves the
Metal2 jog between two Via1 cuts 0.48 um apart at the mux's ``A1`` pin
unjoined to the rest of the net's resistor network, in sign-off's SPEF and
in the repair stage's own extraction of the route stage's database alike.
The repair stage now finds such nets in its extraction
(``flow/spef_opens.py``), removes their wires and routes them again, and
counts them among the misses of a round (``57e7123``). Trial T5 ran one
round of ``57e7123`` (``flow/eco.tcl``, 4 threads) on V13's repaired
database: the net was routed again with five others, and the round left
0 nets with open parasitics, 0 slew, capacitance and antenna misses,
setup +0.540 ns and hold +0.052 ns.

Every other check passed, ``drc`` with 0 markers and ``lvs``; the main
figures were setup +0.541 ns, hold +0.049 ns, 36,759 placed cells, 714,781
um2 of cells, 74.52 mW with 0.0749 mW of leakage, worst static drop 0.89%,
2,490,856 um of wire and 267,283 vias. Every own script of ``make -j2
signoff`` passed on V13's build, among them ``make views-as-release`` (85
PIN sections and the pin order equal to release 1.2's), the scan shift
(chains of 861, 862, 861, 862, 862, 830, 830 and 148 flip-flops), the
four-state runs, ``make spare-report`` with its four faults caught, and
``make antenna-strict`` with 0 markers. The record file that V13 wrote was
not committed, since the sign-off failed.

Record run V14
--------------

V14 ran ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``
in a fresh clone at ``57e7123`` with an empty build folder, in 2 h 11 min
in all. Its routed database read the same guides and gave the
same repair input as V13's. The repair stage took 51 min in three rounds::

    eco round 1: input: setup 0.437 ns, hold -0.033 ns, 31 slew, 35 capacitance, 16 antenna, 1 open
                 repaired: setup 0.531 ns, hold 0.050 ns, 11 slew, 0 capacitance, 0 antenna, 0 open
    eco round 2: repaired: setup 0.541 ns, hold 0.049 ns, 0 slew, 0 capacitance, 0 antenna, 0 open
    eco round 3: nothing to repair

Round 1 split two drivers once each, sized up two buffers and routed the
spare tie net with open parasitics again, among 586 nets. Round 2 sized up
the two buffers whose nets round 1's routes had lengthened. Sign-off::

    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``structure``, ``equiv``, ``rtl``, ``gatesim`` and ``crossings`` passed
with the spares in, ``parasitics`` and ``electrical`` at every corner,
``drc`` with 0 markers and ``lvs``. Its figures: setup +0.541 ns, hold
+0.049 ns, 36,756 placed cells, 714,710 um2 of cells, 74.51 mW with 0.0749
mW of leakage, worst static drop 0.89%, clock slew 109.3 ps, 2,490,878 um
of wire and 267,297 vias. ``runs/signoff.csv`` holds its record
(``8ab3783``).

Every own script of ``make -j2 signoff`` passed on V14's build (the status
file lists each with exit 0): ``make views`` with every read-back check,
``make views-as-release`` (85 PIN sections and the pin order equal to
release 1.2's) and its fault, the scan shift on all eight chains with its
faults detected, the four-state ``reset``, ``offon`` and ``offon_settle``
runs on the netlist view, the floorplan check (outline equal to the fixed
figures; chains of 861, 862, 861, 862, 862, 830, 830 and 148), the clock
report, ``make register-hold`` (0.226 ns at ``count[0]`` to 0.354 ns at
``state[2]``), ``make ir`` and its faults, ``make antenna-strict`` with 0
markers, and ``make spare-report`` with its four faults caught.
``make ir`` gave::

    VDD         1.00x      74.08    30.30     7.69    0.64     1.60  met
    VDD_PYR     1.00x      74.08    43.70     5.88    0.49     1.60  met
    VSS         1.00x      74.08    74.00    10.60    0.89     1.60  met
    VDD         1.25x      92.60    37.88     9.62    0.80     2.00  met
    VDD_PYR     1.25x      92.60    54.62     7.35    0.61     2.00  met
    VSS         1.25x      92.60    92.50    13.30    1.11     2.00  met

The spare report on V14's final database::

    spare clusters AON 58
    spare farthest AON tie_302 141.6 um from cluster 40
    spare area AON 18808.1 um2, 9.40% of the logic's 200141 um2
    spare clusters PYR 56
    spare farthest PYR wire4835 138.7 um from cluster 46
    spare area PYR 16670.7 um2, 3.49% of the logic's 477213 um2
    spare tie fanout max 8
    spare utilization 58.53% with spares, 57.29% without
    decap VDD sg13g2_decap_8 39032 sg13g2_decap_4 2709 area 515398.5 um2 leakage typ 31953.7 nW slow 7968.3 nW
    decap VDD_PYR sg13g2_decap_8 35892 sg13g2_decap_4 6592 area 503699.2 um2 leakage typ 31005.4 nW slow 7731.8 nW

The spares take 35,478.8 um2, 5.2% of the logic's 677,354 um2, in 1,998
cells and ties. The decap cells cover 1,019,098 um2 and add 63.0 uW of
leakage at the typical corner and 15.7 uW at the slow one.

Trial T6: fence names
---------------------

A query of V14's final database found 3,436 cells of the fence group under
flat names: buffers, inverters, ties, delay cells and antenna diodes that
the repair, tree and antenna steps had added on switched nets. They run on
VDD_PYR, and the UPF check accepted them by cell kind, but the UPF's
``PD_PYR`` names ``u_pyramid`` alone, so a tool that assigns domains by
name would put them in ``PD_AON``. The final stage now names every cell of
the fence under ``u_pyramid`` (``9348f3c``).

T6 ran ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7 -o
build/demosaic/8_eco/demosaic.odb`` at ``9348f3c`` in a fresh clone with
V14's stages 1 to 8 copied in, so only the final stage, the views and the
checks ran again::

    final: 3436 cells of the fence named in u_pyramid
    upf check: 91765 cells of PD_PYR (u_pyramid), 0 flow buffers and ties in its fence, 63444 cells of PD_AON, decap and fill among them 118439
    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` held T6 to V14's figures (17 of 17 items). Every own script of
``make -j2 signoff`` passed on T6's build, ``make spare-report`` with its
faults and ``make antenna-strict`` with 0 markers among them. T6 is a
trial on V14's database, not a release run.

Release run V15
---------------

V15 ran ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` without
``--record`` in a fresh clone at ``16f9823`` (a path of the same length as
V14's) with the locked limits copied in and an empty build folder, in 2 h
44 min in all (the layout picture and ``scripts/fill_density.sh`` ran
beside its last 40 min). Stages 1 to 6 gave V14's databases byte for byte,
and the global route stage the same report, but 332,173 route guides
against V14's 332,167, so its routed design differs from V14's (README,
Repeatability). The repair stage took three rounds::

    eco round 1: input: setup 0.395 ns, hold -0.035 ns, 35 slew, 32 capacitance, 21 antenna, 1 open
                 repaired: setup 0.512 ns, hold 0.049 ns, 1 slew, 0 capacitance, 0 antenna, 0 open
    eco round 2: repaired: setup 0.519 ns, hold 0.050 ns, 0 slew, 0 capacitance, 0 antenna, 0 open
    eco round 3: nothing to repair

Round 1 put 63 buffers on SRAM outputs, sized up or split 5 drivers for
the slew on the extracted wires, added 182 diodes and 18 more in its
antenna pass, and routed 584 nets again, among them the spare tie net
``spare_aon_2_lo1_net`` with open parasitics (as in V13 and V14). Round 2
added 2 SRAM output buffers, sized up 1 driver and 14 diodes, and routed 41
nets again. The final stage named 3,449 cells of the fence under
``u_pyramid``, and the UPF check of ``make views`` found::

    upf check: 91782 cells of PD_PYR (u_pyramid), 0 flow buffers and ties in its fence, 63450 cells of PD_AON, decap and fill among them 118425

Sign-off::

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` held V15 to V14's figures (17 of 17 items). Its figures: setup
+0.519 ns (``u_config_sync.settings[3]`` to ``u_line_store_l0.left[0][14]``,
as in V14), hold +0.050 ns, 36,793 placed cells, 714,937 um2 of cells,
58.08% utilization over the whole core, 74.51 mW with 0.0749 mW of leakage,
worst static drop 0.89%, clock slew 108.9 ps, clock skew 0.783 ns, 2,490,840
um of wire and 267,337 vias; equivalence left 1 of 20,605 compare points
to 20,000 random cycles.

Every own script of ``make -j2 signoff`` passed on V15's build (its status
file lists each with exit 0): ``make views`` with every read-back check,
``make views-as-release`` (85 PIN sections and the pin order equal to
release 1.2's) and its fault, the scan shift on all eight chains with its
faults detected, the four-state ``reset``, ``offon`` and ``offon_settle``
runs on the netlist view (domain clock 8.013 us and domain reset 8.130 us
after each ``pwr_good`` rise), the floorplan check (outline equal to the
fixed figures; chains of 861, 862, 861, 862, 862, 830, 830 and 148), the
clock report, ``make register-hold`` (0.226 ns at ``count[0]`` to 0.354 ns
at ``state[2]``), ``make ir`` and its faults, ``make antenna-strict`` with
0 markers, and ``make spare-report`` with its four faults caught. ``make
ir`` gave::

    VDD         1.00x      74.08    30.30     7.69    0.64     1.60  met
    VDD_PYR     1.00x      74.08    43.70     5.88    0.49     1.60  met
    VSS         1.00x      74.08    74.00    10.70    0.89     1.60  met
    VDD         1.25x      92.59    37.88     9.61    0.80     2.00  met
    VDD_PYR     1.25x      92.59    54.62     7.35    0.61     2.00  met
    VSS         1.25x      92.59    92.50    13.30    1.11     2.00  met

The spare report on V15's final database::

    spare clusters AON 58
    spare farthest AON tie_302 141.6 um from cluster 40
    spare area AON 18808.1 um2, 9.40% of the logic's 200175 um2
    spare clusters PYR 56
    spare farthest PYR u_pyramid/wire4835 138.7 um from cluster 46
    spare area PYR 16670.7 um2, 3.49% of the logic's 477209 um2
    spare tie fanout max 8
    spare utilization 58.54% with spares, 57.29% without
    decap VDD sg13g2_decap_8 39024 sg13g2_decap_4 2703 area 515253.3 um2 leakage typ 31945.0 nW slow 7966.1 nW
    decap VDD_PYR sg13g2_decap_8 35882 sg13g2_decap_4 6595 area 503594.0 um2 leakage typ 30998.7 nW slow 7730.1 nW

The spares take 35,478.8 um2, 5.2% of the logic's 677,384 um2, in 1,998
cells and ties. The decap cells (84,204) cover 1,018,847 um2 and add 62.9
uW of leakage at the typical corner and 15.7 uW at the slow one.

Release check
~~~~~~~~~~~~~

``signoff run signoff/demosaic.toml -D build=build/demosaic --release -j
7`` on V15's build, after the run::

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` held it to V14's figures (17 of 17 items). ``drc`` notes that
the kit's extra rules were not run, as for a release of over 10,000 cells.

Trial GR: why V15's routing differs from V14's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

GR cloned ``16f9823`` into a third checkout whose path has V15's length,
linked ``build`` to a folder whose path has V15's length, copied V15's
stages 1 to 6 in, and ran the global route stage alone, twice:

- ``make -j2 groute THREADS=7 SIGNOFF_JOBS=7``, as V15 was started: the
  global-route database equals V15's byte for byte
- ``make -j2 groute THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``, as
  V14 was started: the global-route database equals V14's byte for byte

Make passes its command line to OpenROAD in the environment, the stage
runs with address randomisation off, and the global router's result
follows the memory layout that the environment's size shifts. V15's
routed design is therefore not V14's although its inputs are, and a build
repeats V15's layout only from V15's command line in paths of V15's
lengths. The flow does not run its tools in a fixed environment; doing so
would change the routed design of the next build and was not made after
the release.

Spares, decap and density
-------------------------

The spare stage of V11 made 58 always-on and 56 switched clusters, with
18,731.9 um2 (12.68% of the always-on logic) and 16,663.4 um2 (4.06% of the
switched logic); its farthest cells lay at 134.6 and 135.0 um. The chains
are 861 or 862 flip-flops long on chains 0 to 4, 830 on chains 5 and 6 and
148 on chain 7.

``make fill-density`` with the metal fill at 0.6 um ran over a copy of
V11's GDS (script of ``c42e06a``), and ``scripts/fill_density.sh`` of
``57e7123`` over a copy of record run V14's GDS (4 threads, 33 min). The
decap cells bring Activ to 37.84% and Metal1 to 39.02% before any fill in
V14, where release 1.2 had 30.43% and 26.87%. After the kit's fill only
Metal2 (30.38%) and Metal3 (32.12%) stay below 35% in V14, and the deck
flags 2 local Metal2 windows (M2Fil.h) and the global rules M2.j and M3.j,
against 18, 15, 15 and 18 windows of Metal2 to Metal5 and the global rules
of Metal2 to TopMetal2 before fill; V11 gave the same windows.
``scripts/fill_density.sh`` of ``16f9823`` over a copy of release run V15's
GDS (4 threads, run FD15) gave the same windows and rules, with Metal2 at
30.40% and Metal3 at 32.07% after fill.

.. list-table::
   :header-rows: 1

   * - Layer
     - V10 alone
     - V10 after fill, 0.6 um (FD)
     - V11 alone
     - V11 after fill, 0.6 um
     - V14 alone
     - V14 after fill, 0.6 um
     - V15 alone
     - V15 after fill, 0.6 um (FD15)
     - Limits
   * - Activ
     - 30.43%
     - 31.42%
     - 37.83%
     - 38.82%
     - 37.84%
     - 38.83%
     - 37.84%
     - 38.83%
     - 35 to 55%
   * - GatPoly
     - 19.32%
     - 19.93%
     - 24.86%
     - 25.46%
     - 24.85%
     - 25.45%
     - 24.85%
     - 25.45%
     - at least 15%
   * - Metal1
     - 26.87%
     - 32.51%
     - 39.02%
     - 41.41%
     - 39.02%
     - 41.41%
     - 39.02%
     - 41.41%
     - 35 to 60%
   * - Metal2
     - 16.50%
     - 31.02%
     - 16.61%
     - 30.38%
     - 16.61%
     - 30.38%
     - 16.62%
     - 30.40%
     - 35 to 60%
   * - Metal3
     - 20.72%
     - 32.93%
     - 21.06%
     - 32.18%
     - 21.11%
     - 32.12%
     - 21.08%
     - 32.07%
     - 35 to 60%
   * - Metal4
     - 18.80%
     - 44.04%
     - 18.96%
     - 43.44%
     - 18.97%
     - 43.34%
     - 18.96%
     - 43.34%
     - 35 to 60%
   * - Metal5
     - 9.02%
     - 50.63%
     - 9.22%
     - 50.09%
     - 9.29%
     - 49.83%
     - 9.31%
     - 49.83%
     - 35 to 60%
   * - TopMetal1
     - 17.30%
     - 33.22%
     - 17.30%
     - 33.22%
     - 17.30%
     - 33.22%
     - 17.30%
     - 33.22%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 47.02%
     - 0.00%
     - 47.02%
     - 0.00%
     - 47.02%
     - 0.00%
     - 47.02%
     - 25 to 70%

Against release 1.2
-------------------

Release 1.2's figures are run V10's sign-off of the ECO'd design and its
own scripts (``runs/eco.rst``). Release 2.0's come from its release run
V15 at ``16f9823``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (V10)
     - Release 2.0 (release run V15)
   * - setup, hold (all modes and corners)
     - +0.293 ns, +0.052 ns
     - +0.519 ns, +0.050 ns
   * - logic cells at synthesis
     - 26,494
     - 26,493
   * - placed cells without fill and decap
     - 34,333
     - 36,793, of them 1,998 spare cells and ties
   * - spare cells, area
     - none
     - 1,998 in 58 always-on and 56 switched clusters, 35,479 um2 (5.2% of
       the logic's area; 9.40% always-on, 3.49% switched)
   * - decap cells
     - none
     - 84,204 (74,906 ``decap_8``, 9,298 ``decap_4``), 1,018,847 um2
   * - cell area without fill and decap
     - 675,657 um2
     - 714,937 um2
   * - utilization, placed
     - 56.71% over the whole core (sign-off)
     - 58.08% over the whole core (sign-off); 58.54% with spares and
       57.29% without, over the core less the keep-out (spare report)
   * - power at the workload, leakage
     - 72.74 mW, 0.0115 mW
     - 74.51 mW, 0.0749 mW (the decap cells 0.063 mW at typical)
   * - static drop at 1x, worst rail (VDD, VDD_PYR, VSS)
     - 0.54%, 0.52%, 1.14% at 72.3 mW
     - 0.64%, 0.49%, 0.89% at 74.1 mW
   * - static drop at 1.25x
     - 0.67%, 0.65%, 1.42%
     - 0.80%, 0.61%, 1.11%
   * - clock slew at typical, skew
     - 131.0 ps, 0.453 ns
     - 108.9 ps, 0.783 ns
   * - wire, vias
     - 2,357,330 um, 254,928
     - 2,490,840 um, 267,337
   * - chains 0 to 4, 5, 6, 7
     - 839, 839, 839, 839, 840, 769, 777, 146
     - 861, 862, 861, 862, 862, 830, 830, 148
   * - densities after the kit's fill below their minimum
     - Activ and Metal1 to Metal5 with the kit's distances (FK); Activ and
       Metal1 to Metal3 at 0.6 um (FD)
     - Metal2 (30.40%) and Metal3 (32.07%) at 0.6 um
   * - ``make antenna-strict``
     - 0 markers
     - 0 markers (and on V13, V14, T1 and T2)

Layout
------

``runs/layout_r20.png`` is release run V15's GDS, drawn by
``flow/layout_picture.py`` as ``make layout-picture`` draws it.
``runs/layout_r12.png`` is release 1.2's (run V10).
