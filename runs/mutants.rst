Mutant review draw
==================

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and the bench must catch 26 and 14 of them. ``--seed 2`` gives another draw
of the same kind. It was run with ``signoff run CONFIG --only
lock,design,bench,mutants --seed 2`` on release 1.1's RTL
(``signoff/demosaic.toml``) and on the changed RTL
(``signoff/demosaic_eco.toml``, after ``make eco-rtl``). At ``8a8afdc``
both missed the bar with 24 of 30.

Three of the survivors broke behaviour that the interface states, and the
bench now checks it (commits ``4ce194d``, ``b69264b`` and ``87810ce``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - New check
   * - ``raw_input.sv``: ``!open`` stuck at 0 in ``raise_extra``
     - ``framing``: a record whose only extra line starts after its output
       frame has ended must still raise ``long_frame``
   * - ``reset_sync.sv``: ``u_ring_rst_sync.stage2`` never reset
     - ``reset``: ``rst_n`` and ``ring_rst_n`` act before the next clock
       edge, so the outputs, ``pwr_req`` and ``ring_out`` (set high first)
       read their reset values 1 ns after the fall
   * - ``register_ring.sv``: ``~ring_shift`` stuck at 1 in ``update``
       (control)
     - ``ring``: an update under a shift, with no clean update after it,
       leaves the configuration as it was (``pwr_req`` stays high, flags
       clear)

Each new check fails on its mutant in sign-off's own mutant netlist, and
every run still passes on the unchanged designs. The bench's eleven runs
take 0.79 s on release 1.1's RTL and 0.83 s on the changed RTL, as before.

.. list-table::
   :header-rows: 1

   * - Draw
     - RTL
     - Before (``8a8afdc``)
     - After (bench of ``87810ce``)
   * - default
     - release 1.1
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - default
     - changed
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - ``--seed 2``
     - release 1.1
     - 24 of 30 (fails), 17 of 20
     - 26 of 30, 18 of 20
   * - ``--seed 2``
     - changed
     - 24 of 30 (fails), 16 of 20
     - 26 of 30, 17 of 20

Coverage on the new bench: 98.8% of lines and 96.8% of branches on release
1.1's RTL, 98.6% and 96.5% on the changed RTL. ``signoff run ... --only
gatesim`` with the new bench passed 22 of 22 items on the synthesized and
final netlists of release 1.1 and of the ECO'd design as release run V10
built them (:doc:`eco`), which itself ran the bench of ``2665bbf``.

The review draw now sits exactly on the bar. The survivors left in the
four draws change nothing at the ports within the interface's rules:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - ``iso_n`` stuck at 1 on clamp bit 26
     - the output select takes the pyramid only one edge after
       ``domain_up`` is set under the same condition, and one reset clears
       both, so an open clamp bit never reaches ``rgb_data``
   * - ``start_wait`` of ``correct_l0`` never reset
     - it copies ``late_start``, which is low in reset, and the domain clock
       runs 16 cycles before the first column enters
   * - ``written[~line_row[0]]`` stuck at 1 (``middle_word``) and
       ``written[0]`` stuck at 1 (``upper_present``)
     - only level-1 row 0 reads an unwritten row, and its differences are
       invalid and used by neither level 0 nor level 2
   * - ``fallback_mask[1]`` stuck at 1 on slot 1, half 0
     - it adds a read of an idle memory; a column access in the same cycle
       wins the address, and the fallback never selects that word
   * - ``up_next & domain_ok`` stuck at 1 (``domain_up``)
     - every power-down follows the pyramid's drain, and a ``pwr_good`` fall
       still resets the domain; only ``pyramid_idle`` could show it, during
       the 117 ns of ``RESET``, and status may lag by three ring cycles
       (150 ns)
   * - ``status_sync[6].q`` never reset
     - the ring ignores updates for two edges after ``ring_rst_n``, by which
       time the synchronizer holds its input; the only stale value is the
       sticky ``pwr_fail``, which is set anyway
   * - ``u_config_sync.u_ready_sync.q`` never reset (default draw at
       ``61089c3``)
     - ``pclk`` runs during the minimum low time of ``rst_n``, so the first
       edge in reset loads the first stage's reset value, and every reader
       of ``ready_seen`` is held in the same reset
   * - ``~ack_seen`` stuck at 1 in the ring's ``start``
     - the next transfer starts up to two ring cycles early, while its
       request is held for at least one ring cycle, so ``pclk`` still takes
       it
   * - ``~write`` stuck at 0 in the model of one L0 SRAM
     - a read enable during a write only passes the written data to the
       output, whose readers captured their data an edge earlier
   * - ``late_start`` inverted (control)
     - its flags change only at the next line's first column, after the
       level-0 correction has used the line's last base at the minimum line
       time of width + 32 cycles
   * - ``force_gates`` stuck at 1 in ``cg_force`` (control)
     - the level-1 and level-2 logic gets extra clock edges, in which
       nothing is written and nothing valid is read
   * - ``arm`` stuck at 1 (control, changed RTL)
     - a ``pwr_good`` fall holds ``select_rst_n`` low for two edges and the
       state machine sees the fall on the edge that releases it, so
       ``domain_ok`` is redundant at the ports

Two weaknesses stay. Status may lag by three ring cycles, longer than the
16-cycle ``RESET`` state, so no bench can check ``pyramid_idle`` there. A
few survivors show only on input that the interface forbids, such as
internal blanking under 32 cycles, whose pixels the expected images mask.

Release 2.0 holds the change in ``rtl/``, with ``revision`` 2. At
``e0c9a22``, ``signoff run signoff/demosaic.toml --only
lock,design,bench,coverage,mutants`` caught 27 of 30 and 18 of 20 in the
default draw, with the five survivors of release 1.2, and coverage reached
98.6% of lines and 96.5% of branches. The ``--seed 2`` draw caught 26 of 30
and 17 of 20, and each of its seven survivors has its row in the table
above. Both draws give the figures of release 1.2's changed RTL.

The three mends after release 2.0 (``raw_input``, ``line_scheduler``,
``config_sync``) and their bench checks moved the default draw. At
``61089c3``, ``signoff run signoff/demosaic.toml --only
lock,design,bench,coverage,mutants`` passed 16 of 16 bench items and caught
26 of 30 and 18 of 20, with coverage at 98.6% of lines and 96.5% of
branches. Its survivors are release 1.2's five (clamp bit 26,
``start_wait``, ``middle_word``, and in the control draw
``fallback_mask[1]`` and ``domain_up``) and ``u_ready_sync.q`` never reset, which
took the place of a mutant that the bench caught. The ``--seed 2`` draw
caught 26 of 30 and 17 of 20 with the survivors of the table above, as on
release 2.0's RTL.
