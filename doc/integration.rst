Integration notes
=================

The demosaic engine is a flat hard block with two supplies, VDD (always on)
and VDD_PYR (switched outside the block by the handpiece regulator), and a
common VSS. Its ports, register ring and power handshake are specified in
:doc:`interface`. This page lists what the chip must provide around it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - ``pclk``
     - 137 MHz, enters on the south edge near the middle
   * - ``ring_clk``
     - 20 MHz, asynchronous to ``pclk``, free running
   * - ``rst_n``
     - at least 3 ``pclk`` cycles low
   * - ``ring_rst_n``
     - at least 3 ``ring_clk`` cycles low
   * - port budgets
     - ``raw_*`` arrive 3.3 ns after ``pclk``, ``rgb_*`` must be captured
       within 2.9 ns of budget outside, ring ports 20 ns on ``ring_clk``,
       all counted from the mean clock arrival at the block's registers

Power
-----

``pwr_req`` is a registered ``pclk`` output. The regulator may remove
VDD_PYR only while ``pwr_req`` is low, and must raise ``pwr_good`` only when
VDD_PYR is within its operating range. ``pwr_good`` must fall no later than
VDD_PYR leaves its operating range, because the block isolates the domain on
that fall. Every output of the switched domain is clamped inside the VDD
region by cells instantiated in the RTL, so the chip needs no isolation
cells of its own.

The supply enters at five TopMetal2 taps per rail, two on each long edge and
one at the center. TopMetal2 belongs to the chip. The block uses Metal1 to
Metal5 for signals and Metal5 and TopMetal1 for its grids.

Keep-out
--------

A 150 um square, centred a third of the die width from the west edge on the
mid-height line, holds no cells and no routing or supply below Metal5. It is
reserved for the chip's supply-droop monitor.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``raw_data``, ``raw_valid``, ``raw_sof``, ``raw_eol``
   * - east
     - ``rgb_data``, ``rgb_valid``, ``rgb_sof``, ``rgb_eol``
   * - south
     - ``ring_*``, ``pwr_req``, ``pwr_good``, ``pclk``, ``rst_n``
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Test
----

Scan uses eight chains, each inside one domain and one clock: chains 0 to 4
in the switched domain on ``pclk``, 5 and 6 in the always-on domain on
``pclk``, and chain 7 on ``ring_clk``. ``scan_in[i]`` feeds chain ``i`` and
``scan_out[i]`` ends it. In ``test_mode`` the block holds ``pwr_req`` high,
so VDD_PYR must be supplied for the whole test. Shift runs at 20 MHz on both
clocks.

Views
-----

``make views`` writes the hand-off views under ``build/demosaic/views/`` from
the final database, and ``make final`` writes the GDS under
``build/demosaic/final/``. Each view is read back in a fresh session.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``demosaic.gds``
     - layout with the kit's cell and SRAM layouts merged
   * - ``demosaic.lef``
     - abstract of die size, signal pins on Metal2 and Metal3, VDD,
       VDD_PYR and VSS pins on TopMetal1, Metal1 to TopMetal1 obstructed
       outside the pins
   * - ``demosaic_on_slow.lib``, ``demosaic_on_fast.lib``
     - timing models with VDD_PYR on (mode ``func``), one corner each
   * - ``demosaic_off_slow.lib``, ``demosaic_off_fast.lib``
     - timing models with VDD_PYR off (mode ``pyroff``). The clamped
       ``scan_out[0]`` to ``scan_out[4]`` have no clock-to-output arcs
   * - ``demosaic.v``, ``demosaic_pg.v``
     - netlist without and with fill cells and supply pins
   * - ``demosaic.spef``
     - parasitics extracted with the kit flow's rules (one process model)
   * - ``demosaic_func.sdc``, ``demosaic_pyroff.sdc``, ``demosaic_shift.sdc``
     - constraints by mode as read by the timer
   * - ``demosaic_pins.txt``
     - pin order by die edge, with layer and centre coordinate

The timing models carry clock-tree arcs, so the chip must time them with
propagated clocks. The off-state model is the ``pyroff`` constraints applied
to the same netlist. It is not checked against a simulation. The UPF is
``upf/demosaic.upf``.
