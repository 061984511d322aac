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
outline, macros, pins and grid. Release 1.1 adds a front-end port mask
(`FE_MASK`) to both revisions as an ECO on their routed release 1.0
layouts.

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Release 1.1 delivers four configurations: both revisions of release 1.0 and
the front-end mask ECO on each (runs r20 to r22). `make signoff` from a
clean checkout (run r22) gave `SIGNOFF PASS` for both revisions of release
1.0 and for the base ECO, and `SIGNOFF OPEN` for the two-class ECO. The
two-class ECO passes every check but one of its own ECO budgets: after
three attempts the router still reroutes 1,209 nets against 808, because the
only free sites for the mask's control logic lie among the readout engine's
registers, where the released wires fill 80% to 96% of the Metal4 tracks
(`conc_core_twoclass_fe_mask:goals:nets_rerouted` in
[signoff/pending](signoff/pending)). With that row every failed item is
listed, which the sign-off reports as `SIGNOFF OPEN`, and release 1.1 of the
two-class revision is not signed off. The project's own checks pass on all
four configurations except the clock report on release 1.0 of the two-class
revision, which misses the `clk_main` insertion delay and skew targets at
one register whose clock that release's ECO delayed for useful skew
(`twoclass_final_clock`). Release 1.0's own check had measured the clock
tree's layout, before that delay. Release 1.1 removes one of the three
delay buffers and meets both targets (run r22). The mouth margin at global
routing stays open as in release 1.0 (`mouth_margin`). All four keep the
release's outline, macros, pins, pin order and grid (`make
compare-floorplans`, `make compare-routed`, `scripts/compare_layouts.py` on
each ECO layout). The ECO layouts are
[doc/layout_fe_mask.png](doc/layout_fe_mask.png) and
[doc/layout_twoclass_fe_mask.png](doc/layout_twoclass_fe_mask.png).

| target | limit | base 1.0 | two-class 1.0 | base 1.1 | two-class 1.1 | run |
|---|---|---|---|---|---|---|
| `bench_accept_khz` (full occupancy, random accepts with bursts; 1.1 with the mask at 0 and with one chip masked) | at least 750 | 771.8 | 771.8 | 771.8 | 771.8 | r17, r20, r22 |
| `bench_lost_packets` | 0 | 0 | 0 | 0 | 0 | r17, r20, r22 |
| `bench_max_header_latency` (cycles) | at most 9 | 6 | 6 | 6 | 6 | r17, r20, r22 |
| accept to complete packet (cycles) | at most 14 | 12, held by an assertion | 12 | 12 | 12 | r17, r20, r22 |
| RTL line and branch coverage | 90% | 100%, 99.6% | 100%, 100% | 100%, 99.6% | 100%, 100% | r17, r20, r22 |
| mutants caught (general, control) | 85%, 70% | 30 of 30, 20 of 20 | 29 of 30, 19 of 20 (two unobservable, r14) | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | r17, r20, r22 |
| setup slack, both modes, all corners, extracted | not negative | +0.713 ns | +0.074 ns (useful skew on one register) | +0.707 ns | +0.017 ns (useful skew on three registers) | r17, r22 |
| hold slack, both modes, all corners, extracted | not negative | +0.076 ns | +0.060 ns | +0.095 ns | +0.064 ns | r17, r22 |
| `clk_main` insertion delay on the final layout, all sinks and macro clock pins | at most 3.0 ns | 2.340 ns | 3.056 ns (not met) | 2.378 ns | 2.945 ns | r20, r22 |
| `clk_main` skew, same sinks | at most 0.6 ns | 0.312 ns | 0.645 ns (not met) | 0.350 ns | 0.534 ns | r20, r22 |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | met | met | met | met | r17, r20, r22 |
| static IR drop, worst rail, at the workload's power | 3% | 0.32% (46.4 mW) | 0.21% (54.2 mW) | 0.32% (46.6 mW) | 0.21% (54.6 mW) | r17, r22 |
| router violations, DRC with the extra rules, LVS | none, clean, clean | none, clean, clean | none, clean, clean | none, clean, clean | none, clean, clean | r17, r20, r22 |
| final netlist equal to the RTL | proved | proved against the synthesized netlist, which is proved equal to the RTL | same | proved against the patched RTL's synthesized netlist | same | r17, r20, r22 |
| scan shift through all eight chains | passes | passes | passes | passes (841 to 849 and 48) | passes (875 to 886 and 48) | r17, r22 |
| no unknown control output after reset; reset cones in their own domain | passes | passes | passes | passes | passes | r17, r20, r22 |
| utilization of the free core area at placement | 51%, about 55% for the drop | 50.7% | 55.6% | placement of 1.0 kept | placement of 1.0 kept | r17 |
| north band density at placement | at most 50% | 40% to 44% | 47% to 51% (held to 60%) | placement of 1.0 kept | placement of 1.0 kept | r17 |
| die area, aspect | at most 2,611,000 um², 1.4 to 1.6 | 2,610,779 um², 1.538 | same | same | same | r17, r20, r22 |
| channel mouth, worst gcell edge at global routing | at most 85% | 91% to 100% (not met) | 91% to 109% (not met) | nets across the mouths unchanged | 3 more nets across one mouth (273 to 276) | r17, r22 |
| ECO: cells added, cells moved, nets rerouted | base 342, 0, 770; two-class 359, 0, 808 | | | 231, 0, 560 | 230, 0, 1,209 (not met after three attempts); one released skew buffer removed | r22 |
| outline, macros, pins, pin order and grid | identical | identical | identical | identical | identical | r18, r22 |

## Release 1.1

Release 1.1 is commit `d88e2fa`, with the figures of run r22. It replaces
the builds of release 1.1 at commits `03ae9b5` (run r20) and `5715b4b` (run
r21). The function and the patch are the same in all three. The first left
more released wires moved, and the first two left the two-class revision's
clock over its insertion limit and handed over parasitics about 35 ps more
pessimistic than sign-off's. It adds the front-end mask of [doc/interface.rst](doc/interface.rst) to both
revisions: a masked port is taken as if its chip sent all-ones words, and
`VERSION` reads `0x0101` and `0x0201`. The released RTL and scripts are
unchanged, so `make final` and `make twoclass-final` still rebuild release
1.0, byte for byte apart from the GDS's dates (run r19). The change to the
RTL, the reference model and the testbench is a patch,
[eco/fe_mask/fe_mask.patch](eco/fe_mask/fe_mask.patch), which make applies
to a copy. The ECO is a script on each revision's released final database
(`make fe-mask-layout`): new cells in free sites outside the channels and
mouths, no released cell moved, the new registers on the scan chains, only
the changed nets routed again, released wires that the router moved without
need built again as they were, then the release's repair rounds, fill and
GDS. In the two-class revision the repair also removes the first of the
three buffers that release 1.0 put in front of one register's clock for
useful skew, because they took that clock past the insertion limit, and its
sign-off configuration names that buffer as the one exception to the frozen
placement. Each ECO revision has its own sign-off configuration with the locked
limits, a `[frozen]` table against its release 1.0 layout and its own
budgets ([signoff/conc_core_fe_mask.toml](signoff/conc_core_fe_mask.toml),
[signoff/conc_core_twoclass_fe_mask.toml](signoff/conc_core_twoclass_fe_mask.toml)).
The hand-off views of both ECO revisions (`make fe-mask-views`) keep the
release's abstract geometry and pin order. Only the antenna figures of the
pins whose nets were routed again differ in the LEF. The views' parasitics
are now extracted as sign-off extracts them, so the hand-off netlist, SPEF
and constraints give sign-off's worst slacks (run r22).

Open in release 1.1, with the reasons in [signoff/pending](signoff/pending):
the two-class ECO's count of rerouted nets against its budget, which three
attempts have not met (runs r20 to r22), and the mouth margin at global
routing. Release 1.1 of the two-class revision is therefore not signed off.
The clock insertion delay and skew of release 1.0's two-class layout stay
open in that release, which is kept as released.

## Release 1.0

Release 1.0 is commit `f465072`, whose figures are those of runs r17 and
r18 as recorded in [runs/signoff.csv](runs/signoff.csv). It delivers both
revisions, built by `make` from that commit: the RTL and its testbench, the
constraints of both modes, the flow and ECO scripts, and the hand-off views
of each revision (`make views`, read back by `make views-check`): GDS, LEF
abstract, Liberty at the slow, typical and fast corners (the typical one is
an estimate), the netlist with and without supplies, SPEF at each corner,
the SDC of each mode and the pin order, which is the same for both. Its
SPEF came from the place-and-route program's extraction, which left the
worst path about 35 ps short of sign-off's figure. `make views` now
extracts as sign-off does and rebuilds release 1.0's views with sign-off's
slacks (run r22).

| revision | sign-off run (r17) | release run (`signoff run --release`) | own checks |
|---|---|---|---|
| `conc_core` | `SIGNOFF PASS`, 29 checks passed | `SIGNOFF PASS`, 30 checks passed | pass |
| `conc_core_twoclass` | `SIGNOFF PASS`, 30 checks passed | `SIGNOFF PASS`, 31 checks passed | pass then, on the clock tree's layout; the final layout misses the clock targets (r20) |

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with
pytest, the `signoff` command (the project's sign-off, which judges every
result; only `SIGNOFF PASS` counts as signed off) and the team's synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the test command, with eight jobs in `.ci/run`: for both revisions sign-off's lock, design, bench, coverage and mutants checks on the RTL with the placement check and the goals on the placed DEF (which measures the die), synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan check and the reset-domain check, then the comparison of the two floorplans, the Python tests, and the testbench, coverage, mutants and model tests of the patched RTL of release 1.1 |
| `make synth` | `build/synth/conc_core.v` and its cell counts |
| `make place` | the floorplan and placed database, with a DEF and netlist of each stage |
| `make final` | the flow on to the routed database, the ECO rounds on it (`make eco`) and the GDS |
| `make views`, `make views-check` | the hand-off views of both revisions (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, pin order) in `build/views/`, and their check against each layout |
| `make clock-report`, `make scan-shift`, `make reset-x`, `make reset-domains` | the project's own checks of the clock tree, the scan chains, the reset and the reset domains |
| `make compare-floorplans`, `make compare-routed` | outline, rows, macros, pins and grid of the two revisions compared, placed and routed |
| `make twoclass-TARGET` | any of these targets for the two-class revision, in `build/flow_twoclass` |
| `make fe-mask-synth`, `make fe-mask-bench` | the patched RTL of release 1.1 synthesized for both revisions, and its testbench, coverage, mutants and model tests |
| `make fe-mask-layout`, `make fe-mask-views` | the release 1.1 ECO on both released layouts, and its hand-off views compared with the release's |
| `make fe-mask-signoff-base`, `make fe-mask-signoff-twoclass` | the whole sign-off run and the own checks of an ECO revision |
| `make signoff` | the whole sign-off run and the project's own checks for all four configurations, and the comparisons of the layouts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `python3 scripts/mouth_budget.py DEF --lef ...` | the nets across each channel mouth by class, and with `--guides` and `--congestion` the router's use of each mouth edge |
| `python3 -m pytest -q tests` | the reference model's tests and the tests of the project's scripts |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. The flow runs with 6 threads
(`FLOW_CORES`), because placement, the clock tree and global routing differ
with the thread count.

Flat timing across a hierarchy does not apply, because the design is one
flat level.
