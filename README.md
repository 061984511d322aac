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
layouts, and release 1.2 routes that ECO round the released wires and adds
spare cells for metal-only changes.

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Release 1.2 holds the base revision's tapeout database: the front-end mask
of release 1.1, routed so that released wires keep their place except in
logged windows, and then spare cells for metal-only changes (runs r23 and
r24). It is signed off but for one of the spare stage's own budgets. The
two-class revision has no tapeout database in
release 1.2: its mask ECO misses setup, the clock targets and its budget,
and its spare stage did not finish. Release 1.1's two-class ECO layout
(commit `d88e2fa`) stays the best two-class layout, with one miss.

| configuration | layout | sign-off (run r24) | project's own checks |
|---|---|---|---|
| `conc_core` | release 1.0, base | `SIGNOFF PASS`, 28 passed | pass |
| `conc_core_twoclass` | release 1.0, two-class | not finished: its first run was stopped by the machine's memory limit while the other runs shared it, and its second had not ended at landing; the layout is unchanged and passed in run r22 | pass, except the clock report on the final layout (`twoclass_final_clock`) |
| `conc_core_fe_mask` | mask ECO on the base | `SIGNOFF PASS`, 29 passed | pass |
| `conc_core_twoclass_fe_mask` | mask ECO on the two-class revision | `SIGNOFF FAIL`, 25 passed; failed: slack, clocks and frozen (a stale exception in its configuration, since removed); open: goals | fail: clock report 3.683 ns and 1.272 ns (`twoclass_fe_mask_clock`); scan shift, reset x, reset domains, the comparison with the release and the window check pass |
| `conc_core_spare` | spare cells on the base's mask ECO, the base's tapeout database | `SIGNOFF OPEN`, 28 passed, open: goals (363 nets rerouted against 315) | pass |
| `conc_core_twoclass_spare` | spare cells on the two-class mask ECO | not run: the spare stage did not finish (`twoclass_spare_layout`) | not run |

Every miss stands in [signoff/pending](signoff/pending) with its figure and
cause:

- `conc_core_spare:goals:nets_rerouted`: the base's spare stage reroutes 363
  nets against its budget of 315. 255 of them are the new tie nets, and 108
  released wires still get a new wire after three attempts (run r24).
- `conc_core_twoclass_fe_mask:goals:nets_rerouted`: the two-class mask ECO
  reroutes 1,670 nets against 808. Release 1.1 reached 1,209 after three
  attempts. With the wires held, the patch stage moves fewer released wires
  (664 against 736), but the repair rounds move 848 more, because clock nets
  that they change stay unrouted among the held wires until the box of all
  their pins is opened (run r23).
- `conc_core_twoclass_fe_mask:slack:setup/func/slow_1p08V_125C` and
  `setup/shift/slow_1p08V_125C`: -0.064 ns and -0.061 ns on the two-class
  mask ECO, whose changed nets run longer round the held wires (run r23).
- `conc_core_twoclass_fe_mask:clocks:slew/func/typ_1p20V_25C` (and shift):
  163.6 ps against 150 ps at one new register's clock pin (run r24).
- `twoclass_fe_mask_clock`: 3.683 ns of insertion delay and 1.272 ns of skew
  on the two-class mask ECO, after its repair delayed one register's clock
  by eleven buffers for useful skew (run r23).
- `twoclass_spare_layout`: the two-class spare stage's held route did not
  converge in seven sessions and was stopped (run r24).
- `twoclass_final_clock`: release 1.0's two-class layout misses the
  `clk_main` insertion delay and skew targets at one register whose clock
  that release's ECO delayed for useful skew. Release 1.0 is kept as
  released.
- `mouth_margin`: the channel mouths' worst gcell edges at global routing
  stay above 85% as in release 1.0.

The five finished layouts keep release 1.0's outline, macros, pins, pin
order and grid (`make compare-floorplans`, `make compare-routed`, and
`scripts/compare_layouts.py` in the own checks of each ECO and spare
layout). The base tapeout database is
[doc/layout_spare.png](doc/layout_spare.png).

| target | limit | base 1.0 | two-class 1.0 | base 1.2, tapeout database | two-class 1.2, mask ECO (no tapeout database) | run |
|---|---|---|---|---|---|---|
| `bench_accept_khz` (full occupancy, random accepts with bursts; 1.2 with the mask at 0 and with one chip masked) | at least 750 | 771.8 | 771.8 | 771.8 | 771.8 | r17, r24 |
| `bench_lost_packets` | 0 | 0 | 0 | 0 | 0 | r17, r24 |
| `bench_max_header_latency` (cycles) | at most 9 | 6 | 6 | 6 | 6 | r17, r24 |
| accept to complete packet (cycles) | at most 14 | 12, held by an assertion | 12 | 12 | 12 | r17, r24 |
| RTL line and branch coverage | 90% | 100%, 99.6% | 100%, 100% | 100%, 99.6% | 100%, 100% | r17, r24 |
| mutants caught (general, control) | 85%, 70% | 30 of 30, 20 of 20 | 29 of 30, 19 of 20 (two unobservable, r14) | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | r17, r24 |
| setup slack, both modes, all corners, extracted | not negative | +0.713 ns | +0.074 ns (useful skew on one register) | +0.702 ns | -0.064 ns (not met) | r17, r24 |
| hold slack, both modes, all corners, extracted | not negative | +0.076 ns | +0.060 ns | +0.091 ns | +0.060 ns | r17, r24 |
| `clk_main` insertion delay on the final layout, all sinks and macro clock pins | at most 3.0 ns | 2.340 ns | 3.056 ns (not met) | 2.378 ns | 3.683 ns (not met) | r20, r24 |
| `clk_main` skew, same sinks | at most 0.6 ns | 0.312 ns | 0.645 ns (not met) | 0.350 ns | 1.272 ns (not met) | r20, r24 |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | met | met | met | met, but one clock pin's slew at 163.6 ps against 150 ps | r17, r24 |
| static IR drop, worst rail, at the workload's power | 3% | 0.32% (46.4 mW) | 0.21% (54.2 mW) | 0.32% (46.6 mW) | 0.21% (54.8 mW) | r17, r24 |
| router violations, DRC with the extra rules, LVS | none, clean, clean | none, clean, clean | none, clean, clean | none, clean, clean | none, clean, clean | r17, r24 |
| final netlist equal to the RTL | proved | proved against the synthesized netlist, which is proved equal to the RTL | same | proved against the patched RTL's synthesized netlist | same | r17, r24 |
| scan shift through all eight chains | passes | passes | passes | passes (841 to 849 and 48; 102 spare flip-flops off the chains) | passes (875 to 886 and 48) | r17, r24 |
| no unknown control output after reset; reset cones in their own domain | passes | passes | passes | passes | passes | r17, r24 |
| utilization of the free core area at placement | 51%, about 55% for the drop | 50.7% | 55.6% | placement of 1.0 kept, spares in free sites | same | r17, r24 |
| north band density at placement | at most 50% | 40% to 44% | 47% to 51% (held to 60%) | placement of 1.0 kept | placement of 1.0 kept | r17 |
| die area, aspect | at most 2,611,000 um², 1.4 to 1.6 | 2,610,779 um², 1.538 | same | same | same | r17, r24 |
| channel mouth, worst gcell edge at global routing | at most 85% | 91% to 100% (not met) | 91% to 109% (not met) | nets across the mouths unchanged | 4 more nets across one mouth (273 to 277) | r17, r24 |
| mask ECO: cells added, cells moved, nets rerouted | base 342, 0, 770; two-class 359, 0, 808 | | | 232, 0, 512 | 266, 0, 1,670 (not met) | r23, r24 |
| spare stage: cells added, cells moved, nets rerouted | base 969, 0, 315; two-class 1,064, 0, 753 | | | 969, 0, 363 (not met after three attempts) | not finished | r24 |
| spares within reach of every register: 2 flip-flops, 12 gates | base 360 um, 250 um; two-class 400 um, 400 um | | | 307.1 um, 196.6 um | not measured | r24 |
| outline, macros, pins, pin order and grid | identical | identical | identical | identical | identical | r18, r24 |

## Release 1.2

Release 1.2 is commit `bf8c4ec`, with the figures of runs r23 and r24.
It supersedes release 1.1 (commit `d88e2fa`), which had no spare cells, for
the base revision. For the two-class revision release 1.1's mask ECO layout,
with 1,209 nets rerouted, stays the best one, and release 1.2 delivers none. The function, the patch
[eco/fe_mask/fe_mask.patch](eco/fe_mask/fe_mask.patch) and the testbench
are those of release 1.1, and `make final` and `make twoclass-final` still
rebuild release 1.0.

The mask ECO routes its changed nets in a second session of the
place-and-route program, opened from a DEF of the patched layout, in which
every other routed net is held as a special net whose shapes are its
released wire. Where a new pin has no access point or a route meets a held
wire, a window frees the held wires there, and every window is logged. The
routes come back into the ECO's database by name, whose own check then
decides whether another session is needed. `make window-use-fe-mask-base`
(and `-twoclass`) shows that every released net with a new wire lies in a
logged window. The base ECO reroutes 512 nets against 770 (release 1.1:
560). The two-class ECO is worse than in release 1.1: 1,670 nets rerouted
against 1,209, setup at -0.064 ns, and 3.683 ns of clock insertion delay
(run r23).

The spare stage then puts clusters of spare cells into free sites of each
mask ECO layout, every input tied low, the flip-flops' clocks included, and
routes the tie nets round the held wires in the same way
([doc/plan.rst](doc/plan.rst), release 1.2). A cluster holds 14 spares (two
scan flip-flops with reset, two inverters, two NAND and two NOR gates, an
AND-OR-invert, an AND-OR, a multiplexer, an exclusive OR, an OR gate and a
buffer) and 5 tie cells. The base has 51 clusters, 714 spares and 255 tie
cells beside its 30,776 placed function cells (2.3%, fill aside), and the
two-class revision's spare stage did not finish. The spares are there so
that the release after 1.2 can change the logic with Metal1 to Metal5 and
their vias alone;
`make spare-views` hands over their list with kind, cluster, place and tied
pins (`conc_core_spares.csv`), and the list's check holds the plan's
distance rule. Each stage has its own sign-off configuration with the locked
limits, a `[frozen]` table against the layout that it starts from, and its
own budgets ([signoff/conc_core_fe_mask.toml](signoff/conc_core_fe_mask.toml),
[signoff/conc_core_twoclass_fe_mask.toml](signoff/conc_core_twoclass_fe_mask.toml),
[signoff/conc_core_spare.toml](signoff/conc_core_spare.toml),
[signoff/conc_core_twoclass_spare.toml](signoff/conc_core_twoclass_spare.toml)).

The hand-off views of the base tapeout database (`make spare-views-base`,
run r24) hold the GDS, the LEF abstract, Liberty at the slow, typical and
fast corners (the typical one an estimate), the netlist with and without
supplies and with the spares, SPEF at each corner, the SDC of both modes,
the pin order and the spare list. Their check against the layout passed:
the abstract's geometry and the pin order equal release 1.0's, and only the
antenna figures of 5 pins differ. The views' timing equals sign-off's
(+0.702 ns setup and +0.091 ns hold).

Open in release 1.2: the items listed under Status above.

## Release 1.1

Release 1.1 is commit `d88e2fa`, with the figures of run r22, and is
superseded by release 1.2. It stays buildable from its commit. It replaces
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
| `make spare-layout`, `make spare-views` | the spare stage of release 1.2 on both mask ECO layouts, and the hand-off views of both tapeout databases with the spare list |
| `make spare-signoff-base`, `make spare-signoff-twoclass` | the whole sign-off run and the own checks of a tapeout database |
| `make window-use-fe-mask-base`, `make window-use-spare-base` (and `-twoclass`) | the released nets that got a new wire, window by window, and a failure for any outside the logged windows |
| `make signoff` | the six layouts one after another, then the whole sign-off run of all six configurations side by side (`SIGNOFF_JOBS`), the project's own checks and the comparisons of the layouts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `python3 scripts/mouth_budget.py DEF --lef ...` | the nets across each channel mouth by class, and with `--guides` and `--congestion` the router's use of each mouth edge |
| `python3 -m pytest -q tests` | the reference model's tests and the tests of the project's scripts |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. The flow runs with 6 threads
(`FLOW_CORES`), because placement, the clock tree and global routing differ
with the thread count.

Flat timing across a hierarchy does not apply, because the design is one
flat level.
