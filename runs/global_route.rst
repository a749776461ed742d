Repair at global route
======================

The routed design of run C missed setup by 4 to 5 ns. Its wires were read
from the routed database of run C and from the sign-off parasitics, and
three causes were found.

- Nets across the level-1 SRAMs. The correction logic had spread into the
  channel between each level-1 pair (799 and 520 cells), and its nets to the
  rows below the pair must go round an SRAM, since no vertical layer crosses
  one. The placement estimate takes the straight line. ``u_pyramid/_12101_``
  has 241 um of half-perimeter and 2,041 um of route, and its
  ``sg13g2_nand3_1`` drove 0.39 pF with a 5.2 ns slew.
- Overflow at the L0 channel mouths. 146 to 180 nets leave each channel,
  against about 166 tracks that the global router counts there with the
  Metal3 adjustment of 0.5. Nets that did not fit were sent round the
  column: ``net2204`` (385 um half-perimeter) took 3,750 um, along the die's
  west edge into the top channel and back.
- SRAM clock leaves across channels. The tree builder clustered the L0 clock
  pins by distance, and the two SRAMs of adjacent pairs stand back to back
  but face different channels. ``clkbuf_leaf_1_pclk`` in channel 3 also drove
  the SRAM of channel 2, 0.88 ns of wire delay at the fast corner, so the
  SRAMs lost their clock lead and their inputs missed hold by 0.42 ns.

Port nets (raw input, ring and scan inputs) also broke the antenna ratio,
since a port has no diffusion behind it and the raw inputs run the length of
channel 2 to their first gate.

Changes
-------

- The channel of each level-1 pair gets a soft placement blockage, as the
  L0 channels have.
- Metal3 keeps 0.4 of its tracks for pin access instead of 0.5. A region
  adjustment over the channels alone was tried first: the router then
  counted 5,733,721 Metal3 resources in place of 368,024 and ended with
  1,009 overflow markers, so it is not used.
- Each data input port gets a buffer at its pin (``PORT_BUFFER``).
- Ties for SRAM pins are placed at the pins they drive.
- After the tree is built, each SRAM channel's clock pins get one
  ``sg13g2_buf_16`` at the mouth nearer their driver, and a tree buffer that
  then drives only such buffers is moved among them.
- A new stage, ``make groute`` (``flow/groute.tcl``), routes globally, sets
  the SRAM clock lead again on the routed parasitics, runs ``repair_design``
  and setup and hold repair on them, and routes the changed nets again.
  Incremental routing takes ``-allow_congestion`` and five congestion
  iterations, or every repaired net took minutes at the mouths.
- Repair cells that land on an SRAM are moved beside it before legalisation.
- The macro halo in y grows from 1 to 2 um, for the NW.b1 markers below the
  upper SRAMs.

Runs
----

Runs D1 to D3 were made from the working tree between commits 4f6961d and
4c62694, eight threads each, from a fresh floorplan. D2 differs from D1 only
in leaving the level-1 channels open and the ports unbuffered. D3 is D1 with
the channel clock buffers. Figures are at the slow corner (setup) and fast
corner (hold), ``func``, on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow markers
     - Setup WNS before repair
     - Hold WNS before repair
     - Slew and capacitance misses
     - After repair
   * - C (previous flow)
     - 87
     - -4.237
     - -0.614
     - not counted
     - no repair at global route
   * - D1
     - 21
     - -2.79
     - -0.94
     - 459 and 133
     - repair took minutes a net (stopped), see below
   * - D2
     - 11
     - -7.79
     - -0.78
     - 705 and 25
     - repair stopped on GRT-0232, stopped
   * - D3
     - 21
     - -2.19
     - -0.19
     - 456 and 135
     - setup -0.660 ns at one endpoint, hold +0.030 ns; legalisation failed
       on 18 wire buffers over SRAMs (DPL-0036)

A global route alone on the tree database of D1 gave 56 overflow markers
with the Metal3 adjustment of 0.5 and 15 with 0.4. In D1 the incremental
router, called without ``-allow_congestion``, ran its maze passes for every
repaired net (14 minutes without finishing ``repair_design``). In D3,
``repair_design`` inserted 393 buffers in 270 nets, setup repair 139
buffers, and hold repair 51 buffers.

Run E, from a clean checkout
----------------------------

Run E is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``
in a fresh clone with an empty build folder. It was started at commit
4c62694 and stopped in its global-route stage once D3 had shown that
commit's legalisation failure (18 wire buffers over SRAMs, DPL-0036, fixed
by moving repair cells off the SRAMs at c4862a9). It then stopped twice more
on legalisation in that stage, each time fixed in the flow and continued in
the same checkout after a pull, so that make rebuilt only the stages whose
inputs had changed:

- at c4862a9 (setup -3.29 ns, hold -0.11 ns before repair), two wire
  buffers were out of reach of the default window (DPL-0036), fixed by
  the wide window at b6d8de1;
- at b6d8de1 (setup -5.04 ns, hold -0.13 ns before repair), two held
  channel cells overlapped once repair had sized one of them up
  (DPL-0033), fixed at 0e1891b.

Every stage from detailed placement on was built at 0e1891b; synthesis to
global placement are content-equal at all three commits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow or markers
     - Cell area (um2)
   * - placement
     - -0.277
     - -2.309
     - not judged
     - n/a
     - n/a
   * - clock tree
     - +0.058
     - 0
     - -0.007
     - n/a
     - 1,605,308 with SRAMs
   * - global route, before repair
     - -5.044
     - -105.740
     - -0.134
     - 24 markers
     - 1,605,308
   * - global route, after repair and incremental route
     - -2.132
     - -11.321
     - -0.431
     - 27 markers
     - 1,617,009
   * - detailed route, extracted
     - -1.919
     - -8.631
     - -0.162
     - 0 router markers
     - 1,617,009

Repair itself ended at -0.210 ns setup (6 endpoints) and +0.030 ns hold
with 397 buffers from ``repair_design``, 170 from setup repair and 9 hold
buffers. Legalisation then moved 18 new cells by more than 50 um, the
furthest 605 um: wire buffers that repair had put along routes which ran
round the L0 column on its west edge, where there are no rows. That, and
the channel cells pushed out of channel 0, took setup back to -2.1 ns before
detailed routing.

Detailed routing took 7.4 minutes (violations 10,051, 1,835, 1,481, 30, 0),
with 2,655,570 um of wire, 273,910 vias and 330,198 fill cells.
``check_antennas`` counted 154 nets (170 pins) over the ratio.

The routed-design repair stopped on its own placement check (DPL-0033, 329
cells off the site grid): the fence step moves every fence cell within 2 um
of the fence edge, and those cells were then locked where they stood. The
stage therefore kept the routed design, as its fallback provides. The lock
now excludes moved cells (commit after 0e1891b), and that repair was tried
once on the routed database of run E outside the make flow (below).

The repeat ran ``flow/eco.tcl`` (commit 784d0d0) with four threads on the
routed database of run E. Its repair added 52 buffers for slew and
capacitance, resized 22 cells for setup and added 15 hold buffers, and
legalisation passed. It then took the wires of 1,626 nets off (every net
of a new or moved cell, every SRAM net and every port net), and the router
reported 312,041 violations after its first iteration and 307,431 after the
second, so the run was stopped. Repair on the routed database is therefore
still open. Fewer nets to reroute (the SRAM and port nets were added only
for DRT-1010 in run C) is the next thing to try.

Stage times of run E with eight threads: placement 110 s, clock tree
138 s, global route and repair 1,426 s, detailed route and fill 444 s.

Layer adjustments and antennas at global route (runs F1 to F9)
---------------------------------------------------------------

The routed nets of run E were compared with their half-perimeter. Global
routing alone was run on the clock-tree database of run E with several
layer adjustments, in a scratch session with four threads each (runs F1 to
F7, flow of commit 6210826 otherwise). Each row gives the overflow markers,
setup and hold before any repair (slow and fast corner, ``func``,
global-route parasitics), the slew and capacitance misses, the nets whose
global route exceeds their half-perimeter by more than 300 um and by more
than 1 mm, and the total global-route wire length. F2 and F4 also put
Metal2 and Metal4 obstructions between the die's west edge and the L0
SRAMs, where run E's detours ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2 / Metal3 / Metal4-5
     - Overflow markers
     - Setup WNS
     - Hold WNS
     - Slew / capacitance misses
     - Nets +300 um / +1 mm
     - Wire (um)
   * - F1 (as run E)
     - 0.65 / 0.4 / 0.15
     - 24
     - -5.044
     - -0.134
     - 465 / 140
     - 462 / 99
     - 3,350,578
   * - F2
     - 0.65 / 0.4 / 0.15, west edge closed
     - 97
     - -1.141
     - -0.676
     - 408 / 140
     - 473 / 95
     - 3,339,187
   * - F3
     - 0.65 / 0.3 / 0.15
     - 0
     - -1.299
     - -0.254
     - 415 / 125
     - 390 / 68
     - 3,270,607
   * - F4
     - 0.65 / 0.3 / 0.15, west edge closed
     - 28
     - -1.328
     - -0.313
     - 458 / 125
     - 423 / 86
     - 3,276,554
   * - F5
     - 0.65 / 0.25 / 0.15
     - 0
     - -1.628
     - -0.039
     - 447 / 115
     - 360 / 43
     - 3,233,664
   * - F6
     - 0.5 / 0.3 / 0.15
     - 0
     - -1.711
     - -0.194
     - 343 / 116
     - 311 / 22
     - 3,180,024
   * - F7
     - 0.65 / 0.3 / 0.05
     - 0
     - -0.789
     - -0.038
     - 339 / 110
     - 293 / 15
     - 3,172,010

With 0.4 on Metal3 the router counted too few tracks at the L0 channel
mouths and sent their nets round the column (``channel0_wire69``: 319 um of
half-perimeter, 4,284 um routed in F1). Closing the west edge (F2) moved the
overflow into the mouths (97 markers) and sent a clock leaf round instead
(``clknet_1_0__leaf_pclk``, 3,362 um), hence its hold. F7 is the flow's
setting from commit 35082a6. Its longest remaining detours are level-1 SRAM
outputs that leave the soft-blocked level-1 channel at its ends (about
1.2 mm over the half-perimeter).

The tool's antenna repair with diodes had stopped on diodes at SRAM pins
that it could not legalise (DPL-0036, on the routed database of run C, and
again at global route on the database of run E in F8: 185 nets over the
ratio, 124 jumpers, 3 diodes not placed). The flow now uses the router's
jumpers only, then puts one ``sg13g2_antennanp`` at each pin that
``check_antennas`` still reports, at the pin, off the SRAM, in the fence
when the pin's cell is, and legalises these with every other cell locked.

F9 ran the new global-route stage and then the routing stage (eight
threads, commit 35082a6 less its floorplan change, on the clock-tree
database of run E):

- repair on global-route parasitics: 251 buffers and 44 resized cells for
  slew and capacitance, setup from -0.786 ns to +0.052 ns (133 buffers,
  135 resized cells), hold from -0.057 ns to +0.030 ns (31 buffers);
  legalisation moved no new cell more than 50 um (furthest 33.2 um);
- after the incremental route: no overflow, setup -0.10 ns (TNS -0.52 ns),
  hold -0.04 ns, 35 slew and 12 capacitance misses (run E: -2.13 ns,
  -0.43 ns, 27 markers);
- antennas on the global routes: 149 nets over the ratio, 63 after 91
  jumpers, 1 after 74 diodes;
- stage time 319 s (run E 1,426 s);
- detailed routing: violations 5,606 after the first iteration, 0 at the
  end, 2,468,193 um and 264,643 vias (run E 2,655,570 um), 428 s;
  ``check_antennas`` on the routed wires: 15 nets, 18 pins (run E 154).

F10 ran the routed-design repair stage of commit 35082a6 on the routed
database of F9 (eight threads). Extracted, the routed design had setup
+0.086 ns, hold -0.026 ns (fast corner), 115 slew and 59 capacitance
misses and 15 nets over the antenna ratio. The stage added 30 buffers and
resized 23 cells for slew and capacitance, added 15 hold buffers and 18
diodes for the routed antenna ratio, took the wires of all 36,373 signal
nets off, and routed again from the renewed guides: its global-route
antenna step found 156 nets over the ratio on the new guides and added 179
diodes, leaving 1. Detailed routing ended with no violation (5,586, 2,049,
1,671, 24, 0), 2,479,905 um and 264,568 vias. Extracted again: setup
+0.025 ns, hold +0.008 ns, no negative slack, 8 nets over the antenna
ratio. The stage took 626 s.

Run G, from a clean checkout
----------------------------

Run G is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``
in a fresh clone at commit 35082a6 with an empty build folder, run through
without a stop (``runs/signoff.rst`` has its verdict).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow or markers
     - Cell area (um2)
   * - clock tree
     - +0.076
     - 0
     - +0.009
     - n/a
     - 1,603,051 with SRAMs
   * - global route, before repair
     - -0.647
     - -60.146
     - -0.043
     - 0 markers
     - 1,603,051
   * - global route, after repair, diodes and incremental route
     - -0.707
     - -3.355
     - -0.010
     - 0 markers
     - 1,608,941
   * - detailed route, extracted
     - -0.526
     - -0.602
     - -0.019
     - 0 router markers
     - n/a
   * - routed-design repair, extracted
     - -0.140
     - -0.302
     - -0.007
     - 0 router markers
     - n/a

Repair on global-route parasitics reached +0.046 ns (100 resized cells,
52 buffers); the worst path after the incremental route and the diodes ran
from ``u_line_scheduler.line_valid`` into ``A_MEN`` of an L0 SRAM in
channel 0, whose input setup (0.785 ns) is large and whose clock leads the
registers. Antennas on the global routes: 59 nets over the ratio after the
jumpers, 3 after 65 diodes; on the detailed routes 27 nets, 29 pins. The
routed-design repair added 37 buffers, resized 27 cells, added 41 hold
buffers and 29 + 176 diodes, and routed the whole design again to no
violation (2,492,890 um, 262,810 vias); 15 nets stayed over the antenna
ratio. Stage times: placement 94 s, clock tree 130 s, global route 272 s,
detailed route 427 s, routed-design repair 584 s.

Sign-off found three things that the flow's own figures did not show:

- Its slow-corner parasitics are the nominal extraction with the
  capacitance unit at 1.12 pF (0.88 at the fast corner), the
  specification's maximum and minimum RC. On the final database the flow's
  nominal extraction gave setup -0.140 ns and sign-off's -0.684 ns. The flow
  now scales its estimates and its extracted SPEF the same way
  (``RC_SLOW_FACTOR``, ``RC_FAST_FACTOR``), and takes the technology LEF's
  20 ohms a cut in its estimates, as the extraction does (the platform's RC
  script gives 2).
- ``extract_parasitics`` drops the router's patches, and the repair stage
  wrote its database after its last extraction: sign-off's router check
  found 9,905 min-area markers (Metal2 8,157, Metal3 1,317, Metal4 430) and
  one NS Metal marker. The stage now writes the database first, and copies
  the routed database unchanged when it has nothing to repair.
- The slowest slew (1.61 ns at ``A_DIN[41]`` of both channel-0 SRAMs) came
  from hold buffers between a channel's write registers and its SRAM pins:
  the channel step had moved them out of the channel, so their nets crossed
  the mouth twice and detoured (``net3726``: 1,410 um routed for a 194 um
  span). In run G's clock-tree stage 176 new cells moved more than 50 um in
  legalisation (``hold3713`` 102 um from the channel-0 mouth). New cells
  whose every neighbour lies in their own channel now stay in it.

F11 ran the routed-design repair of commit 874104d (scaled extraction,
database written before extraction) on the routed database of run G (six
threads, scratch session): extracted at the corners' RC the routed design
had setup -1.021 ns, hold -0.030 ns, 237 slew and 94 capacitance misses;
after the repair and a full new route (no router violation) setup -0.27 ns,
hold -0.02 ns, 91 slew and 65 capacitance misses, in 757 s.

F12 ran the clock-tree stage of commit da78aaa on run G's placement (four
threads): 51 new cells stayed in their channel, 24 were moved out, and the
furthest legalisation move was 60 um (run G: 102 um). F13 ran the
placement stage of da78aaa on the global placement of the first attempt at
run H (below): 505 repair cells were moved off the SRAMs before
legalisation, which then passed with setup -0.188 ns at the slow corner
with its maximum RC.

The first attempt at run H, a clean checkout at commit 874104d, stopped in
its placement stage: with the slow corner's maximum RC, ``repair_design``
inserted 3,379 buffers in 978 nets and three wire buffers over SRAMs could
not be legalised (DPL-0036). Commit da78aaa moves such cells first.


Run H, from a clean checkout
----------------------------

Run H is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``
in a fresh clone at commit da78aaa, run through without a stop. Its stages
time the slow corner at maximum and the fast corner at minimum RC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow or markers
     - Cell area (um2)
   * - placement
     - -0.188
     - -3.497
     - not judged
     - n/a
     - n/a
   * - clock tree
     - -0.068
     - -0.068
     - +0.005
     - n/a
     - 1,602,059 with SRAMs
   * - global route, before repair
     - -0.888
     - -106.272
     - -0.089
     - 0 markers
     - 1,602,059
   * - global route, after repair, diodes and incremental route
     - -0.349
     - -6.537
     - -0.062
     - 0 markers
     - 1,610,699
   * - detailed route, extracted
     - +0.037
     - 0
     - -0.062
     - 0 router markers
     - n/a

The clock-tree stage kept 29 new cells in their L0 channel and moved 24
out; no legalisation move exceeded 43.4 um. Repair at global route reached
-0.100 ns (5 endpoints) and +0.030 ns; 85 jumpers for 80 nets and 62 diodes
left 4 nets over the antenna ratio on the global routes. Detailed routing:
violations 5,492, 2,008, 1,657, 37, 8, 8, 0, with 2,414,391 um and 260,661
vias; 19 nets over the antenna ratio on the routed wires.

The routed-design repair found setup +0.037 ns, hold -0.062 ns, 112 slew
and 51 capacitance misses and 19 antenna nets. It repaired, added 20
diodes for the routed ratio, and routed the design again, but the router
ended with 24 shorts after 60 iterations, all between two nets
(``u_pyramid/net4121``, ``u_pyramid/net5634``) and the VDD_PYR and VSS
Metal5 straps over the level-1 SRAM ``g_difference[0]``. Each of these
nets runs from a buffer below that SRAM to a hold buffer in the level-1
channel above it. The stage therefore kept the routed design (1,233 s).
Stage times: placement 117 s, clock tree 172 s, global route 285 s,
detailed route 416 s.


Run I, from a clean checkout
----------------------------

Run I is the same command in a fresh clone at commit 281350f, run through
without a stop: placement -0.188 ns (TNS -3.497), clock tree -0.068 ns and
+0.005 ns hold (29 cells kept in their channel), global route -0.897 ns
before repair and -0.192 ns (TNS -0.487) with +0.030 ns hold after it, no
overflow, 96 jumpers for 91 nets and 71 diodes (4 nets over the antenna
ratio left there); detailed routing to no violation (5,388, 1,911, 1,576,
50, 3, 3, 0), 2,426,486 um and 260,048 vias, 19 nets over the ratio on the
routed wires; extracted setup -0.250 ns and hold -0.052 ns. Cell area
1,611,005 um2 after global route. The routed-design repair added 19 diodes
for the routed ratio, used no jumpers, and routed the design again; the
router ended with 12 shorts between ``u_pyramid/net5699`` and the Metal5
straps over ``g_difference[0]`` (a buffer below the SRAM at (1,339.7,
879.0) um to a hold buffer in the level-1 channel at (1,330.1, 1,034.0)
um), so the stage kept the routed design (981 s). The jumpers were
therefore not the cause of run H's shorts; the cause is open. Stage times:
placement 135 s, clock tree 181 s, global route 326 s, detailed route
404 s.


Routed-design repair trials on run I's routed design
----------------------------------------------------

Trials J1 to J6 ran the routed-design repair stage outside make, in scratch
sessions on run I's routed database (commit 281350f's flow up to detailed
routing), each round as its own OpenROAD session. A clean checkout of
commit ea70a4d, started in between, reproduced run I's global-route figures
to the digit before it was stopped in detailed routing, since J1 showed
that one round was not enough.

- Cause of the shorts of runs H and I. On run I's database the stage's
  incremental global route (with the wires of every net taken off) rerouted
  321 nets and reported only their own demand, with one overflow on
  Metal2. The net of run I's shorts, ``u_pyramid/net5699``, runs from a
  wire buffer below the level-1 SRAM ``g_difference[0]`` at (1,335.8,
  877.0) um to the hold buffer ``hold5065`` in the level-1 channel at
  (1,329.6, 1,031.9) um; its guide ran on Metal2 up the gcell column from
  x = 1,627.2 to 1,634.4 um, which the SRAM (east edge at 1,632.32 um)
  covers but for 2 um. The detailed router could not follow it and crossed
  the SRAM on Metal5 against the straps. The stage also set none of the
  global route stage's layer adjustments. From commit ea70a4d the stage
  routes the whole design globally again with the same adjustments and the
  same overflow limit as the global route stage.
- J1 (commit ea70a4d's stage, one round, setup and hold margins 0.02 ns):
  routed design before repair setup -0.250 ns, hold -0.052 ns, 107 slew
  and 51 capacitance misses, 19 antenna nets. The repair added 22 buffers
  and resized 24 cells for slew and capacitance, resized 1 cell for setup,
  added 136 hold buffers and 19 diodes. The new global route had no
  overflow; 95 jumpers and 39 diodes left no net over the ratio on the
  guides. Detailed routing: 9,172, 1,994, 1,577, 53, 8, 8, 0 violations,
  260,677 vias. Extracted: setup -0.181 ns (an L1 SRAM's read path through
  a new ``sg13g2_buf_1`` wire buffer), hold -0.027 ns at the fast corner,
  48 slew and 37 capacitance misses, 10 antenna nets; 720 s.
- J2, a second round on J1: stopped in the diode step, since the round's
  diode names repeated those of the first round (``dbInst_create`` returned
  NULL). Diode names are unique across rounds from commit 25f36ca.
- J3, a second round on J1 with 0.02 ns margins: setup -0.228 ns (TNS
  -0.389 ns), hold +0.011 ns, 25 slew and 48 capacitance misses, 12
  antenna nets; 787 s.
- J4, a second round on J1 with 0.05 ns margins: 184 hold buffers, 9
  diodes; detailed routing to no violation (8,955 ... 8, 0); setup
  +0.020 ns, hold +0.014 ns at the fast corner and +0.138 ns at the slow
  corner, no negative slack; 37 slew and 52 capacitance misses (all 52 at
  SRAM ``A_DOUT`` pins, 70 to 100 fF against 64 fF), 6 antenna nets;
  803 s. Commit 25f36ca runs the stage in rounds with 0.05 ns margins.
- J5, a third round on J4 with ``repair_design -slew_margin 30
  -cap_margin 30`` and, as in commit 25f36ca, timing repair only where
  slack was negative: repair_design found 192 slew and 192 capacitance
  pins within the margins, added 225 buffers in 298 nets and resized 94
  cells; extracted, 14 slew and 7 capacitance misses, but setup -0.115 ns
  and hold -0.027 ns, since the round started with met timing and did not
  repair it; 7 antenna nets.
- ``check_antennas -verbose`` on J4's routed wires: 6 pins over the ratio,
  23 within 10% of it, 51 within 20%, 94 within 30% and 242 within 50%.
- J6, the stage with ``repair_design -slew_margin 30 -cap_margin 30``, a
  diode at every routed pin within 30% of the antenna ratio and timing
  repair in every round (working tree after 25f36ca, not committed), three
  rounds from run I's routed design: round 1 setup -0.342 ns, hold
  -0.017 ns, 28 slew and 7 capacitance misses, 5 antenna nets (241
  buffers, 312 hold buffers, 144 diodes for the routed ratio); round 2
  setup -0.963 ns, hold +0.004 ns, 14 slew and 5 capacitance misses, 5
  antenna nets. Round 2's worst path ran from ``u_line_scheduler.line_valid``
  into ``A_MEN`` of an L0 SRAM through ``fanout6799``, an ``sg13g2_buf_1``
  driving 144 fF, and the second worst from an L1 SRAM's ``A_DOUT[17]``
  through ``wire6839``, an ``sg13g2_buf_1`` driving 130 fF. The repair
  commands size the cells that they add with no parasitics for the new
  nets (OpenROAD's EST-0027: wire load models), so they choose the
  smallest buffer for long routed nets. Margins on slew and capacitance
  therefore traded timing for slew; the committed stage keeps no such
  margins.


- J7, the stage of commit 30d3636 (J6's margins and timing repair in every
  round, and no ``sg13g2_buf_1`` in slew, capacitance and setup repair),
  three rounds from run I's routed design, each ending with no router
  violation and no overflow:

  - round 1: 243 buffers, 111 resized, 312 hold buffers, 144 + 39 diodes;
    setup -0.073 ns (TNS -0.122), hold -0.036 ns, 17 slew and 8
    capacitance misses, 9 antenna nets; 874 s;
  - round 2: 57 buffers, 36 resized, 66 hold buffers, 89 + 15 diodes;
    setup -0.229 ns at one endpoint, hold +0.027 ns, 11 and 6 misses, 10
    antenna nets; 898 s. Its setup repair reached only +0.008 ns on an L1
    SRAM's read path (``cd_held[0][29]``);
  - round 3: 24 buffers, 21 resized, 19 hold buffers, 54 + 5 diodes; setup
    -0.301 ns at one endpoint, hold +0.035 ns, 8 and 6 misses, 6 antenna
    nets; 931 s; 2,445,987 um and 263,509 vias. The miss is again
    ``u_line_scheduler.line_valid`` into ``A_MEN`` of an L0 SRAM in channel
    0, through ``fanout777`` (an ``sg13g2_buf_1`` of the global route
    stage driving 85 fF) and two new wire buffers into the channel. Before
    the round's reroute the repair had it at +0.072 ns.
- J8, as J7 without the slew and capacitance margins, four threads: round
  1 setup -0.066 ns, hold -0.022 ns, 67 slew and 47 capacitance misses, 8
  antenna nets; round 2 setup -0.115 ns, hold +0.031 ns, 44 and 44, 11
  antenna nets; stopped in round 3 to free the cores.
- Each round routes every net again, and the path into an L0 SRAM's
  ``A_MEN`` moved between +0.07 and -0.30 ns from round to round (J7) with
  the routes of its nets into the channel; the rounds do not converge on it.

Run K, from a clean checkout
----------------------------

Run K is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``
in a fresh clone at commit 25f36ca (routed-design repair in rounds, each
routing the whole design again) with an empty build folder, run through
without a stop. Up to detailed routing it gave run I's figures to the
digit: placement -0.188 ns (TNS -3.497), clock tree -0.068 ns and
+0.005 ns hold, global route -0.897 ns before repair and -0.192 ns (TNS
-0.487) with +0.030 ns hold after it, no overflow, 96 jumpers for 91 nets
and 71 diodes (4 nets left over the ratio on the guides), 1,611,005 um2;
detailed routing to no violation, 2,426,486 um and 260,048 vias, 19 nets
over the antenna ratio. Stage times: placement 135 s, clock tree 181 s,
global route 326 s, detailed route 449 s.

The routed-design repair ran its three rounds, each ending with no router
violation and no global-route overflow (slow-corner setup, fast-corner
hold, at the corners' RC):

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Slew / capacitance misses
     - Antenna nets
     - Time (s)
   * - before (routed)
     - n/a
     - -0.250
     - -0.578
     - -0.052
     - 107 / 51
     - 19
     - n/a
   * - 1
     - 22 buffers, 26 resized, 307 hold buffers, 19 + 42 diodes
     - -0.256
     - -0.667
     - -0.046
     - 54 / 52
     - 7
     - 780
   * - 2
     - 9 buffers, 17 resized, 92 hold buffers, 8 + 22 diodes
     - -0.214
     - -0.214
     - +0.020
     - 40 / 49
     - 11
     - 704
   * - 3
     - 3 buffers, 9 resized, 11 + 5 diodes
     - -0.004
     - -0.004
     - +0.028
     - 40 / 40
     - 13
     - 726

Round 3's design has 2,445,350 um of wire and 262,137 vias. Each round
reroutes every net, and the new routes bring misses of their own: hold
settled after two rounds, setup came within 4 ps, while slew, capacitance
(SRAM ``A_DOUT`` pins) and antennas stayed at about the same count.


Run L, from a clean checkout
----------------------------

Run L is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``
in a fresh clone at commit 30d3636 (repair rounds with 30% slew,
capacitance and antenna margins, no ``sg13g2_buf_1`` in slew, capacitance
and setup repair, timing repaired in every round) with an empty build
folder, run through without a stop. Up to detailed routing it gave runs I
and K's figures to the digit (2,426,486 um after detailed routing); its
three repair rounds gave trial J7's figures to the digit: setup -0.073,
-0.229 and -0.301 ns, hold -0.036, +0.027 and +0.035 ns, 17, 11 and 8 slew
and 8, 6 and 6 capacitance misses, 9, 10 and 6 antenna nets, each round
with no router violation and no overflow; 2,445,987 um and 263,509 vias at
the end. Stage times: placement 117 s, clock tree 169 s, global route
270 s, detailed route 463 s, repair rounds 728, 725 and 752 s.


Trials N1 to N3: weak buffers, antennas near the ratio, incremental repair
--------------------------------------------------------------------------

Run L's routed design missed setup on paths that ran through chains of
``sg13g2_buf_1``. On the L0 enable path of its first repair round's input
(``u_line_scheduler.line_x[0]`` into ``A_ADDR[7]`` of ``slot[3].half[1]``)
two ``fanout`` buffers of the placement's fanout repair took 0.64 and
0.58 ns, and the global route stage's setup repair stopped at -0.129 ns
(RSZ-0062). Trial N1 kept ``sg13g2_buf_1`` out of fanout, slew, capacitance
and setup repair at placement, clock tree and global route (hold repair may
still use it) and gave the global route stage's ``repair_design`` the
repair rounds' 30% slew and capacitance margins. It ran from run L's scan
stage through placement, clock tree, global route, detailed route and
three repair rounds (eight threads).

.. list-table::
   :header-rows: 1

   * - Point
     - Run L
     - Trial N1
   * - global route, before repair: setup WNS (ns)
     - -0.755
     - -0.709
   * - global route, after repair: setup / hold (ns)
     - -0.192 / +0.030
     - -0.060 / -0.038
   * - buffers from ``repair_design`` at global route
     - 244
     - 678
   * - routed: setup / hold (ns)
     - -0.250 / -0.052
     - -0.245 / -0.063
   * - routed: slew / capacitance misses
     - 107 / 51
     - 24 / 23
   * - routed: antenna nets
     - 19
     - 20
   * - round 1: setup / hold, slew / cap, antenna
     - -0.073 / -0.036, 17 / 8, 9
     - +0.037 / -0.057, 31 / 2, 9
   * - round 2
     - -0.229 / +0.027, 11 / 6, 10
     - -0.181 / +0.021, 6 / 0, 7
   * - round 3
     - -0.301 / +0.035, 8 / 6, 6
     - -0.077 / +0.025, 6 / 1, 5

The weak buffers are gone from the worst paths, and slew and capacitance
misses fell to a quarter. Setup still moved by 0.1 to 0.2 ns from round to
round. Round 3's one setup miss is the L0 enable path again
(``u_line_scheduler.line_valid`` into ``A_MEN`` of ``slot[0].half[0]``,
-0.077 ns), whose cells the placement spread along the column: the path
runs down from y = 860 to 136 um, back up to 491 um and down again to the
channel at 166 um. Round 1 met setup, and its hold miss was at the fast
corner.

Trial N2 added diodes at global route for every pin within
``ANTENNA_MARGIN`` (30%) of the ratio, not only for the pins over it, and
ran from trial N1's clock tree with four threads. The global route stage
placed 154 diodes (N1: 60), and the detailed routes left 11 antenna nets
(N1: 20). Its three repair rounds gave setup -0.082, -0.085 and
-0.263 ns, hold -0.061, +0.008 and +0.035 ns, 25, 10 and 6 slew and 1, 0
and 1 capacitance misses, and 14, 6 and 5 antenna nets, so the repair
rounds still bring antenna misses of their own.

Trial N3 ran the repair rounds on trial N1's routed design with the global
routes of the unchanged nets kept: a whole global route of the design as
read, then the repair under an incremental global route. In its first
round the detailed router went down to 70 violations, back up to 113 and
then stayed at 24 over its last six reported iterations, so the trial was
stopped there. The rounds keep
routing the whole design again.

Trial N4 ran one repair round on trial N1's routed design with setup and
hold margins of 0.15 and 0.1 ns, against the moves of the reroute. Setup
repair touched 3 cells, but hold repair added 811 buffers (N1's round 1:
345), and the reroute left setup at -0.505 ns, hold at -0.054 ns, 33 slew
and 1 capacitance misses and 6 antenna nets. Clean run M at commit 27f2684,
which had these margins, was stopped in its first repair round.

The flow takes N1 and N2, four repair rounds with setup and hold margins of
0.15 and 0.05 ns, and keeps the best of the routed design and the rounds:
the design that fails the fewest checks, then has the best negative slack,
then the fewest slew, capacitance and antenna misses
(``flow/eco_pick.py``).


Trials N5 and N6: setup margin at global route, diodes at every input
---------------------------------------------------------------------

Run M's repair rounds left the L0 enable path as the worst again (round 2:
-0.346 ns into ``A_MEN`` of ``slot[0].half[1]``). Its cells zigzag along
the L0 column: ``_06018_`` and the buffer ``load_slew789`` sit at
y = 197 um near channel 0, their load ``fanout788`` at 503 um, whose load
``_09178_`` at 473 um drives two wire buffers back down to the
channel's buffer at 155 um. About 600 um of the path's wire runs up and down again.
Sizing and buffering cannot shorten it; the cells would have to be placed
differently, or the enable registered once per slot.

Trial N5 repeated the global route and detailed route stages from trial
N1's clock tree with a setup margin of 0.25 ns in the global route stage's
repair (``SETUP_MARGIN``, 0.05 ns in the flow). The repair ended at
-0.039 ns, the stage at -0.165 ns after legalisation and the diodes, and
the detailed routes at -0.061 ns setup and -0.052 ns hold (extracted; run
M's routed design: -0.203 and -0.065 ns), with 13 antenna nets. One trial
does not separate the margin from the reroute's own spread, and the clock
tree stage uses the same setting, so the flow keeps 0.05 ns.

Trial N6 ran the repair rounds on run M's routed design with a diode at
every cell input of each net over the antenna ratio or within 30% of it,
not only at the pin that the report names. In run M's first round the
diode for ``u_pyramid/net555`` went to ``_32605_/A``, the pin over the
ratio (344.5), and the round's reroute handed the long Metal3 wire to
``_24446_/A`` of the same net (346.5). With diodes at every input, the
first round placed 142 diodes (run M: 65) and left 7 antenna nets (run M:
13), all of them new nets; setup -0.086 ns, hold -0.052 ns, 26 slew and 2
capacitance misses. Its second round left 6 antenna nets (run M: 11),
setup +0.057 ns, hold -0.004 ns, 6 slew and no capacitance misses. The
flow after run M takes this change; it has not run from a clean checkout.


Trials N7 to N9: ties by SRAM, routed antenna passes, chains of repair buffers
-------------------------------------------------------------------------------

Trial N7 ran the detailed placement stage of commit 72f7876 on run M's
global placement. The placement now cuts a constant's loads into groups by
SRAM, by row order and by reach (a group ends at eight loads, or at a load
more than 60 um from its first one), and moves the tie itself to its first
group. It added 1,268 ties (run M: 940). The farthest load of any tie came
to 70 um (run M: 1,902 um, on ``tie_886_wire``, the net of run M's six slew
misses), with no load farther than 100 um (run M: 751 loads). Setup at
placement was unchanged (-0.152 ns, TNS -1.499 against -1.500 ns).

Trial N8 took run M's repaired design (round 3, 6 nets over the antenna
ratio) and gave each of those nets a diode at every cell input (13 diodes)
without routing the whole design again.

- With the diodes legalised and ``detailed_route`` run on the routed
  database, the router ended with no marker in 174 s, but the ratios did
  not change: the new diode pins had no global route, and the router left
  them unconnected. This form was dropped.
- The tool's own ``repair_antennas`` on the routed database could not
  legalise two of its diodes (DPL-0036).
- With the wires of the 6 nets taken off, an incremental global route of
  those nets and ``detailed_route``, every other wire stayed: no net over
  the ratio, no router marker, one pass of 230 s, setup -0.052 ns and hold
  +0.006 ns as before, 6 slew misses as before. The repair stage at
  80b2979 and later ends each round with up to three such passes
  (``ECO_ANTENNA_PASSES``).

The first clean run at 72f7876 (run N, below) stopped in the clock tree
stage's legalisation (DPL-0017 on the level-2 SRAM ``g_slot[0]``). The
legaliser's debug output showed the cause: an ``sg13g2_buf_16`` of the
pyramid's register tree, placed by the tree builder 3.4 um west of the
fence, found no site inside the fence's region, and the legaliser's
fallback for a group then tried to place the group's SRAM as well. The
clock tree stage at a181c1e moves such buffers into the fence before
legalising, as the later stages already did; on the same placement the
legalisation then passed.

With that change run N's global route stage ended at -0.204 ns
(``u_correct_l1.u_kernel.control[114]`` to ``blended[15]``), through
seventeen ``sg13g2_buf_2`` named ``rebuffer3848`` to ``rebuffer3863``, each
driving only the next, 1.8 ns in all. The clock tree stage's setup repair
had built that run; run M's repaired design held 15 of the same cells in a
row. Trial N9 took run N's clock tree database (+0.012 ns, placement
estimate), removed every run of three or more such buffers (37 cells,
setup -0.143 ns) and repaired setup again: +0.087 ns, with one cell resized
and one buffer added, and no such run left. The flow at 719c352 does this
after each setup repair, at placement, clock tree, global route and in
each repair round (``REBUFFER_CHAIN``, ``flow/buffer_chains.tcl``).

Trials N10 and N11: incremental reroute, no ``sg13g2_buf_2`` in the rounds
--------------------------------------------------------------------------

Run N's routed design met setup (+0.228 ns, extracted) and missed hold
(-0.054 ns), slew (13 pins), capacitance (25) and antennas (14 nets). Its
first repair round, which routes the whole design again, left setup at
-0.438 ns, on the L0 enable path (``u_line_scheduler.line_valid`` into
``A_MEN`` of ``slot[0].half[0]``). On that path the round's
``repair_design`` had added ``fanout6471``, an ``sg13g2_buf_2`` beside its
driver at y = 514 um, which drove the inverter ``_05874_`` at y = 136 um
(0.43 ns); the repair sees no parasitics on the nets that it creates.

Trial N10 ran the same round with only the changed nets routed again
(``ECO_REROUTE = incremental``): the wires of the 746 nets whose pins the
repair changed, added or moved were taken off, the global route was
completed incrementally, and the detailed router kept every other wire.
The first try stopped in the detailed router on non-orthogonal segments of
untouched nets at SRAM edges and ports (DRT-1010): the extraction of the
input in the same session had rewritten them. With the input extracted in
a session of its own (``flow/eco_extract.tcl``) the round ended with no
router marker in 702 s on six threads (run N's round: 1,069 s on eight):
setup -0.249 ns on the same path through ``fanout6471``, hold +0.002 ns,
2 slew and no capacitance or antenna misses.

Trial N11 repeated the round without ``sg13g2_buf_1`` and ``sg13g2_buf_2``
in slew, capacitance and setup repair (hold repair may use them), on four
threads each:

.. list-table::
   :header-rows: 1

   * - Round on run N's routed design
     - Setup (ns)
     - Hold (ns)
     - Slew
     - Capacitance
     - Antenna nets
   * - run N's round 1 (whole reroute, with ``sg13g2_buf_2``)
     - -0.438
     - -0.016
     - 3
     - 2
     - 0
   * - N10, incremental, with ``sg13g2_buf_2``
     - -0.249
     - +0.002
     - 2
     - 0
     - 0
   * - N11, whole reroute, without
     - +0.136
     - -0.018
     - 7
     - 1
     - 0
   * - N11, incremental, without
     - -0.031
     - +0.007
     - 2
     - 0
     - 0

Without the two weak sizes the round's setup was better in both forms of
the reroute; the flow at 3e83b3c takes that (``ECO_WEAK_BUFFERS``) and keeps
the whole reroute, which ran through every round of runs K to N without a
router marker (``ECO_REROUTE = full``). One trial each does not separate
the two forms of the reroute.

Run N kept its round 3, whose one miss was the capacitance of
``A_DOUT[29]`` of the L0 SRAM ``slot[3].half[1]`` (67.4 fF against the
SRAMs' 64 fF); rounds 3 and 4 both left it. An L0 SRAM's outputs run inside
its channel to the mouth, and ``repair_design`` did not buffer that net.
The flow at 3e83b3c gives each SRAM output whose net carries more than 85%
of the limit a buffer (``sg13g2_buf_4``) at its pin in each round, legalised
beside the pin with every other cell locked. On run N's round 3 at 90% this
chose two nets (61.5 and 67.4 fF) and legalised both; on run N's routed
design at 85%, the first round of run O, it chose 44.
