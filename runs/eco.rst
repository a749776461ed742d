Release 1.2 as an ECO
=====================

Release 1.2 adds the settle wait after ``pwr_good`` and the ``revision``
field (:doc:`../doc/interface`, Power sequence and Register ring) to release
1.1 as an ECO on its routed database. ``rtl/`` stays release 1.1's, the
change is ``eco/settle_revision.patch``, and ``make eco-final`` edits the
database that ``make final`` builds (:doc:`../doc/integration`, Release
1.2). Trial EC1 ran the stages in the project's checkout on run V8's
database, at the commits that led to ``cea8e92``. Run V9 is ``make
signoff-eco THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in a fresh
clone at ``cea8e92`` with an empty build folder, which built release 1.1's
database from the committed files and then the ECO. Run V10 is the
release run at ``2665bbf``, release 1.2's commit.

What the stages did
-------------------

In trial EC1 the edit replaced the input cones of 27 registers: 19 of the
sequencer, 8 of them new, ``u_output_select.select_pyramid`` and
``shift_reg[44]`` and ``[45]`` of the ring. It added 111 cells (8 scan
flip-flops and 103 gates), reused 19 gates of the database and removed 58.
The register set of the first plan left out the readers of the state bits.
Synthesis encodes the seven states afresh, so the same names stand for
other states, and the review (:doc:`../doc/design_review`, E1) showed the
output select falling back to the fallback one cycle after it took the
pyramid. The edit now copies every register that reads a renamed register,
and sign-off's ``equiv`` proves all 5,890 registers' next states equal to
the new synthesis.

The first placement put four gates of the ring's cones 96 to 209 um from
their targets. They read ``ring_shift`` and ``ring_update``, which the edit
took from the ports' own nets, ahead of the port buffers, so each gate lay
halfway between the south ports and the ring registers, and the routes from
the port pins broke the antenna ratio at the port buffers' inputs. New loads
of a port now go behind its buffer and join the nearest net of the buffer
tree once placed. The farthest new cell then lay 41 um from its target, and
the routed nets broke no antenna ratio.

.. list-table::
   :header-rows: 1

   * - Stage (trial EC1)
     - Result
   * - edit
     - 111 cells added, 58 removed, 19 reused, 27 register inputs rewired;
       one new net with 10 loads over the fanout limit of 8
   * - place
     - 111 cells in free sites, 313 fill cells removed, farthest 41 um from
       its target
   * - connect
     - clocks from leaves 97, 99, 100 and 101 of the always-on ``pclk``
       tree, each left with at most 8 sinks; chain 6 grows from 769 to 777
   * - route
     - 163 nets to route, 52 of them had wires; 0 global-route overflow,
       0 router violations, 828 s
   * - repair
     - before: setup +0.327 ns, hold +0.051 ns, one fanout miss; one
       ``sg13g2_buf_4`` added and its two nets routed again; after: setup
       +0.328 ns, hold +0.050 ns, no fanout, slew or capacitance miss, no
       pin over the antenna ratio; 65 fill cells put back

Sign-off of trial EC1
---------------------

``signoff run signoff/demosaic_eco.toml`` on trial EC1's build (``-j 6``)
gave ``SIGNOFF FAIL demosaic_eco: 30 passed; failed: record; not
applicable: rebuilt, levels, faults``. ``record`` failed because
``runs/signoff.csv`` held no figure of ``demosaic_eco`` yet, which run V9
records. ``drc`` passed in 3,264 s. ``frozen`` passed 10 of 10 items with
its 58 exceptions: ``cells_added`` 112 (the edit's 111 and the repair's
buffer), ``cells_removed`` 58, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 283. Fill cells are not counted as cells there.
``equiv`` proved 5,890 registers' next states, 41 outputs and 2,924 macro
inputs equal to the new synthesis with no random compare point. ``rtl``
against the changed RTL rests on 20,000 random cycles for 3 of 20,605
compare points (the kernels' ``blended`` bits), as in release 1.1.

``make register-hold`` on its netlist view gives the hold slack of the
sequencer's state and count registers at the fast corner in ``func``:
0.232 ns (``count[0]``) to 0.358 ns (``state[2]``).

The own scripts passed on it: the views (abstract and pin order equal to
run V8's byte for byte), the scan shift with the ECO's chain log (four of
four faults caught), the four-state runs ``reset``, ``offon`` and
``offon_settle``, the clock report, ``make ir`` and ``make
antenna-strict`` (0 markers), each run by hand; ``make ir-faults`` was not
run on it. The floorplan check first failed on the
chain lengths (769 and 777 against equal lengths), and now holds each chain
to the ECO's own chain log.

Wires per layer against the start database, from the final DEFs: Metal2
+1,340 um, Metal3 +1,323 um, Metal4 +107 um, Metal5 +45 um, Via1 +199,
Via2 +279, Via3 +124, Via4 +10. TopVia1 to TopMetal2 are unchanged
(``frozen`` layers).

Four-state run on release 1.1
-----------------------------

The run ``offon_settle`` holds every VDD_PYR net unknown from the fall of
``pwr_req`` or ``pwr_good`` until 8.0 us after ``pwr_good`` rises. On run
V8's netlist view it stops, as it must:

.. code-block:: text

   offon_settle: failed as expected (domain clock started 0.034 us after the pwr_good rise, while VDD_PYR settles)

On trial EC1's netlist view the domain clock starts 8.013 us after the rise
and the run passes.

Run V9 against run V8
---------------------

A first attempt of run V9 at ``727b0ca`` was stopped in release 1.1's
placement stage, once trial EC1's floorplan check had failed on the chain
lengths, and the run was started again at ``cea8e92``.

Run V9 built release 1.1's database in its own clone (the release stage's
repair ended at setup +0.326 ns, hold +0.051 ns), and the ECO's stages
then did on it what they did in trial EC1: the same 111 added and 58
removed cells, the same chain, 163 nets routed in 751 s, and a repair stage
of 937 s that added a fanout buffer and a wire buffer, resized one new gate
and routed their six nets again (before: three slew misses and one net
over the fanout limit; after: none). Two gates of the ring's cones first
lay 70 and 209 um from their targets, since every net of one of them was
a buffer-tree net; the repair placed the resized one again 5.8 um from its
target, and the other stayed 70 um off on the 50 ns ring clock.

The sign-off gave ``SIGNOFF PASS demosaic_eco: 30 passed; not applicable:
rebuilt, levels, faults, record`` (``lock`` and ``frozen`` applied, ``drc``
in 3,307 s), and ``--record`` wrote its 15 figures to
``runs/signoff.csv``.

Its own scripts (``build/demosaic/eco/signoff_status.txt``):

.. code-block:: text

   signoff 0
   views 0
   views_as_release 0
   scan_shift 0
   fourstate_gate 0
   fourstate_settle_fails_on_release 0
   floorplan_check 0
   clock_report 0
   ir_drop 0
   ir_drop_faults 0
   antenna_strict 2

``make ir`` on the ECO'd design: VDD 0.54%, VDD_PYR 0.52%, VSS 1.14% at
72.3 mW, and 0.67%, 0.65%, 1.42% at 1.25 times it. The floorplan check gave
chain lengths 839, 839, 839, 839, 840, 769, 777 and 146 against the ECO's
log. ``offon_settle`` on the ECO'd netlist view started the domain clock
8.013 us after each ``pwr_good`` rise and released the domain reset at
8.130 us, and restarted the wait after a fall 4.0 us into it.

``make antenna-strict`` failed with 8 markers, two gate polygons at a
cumulative ratio of 202.2 against 200 on Metal4, Metal5, TopMetal1 and
TopMetal2:

.. code-block:: text

   gate polygon: (743.305,114.12;743.305,115.12;743.435,115.12;743.435,114.12): cumulative metal ratio 202.2
   gate polygon: (742.42,115.85;742.42,116.59;742.55,116.59;742.55,115.85): cumulative metal ratio 202.2

Both gate polygons belong to the scan input ``SCD`` of
``u_line_store_l0.fallback_word[0][20]`` (``sg13g2_sdfrbpq_1``), on
``net5004`` from the hold buffer ``hold5007`` 540 um to the north, far from
the ECO. The net is the same in run V9's release 1.1 database and in its
ECO'd database, and the same script on run V9's release 1.1 GDS gives the
same 8 markers, so the miss comes from run V9's own build of release 1.1.
Its databases equal run V8's byte for byte up to the clock tree stage and
differ from the global route stage on; runs V7 and V8 had no marker.
A Metal4 segment of 198 um joins the input to the driver only through
Metal5, and the net has no diode.

OpenROAD reads the same pin at 199.75 on Metal4 (``check_antennas -net
net5004 -verbose`` on run V9's release 1.1 database), under the limit, so
the flow's repair of the routed design had nothing to do. The deck adds the
input's own Metal1 shape inside the cell, 0.554 um2 over a gate of 0.2262
um2, which is 2.45 of the ratio and exactly the difference (deck: Metal1
2.45, Metal2 2.87, Metal3 1.12, Metal4 195.76; OpenROAD from Via1 on:
Metal2 2.87, Metal3 1.12, Metal4 195.76). An earlier reading of this miss
in this record took the flip-flop's clock input for the marked gate; that
input reads 67.5 and is not near the limit.

The ECO's repair stage therefore adds each standard cell input's own
Metal1 ratio, from the cell LEF, to OpenROAD's cumulative ratio, and a pin
that then reaches the limit gets a diode (``flow/eco_change.py``). On run
V9's antenna report this selects only the ``SCD`` pin above. Release 1.1's
own flow is unchanged, so a build of it in another clone can still miss
the same way.

Trial AT ran the changed repair stage (``2665bbf``) on run V9's routed ECO
database, then the final stage and ``make antenna-strict``, outside the
make stages. The repair added the same fanout and wire buffers as run V9,
placed the diode ``eco_antenna_114`` 2.1 um from the ``SCD`` pin, routed 7
nets with no router violation and left no pin over the ratio (setup
+0.327 ns, hold +0.051 ns in the stage's own timing). The deck then gave
``antenna: 0 markers`` on the trial's GDS, against 8 on run V9's.

Release run V10
---------------

Run V10 is the release run of release 1.2: ``make -j2 signoff signoff-eco
THREADS=7 SIGNOFF_JOBS=7`` without ``--record`` in a fresh clone at
``2665bbf`` with an empty build folder. It built release 1.1's database
from the committed files, signed it off with ``make signoff``, since the
bench, the own scripts and the Makefile changed after release 1.1, and then
ran the ECO and ``make signoff-eco``. A first attempt at ``8a8afdc`` was
stopped after four minutes, once the cause of run V9's antenna miss was
found and the repair stage changed for it.

Its release 1.1 database equals run V8's up to the clock tree stage and
differs from global routing on, as run V9's did. The release stage's repair
ended at setup +0.294 ns and hold +0.052 ns in one round. The ECO's stages
removed the same 58 gates, added the same 111 cells and the same chain,
routed 163 nets, and the repair added a fanout buffer and a wire buffer,
resized one new gate and routed 6 nets again (before: three slew misses and
one net over the fanout limit; after: none). No cell input reached the
antenna ratio, with or without its own Metal1, so the repair added no
diode.

.. code-block:: text

   SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS demosaic_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` held release 1.1 to run V7's figures (17 of 17) and the ECO'd
design to run V9's (17 of 17), and ``lock`` applied to both. ``frozen``
passed 10 of 10 items: ports, pins, pin order, outline, placement and
TopVia1 to TopMetal2 unchanged, every exception matched.

Every own script of both targets returned 0 (``signoff_status.txt`` of
each build folder). On the ECO'd design:

.. code-block:: text

   signoff 0
   views 0
   views_as_release 0
   scan_shift 0
   fourstate_gate 0
   fourstate_settle_fails_on_release 0
   floorplan_check 0
   clock_report 0
   register_hold 0
   ir_drop 0
   ir_drop_faults 0
   antenna_strict 0

The floorplan check gave chain lengths 839, 839, 839, 839, 840, 769, 777
and 146. ``offon_settle`` on the ECO'd netlist view started the domain
clock 8.013 us and released the domain reset 8.130 us after each
``pwr_good`` rise, and on release 1.1's netlist view it failed as it must
(``domain clock started 0.034 us after the pwr_good rise, while VDD_PYR
settles``). ``make register-hold`` gave 0.232 ns (``count[0]``) to 0.358 ns
(``state[2]``). ``make ir``: VDD 0.54%, VDD_PYR 0.52%, VSS 1.14% at
72.3 mW, and 0.67%, 0.65%, 1.42% at 1.25 times it. ``make antenna-strict``
gave 0 markers on the GDS of release 1.1 and on the ECO'd GDS. The view
checks passed, with the abstract and pin order equal to release 1.1's byte
for byte and the models' port slack within 0.0032 ns of the netlist's.

``signoff run signoff/demosaic_eco.toml -D build=build/demosaic --release
-j 7`` on the same build gave ``SIGNOFF PASS demosaic_eco: 31 passed; not
applicable: rebuilt, levels, faults`` in 635 s, with ``record`` 17 of 17.
The whole run took 2 h 43 min, and the release check ran beside the ECO's
own scripts.

``signoff run --only gatesim`` with the bench of ``87810ce``, which answers
three survivors of a second mutant draw (:doc:`mutants`), passed 22 of 22
items on both releases' netlists of this build.

Figures against run V8
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run V8 (release 1.1)
     - Trial EC1 (ECO on run V8's database)
     - Run V9 (ECO on its own release 1.1 build)
     - Run V10, release 1.1 as built
     - Run V10, ECO'd (release 1.2)
   * - setup, slow corner, ``func``
     - +0.328 ns
     - +0.328 ns
     - +0.327 ns
     - +0.294 ns
     - +0.293 ns
   * - hold, fast corner
     - +0.051 ns
     - +0.050 ns
     - +0.051 ns
     - +0.052 ns
     - +0.052 ns
   * - setup, ``shift``
     - +6.210 ns
     - +6.183 ns
     - +6.193 ns
     - +6.210 ns
     - +6.198 ns
   * - placed cells
     - 34,303
     - 34,357
     - 34,343
     - 34,278
     - 34,333
   * - cell area
     - 674,901 um2
     - 675,793 um2
     - 675,703 um2
     - 674,737 um2
     - 675,657 um2
   * - registers
     - 5,880
     - 5,888
     - 5,888
     - 5,880
     - 5,888
   * - power, workload
     - 74.56 mW
     - 72.75 mW
     - 72.74 mW
     - 74.54 mW
     - 72.74 mW
   * - static drop VDD, VDD_PYR, VSS
     - 0.55, 0.54, 1.16%
     - 0.545, 0.526, 1.142%
     - 0.544, 0.526, 1.141%
     - 0.552, 0.542, 1.156%
     - 0.545, 0.526, 1.141%
   * - clock slew at typical
     - 123.7 ps
     - 123.7 ps
     - 137.4 ps
     - 131.0 ps
     - 131.0 ps
   * - wire length
     - 2,352,909 um
     - 2,355,724 um
     - 2,358,126 um
     - 2,352,959 um
     - 2,357,330 um
   * - vias
     - 254,382
     - 254,994
     - 255,068
     - 254,253
     - 254,928
   * - cells added, removed, resized, moved
     - n/a
     - 112, 58, 0, 0
     - 113, 58, 0, 0
     - n/a
     - 113, 58, 0, 0
   * - nets routed again
     - n/a
     - 283
     - 282
     - n/a
     - 275
   * - latency, throughput
     - 4,053 cycles, 1 pixel per cycle
     - the same
     - the same
     - the same
     - the same

The workload's power falls by 1.8 mW because the pyramid starts 1,093
cycles later in the workload run, so the window holds fewer of its active
cycles. Run V9's clock slew comes from its own release 1.1 build: the worst
pin is ``u_pyramid/u_store_l2.held[0][0]/CLK`` in both V8 and V9, and its
clock net in run V9 is the same, byte for byte in the DEF, before and after
the ECO. On run V8's database the ECO left the clock slew at 123.7 ps.
In run V10 the ECO changed neither the clock slew (131.0 ps on the same
pin) nor, beyond 0.2 ps, the setup slack of its own release 1.1 build
(+0.294 ns, against run V8's +0.328 ns from the same flow), so the
differences to run V8 in these two rows come from the build of release 1.1
and not from the ECO.
