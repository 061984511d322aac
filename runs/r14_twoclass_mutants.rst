r14: the surviving mutants of the two-class revision
====================================================

The mutant check of the two-class revision catches 29 of 30 mutants in the
general draw and 19 of 20 in the control draw. Both survivors are on the
flip-flop ``dense_low`` of the stub window, which is read only by the enable
of the list's clock gate (``u_list_gate``)::

   note: survivor 16 (all): rtl/stub_window.sv:61: 'dense_valid && !rec_valid' stuck at 1, in the logic of u_stub_window.dense_low
   note: survivor 111 (control): rtl/stub_window.sv:57: u_stub_window.dense_low is never reset

Neither of them changes a port or a register for any input sequence, so no
test can catch them, and the testbench was left as it is.

The window list is clocked in the three cycles of a record. In the record
cycle (``rec_valid``) room is made for the high-class stubs, in the next
cycle (``dense_valid``) the high-class stubs are taken from the dense list,
and in the third (``dense_low``) the low-class stubs are appended and the
window fill is set. An edge of the list clock in any other cycle would OR the
dense list, placed at ``dense_start``, into the list once more and load
``dense_end`` into ``window_fill``. The dense list is clocked only with
``rec_valid`` or ``dense_valid``, so it has not changed since the last
low-class cycle or since the reset, and the list and the window fill already
hold that result. Every edge that mutant 16 adds therefore loads the values
that the registers already hold. With regular strobes such a cycle never
follows the first record after a reset. It occurs only before that record,
or after an early strobe has cut a crossing short.

Mutant 111 leaves ``dense_low`` out of the reset. Its input is low whenever
``dense_valid`` is low, and the reset holds ``dense_valid`` low. With
``scan_mode`` low the reset synchronizer keeps the internal reset asserted
across at least one ``clk_main`` edge after the pin rises, so ``dense_low`` is
0 at the release, as in the RTL. With ``scan_mode`` high a pulse shorter than
one cycle can leave it at 1 for the first cycle after the release. The extra
edge then loads an empty list into an empty list, because every other
register of the stub window holds its reset value.

Both arguments rest on one property of the unmutated stub window. In a cycle
in which ``rec_valid``, ``dense_valid`` and ``dense_low`` are all low,
``list_next`` equals ``list`` and ``dense_end`` equals ``window_fill``. The
property was proved by k-induction (SymbiYosys with Yices) on the stub window
alone. Every input was free, so records could come in any pattern and the
reset in any cycle, and the three gated register groups were written as
registers with an enable. The proof passes at depths 3 and 6. Without
``dense_low`` in the condition it fails at step 3, the low-class cycle, so
the property is not vacuous. The sign-off's own prover works on the whole
design under a CPU limit of 20 s and leaves both mutants undecided
(``mutants/proofs/proof16.log`` is empty), so they are still counted as
survivors.

Each mutant was also applied by hand to a copy of the RTL, and all twelve
testbench runs passed on both in the simulator. The terms of the enable that
matter are watched by the testbench. Without ``dense_low`` the classes run
fails with 542 errors, the first of them::

   ERROR cycle 1454 crossing 89: frame header 5a50, expected 7a50

Without ``dense_valid`` or ``rec_valid`` in the enable, the workload, vectors
and classes runs fail.

Both revisions were run twice through the sign-off's lock, design, bench,
coverage and mutants checks, before the analysis and after it
(``build/signoff/tc-mutants`` and ``build/signoff/base-mutants``). Neither
the RTL nor the testbench changed, so the counts are the same, and the times
differ only by the load of the machine.

==============================  ==============  ==============  ==============  ==============
figure                          two-class,      two-class,      base,           base,
                                before          after           before          after
==============================  ==============  ==============  ==============  ==============
general mutants caught          29 of 30        29 of 30        30 of 30        30 of 30
control mutants caught          19 of 20        19 of 20        20 of 20        20 of 20
proved equivalent, set aside    2, 2            2, 2            2, 2            2, 2
line and branch coverage        100%, 100%      100%, 100%      100%, 99.6%     100%, 99.6%
bench check, with its build     58.5 s          53.1 s          56.8 s          62.4 s
simulation of the twelve runs   11.3 s          10.3 s          10.8 s          12.3 s
==============================  ==============  ==============  ==============  ==============

The twelve runs also pass in the simulator for both revisions, in 16 s
(two-class) and 15 s (base) run one after another. The proof covers the
stub window alone, and it holds for every sequence that the rest of the
design can present to it. Gate-level simulation was not run.

Weaknesses of the testbench
---------------------------

Found while the survivors were worked through, and not mended in this run:

* A failing run printed only ``BENCH FAIL``, so the simulator's exit
  status stayed 0. It now also raises an error.
* The RTL bench has no make target for the simulator, only for the
  sign-off command's build.
* Every run uses seed 1, so repeating a run adds no new stimulus.
* Only the ``classes`` run produces low-class stubs, so it alone catches
  faults in the low-class append.
* An idle readout word is accepted up to 12 cycles after the expected
  commit, and the occupancy check allows 32 words past the reserve, so
  small timing faults there can pass.
* Extra stub words are caught only indirectly, because the parser takes
  them for readout words.
