# Vouzela-DMS demosaic engine

Vouzela-DMS is the Laplacian-pyramid demosaic engine of an HD endoscope video
processor. It takes 12-bit Bayer raw at one pixel per cycle of the 137 MHz
pixel clock and gives 36-bit RGB with the same framing. It is one flat block
in IHP SG13G2 with 14 SRAMs. The pyramid (downsampling, level-2 chroma, two
edge-directed corrections and fusion) sits on the switched supply VDD_PYR,
and a bilinear fallback on VDD keeps video flowing while VDD_PYR is removed.

<img src="runs/layout.png" alt="Layout of the mended RTL, record run V18 at 32173a9" width="600">

(Commit `32173a9`, record run V18, signed off. Release 2.0's layout,
release run V15, is `runs/layout_r20.png`, and release 1.2's, run V10,
`runs/layout_r12.png`.)

**Main** (commit `61089c3` and later) is release 2.0 with three mends of
its RTL on input that the interface allows (`runs/rtl_mends.rst`):

- a `raw_sof` before the `raw_eol` of a line with fewer than `width`
  pixels, a gapped line included, sets `short_line` (release 2.0 set only
  `early_sof`)
- the lines that an early `raw_sof` leaves missing, and the two vblank
  rows, start no less than `width` + 32 cycles apart, so a frame completed
  after a width increase keeps its row length and `rgb_eol` (release 2.0
  cut such rows to 300 cycles)
- a configuration transfer that saw a ring reset is discarded whichever of
  the two synchronizers sees the reset first (release 2.0 could apply it
  and clear the sticky flags)

Each mend has a check that fails on release 2.0's RTL: the bench's
`framing` run, its new `zero_lines` run, and `tests/unit/run_ring_reset.sh`
with its fault. The `revision` field still reads 2.

**The mended design is signed off at `32173a9`** (record run V18,
`runs/domain_wells.rst`). Record run V17 at `041970f` had passed sign-off,
but its layout broke the kit's rules between the wells of the two supplies,
which sign-off did not show: the always-on rows ended 1.44 um short of the
fence's west and east edges, and the kit's cells draw NWell up to 0.30 um
past their outline, so the NWells of VDD and VDD_PYR came within 0.84 to
0.96 um of each other on every row line at both edges, against 1.8 um of
p-well between NWells of different nets (NW.b1), and the buried layer that
the kit deck derives under them broke NBL.c and NBL.d. Releases 1.0 to 2.0
were built with the same 1.44 um. The kit deck on the whole placed layout
found none of this (run DW0), because its connectivity joins both supplies'
wells into one net through the transistors, and sign-off's `drc`, which
runs the deck on the whole GDS, passed V17; on 60 um windows cut from the
layout the deck does find them. From `32173a9` those rows end 2.40 um
short of the fence, and `make domain-drc` (`scripts/domain_drc.py`, from
`a164073`) measures the three rules between the two supplies' wells over the
whole die and runs the kit's main and extra rules on 15 windows where the
supplies meet; on the placed layout of the old floorplan it finds NW.b1 290,
NBL.c 288 and NBL.d 576 (run DW0), on the new one none (DW1). V18 ran `make
-j2 signoff THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` in a fresh
clone at `32173a9` from an empty build folder and gave

    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.370 ns, hold +0.053 ns, 37,001 placed cells, 717,116 um2,
74.65 mW and worst drop 0.93%; its record is `runs/signoff.csv`. Its
clock sink stage buffered one spare flip-flop's clock pin (151.8 ps before,
worst 96.4 ps at any sink after). Every own script of `make -j2 signoff`
at `32173a9` passed in the same pass: the view checks, `make
views-as-release`, the scan shift, the four-state runs and `make ir`, each
with its faults, the floorplan check, the clock report, the register-hold
check, `make antenna-strict` (0 markers) and `make spare-report` with its
faults. `make domain-drc` on V18's
final GDS, run by hand at `a164073` (the run's own scripts are those of
`32173a9`), passed: no marker between the supplies' wells, and none of the
kit deck's in the 15 windows away from their cut lines; its fault failed as
it must. The block's ports, pin order, LEF PIN sections and UPF are release
2.0's; its netlist, timing models, SPEF, LEF obstructions and GDS are V18's.

Open for main (Closed and open): Metal2 and Metal3 below the kit's density
minimum after the kit's fill (row `own.density`), the kit deck run on the
fence's edges only in 15 windows, no release with the fence's row gap
(releases 1.0 to 2.0 have the well fault), the steps of a change
that uses a spare clamp, clock gate or third ring bit written down but not
built, the spares at about 5% of the logic's area against the 1 to 3%
planned, and a build that repeats a layout only from its run's command line
in paths of its lengths (Repeatability). Main is not a release: no release
run was made at `32173a9` and no tag marks it.

**Release 2.0** is commit `16f9823` (tagged `v2.0` where the tag was made;
a clone of main holds no tags). Its RTL has the three faults that
`61089c3` mends, and its layout, like those of releases 1.0 to 1.2, has
the two supplies' NWells 0.84 to 0.96 um apart at the fence's west and
east edges, which `32173a9` mends. It is a respin of the base layers from `rtl/` on release
1.2's floorplan, so that the chip can swap it in unchanged and the next
change can be made in the metal layers alone. Against release 1.2 it changes:

- release 1.2's function in the RTL: the settle wait of 1,093 cycles after
  the `pwr_good` rise, and the `revision` field at ring bits 47:45, which
  reads 2 (RTL freeze)
- the die and core as release 1.2's fixed figures; the floorplan check
  holds the outline to them, and `make views-as-release` holds the LEF's
  PIN sections and the pin order byte for byte to release 1.2's
- spare cells: 58 always-on and 56 switched clusters (release run V15),
  each with two scan flip-flops with reset, a clock gate, NAND2, NOR2, two
  inverters, MUX2, XOR2, AOI21, OAI21 and a `buf_8` (always-on clusters
  also the clamp cells AND2 and OR2), every logic cell within 150 um of a
  cluster of its own domain (`make spare-report`; integration notes, Spare
  cells; review rows S1 to S5 and P1 to P8)
- decap cells (`sg13g2_decap_8` and `_4`) in every gap of the rows of both
  domains before detailed routing, plain fill after it; Activ reaches 37.84%
  and Metal1 39.02% of the outline before any fill (release run V15)
- every antenna decision of the flow counts each cell input's own Metal1,
  as release 1.2's ECO repair did
- every cell of the fence is named under `u_pyramid`, so that the UPF's
  `PD_PYR` element covers the flow's buffers, ties and diodes on VDD_PYR
- the repair stage on the routed design judges slew on its own extraction:
  it sizes up a buffer whose net misses the limit, puts a buffer at the pin
  of a driver that cannot be sized up, and routes again a net whose
  extracted resistor network leaves a pin unjoined; `make -j2 signoff` runs
  the sign-off command and the own scripts side by side
- `make fill-density` fills the metals at 0.6 um between fill shapes
  (`runs/fill_density.rst`)
- release 1.2's ECO patch, its configuration and `make signoff-eco` are not
  in this checkout; `flow/eco_change.py` stays as the base of the next ECO

Release run V15, `make -j2 signoff THREADS=7 SIGNOFF_JOBS=7` without
`--record` in a fresh clone at `16f9823` from an empty build folder (2 h 44
min), gave

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, rebuilt, levels, faults

with `record` holding it to record run V14's figures (17 of 17 items), and
every own script of `make -j2 signoff` passed on its build, among them
`make spare-report` with its faults, `make views-as-release` and `make
antenna-strict` with 0 markers. `signoff run signoff/demosaic.toml -D
build=build/demosaic --release` on the same build then gave

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Open for release 2.0 (Closed and open): the three RTL faults above, Metal2
and Metal3 below the kit's density minimum after the kit's fill (row
`own.density` in `signoff/pending`), the steps of a change that uses a
spare clamp, clock gate or third ring bit written down but not built, the
spares at about 5% of the logic's area against the 1 to 3% planned, and a
build that repeats V15's layout only from V15's command line in paths of
its lengths (Repeatability).

Release 2.0's figures are V15's (`runs/release20.rst`). Record run V14 at
`57e7123` wrote the record that V15 was held to (`runs/signoff.csv` at
`8ab3783`). The three record runs before
V14, the trials between them and what each fixed are in
`runs/release20.rst`:

- V11 (`95d4c50`): `electrical` failed on one net of the scan enable tree
  at 1.24 ns, which the repair stage's own estimate had not seen; the
  stage now sizes up buffers on its extraction (`f624f0c`)
- V12 (`d86e2f4`): the repair stage stopped on an escaped pin name
  (`4bf0b2a`)
- trial T3 on V12's routed database: a scan flip-flop drove 300 fF at
  1.04 ns; a driver that cannot be sized up now gets a buffer at its pin
  (`7916c3d`)
- V13 (`7916c3d`): `parasitics` failed on one spare tie net whose
  extraction left a 0.48 um Metal2 jog unjoined (its wires join every pin,
  and `lvs` passed), and the slew step put four buffers in series on one
  driver; both are fixed (`57e7123`, `8c94b54`)
- after V14, the final stage names every cell of the fence under
  `u_pyramid` (`9348f3c`); trial T6 took V14's stages 1 to 8 through it,
  and release run V15 is the first whole build with it (3,449 cells
  renamed; the UPF check finds all 91,782 fence cells in `PD_PYR`)

| Release | Commit | Rebuilt by, in a clone at that commit | Release run |
|---|---|---|---|
| 2.0 | `16f9823` | `make -j2 signoff THREADS=7 SIGNOFF_JOBS=7` | V15 |
| 1.2 | `2665bbf` | `make -j2 signoff signoff-eco THREADS=7 SIGNOFF_JOBS=7` (release 1.1's database, then the ECO) | V10 |
| 1.1 | `41a2981` | `make signoff THREADS=7 SIGNOFF_JOBS=7` | V8 |
| 1.0 | `2c0a698` | `make signoff THREADS=7 SIGNOFF_JOBS=7` | V5 |

Each clone needs the locked limits copied into `signoff/` beside it, as
this one has them. The tags `v1.0`, `v1.1`, `v1.2` and `v2.0` were made
where the releases were made, and a clone of main holds no tags.

**Release 1.2** is commit `2665bbf`. It adds the settle wait and the
`revision` field, which reads 1, as an ECO on release 1.1's routed
database. Its release run V10, `make -j2 signoff signoff-eco THREADS=7
SIGNOFF_JOBS=7` without `--record` in a fresh clone at that commit from an
empty build folder, built release 1.1's database and signed it off, then
made the ECO and its sign-off:

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demosaic_eco: 31 passed; not applicable: rebuilt, levels, faults

`frozen`, `lock` and `record` applied to the ECO'd design. The ECO added
113 cells, removed 58, resized and moved none, and routed 275 nets again.
Every own script of both targets passed, `make antenna-strict` among them
with 0 markers on both GDS. `signoff run signoff/demosaic_eco.toml -D
build=build/demosaic --release` on the same build then gave `SIGNOFF PASS
demosaic_eco: 31 passed` (`runs/eco.rst`, integration notes, Release 1.2).

**Release 1.1** is commit `41a2981` (tagged `v1.1` where the tag was made; a clone of main holds no tags). Run V8, `make
signoff THREADS=7 SIGNOFF_JOBS=7` without `--record` in a fresh clone at
that commit next to the project's checkout (so that `lock` applies), from an
empty build folder, gave `SIGNOFF PASS demosaic: 30 passed; not applicable:
frozen, rebuilt, levels, faults`, with `record` holding it to run V7's
figures (17 of 17), and every own script of `make signoff` passed, `make
antenna-strict` among them. `signoff run signoff/demosaic.toml --release` on
its build then gave `SIGNOFF PASS`. Run V10 signed off release 1.1 again
at `2665bbf`, whose bench, own scripts and Makefile have changed since:
`SIGNOFF PASS demosaic: 30 passed`, with `record` holding it to run V7's
figures and every own script passing. Run V7, `make signoff ... SIGNOFF_ARGS=--record`
in a fresh clone at `8b635ae` (the same flow), wrote `runs/signoff.csv`.

Against release 1.0 (commit `2c0a698`, run V5), release 1.1 changes:

- SRAM clock taps: each SRAM takes its clock from a tap up its own branch,
  1.0 ns ahead of its domain's registers at the slow corner, so hold repair
  adds 79 buffers at the tree stage against 1,013; setup +0.328 ns against
  +0.294, clock slew 124 ps against 133, 34,303 cells against 35,409
- SRAM input antennas: every antenna decision of the flow adds the memory's
  own metal to OpenROAD's ratio for an SRAM input, and `make antenna-strict`
  is one of the own scripts of `make signoff` (`runs/antenna.rst`)
- the flow's helper procedures lie in files named for what they hold
  (`flow/clock_tree.tcl`, `flow/sram_taps.tcl`, `flow/legalise.tcl`,
  `flow/fanout.tcl`, `flow/antenna.tcl`)
- the fill plan and the block's densities before and after the kit's fill
  are in the integration notes (`make fill-density`)
- utilization has one basis in the floorplan report and the floorplan check

**Release 1.0** is commit `2c0a698` (tagged `v1.0` where the tag was made). Run V5, `make
signoff THREADS=7 SIGNOFF_JOBS=7` without `--record` in a fresh clone at that
commit from an empty build folder, gave `SIGNOFF PASS demosaic: 30 passed`
with `record` holding it to run V3's figures, and its own scripts passed;
`signoff run signoff/demosaic.toml --release` on its build then gave
`SIGNOFF PASS`. Release 1.0 has the clock tree before the SRAM clock taps:
setup +0.294 ns, hold +0.036 ns, clock slew 133 ps, 35,409 cells, 75.3 mW,
1,013 hold buffers at the tree stage (`runs/closure.rst`).

## Targets and results

Release 1.2's figures come from run V10 at `2665bbf`. Release 2.0's come
from its release run V15 at `16f9823` (`runs/release20.rst`). Main's, for
the mended RTL, come from record run V18 at `32173a9`
(`runs/domain_wells.rst`).

| Target | Limit | Release 1.2 (run V10) | Release 2.0 (release run V15) | Main (record run V18) | Source |
|---|---|---|---|---|---|
| throughput | 1 pixel per cycle | 1.000 | 1.000 | 1.000 | sign-off `bench`, `test=workload` |
| latency | at most 8,064 cycles (4 line times + 64) | 4,053 cycles | 4,053 cycles | 4,053 cycles | sign-off `bench` |
| function | bench against the reference model | 15 of 15 bench items, 22 of 22 gate-level items | 15 of 15 bench items, 22 of 22 gate-level items | 16 of 16 bench items, 24 of 24 gate-level items | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 98.6% lines, 96.5% branches | 98.6% lines, 96.5% branches | 98.6% lines, 96.5% branches | sign-off `coverage` |
| mutants | 85% and 70% caught | 90% and 90%, 5 survivors | 90% and 90%, the same 5 survivors (`runs/mutants.rst`) | 87% and 90% (26 of 30, 18 of 20; `runs/mutants.rst`) | sign-off `mutants` |
| size | about 31,000 instances, ceiling 62,000 | 26,494 logic cells at synthesis, 34,333 placed cells without fill | 26,493 logic cells at synthesis, 36,793 placed cells without fill and decap, of them 1,998 spare cells and ties | 26,653 logic cells at synthesis, 37,001 placed cells without fill and decap | sign-off `size`, `placement` |
| die area | at most 2,945,000 um2 (goal) | 2,944,582 um2 (2,426.76 x 1,213.38 um) | the same, fixed | the same, fixed | sign-off `goals`, floorplan check |
| utilization | 53% at the floorplan | 56.71% over the whole core | 53.03% at the floorplan without spares; 58.08% over the whole core | 53.10% at the floorplan without spares; 58.16% over the whole core | floorplan report, sign-off `placement` |
| setup, all modes and corners | not negative | +0.293 ns | +0.519 ns | +0.370 ns | sign-off `slack` |
| hold, all modes and corners | not negative | +0.052 ns | +0.050 ns | +0.053 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty's limits and the constraints' 1 ns | met | met | met | sign-off `electrical` |
| clock slew at typical | at most 150 ps | 131.0 ps | 108.9 ps | 96.4 ps (151.8 ps on one spare flip-flop before the clock sink stage) | sign-off `clocks` |
| routing | no router marker, no open or short | 0 markers, 2,357,330 um, 254,928 vias | 0 markers, 2,490,840 um, 267,337 vias | 0 markers, 2,508,640 um, 268,279 vias | sign-off `routing` |
| antennas | none over the ratio | none over; stricter deck 0 markers | none over; stricter deck 0 markers (V13, V14, V15) | none over; stricter deck 0 markers | sign-off `antenna`, `make antenna-strict` |
| static IR drop, workload | 1.6% per rail | worst 1.141% at 72.7 mW | worst 0.89% at 74.5 mW | worst 0.93% at 74.6 mW | sign-off `ir` |
| DRC and LVS | no marker, every pin on its net | sign-off passes; the two supplies' NWells 0.84 to 0.96 um apart at the fence (NW.b1, NBL.c, NBL.d), which it does not see | sign-off passes, with the decap cells placed before routing; the same well fault at the fence | pass; `make domain-drc` finds no marker between the two supplies' wells | sign-off `drc`, `lvs`, `make domain-drc` |
| scan chains | each chain shifts | 839 x 4, 840, 769, 777, 146 flops, no mismatch | 861, 862, 861, 862, 862, 830, 830, 148 flops, no mismatch | 861, 862, 861, 862, 862, 834, 834, 148 flops, no mismatch | `tests/scan/run.sh` |
| static IR drop, 1.25 x workload | 2% per rail | VDD 0.67%, VDD_PYR 0.65% (VSS 1.42%) | VDD 0.80%, VDD_PYR 0.61% (VSS 1.11%) at 92.6 mW | VDD 0.65%, VDD_PYR 0.59% (VSS 1.16%) at 92.8 mW | `make ir` |
| four-state reset, off-on, settle | no unknown control output, clamps hold | pass; domain clock 8.013 us after each rise | pass on the netlist view; domain clock 8.013 us after each rise | pass on the netlist view; domain clock 8.013 us after each rise | `tests/fourstate/run.sh --netlist` |
| density after the kit's fill | the kit's density rules | Activ and Metal1 to Metal3 short at 0.6 um metal fill | Metal2 30.40% and Metal3 32.07% short of 35%, the rest met | not run on V18; V17's GDS (FD17): Metal2 30.11% and Metal3 31.99% short of 35%, the rest met | `make fill-density` |

## Closed and open

Closed:
- specification, interface, integration notes and review table (`doc/`),
  and the bit-exact reference model (`model/`)
- RTL of every unit, frozen at `fa06943` with one later change at `b53c3cb`
  (below); testbench of twelve runs, coverage and mutants; a proof by
  induction of the level-0 strobes (`tests/formal`); a standby testbench in
  which the sensor stops in mid-frame (`tests/standby`)
- constraints for `func`, `pyroff` and `shift`, and the UPF
- own flow from synthesis to GDS under make, with a repair stage on the
  routed design that routes only the nets it changed, and every OpenROAD
  session run with address randomisation off
- hand-off views built by `make views` from the final database and read
  back: LEF against the GDS, Liberty for both power states at the slow and
  fast corners against the netlist's port slack, the off-state model against
  the four-state simulation, SDC for each mode, the UPF against the
  database, SPEF for each sign-off corner, and the pin order
- static drop of each rail at the workload power and at 1.25 times it
  (`make ir`), clock arrival by tree (`make clock-report`), the ten worst
  paths of each mode (`make worst-paths`), and the kit's antenna deck with
  every diode counted only on its own gate (`make antenna-strict`)
- release 1.0: commit `2c0a698`, run V5 and `signoff run --release` (above)
- release 1.1: commit `41a2981`, run V8 and `signoff run --release` (above),
  after the record run V7 from an empty build folder at one commit
- SRAM input antennas at their cause: OpenROAD leaves out the memory's own
  metal, which the LEF states for each input and which the kit's deck on
  the full layout counts. The flow adds it at every antenna decision, and
  the GDS of runs V7 and V8 has no marker under the stricter deck, against
  one gate at 202.6 in run V6 (`runs/antenna.rst`, `make antenna-compare`)
- the fill plan: the chip fills every layer over the block; the keep-out
  needs the chip's no-fill layers until the monitor is placed
  (`doc/integration.rst`, `make fill-density`)
- the L0 enable path: `A_MEN` of the L0 SRAMs meets timing by 1.0 ns
  (run R), against +0.059 ns in run O, with one strobe register per SRAM
- L0 seams of 1.8 um; channels of 58.765 um route with no overflow
- the repair stage converges round by round without choosing among rounds,
  and repeats byte for byte when run twice in one checkout (trial X)
- the clock gates sit on the trunk (1,013 hold buffers at the tree stage
  against 1,651), and each SRAM takes its clock from a tap up its own branch
  for a 1.0 ns lead (79 hold buffers at the tree stage, 3 on SRAM inputs,
  against 935; `runs/clock_tree.rst`)
- reads of constraints, netlists and the UPF in the flow and the view
  checks fail on an error that the tool's output capture caught
- release 1.2's change in the interface, the specification and the review
  table (E1 to E5, one review round); the bench, the model, the sequencer
  unit test, the standby bench and the four-state runs on both RTLs, with
  coverage and mutants on the changed RTL at the same bars; the four-state
  settle run fails on release 1.1's netlist as it must (`runs/eco.rst`)
- the ECO as make stages in Python on OpenDB (`flow/eco_change.py`):
  netlist edit, placement in free sites only, clock, reset and scan
  connection, routing of the changed nets, repair with release 1.1's cells
  held, fill and GDS; its sign-off configuration with a `[frozen]` table
  (`signoff/demosaic_eco.toml`, removed after `2665bbf`); record run V9
- release 1.2: commit `2665bbf`, release run V10 with release 1.1's sign-off
  at the same commit, and `signoff run --release` (above)
- run V9's antenna-strict miss at its cause: OpenROAD's ratio starts at the
  first via and leaves out a cell input's own Metal1 (2.45 of the deck's
  202.2 on a scan input that OpenROAD read at 199.75); the ECO's repair adds
  it (trial AT on run V9's routes: a diode, then 0 markers)
- a second mutant draw (`--seed 2`) reached only 24 of 30 on both RTLs;
  three new bench checks bring it to 26, and each remaining survivor has
  its reason (`runs/mutants.rst`)

- release 2.0's function: release 1.2's change in `rtl/` with `revision`
  2, in the interface, the specification and the review table first; the
  bench, the model and the four-state, standby and sequencer tests on it,
  coverage and mutants at release 1.2's figures; the settle check's failing
  case kept as a patch on a copy of `rtl/` (`tests/faults`)
- release 2.0's outline fixed at release 1.2's, with the floorplan check
  and `make views-as-release` holding it and the pins
- spare clusters in both domains, their plan in the integration notes, one
  review round (rows P1 to P8), `make spare-report` and its faults
- decap cells in the rows before routing, named under `u_pyramid` in the
  fence, with the UPF check judging decap and fill cells (runs V11, V13,
  V14 and V15: `drc` and `lvs` pass)
- release 2.0's record run V14 at `57e7123`: `SIGNOFF PASS` with every own
  script passing; its record is `runs/signoff.csv`
- every cell of the fence named under `u_pyramid` by the final stage
  (`9348f3c`; trial T6 and release run V15: the UPF check finds all fence
  cells, 91,782 in V15, in `PD_PYR` by name)
- release 2.0: commit `16f9823`, release run V15 held to V14's record, and
  `signoff run --release` on its build (above)
- each cell input's own Metal1 in every antenna decision of the flow, with
  0 markers under `make antenna-strict` on the GDS of trial T1, record runs
  V13 and V14 and release run V15 (release 1.2's open row on antennas is
  closed for release 2.0)
- three faults of release 2.0's RTL mended at their cause (`0a9d1eb`,
  `61089c3`), each with a check that fails on release 2.0's RTL and passes
  on the mended one, and the interface, the specification and the
  integration notes stating the mended behaviour (`runs/rtl_mends.rst`)

- the mended RTL's sign-off: record run V18 at `32173a9` (above), with
  the rows one site off the keep-out's west and east edges (`e6b4529`; the
  floorplan check's `keepout gap` item fails on V16's layout and on the
  fault `tests/faults/row_at_keepout.py`), the clock sink stage after the
  repair stage (`041970f`), and the always-on rows 2.40 um off the fence's
  west and east edges (`32173a9`)
- the rules between the two supplies' wells (NW.b1, NBL.c, NBL.d): the
  floorplan check's `domain row gap` item and its fault
  `tests/faults/row_at_fence.py`, and `make domain-drc` with its fault,
  which fails on the placed layout of `fbea249`'s floorplan and passes on
  `32173a9`'s and on V18's final GDS (`runs/domain_wells.rst`)

Open:
- the kit deck on the fence's edges runs only in the 15 windows of `make
  domain-drc`; elsewhere along the edges the rules between the two supplies'
  wells rest on the script's own measure, and sign-off's `drc`, which runs
  the kit deck on the whole die, cannot see them (`runs/domain_wells.rst`)
- releases 1.0 to 2.0 were built with the always-on rows 1.44 um off the
  fence, so their GDS break NW.b1, NBL.c and NBL.d at its west and east
  edges; no release has the fix
- the clock sink stage mends a sink whose tree net the router takes round
  an SRAM after the fact, with a buffer of its own (V17: one flip-flop of
  the level-1 register tree, 168.3 ps before, at most 125.1 ps at any sink
  after); the tree stage itself can still hang a sink on a tree net whose
  other loads lie across a memory
- release 1.1's flow, as `41a2981` and `2665bbf` build it, still judges
  antennas without the cell input's own Metal1 (run V9's build: 8 markers);
  only release 2.0's flow counts it
- the repair stage's first round on the routed design leaves a few slew
  misses on buffers whose nets its own routes lengthen, and a second round
  sizes them up (V13, V14: 11 misses after round 1, V15: 1; 0 after round
  2); one tie net of the route stage came out with an extracted open that
  only the repair stage mends (V13, V14, V15); a split driver keeps its old wires in
  OpenSTA until the next extraction, so the step judges it once a call
- the flow's buffers, ties and diodes on switched nets get their names
  under `u_pyramid` only in the final stage (3,449 in V15), so the
  databases before it hold them under flat names
- the global route stage of V12 and V13 wrote the same log but gave 8
  route guides more in V12. V13 and V14, in clones of the same path length,
  gave the same routed design; release run V15, in a clone of the same
  path length, read stages 1 to 6 byte-equal to V14's and the same global
  route report, but 6 route guides more, so its routed design differs
  (setup +0.519 ns against +0.541 ns). V13 and V14 were started with
  `SIGNOFF_ARGS=--record` and V15 without it. Trial GR in a third clone
  of the same path length, on V15's stages 1 to 6, gave V15's global-route
  database byte for byte from `make -j2 groute THREADS=7 SIGNOFF_JOBS=7`
  and V14's byte for byte with `SIGNOFF_ARGS=--record` added: make's
  command line reaches OpenROAD in its environment, whose size moves the
  stack under address randomisation off, and the global router's result
  follows it. A build repeats a release only from the same command line in
  paths of the same length; the flow does not yet run its tools in a fixed
  environment (see Repeatability)
- the spares take about 5% of the logic's area, not the 1 to 3% that the
  plan expected, because every row of the thin always-on strips and
  channels must lie within 150 um of a cluster; the reach is measured to
  the mean of a cluster's cells, not to each spare type; the always-on
  spare flip-flops in the east strip and corridor arrive late on the
  `pclk` tree, so the tree stage adds 195 hold buffers against 79 without
  spares (trial SP1, `runs/spares.rst`)
- the steps of a change that uses a spare clamp, clock gate or third ring
  bit are written down but not built (review rows P3, P6 to P8), and the
  spare report's faults plant no always-on spare on VDD_PYR
- the ECO copies whole cones of the new synthesis for 27 registers (111
  cells added and 58 removed for 8 new registers), more gates than a hand
  patch of the sequencer would need; the always-on chains are 769 and 777
  flip-flops long after it; the settle wait ends 7 ns after 8.0 us at
  137 MHz, so `pclk` must not run above 137.125 MHz; one gate of the ring's
  cones lies 70 um from its target (runs V9 and V10)
- run V7's own `make antenna-strict` stopped on a relative report path in
  the script (fixed at `41a2981`); the fixed script on run V7's GDS, and
  run V8's own scripts, passed
- a build in another checkout differs from the global route stage on, by
  a few ps to some tens of ps and a few cells at the end, because the
  global router's result follows the memory layout, which the checkout's
  path and make's command line shift (see Repeatability)
- the worst setup path (+0.328 ns in run V8) carries the column select from
  `u_pyramid/position` across the pyramid through wire buffers; a copy of
  the register beside the level-1 columns would be an RTL change. In
  release 2.0 (V14 and V15) the worst path runs from
  `u_config_sync.settings[3]` to `u_line_store_l0.left[0][14]` (+0.541 and
  +0.519 ns)
- density: after the kit's fill at 0.6 um over a copy of release run V15's
  GDS, Metal2 (30.40%) and Metal3 (32.07%) stay below 35%, and the deck
  flags 2 local Metal2 windows; Activ (38.83%), GatPoly and Metal1 (41.41%) now meet
  theirs with the decap cells. The chip's fill must use 0.6 um to reach the
  figures of Metal4 and Metal5, and sign-off does not run the density rules
  (row `own.density` in `signoff/pending`)
- the kit deck's raw well report holds 1,164 NW.b1 markers on the array
  well stripes inside the six L0 SRAMs whose back edge faces another SRAM
  (runs V3 and V6); sign-off leaves them out as inside a black box, and the kit
  deck on the block's own GDS with the memories' full layout finds none
  (`runs/closure.rst`)
- equivalence rests on random simulation for 3 or 4 of 20,581 compare
  points (kernel `blended` bits; 3 in run V6, 4 in runs V7 and V8), and in
  release 2.0 for 2 (V14) and 1 (V15) of 20,605; sign-off notes it, and it
  passes
- five surviving mutants of sign-off's draw on both RTLs, each shown
  unobservable at the ports: the clamp of one RGB bit, a lost reset of
  `start_wait` in `correct_l0`, the written-line mask of the level-1 middle
  row, an extra level-0 fallback read, and the domain-up flag during the
  16-cycle domain reset; the second draw sits exactly on its bar of 26 of
  30, and each of its survivors is explained in `runs/mutants.rst`
- `make views` over a views folder of an older build can keep old views:
  it rebuilt the fast Liberty but kept the slow one, whose check then
  failed (trial SP1), and in V17's pass at `041970f` it kept the timing
  models and the SDC of each mode, whose `func` read-back then failed
  (the corner SPEFs are written by the nominal SPEF's recipe and have no
  recipe of their own); an empty views folder passes (V17's views were
  rebuilt so). The fix, a recipe that make sees writing the corner SPEFs,
  is not made
- weaknesses found along the way: the UPF is read by OpenROAD's `read_upf`
  and a second pass of the project's own, not by a full power-aware tool;
  the scan port budgets (40% of the period) are the project's own choice;
  the `pwr_good` to clamp path is asynchronous and untimed; a stalled input
  frame only ends at `rst_n` or an early `raw_sof`, which
  `tests/standby/run.sh` checks at one stall position; the
  scan shift simulation covers shift, not capture; the placement estimates
  use the platform's wire RC scaled by the corner factor

## Repeatability

The flow repeats byte for byte in one checkout, but two clean runs of the
same flow inputs in different clones differ from the global route stage
on: the databases of runs V8, V9 and V10 are equal byte for byte up to the
clock tree stage, and their global-route databases differ although the
stage's log is the same. Figures that moved between such runs, so that a
single run's value should be read with this spread:

| Figure | Runs V3 and V5 (release 1.0 flow) | Runs V7, V8 and V10 (release 1.1 flow) | Runs V14 and V15 (release 2.0 flow) |
|---|---|---|---|
| setup | +0.285 and +0.294 ns | +0.341, +0.328 and +0.294 ns | +0.541 and +0.519 ns |
| hold | +0.0356 and +0.036 ns | +0.0512, +0.0512 and +0.0516 ns | +0.0495 and +0.0497 ns |
| clock slew at typical | 146 and 133 ps | 123.7, 123.7 and 131.0 ps | 109.3 and 108.9 ps |
| cell area | 683,800 and 683,778 um2 | 674,901, 674,901 and 674,737 um2 | 714,710 and 714,937 um2 |
| wire length | | 2,352,961, 2,352,909 and 2,352,959 um | 2,490,878 and 2,490,840 um |
| compare points on random runs | | 4, 4 and 4 of 20,581 (3 in run V6) | 2 and 1 of 20,605 |
| `make antenna-strict` | | 0, 0 and 0 markers (run V9's build: 8) | 0 and 0 markers |

The die, the floorplan, the synthesized netlist (28,299 cells; 28,376 in
release 2.0) and the figures of the RTL checks were the same in these
runs. In release 2.0's flow, V14 and V15 (clones at `57e7123` and
`16f9823`, whose flows differ only in the final stage's naming) gave
byte-equal databases up to the clock tree stage and the same global route
report, and different global-route databases (332,167 and 332,173 route
guides). Trial GR, in a third clone of the same path length at `16f9823`
with V15's stages 1 to 6 copied in, ran the global route stage twice:
`make -j2 groute THREADS=7 SIGNOFF_JOBS=7` gave V15's global-route
database byte for byte, and the same with `SIGNOFF_ARGS=--record` added
(as V14 was started) gave V14's byte for byte. To repeat a release's
layout, run its command line as the release table gives it, in a checkout
and build folder whose paths have the same lengths as the release run's
(V15, and record runs V16, V17 and V18 of the mended RTL: a checkout path
of 11 characters, with `build` linked to a folder whose path has 36; V17
and V18 ran with `THREADS=12 SIGNOFF_JOBS=8`, V15 and V16 with `THREADS=7
SIGNOFF_JOBS=7`);
any other build is a rebuild with figures within the spread above.

## RTL freeze

The RTL was frozen at commit `fa06943`. One change followed, at commit
`b53c3cb`: each level-0 SRAM got its own registers for its column-read and
write strobes, loaded a cycle ahead from the line scheduler's next state.
Its reason is the worst setup path of run O (+0.059 ns), from
`u_line_scheduler.line_valid` through a shared decode to `A_MEN` of all
eight L0 SRAMs along the 1,200 um column (`runs/signoff.rst`). The proof
in `tests/formal` shows that the registered strobes equal the old decode on
every edge after reset. The bench, equivalence, coverage and mutants ran
again on the changed RTL in runs R, V3, V5, V6, V7 and V8. The die is 2,426.76 x 1,213.38 um
and the core runs from (10.08, 11.34) to (2,416.32, 1,202.04) um.

A second change is release 2.0's. Its reason is release 1.2's ECO, which
added a settle wait to the power sequencer because VDD_PYR needs up to
8.0 us after the `pwr_good` rise before the domain reset, and set the
read-only `revision` field at ring bits 47:45 to 1. Release 1.2 carried
that change as a patch to a copy of the RTL and an edit of release 1.1's
routed database. Release 2.0 is built again from the RTL, so the change
now stands in `rtl/` (`power_sequencer.sv`, `demosaic_pkg.sv`,
`register_ring.sv`). State `SETTLE` waits `SETTLE_CYCLES` = 1,093 `pclk`
cycles after the synchronized rise, and `revision` reads 2 so that
firmware can tell release 2.0 from release 1.2. The RTL change is commit
`67b031b`. At `e0c9a22`, `signoff run --only
lock,design,bench,coverage,mutants` passed 15 of 15 bench items, with
98.6% of lines and 96.5% of branches covered and 27 of 30 and 18 of 20
mutants caught (`--seed 2`: 26 of 30 and 17 of 20), as on release 1.2's
changed RTL (`runs/mutants.rst`). On the placed netlist of the same commit
the scan shift passed on all eight chains and the four-state `reset`,
`offon` and `offon_settle` runs passed, with the domain clock starting
8.013 us after each `pwr_good` rise.

A third change mends three faults of release 2.0's RTL on input that the
interface allows (`runs/rtl_mends.rst`). `raw_input` raises `short_line`
when a `raw_sof` ends a line that still waits for its `raw_eol`
(`0a9d1eb`). `line_scheduler` starts a timed line no less than `width` + 32
cycles after the line before, since the period measured in a narrower
frame let the zero lines of an early `raw_sof` start back to back
(`0a9d1eb`). `config_sync` accepts a completed transfer only when `ready`
is still seen in the next cycle, since the ring reset's falls of `request`
and `ready` can reach `pclk` one edge apart (`61089c3`). At `61089c3`,
`signoff run --only lock,design,bench,coverage,mutants` passed 16 of 16
bench items, with 98.6% of lines and 96.5% of branches covered and 26 of 30
and 18 of 20 mutants caught (`--seed 2`: 26 of 30 and 17 of 20;
`runs/mutants.rst`).

## Build and test

The project needs Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog 13, SymbiYosys, Python 3 with NumPy and pytest,
the IHP SG13G2 PDK in `$PDK_ROOT`, the flow platform files in `$FLOW_HOME`,
and the installed sign-off command `signoff`, which makes the project's
sign-off checks. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is:

    make ci-check

It runs the model's tests, the unit benches (among them the configuration
crossing under a ring reset, with its fault), the proof of the level-0
strobes with its faults, the four-state checks with their faults (the
settle run among them, and its expected failure on a copy of `rtl/`
without the settle wait), the stalled-frame standby runs with their
faults, `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), `signoff
run --early` on the placed database, the floorplan check and its faults,
the spare report on the placed database and its faults, and the scan
shift simulation and gate-level four-state checks on the placed netlist,
each with its faults.

| Command | Result |
|---|---|
| `make final` | routed database, netlists and GDS in `build/demosaic/final` |
| `make views` | hand-off views and their checks in `build/demosaic/views` (`doc/integration.rst`); `make views-faults` shows each check failing on a bad view |
| `make -j2 signoff` | every stage from an empty build folder, then the whole sign-off and the project's own scripts side by side; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make spare-report`, `make views-as-release` | spare cells by type and domain, their reach, ties and area, and the decap cells per rail with their leakage; the abstract's PIN sections and the pin order against release 1.2's; `make spare-report-faults` and `make views-as-release-fault` show each failing on a bad input |
| `make clock-sinks` | the clock sink stage on the repaired design (`flow/clock_sinks.tcl`), which `make final` runs |
| `make domain-drc` | the rules between the two supplies' wells over the whole final GDS, and the kit's main and extra rules on 15 windows where the supplies meet; `make domain-drc-fault` shows it failing on a bad input |
| `make layout-picture` | the final layout (`runs/layout.png` is record run V18's, `runs/layout_r20.png` release run V15's) |
| `make ir`, `make clock-report`, `make worst-paths`, `make hold-classes`, `make antenna-strict` | static drop per rail, clock arrival per tree, ten worst paths per mode, hold buffers by endpoint class, the stricter antenna deck; `make ir-faults` and `make antenna-strict-faults` show those two checks failing on a bad input |
| `make antenna-compare`, `make fill-density` | OpenROAD's antenna ratio of every SRAM input against the kit deck's on the final GDS; the kit's fill over a copy of the final GDS and the kit's density deck before and after; `make antenna-compare-fault` and `make fill-density-faults` show each failing on a bad input |

Point `build/` at a folder outside the checkout to keep runs apart. A
stage reruns when the content of its inputs changes. Run records are in
`runs/`, with one table of all runs in `runs/runs.rst`.
