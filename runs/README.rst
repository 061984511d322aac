Runs
====

Each run that decided something has a record in this folder. Slack figures
are for ``clk_main`` at the slow corner in the ``func`` mode, with 5% OCV and
the 0.25 ns setup uncertainty. Up to r04 they are taken with ideal clocks and
parasitics estimated from placement or global routing. From r05 on they come
from the sign-off run on the extracted layout, or from the flow's own report
where marked. Overflow is the global router's count of tracks over capacity.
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
     - global route
     - +0.89 (after repair)
     - 0
     - +0.04
     - 4,632 tracks over 115% at 43 um channels, none at 62 um
     - not run
     - 605,445
   * - :doc:`r05_first_route`
     - detailed route, whole sign-off
     - +0.95 (flow's report)
     - 0
     - -0.115 (shift, scan inputs)
     - none
     - 0 router violations
     - 605,549
   * - :doc:`r06_clock_trunk`
     - detailed route, whole sign-off
     - -0.038 (extracted)
     - -0.059
     - met
     - none
     - 0 router violations
     - 657,245
   * - :doc:`r07_rtl_freeze`
     - global route at the proposed outline
     - -0.57 (after repair)
     - not recorded
     - +0.01
     - 102 gcell edges short in the spine
     - not run
     - 667,910
   * - :doc:`r08_second_reading`
     - detailed route, whole sign-off
     - -0.158 (extracted)
     - -0.289
     - +0.043
     - none
     - 0 router violations, 1,008 NW.b1
     - 664,074
   * - :doc:`r09_clock_eco`
     - detailed route, ECO, whole sign-off (r06 netlist)
     - +0.192 (extracted)
     - 0
     - +0.080
     - none
     - 0 router violations, 1,008 NW.b1
     - 629,947
   * - :doc:`r10_floorplan`
     - detailed route at 1984 x 1280 um, partial sign-off
     - -0.27 (flow's report)
     - not recorded
     - not timed
     - 0 edges short at global route
     - 0
     - not recorded
   * - :doc:`r11_fixed_outline`
     - detailed route, one ECO round, whole sign-off
     - -0.089 (extracted)
     - -0.089
     - -0.037
     - none
     - 0 router violations, 0 DRC
     - 651,763
   * - :doc:`r12_final_base`
     - detailed route, two ECO rounds, whole sign-off
     - -0.0045 (extracted)
     - -0.0045
     - +0.074
     - none
     - 0 router violations, 0 DRC
     - 651,834
   * - :doc:`r13_twoclass_place`
     - global route of the two-class revision (fails)
     - +0.362 (placement, ideal clocks)
     - 0
     - not timed
     - 508 nets for 284 tracks at the lower stub channel
     - not run
     - not recorded
   * - :doc:`r14_twoclass_mutants`
     - testbench, coverage and mutants of both revisions
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not recorded
   * - :doc:`r15_channel_room`
     - whole sign-off of the base; two-class revision detailed route and ECO
     - +0.401 (extracted, base); +0.033 (flow, two-class)
     - 0
     - +0.085 (base); +0.086 (flow, two-class)
     - 3,722 (base), 9,531 (two-class)
     - 0 router violations, 0 DRC (base)
     - 638,721 (base)
   * - :doc:`r16_write_parts`
     - whole sign-off of both revisions
     - +0.468 (base), +0.116 (two-class)
     - 0
     - +0.089 (base), +0.073 (two-class)
     - 334 (base), 818 (two-class)
     - 0 router violations, 0 DRC
     - 628,924 (base), 691,920 (two-class)
   * - :doc:`r17_signoff`
     - whole sign-off of both revisions, SIGNOFF PASS on both
     - +0.713 (base), +0.074 (two-class)
     - 0
     - +0.076 (base), +0.060 (two-class)
     - 203 (base), 994 (two-class)
     - 0 router violations, 0 DRC
     - 631,047 (base), 696,359 (two-class)
   * - :doc:`r18_drop_cost`
     - comparison of the two revisions of r17
     - see r17
     - see r17
     - see r17
     - see r17
     - see r17
     - see r17
   * - :doc:`r19_release_rebuild`
     - release 1.0 rebuilt from a clean clone, both revisions
     - same as r17
     - same as r17
     - same as r17
     - same as r17
     - same as r17
     - same as r17 (final DEF, netlist and database identical)
   * - :doc:`r20_fe_mask_eco`
     - ECO of release 1.1 on both revisions, whole sign-off of all four configurations
     - +0.707 (base), +0.089 (two-class)
     - 0
     - +0.094 (base), +0.064 (two-class)
     - not rerouted globally (incremental)
     - 0 router violations, 0 DRC
     - 634,189 (base), 699,526 (two-class)
   * - :doc:`r21_eco_rerouted_nets`
     - ECO of release 1.1 again on both revisions (rerouted nets), whole sign-off of all four configurations from a clean checkout
     - +0.707 (base), +0.022 (two-class)
     - 0
     - +0.095 (base), +0.064 (two-class)
     - not rerouted globally (incremental)
     - 0 router violations, 0 DRC
     - 634,189 (base), 699,540 (two-class)
   * - :doc:`r22_twoclass_clock`
     - ECO of release 1.1 with the two-class clock within its limits, whole sign-off of all four configurations from a clean checkout
     - +0.707 (base), +0.017 (two-class)
     - 0
     - +0.095 (base), +0.064 (two-class)
     - not rerouted globally (incremental)
     - 0 router violations, 0 DRC
     - 634,189 (base), 699,489 (two-class)
   * - :doc:`r23_held_wires`
     - mask ECO of release 1.2 with the released wires held, on both revisions
     - +0.702 (base), -0.064 (two-class)
     - 0 (base), -0.125 (two-class)
     - +0.091 (base), +0.060 (two-class)
     - not rerouted globally (incremental)
     - 0 router violations, 0 DRC
     - 634,196 (base), 699,789 (two-class)
   * - :doc:`r24_spare_cells`
     - spare cells on both mask ECO layouts, sign-off of the release 1.2 configurations in a clean clone
     - +0.702 (base); two-class not finished
     - 0 (base)
     - +0.091 (base)
     - not rerouted globally (incremental)
     - 0 router violations, 0 DRC (base)
     - 648,724 (base)
   * - :doc:`r25_reset_mends`
     - both revisions laid out again with the reset mends and the mask in the RTL, whole sign-off of both (release 1.3)
     - +0.460 (base), +0.100 (two-class)
     - 0
     - +0.083 (base), +0.088 (two-class)
     - 239 (base), 1,263 (two-class), tracks over the adjusted capacity, all on free tracks
     - 0 router violations, 0 DRC
     - 635,646 (base), 703,437 (two-class)
