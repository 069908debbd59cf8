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
* ``s_axis_tready`` and ``m_axis_tvalid`` low while ``rst_n`` is low and for
  two edges after it rises, and the own status bits low one cycle later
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
       then case ``commit_inflight`` from reset
   * - ``+test=errors``
     - Case ``errors``, then directed cases from reset for each status bit and
       framing event, rotated one-cell and three-cell blocks, and a set reload
       behind a waiting symbol of that set
   * - ``+test=reset``
     - Reset in the middle of traffic, with the next stream offered from the
       first cycle after ``rst_n`` rises, then reset pulses in test mode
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

The test-mode pulses check that ``rst_n`` alone clears every stage when the
synchronizer is bypassed. We stream QPSK symbols, set ``test_mode``, and pull
``rst_n`` low for 0.3 of a clock period between two rising edges. No output beat
may follow. The pulse is placed at four consecutive cycles, because a pipeline
stage holds a QPSK symbol only in every other cycle. A register without reset in
the output path is caught this way, as it keeps its symbol over a pulse that
sees no clock edge. In functional mode the synchronizer holds the reset for two
edges, so such a register would be cleared from the stage before it.

Surviving mutants
-----------------

The sign-off's mutant check (``signoff run signoff/sittang_demap.toml --only
mutants``) left two mutants alive in every run of the release 1.0 RTL, and a
third in some runs. None of them changes a port under any input sequence.

The clock gates of release 1.1 add two survivors, and the bench and its cases
could not answer them, because both are locked for this release so that the
changed design is judged by the same bench. On the release 1.1 RTL the check
passes with 28 of 30 caught in the ``all`` draw and 18 of 20 in ``control``
(run route-8). The two survivors of release 1.0 below are now number 21 of the
``all`` draw and 110 of ``control``.

* ``u_candidates.read0_set`` stuck at 0 (``rtl/demap_candidates.sv``, mutant
  19 of the ``all`` draw) clears the read-side bit of ``set_busy`` for set 1
  in the cycle after a read of set 1 issues. A table word for set 1 accepted
  in that cycle is written one cycle later, after the banks have sampled the
  read address, so the read still returns the old points. We have not proved
  this, and the tool left it undecided.
* ``u_transform.u_line_search.accumulating`` stuck at 1
  (``rtl/demap_line_search.sv``, mutant 96 of the ``control`` draw) was proved
  to change no output on the release 1.0 RTL. The proof now ends undecided,
  most likely because the registers it steers sit behind the line search's
  clock gate, so it counts as a survivor. ``accumulating`` itself stays on the
  free clock, and the gate changes nothing on its data side.

Bit 1 of a partial sum in the weight square (``rtl/demap_line_search.sv``,
function ``square``, survivor 20 of the ``all`` draw) stuck at 0 changes
nothing, because that bit is 0 in every partial sum. The square adds c[0] at
bit 0, every other c[i] at bit 2i and every cross product at bit i + j + 1,
which is 2 or more. Bit 0 takes a single term and never carries, so no term
and no carry reaches bit 1.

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
