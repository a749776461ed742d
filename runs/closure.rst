Closure from an empty build folder
==================================

Run O reached ``SIGNOFF PASS`` on stages copied from run N, with a repair
stage that routed the whole design again in every round and kept the best
round. The work below turned that into a pass that rebuilds from the
checkout and repeats. Each class has its cause, its fix and the figures
before and after. Slack is in ns, setup at the slow corner and hold at the
fast corner, with sign-off's extraction unless a stage is named.

Run R is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in
a fresh clone at ``3a3752c`` next to the checkout, with an empty build
folder. It is the first whole run of the registered L0 strobes, the 0.62 um
seams and the incremental repair stage.

Registered L0 strobes
---------------------

Run O's worst path ran from ``u_line_scheduler.line_valid`` through a
shared decode to ``A_MEN`` of all eight L0 SRAMs along the 1,200 um column
(+0.059 ns). Since ``b53c3cb`` each L0 SRAM has its own column-read and
write strobe registers, loaded a cycle early from the scheduler's next
state (``tests/formal`` proves them equal to the old decode). Trial P
showed that synthesis merged the column-read strobes of each half into
one register, so ``3a3752c`` keeps every register that the RTL marks
``keep``. Run R has all sixteen.

.. list-table::
   :header-rows: 1

   * - Endpoint (L0 SRAMs, ``func``, slow corner)
     - Run O
     - Run R
   * - ``A_MEN``
     - +0.059 (worst path of the design)
     - +1.008 (from ``u_config_sync.settings[6]``)
   * - ``A_WEN``
     - not recorded
     - +4.384 (from a ``write_hit`` register)
   * - ``A_ADDR[0]``
     - not recorded
     - +3.797

Trial S placed each strobe register at its channel's mouth after global
placement. No register qualified: each strobe drives the memory's enable
gate and address multiplexer, not the SRAM pins alone, and the path was
no longer among the worst, so the change was dropped.

Seams between back-to-back L0 pairs
-----------------------------------

The kit deck's raw back-end report of run O held 2,904 M2.b markers at the
three seams, where two memories' Metal2 came within 0.05 um. From
``21f0575`` the seams were 0.62 um, the NWell space for one net (NW.b).
Run R's back-end report then held no marker, but its well report held
4,522 NW.b1 markers (p-well between wells of different nets, 1.8 um), all
at the three seams, and sign-off's ``drc`` failed on 3,358 of them, the
only failed check of run R::

    y 308.474..309.246  274 markers   x 10.08..606.56
    y 606.304..607.076  398 markers   x 10.08..606.56
    y 904.134..904.906  366 markers   x 10.08..606.56
    (and 3,484 more on the array wells beside them, same seams)

Sign-off checks the kit's SRAMs as black boxes, so in the layout that it
checks each memory's wells are a net of their own. The kit deck's well
rules on the flow's own GDS, with the memories' full layout, gave no
NW.b1 marker at either 0.62 or 1.8 um. Because a chip-level check may treat
the memories the same way, the seams are 1.8 um from ``abfb7fc``. The
outline is fixed, so the gap comes from the four channels: each is
58.765 um instead of 59.65 um. Trial T (the same commit's settings on
copies of run R's synthesis) routed the new floorplan globally with no
overflow on any layer::

    Layer   Resource  Demand  Usage   Overflow
    Metal2   151691    72948  48.09%  0 / 0 / 0
    Metal3   417646   144808  34.67%  0 / 0 / 0
    Metal4   435945    65309  14.98%  0 / 0 / 0
    Metal5   590864    41237   6.98%  0 / 0 / 0

The floorplan script now stops below 58.7 um and the floorplan check holds
each seam to 1.8 um.

Run V3's raw reports hold no marker in the back-end, front-end and extra
rules. Its well report holds 1,164 NW.b1 markers, 194 in each of the six
memories whose back edge faces another memory, on the array's well
stripes (1.15 um wide, 1.66 um apart) over the top 73 um of each, and
none between two memories::

    y 234.325..307.665  194 markers   x 10.86..605.78   (and five more
    y 309.465..382.805  194 markers   x 10.86..605.78    such bands)

Sign-off checks the kit's memories as black boxes. Its checked layout
keeps a memory's shapes only near another memory, without the devices
that tie the stripes together, so each stripe counts as a net of its own
there. Sign-off does not count markers inside a black box: of run R's
4,522 raw markers it counted the 3,358 between the memories and left out
exactly these 1,164. The kit deck's well rules on run V3's own GDS, which
holds the memories' full layout, gave no marker.

Repair on the routed design
---------------------------

Since ``e3eab67`` a repair round reads the extracted wires, repairs,
legalises only new and resized cells with every other cell locked,
destroys the wires of the nets that changed and routes only those, first
globally and then in detail. Rounds go on while one gains,
and a round that gains nothing is not taken. Run R:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Slew / capacitance / antenna misses
     - Time (s)
   * - routed design
     - +0.275
     - -0.071
     - 14 / 24 / 17
     -
   * - 1
     - +0.279
     - +0.011
     - 2 / 0 / 0
     - 656
   * - 2
     - +0.279
     - +0.015
     - 0 / 0 / 0
     - 653
   * - 3
     - nothing to repair
     -
     -
     - 66

No round met a router marker. Trial U ran the same stage again from run
R's routed database at the same commit and thread count. Its first round
ended at setup +0.283 ns, against +0.279 ns. The two logs were the same up
to the detailed router's guide regions (105,267 against 105,268 on
Metal1), so the incremental global route differed. Four sessions of the
round up to its global route, each writing its guides, showed the cause:
two ordinary sessions wrote different guides, and two with address
randomisation off (``setarch -R``) wrote identical ones. The router's
incremental mode visits nets in an order that follows their addresses.
From ``208b9ef`` every OpenROAD session of the flow runs with address
randomisation off.

Runs V1 (``abfb7fc``) and V2 (``581d713``, the clock tree of trial Y) are
whole runs with the 1.8 um seams. Trial T and run V1 gave the same global
route figures at four and seven threads. In both runs the first repair
round stopped on twelve router markers, all Metal5 shorts of one net
with the SRAM straps::

    violation type: Short
        srcs: net:VDD_PYR net:u_pyramid/net5480
        bbox = (1248.7000, 988.7150) - (1248.9000, 990.7150) on Layer Metal5

The net joins two hold buffers on either side of a level-1 SRAM
(y = 892.1 and 1,028.2 um). The detailed routes of the routing stage had
taken it round the SRAM's west end. In the repair round its wire was
destroyed and the incremental global route, which accepts overflow, guided
it straight across the SRAM on Metal4, through a gap in the SRAM's
obstructions that the detailed router cannot use. Trial W ran the stage
again from run V1's routed design and met twelve markers on the same net,
at other places along the SRAM (330,876 guides against 330,866): the
incremental global route still differed between the two sessions with
address randomisation off, whose checkouts lie at paths of different
length. From
``56855da`` a round guides the nets that lost their wires by a whole global
route, which must end without overflow, and the inside of every SRAM has
no global-route capacity on Metal2 and Metal4. In trial Z, on run V1's routed design,
the net's guide then ran round the SRAM's west end again (x = 1,022 to
1,037 um), with no overflow.

Runs V3 and V4 then repaired without a router marker. Trial X ran run V4's
repair stage twice in one checkout from copies of its routed database
(seven threads both times). The two stages wrote byte-identical databases
(MD5 ``0dda4648...`` for round 2) and the same figures in every round:

.. list-table::
   :header-rows: 1

   * - Stage
     - Round 1: setup, hold, slew misses
     - Round 2: setup, hold, slew misses
     - Round 3
   * - trial X, first
     - +0.288, +0.017, 2
     - +0.269, +0.050, 0
     - nothing to repair
   * - trial X, second
     - +0.288, +0.017, 2
     - +0.269, +0.050, 0
     - nothing to repair
   * - run V4 (its own checkout)
     - +0.287, +0.017, 5
     - +0.269, +0.049, 0
     - nothing to repair

The stage repeats exactly in one checkout. Run from another checkout it
differed by 1 ps and three slew misses in round 1 and ended within 1 ps:
the absolute path of the checkout enters the tools' memory layout, and the
global router's order of nets still follows it. This is left open.

Worst paths of run R
--------------------

``make worst-paths`` lists the ten worst endpoints of each mode. In run R
``func`` and ``pyroff`` gave the same ten setup paths, all met:

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
   * - +0.279, +0.436
     - ``u_pyramid/position[2]`` to ``u_correct_l1.column[0][*]``
   * - +0.372 to +0.460 (5 paths)
     - level-1 SRAM outputs to ``u_store_l1.level1_held`` and ``cd_held``
   * - +0.434, +0.450
     - ``u_config_sync.settings[22]`` into the fusion and the level-1
       kernel

The worst path carries the column select from ``position`` across the
pyramid through eight wire buffers (about 1.4 ns of wire), because the
level-1 correction's column registers stand at the level-1 SRAMs, far
from the counter. The SRAM read paths start with the memories' 5.6 ns clock to
output at the slow corner. ``shift`` has 6.2 ns of setup slack. The ten worst hold paths are
the same in every mode: the input ports ``raw_data[2]`` (+0.019 at
sign-off) and ``raw_data[4]`` (+0.049), then SRAM data inputs and scan
shift paths at +0.051 to +0.052, which is the repair's hold margin. The
input port paths are held by the port budget against a capture clock
1.5 ns late at the fast corner, so the long insertion delay is their
cause too.

Run R's paths above were read on its netlist view, which left out the
antenna diodes, so OpenSTA dropped the RC trees of the nets that carry
one. From ``bb5b45d`` the target fails on such a netlist: on run R's views
it stopped with ``net antenna_eco_routed_95 not found``.

Worst paths of run V3
---------------------

``make worst-paths`` on run V3's netlist view (with its antenna diodes) and
corner SPEF gave the same kinds of path. Setup in ``func`` and ``pyroff``:
+0.285 (``position[2]`` to ``u_correct_l1.column[1][58]``), then six
level-1 SRAM read paths from +0.323 to +0.461 and three paths from
``u_config_sync.settings[6]`` into ``u_line_store_l0.left`` from +0.438.
``shift`` has 6.199 ns. Hold at the fast corner: ``raw_data[3]`` +0.034,
then scan shift and SRAM data inputs at +0.048 to +0.053. The worst setup
path still carries the column select across the pyramid. It was not
changed: a register copy of ``position`` beside the level-1 columns would
be an RTL change after freeze, and the path meets timing by 0.285 ns.

Clock tree and hold buffers
---------------------------

:doc:`clock_tree` gives the cause and trial Y: the tree builder hung every
clock gate on the SRAMs' tree, which split from the registers' tree at the
port, and padded each branch with its own delay chain to the deepest one.
Trial Y moves the gates onto the trunk after the builder and trims the
chains. Its first form drove the level-1 gate through one buffer at the
fence's edge, which left 0.33 ns of slew at the gate's clock pin at the
typical corner (placement estimate); ``581d713`` adds a second buffer
halfway. Runs V4 (``56855da``, the builder's tree) and V3 (``35b0d4e``, the
same commit with the gates on the trunk) share every stage up to the tree,
so they give the before and after. ``make hold-classes`` on their tree
stage databases:

.. list-table::
   :header-rows: 1

   * - Class of endpoint
     - Run V4, before
     - Run V3, after
   * - SRAM inputs
     - 709
     - 935
   * - scan shift
     - 367
     - 77
   * - always-on registers into the pyramid
     - 214
     - 1
   * - register pairs among always-on registers
     - 359
     - 0
   * - register pairs in the pyramid
     - 2
     - 0
   * - all hold buffers of the tree stage
     - 1,651
     - 1,013
   * - always-on registers, clock arrival at the slow corner (mean, ns)
     - 3.455
     - 2.857
   * - SRAM clocks of the always-on column, arrival (mean, ns)
     - 3.045
     - 2.599

The classes that came from the separate branches (scan shift, register
pairs and paths into the pyramid, 942 buffers) fell to 78. The largest
single class, the SRAM inputs, was not fixed and grew. Its cause is the
SRAMs' own hold time at the fast corner (0.31 to 0.42 ns), against a clock
lead of 0.4 ns that is set at the slow corner and shrinks to 0.06 to
0.13 ns at the fast one. A longer lead would cost setup on every path into
the SRAMs. ``make clock-report`` at the slow corner, with the maximum-RC SPEF of the
hand-off views (the sign-off extraction), gives the arrival at the sinks
in ns (mean, and spread from first to last):

.. list-table::
   :header-rows: 1

   * - Tree and domain
     - Run V4, before
     - Run V3, after
   * - ``pclk`` registers, always-on (1,538)
     - 3.311, 0.290
     - 2.688, 0.383
   * - ``pclk`` registers, pyramid (4,196)
     - 3.162, 0.333
     - 2.512, 0.362
   * - ``pclk`` SRAMs, always-on (8)
     - 2.721, 0.245
     - 2.258, 0.403
   * - ``pclk`` SRAMs, pyramid (6)
     - 2.794, 0.079
     - 2.097, 0.258
   * - ``pclk`` input registers ``raw_*`` (15)
     - 3.342, 0.048
     - 2.685, 0.047
   * - ``pclk`` output registers ``rgb_*`` (39)
     - 3.348, 0.046
     - 2.694, 0.068
   * - ``ring_clk`` registers (146)
     - 0.679, 0.029
     - 0.693, 0.029

The insertion delay fell by 0.62 to 0.66 ns on every ``pclk`` register
tree, and the SRAMs now lead their domain's registers by 0.43 and 0.42 ns
(0.59 ns and 0.37 ns before). The spread within the register trees grew
by 0.03 to 0.09 ns.

Sign-off of runs V3 and V4
--------------------------

Both ran ``make signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in
fresh clones next to the checkout, from empty build folders, side by side::

    V3 (35b0d4e)  SIGNOFF PASS demosaic: 29 passed; not applicable: frozen,
                  rebuilt, levels, faults, record
                  setup +0.285 ns, hold +0.036 ns, clock slew 146 ps (typical)
    V4 (56855da)  SIGNOFF PASS demosaic: 29 passed; not applicable: frozen,
                  rebuilt, levels, faults, record
                  setup +0.269 ns, hold +0.051 ns

In both, the own check of the hand-off views failed: the netlist view left
out the antenna diodes, so OpenSTA dropped the RC trees of their nets and
the netlist's port slack, not the model, was wrong (``raw_data[8]`` and
``scan_out[*]``, up to 0.12 ns). ``8dba2da`` keeps the diodes and makes the
port slack session fail on any SPEF name that the netlist lacks. The views
and every own script then ran again on copies of run V3's build folder at
``8dba2da``, which changes only the view scripts: views, scan shift,
four-state reset and off-on, floorplan check, clock report, static drop
and its faults, worst paths and the views' faults all passed. Run V3's
figures are recorded in ``runs/signoff.csv``.

Release 1.0 (run V5)
--------------------

Run V5 is ``make signoff THREADS=7 SIGNOFF_JOBS=7`` without ``--record`` in
a fresh clone at ``2c0a698`` next to the checkout, from an empty build
folder. Its flow equals run V3's but for comments and reads of the
constraints that now fail on a caught error, so ``record`` held it to run
V3's figures in ``runs/signoff.csv``::

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    record  17 of 17 items passed
            setup_slack_ns 0.29401, recorded as 0.28521 (within 0.146)
            hold_slack_ns 0.036106, recorded as 0.03558 (within 0.146)

The own scripts of ``make signoff`` passed on its final netlist and layout
(views, scan shift, four-state reset and off-on, floorplan check, clock
report, static drop and its faults), and ``make worst-paths`` passed. Then
``signoff run signoff/demosaic.toml --release`` on the same build folder
gave ``SIGNOFF PASS demosaic: 30 passed``, with the note that the kit's
extra DRC rules are left out at a release of over 10,000 cells (they had
passed in the run itself). The commit is tagged ``v1.0``.

.. list-table:: Runs V3 and V5, same flow from two checkouts
   :header-rows: 1

   * - Figure
     - V3 (``35b0d4e``)
     - V5 (``2c0a698``)
   * - setup, hold (ns)
     - +0.285, +0.036
     - +0.294, +0.036
   * - clock slew at typical (ps)
     - 146
     - 133
   * - placed cells, cell area (um2)
     - 35,410, 683,800
     - 35,409, 683,778
   * - power (mW), worst drop (VSS)
     - 75.3, 1.16%
     - 75.3, 1.16%

The two runs differ by a few ps and one cell because the first repair
round's global route follows the memory layout, which the checkout's path
shifts.

SRAM clock taps (run V6)
------------------------

The largest class of hold buffers sat on SRAM inputs (935 of 1,013 at the
tree stage). Its cause and fix are in :doc:`clock_tree` (SRAM clock taps).
Run V6 is ``make signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in
a fresh clone at ``6c0afec`` next to the checkout, from an empty build
folder, side by side with run V5::

    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

.. list-table:: Runs V5 and V6 at sign-off
   :header-rows: 1

   * - Figure
     - V5 (lead 0.4 ns)
     - V6 (taps, lead 1.0 ns)
   * - setup (ns), slow corner
     - +0.294
     - +0.382
   * - hold (ns), fast corner
     - +0.036
     - +0.044
   * - clock slew at typical (ps)
     - 133
     - 116
   * - hold buffers, tree stage / whole flow
     - 1,013 / 1,334
     - 79 / 231
   * - placed cells
     - 35,409
     - 34,282
   * - cell area (um2), routed utilization
     - 683,778, 57.0%
     - 674,808, 56.7%
   * - wire length (um), vias
     - 2,389,973, 259,841
     - 2,353,191, 254,566
   * - power (mW)
     - 75.30
     - 74.55
   * - repair stage
     - round 1 repaired, round 2 nothing to repair
     - round 1 repaired, round 2 nothing to repair

Run V6's figures are recorded in ``runs/signoff.csv``. Its global route
stage ended at -0.114 ns setup against -0.018 ns in run V5, on a path from
``u_config_sync.settings[22]`` into ``u_pyramid/u_fusion.stage[4]`` that
the tree does not touch. The routed design entered the repair stage at
+0.108 ns (run V5: +0.270 ns) and left it at +0.382 ns.

Antenna and density decks beyond sign-off
-----------------------------------------

Sign-off's antenna check and the kit's DRC deck pass a net whose gate has a
diode anywhere on it. ``make antenna-strict`` runs a copy of the kit's
antenna deck, made at run time, in which only a diode on the gate's own
metal counts, on the final GDS with the memories' full layout:

.. list-table::
   :header-rows: 1

   * - GDS
     - Markers
   * - run V5
     - 0
   * - run V5 with its 301 antenna diodes taken out (``--fault``)
     - 480 on 112 gates (Metal3 to TopMetal2)
   * - run V6
     - 10 on two gates inside ``u_store_l2.g_slot[0]`` at (1,260, 221) um,
       cumulative metal ratio 202.6 against 200, Metal3 187.2

The two gates of run V6 lie under ``A_DIN[9]`` of that SRAM, on the net
``u_pyramid/net1489``. Its driver is the repair buffer ``u_pyramid/wire1492``,
placed about 270 um east of the pin on the SRAM's top edge, and the net has
no diode, so its Metal3 gives 187 times the gate area. No diode was added,
so ``make antenna-strict`` fails on run V6. The flow places diodes where
OpenROAD's own antenna check comes near the limit, and that check did not
flag this net.

The kit's density deck on run V5's GDS (``density.drc``, 10 minutes) finds
every layer below its minimum, since the block holds no fill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Limits
   * - Activ
     - 30.48%
     - 35 to 55%
   * - Metal1, Metal2, Metal3, Metal4, Metal5
     - 26.94%, 16.57%, 20.87%, 18.81%, 9.03%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 17.30%, 0.00%
     - 25 to 70%
   * - GatPoly
     - 19.29%
     - at least 15%

Release 1.1 (runs V7 and V8)
----------------------------

Run V7 is ``make signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in
a fresh clone at ``8b635ae``, from an empty build folder, with the SRAM
input antenna rule (:doc:`antenna`) and the helper procedures in files of
their own. It gave ``SIGNOFF PASS demosaic: 29 passed`` and wrote
``runs/signoff.csv``. Its own scripts passed except ``make antenna-strict``,
which stopped without a report because the script handed KLayout a relative
report path. The script takes absolute paths since ``41a2981``; run on run
V7's GDS it gave no marker.

A first run V8 at ``d9c15b9`` was stopped in its repair stage once that
fault was found. Run V8 is ``make signoff THREADS=7 SIGNOFF_JOBS=7`` without
``--record`` in a fresh clone at ``41a2981``, from an empty build folder
(2 h 2 min)::

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    record  17 of 17 items passed
            setup_slack_ns 0.3275, recorded as 0.34147 (within 0.146)
            hold_slack_ns 0.051152, recorded as 0.051232 (within 0.146)

Every own script of ``make signoff`` passed on its final netlist and layout,
``make antenna-strict`` among them (0 markers). ``signoff run
signoff/demosaic.toml --release`` on the same build folder gave ``SIGNOFF
PASS demosaic: 30 passed``, again without the kit's extra DRC rules at a
release of over 10,000 cells. The commit is tagged ``v1.1``.

.. list-table:: Runs V7 and V8, same flow inputs from two checkouts
   :header-rows: 1

   * - Figure
     - V7 (``8b635ae``)
     - V8 (``41a2981``)
   * - setup, hold (ns)
     - +0.341, +0.051
     - +0.328, +0.051
   * - clock slew at typical (ps)
     - 123.7
     - 123.7
   * - placed cells, cell area (um2)
     - 34,303, 674,901
     - 34,303, 674,901
   * - wire length (um), vias
     - 2,352,961, 254,369
     - 2,352,909, 254,382
   * - power (mW), drop VDD, VDD_PYR, VSS
     - 74.56, 0.55%, 0.54%, 1.16%
     - 74.56, 0.55%, 0.54%, 1.16%
   * - repair stage, routed input to repaired setup (ns)
     - +0.120 to +0.341
     - +0.119 to +0.327

``make fill-density`` on copies of the final GDS of runs V6, V7 and V8 gave
densities within 0.03 points of each other; the integration notes quote run V8.
``make antenna-compare`` on runs V7 and V8 gave the same 140 matched gates
and the same highest SRAM input ratio, 119.01.
