Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second set of cases was taken from a
later reading of the plan. Each row gives the failing case, its severity, the
fix now in the specification and the test or run that covers it. Bench runs
are named by their plusargs in ``design.json``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At input row 2 the top rows read coarse lines still holding the
       previous frame, or unknown words after power-up
     - serious
     - written-this-frame flags cleared at ``raw_sof``, unwritten data masked
       to zero, L1 row 1 uses itself for row -1, L1 row 0 invalid, the
       computed color-difference row alone until a stored one exists. The
       model fails on any read of an unwritten line
     - bench ``test=pyramid`` (a frame after a frame of other content),
       model test of stale frames; four-state off-on run on the netlist
       (``tests/fourstate/run.sh --netlist``; passes on the final netlists
       of runs K to O, as of run H)
   * - R2
     - Two L2 lines cannot hold a complete quad row at ``y mod 8 = 7``
     - serious
     - the L2 base is the two newest stored rows in either order, read ahead
       of the in-place write
     - model with exact-capacity buffers (fails on the old order), bench
       ``test=pyramid`` on 32-line frames and ``test=workload``
   * - R3
     - 12-bit color differences clip a saturated red field (R = 3600,
       G = 900)
     - serious
     - differences stored halved and rounded in 12 bits signed
     - model flat-field test, bench ``test=pyramid`` saturated fields
   * - R4
     - A restore that ends shortly before an output frame start selects a
       pyramid that missed the frame's first rows
     - serious
     - select the pyramid only at an output frame start whose ``raw_sof``
       came after the clamps opened (``WARM`` and ``READY`` states)
     - bench ``test=power`` (restore at several points, including within
       ``D`` cycles of an output frame start)
   * - R5
     - A ``pwr_good`` fall through ``sync_2ff`` lets two or three pixels of a
       collapsing domain out, and a 5 ns pulse can be missed
     - serious
     - ``pwr_good`` acts as an asynchronous reset of the sequencer, clamps and
       selects the fallback at once and sets ``pwr_fail``
     - bench ``test=power_fail`` (long fall and 5 ns pulse in mid-line);
       four-state off-on run on the netlist with VDD_PYR forced unknown at
       a ``pwr_good`` fall (passes on the final netlists of runs K to O, as of run H)
   * - R6
     - An update toggle lets a one-sided reset start or lose a configuration
       transfer
     - serious
     - four-phase handshake idle at reset, untouched transfer register,
       reload requested by ``pclk`` after each reset of either side
     - bench ``test=reset`` (each reset alone after odd and even update
       counts, read-back) and ``test=reset_sweep``
   * - R7
     - Smaller cell area than planned narrows the L0 channels below what
       routes
     - serious
     - channel height is (core height - 8 x 118.78 um) / 4 and at least
       60 um, else the floorplan is redesigned
     - floorplan check script, global-route congestion of the first
       placement, routed congestion and DRC of the channels
       (``runs/placement.rst``, ``runs/routing.rst``; runs M, N and O: no
       global-route overflow, no router marker, no DRC marker; run K: one M2.b marker on
       an L1 SRAM edge; ``runs/global_route.rst``, ``runs/signoff.rst``)
   * - R8
     - Scan shift through the sequencer drops ``pwr_req``
     - serious
     - ``pwr_req`` held high in ``test_mode``
     - scan shift simulation on the netlist (``tests/scan/run.sh``), which
       checks ``pwr_req`` high through the whole shift (passes on the final
       netlists of runs K to O, as of run H)
   * - R9
     - Inner clock gates block the synchronous domain reset
     - serious
     - every pyramid clock gate is held open during the domain reset
       (``cg_force``)
     - four-state off-on run on the netlist: every pyramid cell output
       forced unknown while off, frames match after the domain reset
       (passes on the final netlists of runs K to O, as of run H)
   * - R10
     - A gap in ``raw_valid`` inside a line breaks the fixed output delay
     - minor
     - a line is continuous, a gap is a framing error filled internally with
       the framing kept
     - bench ``test=framing``
   * - R11
     - Case analysis on the output select leaves the switch untimed
     - minor
     - no case analysis on the select, ``pyroff`` holds only the clamp enable
     - constraints, sign-off timing of ``func`` (``runs/signoff.rst``; run O:
       setup and hold met in every mode and corner, the output select
       paths included; run M: 6 setup misses of up to 0.052 ns in the
       level-1 correction kernel)
   * - R12
     - Via stacks in the L0 channels take Metal2 to Metal5 tracks
     - minor
     - channel capacity counted net of the stacks
     - global-route congestion of the L0 channels, routed DRC
       (``runs/placement.rst``, ``runs/routing.rst``; runs M, N and O: no
       overflow, no router marker and no DRC marker)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The sensor stops before ``pyramid_enable`` is cleared. The new value
       waits for a frame start that never comes, so VDD_PYR stays on in
       standby
     - serious
     - a pending configuration is applied at once while no input or output
       frame is in progress, and the select moves to the fallback at once
     - bench ``test=power`` (power-down with the input stopped)
   * - C2
     - After a ring reset alone the ``pclk`` side keeps the old or a torn
       configuration
     - serious
     - the ``pclk`` side requests a reload after each release of
       ``ring_rst_n``. The transfer register has no reset, so a ring reset
       cannot change it during capture
     - bench ``test=reset`` and ``test=reset_sweep``
   * - C3
     - A frame that starts in the first cycles after ``rst_n`` runs with the
       reset configuration
     - serious
     - the input is ignored until the reload has been applied, then starts at
       the next ``raw_sof``
     - bench ``test=reset`` (``raw_sof`` in the first cycle after ``rst_n``)
   * - C4
     - An early ``raw_sof`` makes the fixed latency and the configured
       output size impossible to meet together
     - serious
     - the new frame is discarded, the current frame is completed with zero
       lines at the measured line time but never less than ``width`` + 32
       cycles apart, and input resumes at the first ``raw_sof`` after the
       output frame ends
     - bench ``test=framing``, ``test=zero_lines`` (a width increase after
       a narrow frame)

Release 1.2 change
------------------

The settle wait after ``pwr_good``, the ``revision`` field and the plan that
makes them an ECO on the release 1.1 database were reviewed at commit 0c13036
by working cases through the patched RTL, its synthesis and the released
database. The fixes below followed that review; the last column names the
test or check that shows each one.

Release 2.0 carries the same change in the RTL, with ``revision`` reading 2,
and is synthesized and built from it. E1 to E3 concern the netlist edit on
the released database and were checked by release 1.2's ECO sign-off (run
V10). They do not arise in release 2.0, whose flow has no functional ECO
step. E4 and E5 hold for release 2.0 as written, with the bench defines of
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new synthesis recodes the one-hot state in another order.
       ``state[3]`` is ``SETTLE``, ``state[4]`` ``WAIT_GOOD``, ``state[5]``
       ``ON`` and the new ``state[6]`` ``WARM``, where release 1.1 had
       ``WAIT_GOOD``, ``ON`` and ``WARM`` in ``state[3]`` to ``state[5]``.
       A cone copy by register name leaves ``u_output_select.select_pyramid``
       with its release cone, which reads ``state[4]`` as ``ON``. In ``ON``
       that cone gives 0, so the select takes the pyramid for one cycle at
       the step from ``READY`` and then returns to the fallback for good
       (the select cone of run V8 evaluated on the new state bits)
     - serious
     - the netlist edit takes the state bits as renamed (``ECO_RECODED``)
       and copies the cone of every register that reads a renamed register,
       found in the new synthesis. It adds
       ``u_output_select.select_pyramid``, ``domain_up`` and ``pwr_fail`` to
       the planned set. The new register ``state[6]`` is ``WARM``
     - sign-off's ``equiv`` of the ECO'd netlist with the new synthesis, and
       ``gatesim`` of every bench run on it
   * - E2
     - ``[frozen]`` keeps ``placement``, which fails on every start cell that
       is removed. The plan removes the fill in the sites it takes and the
       gates of the replaced cones (98 gates feed the 20 replaced registers
       in the synthesis of run V8, 53 of them outside the select cone).
       The new synthesis also names ``shift_reg[45]`` with the suffix
       ``$_DFFE_PN1P_``, where the database has ``$_DFFE_PN0P_``
     - serious
     - ``except`` names each of the 58 gates that the edit removes, with the
       reason, and the edit stops when the gates it removes differ from that
       list. Sign-off counts no fill cell as a cell, so the fill removed
       under new cells needs no entry. Every register keeps its instance
       from the database, ``shift_reg[45]`` with its ``$_DFFE_PN0P_`` name
     - ``frozen`` of ``signoff/demosaic_eco.toml`` (trial EC1: 10 of 10
       items, 58 exceptions used, ``cells_moved`` 0)
   * - E3
     - The scan simulation compares each traced chain with the flow's chain
       log, and ``make signoff`` passes the log of the placement stage. Eight
       more flip-flops make one always-on ``pclk`` chain 777 long against
       the 769 in the log of run V8, so the scan check fails on a correct
       ECO
     - serious
     - the ECO stage writes a chain log of its own in the same line format,
       and the sign-off of the ECO'd design passes it with ``--chains``. The
       chain table of the integration notes follows it
     - ``tests/scan/run.sh --fault`` on the ECO'd netlist with the log that
       the ECO's connect step writes, in ``make signoff-eco``
   * - E4
     - The ECO design description still names the release bench, model and
       cases. The bench expects bits 47:45 to read 0 and waits only 100
       cycles after ``pwr_req`` for the pyramid. On the patched RTL
       ``test=ring`` reads the ring register after reset as
       ``28008821c780`` against ``08008821c780``, and ``test=power`` finds
       its first frame from the fallback where the pyramid was expected
       (Verilator 5.046 build of that bench and the patched RTL at commit
       0c13036, 21 errors in each run, both runs pass on the release RTL)
     - serious
     - the bench and the model take the revision and the settle wait as
       parameters (bench defines ``REVISION`` and ``SETTLE_CYCLES``, 0 and 0
       for release 1.1, 1 and 1,093 for release 1.2, 2 and 1,093 for
       release 2.0), so one bench checks every release's RTL
     - ``test=settle`` (frames against the ``pwr_good`` rise, falls inside
       the wait and on its last cycle, ``pyramid_enable`` cleared inside the
       wait), ``test=ring`` (revision after reset and after updates with other
       values written to bits 47:45), ``tests/unit/run_sequencer.sh`` (exact
       cycles against the model), the four-state ``offon_settle`` run with
       VDD_PYR nets unknown until 8.0 us after each rise, on the RTL and in
       ``make signoff`` on the netlist view
   * - E5
     - A ``pwr_good`` fall in the last two ``SETTLE`` cycles (count 1091 or
       1092, or across the step to ``RESET``) reaches the state machine
       only after the step. The sequencer enters ``RESET``, runs the domain
       clock with the inner gates forced for one or two cycles, sees the
       fall there and sets ``pwr_fail``. The plan states that a fall in
       ``SETTLE`` sets no ``pwr_fail``, and the ring table defines bit 40 as
       a fall while VDD_PYR was requested and had been good. A fall at count
       1090 or earlier restarts the wait without the flag. The clamps stay
       closed in both cases (simulation of the patched sequencer alone at
       commit 0c13036)
     - minor
     - ``pwr_fail`` is not set for a fall seen while ``state`` is ``RESET``
       and ``count[3:1]`` is 0, the two cycles in which a fall from the wait
       arrives. The guard reads registers only, so no path from the
       unsynchronized pin is added. A fall from the first ``RESET`` cycle on
       still sets ``pwr_fail``
     - ``test=settle`` (falls at the pin in the wait's last cycle and one
       cycle later), ``tests/unit/run_sequencer.sh`` and the model tests

Release 2.0 change
------------------

Moving the change from the ECO patch into the RTL breaks three checks that
relied on release 1.1's RTL or on the ECO's own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - ``--expect-settle-failure offon_settle`` was shown failing on release
       1.1's RTL and netlist. With the wait in ``rtl/`` no design in the
       checkout lacks it, so the settle check of the four-state bench is no
       longer seen to fail on a bad input
     - serious
     - a fault patch takes the settle wait out of a copy of ``rtl/``
       (``WAIT_GOOD`` goes straight to ``RESET``), and ``offon_settle`` must
       stop on that copy at the settle error and at no other
     - the settle fault step of ``make ci-check``
       (``tests/faults/settle_wait_removed.patch``)
   * - N2
     - ``standby_dropout_fail_lost`` and ``standby_reset_request_sync`` were
       written against release 1.1's ``power_sequencer.sv``. On the new RTL
       both patches fail (hunk 1 of 1), so ``tests/standby/run.sh --fault``
       fails without running those two faults
     - minor
     - both patches are written again on the new RTL with the same bug:
       ``pwr_fail`` no longer set by a fall, and ``request`` without its
       asynchronous reset
     - ``tests/standby/run.sh --fault``, each fault detected at its
       ``detected by`` text
   * - N3
     - ``offon_settle``, the only four-state run that holds the VDD_PYR nets
       unknown through the settle wait, ran on a netlist only in the ECO's
       sign-off, and ``make signoff`` ran ``reset`` and ``offon``. Without
       the ECO's sign-off no netlist run checks that the domain clock and
       reset stay off for 8.0 us after a rise. The hold report of the
       sequencer's ``state`` and ``count`` registers ran there alone too
     - minor
     - ``make signoff`` runs ``offon_settle`` with the other four-state runs,
       and ``make register-hold`` on the netlist view
     - the ``fourstate_gate`` and ``register_hold`` lines of ``make
       signoff``

Release 2.0 plan
----------------

The plan for spare cells, decap fill and the base antenna rule was checked
against the sign-off command's documentation, the flow and the cell
library, which gave rows S1 to S5. The plan and the first build of the
spare step (commit ``d311257``, its placed database) were then read once
more for faults at limits and mode changes, with the step and the checks
rerun where a finding needed a figure, which gave rows P1 to P8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``[[allow]]`` entries for the spares' constant outputs and unread
       inputs make ``structure`` fail, because those findings apply to
       top-level ports only and every entry matches nothing
     - serious
     - the spares get no entry
     - ``structure``, ``equiv``, ``rtl`` and ``gatesim`` of the record run,
       passing with the spares in
   * - S2
     - a ``tool:`` pending row for a spare gives SIGNOFF OPEN, which
       ``--release`` refuses
     - serious
     - no pending row is planned for the spares, since the sign-off
       command's documentation says they need no entry
     - ``--release`` of the release run
   * - S3
     - decap cells placed with the plain fill after detailed routing bring
       Metal1 supply bars (``sg13g2_decap_4``: VDD at x = 1.065 to
       1.405 um) that the router never saw beside its pin access
     - serious
     - decap after the last legalisation and before detailed routing, plain
       fill after routing
     - sign-off ``routing`` and ``drc`` of the record run
   * - S4
     - the floorplan sizes the core from the netlist's cell area at 53% and
       rounds to a row. About 2,400 um2 more cells add a row, giving
       2,434.32 x 1,217.16 um (2,962,958 um2) against the die-area goal of
       2,945,000 um2, and every pin moves
     - serious
     - the die and core are release 1.2's fixed figures
     - the floorplan check (die and core equal to release 1.2), and the
       LEF's PIN sections byte-equal to release 1.2's
   * - S5
     - the UPF places only ``u_pyramid`` in ``PD_PYR``, and its check accepts
       a fenced cell outside it only as a buffer, inverter, tie, delay or
       antenna cell. A flat-named switched spare NAND2 or flip-flop fails
       the check, and the handed-off UPF would put it in ``PD_AON``
     - serious
     - switched spares are named under ``u_pyramid/``
     - ``make views`` with its UPF check, and the supply check of
       ``make spare-report`` (trial SP1: both pass on its final database,
       and the UPF check fails on a copy with one switched spare NAND2
       named outside ``u_pyramid``)
   * - P1
     - the clock tree stage walks back from every clock gate's ``CLK`` to
       its source gate. A spare gate's ``CLK`` is tied, the walk reaches
       ``sg13g2_tielo``, which has no input ``A``, and the stage stops
       (``invalid command name "NULL"`` on the placed database of the first
       spare build)
     - serious
     - the walk ends at a driver without an input, since no tree lies above
       a tied clock
     - the clock tree stage of trial SP1 and of the record run
   * - P2
     - the first cover (commit ``d311257``) took only the cells present
       after global placement. Port buffers, repair buffers, the L0 channel
       splits and the SRAM ties come later, and 591 always-on and 32
       switched cells of the placed database lay beyond 150 um, up to
       1,571.5 um (``output321`` in the east strip), while the stage's own
       check passed
     - serious
     - the cover takes every row of each domain at a 10 um pitch as well as
       the placed cells, and ``make spare-report`` judges the reach on the
       final database
     - ``make spare-report`` of the record run
   * - P3
     - a spare AND2 wired as a clamp (``B`` on ``iso_n``) fails the UPF
       check (``leaves the fence ... without a clamp of the UPF``), because
       the plan did not say that the instance must join the isolation
       strategy. The four-state bench finds clamps by the ``u_iso_clamp``
       prefix and 42 inputs, so a spare clamp is never checked at its clamp
       value
     - minor
     - the integration notes give the steps of a clamp change: enable net,
       UPF strategy, dont_touch, the bench's clamp list
     - not run: no change that uses a spare clamp is built in this release
   * - P4
     - the tie split of detailed placement moved each spare tie onto its
       first load, and legalisation then spread the clusters: 326 of 1,397
       spare cells moved more than 15 um, up to 63.8 um, and a tie stood
       73.0 um from one of its loads
     - minor
     - the spare ties are left out of the tie split. The reach is measured
       to the mean of the cluster's cells
     - ``make spare-report`` of the record run (the distance to a spare of
       each type is not measured)
   * - P5
     - ``make spare-report`` and its fault run were described but not in the
       branch at ``d311257``, so row S5's supply check could not run, and the
       planned faults held none for the reach and none for an always-on
       spare on VDD_PYR
     - serious
     - the report and its fault run (keep-out, switched spare on VDD, tie of
       9 loads, a domain without spares); the reach check was seen to fail
       on the global placement of trial SP1
     - ``make spare-report-faults`` of the record run. An always-on spare
       on VDD_PYR is not among the planted faults
   * - P6
     - a change that reconnects a dont_touch spare stops (ODB-0369), and
       release 1.2's ECO repair clears dont_touch on every start cell at its
       end, so an ECO built the same way leaves the unused spares without it
     - minor
     - the integration notes say that a change clears dont_touch on the
       spares it uses and keeps it on the rest
     - not run: no ECO on release 2.0 is built
   * - P7
     - ``cg_force`` has one load, 545 um (median) to 1,269 um from the
       switched spare clock gates, and an always-on spare clock gate keeps
       ``SCE`` tied low, so in shift its registers drop out of the chain
       while its enable register holds 0
     - minor
     - the integration notes give both steps and the distances
     - not run: no change that uses a spare clock gate is built
   * - P8
     - only two spare flip-flops run on ``ring_clk``. A change that adds
       three ring bits must clock a ``pclk`` spare from ``ring_clk``, and its
       chain then mixes clocks, which the floorplan check and the chain
       trace refuse
     - minor
     - the integration notes say that such a change moves the spare to
       chain 7
     - not run
