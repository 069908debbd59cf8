Mutant survivors after release 1.1
==================================

The mutant check on the release 1.1 RTL left four survivors, 19, 21, 96 and 110. The bench
and its cases were locked for release 1.1 and are open again, so we took up 19 and 96, the two
that came with the clock gates. The RTL did not change.

Mutant 19 (``u_candidates.read0_set`` stuck at 0) lets a table word for set 1 be taken in the
cycle right after the last read of set 1 issues, one cycle before the RTL takes it. We added the
case ``reload_sweep``, which the ``config_order`` run plays from reset after
``commit_inflight``. It reloads set 1 right behind a QPSK or 64-QAM symbol 40 times, and the
bench offers the first word of each reload after a gap of its own, 0 to 19 cycles. A probe on
the configuration stage in a copy of the bench showed the word reaching the read side from 13
cycles before that read to 20 cycles after it.

With the mutant planted by hand in a copy of the RTL, 16 of the 40 first words were taken in the
cycle after the read, and every beat still matched the model, because the banks had already
sampled the read address. The mutant moves only cycles, which the specification leaves free.
The reload flag rises a cycle early, and a reload of set 0 behind reads of set 1 runs a cycle
late (output beats up to 4 cycles late over ``modes``). So it survives, and the verification
document gives the argument. The interface document now states what a read returns when a table
write meets it.

Mutant 96 (``u_transform.u_line_search.accumulating`` stuck at 1) adds loads of
``accumulator_row`` outside the row steps, where nothing reads the register, so no test can see
it. A copy with the mutant planted by hand matched the RTL on every output port in every cycle
of five bench runs, and the verification document gives the argument. Survivors 21 and 110 keep
their arguments.

Result
------

The check passes as before, with the same survivors. The tool's lines on commit d1cb5d9:

::

    PASS  bench        15 of 15 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  mutants      2 of 2 items passed, 659 s
            note: survivor 19 (all): rtl/demap_candidates.sv:328: u_candidates.read0_set stuck at 0
            note: survivor 96 (control): rtl/demap_line_search.sv:191: u_transform.u_line_search.accumulating stuck at 1

    19,all,survived,,rtl/demap_candidates.sv:328: u_candidates.read0_set stuck at 0
    96,control,survived,,rtl/demap_line_search.sv:191: u_transform.u_line_search.accumulating stuck at 1

For both mutants the ``dprove`` run ended at its 20 s CPU limit without a result. The PDR run
stopped at frame 4 for 19 and at frame 16 for 96, with no invariant and no counterexample.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 27f3ba1 (bench of release 1.1)
     - Commit d1cb5d9 (with ``reload_sweep``)
   * - ``all`` draw
     - 28 of 30 caught
     - 28 of 30 caught
   * - ``control`` draw
     - 18 of 20 caught
     - 18 of 20 caught
   * - Survivors
     - 19, 21, 96, 110
     - 19, 21, 96, 110
   * - Lines, branches
     - 99.497 %, 98.771 %
     - 99.497 %, 98.771 %
   * - Simulation time of the bench runs (``rtl_simulation_s``)
     - 2.26 s
     - 2.05 s

Runs
----

* ``signoff run signoff/sittang_demap.toml --only lock,design,bench,mutants,coverage`` on
  27f3ba1 and on d1cb5d9, each with its own output folder, limited to 4 cores (397 s and 661 s
  of wall time, the second on a busier machine).
* ``make test`` on 4566870 (the same bench and cases as d1cb5d9), 503 s, and ``make
  check-cases``. Both passed.
* The probe and the hand-planted mutants ran in Verilator copies of the bench and the RTL
  outside the repository. They are not part of the bench.

Not run: gate-level simulation and every check past coverage, and draws of other seeds. No
proof decided 19 or 96.
