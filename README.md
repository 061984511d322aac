# conc_core

`conc_core` is the digital core of a silicon-tracker strip-module front-end
chip in IHP SG13G2. It takes one bunch crossing from each of eight front-end
chips every 25 ns, keeps every crossing in twelve SRAM macros for the trigger
latency, compacts the stubs of each eight-crossing window into a 24-word
uplink frame, and fills the rest of each frame with sparsified readout
packets of accepted crossings, queued in a two-macro derandomizer. It runs at
120.24 MHz (`clk_main`) with a 40 MHz control port (`clk_ctl`) and is laid
out flat with 14 SRAM macros.

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The layout is routed with no router
violation on the first outline (2000 by 1340 um core), with a designed clock
trunk, and the whole sign-off has run on it in both modes (run r06). What
is still open stands in [signoff/pending](signoff/pending): setup slack
misses by 0.038 ns at three endpoints, the gated clock trees break the
fanout limit at 54 buffer outputs and five write-data nets the capacitance
limit, the clock insertion delay is 0.23 ns over its limit, and the DRC deck
finds 1,008 n-well spacing markers inside the unmirrored macro rows.

The RTL is frozen (run r07): from now on an RTL change needs a reason from a
report, a review or a failing test. The proposed frozen outline is a core of
1952 by 1300 um (die 1972.16 by 1322.68 um, 2,608,537 um²), which gives 51%
utilization of the free area at placement. The committed flow still uses the
first 2000 by 1340 um core, because global routing in the smaller outline
leaves 102 gcell edges short in the spine and -0.57 ns of setup slack.

| target | limit | measured | run |
|---|---|---|---|
| `bench_accept_khz` (full occupancy, random accepts with bursts) | at least 750 | 771.8 | r01, bench `workload` |
| `bench_lost_packets` | 0 | 0 | r01, bench `workload` |
| `bench_max_header_latency` (cycles) | at most 9 | 6 | r01, all bench runs |
| accept to complete packet (cycles) | at most 14 | 12, held by an assertion | r01, all bench runs |
| RTL line and branch coverage | 90% | 100% and 100% | r06 |
| mutants caught (general, control) | 85%, 70% | 100%, 95% | r06 |
| setup slack, both modes, all corners, extracted | not negative | -0.038 ns (func, slow corner, 3 endpoints) | r06 |
| hold slack, both modes, all corners, extracted | not negative | met | r06 |
| `clk_main` insertion delay, all sinks and macro clock pins | at most 3.0 ns | 3.232 ns | r06 |
| `clk_main` skew, same sinks | at most 0.6 ns | 0.329 ns | r06 |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | 54 fanout and 5 capacitance misses | r06 |
| static IR drop per rail, workload power 47.2 mW | 3% | 0.11% (VDD), 0.09% (VSS) | r06 |
| router violations, opens, shorts | none | none | r06 |
| LVS | clean | clean | r06 |
| DRC, main and extra rules | clean | 1,008 NW.b1 markers inside the unmirrored macro rows | r06 |
| final netlist equal to the synthesized netlist and to the RTL | proved | proved (344 of 20,784 points by 20,000 random cycles) | r06 |
| scan shift through all eight chains | passes | passes (840 x 7 and 48 flip-flops) | r06 layout, `make scan-shift` |
| no unknown control output after reset, four states | passes | passes | `make reset-x` |
| standard cells as routed | about 31,000 | 34,021 (`WINDOW_STUBS` 16) | r06 |
| standard-cell utilization of the free core area | 51% at placement | 45.4% placed, 52.4% routed | r06 |
| north band density at placement | at most 50% | 33% to 34% | r06 |

The placed design of CI meets setup with +0.44 ns at the slow corner with
ideal clocks (run r03 for the method), and its netlist is proved equal to
the RTL.

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), OpenROAD-flow-scripts
(`FLOW_HOME`), Verilator, Python 3 with pytest, the `signoff` command (the
project's sign-off, which judges every result; only `SIGNOFF PASS` counts as
signed off) and the team's synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage, mutants and goals checks on the RTL, synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan check and the Python tests |
| `make synth` | `build/synth/conc_core.v` and its cell counts |
| `make place` | the floorplan and placed database, with a DEF and netlist of each stage |
| `make final` | the flow on to the routed database and the GDS |
| `make clock-report`, `make scan-shift`, `make reset-x` | the project's own checks of the clock tree, the scan chains and the reset |
| `make signoff` | the whole sign-off run on the routed layout, then the project's own checks (`make own-checks`) |
| `python3 -m pytest -q tests` | the reference model's tests and the floorplan check's tests |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

Flat timing across a hierarchy does not apply, because the design is one
flat level.
