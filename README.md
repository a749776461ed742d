# Vouzela-DMS demosaic engine

Vouzela-DMS is the Laplacian-pyramid demosaic engine of an HD endoscope video
processor. It takes 12-bit Bayer raw at one pixel per cycle of the 137 MHz
pixel clock and gives 36-bit RGB with the same framing, in IHP SG13G2, as one
flat block with 14 SRAMs. The pyramid (downsampling, level-2 chroma, two
edge-directed corrections and fusion) sits on the switched supply VDD_PYR,
and a bilinear fallback on VDD keeps video flowing while VDD_PYR is removed.

![Layout](runs/layout.png)

**The block is not signed off.** `make signoff` has been run from a clean
checkout at one commit; the latest such run is run L at commit `30d3636`,
whose flow is the one at the head of the repository (later commits change
only the run records and documents). It builds the design to GDS and the
hand-off views and runs the whole sign-off in all three modes with the
project's own scripts. Its verdict is `SIGNOFF FAIL`: 24 checks pass
(function, logic, placement, routing, LVS, grid, clocks, IR drop, power
among them). Hold is met in every mode and corner; setup misses by
0.301 ns at one endpoint (`u_line_scheduler.line_valid` into an L0 SRAM's
`A_MEN`); 14 pins over slew or capacitance and 6 antenna nets miss, and DRC fails on 2 Metal2 spacing markers at an L0 SRAM edge.
Run K at commit `25f36ca`, whose routed-design repair had no margins, came
within 0.004 ns of setup on the same path but left 40 slew and 40
capacitance misses at the slow corner and 13 antenna nets. The earlier
clean runs H (`da78aaa`) and I (`281350f`) are in `runs/` too.

## Targets and results

Layout and sign-off figures come from run L, a `make signoff` in a fresh
clone with an empty build folder at commit `30d3636`, run through without a
stop (`runs/runs.rst`, `runs/global_route.rst`, `runs/signoff.rst`);
function figures from the bench in the same run. Runs I, K and L share the
flow up to detailed routing (same figures to the digit); K and L differ in
the routed-design repair. Run K's figures, where they differ, follow in
brackets as "K:".

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.000 | bench `test=workload` |
| latency | at most 4 line times + 64 cycles (8,064) | 4,053 cycles (2 line times + 53) | bench `test=workload` |
| function | bench against the reference model | the bench passes on the RTL (14 of 14 items), 20 of 20 gate-level items pass | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 98.6% lines, 96.5% branches | sign-off `coverage` |
| mutants | 85% and 70% caught | 90% and 90%, 5 survivors (see below) | sign-off `mutants` |
| size | about 31,000 instances, ceiling 62,000 | 26,733 logic cells at synthesis, 36,276 placed cells without fill (K: 35,749) | sign-off `size`, `placement` |
| utilization | 53% at the floorplan | 53.03% at the floorplan, 56.51% routed (K: 56.36%) | `make floorplan`, sign-off `placement` |
| L0 channel height | at least 60 um | 60.12 um | `make floorplan` |
| placed setup, slow corner, `func` | WNS no worse than -0.365 ns | -0.188 ns (maximum RC) | run L placement |
| setup, all modes and corners | not negative | -0.301 ns at the slow corner in `func` and `pyroff`, 1 endpoint (`u_line_scheduler.line_valid` into `A_MEN` of an L0 SRAM in channel 0) (K: -0.004 ns, 1 endpoint, same path) | sign-off `slack` (missed) |
| hold, all modes and corners | not negative | met (K: met) | sign-off `slack` |
| slew and capacitance | Liberty's and 1 ns | slow corner: 2 pins over slew (L0 SRAM `A_DIN[2]`, 0.612 ns against 0.595 ns) and 6 over capacitance (L1 SRAM `A_DOUT` pins, worst 78.9 fF against 64 fF); typical corner 3 over capacitance; fast corner 6 over slew (BIST inputs of an L1 SRAM, 0.395 ns against 0.38 ns) (K: 40 and 40 at the slow corner) | sign-off `electrical` (missed) |
| clock slew at typical | at most 150 ps | met | sign-off `clocks` |
| SRAM clock lead | about 0.4 ns before the registers | 0.48 ns (L0), 0.30 ns (pyramid) at the slow corner, nominal extraction | `make clock-report` |
| routing | no router marker, no open or short | 0 markers, 2,445,987 um, 263,509 vias | sign-off `routing` |
| antennas | none over the ratio | 6 nets over (worst ratio 371.8 against 200, `net2160` on Metal4) (K: 13, worst 548.0) | sign-off `antenna` (missed) |
| static IR drop | 1.6% at the workload power | 1.18% (14.2 mV) at 75.1 mW | sign-off `ir`, `power` |
| DRC and LVS | no marker, every pin on its net | LVS passes. DRC: 2 M2.b markers (Metal2 space) at (377.64, 1,023.12) and (512.52, 1,023.12) um on the top edge of an L0 SRAM (missed) (K: 1 such marker on an L1 SRAM) | sign-off `drc`, `lvs` |
| scan shift, every chain | each chain shifts, `pwr_req` high | passes on the final netlist: 8 chains, 5,865 flops, no mismatch | `tests/scan/run.sh` |
| four-state off-on on the netlist | clamps hold, frames match | passes on the final netlist: 5 frames match the model, 22,253 pyramid cells forced unknown while off | `tests/fourstate/run.sh --netlist` |

## RTL freeze

The RTL is frozen at commit `fa06943` (the files under `rtl/` have not
changed since). The first full pass called for no RTL change: its misses are
in the layout and the flow. The die is 2,426.76 x 1,213.38 um and the core
runs from (10.08, 11.34) to (2,416.32, 1,202.04) um, sized for 53%
utilization at the first synthesis. Synthesis gives 26,737 cells with buffers
aside (6,490 always-on, 20,247 in the pyramid, 5,865 flip-flops) and 14
SRAMs. Later RTL changes need a reason from a report, a review finding or a
failing test.

## Closed and open

Closed:
- specification, interface, integration notes and review table (`doc/`)
- bit-exact reference model with exact-capacity line buffers (`model/`)
- full RTL of every unit, `EDGE_DIRECTIONS` = 8, frozen (above)
- top-level testbench of ten runs, coverage and mutants; the bench also
  passes on the synthesized and final netlists
- constraints for `func`, `pyroff` and `shift`, and the UPF
- own flow from synthesis to GDS: floorplan by query, two-domain grid, scan
  swap and eight chains, placement with the L0 and L1 channels kept free and
  the ports buffered, clock tree with the SRAM clocks led and one clock
  buffer at each SRAM channel's mouth, repair on global-route parasitics,
  antenna jumpers and diodes at global route, detailed routing, a
  routed-design repair stage, GDS, and the hand-off views (LEF, Liberty for
  both power states, netlists, SPEF, SDC by mode, pin order), each read back;
  the slow and fast corners are timed at the specification's maximum and
  minimum RC throughout
- hold in every mode and corner, routing, LVS, grid, clocks, IR drop and
  power at sign-off (runs K and L); setup in every mode and corner in run H
- routed-design repair: runs in rounds, each routing the whole design again
  with the global route stage's adjustments; it ends with no router marker
  in every round of runs K and L (the incremental route of runs H and I
  left shorts, `runs/global_route.rst`)
- own checks: floorplan check, scan shift simulation, four-state checks on
  the RTL and on a netlist, clock arrival report, each with faults
- `make signoff` from a clean checkout at one commit (runs H, I, K and L)

Open:
- setup: one endpoint misses in run L by 0.301 ns in `func` and `pyroff`
  (K: 0.004 ns), from `u_line_scheduler.line_valid` into `A_MEN` of an L0
  SRAM in channel 0: 13 stages with long nets from the scheduler into the
  channel (two weak buffers of the global route stage among them), the
  SRAM's large input setup (0.43 ns) and its clock 0.5 ns ahead of the
  registers'. The routed-design repair met it before each round's reroute
  (+0.072 ns in run L's third round), and the reroute moved it between
  +0.07 and -0.30 ns from round to round; the rounds do not converge on it.
  A fix needs the path shortened before routing (the scheduler placed
  nearer the L0 column, or its enable fanout buffered by placement), which
  was not tried
- slew and capacitance in run L: 2 slew and 6 capacitance pins at the slow
  corner (L0 SRAM `A_DIN[2]` at 0.612 ns against the SRAM's 0.595 ns; L1
  SRAM `A_DOUT` pins up to 78.9 fF against 64 fF), 3 capacitance pins at
  the typical corner and 6 slew pins at the fast corner (BIST inputs of an
  L1 SRAM, 0.395 ns against 0.38 ns). The repair commands size the buffers
  that they add with no parasitics for the new nets; the repair stage now
  keeps 30% margins and adds no `sg13g2_buf_1`
- antennas: 6 nets over the ratio in run L (worst 371.8); each repair round
  adds diodes for the routed ratio, and the new routes of the round put
  other nets over it
- DRC: 2 M2.b markers in run L at (377.64, 1,023.12) and (512.52,
  1,023.12) um (K: one at (1,689.72, 1,023.12)), each a corner-to-corner
  Metal2 spacing of 0.2099 um against 0.21 between a routed shape just
  above an SRAM mirrored about x and a Metal2 corner inside the SRAM's GDS
  that its abstract does not show; runs E, G and H had one at the same
  height, run I none. Not fixed. The kit deck's own back-end report also
  holds M2.b markers at the seams where two L0 SRAMs stand back to back;
  the sign-off check does not count them (both sides are the kit's
  black-box SRAMs)
- hold buffers: about 2,700 at the tree stage, most from the clock-path
  derate over a 3 ns insertion delay
- the grid has no Metal5 straps over the cell rows, so rows are fed from
  TopMetal1 by via stacks alone; the drop is within its limit
- the clock report and the hand-off SPEF use the nominal extraction; the
  hand-off Liberty views scale it by their corner's capacitance factor
- five surviving mutants, each shown unobservable at the ports: the clamp of
  one RGB bit (a clamped value is never selected), a lost reset of
  `start_wait` in `correct_l0` (it is cleared by the first edge of the domain
  reset), the written-line mask of the level-1 middle row (the masked row is
  always invalid), an extra level-0 fallback read (unused), and the domain-up
  flag during the 16-cycle domain reset (shorter than the status delay)
- weaknesses found along the way: the UPF is not read by a full power-aware
  tool; the scan port budgets (40% of the period) are the project's own
  choice; the `pwr_good` to clamp path is asynchronous and untimed; a
  stalled input frame only ends at `rst_n`; the off-state Liberty is not
  checked against a simulation; the scan shift simulation covers shift, not
  capture; the flow's placement estimates still use the platform's wire RC,
  scaled by the corner factor, not a fit to the extraction

## Build and test

Tools: Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog
13, Python 3 with NumPy, the IHP SG13G2 PDK in `$PDK_ROOT` and the flow
platform files in `$FLOW_HOME`, and the installed sign-off command `signoff`,
which the project needs for its checks. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

The test command, which CI runs, is:

    make ci-check

It runs the model's tests, the unit benches, the four-state checks on the
RTL, `signoff run signoff/demosaic.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan check script and
its faults, and the scan shift simulation and gate-level four-state checks on
the placed netlist, each with its faults.

`make final` builds the routed database and GDS under `build/demosaic/`,
`make views` the hand-off views (see `doc/integration.rst`), and
`make signoff` rebuilds everything and runs the whole sign-off with the
project's own scripts. Run records are in `runs/`.
