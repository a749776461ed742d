Runs
====

Each row is one run that decided something. Setup slack is at the slow
corner and hold slack at the fast corner, in ``func``, with 5% derates and the
specification's uncertainties, in ns. Stage figures use the stage's own
parasitics (placement estimate before routing, extraction after it).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis at 2, 4, 8 directions
     - d0d4aeb
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,438,947 with SRAMs (8 directions)
     - :doc:`synthesis_directions`
   * - placement 1, ``repair_design`` only
     - b583693
     - placement
     - -3.892
     - -443.37
     - not judged
     - 2,856
     - n/a
     - 1,527,762
     - :doc:`placement`
   * - placement 2, with ``repair_timing``
     - 540fdb7
     - global route
     - -0.138
     - -1.629
     - not judged
     - 2,909
     - n/a
     - 1,528,356
     - :doc:`placement`
   * - placement 3, L0 channels kept free
     - 5b0e56f
     - global route
     - -0.217
     - -1.894
     - not judged
     - 4 markers
     - n/a
     - 1,534,692
     - :doc:`placement`
   * - clock tree A, 100 um buffer distance
     - 666fe18 (as 100 um)
     - global route
     - +0.024
     - 0
     - +0.005
     - 808 markers
     - n/a
     - 1,603,285
     - :doc:`clock_tree`
   * - clock tree B, 250 um, channels held
     - 666fe18
     - global route
     - +0.018
     - 0
     - -0.034
     - 68 markers
     - n/a
     - 1,586,843
     - :doc:`clock_tree`
   * - routing of B (failed)
     - 666fe18
     - global route, antenna repair
     - -4.2 (global route)
     - n/a
     - n/a
     - 63 markers
     - n/a
     - n/a
     - :doc:`clock_tree` (17 nets over the fanout limit; antenna repair and
       check did not end, stopped)
   * - routed-design repair of C, three tries (failed)
     - 8f3b0c5, 920a6b6
     - repair on the routed database
     - -3.980 (extracted, before repair)
     - -130.749
     - -0.421
     - n/a
     - 44,543 router violations at the third try, stopped
     - n/a
     - :doc:`routing`
   * - clock tree C, fanout limit met, routed
     - a9cf33c, 8f3b0c5
     - detailed route, sign-off
     - -3.980 (extracted)
     - -130.749
     - -0.421
     - 87 markers
     - 0 router markers
     - 1,603,650 at the tree stage
     - :doc:`clock_tree`, :doc:`routing`, :doc:`signoff`
   * - D1, L1 channels free, repair at global route (failed)
     - working tree before 4c62694
     - global route, repair stopped
     - -2.79 (global route, before repair)
     - not recorded
     - -0.94
     - 21 markers
     - n/a
     - n/a
     - :doc:`global_route` (incremental router minutes a net, stopped)
   * - D1, channel-only Metal3 adjustment (failed)
     - working tree before 4c62694
     - global route
     - not judged
     - n/a
     - n/a
     - 1,009 markers (Metal3 counted 5,733,721)
     - n/a
     - n/a
     - :doc:`global_route` (not used)
   * - D2, L1 channels open (failed)
     - working tree before 4c62694
     - global route, repair stopped
     - -7.79 (before repair)
     - not recorded
     - -0.78
     - 11 markers
     - n/a
     - n/a
     - :doc:`global_route` (GRT-0232 in repair)
   * - D3, channel clock buffers (failed)
     - working tree before 4c62694
     - global route and repair
     - -2.19 before repair, -0.660 after
     - not recorded
     - -0.19 before, +0.030 after
     - 21 markers
     - n/a
     - n/a
     - :doc:`global_route` (DPL-0036 on 18 wire buffers)
   * - E, two stops in the global-route stage (failed)
     - c4862a9, b6d8de1
     - global route and repair
     - -3.29 and -5.04 before repair
     - not recorded
     - -0.11 and -0.13
     - 24 markers
     - n/a
     - n/a
     - :doc:`global_route` (DPL-0036, then DPL-0033)
   * - E, clean checkout, ``make signoff``
     - 0e1891b
     - detailed route, sign-off
     - -1.919 (extracted), -2.642 (sign-off)
     - -8.631
     - -0.162 (extracted), -0.126 (sign-off)
     - 24 markers before repair, 27 after
     - 0 router markers
     - 1,617,009
     - :doc:`global_route`, :doc:`signoff`
   * - repair on E's routed database, outside make (failed)
     - 784d0d0
     - repair on the routed database
     - -1.919 (extracted, before repair)
     - -8.631
     - -0.162
     - n/a
     - 307,431 router violations after the second iteration, stopped
     - n/a
     - :doc:`global_route`
   * - F1 to F7, global route alone at seven layer adjustments
     - 6210826 (scratch sessions)
     - global route
     - -5.044 (F1, as E) to -0.789 (F7), before repair
     - not recorded
     - -0.676 to -0.038
     - 0 to 97 markers (F7: 0)
     - n/a
     - n/a
     - :doc:`global_route` (F7 chosen)
   * - F8, the tool's antenna repair at global route (failed)
     - 6210826 (scratch session)
     - global route, antenna repair
     - not judged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`global_route` (DPL-0036 on 3 diodes)
   * - F9, new global-route stage and routing on E's tree database
     - 35082a6 without its floorplan change
     - detailed route
     - -0.10 (global route, after repair)
     - -0.52
     - -0.04
     - 0 markers
     - 0 router markers, 15 antenna nets
     - n/a
     - :doc:`global_route`
   * - F10, routed-design repair on F9
     - 35082a6 (scratch session)
     - repair on the routed database, routed again
     - +0.086 before, +0.025 after (extracted)
     - 0
     - -0.026 before, +0.008 after
     - n/a
     - 0 router markers, 8 antenna nets
     - n/a
     - :doc:`global_route`
   * - G, clean checkout, ``make signoff``
     - 35082a6
     - detailed route, repair, sign-off
     - -0.140 (extracted, nominal RC), -0.684 (sign-off)
     - -0.302 (extracted)
     - -0.007 (extracted), -0.018 (sign-off)
     - 0 markers
     - 9,905 min-area markers at sign-off (patches dropped)
     - 1,608,941 at global route
     - :doc:`global_route`, :doc:`signoff`
   * - F11, routed-design repair at the corners' RC on G
     - 874104d (scratch session)
     - repair on the routed database, routed again
     - -1.021 before, -0.27 after (extracted, maximum RC)
     - not recorded
     - -0.030 before, -0.02 after
     - n/a
     - 0 router markers
     - n/a
     - :doc:`global_route`
   * - H, first attempt (failed)
     - 874104d
     - placement
     - -2.905 before repair
     - -98.2
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`global_route` (DPL-0036 on 3 wire buffers)
   * - F12, F13, channel-local cells and placement of da78aaa
     - da78aaa (scratch sessions)
     - clock tree, placement
     - -0.188 (placement, maximum RC)
     - -3.497
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`global_route`
   * - H, clean checkout, ``make signoff``
     - da78aaa
     - detailed route, sign-off (repair stopped, routed design kept)
     - +0.037 (extracted and sign-off)
     - 0
     - -0.062 (sign-off, slow corner), -0.056 (fast corner)
     - 0 markers
     - 0 router markers; 1 M2.b DRC marker
     - 1,610,699 at global route
     - :doc:`global_route`, :doc:`signoff`
   * - I, clean checkout, ``make signoff``
     - 281350f
     - detailed route, sign-off (repair stopped, routed design kept)
     - -0.250 (extracted and sign-off)
     - -0.578 (sign-off)
     - -0.045 (sign-off, slow corner), -0.043 (fast corner)
     - 0 markers
     - 0 router markers, no DRC marker
     - 1,611,005 at global route
     - :doc:`global_route`, :doc:`signoff`
   * - J1, routed-design repair of ea70a4d on run I's routed design
     - ea70a4d (scratch session)
     - repair, new global and detailed route, one round
     - -0.181 (extracted)
     - -0.358
     - -0.027
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (cause of the shorts of runs H and I)
   * - clean checkout of ea70a4d, ``make signoff`` (stopped)
     - ea70a4d
     - detailed route, stopped before the repair
     - -0.192 (global route, as run I)
     - -0.487
     - +0.030
     - 0 markers
     - n/a
     - 1,611,005 at global route
     - :doc:`global_route` (stopped once J1 showed one round was not
       enough)
   * - J2, second round on J1 (failed)
     - ea70a4d's stage (scratch session)
     - repair, diode step
     - -0.181 (extracted, before the round)
     - -0.358
     - -0.022
     - n/a
     - n/a
     - n/a
     - :doc:`global_route` (diode names repeated those of round 1; fixed in
       25f36ca)
   * - J3, J4, second rounds on J1 at 0.02 and 0.05 ns margins
     - 25f36ca's stage (scratch sessions)
     - repair, second round
     - -0.228 (J3), +0.020 (J4)
     - -0.389 (J3), 0 (J4)
     - +0.011 (J3), +0.014 (J4)
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (J4: 37 slew, 52 capacitance misses, 6 antenna
       nets)
   * - J5, third round on J4 with slew and capacitance margins
     - working tree after 25f36ca (scratch session)
     - repair, third round
     - -0.115 (extracted)
     - -0.162
     - -0.027
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (14 slew, 7 capacitance misses; timing not
       repaired in that round)
   * - J6, repair with slew, capacitance and antenna margins, two rounds
     - working tree after 25f36ca (scratch sessions, not committed)
     - repair, two rounds on run I's routed design
     - -0.342 (round 1), -0.963 (round 2)
     - -0.769, -1.362
     - -0.017, +0.004
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (28 and 14 slew, 7 and 5 capacitance misses;
       new ``sg13g2_buf_1`` buffers on long nets)
   * - J7, repair of 30d3636 on run I's routed design, three rounds
     - 30d3636 (scratch sessions)
     - repair, three rounds
     - -0.073, -0.229, -0.301 (extracted)
     - -0.122, -0.229, -0.301
     - -0.036, +0.027, +0.035
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (17, 11, 8 slew and 8, 6, 6 capacitance misses;
       9, 10, 6 antenna nets)
   * - J8, as J7 without slew and capacitance margins (stopped)
     - 30d3636's stage with margins 0 (scratch sessions)
     - repair, two rounds, stopped in the third
     - -0.066, -0.115 (extracted)
     - -0.083, -0.115
     - -0.022, +0.031
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (67 and 44 slew, 47 and 44 capacitance misses;
       stopped to free the cores)
   * - K, clean checkout, ``make signoff``
     - 25f36ca
     - sign-off (repair in three rounds)
     - -0.004 (extracted and sign-off)
     - -0.004 (sign-off)
     - +0.028 (sign-off, fast corner), met everywhere
     - 0 markers
     - 0 router markers; 1 M2.b DRC marker
     - 1,611,005 at global route
     - :doc:`global_route`, :doc:`signoff`
   * - L, clean checkout, ``make signoff``
     - 30d3636
     - sign-off (repair in three rounds, with margins)
     - -0.301 (extracted and sign-off)
     - -0.301 (sign-off)
     - +0.035 (sign-off, fast corner), met everywhere
     - 0 markers
     - 0 router markers; 2 M2.b DRC markers
     - 1,611,005 at global route
     - :doc:`global_route`, :doc:`signoff`
   * - N1, no ``sg13g2_buf_1`` in fanout, slew, capacitance and setup
       repair, margins in global route repair; from run L's scan stage
     - 27f2684's placement to repair stages without its diode margin,
       pin edge obstructions and kept round (scratch)
     - repair, three rounds
     - routed -0.245; rounds +0.037, -0.181, -0.077 (extracted)
     - routed -0.854; rounds 0.000, -0.181, -0.077
     - routed -0.063; rounds -0.057, +0.021, +0.025
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (routed 24 slew, 23 capacitance, 20 antenna;
       round 3: 6, 1, 5)
   * - N2, N1 with diodes near the antenna ratio at global route
     - 27f2684's global route to repair stages without its pin edge
       obstructions and kept round (scratch)
     - repair, three rounds
     - -0.082, -0.085, -0.263 (extracted)
     - -0.162, -0.145, -0.466
     - -0.061, +0.008, +0.035
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (routed 11 antenna nets; round 3: 6 slew,
       1 capacitance, 5 antenna)
   * - N3, repair under an incremental global route (stopped)
     - scratch, on N1's routed design
     - repair, stopped in the first round's detailed route
     - n/a
     - n/a
     - n/a
     - 0 markers
     - 24 router violations, not falling
     - n/a
     - :doc:`global_route`
   * - N4, repair margins 0.15 and 0.1 ns, one round
     - 27f2684's repair stage (scratch), on N1's routed design
     - repair, one round
     - -0.506 (extracted)
     - -0.911
     - -0.054
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (811 hold buffers)
   * - SRAM pin edge obstructions, detailed route of run L's global routes
     - 27f2684's route stage (scratch)
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router markers; no Metal2 notch under 0.21 um at the SRAM edges
     - n/a
     - :doc:`routing`
   * - N5, setup margin 0.25 ns in the global route stage's repair
     - d40d0ed's global route and route stages (scratch), from N1's clock
       tree
     - detailed route
     - -0.165 (global route), -0.061 (extracted, routed)
     - n/a
     - -0.052 (routed)
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (13 antenna nets)
   * - N6, diodes at every input of a net near the antenna ratio
     - 4fc2085's repair stage (scratch), on run M's routed design
     - repair, two rounds
     - -0.086, +0.057 (extracted)
     - -0.086, 0.000
     - -0.052, -0.004
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route` (7 and 6 antenna nets; 26 and 6 slew misses)
   * - M, clean checkout at 27f2684 to detailed routing, then ``make
       signoff`` at d40d0ed from the repair stage
     - 27f2684, d40d0ed
     - sign-off (four repair rounds, round 3 kept)
     - -0.052 (extracted and sign-off)
     - -0.142 (sign-off)
     - +0.006 (sign-off), met everywhere
     - 0 markers
     - 0 router markers; no DRC marker
     - 691,032
     - :doc:`global_route`, :doc:`signoff`
   * - N7, ties grouped by SRAM and reach, on run M's global placement
     - 72f7876's detailed placement (scratch)
     - detailed placement
     - -0.152 (placement)
     - -1.499
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`global_route` (worst tie load 70 um, run M 1,902 um)
   * - N8, routed antenna pass on run M's repaired design
     - 80b2979's pass (scratch)
     - detailed route of 6 nets
     - -0.052 (extracted)
     - n/a
     - +0.006
     - n/a
     - 0 router markers
     - n/a
     - :doc:`global_route` (0 antenna nets, run M 6)
   * - N (first attempt), clean checkout at 72f7876
     - 72f7876
     - clock tree (failed: DPL-0017)
     - n/a (placement report overwritten by the rerun)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`global_route`
   * - N (second attempt), same checkout moved to a181c1e; repair
       stopped in its first round
     - a181c1e (route), 80b2979 (repair)
     - repair round 1 (stopped by hand: the global route stage had ended
       at -0.204 ns through 17 setup-repair buffers in a row)
     - -0.204 (global route); -0.061 (extracted, routed)
     - -0.639 (global route)
     - -0.050 (routed)
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route`, :doc:`signoff`
   * - N9, runs of setup-repair buffers removed, on run N's clock tree
     - a181c1e's clock tree database (scratch)
     - clock tree repair
     - +0.087 (placement estimate; +0.012 with them)
     - 0.000
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`global_route` (37 cells removed)
   * - N10, incremental reroute of a repair round, on run N's routed
       design
     - 719c352's repair stage with ``ECO_REROUTE = incremental``
       (scratch)
     - repair, one round
     - -0.249 (extracted)
     - -0.249
     - +0.002
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route`
   * - N11, repair rounds without ``sg13g2_buf_2``, on run N's routed
       design
     - 3e83b3c's repair stage, whole and incremental reroute (scratch)
     - repair, one round each
     - +0.136 (whole), -0.031 (incremental), extracted
     - n/a
     - -0.018, +0.007
     - 0 markers
     - 0 router markers
     - n/a
     - :doc:`global_route`
   * - N, clean checkout at 72f7876 (stopped at the clock tree), moved
       to a181c1e through routing, then ``make signoff`` at 719c352 from
       detailed placement
     - 72f7876, a181c1e, 719c352
     - sign-off (four repair rounds, round 3 kept)
     - +0.095 (extracted and sign-off); routed +0.228, global route -0.069
     - 0.000 (sign-off)
     - +0.046 (sign-off), met everywhere
     - 0 markers
     - 0 router markers; no DRC marker
     - 692,380
     - :doc:`global_route`, :doc:`signoff`
   * - O, ``make signoff`` at 3e83b3c on copies of run N's stages to
       detailed routing; sign-off at fa8f919 (empty pending list)
     - 3e83b3c, fa8f919
     - sign-off (three repair rounds, round 3 kept; ``SIGNOFF PASS``)
     - +0.059 (extracted and sign-off)
     - 0.000 (sign-off)
     - +0.047 (sign-off), met everywhere
     - 0 markers
     - 0 router markers; no DRC marker
     - 693,750
     - :doc:`global_route`, :doc:`signoff`
   * - P, registered L0 strobes and 0.62 um seams, clean clone
     - 21f0575
     - global route
     - -1.373 (global route, before its repair)
     - n/a
     - +0.008 (clock tree stage, fast corner)
     - 0 markers (L0 channels 59.65 um)
     - n/a
     - n/a
     - :doc:`closure` (column-read strobes merged by synthesis)
   * - Q, incremental repair stage on run O's routed design
     - e3eab67 (scratch)
     - repair round 1, stopped by the machine's restart in detailed
       routing
     - +0.228 (routed input)
     - n/a
     - -0.054 (routed input)
     - n/a
     - n/a
     - n/a
     - none (the round did not end)
   * - R, ``make signoff`` in a fresh clone, empty build folder
     - 3a3752c
     - sign-off (``SIGNOFF FAIL``: ``drc``, 3,358 NW.b1 markers at the
       L0 seams; every other check passed)
     - +0.279 (sign-off); global route +0.053, routed +0.275
     - 0.000
     - +0.019 (sign-off); routed -0.071
     - 0 markers
     - 0 router markers; 4,522 raw NW.b1 markers
     - 694,106
     - :doc:`closure`
   * - S, strobe registers at their channel's mouth
     - 3d43a8f with a change not kept (scratch)
     - global placement (stopped: no register drives one channel's SRAM
       pins alone)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`closure`
   * - T, 1.8 um seams, on run R's synthesis
     - 208b9ef with the seam change of abfb7fc
     - global route
     - -0.086 (global route); -0.738 before its repair
     - -0.090
     - +0.005 (global route)
     - 0 on every layer (L0 channels 58.765 um)
     - n/a
     - n/a
     - :doc:`closure`
   * - U, repair stage again from run R's routed design
     - 3a3752c (scratch)
     - repair round 1 (stopped once it differed from run R)
     - +0.283 (run R: +0.279)
     - n/a
     - +0.011
     - n/a
     - 0 router markers
     - n/a
     - :doc:`closure` (incremental global route differs between
       sessions; identical with address randomisation off)
   * - Y, clock gates on the trunk, on copies of run R's stages to
       detailed placement
     - 19f06a8
     - global route
     - +0.035 (global route); tree stage +0.050
     - 0.000
     - +0.008 (global route); 878 hold buffers at the tree stage against
       1,999 in run R
     - 0 markers
     - n/a
     - 1,629,345 with SRAMs (global route)
     - :doc:`clock_tree`
   * - V1, ``make signoff`` in a fresh clone, empty build folder
     - abfb7fc
     - repair round 1 (failed: 12 Metal5 shorts of one net across a
       level-1 SRAM); views stopped the run
     - +0.243 (routed); global route -0.086
     - 0.000
     - -0.051 (routed)
     - 0 markers
     - 12 router markers in the repair round
     - n/a
     - :doc:`closure`
   * - V2, as V1 with the clock gates on the trunk
     - 581d713
     - repair round 1 (failed as V1); views stopped the run
     - +0.322 (routed); global route -0.021
     - 0.000
     - -0.188 (routed)
     - 0 markers
     - 12 router markers in the repair round
     - n/a
     - :doc:`closure`
   * - W, repair stage again from run V1's routed design
     - abfb7fc (scratch)
     - repair round 1 (failed as V1, markers elsewhere on the same net)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 router markers
     - n/a
     - :doc:`closure`
   * - Z, repair round's global route alone on run V1's routed design,
       incremental (100 iterations) and whole with the SRAM insides closed
     - abfb7fc and 56855da's eco.tcl and common.tcl (scratch)
     - global route of repair round 1 (guides written, stopped there)
     - n/a
     - n/a
     - n/a
     - incremental: congestion left, net guided across an L1 SRAM; whole:
       0 markers, net guided round the SRAM
     - n/a
     - n/a
     - :doc:`closure`
   * - V4, ``make signoff`` in a fresh clone, empty build folder
     - 56855da
     - sign-off (``SIGNOFF PASS``, 29 checks; own view check failed as in
       V1, the other own scripts passed)
     - +0.269 (sign-off); routed +0.251, global route -0.013
     - 0.000
     - +0.051 (sign-off); routed -0.061
     - 0 markers
     - 0 router markers; no DRC marker counted, 1,164 raw NW.b1 inside
       SRAMs
     - 690,671
     - :doc:`closure`
   * - X, run V4's repair stage twice in one checkout
     - 56855da (scratch)
     - repair, three rounds each time
     - +0.269 both times (extracted)
     - 0.000
     - +0.050 both times
     - n/a
     - 0 router markers
     - n/a
     - :doc:`closure` (byte-identical databases)
   * - V3, ``make signoff`` in a fresh clone, empty build folder, with the
       clock gates on the trunk
     - 35b0d4e (views and own scripts again at 8dba2da)
     - sign-off (``SIGNOFF PASS``, 29 checks); own scripts pass, the view
       check at 8dba2da
     - +0.285 (sign-off); routed +0.302, global route -0.018
     - 0.000
     - +0.036 (sign-off); routed -0.209
     - 0 markers
     - 0 router markers; no DRC marker counted, 1,164 raw NW.b1 inside
       SRAMs
     - 683,800
     - :doc:`closure`
   * - ST, first two builds of the SRAM clock taps, tree stage only
     - working tree before 6c0afec
     - clock tree, failed (Tcl error on a net name, then DPL-0033)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`clock_tree`
   * - ST, SRAM clock taps, tree stage only (stages up to placement copied
       from run V5)
     - 6c0afec (working tree)
     - clock tree
     - +0.058
     - 0.000
     - +0.021 (79 hold buffers, 3 on SRAM inputs, against 1,013 and 935)
     - n/a
     - n/a
     - n/a
     - :doc:`clock_tree`
   * - V5, release run: ``make signoff`` without ``--record`` in a fresh
       clone, empty build folder; then ``signoff run --release``
     - 2c0a698 (release 1.0)
     - sign-off (``SIGNOFF PASS``, 30 checks with ``record`` against run
       V3; ``--release`` ``SIGNOFF PASS``); own scripts pass
     - +0.294 (sign-off); routed +0.270, global route -0.018
     - 0.000
     - +0.036 (sign-off); routed -0.200
     - 0 markers
     - 0 router markers; no DRC marker counted
     - 683,778
     - :doc:`closure`
   * - V6, ``make signoff`` with ``--record`` in a fresh clone, empty build
       folder, with the SRAM clock taps
     - 6c0afec
     - sign-off (``SIGNOFF PASS``, 29 checks)
     - +0.382 (sign-off); routed +0.108, global route -0.114
     - 0.000
     - +0.044 (sign-off); routed -0.079
     - 0 markers
     - 0 router markers; no DRC marker counted
     - 674,808
     - :doc:`closure`
   * - V7, ``make signoff`` with ``--record`` in a fresh clone, empty build
       folder, with SRAM inputs' own metal in the antenna decisions
     - 8b635ae
     - sign-off (``SIGNOFF PASS``, 29 checks); own scripts pass but
       ``make antenna-strict``, which stopped on a relative report path
       (fixed at 41a2981; the same script on this GDS then gave 0 markers)
     - +0.341 (sign-off); routed +0.120, global route -0.114
     - 0.000
     - +0.051 (sign-off); routed -0.077
     - 0 markers
     - 0 router markers; no DRC marker counted
     - 674,901
     - :doc:`antenna`
   * - V8, first attempt: ``make signoff`` without ``--record`` in a fresh
       clone at the commit holding run V7's figures
     - d9c15b9
     - stopped in its repair stage, once run V7's ``make antenna-strict``
       had stopped on the report path; started again at 41a2981
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - V8, release run: ``make signoff`` without ``--record`` in a fresh
       clone, empty build folder; then ``signoff run --release``
     - 41a2981 (release 1.1)
     - sign-off (``SIGNOFF PASS``, 30 checks with ``record`` against run
       V7; ``--release`` ``SIGNOFF PASS``); own scripts pass, ``make
       antenna-strict`` 0 markers; 2 h 2 min
     - +0.328 (sign-off); routed +0.119, global route -0.114
     - 0.000
     - +0.051 (sign-off); routed -0.078
     - 0 markers
     - 0 router markers; no DRC marker counted
     - 674,901
     - :doc:`antenna`
   * - EC1, trial of the ECO stages on run V8's database in the
       project's checkout, then ``signoff run signoff/demosaic_eco.toml``
     - working tree from 74d01e9 to 084ef17 (stages), 727b0ca (sign-off)
     - sign-off of the ECO'd design: 30 passed, ``record`` failed (no
       ``demosaic_eco`` figures yet); own scripts run one by one pass, the
       floorplan check after its chain-log fix, ``make ir-faults`` not run
     - +0.328
     - 0.000
     - +0.050
     - 0 markers
     - 0 router markers; no DRC marker counted
     - 675,793
     - :doc:`eco`
   * - V9, first attempt: ``make signoff-eco`` with ``--record`` in a
       fresh clone, empty build folder
     - 727b0ca
     - stopped in release 1.1's placement stage, once trial EC1's
       floorplan check had failed on the chain lengths (769 and 777 against
       equal lengths); started again at cea8e92 with the check reading the
       ECO's chain log
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`eco`
   * - V9, record run of release 1.2: ``make signoff-eco`` with
       ``--record`` in a fresh clone, empty build folder (release 1.1's
       database, the ECO, its sign-off and own scripts)
     - cea8e92
     - ECO sign-off (``SIGNOFF PASS demosaic_eco``, 30 checks, ``record``
       written); own scripts pass except ``make antenna-strict`` (8
       markers, one scan input at 202.2, already in its own build of
       release 1.1)
     - +0.327 (sign-off)
     - 0.000
     - +0.051 (sign-off)
     - 0 markers
     - 0 router markers; no DRC marker counted
     - 675,703
     - :doc:`eco`
   * - AT, trial of the ECO's repair stage with each cell input's own
       Metal1 in its antenna ratio, on run V9's routed ECO database, then
       the final stage and ``make antenna-strict``
     - 2665bbf (scratch)
     - repair and GDS; ``make antenna-strict`` 0 markers (run V9: 8)
     - +0.327 (repair stage)
     - 0.000
     - +0.051 (repair stage)
     - 0 pins over the ratio
     - 0 router markers; sign-off not run
     - n/a
     - :doc:`eco`
   * - V10, release run of release 1.2, first attempt: ``make -j2 signoff
       signoff-eco`` in a fresh clone, empty build folder
     - 8a8afdc
     - stopped after four minutes in release 1.1's clock tree stage, once
       the cause of run V9's antenna-strict miss was found and the ECO's
       repair changed for it; started again at 2665bbf
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`eco`
   * - V10, release run of release 1.2: ``make -j2 signoff signoff-eco``
       without ``--record`` in a fresh clone, empty build folder (release
       1.1's database and sign-off, the ECO and its sign-off); then
       ``signoff run signoff/demosaic_eco.toml --release``
     - 2665bbf (release 1.2)
     - ``SIGNOFF PASS demosaic`` (30 checks, ``record`` against run V7) and
       ``SIGNOFF PASS demosaic_eco`` (31 checks, ``frozen``, ``record``
       against run V9); ``--release`` ``SIGNOFF PASS``; every own script of
       both passes, ``make antenna-strict`` 0 markers on both GDS; 2 h 43 min
     - +0.293 (ECO'd, sign-off); release 1.1 build +0.294
     - 0.000
     - +0.052 (sign-off)
     - 0 markers
     - 0 router markers; no DRC marker counted
     - 675,657
     - :doc:`eco`
   * - MS, mutant review draw: ``signoff run ... --only
       lock,design,bench,mutants --seed 2`` on release 1.1's and the
       changed RTL, before and after three new bench checks
     - 8a8afdc (before), bench of 87810ce (after)
     - before: 24 of 30 on both RTLs (fails the bar of 26); after: 26 of
       30, default draws unchanged at 27 of 30 and 18 of 20; ``gatesim``
       with the new bench 22 of 22 on run V10's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants`
   * - SP1, spare cells of release 2.0: ``make place``, ``make cts`` and
       ``make final`` in an empty build folder, ``make spare-report`` on the
       placed and the final database
     - 361d5dc (placement), 37420c5 (final)
     - final and views; 54 always-on and 57 switched clusters, 5.1% of the
       final logic's area, farthest logic cell 144.3 um from a cluster of
       its domain; no sign-off run
     - +0.536 (routed repair); -0.162 at placement
     - 0.000 (routed repair); -1.169 at placement
     - +0.049 (routed repair)
     - n/a
     - 0 router violations
     - 1,639,187 with SRAMs (tree stage)
     - :doc:`spares`
   * - FK and FD, the kit's fill and density deck on a copy of run V10's
       ECO'd GDS (``scripts/fill_density.sh``), with the kit's metal fill
       distances (FK) and with 0.6 um (FD)
     - 6cc7718 (FK), bcab6e3 (FD)
     - Metal1 to Metal5 at 23.53 to 28.76% in FK. Metal4 at 44.04% and
       Metal5 at 50.63% in FD, Metal1 to Metal3 at 31.02 to 32.93%, against
       35 to 60%. Activ 31.42% in both
     - n/a
     - n/a
     - n/a
     - n/a
     - kit's metal fill table 0 markers (FD)
     - n/a
     - :doc:`fill_density`
   * - T1, trial of the decap and antenna stages: release 1.1's RTL,
       ``make final`` in a clone with run V10's stages copied in (the
       floorplan gave run V10's database byte for byte)
     - a7dc2c3 to 95d4c50
     - final. The route stage first stopped on DPL-0002 (decap cells alone
       cannot close every gap), then the repair stage on DRT-0297; each
       was fixed and the stage run again. 0 markers under
       ``make antenna-strict``
     - +0.382 (routed repair)
     - 0.000
     - +0.051 (routed repair)
     - n/a
     - 0 router violations
     - n/a
     - :doc:`release20`
   * - V11, first start: the same command in a fresh clone
     - 2c001bf
     - global placement; stopped once trial T1 showed the repair stage's
       DRT-0297 stop, and started again at 95d4c50
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release20`
   * - V11, record run of release 2.0: ``make signoff THREADS=7
       SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in a fresh clone, empty build
       folder
     - 95d4c50
     - sign-off: ``SIGNOFF FAIL``, 28 passed, failed ``electrical`` (19
       pins of the scan enable tree at 1.24 ns against 1.0 ns, slow
       corner). The own scripts were not completed (:doc:`release20`)
     - +0.430
     - 0.000
     - +0.052
     - n/a
     - 0 (sign-off ``drc``), 0 router violations
     - 713,132
     - :doc:`release20`
   * - T2, run V11's routed database through the changed repair stage
       (``make final`` with run V11's stages 1 to 7 copied in), sign-off's
       timing checks and the own scripts on it
     - f624f0c
     - final; ``electrical``, ``slack`` and ``clocks`` of sign-off (see
       :doc:`release20`)
     - +0.433 (routed repair)
     - 0.000
     - +0.052 (routed repair)
     - n/a
     - 0 router violations
     - n/a
     - :doc:`release20`
   * - V12, second record run of release 2.0: ``make -j2 signoff
       THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in a fresh clone,
       empty build folder
     - d86e2f4
     - routed; the first repair round stopped on a pin name of the slew
       report, the stage kept the routed database, and the run was stopped
     - +0.389 (routed)
     - 0.000
     - -0.035 (routed)
     - n/a
     - 0 router violations
     - n/a
     - :doc:`release20`
   * - T3, run V12's routed database through the repair stage of
       ``4bf0b2a`` (``make final`` with V12's stages 1 to 7 copied in)
     - 4bf0b2a
     - repair rounds: 3 slew misses left after the first, 1 after the
       second; the third had not finished when the record was written
     - +0.548 (first round)
     - 0.000
     - +0.047 (first round)
     - n/a
     - 0 router violations
     - n/a
     - :doc:`release20`
   * - T4, one repair round of ``7916c3d`` on T3's second-round database
       (``flow/eco.tcl`` alone, 4 threads)
     - 7916c3d
     - one flip-flop's net split by a ``sg13g2_buf_8``; 0 slew, 0
       capacitance, 0 antenna misses on the round's extraction
     - +0.547
     - 0.000
     - +0.050
     - n/a
     - 0 router violations
     - n/a
     - :doc:`release20`
   * - V13, third record run of release 2.0: ``make -j2 signoff
       THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in a fresh clone,
       empty build folder
     - 7916c3d
     - sign-off: ``SIGNOFF FAIL``, 27 passed; failed ``parasitics`` (one
       spare tie net with an unjoined extracted jog) and ``electrical``
       (only its pending row, with nothing failing under it)
     - +0.541
     - 0.000
     - +0.049
     - n/a
     - 0 (sign-off ``drc``), 0 router violations
     - 714,781
     - :doc:`release20`
   * - T5, one repair round of ``57e7123`` on V13's repaired database
       (``flow/eco.tcl`` alone, 4 threads)
     - 57e7123
     - the net with open parasitics routed again; 0 open, slew,
       capacitance and antenna misses on the round's extraction
     - +0.540
     - 0.000
     - +0.052
     - n/a
     - 0 router violations
     - n/a
     - :doc:`release20`
   * - V14, fourth record run of release 2.0: ``make -j2 signoff
       THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in a fresh clone,
       empty build folder
     - 57e7123
     - sign-off: ``SIGNOFF PASS``, 29 passed; every own script passed,
       ``make antenna-strict`` with 0 markers; its record is
       ``runs/signoff.csv`` of ``8ab3783``
     - +0.541
     - 0.000
     - +0.049
     - n/a
     - 0 (sign-off ``drc``), 0 router violations
     - 714,710
     - :doc:`release20`
   * - T6, V14's stages 1 to 8 through the final stage of ``9348f3c``
       (every cell of the fence named under ``u_pyramid``) and ``make -j2
       signoff``
     - 9348f3c
     - sign-off: ``SIGNOFF PASS``, 30 passed, ``record`` held to V14's
       figures
     - +0.541
     - 0.000
     - +0.049
     - n/a
     - 0 (sign-off ``drc``), 0 router violations
     - 714,710
     - :doc:`release20`
   * - FD14, the kit's fill at 0.6 um and its density deck on a copy of
       record run V14's GDS (``scripts/fill_density.sh``, 4 threads); the
       figures of row ``own.density`` in ``signoff/pending``
     - 57e7123
     - Metal2 30.38% and Metal3 32.12% after fill, against 35%; 2 local
       Metal2 windows, M2.j and M3.j flagged. Activ 38.83%, Metal1 41.41%,
       Metal4 43.34%, Metal5 49.83% met (V11's GDS at ``c42e06a``: Metal3
       32.18%, the same windows)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release20`
   * - V15, release run of release 2.0: ``make -j2 signoff THREADS=7
       SIGNOFF_JOBS=7`` without ``--record`` in a fresh clone, empty build
       folder
     - 16f9823
     - sign-off: ``SIGNOFF PASS``, 30 passed, ``record`` held to V14's
       figures (17 of 17); every own script passed, ``make
       antenna-strict`` with 0 markers
     - +0.519
     - 0.000
     - +0.050
     - n/a
     - 0 (sign-off ``drc``), 0 router violations
     - 714,937
     - :doc:`release20`
   * - V15 release check: ``signoff run signoff/demosaic.toml -D
       build=build/demosaic --release -j 7`` on V15's build
     - 16f9823
     - sign-off: ``SIGNOFF PASS``, 30 passed, ``record`` held to V14's
       figures
     - +0.519
     - 0.000
     - +0.050
     - n/a
     - 0 (sign-off ``drc``)
     - 714,937
     - :doc:`release20`
   * - GR, the global route stage alone on V15's stages 1 to 6 in a third
       clone of V15's path lengths, started with V15's and with V14's make
       command line
     - 16f9823
     - global-route database equal byte for byte to V15's with V15's
       command line, and to V14's with ``SIGNOFF_ARGS=--record`` added
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release20`
   * - FD15, the kit's fill at 0.6 um and its density deck on a copy of
       release run V15's GDS (``scripts/fill_density.sh``, 4 threads); the
       figures of row ``own.density`` in ``signoff/pending``
     - 16f9823
     - Metal2 30.40% and Metal3 32.07% after fill, against 35%; 2 local
       Metal2 windows, M2.j and M3.j flagged. Activ 38.83%, Metal1 41.41%,
       Metal4 43.34%, Metal5 49.83% met
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release20`
   * - bench of ``0a9d1eb`` (runs ``framing`` and ``zero_lines``) built from
       release 2.0's RTL, and ``tests/unit/run_ring_reset.sh --fault``
     - 8a52bff (RTL)
     - ``framing`` fails on its three new flag checks, ``zero_lines`` with
       2,121 errors (rows cut without ``rgb_eol``); the ring reset sweep
       applies the cut transfer in 0, 5 and 20 of 73 phases at 0, 0.5 and
       2.0 ns of ``ready`` delay
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`rtl_mends`
   * - function checks of the mended RTL: ``signoff run --only
       lock,design,bench,coverage,mutants`` (and ``--only mutants --seed
       2``)
     - 61089c3
     - 16 of 16 bench items, 98.6% lines, 96.5% branches, mutants 26 of 30
       and 18 of 20 (``--seed 2``: 26 of 30, 17 of 20); the ring reset
       sweep 0 of 73 phases at every delay
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`rtl_mends`
   * - V16, record run of the mended RTL: ``make -j2 signoff THREADS=7
       SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in a fresh clone, empty build
       folder
     - 61089c3
     - sign-off: ``SIGNOFF PASS``, 29 passed, ``record`` written; own
       script ``make views`` fails: one
       Metal1 shape of an ``sg13g2_nor3_2`` 5 nm inside the keep-out
     - +0.440
     - 0.000
     - +0.051
     - n/a
     - 0 (sign-off ``drc``), 0 router violations
     - 716,802
     - :doc:`rtl_mends`
   * - FD16, ``scripts/fill_density.sh`` (3 threads, low priority) on
       record run V16's GDS
     - 61089c3
     - failed: Activ and GatPoly fill steps stopped at the 1,800 s
       time-out; Metal2 30.18% and Metal3 32.03% after fill, against 35%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`rtl_mends`
   * - floorplan check ``keepout gap`` on V16's final database, on the
       floorplan database of e6b4529, and on the fault
       ``tests/faults/row_at_keepout.py``
     - e6b4529
     - fails on V16 (82 rows against the keep-out's edges), passes on
       e6b4529's floorplan (0 rows), fails on the fault (1 row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`rtl_mends`
   * - V17, record run of the mended RTL: ``make -j2 signoff THREADS=12
       SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone, empty build
       folder, rows one site off the keep-out's edges
     - e6b4529
     - sign-off: ``SIGNOFF FAIL``, 28 passed, ``clocks`` failed on one
       flip-flop clock pin at 168.3 ps at the typical corner (limit 150);
       every own script passed (``make views`` finds no shape in the
       keep-out, antenna-strict 0 markers)
     - +0.382
     - 0.000
     - +0.039
     - n/a
     - 0 (sign-off ``drc``), 0 router violations
     - 717,543
     - :doc:`rtl_mends`
   * - CS1, ``flow/clock_sinks.tcl`` on V17's repaired database (12
       threads, outside make)
     - 041970f
     - 1 sink buffered, 2 nets routed again; worst sink slew 168.3 ps
       before, 125.1 ps after, at the typical corner
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations
     - n/a
     - :doc:`rtl_mends`
   * - FD17, ``scripts/fill_density.sh`` (4 threads) on the GDS of V17's
       first pass
     - e6b4529
     - passed as a script; Metal2 30.11% and Metal3 31.99% after fill,
       against 35%; every other layer within its limits
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`rtl_mends`
   * - V17 at 041970f: the same command in the same clone, stages 1 to 8
       kept by their stamps, then the clock sink stage and everything after
     - 041970f
     - sign-off: ``SIGNOFF PASS``, 29 passed, ``record`` written (clock
       slew 125.1 ps); ``make views`` failed in the pass on the first
       pass's SDC and timing models left in the views folder, and passed
       from an empty views folder; the other own scripts: views-as-release, scan shift, four-state, floorplan check, clock report, register-hold and ir passed; antenna-strict (0 markers) and the spare report with its faults passed
     - +0.388
     - 0.000
     - +0.039
     - n/a
     - 0 (sign-off ``drc``), 0 router violations
     - 717,557
     - :doc:`rtl_mends`
   * - DW0, ``scripts/domain_drc.py`` (``a164073``) on the placed layout
       of ``fbea249``'s floorplan, rows 1.44 um apart at the fence, every
       empty site filled; the kit's ``nwell`` and ``nbulay`` tables on the
       whole of that layout
     - a164073
     - failed as a check: NW.b1 290, NBL.c 288 and NBL.d 576 between the
       two supplies' wells; the kit deck found 54 markers in the windows
       ``west_south``, ``east_south`` and ``east_third`` (NW.b1, NBL.c,
       NBL.d 6 each), and none on the whole layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`domain_wells`
   * - DW1, the same script on the placed layout of ``32173a9``'s
       floorplan, rows 2.40 um apart; its fault
     - a164073
     - passed as a check: no marker between the supplies' wells, 0 deck
       markers in the 15 windows (5,630 at the cut lines, not counted); the
       fault failed NW.b1 (1) and NBL.d (1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`domain_wells`
   * - V18, record run: ``make -j2 signoff THREADS=12 SIGNOFF_JOBS=8
       SIGNOFF_ARGS=--record`` in a fresh clone, empty build folder, rows
       2.40 um off the fence
     - 32173a9
     - sign-off: ``SIGNOFF PASS``, 29 passed, ``record`` written (clock
       slew 96.4 ps, one spare flip-flop buffered by the clock sink stage
       at 151.8 ps); own scripts: every one passed (views, views-as-release, scan shift, four-state, floorplan check, clock report, register-hold, ir, antenna-strict 0 markers, spare report, each with its faults where it has them); ``make domain-drc`` of
       ``a164073`` by hand on its GDS passed, and its fault failed as it must
     - +0.370
     - 0.000
     - +0.053
     - n/a
     - 0 (sign-off ``drc``), 0 router violations
     - 717,116
     - :doc:`domain_wells`

Run C was built with twelve threads, the earlier runs with eight. Its
placement gave a setup WNS of -0.242 ns and TNS of -1.719 ns. Run E gave
-0.277 ns and -2.309 ns at placement.
