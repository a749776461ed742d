SRAM input antennas
===================

Run V6's GDS held one net over the kit's antenna rule that sign-off does not
see. ``make antenna-strict`` found the gates under ``A_DIN[9]`` of
``u_pyramid/u_store_l2.g_slot[0]`` at a cumulative metal ratio of 202.6
against 200, on the net ``u_pyramid/net1489`` from the repair buffer
``u_pyramid/wire1492``. OpenROAD's ``check_antennas`` gave the same pin
192.47 at Metal3, so the flow's diode passes left it alone.

Cause
-----

``make antenna-compare`` was run on run V6's final database and GDS. It runs
the stricter deck at a lowered limit of 50, so that every gate at a ratio of
50 or more is listed, and matches each such gate inside an SRAM to the SRAM
input of the same instance whose wires above Metal2 give the same partial
ratios in OpenROAD's verbose report. For every matched gate the deck's ratio
was OpenROAD's plus a fixed amount per input:

.. code-block:: text

   deck gates inside SRAMs: 372; reached only by the memory's wiring: 212;
   matched to an input: 146 (6 on nets with several inputs); not matched: 14
   pin group     gates  deck - (OpenROAD + internal)   internal ratio   highest deck ratio
   A_ADDR          100     -0.00 to  +0.00         39.99 to  70.58     140.13
   A_CLK             2     -0.00 to  -0.00         21.43 to  21.43      51.45
   A_DIN            28     -0.00 to  +0.00         10.17 to  10.17     202.64
   A_MEN             8     -0.00 to  -0.00         16.30 to  16.30      57.25
   A_REN             2     -0.00 to  -0.00         21.13 to  21.13      51.87
   A_WEN             6     -0.00 to  +0.00         15.61 to  15.61      82.86

The fixed amount is the memory's own metal between the pin and its input
gate, which OpenROAD does not count. The SRAM LEF states it for each input
as ``ANTENNAMAXAREACAR`` (4.50 to 70.25 over the two memories), and the pin
shape adds 0.0676 um2 over the 0.20085 um2 gate, or 0.34. The address
inputs carry the most: ``A_ADDR[5]`` has 70.58 of the 200 inside the
memory, so its outside wiring may only reach 129.4. No single percentage
margin fits both kinds of input, since 35% for the address pins would also
put diodes on every data input above 130.

The 14 gates that were not matched belong to seven inputs whose wires above
Metal2 agree with no input of their SRAM within 1%; their deck ratios are
50.3 to 131.3. Gates under a ratio of 50 were not compared.

Fix
---

Every antenna decision of the flow now adds each SRAM input's internal
ratio, read from the LEF at run time, to OpenROAD's cumulative ratio for
that pin (``flow/antenna.tcl``): the diodes at global route within 30% of the
limit, the repair stage's diodes within 30% ahead of its reroute, the routed
passes at the limit itself, and the antenna figure by which the repair stage
judges a routed design. On run V6's database the routed rule selects exactly
one pin, ``A_DIN[9]`` of ``g_slot[0]`` (192.47 + 10.17 = 202.64), the gate
that the deck flagged. ``make antenna-strict`` is now one of the own scripts
of ``make signoff``.

``make antenna-compare-fault`` leaves the internal ratio out and fails, off
by 70.59 at ``A_ADDR[5]`` of ``u_line_store_l0.slot[3].half[1]``.

Result
------

Run V7 is the first whole run with the fix (``make signoff`` with
``--record`` in a fresh clone at ``8b635ae``). Its routed design had 21 pins
over the ratio by the new count, and the repair stage's first round left
none. ``make antenna-compare`` on its final GDS matched 140 gates, again each
to 0.00, and the highest ratio of an SRAM input fell to 119.01.

Inside run V7's ``make signoff``, ``make antenna-strict`` stopped without a
report: the script handed KLayout a relative report path, which KLayout
placed under the GDS's folder. The script takes absolute paths since
``41a2981``, and on run V7's GDS it then gave no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run V6
     - Run V7
   * - ``make antenna-strict`` markers
     - 10, on the two gates of ``A_DIN[9]`` (202.64)
     - 0 (run V8 also 0)
   * - highest deck ratio of an SRAM input
     - 202.64, ``A_DIN[9]`` of the level-2 ``g_slot[0]``
     - 119.01, ``A_ADDR[4]`` of the L0 ``slot[1].half[1]`` (run V8 the
       same)
   * - diodes at global route
     - 145
     - 146
   * - diodes of the repair stage (before its reroute, routed passes)
     - 131, 6
     - 160, 4
   * - diodes in the final netlist
     - 282
     - 310
