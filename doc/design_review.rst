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
       lines at the measured line time, and input resumes at the first
       ``raw_sof`` after the output frame ends
     - bench ``test=framing``
