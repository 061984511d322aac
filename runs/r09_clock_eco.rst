r09: gated trees from buffers, and an ECO on the routed layout
==============================================================

Run r06 missed the fanout limit at 54 clock-buffer outputs, the insertion
delay limit by 0.23 ns, setup by 0.038 ns and the capacitance limit at five
write-data nets. This run kept the r06 netlist, outline and trunk and changed
the clock tree hook, and it added an ECO stage on the routed database. It ran
in a layout folder of its own before the RTL of r08, so its figures belong to
the r06 netlist.

Fanout and insertion delay had one cause. Right after the clock tree hook,
the flow's clock tree step copies every clock-tree inverter out to each of
its loads. The hook built the gated trees with inverters, so every leaf
inverter became one copy per register, all hanging on the buffer above (the
58 loads of ``clkbuf_1_0__f__00667_`` are its gate's 58 registers). The
registers that are clocked directly were then balanced against those deep
branches at 11 to 12 levels. The gated trees are now built from buffers
only (``CLOCK_GATE_TREE_CELLS``). The root tree is built after the copy step
and keeps its inverters, which measured 2.485 ns against 2.596 ns with
buffers only. At the slow corner the delay now splits into 0.97 ns for the
port and trunk, 0.54 to 1.31 ns for the root tree up to the gates, 0.17 to
0.32 ns for the gates and up to 0.45 ns for the gated trees.

Setup and capacitance missed at sign-off although the flow's estimates met
them, because sign-off times the slow corner with 1.12 times the extracted
capacitance and counts 20 ohm for every Via3 cut, which the technology LEF
leaves out. The layout read +0.12 ns at global route and -0.253 ns at
sign-off, and the worst write-data net 0.207 pF at global route and
0.360 pF at sign-off. No margin in the flow covers an error of that size, so
the repair moved to the routed database. ``make eco`` extracts the routed
layout from its DEF as sign-off does, runs ``repair_design`` and setup and
hold repair against those parasitics, locks the untouched cells, legalizes,
reroutes the changed nets, repairs antennas and fills, and its database is
the one the finishing stage turns into the final layout. On this layout it
resized 12 cells, added 3 buffers and 66 hold buffers and rerouted 181 nets
with no router violation. Its own extraction gave the same slack as sign-off
before and after (-0.253 and +0.192 ns).

===============================  ==============  ==============
figure                           r06             r09
===============================  ==============  ==============
``clk_main`` insertion delay     3.232 ns        2.485 ns
skew (clock report)              0.329 ns        0.312 ns
worst clock-buffer fanout        58              8
setup WNS, func, slow            -0.038 ns       +0.192 ns
hold WNS, fast, func and shift   +0.048 ns       +0.080 ns
worst capacitance (limit 300)    311.1 fF        298.5 fF
cells, area                      34,021          30,720, 629,947 um²
power, IR drop                   47.2 mW, 0.11%  46.0 mW, 0.108%
===============================  ==============  ==============

The whole sign-off of this layout failed only on the pending rows that no
longer matched and on the recorded figures of r06, and it kept the 1,008
NW.b1 markers (run r10). The worst capacitance keeps 1.5 fF of margin. A
trial with a 5 fF margin in the ECO added 6 buffers, but the rerouting then
broke the slew limit at a macro input (0.81 ns against 0.60 ns), so the
margin was not kept. The ECO runs one round and does not loop if
violations remain.
