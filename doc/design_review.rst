Design review
=============

The plan was reviewed before any design work by readers who had no part in it and got only
the requirements and the plan. Each row below is a fault they showed with a concrete case,
and the plan was changed for every one of them. A second reading of the plan later added the
rows marked R2. Severity is high where a wrong LLR or a broken port results in normal
operation, and medium where it needs an unusual sequence or a reset.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - Configuration applied at the input overtakes the up to 512 symbols waiting in the
       cell buffers, so a table reload or scale change reaches symbols of the previous
       block.
     - high
     - Configuration words travel through the cell buffer and are applied on its read
       side. Every symbol carries its mode, bit count, scale and table set. Configuration
       inside a block is dropped and sets the framing error.
     - bench run ``test=config_order`` (output held off 3,000 cycles)
   * - DR2
     - With a plain quadrant fold every 1024-NUC candidate has the received signs, so both
       sign bits always have an empty set. An erased cell then gives two full-scale LLRs
       instead of 0.
     - high
     - Mirror candidates across each axis with the sign bit inverted.
     - ``model/search_proof.py``; bench run ``test=nuc``
   * - DR3
     - Rotated 256-QAM distances taken in the transformed domain are wrong when c_I and
       c_Q differ, and a column strip read as a turned row with only the label halves
       swapped gets one sign bit wrong.
     - high
     - The transform only selects the strips; distances use the stored rotated points. A
       turned label swaps the I and Q bits and inverts the sign bit of the negated
       component.
     - ``model/search_proof.py``; bench run ``test=strips``
   * - DR4
     - The drain was counted as 12 cycles, but the last candidate enters its lane one
       cycle after the read's first slot, so it is 13, and an unnarrowed squarer would
       have taken the one spare stage.
     - high
     - Pipeline recounted with the last candidate in slot 1. The product c x e is
       narrowed to 12 bits before squaring. The RTL, which registers the SRAM output a
       cycle after the access, measures 14 cycles, so no stage is spare.
     - RTL drain assertion; bench run ``test=drain``; placement timing of the lanes
   * - DR5
     - The last cell of a Q-delayed block completes two symbols in one cycle while the cell
       buffer takes one write a cycle, so the next block's first cell overwrites the held
       Q of cell 0.
     - medium
     - Two-entry output register in ``demap_qdelay``; s_axis_tready drops one cycle after
       a rotated block end.
     - bench run ``test=qdelay`` (blocks of 256, 257 and 258 cells back to back)
   * - DR6
     - Resetting one instance cleared status_out, which also carries the three instances
       above it, and its asynchronous assertion reached a running neighbour mid-cycle.
     - medium
     - The 12 pass-through flops have no reset. Only the own four bits are cleared, and
       synchronously.
     - bench run ``test=reset``; four-state reset simulation
   * - DR7
     - With test_mode free in functional mode, the reset bypass and the SRAM test mux stay
       live and test_mode becomes an unconstrained asynchronous input.
     - medium
     - Mode ``func`` holds scan_en and test_mode at 0, mode ``shift`` holds scan_en,
       test_mode and rst_n at 1.
     - ``signoff run --early``; timing in both modes
   * - DR8
     - Hold judged only at the fast corner leaves the SRAM inputs short at the slow corner,
       where the macros' hold time exceeds a flop's clock-to-output.
     - high
     - Setup and hold at both corners, repair with both loaded, SRAM clock pins early.
     - placement timing at both corners; sign-off hold per mode and corner
   * - DR9
     - The SRAM read margin is 0.67 ns at the slow corner, not 1.2 ns, and the test
       bypass mux sat inside it.
     - medium
     - No logic before the read register; the test mux moves after it.
     - setup on every SRAM-to-register path in the early and placement runs
   * - DR10
     - Two banks side by side and the planned channel did not fit the core width that
       0.48 mm2 of cells gives at 53% utilization.
     - high
     - Channel sized from the nets that cross it (about 60 um); the two-row floorplan holds
       while the placed cell area is at least 0.43 mm2.
     - ``scripts/check_floorplan.tcl`` on the placed database

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-1
     - Q-delay pairing sits before the cell buffer, but the rotation setting takes effect
       after it. With 200 unrotated symbols buffered and a commit to a rotated mode queued
       behind them, the next block's first cells are written unpaired.
     - high
     - The input side keeps its own copy of the rotation setting, following MODE and
       COMMIT words in stream order as they pass, and decides pairing per block.
     - bench run ``test=qdelay`` (switch right after a commit, buffers filled)
   * - R2-2
     - Two straight strips chosen without the weights miss the nearest opposite point
       when one component is faded (Q erased, sent point (1, 15), rotation atan(1/16)):
       the I sign LLR comes out about 64 times too large.
     - high
     - Fixed after RTL freeze. Each column takes its nearest row and each row its
       nearest column under both weights, from slopes worked out while the previous
       symbol issues, with an address per bank. That is 8 reads and 16 cycles per cell.
       The case now gives the full search's LLRs.
     - ``model/search_proof.py`` (enforced, ``--self-test`` restores the unweighted
       strips and fails); bench run ``test=weighted``
   * - R2-3
     - A commit or reload overtakes a symbol that is still making its table reads, so
       its last reads see another set or new points.
     - high
     - Every symbol carries its table set. A table write waits until every earlier
       symbol of that set has made its last read; a commit never waits.
     - bench run ``test=config_order`` (case ``commit_inflight``)
   * - R2-4
     - An erased or weak 1024-NUC cell can leave a non-sign bit with an empty candidate
       set, so it gets a full-scale LLR where the answer is 0.
     - high
     - The window reads three column groups plus a mirrored one, and three row groups
       plus a mirrored one, so both values of all ten bits are present for every
       received position.
     - ``model/search_proof.py`` (enforced); bench run ``test=nuc``

Weighted line search in the RTL
-------------------------------

The rotated 256-QAM line search was read against the plan and the specification
after it went into the RTL (squares, two radix-4 dividers, digit-serial line
bases, an address per bank and 16 cycles per cell). The reading found no wrong
LLR, address or handshake. The rows below are the faults it found in the
documents.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3-1
     - The specification says that the candidate generator issues with no bubble
       at commits. After a commit from QPSK to rotated 256-QAM, the first rotated
       symbol can make its first read more than 2 cycles after the last QPSK read,
       because its lines take 12 cycles and the QPSK symbols that wait ahead of it
       take 2 cycles each. Throughput holds, because the QPSK cells took 2 cycles
       each.
     - low
     - The specification's Throughput section (Read gap) gives the rule for the
       gap after configuration words and its bound for every pair of modes. No
       RTL change, because the rate of 16 cycles per cell is not affected.
     - ``scripts/read_gaps.py`` (``make read-gaps``, in ``make ci``)
   * - R3-2
     - The surviving-mutant notes in the verification document say that
       ``u_transform.product_valid`` stuck at 1 survives every bench run. The
       product now also feeds the line search, which then loads P with the
       stale sum A y_Q + B y_I in idle cycles. The mutant changes LLRs in
       ``weighted`` (beat 2), ``strips`` (beat 257) and ``modes`` (beat 672). The
       line numbers cited (212 and 291) have also moved.
     - low
     - Run the mutant check again and rewrite the section from its result.
     - bench runs ``test=weighted``, ``test=strips``, ``test=modes``
   * - R3-3
     - Three places still describe the unweighted strips as the rule of the RTL:
       the ``weighted_strips`` item in ``signoff/pending``, the README's "Not done
       yet" and the known limits of the integration notes. The README's sign-off
       result and layout, and the floorplan's size table (35,731 cells, 52.8%
       placed), come from the netlist before this change, which adds about 4,900
       cells on the fixed outline by the change's own count.
     - low
     - ``weighted_strips`` is closed and the README, the integration notes and
       the floorplan's figures are taken from the first flow run on the new RTL
       (route-6).
     - run route-6; ``signoff run`` (rebuilt views)

Cases worked without a fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Covered by
   * - Slopes and line bases for all 65,536 weight pairs, 8,100 combinations of
       extreme weights (0, 1, 2, 15, 16, 127, 128, 200, 254, 255) and positions
       (-32768 to 32768, -1408, -2048), and 20,000 random ones. All match the
       model exactly, on the RTL and on the module's Yosys netlist. This includes
       both weights 0 (K = 0), one weight 0 (``|K|`` = 65536) and 255 against 1.
     - bench run ``test=weighted`` for the listed pairs. The exhaustive sweep is
       not in the bench.
   * - Clamping at 0 and 15 with y = -2048 and 2047 and the coefficient pairs
       (-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (0, 0),
       (2047, 0), (0, -2048), (-1, 1) and (-297, -19). Every bank address of every
       read matches the model, and so does every LLR.
     - no bench case uses other coefficients than (297, 19). A case with
       extreme coefficients is suggested.
   * - Mode changes in both directions between rotated 256-QAM and QPSK, 16-QAM,
       rotated 64-QAM, unrotated 256-QAM, 1024-NUC and 4096-NUC, with blocks of 1, 2
       and 5 cells and a QPSK block right behind a rotated one.
     - bench runs ``test=modes`` and ``test=config_order``
   * - A commit and a reload of the set being read while rotated symbols wait in
       the queue and in the line search, with the output held off for 3,000 cycles.
       The table writes wait, and no symbol reads the new points.
     - bench run ``test=config_order`` (rotated 256-QAM followed by QPSK)
   * - Block ends under Q delay: blocks of 1, 2, 3 and 5 cells, with the last
       symbol taking an erased weight from the first cell.
     - bench run ``test=weighted`` (endings)
   * - Reset at division steps 0, 2, 5 and 7, then a rotated stream offered from
       the first cycle after reset. The outputs match and no assertion fires.
     - ``test=reset`` resets during 64-QAM only. A reset during a division is
       suggested.
   * - Output backpressure (30% to 60% ready) with 30% to 50% input gaps on the
       rotated cases, and ``test=backpressure`` with four seeds.
     - bench run ``test=backpressure``
   * - Throughput. Rotated 256-QAM takes 16.000 cycles per cell, with 1, 4 or 8
       configuration words between blocks of 20, because they are applied while
       the symbol before them waits in the line search. The other modes are
       unchanged.
     - bench runs ``test=weighted`` (``rotated_cell_cycles``) and ``test=workload``
   * - Drain. The 14-cycle assertion stays silent in every run. A rotated
       256-QAM cell reaches ``m_axis_tvalid`` 48 cycles after the acceptance of
       the cell that completes it, which is 20 cycles to the first read, 14 of
       reads and a drain of 14.
     - RTL drain assertion; bench run ``test=drain``
   * - Line-search hand-over. The next rotated symbol is accepted at the earliest
       one cycle after read 0 of the one before, and its row lines are written 12
       cycles later. The read 4 before them comes 8 cycles after that read 0, so
       the row register is never overwritten early. None of the four assertions of
       the line search fired.
     - assertions in ``demap_line_search``; every bench run

Found in the flow
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The two cell buffers stacked at the west put 532 SRAM pins on the two sides of one
       41.6 um channel with 99 Metal3 tracks. Global routing ended with 398 overflowing
       edges, most of them in that channel and at its mouths.
     - high
     - The buffers stand side by side along the south edge of the arm, both MX with their
       pins facing north, and the input stage and Q-delay unit sit in the arm above them.
     - run route-1 against route-2 in ``runs/``; ``scripts/check_floorplan.tcl``

Power recovery of release 1.1
-----------------------------

The power plan of release 1.1 (Power and Clock gating in the specification) was read against
the requirements and the plan before its first flow run. The first four rows were set as
conditions on the plan itself, and the reading of the changed RTL added the R4 rows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - PR1
     - A saving judged from any figure other than the command's, or against a baseline
       other than release 1.0's, would not show the 15% that the specification asks for.
     - high
     - The targets are ``[[goal]]`` bounds on ``power_mw``: 58.7 mW in
       ``signoff/sittang_demap.toml`` and 55.91 mW in ``signoff/sittang_demap_rotated.toml``,
       15% below the 69.1 mW and 65.778 mW that the same command gave on release 1.0's
       database.
     - goals of both configurations in ``make signoff``; ``runs/power_release_1_0.rst``
   * - PR2
     - The sign-off workload is 64-QAM full search, where the transform and the line search
       stand idle. Gating them shows a saving there even if the rotated 256-QAM case gains
       nothing or breaks.
     - high
     - The weighted rotated 256-QAM run (``test=weighted``) is measured the same way on both
       databases, with its own goal.
     - ``signoff/sittang_demap_rotated.toml`` in ``make signoff``; bench runs
       ``test=weighted`` and ``test=strips``
   * - PR3
     - ``m_axis_tready`` reached the output FIFO's entry gates through the head-register
       bypass. It was release 1.0's worst setup path (+0.069 ns), and a weaker buffer or one
       more tree level below those gates would fail it.
     - high
     - The entries follow the write pointer alone, and the head data gate opens on
       ``llr_valid`` or a non-empty store. ``m_axis_tready`` reaches flop inputs only.
     - ``scripts/check_flow.tcl`` (fails on release 1.0's placed database; fault
       ``tready_gate_enable``); bench runs ``test=backpressure``
   * - PR4
     - The power figure counts no glitches, so removing a pipeline register would show a
       saving that the block would not have, and would move the 14-cycle drain.
     - medium
     - No register is removed. The scan netlist keeps every flop of release 1.0 and has
       5,783 against 5,776: the three mode flags, and one bit of each transform queue entry
       that synthesis dropped in release 1.0 and keeps behind the entry's gate.
     - flop counts in the scan netlist; sign-off's ``equiv`` and ``rtl``; RTL drain assertion
   * - R4-1
     - The specification said that every gate enable comes from flops through at most about
       three gate levels. The candidate generator's read and context gates take ``issue``
       (six and eight levels), and the Q-delay entry gates fifteen. With an ideal clock at
       the slow corner they had 3.2 to 3.5 ns of slack on the synthesized netlist.
     - low
     - The specification now states the rule that holds: enables come from flops and never
       from a port, and the clock tree stage sizes up a failing enable driver.
     - clock tree stage and sign-off timing of the release run
   * - R4-2
     - The back-end notes still counted 31 clock gates, and the RTL has 51.
     - low
     - Corrected.
     -

The reading also worked these cases without finding a fault:

* Release 1.0 and 1.1 RTL side by side on one random stream (every mode, commits and table
  reloads with symbols in flight, scale changes, framing and type errors, input gaps,
  ``m_axis_tready`` high, at 50%, at 10% or low for over 100 cycles, resets in mid-traffic),
  compared at every port in every cycle: 104 seeds of 400,000 cycles in Verilator with
  assertions on, and 4 seeds of 30,000 to 40,000 cycles in Icarus with four-state compares,
  with no difference and no assertion fired.
* Every load condition of the 27 gated register blocks implies its gate's enable, including
  the line search (loads from acceptance to 12 cycles after it, while ``held`` stays high
  until the cycle after read 0) and the context chain loaded on first reads.
* The FIFO credit keeps at most 15 beats in the FIFO when a beat arrives, so the entry at
  the write pointer is free.
* The mode flags load in the commit branch with ``mode`` and ``rotated``, from the same
  next values, and agree at reset.
* No input port reaches a gate enable, and ``scan_en`` reaches the test enable of all 51
  gates. Every gated register keeps its asynchronous reset.
* No register is removed (6,106 flop bits in the synthesized release 1.0 RTL, 6,109 in 1.1),
  16 cycles per cell and the 14-cycle drain hold, and ``scripts/x_after_reset.py`` passes.

Not covered by the reading: timing of the new enables on a database with a clock tree, which
the flow run judges, and the effect of the gates on stuck-at coverage, which no tool here
measures.

Reset at clock edges (release 1.3)
----------------------------------

Release 1.2 passed the assertion of ``rst_n`` straight to the reset pins, so a reset of one
instance changed ``s_axis_tready``, ``m_axis_tvalid`` and the head register between clock edges,
into neighbours that keep running. DR6 had mended this for ``status_out`` alone. In release 1.3
the synchronizer samples the assertion as well, and the port registers clear synchronously from
it. That change was read against the requirements and the rewritten Reset sections before its
layout run, with the changed RTL and the placed database of the first attempt.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RS1
     - With the port clear taken from stage 1 alone, a pulse that one edge samples low clears
       the port registers at edge 3 and releases them at edge 4. The core registers clear
       asynchronously just after edge 3, and at edge 4 the port registers load from core logic
       that is still settling on paths that no mode times (OpenSTA leaves the reset pins'
       clear arcs off). On the placed database 75 of 82 port register inputs settled after
       edge 4 at the slow corner, so the reload flag could stay set after the reset.
     - high
     - The port clear is stage 1 and stage 2 together, so it also holds through the edge after
       the core reset asserts, and it must force each port register's input to 0 in the last
       gate ahead of it, so that a settling core signal cannot pass. ``s_axis_tready`` now
       rises at edge 4 after the rise.
     - ``scripts/check_port_clear.py`` on the synthesized and routed netlists (fault
       ``clear_bypass``); bench run ``test=reset``
   * - RS2
     - A reset drops ``m_axis_tvalid`` before its beat is taken, against the AXI4-Stream rule
       that the interface states, and the decoder sees its block end without a block-end beat.
     - medium
     - Reset is stated as the one exception, and the integration notes say that the
       controller must discard that block at the decoder.
     - ``doc/interface.rst`` (Reset), ``doc/integration.rst``
   * - RS3
     - The flow's multicycle on ``rst_n`` also covered the new functional path into the
       synchronizer's first stage, with a reason that no longer held.
     - low
     - That path keeps one cycle in the flow SDC, with its own comment.
     - ``constraints/sittang_demap_flow.sdc``; sign-off ``func``
   * - RS4
     - The integration notes said the reset takes effect at the third edge that sees
       ``rst_n`` low, which a pulse sampled at one edge never has.
     - low
     - Edges are counted from the first that samples ``rst_n`` low.
     - ``doc/integration.rst``
   * - RS5
     - "Every other register clears" left out the pass-through status flops and the
       synchronizer, and "no output changes between edges" left out ``scan_out``.
     - low
     - Both exceptions are named.
     - ``doc/interface.rst`` (Reset)
   * - RS6
     - The Status section had the configuration error from a register word change with lock,
       but it appears one cycle after its word.
     - low
     - The Status section gives that latency.
     - ``doc/interface.rst`` (Status)
   * - RS7
     - At power-up the port registers have no reset in functional mode, so a neighbour out of
       reset could complete a transfer before the block's reset has acted.
     - low
     - The integration notes ask for the clock to run and the neighbours to wait for edge 3.
     - ``doc/integration.rst``

The reading also worked these cases without a fault: metastability in the first stage, which
both the port clear and the core reset see only through stage 1; no transfer at any edge while
the core is in reset, for any pulse pattern; a long reset, with recovery met; a beat offered at
release; a pulse that no edge samples; a stalled output and a full input queue; the head
register's clock gate, whose enable opens with the clear; test mode; lock and the reload flag at
one ``COMMIT``; the crossing check; the status error latency; the four-state reset check and its
planted fault; and the scan chains. Not covered: routed and extracted timing, a simulation with
cell delays, and the synchronizer's MTBF.
