# conc_core

`conc_core` is the digital core of a silicon-tracker strip-module front-end
chip in IHP SG13G2. It takes one bunch crossing from each of eight front-end
chips every 25 ns, keeps every crossing in twelve SRAM macros for the trigger
latency, compacts the stubs of each eight-crossing window into a 24-word
uplink frame, and fills the rest of each frame with sparsified readout
packets of accepted crossings, queued in a two-macro derandomizer. It runs at
120.24 MHz (`clk_main`) with a 40 MHz control port (`clk_ctl`) and is laid
out flat with 14 SRAM macros. A second revision, `conc_core_twoclass`, adds
two-class stub truncation from the same sources and must keep the base's
outline, macros, pins and grid.

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Neither revision is **signed off**.

The base revision is routed in the fixed outline, a core of 1984 by 1280 um
(die 2,610,779 um², 51.9% of the free area at placement), and its whole
sign-off ran on the layout of run r12: 25 checks passed, DRC and LVS are
clean, and the clock tree meets its insertion delay and skew limits. One
setup endpoint misses by 4.5 ps (a macro read into its capture row). In
that run the gate-level check and two stale pending rows also failed. The
bench fault behind the gate-level failures is fixed, and the check then
passes all 24 items on the same layout. What is still open stands in
[signoff/pending](signoff/pending) with its figure.

The two-class revision passes its testbench, coverage and mutants. Its two
surviving mutants hold the list clock of the stub window open in cycles in
which the list already holds its next value, so no port or register can
show them (run r14). It places in the base floorplan with the same
outline, rows, macros, pins and grid (`make compare-floorplans`). Its
global routing does not finish: the lower stub channel's mouth and the
spine beside it are short of tracks (run r13). It has no routed layout, so
its sign-off has not run.

| target | limit | base | two-class | run |
|---|---|---|---|---|
| `bench_accept_khz` (full occupancy, random accepts with bursts) | at least 750 | 771.8 | 771.8 | r12; revision r13 |
| `bench_lost_packets` | 0 | 0 | 0 | r12; revision r13 |
| `bench_max_header_latency` (cycles) | at most 9 | 6 | 6 | r12; revision r13 |
| accept to complete packet (cycles) | at most 14 | 12, held by an assertion | 12, held by an assertion | r12; revision r13 |
| RTL line and branch coverage | 90% | 100%, 99.6% | 100%, 100% | r12; revision r13 |
| mutants caught (general, control) | 26 of 30, 14 of 20 | 30, 20 | 29, 19 | r12, r14; revision r13, r14 |
| setup slack, both modes, all corners, extracted | not negative | -0.0045 ns (func, slow corner, 1 endpoint) | not routed | r12 |
| hold slack, both modes, all corners, extracted | not negative | +0.074 ns | not routed | r12 |
| `clk_main` insertion delay, all sinks and macro clock pins | at most 3.0 ns | 2.521 ns | not routed | r12, `make clock-report` |
| `clk_main` skew, same sinks | at most 0.6 ns | 0.244 ns | not routed | r12, `make clock-report` |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | met | not routed | r12 |
| static IR drop per rail at the workload's power | 3% | 0.11% (47.5 mW) | not routed | r12 |
| router violations, DRC with the extra rules, LVS | none, clean, clean | none, clean, clean | not routed | r12 |
| final netlist equal to the synthesized netlist and to the RTL | proved | proved against the synthesized netlist; against the RTL 196 of 21,150 points rest on 20,000 random cycles | placed netlist proved | r12, CI |
| reset cones within their own domain | passes | passes | passes | `make reset-domains`, CI |
| scan shift through all eight chains | passes | passes (7 chains of 857 or 858, one of 48) | not routed | r12, `make scan-shift` |
| no unknown control output after reset, four states | passes | passes | not run | r12, `make reset-x` |
| standard-cell utilization of the free core area at placement | 51%, about 55% for the drop | 51.9% | 57.1% | r12, r13 |
| north band density at placement | at most 50% | 37% to 39% | 42% to 45% | r12, r13 |
| outline, macros, pins and grid of the two revisions | identical | identical | identical | `make compare-floorplans` |

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with
pytest, the `signoff` command (the project's sign-off, which judges every
result; only `SIGNOFF PASS` counts as signed off) and the team's synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the test command: for both revisions sign-off's lock, design, bench, coverage, mutants and goals checks on the RTL, synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan check and the reset-domain check, then the comparison of the two floorplans and the Python tests |
| `make synth` | `build/synth/conc_core.v` and its cell counts |
| `make place` | the floorplan and placed database, with a DEF and netlist of each stage |
| `make final` | the flow on to the routed database, the ECO rounds on it (`make eco`) and the GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, pin order) in `build/views/conc_core/` |
| `make clock-report`, `make scan-shift`, `make reset-x`, `make reset-domains` | the project's own checks of the clock tree, the scan chains, the reset and the reset domains |
| `make compare-floorplans` | outline, rows, macros, pins and grid of the two placed revisions compared |
| `make twoclass-TARGET` | any of these targets for the two-class revision, in `build/flow_twoclass` |
| `make signoff` | the whole sign-off run and the project's own checks for both revisions, and the floorplan comparison |
| `python3 -m pytest -q tests` | the reference model's tests and the tests of the project's scripts |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. The flow runs with 6 threads
(`FLOW_CORES`), because placement, the clock tree and global routing differ
with the thread count.

Flat timing across a hierarchy does not apply, because the design is one
flat level.
