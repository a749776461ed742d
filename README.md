# Vouzela-DMS demosaic engine

Vouzela-DMS is the Laplacian-pyramid demosaic engine of an HD endoscope video
processor. It takes 12-bit Bayer raw at one pixel per cycle of the 137 MHz
pixel clock and gives 36-bit RGB with the same framing, in IHP SG13G2, as one
flat block with 14 SRAMs. The pyramid (downsampling, level-2 chroma, two
edge-directed corrections and fusion) sits on the switched supply VDD_PYR,
and a bilinear fallback on VDD keeps video flowing while VDD_PYR is removed.

![Layout](runs/layout.png)

**The block is not signed off.** `make signoff` has been run from a clean
checkout (run E): it builds the design to GDS and the hand-off views and runs
the whole sign-off in all three modes with the project's own scripts.
Function, logic, placement, routing, LVS, grid, IR drop and power pass, and
every clock item passes. Setup, hold, slew and capacitance, antennas and DRC
miss (see below and `signoff/pending`), and the clock check failed only on a
pending row that the run showed to be stale, since removed.

## Targets and results

Layout and sign-off figures come from run E, a `make signoff` in a clean
checkout with the flow at commit `0e1891b` (`runs/runs.rst`,
`runs/global_route.rst`, `runs/signoff.rst`); function figures from the
bench in the same run. The run stopped twice in the global-route stage and
was continued in the same checkout after each fix. Later commits change the
routed-design repair stage, which kept the routed design in run E, and the
documents.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.000 | bench `test=workload` |
| latency | at most 4 line times + 64 cycles (8,064) | 4,053 cycles (2 line times + 53) | bench `test=workload` |
| function | bench against the reference model | 10 of 10 runs pass on the RTL, 20 of 20 gate-level items pass | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 98.6% lines, 96.5% branches | sign-off `coverage` |
| mutants | 85% and 70% caught | 90% and 90%, 5 survivors (see below) | sign-off `mutants` |
| size | about 31,000 instances, ceiling 62,000 | 26,737 logic cells at synthesis, 36,272 placed cells without fill | sign-off `size`, `placement` |
| utilization | 53% at the floorplan | 53.03% at the floorplan, 56.44% routed | `make floorplan`, sign-off `placement` |
| L0 channel height | at least 60 um | 60.12 um | `make floorplan` |
| placed setup, slow corner, `func` | WNS no worse than -0.365 ns | -0.277 ns | run E placement |
| setup, all modes, slow corner | not negative | -2.642 ns in `func` and `pyroff` (97 endpoints), met in `shift` | sign-off `slack` (missed) |
| hold, all modes and corners | not negative | -0.126 ns (3 endpoints at the fast corner, L0 SRAM write data) | sign-off `slack` (missed) |
| slew and capacitance | Liberty's and 1 ns | 257 pins over slew, 88 over capacitance at the slow corner, all round L0 channel 0 | sign-off `electrical` (missed) |
| clock slew at typical | at most 150 ps | met | sign-off `clocks` |
| SRAM clock lead | about 0.4 ns before the registers | 0.38 ns (L0, mean; one L0 SRAM 0.03 ns late), 0.37 ns (pyramid) at the slow corner | `make clock-report` |
| routing | no router marker, no open or short | 0 markers, 2,655,570 um, 273,910 vias | sign-off `routing` |
| antennas | none over the ratio | 154 nets over (worst ratio 271 against 200) | sign-off `antenna` (missed) |
| static IR drop | 1.6% at the workload power | 1.19% (14.3 mV, VSS) at 75.3 mW | sign-off `ir`, `power` |
| DRC and LVS | no marker, every pin on its net | LVS passes. DRC: 3 NW.b1 markers (p-well between n-wells of different nets narrower than 1.8 um) below the upper SRAM of each top pair, and 1 M2.b marker at (1,689.72, 1,023.12) um beside an L1 SRAM (missed) | sign-off `drc`, `lvs` |
| scan shift, every chain | each chain shifts, `pwr_req` high | passes on the final netlist: 8 chains, 5,865 flops, no mismatch | `tests/scan/run.sh` |
| four-state off-on on the netlist | clamps hold, frames match | passes on the final netlist: 5 frames match the model, 21,920 pyramid cells forced unknown while off | `tests/fourstate/run.sh --netlist` |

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
  the input ports buffered, clock tree with the SRAM clocks led and one
  clock buffer at each SRAM channel's mouth, repair on global-route
  parasitics, detailed routing, a routed-design repair stage, GDS,
  and the hand-off views (LEF, Liberty for both power states, netlists,
  SPEF, SDC by mode, pin order), each read back
- own checks: floorplan check, scan shift simulation, four-state checks on
  the RTL and on a netlist, clock arrival report, each with faults
- `make signoff` from a clean checkout (run E)

Open:
- timing on the routed design: setup misses by 2.64 ns (97 endpoints) and
  hold by 0.13 ns (3 endpoints), nearly all at L0 channel 0. Repair on
  global-route parasitics reached -0.21 ns and +0.03 ns, but about 174 nets
  leave channel 0 through a mouth that the global router counts at about
  166 tracks, so some run round the column on its west edge, where
  legalisation then moved their wire buffers up to 605 um. Spreading the
  mouth buffers of channel 0, or giving its nets Metal5, is the next step
  (`runs/global_route.rst`)
- the routed-design repair stage: its placement check failed in run E (329
  cells off the site grid after the fence step), and a repeat with the lock
  fixed, run outside the make flow on the routed database of run E, was stopped when the
  router reported 307,431 violations after its first iteration
- slew and capacitance misses from the same nets (L0 SRAM outputs of
  channel 0 up to 547 fF)
- antenna diodes are not placed: 154 nets stay over the ratio (worst 271)
- DRC: 3 NW.b1 markers at y = 1,081.47 um below the upper SRAM of each top
  pair. The SRAM's n-well reaches 0.225 um below its outline, so the 2 um
  halo still leaves 1.565 um of p-well; a halo of 2.5 um removes the top row
  there (not run). One M2.b marker (Metal2 space) stands at (1,689.72,
  1,023.12) um at the edge of an L1 SRAM in the east channel and was not
  examined further. The kit deck's own back-end report also holds 2,905 M2.b
  markers at the three seams where two L0 SRAMs stand back to back with
  their Metal2 0.05 um apart; the sign-off check does not count them (both
  sides are the kit's black-box SRAMs)
- hold buffers: 2,700 at the tree stage, most from the clock-path derate
  over a 3 ns insertion delay
- the grid has no Metal5 straps over the cell rows, so rows are fed from
  TopMetal1 by via stacks alone; the drop is within its limit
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
  capture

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
