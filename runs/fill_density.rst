Metal fill density
==================

The block holds no fill, and ``make fill-density`` runs the kit's filler over
a copy of the final GDS as the chip's fill would, then the kit's density deck
before and after (:doc:`../doc/integration`, Fill). With the kit's own metal
fill distances, run V8's GDS ended at 23.53 to 28.73% on Metal1 to Metal5
against a minimum of 35%. Both runs below are ``scripts/fill_density.sh``, as
``make fill-density`` runs it, with ``THREADS=4`` on a copy of run V10's
ECO'd GDS and DEF (release 1.2, ``2665bbf``). Run FK is the script at
``6cc7718`` with the kit's distances, and run FD is the script at ``bcab6e3``
with 0.6 um.

Settings
--------

The kit's filler script reads only ``output_file`` and the switches
``no_activ``, ``no_metal`` and ``no_topmetal``. Its metal macro draws a 1 um
square and a large square of 2 um plus the distance, each at a pitch of its
size plus the distance, with 0.42 um kept to every drawn shape of the same
metal. The distance per metal comes from a dialog, and in batch mode the
macro keeps 1.5 um on Metal1 and Metal2 and 2.0 um above. In open area the
large squares then cover 49% (Metal1, Metal2) or 44% (Metal3 to Metal5).

The script now copies the macro into its output folder at run time with
``FILL_METAL_DISTANCES`` in its place, 0.6 um on every metal by default, and
points the filler's metal step at the copy. The kit's rules for the fill are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Kit value
     - At 0.6 um
   * - M1Fil.b to M5Fil.b, fill to fill
     - at least 0.42 um (filler rules and dialog), 0.6 um as ``MFil_b`` in the
       rule values
     - 0.6 um
   * - M1Fil.c to M5Fil.c, fill to metal
     - at least 0.42 um
     - 0.42 um, as before
   * - M1Fil.a2 to M5Fil.a2, fill width
     - at most 5 um
     - 2.6 um large square
   * - M1Fil.k to M5Fil.k, 800 um window
     - at most 75%
     - 66% in an open window
   * - M1.k to M5.k, whole block
     - at most 60%
     - 50.63% at most (Metal5, run FD)

0.6 um was taken because it meets both values that the kit gives for the fill
space. The script fails on a distance outside 0.42 to 3.0 um, on a count other
than five, and on a kit macro whose distance lines it cannot set.

Results
-------

.. list-table:: Density inside the outline (2,944,582 um2)
   :header-rows: 1

   * - Layer
     - Block alone
     - After fill, run FK
     - After fill, run FD
     - Limits
   * - Activ
     - 30.43%
     - 31.42%
     - 31.42%
     - 35 to 55%
   * - GatPoly
     - 19.32%
     - 19.93%
     - 19.93%
     - at least 15%
   * - Metal1
     - 26.87%
     - 28.24%
     - 32.51%
     - 35 to 60%
   * - Metal2
     - 16.50%
     - 23.53%
     - 31.02%
     - 35 to 60%
   * - Metal3
     - 20.72%
     - 25.65%
     - 32.93%
     - 35 to 60%
   * - Metal4
     - 18.80%
     - 28.76%
     - 44.04%
     - 35 to 60%
   * - Metal5
     - 9.02%
     - 26.87%
     - 50.63%
     - 35 to 60%
   * - TopMetal1
     - 17.30%
     - 33.22%
     - 33.22%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 47.02%
     - 47.02%
     - 25 to 70%

Metal4 and Metal5 now meet their minimum. Metal1 to Metal3 stay below it,
73,320, 117,194 and 60,953 um2 short. A 1 um square needs a gap of 1.84 um
between drawn shapes, and the rows, the SRAMs and the routing on those
metals leave few such gaps, which is the fill rules' reading, not a measured
cause. Activ, GatPoly and the top metals have the kit's fill as before. The
deck's local windows below 25% after fill fell from 2, 15, 15, 12 and 5 on
Metal1 to Metal5 (run FK) to a single Metal2 window (run FD)::

    window_bbox_um    : (1200.000,400.000) - (2000.000,1200.000)
    ratio_percent     : 24.798
    limit_percent     : 25.000 (min)

No window went above 75%. The kit's DRC table for the metal fill
(``run_drc.py --table=metalnfiller``, rules MFil.c and MFil.a2) found no
marker on run FD's filled copy. A space check of the fill in KLayout found no
fill-to-fill space under 0.6 um and no fill-to-metal space under 0.42 um on
any metal, while both occur at exactly those values.

.. list-table:: Metal fill (um2)
   :header-rows: 1

   * - Layer
     - Run FK, in the outline
     - Run FK, in the keep-out
     - Run FD, in the outline
     - Run FD, in the keep-out
     - Run FD, over the SRAMs
   * - Metal1
     - 40,426
     - 10,604
     - 166,220
     - 14,670
     - 3,350
   * - Metal2
     - 207,162
     - 10,718
     - 427,688
     - 14,692
     - 720
   * - Metal3
     - 144,957
     - 9,455
     - 359,539
     - 14,572
     - 4,923
   * - Metal4
     - 293,207
     - 9,524
     - 743,074
     - 14,689
     - 42,397
   * - Metal5
     - 525,472
     - 6,071
     - 1,225,243
     - 10,679
     - 309,712

Keep-out
--------

The droop-monitor keep-out carries no no-fill marker in the GDS, so the kit's
fill treats it as open area. The script finds the keep-out among the DEF's
blockages, fails if it is missing, and measures the fill inside it for the
table of ``fill_density.rpt``. It neither keeps the fill out nor fails on it.
In run FD the fill covers about 65% of the square on Metal1 to Metal4, and
Activ and GatPoly take 9,549 and 5,782 um2 as in run FK. Without the
keep-out's fill Metal4 and Metal5 would reach 43.54% and 50.27%, and without
their fill over the SRAMs as well 42.10% and 39.75%, so both stay above 35% if
the chip keeps those areas clear.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Run FK
     - Run FD
   * - metal fill
     - 199 s
     - 219 s
   * - Activ and GatPoly fill
     - 776 s
     - 747 s
   * - density deck before, after
     - 696 s, 473 s
     - 633 s, 304 s
   * - whole script
     - 22 min
     - 19 min

Faults
------

The script's ``--fault`` mode, as ``make fill-density-faults`` runs it, at
``cf94b3a`` on the same copy (3 min) gave ``FILL PASS: the block without its
ring got no fill and fails``. Distances of 0.3 and 3.5 um, two values in
place of five, and a kit macro with its Metal3 distance line changed each
stopped the script with ``FILL FAIL`` before any fill.

Not checked
-----------

The kit's extra filler rules (M1Fil.a1, M1Fil.b and M1Fil.d to M5Fil.d) and a
full DRC of the filled copy were not run. 0.42 um was not tried. Run FD puts
more fill inside the SRAM outlines, 309,712 um2 on Metal5 against 79,289 um2
in run FK, and whether the memories allow it has still not been checked
against their documentation.
