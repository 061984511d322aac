r01: first synthesis and window size
====================================

The full RTL was synthesized at the slow corner with every register kept
under its own name (``make synth``). The cell counts below come from
``build/synth/cells.txt`` and from synthesis of each unit alone.

=================  ======  =========
unit               cells   registers
=================  ======  =========
``stub_window``    4,447   872
``fe_input``       3,833   1,920
``readout``        7,864   1,033
``lat_store``      1,068   974
``ctl_regs``       1,409   268
``frame_arb``      1,138   328
``derand``         465     299
``fc_decode``      187     46
``ctl_port``       149     46
=================  ======  =========

The whole design gave 21,379 standard cells (20,426 logic cells without
buffers and ties), 5,928 flip-flops, 56 clock gates and 14 macros, with
430,721 um² of cells. Synthesis estimated 0.03 ns of setup slack.

``WINDOW_STUBS`` stays at 16, the top of its range of 12 to 16. The placed
design of r03 holds 27,566 standard cells, about 3,400 short of the planned
31,000. Clock tree, hold repair into the 14 macros and the scan-enable tree
are still to come and will close part of that gap, and no smaller window
brings the count nearer the plan.

The testbench passed on this RTL in every run. The sign-off's function
checks gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 33 s
   figures: bench_accept_khz=771.8 bench_lost_packets=0 bench_max_header_latency=6
            lines_percent=100 branches_percent=100 mutants_percent=100
            control_mutants_percent=95

One mutant of the control draw survives: the address register of the
control port loaded in every cycle but the one that starts a transfer. The
handshake requires the master to hold the address until ``ctl_ack`` rises,
so no legal input shows it. Gate-level simulation, the checks on the final
netlist and everything after placement were not run.
