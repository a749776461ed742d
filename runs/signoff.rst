Sign-off runs
=============

Run O
-----

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a fresh
clone at commit 3e83b3c (repair rounds without ``sg13g2_buf_2`` in slew,
capacitance and setup repair, and with a buffer at each SRAM output near
its capacitance limit). Its build folder held copies of run N's stages from
synthesis to detailed routing (a clean checkout, ``Run N`` below); their
inputs are the same at 3e83b3c, and the content stamps kept them. Make
reran the four repair rounds, GDS, the hand-off views, the whole sign-off
and the own scripts. While the views were written the checkout was moved
to fa8f919, which empties ``signoff/pending`` and changes no stage input,
so that the sign-off read no pending row. The repair rounds took 61
minutes, DRC 54.

Routed design (run N's): setup +0.228 ns, hold -0.054 ns, 13 slew, 25
capacitance, 14 antenna nets. Rounds 1 to 3: setup +0.167, -0.088,
+0.059 ns, hold -0.012, +0.020, +0.047 ns, slew 0, 2, 0, capacitance 2, 1,
0, antenna nets 0 in each; 44, 8 and 5 SRAM output buffers. Round 4 found
nothing to repair. The stage kept round 3.

Verdict: ``SIGNOFF PASS demosaic: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``. ``lock`` is not applicable because the
clone has no locked limits beside it to compare; ``signoff run`` compares
them where they are present.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - design, size, structure, bench, gatesim, coverage, mutants, equiv,
       rtl, crossings, goals
     - pass
     - 26,733 cells at synthesis (buffers and ties aside), 98.6% lines,
       96.5% branches, 90% and 90% of mutants
   * - lvs, placement, macros, grid, routing, drc
     - pass
     - 36,819 placed cells, 57.34% utilization, 693,750 um2 of cells, 0
       router markers, 2,400,661 um, 264,292 vias, no DRC marker
   * - ir, power, clocks, corners, constrained, exceptions, sdc, parasitics
     - pass
     - 1.18% (14.1 mV) static drop at 75.63 mW; clock slew 133.5 ps at the
       typical corner
   * - slack
     - pass
     - setup +0.059 ns (slow corner, ``func`` and ``pyroff``,
       ``u_line_scheduler.line_valid`` to ``A_MEN`` of the L0 SRAM
       ``slot[0].half[0]``), hold +0.047 ns (fast corner, into ``A_DIN[11]``
       of the L1 SRAM ``g_difference[0]``)
   * - electrical
     - pass
     - worst slew 0.540 ns against 0.595 ns (slow corner, ``A_DIN[10]`` of
       ``g_level1[1]``), worst SRAM output 56.2 fF against 64 fF
   * - antenna
     - pass
     - no net breaks an antenna rule

Own scripts of run O, all passing (``signoff_status.txt``: signoff 0,
scan_shift 0, fourstate_gate 0, floorplan_check 0, clock_report 0): scan
shift on the final netlist (chains of 839, 839, 839, 839, 840, 761, 762 and
146 flops, no mismatch, ``pwr_req`` high throughout); four-state checks on
the final netlist (five frames match the model, two pyramid, two fallback
and one switched at a ``pwr_good`` fall; 22,039 pyramid cells forced
unknown in three off periods; 42 clamps checked); floorplan check (53.96%
at the floorplan, 57.80% placed, every item passes); clock report at the
slow corner, nominal extraction: registers at 3.261 ns (always-on) and
3.099 ns (pyramid) on average, L0 SRAMs at 2.776 ns and pyramid SRAMs at
2.739 ns, a lead of 0.49 and 0.36 ns.

Run N
-----

A fresh clone at commit 72f7876 with an empty build folder ran ``make
route THREADS=8``; it stopped in the clock tree stage's legalisation
(DPL-0017, ``global_route``, "Trials N7 to N9"). The same checkout was
moved to a181c1e and ``make route`` run again: the content stamps kept
synthesis to placement, and it went through global and detailed routing.
Its global route stage ended at -0.204 ns through a run of seventeen
setup-repair buffers, and the checkout was moved to 719c352 (runs of such
buffers removed) before any later stage ran: the stamps kept synthesis to
global placement, and ``make signoff THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`` reran detailed placement, clock tree, global and
detailed routing, the four repair rounds, GDS, the hand-off views, the
sign-off and the own scripts. Detailed placement to detailed routing took
about 18 minutes, the repair rounds 78, DRC 61.

Routed design: setup +0.228 ns, hold -0.054 ns, 13 slew, 25 capacitance, 14
antenna nets. Rounds 1 to 4: setup -0.438, -0.006, +0.095, +0.236 ns, hold
-0.016, +0.022, +0.038, +0.022 ns, slew 3, 2, 0, 0, capacitance 2, 0, 1,
1, antenna nets 0 in every round (the routed antenna passes placed 21, 20,
16 and 3 diodes). The stage kept round 3.

Verdict: ``SIGNOFF FAIL demosaic (not signed off): 25 passed; failed:
antenna, slack; open: electrical``. Antenna and slack failed only because
their pending rows were still listed, with nothing failing under them; the
rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - design, size, structure, bench, gatesim, coverage, mutants, equiv,
       rtl, crossings, goals
     - pass
     - as in run M
   * - lvs, placement, macros, grid, routing, drc
     - pass
     - 36,760 placed cells, 57.29% utilization, 0 router markers,
       2,402,170 um, 264,600 vias, no DRC marker
   * - ir, power, clocks, corners, constrained, exceptions, sdc, parasitics
     - pass
     - 1.18% (14.1 mV) static drop at 75.62 mW
   * - slack
     - pass but for its pending row
     - setup +0.095 ns (slow corner, ``func`` and ``pyroff``,
       ``u_correct_l1.u_kernel.term[2][2]`` to
       ``g_level[1].cross_field[3][7]``), hold +0.046 ns (fast corner,
       ``raw_data[8]`` to its input register)
   * - antenna
     - pass but for its pending row
     - no net breaks an antenna rule
   * - electrical
     - open
     - one pin over capacitance at the slow corner in every mode:
       ``A_DOUT[29]`` of the L0 SRAM ``slot[3].half[1]``, 67.44 fF against
       64 fF; slew met at every corner

Own scripts of run N, all passing (``signoff_status.txt``: signoff 1,
scan_shift 0, fourstate_gate 0, floorplan_check 0, clock_report 0): scan
shift on the final netlist (chains of 839, 839, 839, 839, 840, 761, 762 and
146 flops, no mismatch, ``pwr_req`` high throughout); four-state checks on
the final netlist (five frames match the model, 22,029 pyramid cells forced
unknown, 42 clamps checked); floorplan check (53.92% at the floorplan,
57.75% placed, every item passes); clock report at the slow corner, nominal
extraction: registers at 3.262 ns (always-on) and 3.109 ns (pyramid) on
average, L0 SRAMs at 2.774 ns and pyramid SRAMs at 2.748 ns, a lead of 0.49
and 0.36 ns.


Run M
-----

A fresh clone at commit 27f2684 with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` through detailed
routing and was stopped in its first repair round, after trial N4 had shown
the cost of the 0.1 ns hold margin (``global_route``). The same checkout was
moved to commit d40d0ed and the command run again: the content stamps kept
every stage up to detailed routing, and make reran the four repair rounds,
GDS, the hand-off views, the sign-off and the own scripts. The repair stage
kept round 3 (routed design: setup -0.203, hold -0.065 ns, 24 slew, 25
capacitance, 12 antenna; rounds 1 to 4: setup -0.098, -0.346, -0.052,
-0.223 ns, hold -0.046, -0.019, +0.006, +0.044 ns, antenna 13, 11, 6, 1).
Its ``runs/signoff.csv`` is in the repository. DRC took 64 minutes.

Verdict: ``SIGNOFF FAIL demosaic (not signed off): 24 passed; failed: drc;
open: antenna, slack, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - design, size, structure, bench, gatesim, coverage, mutants, equiv,
       rtl, crossings
     - pass
     - 26,733 logic cells at synthesis, 98.6% lines, 96.5% branches, 90%
       and 90% of mutants
   * - lvs, placement, macros, grid, routing
     - pass
     - 36,619 placed cells, 57.25% utilization, 0 router markers,
       2,457,675 um, 264,943 vias
   * - ir, power, clocks, corners, constrained, exceptions, sdc, parasitics
     - pass
     - 1.18% (14.2 mV) static drop at 75.9 mW
   * - drc
     - fail
     - no marker; the check fails because the pending row of run L's M2.b
       markers was still listed, and that row is now removed
   * - slack
     - open
     - hold met in every mode and corner (+0.006 ns); setup -0.052 ns at
       the slow corner in ``func`` and ``pyroff``, 6 of 12,513 endpoints
       (TNS -0.142 ns), all in ``u_pyramid/u_correct_l1.u_kernel`` into
       ``g_level[1].cross_field[3]``, 24 stages with ``fanout7053`` and
       ``fanout7158`` (``sg13g2_buf_2``) driving 122 and 133 fF
   * - electrical
     - open
     - slow corner met; 6 pins over slew at the typical (0.506 ns against
       0.476 ns) and fast (0.453 ns against 0.38 ns) corners, BIST inputs
       of ``g_level1[0]`` on ``tie_886_wire``, driven by one
       ``sg13g2_tielo`` beside the L2 SRAM ``g_slot[0]``
   * - antenna
     - open
     - 6 nets (worst 366.2 against 200, ``u_pyramid/row_phase[1]`` on
       Metal3; two L0 SRAM address and data nets among them)

Own scripts of run M, all passing (``signoff_status.txt``: signoff 1,
scan_shift 0, fourstate_gate 0, floorplan_check 0, clock_report 0):

- scan shift on the final netlist: chains of 839, 839, 839, 839, 840, 761,
  762 and 146 flops, no mismatch, ``pwr_req`` high throughout
- four-state checks on the final netlist: five frames match the model (two
  pyramid, two fallback, one switched at a ``pwr_good`` fall), 22,278
  pyramid cells forced unknown in three off periods, 42 clamps checked
- floorplan check: 53.93% at the floorplan, 57.70% placed, every item
  passes
- clock report (slow corner, nominal extraction): registers at 3.263 ns
  (always-on) and 3.096 ns (pyramid) on average, L0 SRAMs at 2.866 ns and
  pyramid SRAMs at 2.803 ns, a lead of 0.40 and 0.29 ns


Run L
-----

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a fresh
clone at commit 30d3636 (routed-design repair rounds with 30% slew,
capacitance and antenna margins and no ``sg13g2_buf_1`` in slew,
capacitance and setup repair) with an empty build folder, run through
without a stop. Its ``runs/signoff.csv`` was not taken into the repository
(run H's is). DRC took 66 minutes.

Verdict: ``SIGNOFF FAIL demosaic (not signed off): 24 passed; failed: drc;
open: antenna, slack, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - design, size, structure, bench, gatesim, coverage, mutants, equiv,
       rtl, crossings
     - pass
     - 26,733 logic cells at synthesis, 98.6% lines, 96.5% branches, 90%
       and 90% of mutants
   * - lvs, placement, macros, grid, routing
     - pass
     - 36,276 placed cells, 56.51% utilization, 0 router markers,
       2,445,987 um, 263,509 vias
   * - clocks, corners, parasitics, constrained, exceptions, sdc, goals
     - pass
     - clock latency 3.057 ns, skew 0.418 ns, port skew 0.237 ns, clock
       slew 132.6 ps at the typical corner
   * - power, ir
     - pass
     - 75.1 mW on the workload, 1.18% static drop (14.2 mV on VSS)
   * - slack
     - open
     - hold met in every mode and corner (+0.035 ns); setup -0.301 ns at the
       slow corner in ``func`` and ``pyroff``, 1 of 12,513 endpoints:
       ``u_line_scheduler.line_valid`` into ``A_MEN`` of the L0 SRAM
       ``slot[0].half[1]`` through 13 stages (``fanout6915``, an
       ``sg13g2_buf_2`` driving 151 fF, and ``fanout777``, an
       ``sg13g2_buf_1`` driving 85 fF, both from the global route stage)
   * - electrical
     - open
     - slow corner: 2 pins over slew (L0 SRAM ``A_DIN[2]``, 0.612 ns
       against 0.595 ns), 6 over capacitance (L1 SRAM ``A_DOUT`` pins,
       worst 78.9 fF against 64 fF); typical corner 3 over capacitance;
       fast corner 6 over slew (BIST inputs of ``g_level1[0]``, 0.395 ns
       against 0.38 ns)
   * - antenna
     - open
     - 6 nets over the ratio (worst 371.8 against 200, ``net2160`` on
       Metal4)
   * - drc
     - fail
     - 2 M2.b markers at (377.64, 1,023.12) and (512.52, 1,023.12) um on the
       top edge of the L0 SRAM ``slot[3].half[0]`` (mirrored about x), each
       a corner-to-corner spacing of 0.2099 um within the Metal2 of one net
       where a jog from an off-track SRAM pin meets the next track
       (:doc:`routing`, Metal2 notches at SRAM pin edges; run H had the
       first of them too)

Own scripts of run L, all passing (``signoff_status.txt``: signoff 1,
scan_shift 0, fourstate_gate 0, floorplan_check 0, clock_report 0; make
exited 2 on sign-off's verdict alone):

- scan shift on the final netlist: chains of 839, 839, 839, 839, 840, 761,
  762 and 146 flops shift with no mismatch and no unknown, ``pwr_req`` high
  throughout; the script's faults are detected
- four-state checks on the final netlist: no control output unknown after
  reset; five 128 x 32 frames match the model (two pyramid, two fallback,
  one switched at a ``pwr_good`` fall), 22,253 pyramid cells forced unknown
  in three off periods, 42 clamps checked
- floorplan check on the final database: 53.81% at the floorplan, 56.96%
  placed (fill left out), L0 channels 60.12 um, every item passes
- clock report (slow corner, nominal extraction): registers at 3.257 ns
  (always-on) and 3.093 ns (pyramid) on average, L0 SRAMs at 2.777 ns and
  pyramid SRAMs at 2.793 ns, a lead of 0.48 and 0.30 ns

Run K
-----

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a fresh
clone at commit 25f36ca (routed-design repair in three rounds, each routing
the whole design again) with an empty build folder, run through without a
stop. Its ``runs/signoff.csv`` was not taken into the repository (run H's
is). DRC took 69 minutes.

Verdict: ``SIGNOFF FAIL demosaic (not signed off): 24 passed; failed: drc;
open: antenna, slack, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - design, size, structure, bench, gatesim, coverage, mutants, equiv,
       rtl, crossings
     - pass
     - 26,733 logic cells at synthesis, 98.6% lines, 96.5% branches, 90%
       and 90% of mutants
   * - lvs, placement, macros, grid, routing
     - pass
     - 35,749 placed cells, 56.36% utilization, 0 router markers,
       2,445,350 um, 262,137 vias
   * - clocks, corners, parasitics, constrained, exceptions, sdc, goals
     - pass
     - clock latency 3.057 ns, skew 0.481 ns, port skew 0.246 ns, clock
       slew 123.8 ps at the typical corner
   * - power, ir
     - pass
     - 75.0 mW on the workload, 1.18% static drop (14.2 mV on VSS)
   * - slack
     - open
     - hold met in every mode and corner (+0.028 ns); setup -0.004 ns at the
       slow corner in ``func`` and ``pyroff``, 1 of 12,513 endpoints:
       ``u_line_scheduler.line_valid`` into ``A_MEN`` of the L0 SRAM
       ``slot[0].half[0]``, through ``fanout779`` and ``wire6561``, two
       ``sg13g2_buf_1`` driving 75 and 57 fF; the SRAM's clock arrives
       0.77 ns before ``line_valid``'s
   * - electrical
     - open
     - slow corner: 40 pins over slew (worst 1.229 ns at ``_09179_/A``
       against 1 ns), 40 over capacitance (SRAM ``A_DOUT`` pins, worst
       94.3 fF against 64 fF); typical corner 6 over slew (BIST inputs of
       the L1 SRAM ``g_level1[0]``, 0.656 ns against 0.476 ns) and 17 over
       capacitance; fast corner 6 and 7
   * - antenna
     - open
     - 13 nets over the ratio (worst 548.0 against 200,
       ``u_pyramid/net1612`` on Metal3)
   * - drc
     - fail
     - 1 M2.b marker (Metal2 space 0.21 um) at (1,689.72, 1,023.12) um: a
       corner-to-corner spacing of 0.2099 um at the top edge of the L1 SRAM
       ``g_level1[0]`` (mirrored about x), read at the time as SRAM metal
       that the abstract does not show; it is a notch within one net's
       Metal2 at an SRAM pin (:doc:`routing`, Metal2 notches at SRAM pin
       edges). Runs E, G and H had one such marker at the same height, run
       I none. The deck's
       back-end report also holds the 2,904 M2.b markers at the L0 seams,
       which the check does not count

Own scripts of run K, all passing (``signoff_status.txt``: signoff 1,
scan_shift 0, fourstate_gate 0, floorplan_check 0, clock_report 0; make
exited 2 on sign-off's verdict alone):

- scan shift on the final netlist: chains of 839, 839, 839, 839, 840, 761,
  762 and 146 flops shift with no mismatch and no unknown, ``pwr_req`` high
  throughout; the script's faults are detected
- four-state checks on the final netlist: no control output unknown after
  reset; five 128 x 32 frames match the model (two pyramid, two fallback,
  one switched at a ``pwr_good`` fall), 22,241 pyramid cells forced unknown
  in three off periods, 42 clamps held
- floorplan check on the final database: 53.75% at the floorplan, 56.81%
  placed (fill left out), L0 channels 60.12 um, every item passes
- clock report (slow corner, nominal extraction): registers at 3.261 ns
  (always-on) and 3.092 ns (pyramid) on average, L0 SRAMs at 2.763 ns and
  pyramid SRAMs at 2.789 ns, a lead of 0.50 and 0.30 ns

Run I
-----

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a fresh
clone at commit 281350f (ports buffered at their pins, the routed-design
repair's antenna step with diodes only) with an empty build folder, run
through without a stop. The routed-design repair stopped on 12 router
shorts and the stage kept the routed design. It was started after run H had
reached sign-off; its ``runs/signoff.csv`` was not taken into the
repository (run H's is).

Verdict: ``SIGNOFF FAIL demosaic (not signed off): 24 passed; failed: drc;
open: antenna, slack, electrical``. The drc check failed only on the
pending row of run H's M2.b marker: the kit deck found no marker in run I's
GDS, and the row has since been removed. DRC took 69 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - design, size, structure, bench, gatesim, coverage, mutants, equiv,
       rtl, crossings, lvs, placement, macros, grid, routing, clocks,
       corners, parasitics, constrained, exceptions, sdc, goals, power, ir
     - pass
     - 35,209 placed cells, 56.23% utilization, 0 router markers,
       2,426,486 um, 260,048 vias; 74.9 mW, 1.18% static drop (14.2 mV)
   * - drc
     - no marker (failed on the stale pending row only)
     - 3 of 4 items passed, the fourth being the pending row
   * - slack
     - open
     - setup -0.250 ns at the slow corner in ``func`` and ``pyroff`` (3
       endpoints, 0.578 ns in all, from ``u_line_scheduler.line_valid``
       into ``A_MEN`` of an L0 SRAM in channel 0); hold -0.045 ns at the slow
       corner (4 endpoints), -0.043 ns at the fast corner (51 endpoints)
   * - electrical
     - open
     - 101 pins over slew at the slow corner (worst 1.575 ns), 51 over
       capacitance (worst 135.7 fF at an L1 SRAM output); every port item
       passes
   * - antenna
     - open
     - 19 nets over the ratio (worst 378.1 against 200)

Own scripts of run I: scan shift 0, four-state 0, clock report 0, and the
floorplan check failed (exit 2) on its scan-chain trace: a repair buffer
stood before the new port buffer of scan_out[0] to [2], and the check
stepped back through one buffer only. The check follows every buffer from
commit 45c3222 on; run on run I's final database outside make, it passes
(53.70% at the floorplan, 56.67% placed, chains of 839, 839, 839, 839, 840,
761, 762 and 146 flops).

Run H
-----

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a fresh
clone at commit da78aaa with an empty build folder, run through without a
stop. The routed-design repair stopped on 24 router violations and the
stage kept the routed design, so the run judged that design. The lock check
found no locked limits beside the clone, as in CI. ``make signoff`` exited
0: every miss is on the pending list.

Verdict: ``SIGNOFF OPEN demosaic (not signed off): 24 passed; open:
antenna, drc, slack, electrical``. DRC took 68 minutes. The run wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - design, size, structure, bench, gatesim, coverage, mutants
     - pass
     - 26,733 logic cells at synthesis, 98.6% lines, 96.5% branches, 90%
       and 90% of mutants
   * - equiv, rtl, crossings, lvs
     - pass
     - the rtl comparison rests on random cycles for 3 of 20,536 points
   * - placement, macros, grid, routing
     - pass
     - 35,246 placed cells, 56.22% utilization, 0 router markers,
       2,414,391 um, 260,661 vias
   * - clocks, corners, parasitics, constrained, exceptions, sdc, goals
     - pass
     - clock latency 3.057 ns, skew 0.436 ns
   * - power, ir
     - pass
     - 74.8 mW on the workload, 1.18% static drop (14.1 mV)
   * - slack
     - open
     - setup met in every mode and corner (+0.037 ns at the slow corner);
       hold -0.062 ns at the slow corner (8 endpoints), -0.056 ns at the
       fast corner (73 endpoints, 1.081 ns in all), -0.042 ns at the
       typical corner (11), worst ``u_line_store_l0.left[0][4]`` to
       ``u_line_scheduler.fallback_slot[5]``, in all three modes
   * - electrical
     - open
     - 112 pins over slew at the slow corner (worst 1.515 ns at
       ``u_pyramid/hold4980/A``), 51 over capacitance (worst 101.2 fF at an
       L1 SRAM output); 10 ports without a buffer (``rgb_data[8]``,
       ``rgb_data[13]``, ``scan_out[0]`` to ``[7]``)
   * - antenna
     - open
     - 19 nets over the ratio (worst 313.6 against 200, ``net300`` on
       Metal4)
   * - drc
     - open
     - 1 M2.b marker at (377.64, 1,023.12) um on the top edge of an L0
       SRAM; no NW.b1 marker

Own scripts of run H, all passing (``signoff_status.txt``: signoff 0,
scan_shift 0, fourstate_gate 0, floorplan_check 0, clock_report 0):

- scan shift on the final netlist: chains of 839, 839, 839, 839, 840, 761,
  762 and 146 flops, no mismatch, ``pwr_req`` high throughout;
- four-state reset and off-on on the final netlist: five 128 x 32 frames
  in and out (two pyramid, two fallback, one switched at a ``pwr_good``
  fall), 22,254 pyramid cells forced unknown in three off periods;
- floorplan check: 53.73% at the floorplan, 56.66% placed;
- clock report at the slow corner (nominal extraction): always-on
  registers 3.259 ns mean (spread 0.400), pyramid registers 3.093 ns
  (0.322), L0 SRAMs 2.757 ns (0.080), pyramid SRAMs 2.795 ns (0.359), so
  the SRAM clocks lead their registers by 0.50 and 0.30 ns.

Run G
-----

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in a fresh
clone at commit 35082a6 with an empty build folder, run through without a
stop. The lock check found no locked limits beside the clone, as in CI.

Verdict: ``SIGNOFF FAIL demosaic (not signed off): 23 passed; failed:
routing; open: antenna, drc, slack, electrical``. DRC took 66 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - design, size, structure, bench, gatesim, coverage, mutants
     - pass
     - 26,733 logic cells, 98.6% lines, 96.5% branches, 90% and 90% of
       mutants
   * - equiv, rtl, crossings, lvs
     - pass
     - the rtl comparison rests on random cycles for 3 of 20,536 points
   * - placement, macros, grid, clocks, power, ir
     - pass
     - 35,695 placed cells, 56.22% utilization; 75.1 mW; 1.20% static drop
       (14.4 mV)
   * - routing
     - fail
     - 9,905 min-area markers (Metal2 8,157, Metal3 1,317, Metal4 430) and
       one NS Metal marker at (400.85, 136.75) um: the routed-design repair
       wrote its database after ``extract_parasitics``, which drops the
       router's patches (fixed in 874104d)
   * - slack
     - open
     - setup -0.684 ns at the slow corner in ``func`` and ``pyroff`` (24 of
       12,513 endpoints, 3.707 ns in all), worst from
       ``u_line_scheduler.row_slot[8]`` into ``A_ADDR[4]`` of an L0 SRAM of
       channel 1 through a hold buffer driving 128 fF; hold -0.018 ns at an
       L2 SRAM address (4 endpoints, fast corner, all modes)
   * - electrical
     - open
     - 136 pins over slew at the slow corner (worst 1.61 ns at ``A_DIN[41]``
       of both channel-0 SRAMs, limit 0.595 ns), 71 over capacitance (L0 and
       L1 SRAM outputs up to 108 fF against 64); 17 output ports without a
       buffer between logic and pin
   * - antenna
     - open
     - 15 nets over the ratio (worst 218.4 against 200)
   * - drc
     - open
     - no NW.b1 marker (the rows now keep 2.5 um below SRAMs); 30,431
       M2.d, 3,435 M3.d and 868 M4.d minimum-area markers (the dropped
       patches); 2 M2.a at (400.85, 136.75) um; 1 M2.b at (512.52,
       1,023.12) um at the top edge of an L0 SRAM

Own scripts of run G, all passing (``signoff_status.txt``: signoff 1,
scan_shift 0, fourstate_gate 0, floorplan_check 0, clock_report 0). Clock
report at the slow corner: always-on registers 3.202 ns mean (spread 0.356),
pyramid registers 3.116 ns (0.322), L0 SRAMs 2.743 ns (0.287), pyramid SRAMs
2.755 ns (0.059), so the SRAM clocks lead by 0.46 and 0.36 ns.

The flow's own extraction of the final database gave setup -0.140 ns where
sign-off gave -0.684 ns: sign-off's slow-corner parasitics carry the
capacitance unit 1.12 pF (0.88 at the fast corner). Loading sign-off's slow
SPEF into the flow's timing session reproduced -0.684 ns (scratch session).

Run E's electrical check also failed its port-buffer item (23 output ports
without a buffer), which the record of run E below had left out.

Run E
-----

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` was run in
a fresh clone with an empty build folder (flow at commit 0e1891b, see
``runs/global_route.rst`` for the two restarts). The design was built to
GDS and the hand-off views, then ``signoff run signoff/demosaic.toml
--record`` checked it over every check, the three modes and the slow,
typical and fast corners, and the project's own scripts ran on the final
netlist and database. The routed-design repair stopped on its placement
check and the stage kept the routed design, so the run judged that design.
The lock check found no locked limits beside the clone, as in CI.

Verdict: ``SIGNOFF FAIL demosaic (not signed off): 23 passed; failed:
clocks; open: antenna, drc, slack, electrical``. The clocks check itself
passed on every item. It failed only because ``signoff/pending`` still held
the clock slew row of run C, which has since been removed. The run wrote
``runs/signoff.csv``. DRC took 81 minutes of the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - design, size, structure, bench, gatesim, coverage, mutants
     - pass
     - 26,733 logic cells at synthesis, 20 gate-level items, 98.6% lines,
       96.5% branches, 90% and 90% of mutants (5 survivors, as in run C)
   * - equiv, rtl, crossings
     - pass
     - the rtl comparison rests on random cycles for 2 of 20,536 points
   * - placement, macros, grid, routing
     - pass
     - 36,272 placed cells, 56.44% utilization, 0 router markers
   * - power, ir
     - pass
     - 75.3 mW on the workload, 1.19% static drop (14.3 mV on VSS; VDD
       0.60%, VDD_PYR 0.48%)
   * - corners, parasitics, constrained, exceptions, sdc, lvs, goals
     - pass
     -
   * - clocks
     - fail (stale pending row only)
     - every clock item passes, the typical-corner clock slew included
   * - slack
     - open
     - setup -2.642 ns at the slow corner in ``func`` and ``pyroff`` (97 of
       12,513 endpoints, worst from ``u_line_scheduler.line_valid`` into an
       L0 SRAM address in channel 0); hold -0.126 ns at the L0 SRAM write
       data (3 endpoints at the fast corner, all modes)
   * - electrical
     - open
     - 257 pins over slew (worst 3.93 ns at an L0 SRAM input of channel 0),
       88 over capacitance (L0 SRAM outputs of channel 0 up to 547 fF)
   * - antenna
     - open
     - 154 nets over the ratio (worst 271.0 against 200)
   * - drc
     - open
     - 3 NW.b1 markers at y = 1,082.25 um below the upper SRAM of each top
       pair, 1 M2.b marker at (1,689.72, 1,023.12) um

Against run C, setup improved from -5.013 to -2.642 ns (369 to 97
endpoints), hold from -0.421 to -0.126 ns (302 to 3 endpoints), slew misses
from 1,017 to 257 pins and the worst antenna ratio from 610.8 to 271.0,
while the antenna count rose from 110 to 154 nets. The remaining timing and
slew misses lie at L0 channel 0, whose nets run round the column
(``runs/global_route.rst``).

Own scripts of run E, in the same ``make signoff`` on the final netlist as
``make views`` writes it and on the final database, all passing
(``build/demosaic/signoff_status.txt``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``tests/scan/run.sh --fault``
     - pass: chains of 839, 839, 839, 839, 840, 761, 762 and 146 flops
       shift with no mismatch, ``pwr_req`` high throughout, and the
       script's faults are detected
   * - ``tests/fourstate/run.sh --netlist``, reset and off-on
     - pass: no control output unknown after reset; five 128 x 32 frames
       match the model (two pyramid, two fallback, one switched at a
       ``pwr_good`` fall), 21,920 pyramid cells forced unknown while off
   * - ``make check-final``
     - pass: 53.60% at the floorplan, 56.88% placed (fill left out), every
       item of the floorplan check
   * - ``make clock-report``
     - slow corner: registers at 3.214 ns (always-on) and 3.124 ns (pyramid)
       on average, with spreads of 0.194 and 0.330 ns; L0 SRAMs at 2.831 ns
       (spread 0.654 ns, one SRAM 0.03 ns after its registers' mean),
       pyramid SRAMs at 2.759 ns

Run C
-----

The first whole sign-off run judged the routed design of run C (flow at
commit 8f3b0c5, twelve threads) from a working build folder.

Verdict of run C
~~~~~~~~~~~~~~~~

``SIGNOFF FAIL demosaic (not signed off): 24 passed; failed: antenna, drc,
slack, clocks, electrical``. Frozen, rebuilt, levels and faults list nothing
for this block, and record was written by this run (``runs/signoff.csv``).
DRC with the extra rules took 57 minutes of the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock, design, size, structure
     - pass
     - 26,733 logic cells at synthesis, of 62,000
   * - bench, gatesim, coverage, mutants
     - pass
     - 10 RTL runs, 20 gate-level items, 98.6% lines, 96.5% branches,
       90% and 90% of mutants
   * - equiv, rtl, crossings
     - pass
     - the rtl comparison rests on random cycles for 3 of 20,536 points
   * - placement, macros, grid, routing
     - pass
     - 34,882 placed cells, 55.97% utilization, 0 router markers
   * - power, ir
     - pass
     - 75.3 mW on the workload, 1.15% static drop (13.8 mV)
   * - corners, parasitics, constrained, exceptions, sdc
     - pass
     -
   * - lvs
     - pass
     - the SRAMs are the kit's black boxes
   * - drc
     - fail
     - 4 markers of NW.b1 (p-well between n-wells of different nets under
       1.8 um) at y = 1,082.25 um, below the upper SRAMs of the top pairs
       (x = 308.6, 1,334.1, 1,983.8 um and one more), where the rows stop at
       the 1 um macro halo. The deck's raw back-end report also holds 2,904
       M2.b markers at the three back-to-back seams of the L0 column (the
       SRAMs' Metal2 0.05 um apart), which the check does not count
   * - slack
     - fail
     - setup -5.013 ns at the slow corner in ``func`` and ``pyroff`` (369 of
       12,513 endpoints, in the level-1 correction); hold -0.421 ns at
       the L0 SRAM write data (302 endpoints at the fast corner), in all
       three modes; ``shift`` setup +6.047 ns
   * - electrical
     - fail
     - 1,017 pins over slew at the slow corner (worst 5.27 ns behind a
       ``sg13g2_nand3_1``), 101 over capacitance (L0 SRAM outputs up to
       230 fF against 64 fF)
   * - clocks
     - fail
     - one register clock pin at 218 ps slew at the typical corner (limit
       150 ps); clock skew 0.83 ns
   * - antenna
     - fail
     - 110 nets over the ratio (worst 610.8 against 200)
   * - record
     - written by this run (``runs/signoff.csv``)
     -

Own scripts, run C
~~~~~~~~~~~~~~~~~~

Run on the final netlist as ``make views`` writes it (fill left out)
and database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``tests/scan/run.sh``
     - pass: chains 0 to 7 of 839, 839, 839, 839, 840, 761, 762 and 146
       flops shift with no mismatch, ``pwr_req`` high throughout (45 s)
   * - ``tests/fourstate/run.sh --netlist``, reset
     - pass: no control output unknown after reset
   * - ``tests/fourstate/run.sh --netlist``, off-on
     - pass: five 128 x 32 frames match the model (two pyramid, two
       fallback, one switched at a ``pwr_good`` fall), 21,250 pyramid cells
       forced unknown while off, 42 clamps held (242 s)
   * - ``make check-final`` (floorplan check on the final database)
     - pass: keep-out, utilization (53.47% at the floorplan, 56.41% placed,
       fill left out), macros, channels, fence, pin sides, routing layers
       and chains
   * - ``make clock-report``
     - the arrival table in ``runs/clock_tree.rst``

Within ``make signoff`` the four-state step was called with an option that
the script no longer takes, and the floorplan check stopped on the routed
wires (the Python API has no ``dbWireShapeItr``) and then counted fill as
placed area. All three were fixed at commit 40999ef and the scripts were
run again outside make on the same netlist and database, with the scan
simulation's three faults detected.

What failed in run C and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DRC markers come from the floorplan: the macro halo of 1 um in y is
narrower than the 1.8 um of p-well that the rule wants between the rows'
n-well and an SRAM's (reasoned from the markers' places). A halo of 2 um should clear it, which was not tried. The M2.b markers at the L0
seams, which the check does not count, would need a seam gap, and with it a
core one row taller, because the 60 um channels leave only 0.46 um.

The setup, slew and capacitance misses have one cause. Repair ran on
placement parasitics, and the global route made some nets much longer than
their Steiner estimate, so cells sized for short wires drive long ones.
The hold misses are at the L0 SRAMs' write data, whose clock lost its lead
in routing. The antenna misses remain because the tool's diode repair could
not legalise its diodes next to the exclusive fence. Each miss stands in
``signoff/pending`` with its figure.
