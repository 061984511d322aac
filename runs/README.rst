Runs
====

Each run that decided something has a record in this folder. Slack figures
are for ``clk_main`` at the slow corner in the ``func`` mode, with 5% OCV and
the 0.25 ns setup uncertainty, ideal clocks and parasitics estimated from
placement. Overflow is the global router's count of tracks over capacity.
Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um²)
   * - :doc:`r01_first_synthesis`
     - synthesis
     - +0.03 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 430,721
   * - :doc:`r02_placement`
     - placement
     - -2.37
     - -178.3
     - -0.71
     - not routed
     - not run
     - 569,283
   * - :doc:`r03_placement_repair`
     - placement
     - +0.42
     - 0
     - -0.70
     - not routed
     - not run
     - 566,038
   * - :doc:`r04_global_route`
     - global route (failed)
     - not timed
     - not timed
     - not timed
     - 4,632 tracks over 115% at 40 um channels
     - not run
     - 566,038 before the tree
