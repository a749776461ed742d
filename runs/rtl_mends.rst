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
