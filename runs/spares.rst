Spare cells
===========

Trial SP1 built release 2.0's spare cells into the flow on the RTL in
``rtl/``, which is release 1.1's and the base of the release 1.2 ECO
(commit ``361d5dc``, ``make place THREADS=4`` and ``make cts THREADS=4`` in
an empty build folder). The spare stage runs between global placement and
the chain stitch, and ``make spare-report
SPARE_INPUT=build/demosaic/5_place/demosaic.odb`` judged the placed
database.

Cover of the placed cells
-------------------------

The first version of the stage (commit ``d311257``) covered only the cells
that global placement had placed, at 135 um. It made 23 always-on and 60
switched clusters, and every placed cell lay within 135 um of one. After
detailed placement the report failed::

    SPARE FAIL 591 AON logic cells lie farther than 150 um from a AON cluster, the farthest at 1571.5 um
    SPARE FAIL 32 PYR logic cells lie farther than 150 um from a PYR cluster, the farthest at 230.6 um

The cells beyond reach were added by detailed placement's own steps: 177
ties split out at the SRAM pins, 357 repair buffers in the L0 and L1
channels and the south corridor, 77 port buffers at the pins on the north
and east edges, and the channel mouth splits. The stage now covers every
row of each domain at a 10 um pitch besides the placed cells. With every
third row taken, one tie on an L0 SRAM ended 150.4 um from its cluster,
and with every row the farthest cell lies at 141.1 um.

A cover of every third row by plain greedy took 66 always-on and 68
switched clusters, since it left clusters for a handful of points at the
ends of the thin channels and strips. Weighting points by how few sites
reach them (65 and 67) or taking the hardest point first (66 and 90) did
not help. Merging pairs of clusters whose own points one site can reach
brought the count to 53 and 55, and to 54 and 57 with every row.

Clock tree
----------

The first clock tree build stopped::

    Error: cts.tcl, 246 invalid command name "NULL"

The walk from each clock gate up to its source gate followed the spare
gate's tied clock input to the tie cell, which has no input ``A``. The walk
now stops at a driver without one, and the gate joins no tree (commit
``8bf0253``). The stage then passed, and every spare flip-flop has a leaf
(``clkbuf_leaf_*`` on 219 of 222, a branch buffer on the other three).

The tree stage added 242 hold buffers, against 79 on the same placement
without spares (``make hold-classes``): 207 on scan shift paths and 30 on
always-on to pyramid paths, against 75 and 1. With the spare flip-flops
mixed in among the registers of the chains, every spare added two shift
hops between clock branches. From commit ``37420c5`` the spares lead each
chain, and the count fell to 195 (162 scan shift, 28 always-on to
pyramid). The rest follows from the tree itself. The always-on spare
flip-flops in the east strip and the south corridor stand far from any
other ungated register, and their leaves arrive up to 3.604 ns at the slow
corner against a mean of 2.848 ns, so the ungated always-on tree spreads
over 1.024 ns instead of 0.207 ns. The L0 column's gated registers now
arrive 40 to 70 ps before the mean of the ungated ones, where they arrived
10 to 25 ps after it without spares, and most of the new shift hold
buffers lie between the two::

    pclk always-on registers (no gate)  972  2.581  2.848  3.604  1.024  (slow min, mean, max, skew)
        36  scan shift: root -> u_line_store_l0.u_hold_gate.u_cell
        19  scan shift: root -> u_line_store_l0.u_column_gate.u_cell

Setup at the tree stage is +0.055 ns with the spares and +0.058 ns
without. These late leaves are not fixed.

Results
-------

The second column is a detailed placement of the same global placement
with the chains stitched and no spare stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial SP1
     - Same placement without spares
   * - clusters, ``PD_AON`` and ``PD_PYR``
     - 54 and 57
     - none
   * - spare area
     - 17,472.7 and 16,961.0 um2 (9.72% and 3.85% of the domain's logic)
     - none
   * - farthest logic cell from a cluster of its domain
     - 141.1 um (``tie_353``), 139.8 um (``u_pyramid/_26449_``)
     - not measured
   * - utilisation, core less the keep-out
     - 56.41%
     - 55.15%
   * - scan chains 0 to 4, 5 and 6, 7
     - 862, 822, 148
     - 839 (840), 769, 146
   * - setup WNS and TNS at placement
     - -0.162 ns, -1.169 ns
     - -0.180 ns, -1.254 ns
   * - setup and hold WNS after the clock tree
     - +0.058 ns (slow), +0.025 ns (fast)
     - not run
   * - stage times (global placement, spares, chains, detailed placement,
       clock tree)
     - 12.9, 21.6, 8.9, 111.8 and 303.0 s
     - 98.8 s for detailed placement

On trial SP1's placed database ``make ci``, ``signoff run --early``,
``make faults``, the scan shift of the placed netlist
(``tests/scan/run.sh --fault``, every chain 0 mismatches) and the
four-state run of the placed netlist (``reset offon fault``) pass.
``make spare-report-faults`` catches all four planted faults. The UPF check
(``flow/views_upf_check.tcl``) passes on the clock tree database, and fails
on a copy in which one switched spare NAND2 is renamed out of
``u_pyramid``::

    FAIL spare_pyr_0_nand (sg13g2_nand2_1) on VDD_PYR, inside the fence, not in domain PD_PYR

Repair sized 9 of the 108 always-on spare flip-flops up to
``sg13g2_sdfrbp_2``, since each drives the next scan input.

Final database
--------------

The build was taken on through ``make final THREADS=4`` twice: at commit
``8bf0253``, and again at ``37420c5`` with the spares leading the chains.
The figures below are from the second. Global route took 869 s (465 s in
the first), detailed route 716 s, and the routed repair two rounds of 861
and 615 s, of which the first was kept. ``make spare-report`` on the final
database::

    spare farthest AON u_iso_clamp.clamp_rgb\[11\].u_cell 144.3 um from cluster clamp
    spare farthest PYR u_pyramid/_17182_ 140.3 um from cluster 2
    spare area AON 17509.0 um2, 8.80% of the logic's 198974 um2
    spare area PYR 16971.9 um2, 3.57% of the logic's 475669 um2
    spare utilization 58.40% with spares, 57.18% without
    spare report: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - First final (``8bf0253``)
     - Second final (``37420c5``)
   * - setup and hold WNS after the routed repair (flow's extraction)
     - +0.401 ns, +0.046 ns
     - +0.536 ns, +0.049 ns
   * - flow's slew misses left after the routed repair, at its 30% margin
     - 11
     - 10
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - farthest logic cell, ``PD_AON`` and ``PD_PYR``
     - 144.4 um, 140.4 um
     - 144.3 um, 140.3 um
   * - spare flip-flops sized up by repair, always-on and switched
     - 10 of 108, 2 of 114
     - 19 of 108, 3 of 114
   * - scan shift of the final netlist (``make scan-shift``)
     - pass, 0 mismatches
     - pass, 0 mismatches
   * - UPF check, floorplan check
     - pass, pass
     - pass, pass
   * - ``make views`` and its checks (empty views folder)
     - pass
     - pass, Liberty against the netlist within 0.0031 ns

A second ``make views`` over the first one's folder failed its Liberty
check with 108 port slacks up to 0.223 ns apart, because the views rules
rebuilt the fast Liberty and every netlist slack but kept the slow Liberty
of the first final database. Built again in an empty folder, the views of
the second final pass every check.

Not run in trial SP1: sign-off (``structure``, ``equiv``, ``rtl``,
``gatesim``, ``routing``, ``drc``) and the decap figures, which need the
route stage of release 2.0. The report's decap lines were checked only on
a copy with three ``sg13g2_decap_8`` on VDD and two ``sg13g2_decap_4`` on
VDD_PYR added (38.1 and 14.5 um2, 2.4 and 0.8 nW at the typical corner).
