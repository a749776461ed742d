Interface
=========

The demosaic engine has one video input, one video output, a register ring,
a power handshake with the handpiece regulator and the scan ports. Every
signal is active high unless its name ends in ``_n``. Everything that a
testbench needs to check the block from its ports is stated here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``pclk``
     - in
     - 1
     -
     - pixel clock, 137 MHz (7.299 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``pclk`` domain, asserted asynchronously
   * - ``raw_data``
     - in
     - 12
     - ``pclk``
     - Bayer sample, unsigned
   * - ``raw_valid``
     - in
     - 1
     - ``pclk``
     - ``raw_data`` carries a pixel in this cycle
   * - ``raw_sof``
     - in
     - 1
     - ``pclk``
     - first pixel of a frame (qualified by ``raw_valid``)
   * - ``raw_eol``
     - in
     - 1
     - ``pclk``
     - last pixel of a line (qualified by ``raw_valid``)
   * - ``rgb_data``
     - out
     - 36
     - ``pclk``
     - R in 35:24, G in 23:12, B in 11:0, unsigned
   * - ``rgb_valid``
     - out
     - 1
     - ``pclk``
     - ``rgb_data`` carries a pixel in this cycle
   * - ``rgb_sof``
     - out
     - 1
     - ``pclk``
     - first pixel of an output frame
   * - ``rgb_eol``
     - out
     - 1
     - ``pclk``
     - last pixel of an output line
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 MHz (50 ns), asynchronous to ``pclk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ring domain, asserted asynchronously
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial data from the previous ring member
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the ring register by one bit
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - write the ring register into the configuration and capture status
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - serial data to the next ring member
   * - ``pwr_req``
     - out
     - 1
     - ``pclk``
     - request for VDD_PYR
   * - ``pwr_good``
     - in
     - 1
     - async
     - VDD_PYR is within its operating range
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - static test mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, held low in the RTL until the chains are stitched. In the
       stitched netlist each shows the last register of its chain, which is defined only
       in test mode. Chains 0 to 4 are clamped low while the pyramid is off.

In functional operation ``scan_en`` and ``test_mode`` are held low. All ``pclk``
and ``ring_clk`` inputs are sampled on the rising edge and all outputs change
after the rising edge of their clock.

Video input
-----------

A frame is ``height`` lines of ``width`` pixels, both set in the ring. Both
must be multiples of 8, with ``width`` from 64 to 1920 and ``height`` from 16
to 1080. The block accepts a pixel in every cycle in which ``raw_valid`` is
high, because the input has no backpressure.

``raw_sof`` marks the first pixel of a frame and ``raw_eol`` the last pixel of
each line. ``raw_valid`` stays high from the first pixel of a line to its
``raw_eol``. A line starts with the first valid pixel after the previous
``raw_eol``.

The input must respect these minimums, also after a framing error:

.. list-table::
   :header-rows: 1

   * - Item
     - Minimum
   * - horizontal blanking, from ``raw_eol`` to the first pixel of the next line
     - 32 cycles
   * - vertical blanking, from the last ``raw_eol`` of a frame to the next ``raw_sof``
     - 3 line times
   * - line time, from the first pixel of a line to the first pixel of the next
     - ``width`` + 32 cycles

The block measures the line time as the interval between the first pixels of
the two most recent accepted lines of a frame, saturating at 4,096 cycles. The
measured value is kept across frames and is 4,096 after ``rst_n``. It times
the lines that an early ``raw_sof`` leaves missing (`Framing errors`_) and the
two output lines that are produced during vertical blanking. Each of these
two starts one measured line time after the line before, but never less than
``width`` + 32 cycles after it.

After ``rst_n`` the block ignores the input until a configuration has been
received from the ring and applied (see `Configuration transfer`_). It then
starts at the first pixel with ``raw_sof``. A ``raw_sof`` is accepted only
while a configuration has been applied and no input frame and no output frame
is in progress. A frame whose ``raw_sof`` is not accepted is ignored whole and
raises no flag, and so is any pixel seen while no frame is in progress.

Framing errors
~~~~~~~~~~~~~~

The output framing always follows the configured size. Each error sets a
sticky flag in the ring's status field.

.. list-table::
   :header-rows: 1

   * - Error
     - Condition
     - Outcome
   * - ``gap``
     - ``raw_valid`` low inside a line before ``raw_eol``
     - the line is completed internally. Each missing pixel is replaced by the
       last accepted pixel of the line, one per cycle from the first gap
       cycle, and the input is ignored until the replaced line is complete
       and ``raw_eol`` has been seen
   * - ``short_line``
     - ``raw_eol`` before ``width`` pixels
     - the rest of the line is filled with the last accepted pixel, one per
       cycle from the cycle after ``raw_eol``. Pixels that arrive while the
       fill runs are ignored
   * - ``long_line``
     - pixel ``width`` carries no ``raw_eol``
     - the line ends after ``width`` pixels and the input is ignored up to
       and including the next ``raw_eol``
   * - ``early_sof``
     - ``raw_sof`` before all ``height`` lines of the current frame were
       received, including ``raw_sof`` inside a line
     - the new input frame is discarded. The current frame is completed with
       its missing lines filled with zero pixels. The first starts one
       measured line time after the first pixel of the last line received,
       or at the early ``raw_sof`` if that is later, and each next one a
       measured line time after the one before, but never less than
       ``width`` + 32 cycles after the line before. The block resumes at the
       first ``raw_sof`` after the output frame has ended
   * - ``long_frame``
     - a line starts after ``height`` lines and before the next ``raw_sof``
     - the extra lines are ignored

A ``gap`` and a ``short_line`` in the same line set both flags, because both
line flags count the valid pixels up to ``raw_eol``. A ``raw_sof`` before the
``raw_eol`` of a line with fewer than ``width`` valid pixels, a gapped one
included, ends that line as a short line and raises no ``gap`` flag of its
own. One in the ignored tail of a long line, or of a line dropped during a
fill, raises no line flag. A line that starts while the previous line is
still being filled is ignored up to its ``raw_eol`` and raises no flag of its
own. Any other line that starts less than ``width`` + 32 cycles after the
first pixel of the line before is forbidden. Output pixels
that come from replaced input pixels are not checked against any image
content, but their framing is exact.

Video output
------------

Output row ``c``, column ``x`` leaves ``D`` cycles after input pixel
``(c + 2, x)`` was presented at the ports, with ``D = 53``. The output
latency is therefore two line times plus 53 cycles, within the limit of four
line times plus 64 cycles.

``rgb_valid`` is high for ``width`` consecutive cycles for each output line.
``rgb_sof`` is high with pixel ``(0, 0)`` and ``rgb_eol`` with the last pixel
of each line. The last two output rows of a frame are produced during
vertical blanking, timed as `Video input`_ gives. While
``rgb_valid`` is low, ``rgb_data`` is zero and the framing outputs are low.

The source of the pixels is the pyramid or the bilinear fallback. The output
select changes only at an output frame start, except on a fall of
``pwr_good`` (see `Power sequence`_). Each output frame is therefore wholly
from one source, apart from that case.

Register ring
-------------

The ring register is a 48-bit shift register on ``ring_clk``. ``ring_out`` is
bit 0 of the register.

.. list-table::
   :header-rows: 1

   * - ``ring_shift``
     - ``ring_update``
     - Action at the rising edge of ``ring_clk``
   * - 1
     - any
     - shift right: bit 47 takes ``ring_in``, every other bit takes the bit
       above it
   * - 0
     - 1
     - the writable fields of the ring register are written into the
       configuration, then the whole ring register is loaded with the
       configuration just written, the current status and the revision
   * - 0
     - 0
     - hold

A ring master therefore shifts 48 bits in, least significant bit first,
pulses ``ring_update`` and shifts 48 bits out to read the configuration and
status back. Both ``ring_shift`` and ``ring_update`` are ignored on the first
two rising edges of ``ring_clk`` after ``ring_rst_n`` rises and are accepted
from the third.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 10:0
     - ``width``
     - rw
     - 1920
     - pixels per line
   * - 21:11
     - ``height``
     - rw
     - 1080
     - lines per frame
   * - 23:22
     - ``bayer``
     - rw
     - 0
     - color of pixel (0, 0) and its row: 0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR
   * - 24
     - ``pyramid_enable``
     - rw
     - 0
     - use the pyramid and request VDD_PYR
   * - 28:25
     - ``gain_l1``
     - rw
     - 4
     - level-1 correction gain in eighths, values above 8 act as 8
   * - 32:29
     - ``gain_l0``
     - rw
     - 4
     - level-0 correction gain in eighths, values above 8 act as 8
   * - 33
     - ``status_clear``
     - w
     - 0
     - 1 clears the sticky flags (bits 40:34) and reads back 0
   * - 34
     - ``gap``
     - r
     - 0
     - sticky, framing error
   * - 35
     - ``short_line``
     - r
     - 0
     - sticky, framing error
   * - 36
     - ``long_line``
     - r
     - 0
     - sticky, framing error
   * - 37
     - ``early_sof``
     - r
     - 0
     - sticky, framing error
   * - 38
     - ``long_frame``
     - r
     - 0
     - sticky, framing error
   * - 39
     - ``bad_size``
     - r
     - 0
     - sticky, a configuration with a size that is not a multiple of 8 or
       lies outside its range was received. It is applied with the size
       rounded down to a multiple of 8 and limited to the legal range
   * - 40
     - ``pwr_fail``
     - r
     - 0
     - sticky, a fall of ``pwr_good`` that the sequencer sees in ``RESET``,
       ``WARM``, ``READY`` or ``ON`` (`Power sequence`_)
   * - 41
     - ``pyramid_active``
     - r
     - 0
     - the output select is on the pyramid
   * - 42
     - ``pwr_req``
     - r
     - 0
     - the state of the ``pwr_req`` port
   * - 43
     - ``pyramid_idle``
     - r
     - 1
     - the pyramid holds no line in progress, or VDD_PYR is isolated
   * - 44
     - ``config_busy``
     - r
     - 0
     - a configuration transfer to ``pclk`` is in progress or waiting
   * - 47:45
     - ``revision``
     - r
     - 2
     - design revision, which reads 2 in release 2.0, 1 in release 1.2 and
       0 in releases 1.0 and 1.1. Writes are ignored

Status bits are synchronized from ``pclk`` to ``ring_clk`` and are captured at
``ring_update``, so they lag the ``pclk`` domain by up to three ring clock
cycles. A ``status_clear`` reaches the ``pclk`` side with the configuration
transfer and acts when that transfer completes, not at a frame start.
``bad_size`` is raised at the same moment, so a clear in the same transfer
leaves it set. ``config_busy`` reads back the value it had before the
update that captured it. A flag that is raised again in the same cycle in which the clear is
applied stays set.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The configuration crosses from ``ring_clk`` to ``pclk`` through a four-phase
request and acknowledge handshake. Both sides start idle after their resets,
and a reset never starts a transfer by itself.

#. Every ``ring_update``, and every reload request from the ``pclk`` side,
   marks the configuration as changed.
#. When the ring side is idle and sees the acknowledge low, it copies the
   configuration into a transfer register and raises the request. The
   transfer register is never reset, so that a ring reset cannot change it
   while the ``pclk`` side captures it.
#. The ``pclk`` side sees the request high through ``sync_2ff``, captures the
   transfer register as the pending configuration and raises the
   acknowledge.
#. The ring side sees the acknowledge high and drops the request. A
   configuration that changed in the meantime starts a new transfer once the
   acknowledge is seen low again.
#. The ``pclk`` side sees the request low and drops the acknowledge. In the
   next cycle the pending configuration becomes valid, and its
   ``status_clear`` acts, if the ring side is still seen out of reset.

The ``pclk`` side requests a reload after its own reset and after every
release of ``ring_rst_n`` during which ``pclk`` ran, which it sees through a
``sync_2ff`` of a ring domain register that is low during the ring reset. A
pending configuration whose transfer saw the ring reset is discarded, and the
reload that follows brings the ring's reset values. The ring reset clears
the request and that register together, and their two synchronizers can see
the falls one edge apart, so the check of step 5 comes one cycle after the
request is seen low.

A valid pending configuration is applied at the next accepted ``raw_sof``, or
at once while no input frame and no output frame is in progress. A
configuration applied at ``raw_sof`` governs that frame. An input frame is in
progress from its accepted ``raw_sof`` until its last line has been received
or filled, and an output frame from its first output pixel to its last.

Resets
------

Both resets are asserted asynchronously and released through ``reset_sync``,
two rising edges of their own clock after the pin rises. ``pwr_good`` is a
third asynchronous reset input, of the power sequencer only.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - Behaviour while the other domain runs
   * - ``rst_n``
     - 3 ``pclk`` cycles
     - every ``pclk`` register, the power sequencer (``pwr_req`` low, VDD_PYR
       isolated), the output select (fallback), the sticky flags and the
       applied configuration
     - the ring keeps its configuration and answers the reload request after
       release. A transfer in progress completes or restarts, with no loss
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles
     - every ring register, with the configuration at its reset values
     - video continues with the applied configuration. After the release the
       ``pclk`` side requests a reload and applies the ring's reset values at
       the next frame start, or at once while idle
   * - ``pwr_good`` low
     - none
     - the sequencer's on state
     - see `Power sequence`_

With both resets together the block starts as after power-on: the ring holds
its reset values, which reach the ``pclk`` side by the reload after ``rst_n``.
Video is accepted from the first ``raw_sof`` after that configuration has been
applied, which takes about ten ring clock cycles after both releases.

No port accepts a transfer while the logic behind it is in reset. The raw
input is ignored until the reload has been applied, and the ring ignores
``ring_shift`` and ``ring_update`` on the first two ``ring_clk`` edges after
its release. ``rgb_valid``, ``rgb_sof``, ``rgb_eol`` and ``rgb_data`` are low
during ``rst_n`` and from the release until the first output frame.

Power sequence
--------------

``pwr_req`` asks the regulator for VDD_PYR, and ``pwr_good`` reports it within
its operating range. The power sequencer runs on ``pclk``.

.. list-table::
   :header-rows: 1

   * - State
     - ``pwr_req``
     - Clamps
     - Domain clock
     - Domain reset
     - Leaves when
   * - ``OFF``
     - 0
     - closed
     - stopped
     - asserted
     - ``pyramid_enable`` applied as 1: to ``WAIT_GOOD``
   * - ``WAIT_GOOD``
     - 1
     - closed
     - stopped
     - asserted
     - ``pwr_good`` seen high after synchronization: to ``SETTLE``.
       ``pyramid_enable`` applied as 0: to ``OFF``
   * - ``SETTLE``
     - 1
     - closed
     - stopped
     - asserted
     - after 1,093 cycles: to ``RESET``. ``pwr_good`` seen low after
       synchronization: to ``WAIT_GOOD``. ``pyramid_enable`` applied as 0:
       to ``OFF``
   * - ``RESET``
     - 1
     - closed
     - running, inner gates open
     - asserted
     - after 16 cycles: to ``WARM``. ``pyramid_enable`` applied as 0: to
       ``OFF``
   * - ``WARM``
     - 1
     - open
     - running
     - released
     - the first accepted ``raw_sof`` sampled at the ports no earlier than
       one edge before the clamps open arrives: to ``READY``.
       ``pyramid_enable`` applied as 0: to ``OFF``
   * - ``READY``
     - 1
     - open
     - running
     - released
     - the output frame of that input frame starts: the select takes the
       pyramid, to ``ON``. ``pyramid_enable`` applied as 0: to ``OFF``
   * - ``ON``
     - 1
     - open
     - running
     - released
     - ``pyramid_enable`` applied as 0: the select takes the fallback at the
       next output frame start, or at once while no output frame is in
       progress, and the state moves to ``OFF`` in the same cycle

``SETTLE`` gives VDD_PYR time to settle after ``pwr_good`` rises. The first
``RESET`` cycle starts at least 8.0 us after the rise of ``pwr_good``, which
is 1,097 to 1,100 ``pclk`` periods with the synchronizers included. The
derivation is given in :doc:`specification` (Power sequencer). In every
state, ``pyramid_enable`` applied as 0 takes precedence over the other
exits.

Moving to ``OFF`` closes the clamps, stops the domain clock, asserts the
domain reset and drops ``pwr_req`` in the same cycle, and always leaves the
select on the fallback. The domain reset is released synchronously by the
sequencer. Every clock gate inside the pyramid is held open while the domain
reset is asserted, so every register behind a gate sees clock edges.

A fall of ``pwr_good`` in ``RESET``, ``WARM``, ``READY`` or ``ON``, however
short, closes the clamps, asserts the domain reset and moves the select to the
fallback at once, through a ``reset_sync`` whose output is asserted
asynchronously, and sets ``pwr_fail``. The state machine itself sees the fall
two to three cycles later. A fall that it has not yet seen when it moves to
``OFF`` sets no ``pwr_fail``. The output register can take one corrupted
pixel when the fall lands close to a clock edge, and the framing is kept. The sequencer then goes
to ``WAIT_GOOD`` if ``pyramid_enable`` is still 1, else to ``OFF``.

A fall of ``pwr_good`` in ``OFF``, ``WAIT_GOOD`` or ``SETTLE`` sets no
``pwr_fail``. In ``OFF`` and ``WAIT_GOOD`` it has no effect. In ``SETTLE``
the sequencer goes back to ``WAIT_GOOD``, and the wait starts again from its
beginning at the next rise. The state machine first sees ``pwr_good`` low
from the second rising edge of ``pclk`` after the pin falls, so a fall of the
pin in the last two cycles of ``SETTLE`` is seen in the first two ``RESET``
cycles. Such a fall is still a fall in the wait: it sets no ``pwr_fail``, and
the sequencer goes back to ``WAIT_GOOD`` from ``RESET``. A fall of the pin
from the first ``RESET`` cycle on sets ``pwr_fail``.

Requests that meet during a transition:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``pyramid_enable`` cleared and set again before it was applied
     - only the value at the frame start counts
   * - ``pyramid_enable`` set while the sequencer is going to ``OFF``
     - the transition completes, and the sequencer leaves ``OFF`` in the next
       cycle
   * - ``pwr_good`` falls in the same cycle as the select moves to the pyramid
     - the fall wins: the select stays on the fallback
   * - ``pyramid_enable`` cleared and ``pwr_good`` falls in the same cycle
     - the fall acts at once, the sequencer goes to ``OFF``
   * - ``rst_n`` during any state
     - ``OFF``, with ``pyramid_enable`` back on the value of the next reload
   * - the state machine sees ``pwr_good`` low in ``SETTLE``, the last cycle
       included (the pin fell no later than the third-last ``SETTLE`` cycle)
     - ``WAIT_GOOD`` at the next edge with no ``pwr_fail``, also when the
       wait would have ended in that cycle. The wait starts again from its
       beginning, and the first ``RESET`` cycle comes 1,097 to 1,100
       periods after the next rise
   * - ``pwr_good`` falls in the last two cycles of ``SETTLE``
     - the sequencer enters ``RESET``, sees the fall in one of its first two
       cycles and goes to ``WAIT_GOOD``, or to ``OFF`` if ``pyramid_enable``
       is applied as 0, with no ``pwr_fail``. The domain clock runs for one
       or two cycles with the domain reset asserted and the clamps closed
   * - ``pwr_good`` falls in the first ``RESET`` cycle
     - seen in the third ``RESET`` cycle: ``pwr_fail`` is set, as for any
       fall in ``RESET``
   * - ``pyramid_enable`` applied as 0 in ``SETTLE``, also in its last cycle
       or in the cycle in which the fall of ``pwr_good`` is seen
     - ``OFF`` at the next edge, with ``pwr_req`` low from that edge and no
       ``pwr_fail``
   * - ``rst_n`` in ``SETTLE``
     - ``OFF`` and ``pwr_req`` low at once. If the next reload brings
       ``pyramid_enable`` = 1, the sequencer passes through ``WAIT_GOOD``
       and waits the full 1,093 cycles in ``SETTLE`` again
   * - ``ring_rst_n`` in ``SETTLE``
     - the wait goes on with the applied configuration. The reload after the
       ring reset brings ``pyramid_enable`` = 0, which is applied as
       `Configuration transfer`_ states. The sequencer then leaves for
       ``OFF`` as the state table gives for the state that it has reached
   * - ``test_mode`` raised in ``SETTLE``
     - the outputs are overridden as in every state. The state machine keeps
       counting while ``scan_en`` is low and goes to ``RESET`` at the end of
       the wait. Because the reset synchronizers are bypassed, a rise of
       ``pwr_good`` in test mode reaches the state machine two edges
       earlier, so the 8.0 us bound holds only with ``test_mode`` low

In ``test_mode`` the sequencer's outputs are overridden: ``pwr_req`` is held
high, the clamps are held open, the domain clock gate and every inner clock
gate are forced on and the reset synchronizers are bypassed. Scan shift through the sequencer's own
registers therefore never drops VDD_PYR.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - ring register
     - ``ring_shift`` and ``ring_update`` at one edge
     - the shift is done and the update ignored
   * - configuration transfer
     - ``ring_update`` during a transfer
     - the transfer in progress completes with the older value. A second
       transfer then carries the newest value. Intermediate values can be
       skipped
   * - configuration transfer
     - ``pclk`` reload request during a transfer
     - served by a second transfer after the one in progress
   * - pending configuration
     - a second transfer completes before the first was applied
     - the newer one replaces it
   * - sticky flags
     - ``status_clear`` applied in the cycle in which a flag is raised
     - the flag stays set
   * - output select
     - power-down and power-up decisions at one output frame start
     - the select follows the sequencer state after that cycle's transitions
