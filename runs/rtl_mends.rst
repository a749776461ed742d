RTL mends after release 2.0
===========================

Release 2.0's RTL had three faults on input that the interface allows. Each
was mended at its cause in ``rtl/``, each got a check that fails on release
2.0's RTL and passes on the mended one, and record run V16 built and signed
off the mended design from the RTL at ``61089c3``.

Raw_sof inside a line
---------------------

A ``raw_sof`` that arrived while a line with fewer than ``width`` pixels
still waited for its ``raw_eol`` set ``early_sof`` but not ``short_line``.
Both branches of ``raw_input`` that take a ``raw_sof`` (discarded as early,
or accepted as the next frame while the last line of the frame before is
still open) now raise ``short_line`` when the line state is ``LINE`` or
``GAPPED`` (``0a9d1eb``). A ``raw_sof`` in ``DROP``, the ignored tail of a
long line or a line dropped during a fill, raises no line flag.

The bench's ``framing`` run judged every flag except ``short_line`` for a
``raw_sof`` inside a line. It now judges all of them, and has two more
records: a ``raw_sof`` inside a gapped line, and a last line left open
whose ``short_line`` is raised by the next frame's accepted ``raw_sof`` and
read with that frame's flags. The bench built from release 2.0's RTL
(``8a52bff``) fails exactly there::

    ERROR cycle 32521: record 7: flags (bad_size..gap) 001000, expected 001010 under mask 111111
    ERROR cycle 53784: record 12: flags (bad_size..gap) 001001, expected 001011 under mask 111111
    ERROR cycle 61812: record 14: flags (bad_size..gap) 000000, expected 000010 under mask 111111

Zero lines after a width increase
---------------------------------

``line_scheduler`` started a timed line (the lines that an early
``raw_sof`` leaves missing, and the two vblank rows) once the line timer
reached the measured period and the current line had ended. The first line
of a frame is not measured, so after a width increase the period still held
the narrow frame's value, and each zero line started in the cycle after the
one before ended. A timed line now also waits for the timer to reach
``width`` + 31, a spacing of at least ``width`` + 32 cycles, with
``width`` + 31 held in the register ``least_period`` (``0a9d1eb``).

The new bench run ``zero_lines`` sends a 64 x 16 frame at 96 cycles a line,
then 304 x 16 frames at 344 cycles a line: one with an early ``raw_sof`` at
the slot of line 1, one with the ``raw_sof`` inside line 0 after 200
pixels, and an exact frame after them. The bench times every output row
from its internal line, with the missing lines on the line timer as the
interface gives it. On release 2.0's RTL, 2,121 errors, among them::

    ERROR cycle 3878: framing of frame 1 row 0 column 0: valid 1 sof 0 eol 0
    ERROR cycle 4181: framing of frame 1 row 0 column 303: valid 1 sof 0 eol 0
    ERROR cycle 16834: record 2: flags (bad_size..gap) 001000, expected 001010 under mask 111111

The last line is the first mend's, for the ``raw_sof`` inside line 0.

Configuration transfer cut by a ring reset
------------------------------------------

``register_ring`` clears ``request`` and ``ready`` together, and
``config_sync`` synchronizes them separately. With the fall of ``request``
seen one ``pclk`` edge before the fall of ``ready``, the completion was
accepted in that cycle, so the cut configuration became valid,
``status_clear`` fired and ``bad_size`` could be set. The completion is now
confirmed one cycle later, with ``ready`` still seen (register
``confirm``), and the pending configuration, ``status_clear`` and
``bad_size`` follow the confirmed acceptance (``61089c3``).

``tests/unit/run_ring_reset.sh`` (Icarus) wires ``register_ring`` and
``config_sync`` as the top level does, delays the ``ready`` path by 0, 0.5
or 2.0 ns, and sweeps the ring reset over one ``pclk`` period in 0.1 ns
steps while ``request`` is still high, for width 640 and 644, each with
``status_clear``. ``tests/faults/ring_reset_unconfirmed.patch`` restores
release 2.0's ``config_sync``:

.. list-table::
   :header-rows: 1

   * - Delay of ``ready``
     - Phases applied, release 2.0's ``config_sync``
     - Phases applied, mended
   * - 0 ns
     - 0 of 73
     - 0 of 73
   * - 0.5 ns
     - 5 of 73 (6.8 to 7.2 ns after ``ack``)
     - 0 of 73
   * - 2.0 ns
     - 20 of 73 (5.3 to 7.2 ns after ``ack``)
     - 0 of 73

``make ci-check`` runs it with the fault (about 6 s).

Function checks
---------------

At ``61089c3``, ``signoff run signoff/demosaic.toml --only
lock,design,bench,coverage,mutants`` passed: 16 of 16 bench items (twelve
runs), 98.6% of lines and 96.5% of branches, and 26 of 30 and 18 of 20
mutants (``--seed 2``: 26 of 30 and 17 of 20). The new survivor of the
default draw is explained in :doc:`mutants`. The model's tests, the
sequencer unit bench, the four-state runs and the standby bench passed on
the mended RTL, each with its faults.

Record run V16
--------------

V16 ran ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``
in a fresh clone at ``61089c3`` (a path of the same length as V15's) with
the locked limits copied in and an empty build folder, from 09:29 on.
The tree stage gave setup +0.017 ns and hold +0.016 ns at the slow corner
on its estimate, the global route stage setup +0.045 ns and hold -0.156 ns
at the fast corner after its repair, and detailed routing took 2,537 s
with 0 violations. The repair stage took three rounds::

    eco round 1: input: setup 0.396 ns, hold -0.040 ns, 26 slew, 21 capacitance, 11 antenna, 0 open
                 repaired: setup 0.435 ns, hold 0.045 ns, 0 slew, 0 capacitance, 1 antenna, 0 open
    eco round 2: repaired: setup 0.440 ns, hold 0.051 ns, 0 slew, 0 capacitance, 0 antenna, 0 open
    eco round 3: nothing to repair

Round 1 put 49 buffers on SRAM outputs, sized up or split 3 drivers, added
131 diodes and routed 587 nets again, and took 8,280 s, of which its three
antenna passes took about 25 min each. They left one pin over the ratio,
``fanout3437/A`` on the long fanout net ``net3650`` (Metal2 492 against
200), with three diodes within 20 um of it. Round 2 added 4 SRAM output
buffers and 5 diodes, routed 31 nets again, and its antenna passes cleared
that pin (4,278 s). The final stage named 3,469 cells of the fence under
``u_pyramid``.

Sign-off::

    SIGNOFF PASS demosaic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote V16's figures into ``runs/signoff.csv``. Its figures:
setup +0.440 ns, hold +0.051 ns, 36,954 placed cells, 716,802 um2 of cells,
74.70 mW with 0.0748 mW of leakage, worst static drop 0.88%, clock slew
123.6 ps, clock skew 0.769 ns, 2,503,421 um of wire and 268,551 vias. Some
of its lines::

    PASS  drc          3 of 3 items passed, 3293 s

    PASS  slack        57 of 57 items passed, 551 s
    PASS  electrical   28 of 28 items passed, 546 s
    PASS  lvs          11 of 11 items passed, 1542 s
    PASS  gatesim      24 of 24 items passed, 1574 s
    PASS  routing      6 of 6 items passed, 1984 s
    PASS  ir           3 of 3 items passed, 2105 s
    PASS  mutants      2 of 2 items passed, 2381 s

Own scripts
~~~~~~~~~~~

``make views`` failed in its check of the abstract against the layout::

    lef gds: 326 pin shapes of 85 pins found in the layout
    FAIL Metal1: 1 layout shapes outside the obstructions and pins, first at (733.92,608.36;733.925,608.8)
    lef gds: Metal1 holes 1, layout shapes in them 1

The one Metal1 hole of the abstract is the keep-out, whose west edge lies
at x = 733.92 um. The shape belongs to an ``sg13g2_nor3_2`` placed from
729.60 to 733.92 um against that edge. In the kit's layout of that cell the
lower Metal1 shape runs from x = 0 to 4.325 um, 5 nm past the 4.32 um
outline of its LEF, so the cell's Metal1 enters the keep-out although the
cell itself does not. Release run V15's GDS passed the same check. The
requirements allow nothing below Metal5 in the keep-out, so the check is
right, and a monitor placed in the keep-out by the chip could break the
Metal1 spacing rule to it. The fix belongs in placement (a blockage a site
wider than the keep-out), and needs a new run. ``make views`` stopped
there, so the view checks after it (the netlist, Liberty, off-state, UPF,
SPEF and SDC checks) did not run inside V16. ``make -k views`` in V16's
clone, run beside its sign-off, ran them on V16's views, and each passed:
the netlist check, the four timing model checks, both off-state checks
with the four-state run of the netlist view, the UPF check, both SPEF
checks and the SDC check of each mode. The UPF check found::

    upf check: 91965 cells of PD_PYR (u_pyramid), 0 flow buffers and ties in its fence, 63348 cells of PD_AON, decap and fill among them 118345

Of the other own scripts, ``make views-as-release`` (85 PIN sections and
the pin order equal to release 1.2's) and its fault, the scan shift on all
eight chains (862, 863, 863, 863, 863, 834, 834 and 148 flip-flops) with
its faults, the four-state runs on the netlist view, the floorplan check,
the clock report, the register-hold check, and ``make ir`` with its
faults had passed when this was written; ``make antenna-strict`` and
``make spare-report`` had not yet ended. ``make ir`` at the workload power
(74.26 mW) and at 1.25 times it (92.83 mW)::

    VDD         1.00x      74.26    30.40     8.57    0.71     1.60  met
    VDD_PYR     1.00x      74.26    43.80     6.17    0.51     1.60  met
    VSS         1.00x      74.26    74.20    10.50    0.88     1.60  met
    VDD         1.25x      92.83    38.00    10.70    0.89     2.00  met
    VDD_PYR     1.25x      92.83    54.75     7.71    0.64     2.00  met
    VSS         1.25x      92.83    92.75    13.20    1.10     2.00  met

Fill density on V16's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/fill_density.sh`` (3 threads, at low priority beside V16's
sign-off) gave Metal2 30.18% and Metal3 32.03% after the kit's fill,
below their 35% minimum as on V15's GDS (row ``own.density``). Its Activ
and GatPoly fill steps stopped at their 1,800 s time-out, so the script
failed and gives no figure for those layers (Activ 37.83% before fill).
