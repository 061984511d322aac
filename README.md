# conc_core

`conc_core` is the digital core of a silicon-tracker strip-module front-end
chip in IHP SG13G2. It takes one bunch crossing from each of eight front-end
chips every 25 ns, keeps every crossing in twelve SRAM macros for the trigger
latency, compacts the stubs of each eight-crossing window into a 24-word
uplink frame, and fills the rest of each frame with sparsified readout
packets of accepted crossings, queued in a two-macro derandomizer. It runs at
120.24 MHz (`clk_main`) with a 40 MHz control port (`clk_ctl`) and is laid
out flat with 14 SRAM macros. A second revision, `conc_core_twoclass`, adds
two-class stub truncation from the same sources and keeps the base's
outline, macros, pins and grid. Release 1.3 lays out both revisions again
from RTL that holds the front-end port mask (`FE_MASK`) and mends two
faults after a `clk_main` reset.

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Release 1.3 is signed off in both revisions (run r25), and `make signoff`
from a clean checkout rebuilt and signed off both in 97 minutes. The one item that
stays open is the margin at the channel mouths, which is not a sign-off
limit.

| configuration | layout | sign-off (run r25) | project's own checks |
|---|---|---|---|
| `conc_core` | base | `SIGNOFF PASS`, 29 passed | pass |
| `conc_core_twoclass` | two-class | `SIGNOFF PASS`, 30 passed | pass |

The open item stands in [signoff/pending](signoff/pending) with its figure
and cause: at global routing the channel mouths' worst gcell edges use 91%
to 100% of their tracks in the base and 100% to 109% in the two-class
revision, against 85% (`mouth_margin`). Both revisions route with no
violation.

| target | limit | base | two-class | run |
|---|---|---|---|---|
| `bench_accept_khz` (full occupancy, random accepts with bursts) | at least 750 | 771.8 | 771.8 | r25 |
| `bench_lost_packets` | 0 | 0 | 0 | r25 |
| `bench_max_header_latency` (cycles) | at most 9 | 6 | 6 | r25 |
| accept to complete packet (cycles) | at most 14 | 12, held by an assertion | 12 | r25 |
| RTL line and branch coverage | 90% | 100%, 99.6% | 100%, 100% | r25 |
| mutants caught (general, control) | 85%, 70% | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 (two unobservable, r14) | r25 |
| setup slack, both modes, all corners, extracted | not negative | +0.460 ns | +0.100 ns | r25 |
| hold slack, both modes, all corners, extracted | not negative | +0.083 ns | +0.088 ns | r25 |
| `clk_main` insertion delay on the final layout, all sinks and macro clock pins | at most 3.0 ns | 2.464 ns | 2.721 ns | r25 |
| `clk_main` skew, same sinks | at most 0.6 ns | 0.270 ns | 0.383 ns | r25 |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | met | met | r25 |
| static IR drop, worst rail, at the workload's power | 3% | 0.16% (46.5 mW) | 0.17% (54.6 mW) | r25 |
| router violations, DRC with the extra rules, LVS | none, clean, clean | none, clean, clean | none, clean, clean | r25 |
| final netlist equal to the RTL | proved | proved against the synthesized netlist, which is proved equal to the RTL | same | r25 |
| scan shift through all eight chains | passes | passes (844 or 845, and 48) | passes (878 or 879, and 48) | r25 |
| no unknown control output after reset; reset cones in their own domain | passes | passes | passes | r25 |
| utilization of the free core area at placement | 51%, about 55% for the drop | 51.1% | 56.4% | r25 |
| north band density at placement | at most 50% | 41% to 45% | 47% to 51% (held to 60%) | r25 |
| die area, aspect | at most 2,611,000 um², 1.4 to 1.6 | 2,610,779 um², 1.538 | same | r25 |
| channel mouth, worst gcell edge at global routing | at most 85% | 91% to 100% (not met) | 100% to 109% (not met) | r25 |
| outline, rows, macros, pins and grid against release 1.0 | identical | identical | identical | r25 |

## Release 1.3

Release 1.3 is commit `b4d161e`, with the figures of run r25. It replaces
every earlier release in both revisions. Its RTL is that of release 1.2
with the front-end mask in the sources and three changes, and `VERSION`
reads `0x0102` and `0x0202`:

- The front-end port registers and delay words reset to all ones, the
  empty slot. In release 1.2 they reset to zero, a full slot of strip 0,
  which a delay written during a `clk_main` reset read as hits in crossings
  0 to 2 (DR-38).
- After a `clk_main` reset the control port's `clk_main` side takes no
  request before the 32nd edge after its release. In release 1.2 a read
  that met a short reset could load `ctl_rdata` while that side rewrote the
  read data (DR-39). A transfer acknowledged during the reset is now never
  carried out again, and a delay written after a reset takes effect at
  crossing 10 at the earliest ([doc/interface.rst](doc/interface.rst)).
- `scan_en` is timed in shift mode with its 10 ns budget on both clocks,
  and shift-mode timing models hand over its arcs (DR-40).

Both revisions are laid out again by the flow, in release 1.0's outline,
macro places and grid, with every pin taken from a table of release 1.0's
pins (`flow/pins_release_1_0.csv`), and `make compare-release` shows them
identical to release 1.0's placed layout. A new layout was chosen over an
ECO on release 1.2's databases because the first change alone swaps the
reset value of 1,536 registers, far beyond an ECO's budget, and the
two-class revision had no tapeout database in release 1.2. The release has
no spare cells. The ECO stages of releases 1.1 and 1.2 (the mask ECO and
the spare stage) stay in [eco/](eco/README.rst), outside the build and CI,
and run at commit `3aaba5d`.

It delivers, for both revisions: the RTL and testbench, the constraints of
both modes, the flow scripts, and the hand-off views (`make views`, read
back by `make views-check`): GDS, LEF abstract, Liberty of the functional
and shift modes at the slow, typical and fast corners (the typical ones are
estimates), the netlist with and without supplies, SPEF at each corner, the
SDC of each mode and the pin order. The views' worst slacks equal
sign-off's, and each model's port slacks equal the layout's to within
1 ps.

## Earlier releases

| release | commit | contents | state |
|---|---|---|---|
| 1.2 | `bf8c4ec` | base tapeout database: the mask ECO routed round the released wires, and spare cells (runs r23, r24) | superseded; its two-class revision had no tapeout database |
| 1.1 | `d88e2fa` | the front-end mask as an ECO on both release 1.0 layouts (run r22) | superseded |
| 1.0 | `f465072` | both revisions, signed off (runs r17, r18) | superseded; its two-class final layout missed the clock targets after its ECO's useful skew (run r20) |

Each builds from its own commit.

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with
pytest, the `signoff` command (the project's sign-off, which judges every
result; only `SIGNOFF PASS` counts as signed off) and the team's synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the test command, with eight jobs in `.ci/run`: for both revisions sign-off's lock, design, bench, coverage and mutants checks on the RTL with the placement check and the goals on the placed DEF (which measures the die), synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan check and the reset-domain check, then the comparison of the two floorplans and the Python tests |
| `make synth` | `build/synth/conc_core.v` and its cell counts |
| `make place` | the floorplan and placed database, with a DEF and netlist of each stage |
| `make final` | the flow on to the routed database, the ECO rounds on it (`make eco`) and the GDS |
| `make views`, `make views-check` | the hand-off views of both revisions (GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC, pin order) in `build/views/`, and their check against each layout |
| `make clock-report`, `make scan-shift`, `make reset-x`, `make reset-domains` | the project's own checks of the clock tree, the scan chains, the reset and the reset domains |
| `make compare-floorplans`, `make compare-routed` | outline, rows, macros, pins and grid of the two revisions compared, placed and routed |
| `make compare-release`, `make pin-table` | both revisions' placed layouts against release 1.0's, placed again from its commit; the pin table made again from it |
| `make twoclass-TARGET` | any of these targets for the two-class revision, in `build/flow_twoclass` |
| `make signoff` | both layouts one after another and release 1.0's placement from its commit, then the whole sign-off run of both revisions side by side (`SIGNOFF_JOBS`), the project's own checks and the comparisons of the layouts with each other and with release 1.0 (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `python3 scripts/mouth_budget.py DEF --lef ...` | the nets across each channel mouth by class, and with `--guides` and `--congestion` the router's use of each mouth edge |
| `python3 -m pytest -q tests` | the reference model's tests and the tests of the project's scripts |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. The flow runs with 6 threads
(`FLOW_CORES`), because placement, the clock tree and global routing differ
with the thread count.

Flat timing across a hierarchy does not apply, because the design is one
flat level.
