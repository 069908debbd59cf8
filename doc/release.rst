Releases
========

Release 1.3.1
-------------

Release 1.3.1 brings the specification's account of throughput to what the design does and
corrects one line of the release 1.3 note. The RTL, constraints, flow, sign-off configuration and
views are those of release 1.3, file for file, and so is every figure of the block.

What changed
~~~~~~~~~~~~

* Specification, Throughput: the read gap after configuration words. The exception for a switch
  after QPSK, fitted to streams in which the QPSK run follows other QPSK symbols, gave too much
  gap after a short QPSK run and too little where words lie between two symbols. It is replaced
  by a rule derived from the read side and the transform: the gap is max(2, A + L - R), and with
  W cycles of words between two symbols it is at most max(2, W + 1 + L - D), given for every pair
  of modes. Configuration words cost read cycles; the rate of 16 cycles per 64-candidate cell
  holds.
* ``scripts/read_gaps.py`` (``make read-gaps``, now part of ``make ci``) checks the rule on the
  RTL: eleven repeated groups and eight random streams, 35,685 pairs of symbols, all on the rule,
  and the bound reached for 39 of the 49 pairs of modes (run read-gaps-1,
  ``runs/read_gaps.rst``). It fails on an RTL copy whose register words wait for the transform.
* Design review row R3-1 refers to the Throughput section for its figures.
* Release 1.3's Known limits no longer count the stricter antenna deck among the checks not run
  on that release's GDS: it ran there and found no marker (``runs/release_1_3.rst``).

Commit
~~~~~~

The release commit is the commit that adds this section. Its RTL, constraints, flow, sign-off
configuration and views equal those of release commit 0296f60; only ``Makefile`` (the
``read-gaps`` target in ``make ci``), ``scripts/read_gaps.py`` and the documents differ. A build
from an empty build folder at the next commit, a42635a, which changes only the documents, gives
**SIGNOFF PASS** with every figure of release 1.3, and the kit's extra DRC rules pass on its GDS
(run release-1.3.1, ``runs/release_1_3_1.rst``). The ``--release`` run on that build was not
read to its verdict, so none is recorded for it.

Known limits
~~~~~~~~~~~~

Those of release 1.3, below. The rule counts register words at one cycle each; a table word
waits while the set that it writes has symbols to read, or while the table write before it waits
for a bank that is being read, and the script puts no table word between symbols.

Building release 1.3
~~~~~~~~~~~~~~~~~~~~

Release 1.3 stays buildable from its own commit: clone the repository, check out 0296f60, and run
``make signoff`` in that checkout with an empty build folder. It builds the same block as release
1.3.1; its ``make ci`` has no read-gap check, and its specification the earlier throughput text.

Release 1.3
-----------

Release 1.3 mends two faults at the ports. A reset of one instance now changes its outputs only
at clock edges, so the neighbours that keep running sample them safely, and the lock bit sets in
the same cycle as the reload flag clears. The outline, notch, pins, macro places, clock and every
target are those of release 1.2.

What changed
~~~~~~~~~~~~

* Reset: the synchronizer samples ``rst_n`` at both edges of the reset, so the block needs the
  clock running to enter reset. The core registers take their reset from its last stage, and
  ``s_axis_tready``, ``m_axis_tvalid``, the head register and the own status bits have a
  synchronous clear instead, which holds through the edge after the core reset asserts and acts
  in the last gate ahead of each of them. These outputs clear at edge 3 after ``rst_n`` is
  sampled low, and ``s_axis_tready`` rises at edge 4 after it is sampled high. Test mode is
  unchanged. ``doc/interface.rst`` (Reset) gives the rule edge by edge and
  ``doc/integration.rst`` what the chip must provide.
* Status: own bit 0 takes ``lock | commit``, so one ``COMMIT`` sets lock and clears the reload
  flag in the same cycle.
* Two own checks with a planted fault each: ``scripts/check_port_clear.py`` (the clear holds
  every port register in its last gate, on the synthesized netlist in CI and the routed one in
  ``make signoff``) and ``scripts/check_reset_paths.tcl`` (the core reset through the reset pins'
  clear arcs into the port registers, which no sign-off mode times, over two cycles).
* Bench: the reset checks follow the new rule, every output change away from a rising edge is an
  error, the reload flag may fall only with lock, and the ``reset`` run ends with a reset while
  the clock is stopped. The directed cases gain a commit right after a table word.
* Flow: the tree stage removes delay buffers that only lengthen the insertion of late branches,
  the ECO buffers a register clock pin at the end of a long leaf wire, and the flow SDC keeps one
  cycle on ``rst_n`` into the synchronizer.
* Specification and notes: the read gap after QPSK, the near-tie splits of the line search from
  a sweep of one million points per weight class, the scan chain sizes, and five rules of the
  interface that a reader had to guess.
* The design review of the reset change is in ``doc/design_review.rst`` (RS1 to RS7). New run
  records: ``runs/route10.rst`` and ``runs/release_1_3.rst``. The three Liberty models are
  rebuilt, and the LEF is unchanged.

Commit
~~~~~~

The release commit is 0296f60, with the design, constraints and flow of this release and the
views and recorded figures of run route-10c. The release run's record comes in the commits after
it, which change no built file.

Verdict
~~~~~~~

A build of the release commit's flow inputs from an empty build folder gives **SIGNOFF PASS**
through ``make signoff``: 32 passed with the lock compared, record 16 of 16, faults 8 of 8, the
rotated 256-QAM goals 4 of 4, the seam check and every own check passed (flow 5,895 s, sign-off
and checks 2,697 s). ``signoff run --release`` on the same build passes too: 32 passed, all twelve planted faults caught, record 16 of 16, in 1,571 s. Nothing is
open in ``signoff/pending``. The run record is ``runs/release_1_3.rst``.

Figures
~~~~~~~

From the release run (ns unless named):

* Setup: func +0.123 / +1.699 / +2.456 at the slow, typical and fast corners, shift +20.394,
  capture +16.509 at the slow corner. Hold: +0.175 / +0.076 / +0.019 in every mode.
* Power at the typical corner: 44.216 mW on the sign-off workload (clock network 11.967,
  registers 19.070, combinational 8.199, SRAMs 4.980) and 45.471 mW on the rotated 256-QAM run,
  against the goals of 58.7 and 55.91 mW.
* Static IR drop 0.105% (1.27 mV) on the worse rail. DRC of the main deck clean (590 rules),
  LVS clean (11 of 11), router and antenna checks clean.
* Insertion delay 2.549 ns and port registers from 1.985 to 2.393 ns (0.408 ns; sign-off's port
  skew 0.326 ns) at the slow corner. Worst clock-pin slew 116.1 ps at the typical corner,
  against 150.
* 40,806 cells and 5,785 flops in the scan netlist, and 768 spare cells (576 gates and 192
  ties, 8,534.9 um2) apart; 49,485 placed cells with 776,387 um2 of cell area; 2,576,867 um of
  signal wire.
* Seam: no DRC marker on two stacked instances, 24 of 24 seam pins, worst crossing +2.327 ns
  setup (func, slow) and +0.652 ns hold (fast); the lower ``clk`` may be 0.651 ns late or
  2.327 ns early.
* The core reset reaches the port registers with 4.792 ns to spare over its two cycles.
* Mutants 27 of 30 and 18 of 20 caught, survivors 6, 19, 21, 96 and 107; lines 99.494% and
  branches 99.010% covered.

Known limits
~~~~~~~~~~~~

* The block has 40,806 cells of its own against the estimate of about 31,000, at the lowest
  LANES setting. The 768 spares come on top.
* A reset needs the clock running and takes three edges to act. It cuts the output block in
  progress short, without a beat that has block end set, so the chip's controller must discard
  that block at the decoder.
* The paths from the core reset through the core registers into the port registers are timed by
  ``scripts/check_reset_paths.tcl`` alone, since OpenSTA leaves the clear arcs of reset pins off
  in every sign-off mode.
* Mutants 6, 19, 21, 96 and 107 survive. 6, 21, 96 and 107 change no output, by the arguments
  in ``doc/verification.rst``, and 19 moves cycles that the specification leaves open. The tool
  leaves them undecided. It proved 6 equivalent on an earlier form of the reset change and 21 in
  run route-10c.
* ``model/search_proof.py`` bounds the near-tie split of the line search at 2 LSB at scale 9 and
  1 at scale 12 over its sample of about 4,000 points, which a sweep of one million points per
  weight class exceeds (13 and 2). The script passes because its sample misses those points.
* The head register keeps a flop for ``m_axis_tuser[0]``, which is 0 in every mode, because its
  next value is a kept wire ahead of the clear.
* The seam check covers two instances, which is every seam of the column, but no run has placed
  four, and no LVS ran on the stacked layout. OpenSTA leaves out the lower instance's own wire on
  each seam net (at most 6 fF).
* The kit's density rules were not run, and neither were its extra DRC rules on this release's
  GDS.

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 stays buildable from its own commit: clone the repository, check out b8fe311, and run
``make signoff`` in that checkout with an empty build folder. Its flow, views and sign-off
configuration are those of that commit, with the reset and status logic of release 1.2.

Release 1.2
-----------

Release 1.2 makes the block ready for the chip: a late fix can be made in metal alone, two
instances stacked by abutment are checked at their seam, and the surviving mutants have a test
or a written argument. The outline, notch, pins, macro places, clock and every target are those
of release 1.1, and so is the RTL, cycle for cycle.

What changed
~~~~~~~~~~~~

* 48 clusters of spare cells on the base layers: 576 gates (96 inverters, 96 NAND2, 96 NOR2,
  48 each of AOI21, OAI21, XOR2, 2:1 mux, buffer and reset flop) and 192 tie cells, 8,534.9 um2.
  ``doc/backend.rst`` gives the reasons for the mix, how the clusters follow the logic, and the
  procedure of a metal-only change with its ``[frozen]`` sign-off table. ``make find-spares``
  lists the free spares nearest to an instance. No metal-only change has been made.
* ``make seam`` checks two instances stacked at the 1,168.02 um pitch: the kit's main DRC deck on
  the joined layout, the 24 seam pins, and flat timing of the status and scan crossings at every
  corner and mode, with the clk skew that they tolerate. ``make signoff`` runs it, and a planted
  fault (a north pin one track off) fails it.
* Antenna repair aims 10% below the rule, because the router's check leaves out an SRAM's own
  metal behind its input pins. The stricter antenna deck now finds no marker.
* An ECO pass that still misses after its reroute runs a second round on its own extraction.
* The bench plays case ``reload_sweep`` in its ``config_order`` run (survivor 19), and
  ``doc/verification.rst`` gives the argument for survivor 96.
* New: ``runs/route9.rst``, ``runs/seam_release_1_1.rst``, ``runs/mutants_release_1_2.rst``,
  ``runs/release_1_2.rst``. The three Liberty models are rebuilt, and the LEF is unchanged.

Commit
~~~~~~

The release commit is b8fe311, with the design, constraints and flow of this release and the
views and recorded figures of run route-9d. The release run's record comes in the commits after
it, which change no built file.

Verdict
~~~~~~~

A fresh build of b8fe311 from an empty build folder gives **SIGNOFF PASS** through ``make
signoff``: 32 passed with the lock compared, record 16 of 16, the rotated 256-QAM goals 4 of 4,
the seam check and every own check passed (flow 3,308 s, sign-off and checks 1,801 s).
``signoff run --release`` on the same build passes too: 32 passed, all ten planted faults
caught, record 16 of 16, in 1,099 s. Nothing is open in ``signoff/pending``. The run record is
``runs/release_1_2.rst``.

Figures
~~~~~~~

From the release run (ns unless named):

* Setup: func +0.087 / +1.612 / +2.404 at the slow, typical and fast corners, shift +20.313,
  capture +15.263 at the slow corner. Hold: +0.170 / +0.086 / +0.036 in every mode.
* Power at the typical corner: 43.906 mW on the sign-off workload (clock network 11.825,
  registers 18.991, combinational 8.112, SRAMs 4.978) and 45.283 mW on the rotated 256-QAM run,
  against the goals of 58.7 and 55.91 mW.
* Static IR drop 0.092% (1.11 mV) on the worse rail. DRC of the main deck clean (590 rules),
  LVS clean (11 of 11), router and antenna checks clean, 0 of 48,428 signal nets open. The
  stricter antenna deck finds no marker.
* Insertion delay 2.475 ns and port-register spread 0.348 ns at the slow corner. Worst
  clock-pin slew 146.4 ps at the typical corner, against 150.
* 40,624 cells and 5,783 flops in the scan netlist, and 768 spare cells (576 gates and 192
  ties, 8,534.9 um2) apart; 49,179 placed cells with 773,889 um2 of cell area, 56.88% of the L
  core; 2,503,440 um of signal wire.
* Seam: no DRC marker on two stacked instances, 24 of 24 seam pins, worst crossing +2.664 ns
  setup (func, slow) and +0.647 ns hold (fast); the lower ``clk`` may be 0.646 ns late or
  2.663 ns early.
* Mutants 29 of 30 and 18 of 20 caught, survivors 19, 96 and 110; lines 99.497% and branches
  98.771% covered.

Known limits
~~~~~~~~~~~~

* The block has 40,624 cells of its own against the estimate of about 31,000, at the lowest
  LANES setting. The 768 spares come on top.
* Mutants 19 and 96 survive. No test written from the specification can see 19, which moves
  cycles that the specification leaves open, and 96 changes no output. The tool leaves both
  undecided.
* The seam check covers two instances, which is every seam of the column, but no run has placed
  four, and no LVS ran on the stacked layout. OpenSTA leaves out the lower instance's own wire on
  each seam net (at most 6 fF).
* The flow holds the clock-pin slew limit of the typical corner by a limit at the slow corner,
  and the insertion delay and port-register spread by sizing in the ECO. The slow-corner bound
  is loose on long leaf wires: one leaf net crosses point-table bank 2, and its worst pin reads
  146.4 ps at the typical corner against the limit of 150 (108.5 ps in release 1.1).
* The kit's density rules were not run.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 stays buildable from its own commit: clone the repository, check out 899313d, and run
``make signoff`` in that checkout with an empty build folder. Its flow, views and sign-off
configuration are those of that commit, without spares or the seam check.

Release 1.1
-----------

Release 1.1 times scan capture and recovers power, on release 1.0's outline, pins, clock,
throughput and testbench. The function at the ports is that of release 1.0, cycle for cycle.

What changed
~~~~~~~~~~~~

* Scan capture is a third sign-off mode (``constraints/sittang_demap_capture.sdc``: 40 ns,
  ``test_mode`` at 1, ``scan_en`` and ``rst_n`` timed from their pins with 16 ns outside). It
  times the reset bypass, the SRAM read bypasses and the change of ``scan_en`` between shift and
  capture, which no mode of release 1.0 timed. On release 1.0's database it passes unchanged
  (``runs/capture_release_1_0.rst``). The ECO stage runs one pass per mode.
* 51 clock gates in place of 31, a clock tree of ``sg13g2_buf_8`` in place of
  ``sg13g2_buf_16``, and the candidate contexts loaded once per job. Power on the sign-off
  workload went from 69.1 to 43.925 mW, and on the rotated 256-QAM run from 65.778 to 45.304 mW.
* The output FIFO's entries follow the write pointer, so ``m_axis_tready`` reaches no clock-gate
  enable, and the mode decode is registered at commit.
* New views: ``sittang_demap_capture.sdc``. The LEF and the three Liberty models are rebuilt.

Commit
~~~~~~

The release commit is the commit that this paragraph first appears in, with the design,
constraints and flow of commit ab3d0b1 and the views and recorded figures of run route-8. The
release run's record comes in the commit after it, which changes no built file.

Verdict
~~~~~~~

A fresh build of the release commit 899313d from an empty build folder gives **SIGNOFF PASS**
through ``make signoff``: 31 passed (lock, frozen and levels not applicable, since the build
stood where no lock is found), the record matched 16 of 16, and every own check passes on the
same build: scan shift, four-state reset, extracted nets, floorplan, clock, pins and Liberty
models. The rotated 256-QAM run meets its goal. ``signoff run --release`` on that build,
from a checkout beside the lock, gives **SIGNOFF PASS**: 32 passed (frozen and levels not applicable), the lock compared (3 of 3), all nine planted faults of the own checks caught, 16 of 16 record figures matched, in 1,670 s. The kit's extra DRC rules pass on the same layout
(3 of 3, 3,359 s). ``signoff/pending`` is empty. The record is ``runs/release_1_1.rst``, and it
says how the clone was advanced to the release commit while it built.

Figures
~~~~~~~

.. list-table:: Release 1.1 (run route-8, commit ab3d0b1) against release 1.0 (run route-7 and its release run)
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Setup slack, func, slow / typ / fast
     - >= 0 ns at 7.14 ns
     - +0.069 / +1.527 / +2.370 ns
     - +0.158 / +1.557 / +2.372 ns
   * - Setup slack, shift, slow
     - >= 0 ns at 40 ns
     - +20.129 ns
     - +20.218 ns
   * - Setup slack, capture, slow
     - >= 0 ns at 40 ns
     - +11.618 ns (not judged in release 1.0's sign-off)
     - +15.107 ns
   * - Hold slack, every mode, slow / typ / fast
     - >= 0 ns
     - +0.146 / +0.081 / +0.031 ns
     - +0.148 / +0.072 / +0.025 ns
   * - Clock insertion at slow, port-register spread
     - <= 2.7 ns, <= 0.5 ns
     - 2.230 ns, 0.268 ns
     - 2.449 ns, 0.328 ns
   * - Power, sign-off workload, typical corner
     - <= 58.7 mW
     - 69.1 mW
     - 43.925 mW
   * - Power, rotated 256-QAM run, typical corner
     - <= 55.91 mW
     - 65.778 mW
     - 45.304 mW
   * - Liberty models against extracted timing, slow / typ / fast
     - 3% or 50 ps
     - 3 / 3 / 3 ps
     - 3 / 2 / 2 ps
   * - Cells in the scan netlist (LANES = 4), flops, flops behind gates
     - about 31,000 estimated
     - 40,885, 5,776, 1,889
     - 40,624, 5,783, 3,520
   * - Placed utilization over the L core
     - 53% at RTL freeze
     - 56.6%
     - 56.4%

Known limits
~~~~~~~~~~~~

* The block has 40,624 cells against the estimate of about 31,000, at the lowest LANES
  setting.
* The worst hold path (+0.025 ns at the fast corner) is a register link at the ECO's margin.
* The flow holds the clock-pin slew limit of the typical corner by a limit at the slow corner,
  and the insertion delay and port-register spread by sizing in the ECO, since the tree stage
  estimates its wires 0.5 ns short on the gated branches.
* No chip-level run has placed four instances.
* Four mutants survive the locked bench, two of them new with the clock gates
  (``doc/verification.rst``).
* The kit's density rules were not run.

Building release 1.0
~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its own commit: clone the repository, check out 0185b8d, and run
``make signoff`` in that checkout with an empty build folder. Its flow, constraints, views,
limits and sign-off configuration are those of that commit, with the functional and shift modes
only, so it picks up neither the capture mode nor the power goals of release 1.1.

Release 1.0
-----------

Release 1.0 hands Sittang-DEMAP to chip integration as one arrayable hard macro,
``sittang_demap``, for the IHP SG13G2 kit at 140 MHz. It is the RTL with the weighted line
search of rotated 256-QAM, as signed off in run route-7.

Commit
~~~~~~

The release commit is 0185b8d, the commit that this note first appears in; the records of the
release run came in the commit after it, which changes no built file. Its design, constraints,
flow and committed views are those of run route-7 (commit 9d68451): the commits between them
change only the bench, the documents and the run records. A fresh clone of 0185b8d with an empty
build folder went through ``make signoff``, and ``signoff run signoff/sittang_demap.toml
--release`` then ran on that build. The record is ``runs/release_1_0.rst``.

Verdict
~~~~~~~

``make signoff`` on the fresh clone of 0185b8d gives **SIGNOFF PASS** (31 passed; frozen and
levels not applicable, and the lock too, since the clone stood where no lock is found) in 7,344 s, and every own check passes on the same build:
scan shift, four-state reset, extracted nets, floorplan, clock, pins and Liberty models.
``signoff run --release`` on that build gives **SIGNOFF PASS**: 32 passed (frozen and levels
not applicable), the lock compared, all eight planted faults of the own checks caught, 16 of 16
record figures matched, in 1,613 s. The kit's extra DRC rules pass on the release GDS (3 of 3,
2,980 s). ``signoff/pending`` is empty.

The build repeated run route-7 exactly: the routed netlist is byte-identical and the GDS files
have no layout difference. The figures below are therefore route-7's and the release run's
alike.

.. list-table:: Release run of 0185b8d and route-7 (9d68451): ``runs/release_1_0.rst``, ``runs/route7_signoff.rst``
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Setup slack, func, slow / typ / fast
     - >= 0 ns at 7.14 ns
     - +0.069 / +1.527 / +2.370 ns
   * - Setup slack, shift, slow / typ / fast
     - >= 0 ns at 40 ns
     - +20.129 / +21.587 / +22.430 ns
   * - Hold slack, both modes, slow / typ / fast
     - >= 0 ns
     - +0.146 / +0.081 / +0.031 ns
   * - Clock insertion at slow, port-register spread
     - <= 2.7 ns, within the port budgets
     - 2.230 ns, 0.268 ns
   * - Static IR drop, VSS / VDD
     - <= 3% a rail
     - 0.16% (1.90 mV) / 0.13%
   * - DRC, main deck; LVS
     - clean
     - 0; clean (11 of 11)
   * - Kit's extra DRC rules (run apart, on the release GDS)
     - clean
     - pass, 3 of 3 (2,980 s)
   * - Power, sustained workload, typical corner
     - no figure given
     - 69.1 mW
   * - Liberty models against extracted timing, slow / typ / fast
     - 3% or 50 ps; 110 / 67 / 50 ps
     - 3 / 3 / 3 ps
   * - Cells in the scan netlist (LANES = 4)
     - about 31,000 estimated
     - 40,885 (5,776 flops, 679,681 um2)

Views
~~~~~

``make views`` writes every view from the signed-off database into ``build/flow/views``;
``doc/integration.rst`` lists what each leaves out.

* ``sittang_demap.gds``: layout, without metal fill and seal ring.
* ``sittang_demap.lef``: abstract, committed in ``views/``.
* ``sittang_demap_slow.lib`` (1.08 V, 125 C), ``_typ.lib`` (1.20 V, 25 C), ``_fast.lib``
  (1.32 V, -40 C): timing models, each written with only its own corner loaded, committed in
  ``views/``.
* ``sittang_demap.v``: routed netlist.
* ``sittang_demap_slow.spef``, ``_typ.spef``, ``_fast.spef``: parasitics.
* ``sittang_demap_func.sdc``, ``_shift.sdc``: constraints of the functional and shift modes.
* ``pin_order.cfg``: pin order.

Known limits
~~~~~~~~~~~~

* The block has 40,885 cells against the estimate of about 31,000, at the lowest LANES
  setting. The specification's Size section gives the count by unit and takes it as the planned
  size.
* The worst setup path (+0.069 ns at the slow corner) runs from the ``m_axis_tready`` port
  budget into the output FIFO's clock-gate enable; the worst hold path (+0.031 ns at the fast
  corner) is a direct register link at the ECO's margin. Both margins are thin.
* No chip-level run has placed four instances, so abutment, the notch and the supply hook-up
  are checked on one instance only.
* The abstract's ``SIZE`` is the bounding box; a tool that ignores the overlap layer sees the
  notch as taken.
* The IR-drop figure assumes that every TopMetal1 stripe is fed, and takes 1% of the 3% budget
  for the block.
* The Liberty models hold the functional mode at one derate, and the SDC files name a register
  of this database.
* The mutant check leaves two survivors in every run and a third in some (20 and 113 in
  ``make signoff``, 20 and 99 at ``--release``), all three shown equivalent in
  ``doc/verification.rst``.
* A stricter copy of the kit's antenna deck, from the sign-off command's notes, marks one net
  into point-table bank 1's SRAM (``A_DIN[55]``) at a cumulative ratio of 208.2 against 200.
  The kit's deck and sign-off pass it; that copy's notes let ratios up to 220 stand.
* The kit's density rules were not run; the chip adds metal fill.
