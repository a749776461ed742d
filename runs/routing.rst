Routing
=======

``make route`` routes the design of clock-tree run C (``runs/clock_tree.rst``)
globally on Metal2 to Metal5 with layer adjustments of 0.65 (Metal2), 0.5
(Metal3) and 0.15 above, then in detail, and fills the rows. Twelve threads
were used.

Global route
------------

Global routing ended with 87 overflow markers, under the stage's limit of
100. They lie at the mouths of the L0 channels, most of
them at channel 0, where the mouth buffers and the always-on logic at the
column's south-east corner meet.

With global-route parasitics the stage read a setup WNS of -4.237 ns at the
slow corner and a hold WNS of -0.614 ns at the fast corner (TNS -199.8 and
-78.3 ns). The worst setup path, from ``u_pyramid/position[2]`` into the
level-1 correction, runs through an ``sg13g2_nand3_1`` that drives 0.337 pF
with a 4.6 ns slew: repair at placement had sized the cell for a short
wire that the global route made long. The routed-design repair stage
(``make eco``) repairs slew, capacitance, setup and hold on the extracted
wires. Repair at global route is not in the flow yet.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 9,701
     - 1,782
     - 1,578
     - 79
     - 21
     - 15
     - 15
     - 0

The router ended clean, with 2,618,060 um of signal wire and 269,436 vias,
in about ten minutes. The L0 channels carry no marker. Rows were then
filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` (336,089 cells).

Antennas
--------

``check_antennas`` found 110 nets (128 pins) over the ratio on the routed
design. The first routes of this design ran ``repair_antennas`` after global
routing, where every round reran the congested global route, and on the
unbuffered scan enable and ties of run B neither the check nor the repair
ended. After detailed routing the tool's diodes could not be legalised: it
places them among all cells, and those next to gates inside the exclusive
fence had nowhere to go (DPL-0036). The routed-design repair stage now opens
the fence while the diodes are placed and gives each diode the domain of
the rows it stands in.

Routed-design repair
--------------------

``make eco`` extracts the routed wires with the kit flow's rules and reads
(slow corner setup, fast corner hold, ``func``)::

    setup_wns_slow_ns -3.980
    hold_wns_fast_ns  -0.421
    setup_tns_ns      -130.749
    hold_tns_ns       -33.359
    942 slew and 76 capacitance misses

Three tries at repairing it on the routed database did not land:

.. list-table::
   :header-rows: 1

   * - Try
     - What happened
   * - legalisation with the channel cells held
     - overlap and padding checks failed on three wire buffers (DPL-0033)
   * - plain legalisation, wires of moved cells' nets removed
     - the router stopped on diagonal steps left in wires into SRAM pins
       and ports (DRT-1010, 49 nets)
   * - as before, and the wires of every SRAM and port net removed
     - 4,372 nets rerouted; violations 60,173, 45,542 and 44,543 after the
       first three iterations, so the run was stopped

The stage therefore kept the routed design unrepaired, and the sign-off run
judged that design. The repair that this design needs is before detailed
routing: sizing and buffering on global-route parasitics, which the flow
does not do yet, so that the router starts from a design without the long
weakly driven nets.
