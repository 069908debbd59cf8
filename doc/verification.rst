Verification
============

The block is verified at its ports by one testbench, ``tb/sittang_demap_tb.sv``.
It plays the input streams of the cases in ``tests/cases``, which
``model/gen_cases.py`` writes from the reference model, and compares every
output beat with the expected stream in order. Short directed sequences are
added where the expected result follows from the specification by hand. The
bench reads no signal inside the design. The RTL's drain assertion is active in
every simulation.

In every run the bench checks the following at each clock edge:

* every output beat, with its LLR count and block-end flag, against the case
* ``status_out[15:4]`` against ``status_in[11:0]`` of the previous cycle
* ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``
  and the own status bits at 0 after every edge at which ``rst_n`` was sampled
  low two or three edges earlier, and ``s_axis_tready`` high after the edge
  that follows (edge 4 after the rise)
* no output change except at a rising edge of ``clk`` (outside test mode)
* the reload flag (own status bit 3) falling only in a cycle that shows lock
* an output beat that is held stable until it is taken
* the own status bits at the end of a case, where the case gives them

A run fails when the bench reports an error, when an input beat waits more than
20,000 cycles or when the watchdog expires.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Plusargs
     - Content
   * - ``+test=modes``
     - Case ``modes``, every constellation and search mode
   * - ``+test=qdelay``
     - Case ``qdelay``, Q-delay pairing over back-to-back blocks
   * - ``+test=config_order``
     - Case ``config_order`` with ``m_axis_tready`` held low for 3,000 cycles,
       then case ``commit_inflight`` from reset, then case ``reload_sweep``
       from reset with a gap of its own before each reload
   * - ``+test=errors``
     - Case ``errors``, then directed cases from reset for each status bit and
       framing event, a commit right after a table word, rotated one-cell and
       three-cell blocks, and a set reload behind a waiting symbol of that set
   * - ``+test=reset``
     - Reset in the middle of traffic, held for five edges and for one, with
       the next stream offered once the reset has acted and its first beat
       taken in the first cycle after the reset ends, then reset pulses in
       test mode, then a reset with the clock stopped
   * - ``+test=backpressure +seed=1``, ``+seed=2``
     - Cases ``modes`` and ``config_order`` with 30 % input gaps and
       ``m_axis_tready`` high in 60 % of the cycles
   * - ``+test=workload``
     - Case ``workload``, prints ``FIGURE cell_cycles`` and fails above 16
   * - ``+test=nuc``
     - Case ``nuc_axes``, which ends with a block loaded with A = 621 and
       B = 17
   * - ``+test=strips``
     - Case ``strips``
   * - ``+test=drain``
     - Case ``modes`` with the pipeline idle before sampled symbols of each
       search, and a bound on the cycles from acceptance to output (16
       cycles to the first read, 22 for rotated 256-QAM, which finds its
       line slopes first)
   * - ``+test=weighted``
     - Case ``weighted``, then case ``rotated_workload`` from reset, which
       prints ``FIGURE rotated_cell_cycles`` and fails above 16

The rotated 256-QAM line search depends on both Q-delay weights, and the
``strips`` case gives every symbol equal weights, so it would pass the
unweighted strips as well. The ``weighted`` case covers the weights on their
own:

* runs of cells whose CSI alternates so that symbols have Q erased, I erased,
  both erased, 255 against 1 and 200 against 0
* the sent levels (1, 15) with Q erased, y = (7, 0) and c = (255, 0), where
  the unweighted strips give -12 for bits 0 and 1 at scale 12 and the line
  search gives 0
* points midway between neighbouring columns and rows, where one bit's two
  minima come from neighbouring lines
* random weights, a third of them 0, 1 or 255
* short blocks whose first and last cells have different CSI, so that the
  last symbol, which pairs the last cell's I and CSI with the first cell's Q
  and CSI, has Q erased, I erased or both
* 31 listed symbols whose LLRs change when one bit of a line slope, of its
  divisor or of a line base is wrong, most of them with weights below 32 so
  that the divisors are small
* 7 listed symbols whose LLRs change when t_I is one too large, three with
  equal weights and t_I = -1 modulo 2^16, where every row takes the next
  column, and four with unequal weights and t_I = -1 modulo 2^8, where P moves
  one line

Each listed symbol sits in a two-cell block with its own scale, and the
block's second symbol repeats the point with the weights swapped. The other
blocks use scales of 8 to 14, which keep most LLRs of the heavily weighted
symbols below saturation. The ``rotated_workload`` case holds three
back-to-back blocks of 40 rotated 256-QAM cells with a fresh CSI in every cell,
and the bench takes the cycles per symbol from its first to its last output
beat.

The 1024-NUC products are always even with the project's A = 620 and B = 16,
so a carry of 1 into t_I or t_Q never moves an estimate there. The last block
of ``nuc_axes`` therefore loads A = 621 and B = 17 and holds six points at CSI
128 and scale 9 where t_I (three points) or t_Q (three points) is -1 modulo
2^15. At these points t + 1 moves the half-column or half-row estimate and
changes an LLR.

On the RTL with the unweighted strips the run reported 177 mismatching beats,
159 in ``weighted`` and 18 in ``rotated_workload``, before the 7 symbols for
t_I were listed. These are the counts the reference model gives when its line
search is replaced by the unweighted strips, and every other run passed on
that RTL. With the current ``weighted`` case the model gives 161 and 18.

The set reload case loads a QPSK set into set 1 and leaves set 0 cleared. Two
64-QAM symbols of set 0 keep the candidate generator busy for 32 cycles while a
QPSK symbol of set 1 waits as the third job after reset, and set 1 is then
reloaded with every label inverted. The QPSK symbol must still give +31 for
both bits. A reload that does not wait gives -31.

The ``reload_sweep`` case reloads set 1 right behind the last symbol that
reads it, 20 times after a QPSK symbol and 20 times after a 64-QAM symbol.
Each reload follows the commit that releases set 1 and rewrites the points of
the symbol's last read (points 0 to 3, or 56 to 63) with other labels. A commit
and a symbol that reads the new labels come next. The generator picks each
symbol ahead of a reload so that its LLRs change when its last read sees the
first new word alone, and each symbol behind so that they change when it
misses the reload.

The bench waits for an idle pipeline before every cell and offers the first
table word of reload n after n mod 20 idle cycles. We measured the timing once
with a probe on the configuration stage in a copy of the bench. The word then
reaches the read side from 13 cycles before the last read of the symbol ahead
is issued to 20 cycles after it, and it is taken in the second cycle after that
read at the earliest.

The test-mode pulses check that ``rst_n`` alone clears every stage when the
synchronizer is bypassed. We stream QPSK symbols, set ``test_mode``, and pull
``rst_n`` low for 0.3 of a clock period between two rising edges. No output beat
may follow. The pulse is placed at four consecutive cycles, because a pipeline
stage holds a QPSK symbol only in every other cycle. A register without reset in
the output path is caught this way, as it keeps its symbol over a pulse that
sees no clock edge. In functional mode the reset acts at a clock edge and lasts
at least one cycle, so such a register would be cleared from the stage before
it.

The reset with the clock stopped leaves a block-end beat waiting at the output
with every own status bit set and offers a block start at the input. ``rst_n``
falls 3 ns after a rising edge and the clock stops for six periods, during
which no output may change. With the clock running again the beat and the
status must stay through edges 1 and 2 and clear at edge 3, and a QPSK block
offered when ``s_axis_tready`` rises must have its first beat taken at edge 5
after the rise and pass with lock as its only status bit, which it would not if
the lost block start had left a block open. On the release 1.2 RTL this test
failed at once (``s_axis_tready``, ``m_axis_tvalid`` and the beat changed with
the clock stopped), as did the check of the reload flag in every run and the
directed commit after a table word (own bits 0000, 1000, 0000, 0001).

Surviving mutants
-----------------

The sign-off's mutant check (``signoff run signoff/sittang_demap.toml --only
mutants``) left two mutants alive in every run of the release 1.0 RTL, and a
third in some runs. None of them changes a port under any input sequence.

The clock gates of release 1.1 added two survivors, 19 and 96, while the bench
and its cases were locked so that the changed design was judged by the same
bench. The bench is open again after release 1.1, and 19 got the
``reload_sweep`` case and 96 the argument below. Neither is caught, and the
check passes as before.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Bench of release 1.1 (commit 27f3ba1)
     - With ``reload_sweep`` (commit d1cb5d9)
     - Release run of commit b8fe311
   * - ``all`` draw caught
     - 28 of 30, 2 more proved equivalent
     - 28 of 30, 2 more proved equivalent
     - 29 of 30, 3 more proved equivalent
   * - ``control`` draw caught
     - 18 of 20, 2 more proved equivalent, 99 set aside
     - 18 of 20, 2 more proved equivalent, 99 set aside
     - 18 of 20, 2 more proved equivalent, 99 set aside
   * - Survivors
     - 19, 21, 96, 110
     - 19, 21, 96, 110
     - 19, 96, 110 (21 proved equivalent)
   * - Lines covered
     - 99.497 % (990 of 995)
     - 99.497 % (990 of 995)
     - 99.497 %
   * - Branches covered
     - 98.771 % (402 of 407)
     - 98.771 % (402 of 407)
     - 98.771 %

The first two columns come from ``signoff run signoff/sittang_demap.toml --only
lock,design,bench,mutants,coverage`` on the commit named, each with its own
output folder, and the third from the whole sign-off run of the release build
(``runs/release_1_2.rst``); ``signoff run --release`` on the same build gave the
same figures. The tool fixes the draws: they were the same in the first two
runs, and the release run's draw is mutant for mutant that of the CI run of the
same commit. Whether it proves a mutant equivalent within its time limits
varies: in the three runs of b8fe311 (CI, ``make signoff`` and ``--release``)
it proved 21 equivalent, which the development runs had left as a survivor.
The two survivors of release 1.0 below are number 21 of the ``all`` draw and
110 of ``control``.

The RTL of release 1.3 changes the draws. Its release run caught 27 of 30 in
the ``all`` draw (1 more proved equivalent) and 18 of 20 in ``control`` (1 more
proved equivalent, 99 set aside), with lines 99.494 % (983 of 988) and
branches 99.010 % (400 of 404) covered. The survivors are 6, 19 and 21 of
``all`` and 96 and 107 of ``control``, where 21 is the weight-square bit below
and 107 is release 1.2's 110. The CI run of the release commit gave the same,
and development run route-10c proved 21 equivalent (28 of 30).

``u_candidates.read0_set`` stuck at 0 (``rtl/demap_candidates.sv``, mutant 19
of the ``all`` draw) drops the bit of set 1 from ``set_busy`` in the cycle
after a read of set 1 issues, and sets the bit of set 0 there instead. It
changes cycles at the ports but never a value:

* A waiting table word for set 1 is taken in that cycle instead of the next.
  It is written in the following cycle at the earliest, and the banks sampled
  the read address at the end of the cycle in which the word was taken. The
  kit's SRAM model keeps its read data through a write, so the read still
  returns the old points. The reload flag (own status bit 3) rises one cycle
  early.
* A table word for set 0 that meets a read of set 1 can wait one cycle more.
  It goes to the inactive set, which no symbol reads before the next commit,
  and the stream behind it moves back by a cycle.

The ``reload_sweep`` case checks the first point at the ports. With the mutant
planted by hand in a copy of the RTL, the first word of 16 of the 40 reloads
was taken in the cycle after the last read of set 1, and every beat matched
the model. Over the ``modes`` case the second point delayed output beats by up
to 4 cycles. The specification fixes neither the cycle in which a table word
is taken nor the pace of a reload, so no test from the specification can catch
this mutant, and we do not pin the RTL's own cycles in the bench. The tool
reports it as survived. Its ``dprove`` run stopped at the 20 s CPU limit
without a result, and its PDR run stopped at frame 4 with neither an invariant
nor a counterexample.

``u_transform.u_line_search.accumulating`` stuck at 1
(``rtl/demap_line_search.sv``, mutant 96 of the ``control`` draw) lets
``accumulator_row`` load ``sum_row`` on every edge of the search clock, not
only during the row steps. It changes no output in any cycle.

* ``accumulator_row`` is read only through ``sum_row`` in a row step other
  than the first (``first_row`` low). ``sum_row`` leaves the line search only as
  ``row_base``, which loads on the last row step.
* ``accumulating`` is ``dividing`` three cycles late. ``first_row`` marks its
  first cycle and ``last_row`` its last, and ``dividing`` is high for 8
  consecutive cycles per symbol. The row steps of a symbol are therefore one
  run of 8 cycles, 5 to 12 cycles after acceptance, with ``accumulating`` high
  throughout.
* Every value of ``accumulator_row`` that a step reads was written by the step
  before it in the same run, in both designs. The extra loads of the mutant
  fall outside the runs, and the first step of a run does not read the
  register.
* The search clock is open through every run, because the symbol is held
  until the cycle after its read 0, which comes 12 cycles after acceptance at
  the earliest.

A copy of the RTL with the mutant planted by hand gave the same value on
every output port and on ``row_base`` and ``row_slope`` in every cycle of the
``weighted``, ``strips``, ``modes``, ``config_order`` and ``backpressure``
runs. The tool reports it as survived. Its ``dprove`` run stopped at the
20 s CPU limit without a result, and its PDR run stopped at frame 16 with
neither an invariant nor a counterexample. On release 1.0, without the search
clock gate, the same mutant was proved equivalent.

Bit 1 of a partial sum in the weight square (``rtl/demap_line_search.sv``,
function ``square``, survivor 20 of the ``all`` draw) stuck at 0 changes
nothing, because that bit is 0 in every partial sum. The square adds c[0] at
bit 0, every other c[i] at bit 2i and every cross product at bit i + j + 1,
which is 2 or more. Bit 0 takes a single term and never carries, so no term
and no carry reaches bit 1.

``g_lane[2].u_lane.label_pipe`` without its reset (``rtl/demap_lane.sv``,
survivor 6 of the ``all`` draw of release 1.3) keeps the labels of the last
three candidates through a reset. A label is read only in the minimum tree, as
``member = valid_in & ...``, and ``valid_in`` is the lane's ``valid_pipe``
delayed, which keeps its reset. The three stale labels leave the pipeline while
their valid bits are 0, so they never reach a minimum, and in four-state
simulation an unknown label meets a valid bit of 0. The tool proved this
mutant equivalent on an earlier form of the reset change and left it
undecided on the RTL of release 1.3.

``queue_valid[read_pointer]`` stuck at 1 in ``job_valid``
(``rtl/demap_transform.sv``, survivor 113 of the ``control`` draw) leaves
``job_valid = queue_done[read_pointer]``. An entry becomes done either when it
is accepted, together with its valid bit, when the multipliers write back its
window indices, or when the line search has written its column lines. Both
write-backs go to the entry that the symbol took when it was accepted, and
that entry cannot be popped before it is done. A pop and reset clear both
bits. So no entry is ever done without being valid, and the AND with the valid
bit never changes ``job_valid``.

``item_config`` stuck at 0 in ``~item_config`` (``rtl/demap_qdelay.sv``,
mutant 99 of the ``control`` draw) survives in some runs and is set aside by
rule in others. It lets a configuration word load the pairing registers
(``block_rotated``, ``first_q``, ``first_csi`` and the previous cell).
Configuration words reach the pairing unit only between blocks, and the next
cell is then always a block start, which loads all of these registers again
before any of them is read.

``u_transform.product_valid`` stuck at 1, a survivor before the line search
was added, is now caught by ``+test=weighted``, because a stray valid loads a
wrong position into the line search.

``half_last && !half_fold`` stuck at 1 as ``product_subtract``
(``rtl/demap_transform.sv``, mutant 21 of the ``all`` draw) adds a carry of 1
to t_I of every rotated 256-QAM symbol and to both sums of a 1024-NUC symbol.
The reference model with this carry gives the same output stream for every
case as it stood before the 7 symbols for t_I were listed, so the mutant
survived. With the current cases the model's stream differs in 10 beats of
``weighted`` and 6 of ``nuc_axes``, and the mutant check reports it caught by
``+test=weighted``. With A = 620 and B = 16 the carry changes no 1024-NUC
output, because t is then always even, so the last block of ``nuc_axes`` uses
odd coefficients to cover the NUC side.

We also ran the draws of ``--seed 2`` to ``--seed 7`` and looked at their
mutants in the line search. Three of them survived until the listed symbols
were added: the last Booth digit of the column base taking a carry from below,
bit 12 of three times the column divisor lost when bit 3 of w_Q is set, and
bit 0 of the weight difference stuck at 1 in its negation. The line-search
mutants that survive those draws change no port.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Why no port changes
   * - ``first_row`` in ``demap_line_search`` without reset
     - It is read only while ``accumulating`` is high. A reset clears
       ``accumulating``, and ``first_row`` takes the cleared
       ``first_column`` at the next edge.
   * - ``setup`` stuck at 1 as the load enable of ``divisor_row``
     - The weights change only at ``start``, which cannot come before the
       column lines are taken, after the division has ended. Reloading the
       divisor in every cycle gives the same value.
   * - The load enable of ``slope`` in ``demap_candidates`` stuck at 1 or
       inverted
     - A read never issues in two consecutive cycles, so ``slope`` is loaded
       with the same job slope in the idle cycle before every read 0 and
       read 4.
