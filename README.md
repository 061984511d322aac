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

Both revisions are signed off on the layouts of run r17, at commit
`04502dd`: the whole sign-off run of each gave `SIGNOFF PASS`, and the
project's own checks (clock report, scan shift, four-state reset, reset
domains, floorplan) pass on both. They share the outline, macro places,
pins, pin order and grid exactly (`make compare-floorplans` on the placed
and `make compare-routed` on the final layouts, run r18). One target of the
floorplan work is missed and stands open in
[signoff/pending](signoff/pending): at global routing the worst gcell edge
of each channel mouth is above 85% of the router's tracks (runs r16 and
r17), while the mouths average 60% to 95% and both revisions route with no
violation. What the drop cost is in run r18. The two-class revision's
layout is [doc/layout_twoclass.png](doc/layout_twoclass.png).

| target | limit | base | two-class | run |
|---|---|---|---|---|
| `bench_accept_khz` (full occupancy, random accepts with bursts) | at least 750 | 771.8 | 771.8 | r17 |
| `bench_lost_packets` | 0 | 0 | 0 | r17 |
| `bench_max_header_latency` (cycles) | at most 9 | 6 | 6 | r17 |
| accept to complete packet (cycles) | at most 14 | 12, held by an assertion | 12, held by an assertion | r17 |
| RTL line and branch coverage | 90% | 100%, 99.6% | 100%, 100% | r17 |
| mutants caught (general, control) | 85%, 70% | 30 of 30, 20 of 20 | 29 of 30, 19 of 20 (two unobservable, r14) | r17 |
| setup slack, both modes, all corners, extracted | not negative | +0.713 ns (func, slow) | +0.074 ns (func, slow; one register on useful skew) | r17 |
| hold slack, both modes, all corners, extracted | not negative | +0.076 ns (func, fast) | +0.060 ns (func, fast) | r17 |
| `clk_main` insertion delay, all sinks and macro clock pins | at most 3.0 ns | 2.340 ns | 2.682 ns | r17, `make clock-report` |
| `clk_main` skew, same sinks | at most 0.6 ns | 0.312 ns | 0.262 ns | r17, `make clock-report` |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | met | met | r17 |
| static IR drop, worst rail, at the workload's power | 3% | 0.32% (3.8 mV, 46.4 mW) | 0.21% (2.5 mV, 54.2 mW) | r17 |
| router violations, DRC with the extra rules, LVS | none, clean, clean | none, clean, clean | none, clean, clean | r17 |
| final netlist equal to the RTL | proved | synthesized netlist proved equal to the RTL, final netlist proved equal to the synthesized one | same | r17, `make equivalence` |
| reset cones within their own domain | passes | passes | passes | r17, `make reset-domains` |
| scan shift through all eight chains | passes | passes (7 chains of 841 or 842, one of 48) | passes (7 chains of 875 or 876, one of 48) | r17, `make scan-shift` |
| no unknown control output after reset, four states | passes | passes | passes | r17, `make reset-x` |
| standard-cell utilization of the free core area at placement | 51%, about 55% for the drop | 50.7% | 55.6% | r17 |
| north band density at placement | at most 50% | 40% to 44% | 47% to 51% (held to 60%, the drop's limit) | r17 |
| die area, aspect | at most 2,611,000 um², 1.4 to 1.6 | 2,610,779 um², 1.538 | same | r17 |
| channel mouth, worst gcell edge at global routing | at most 85% | 91% to 100% (not met) | 91% to 109% (not met) | r17 |
| outline, macros, pins, pin order and grid of the two revisions | identical | identical | identical | r18 |

## Release 1.0

Release 1.0 is commit `f465072` (tag `v1.0`), whose figures are those of
runs r17 and r18 as recorded in [runs/signoff.csv](runs/signoff.csv). It
delivers both revisions, built by `make` from that commit: the RTL and its
testbench, the constraints of both modes, the flow and ECO scripts, and
the hand-off views of each revision (`make views`, read back by `make
views-check`): GDS, LEF abstract, Liberty at the slow, typical and fast
corners (the typical one is an estimate), the netlist with and without
supplies, SPEF at each corner, the SDC of each mode and the pin order,
which is the same for both.

| revision | sign-off run (r17) | release run (`signoff run --release`) | own checks |
|---|---|---|---|
| `conc_core` | `SIGNOFF PASS`, 29 checks passed | `SIGNOFF PASS`, 30 checks passed | pass |
| `conc_core_twoclass` | `SIGNOFF PASS`, 30 checks passed | `SIGNOFF PASS`, 31 checks passed | pass |

Listed miss: the channel mouths' margin at global routing (`mouth_margin`
in [signoff/pending](signoff/pending)), with its figures and the attempts
that did not close it in runs r15 to r17.

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with
pytest, the `signoff` command (the project's sign-off, which judges every
result; only `SIGNOFF PASS` counts as signed off) and the team's synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the test command: for both revisions sign-off's lock, design, bench, coverage and mutants checks on the RTL with the placement check and the goals on the placed DEF (which measures the die), synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan check and the reset-domain check, then the comparison of the two floorplans and the Python tests |
| `make synth` | `build/synth/conc_core.v` and its cell counts |
| `make place` | the floorplan and placed database, with a DEF and netlist of each stage |
| `make final` | the flow on to the routed database, the ECO rounds on it (`make eco`) and the GDS |
| `make views`, `make views-check` | the hand-off views of both revisions (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, pin order) in `build/views/`, and their check against each layout |
| `make clock-report`, `make scan-shift`, `make reset-x`, `make reset-domains` | the project's own checks of the clock tree, the scan chains, the reset and the reset domains |
| `make compare-floorplans`, `make compare-routed` | outline, rows, macros, pins and grid of the two revisions compared, placed and routed |
| `make twoclass-TARGET` | any of these targets for the two-class revision, in `build/flow_twoclass` |
| `make signoff` | the whole sign-off run and the project's own checks for both revisions, and both comparisons (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `python3 scripts/mouth_budget.py DEF --lef ...` | the nets across each channel mouth by class, and with `--guides` and `--congestion` the router's use of each mouth edge |
| `python3 -m pytest -q tests` | the reference model's tests and the tests of the project's scripts |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. The flow runs with 6 threads
(`FLOW_CORES`), because placement, the clock tree and global routing differ
with the thread count.

Flat timing across a hierarchy does not apply, because the design is one
flat level.
