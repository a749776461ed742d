# Vouzela-DMS demosaic engine

Vouzela-DMS is the Laplacian-pyramid demosaic engine of an HD endoscope video
processor. It takes 12-bit Bayer raw at one pixel per cycle of the 137 MHz
pixel clock and gives 36-bit RGB with the same framing, in IHP SG13G2, as one
flat block with 14 SRAMs. The pyramid (downsampling, level-2 chroma, two
edge-directed corrections and fusion) sits on the switched supply VDD_PYR,
and a bilinear fallback on VDD keeps video flowing while VDD_PYR is removed.

![Placement](runs/place.png)

**The block is not signed off.** It has reached placement with the full
design. Clock tree, routing, GDS and the whole sign-off run are open, and
placed timing misses its target.

## Targets and results

Figures come from commit `COMMIT` unless a row says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.000 | bench `test=workload` (`signoff run --only lock,design,bench`) |
| latency | at most 4 line times + 64 cycles (8,064) | 4,053 cycles (2 line times + 53) | bench `test=workload` |
| function | bench against the reference model | 10 of 10 runs pass | `signoff run --only lock,design,bench` |
| coverage | 90% of lines and branches | pass | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | pass, 5 survivors (see below) | `signoff run --only mutants` |
| size | about 31,000 instances, ceiling 62,000 | 26,737 cells at synthesis, buffers aside (6,490 AON, 20,247 PYR) | `runs/synthesis_directions.rst` |
| utilization | 53% at the floorplan | PLACE_UTIL | `make place` |
| L0 channel height | at least 60 um | CHANNEL um | `make floorplan` |
| placed setup, slow corner, func | WNS no worse than -0.365 ns | PLACE_WNS ns (missed) | `make place` |
| setup and hold, all modes and corners | met at sign-off | not run | open |
| static IR drop | 1.6% at the workload power | not run | open |
| four-state off-on on the final netlist | outputs clamped, frames match | run on the RTL only | `tests/fourstate/run.sh` |

## Closed and open

Closed:
- specification, interface, integration notes and review table (`doc/`)
- bit-exact reference model with exact-capacity line buffers (`model/`)
- full RTL of every unit, `EDGE_DIRECTIONS` = 8
- top-level testbench of ten runs, all passing, with coverage and mutants
- constraints for `func`, `pyroff` and `shift`, and the UPF
- own flow through synthesis, floorplan, power grid, scan insertion and
  placement, with a floorplan check script

Open:
- placed timing: the worst paths are high-fanout nets buffered as long chains
  of small buffers, and the repair is not in the flow yet
- global-route overflow, most of it on Metal2, some in L0 channels 1 and 2
- clock tree, routing, ECO stage, GDS, hand-off views (LEF, Liberty for both
  power states, SPEF), and the whole sign-off run
- scan shift simulation and the four-state off-on run on the final netlist
- five surviving mutants, each shown unobservable at the ports: the clamp of
  one RGB bit (a clamped value is never selected), a lost reset of
  `start_wait` in `correct_l0` (it is cleared by the first edge of the domain
  reset), the written-line mask of the level-1 middle row (the masked row is
  always invalid), an extra level-0 fallback read (unused), and the domain-up
  flag during the 16-cycle domain reset (shorter than the status delay)

## Build and test

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, Python 3
with NumPy, the IHP SG13G2 PDK in `$PDK_ROOT` and the flow platform files in
`$FLOW_HOME`, and the installed sign-off command `signoff`, which the project
needs for its checks.

The test command, which CI runs, is:

    make ci-check

It runs `signoff run signoff/demosaic.toml --only lock,design,bench,coverage,mutants`,
the model's tests, the four-state checks, the flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on the
placed database and the floorplan check script.

`make place` builds the placed database under `build/demosaic/`.
