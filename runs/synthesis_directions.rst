Synthesis at 2, 4 and 8 edge directions
=======================================

The number of edge directions sets the size of both corrections. The
requirement is to come nearest 31,000 instances (about 8,000 always-on and
23,000 switched). The full RTL at commit d0d4aeb was synthesized with the
flow's own script (``make synth``, delay-mapped at 7.299 ns, slow corner) at
each accepted value, the top's ``EDGE_DIRECTIONS`` changed in a copy of
``rtl/demosaic.sv`` for 2 and 4.

.. list-table::
   :header-rows: 1

   * - ``EDGE_DIRECTIONS``
     - PD_AON cells
     - PD_PYR cells
     - total, buffers aside
     - with ABC buffers
     - area incl. SRAMs (um2)
   * - 2
     - 6,556
     - 11,896
     - 18,452
     - 19,713
     - 1,325,356
   * - 4
     - 6,577
     - 15,759
     - 22,336
     - 23,968
     - 1,379,493
   * - 8
     - 6,490
     - 20,247
     - 26,737
     - 28,641
     - 1,438,947

Each count includes 14 SRAMs, the clock gates and the 42 clamp cells. At
8 directions the netlist holds 5,865 flip-flops.

``EDGE_DIRECTIONS`` is set to 8, the value nearest the planned size. The
design is still about 4,300 cells short of the plan, about 1,500 of them in
the always-on domain and 2,800 in the switched domain. Scan insertion, clock
tree and timing repair add cells on top of these counts. No function was
added or cut to move the count.
