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
     - Case ``nuc_axes``
   * - ``+test=strips``
     - Case ``strips``
   * - ``+test=drain``
     - Case ``modes`` with the pipeline idle before sampled symbols of each
       search, and a bound on the cycles from acceptance to output (16
       cycles to the first read, 32 for rotated 256-QAM, which finds its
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

Scales of 8 to 14 keep most LLRs of the heavily weighted symbols below
saturation. The ``rotated_workload`` case holds four back-to-back blocks of 48
rotated 256-QAM cells with a fresh CSI in every cell, and the bench takes the
cycles per symbol from its first to its last output beat. On the RTL with the
unweighted strips the run reports 223 mismatching beats, 200 of them in
``weighted``, which is the count the reference model gives for that rule.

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
mutants``) leaves two mutants alive in every run of the bench. Neither changes
a port under any input sequence.

``u_transform.product_valid`` stuck at 1 (``rtl/demap_transform.sv`` line 291,
survivor 23 of the ``all`` draw) changes only when ``turned_high`` loads and
when ``turn_valid`` is high. These registers are read in two places. The
``column`` register loads in cycles with ``turn_valid`` high and ``turn_last``
low, and the write-back into the job queue happens in cycles with both high.
A symbol that needs the multipliers always passes the stage as two cycles,
first with ``turn_last`` low and then with it high, because ``sym_ready`` drops
for one cycle after such a symbol is accepted. The mutant adds loads of
``turned_high`` and ``column`` in idle cycles only. Before each write-back, both
are loaded again from the same products in the same cycles as in the design, so
the queue receives the same column and row.

``queue_valid[read_pointer]`` stuck at 1 in ``job_valid`` (line 212, survivor
108 of the ``control`` draw) leaves ``job_valid = queue_done[read_pointer]``.
An entry becomes done either when it is accepted, together with its valid bit,
or when the multipliers write back its indices. The write-back goes to the entry
that the symbol took when it was accepted, and that entry cannot be popped
before it is done. A pop and reset clear both bits. So no entry is ever done
without being valid, and the AND with the valid bit never changes
``job_valid``.
