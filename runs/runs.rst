Runs
====

Each row is one run that decided something. Slack is at the slow corner
with 5% OCV and 0.22 ns setup uncertainty, in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis at 2, 4, 8 directions
     - d0d4aeb
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,438,947 (8 directions)
     - :doc:`synthesis_directions`
