r06: designed clock trunk
=========================

``flow/clock_trunk.tcl`` runs before the tree is built. It finds the clock
port, the macros and the clock gates by query, takes the south band and the
spine from the macros' positions, and places four ``sg13g2_buf_16`` along
the middle of the south band and up the spine's centre line to a root at
mid-height, 1,663 um from the pin. It moves each clock gate to the middle
of its registers and copies a gate whose registers spread wider than 200 um
once for each 200 um square (146 copies). The gated trees are built first,
and the root tree is then built from the trunk's end with the gated trees
as its sinks, so that it balances them.

Measured by ``scripts/clock_report.tcl`` on the tree's DEF at the slow
corner, with propagated clocks and the 5% late derate, over all 5,894
``clk_main`` sinks:

================  ===============  ===============================  ======
figure            r05              r06                              limit
================  ===============  ===============================  ======
insertion delay   3.742 ns         3.232 ns                         3.0 ns
skew              1.110 ns         0.329 ns                         0.6 ns
macro clock pins  2.63 to 3.34 ns  2.97 to 3.10 ns
tree buffers      1,957            1,411, 4 trunk, 146 gate copies
hold buffers      477              1,350
================  ===============  ===============================  ======

The trunk costs about 0.9 ns before the root, and the root tree 1.7 to
1.85 ns. The insertion delay is still 0.23 ns over its limit, so the item
stays open. The macros are not clocked ahead of their channel registers.

The routed layout of this tree has no router violation. Setup slack at the
slow corner is -0.038 ns on three endpoints of the readout engine's tag
check, and hold is met in both modes after the scan-input repair of r05:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.03791 ns (at least 0),
     u_readout.engine_tag[6]$_DFF_PP0_/Q to u_readout.length_held[2]$_DFF_PP0_/D;
     3 of 12959 endpoints miss

The electrical check failed on fanout at 54 clock-buffer outputs (up to 58
loads against 8) inside the gated trees, and on 5 write-data registers
whose nets reach 311 fF against 300 fF:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 54 pins over; worst clkbuf_1_0__f__00667_/X 58 (at most 8)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
     u_lat_store.g_hit[6].write_data[20]$_DFF_PP0_/Q 311.1 fF (at most 300)

Every other check of the whole run passed on this layout: placement,
structure, antenna, grid, parasitics, corners, crossings, macros, equiv,
rtl, mutants, clocks, constrained, sdc, power (47.2 mW over the workload),
ir (0.11% on VDD, 0.09% on VSS), routing, lvs, gatesim and goals. The run
took 60 minutes, most of it in the kit's extra DRC rules, which passed. The
DRC found one rule broken:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3589 s
     fail rule/NW.b1: 1008 of '5.1.NW.b1 : Min. PWell width between NWell regions
       (different net) is 1.8 um' at (1759.14, 970.74) in conc_core, ...
   SIGNOFF FAIL conc_core (not signed off): 26 passed; failed: drc, slack, electrical

The run was recorded (``runs/signoff.csv``) and made with an empty pending
list, so its verdict is FAIL. The three failed checks now stand in
``signoff/pending``.

All markers lie inside the macros of rows 1 and 3, which are unmirrored
(R0), from 45.3 um above their pin edge to their top, that is over the
array beyond the periphery supply band. The mirrored rows show none. The
wells there count as different nets, which points at the macro grid's
connection to the array supply (``VDDARRAY!``) of the unmirrored macros, but
the grid and macros checks pass, so the cause is still open. The scan shift
through all eight chains and the four-state reset check passed on this
layout's netlist, and the insertion delay of 3.232 ns stands in the pending
list.

