# conc_core

`conc_core` is the digital core of a silicon-tracker strip-module front-end
chip in IHP SG13G2. It takes one bunch crossing from each of eight front-end
chips every 25 ns, keeps every crossing in twelve SRAM macros for the trigger
latency, compacts the stubs of each eight-crossing window into a 24-word
uplink frame, and fills the rest of each frame with sparsified readout
packets of accepted crossings, queued in a two-macro derandomizer. It runs at
120.24 MHz (`clk_main`) with a 40 MHz control port (`clk_ctl`) and is laid
out flat with 14 SRAM macros.

![placed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
placement are in place and held in CI. The layout does not yet route on the
first floorplan: global routing overflows at the mouths of the macro
channels (run r04). A core 100 um taller routes globally but leaves the
utilization at 39%, so the outline, the channel widths and the designed
clock trunk are open, and so are the clock tree, routing, GDS and the whole
sign-off run. Open sign-off items stand in
[signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| `bench_accept_khz` (full occupancy, random accepts with bursts) | at least 750 | 771.8 | r01, bench `workload` |
| `bench_lost_packets` | 0 | 0 | r01, bench `workload` |
| `bench_max_header_latency` (cycles) | at most 9 | 6 | r01, all bench runs |
| accept to complete packet (cycles) | at most 14 | 12, held by an assertion | r01, all bench runs |
| RTL line and branch coverage | 90% | 100% and 100% | r01 |
| mutants caught (general, control) | 85%, 70% | 100%, 95% | r01 |
| placed netlist equal to the RTL | proved | proved | r03 |
| setup slack, `clk_main`, slow corner, placed, ideal clock | no worse than -0.42 ns | +0.42 ns | r03 |
| standard cells as placed | about 31,000 | 27,566 (`WINDOW_STUBS` 16) | r03 |
| standard-cell utilization of the free core area | 51% at RTL freeze | 45.2% (core 2000 x 1340 um) | r03 |
| north band density | at most 50% | 31% to 32% | r03 |
| hold slack, both corners | not negative | not measured (no clock tree) | |
| `clk_main` insertion delay and skew | 3.0 ns, 0.6 ns | not measured (no clock tree) | |
| static IR drop per rail | 3% | not measured (no routed layout) | |
| DRC, LVS, antennas | clean | not run (no GDS) | |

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
| `make final` | the flow on to the GDS (does not route yet) |
| `make signoff` | the whole sign-off run |
| `python3 -m pytest -q tests` | the reference model's tests and the floorplan check's tests |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

Flat timing across a hierarchy does not apply, because the design is one
flat level.
