Route-8: release 1.1 with clock gates, a smaller tree and the capture mode
========================================================================

Run route-8 is the first flow run of release 1.1: the RTL with 51 clock gates, the output FIFO
entries on the write pointer and the mode decode registered at commit, a clock tree of smaller
buffers, and an ECO stage with one pass per sign-off mode. It ran from synthesis on the fixed
outline of RTL freeze, with 8 threads.

Synthesis and placement
-----------------------

The scan netlist has 40,624 cells (678,700 um2) and 5,783 flops, against 40,885 cells and 5,776
flops in release 1.0. The seven new flops are the three mode flags and one bit of each transform
queue entry that synthesis dropped before and now keeps behind the entry's gate. Placement
filled 56.53% of the L core (56.6% in route-7). Timed by mode with ideal clocks
(``make place-report``):

::

    timing func slow: setup worst slack 0.127 TNS 0.000, hold worst slack 0.110 TNS 0.000 ns
    timing shift slow: setup worst slack 20.217 TNS 0.000, hold worst slack 0.110 TNS 0.000 ns
    timing capture slow: setup worst slack 14.324 TNS 0.000, hold worst slack 0.110 TNS 0.000 ns

Clock tree
----------

The first attempt built the tree from ``sg13g2_buf_8`` branches and ``sg13g2_buf_4`` leaves. Its
latest register arrived at 2.647 ns, with the estimate after the tree stage, against the limit of
2.7 ns, and route-7 had gained 0.19 ns from that point to extraction:

::

    clock tree slow: 5783 registers, insertion 2.025 to 2.647 ns, mean 2.428 ns

The latest registers sat both behind gates and on the free tree. The tree builder balances the
gated branches, each a gate and two or three buffer levels below it, against the free tree, and
it pads both with delay buffers (six ``sg13g2_buf_8`` ahead of the free tree, four ahead of the
gates), so the gates set the insertion of the whole block. We ran the tree stage alone on the
same placement with three settings:

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Insertion, slow (ns)
     - Clock power, placement estimate (mW)
   * - ``sg13g2_buf_16`` (the builder's choice in release 1.0)
     - 1.716 to 2.244
     - 17.9
   * - ``sg13g2_buf_8``
     - 1.891 to 2.395
     - 11.2
   * - ``sg13g2_buf_8`` branches, ``sg13g2_buf_4`` leaves
     - 2.025 to 2.647
     - 9.4

The power estimate is OpenROAD's, at the slow corner with default activity, and serves only to
compare the three. ``-no_insertion_delay`` put the latest register at 2.948 ns. We took
``sg13g2_buf_8`` at every level. The run was stopped during repair at global route and restarted
from synthesis with that tree and one change of the flow constraints: ``rst_n`` gets the four
functional cycles of the test controls there. Before, every repair in the flow ended at the
reset pin of some register (``u_point_table.g_read[1].word[39]/RESET_B``), on the path from
``rst_n`` through the synchronizer's bypass, which only capture has and at 40 ns.

::

    clock tree slow: 5783 registers, insertion 1.969 to 2.394 ns, mean 2.175 ns
    timing cts slow: setup worst slack 0.072 TNS 0.000, hold worst slack 0.060 TNS 0.000 ns
    timing cts fast: setup worst slack 2.240 TNS 0.000, hold worst slack 0.049 TNS 0.000 ns

Routing
-------

Global routing ended with no overflow. After repair on the global routes the flow constraints
gave +0.026 ns setup and +0.048 ns hold (route-7: -0.018 ns), and detailed routing ended with no
violation after two rounds of antenna repair (27, then 5 nets).

The tree stage had left four clock buffers over Liberty's fanout limit of 8, each the first
buffer of a small gated net:

::

    clkbuf_0_u_config.register_clk/X          8     16     -8 (VIOLATED)
    clkbuf_0_u_llr.llr_clk/X                  8     16     -8 (VIOLATED)
    clkbuf_0_u_output_fifo.head_clk/X         8     16     -8 (VIOLATED)
    clkbuf_0_u_transform.half_clk/X           8     16     -8 (VIOLATED)

The route stage repairs no clock net, and the ECO stage counted only slew and capacitance. Its
functional pass now splits the loads of such a buffer by position into groups of at most 8,
each behind a new ``sg13g2_buf_8``, and the split nets are rerouted with the rest (commit
c6c2cd9). The first version of that step stopped with an error on a name, before it changed the
database.

ECO
---

The three passes, each with the extracted parasitics of the database before it:

::

    eco func: 4 clock buffers over the fanout limit
    eco func: setup -0.136 ns, hold -0.024 ns, 0 slew or capacitance misses
    eco func: 8 tree buffers added below 4 clock buffers
    eco: 285 nets to reroute, and 64 trunk nets
    eco func: setup 0.028 ns, hold 0.031 ns, 0 slew or capacitance misses
    eco capture: setup 14.825 ns, hold 0.031 ns, 0 slew or capacitance misses
    eco capture: nothing to repair, the database passes unchanged
    eco shift: setup 20.088 ns, hold 0.031 ns, 0 slew or capacitance misses
    eco shift: nothing to repair, the database passes unchanged

The functional pass resized four drivers on the ``m_axis_tready`` paths into the head register's
data inputs and added 44 hold buffers.

First sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on this database (commit 89badc6 with the name fix of
c6c2cd9) failed two checks. Every other check passed, among them timing in all three modes at
every corner, DRC, LVS, IR drop and power (43.864 mW on the sign-off workload, 45.247 mW on the
rotated 256-QAM run).

::

    FAIL  clocks       12 of 15 items passed, 367 s
            fail slew/func/typ_1p20V_25C: 159.4 ps (at most 150), u_candidates.gap$_DFF_PN0_/CLK; 1 of 5783 pins over
    ERROR faults       5 of 6 items passed, 196 s
            error output_valid_reset: patch exited with 1: 1 out of 1 hunk ignored
    SIGNOFF FAIL sittang_demap (not signed off): 29 passed; failed: clocks, faults

* ``u_candidates.gap`` was clocked straight from a branch net of the free tree,
  ``clknet_6_6__leaf_clk_regs``, with 0.31 pF of wire from y = 414 um to y = 724 um across the
  lower bank row, driven by one ``sg13g2_buf_8``: 282 ps of slew at the slow corner and 159 ps at
  the typical one. The flow loads no typical corner. The other register clock pins read at most
  157 ps at the slow corner. The ECO's functional pass now gives a stronger driver to the clock
  net of any register clock pin over 0.24 ns at the slow corner (commits 435b37f and fa25f20), and
  here it sized ``clkbuf_6_6__f_clk_regs`` up to ``sg13g2_buf_16``.
* The planted fault ``output_valid_reset`` is a patch, and the head register of the output FIFO
  had moved into its own always block, so the patch no longer applied. It was written again for
  the new RTL (commit 6406023) and caught by ``scripts/x_after_reset.py`` in a scratch copy.

The own checks after the command were stopped at ``make check-clock``, which would have rebuilt
the ECO stage with the changed script. Scan shift (8 chains, 5,783 flops), the four-state reset
check and the floorplan check had passed.

Second sign-off
---------------

With the slew step the functional pass sized ``clkbuf_6_6__f_clk_regs`` up to ``sg13g2_buf_16``
and ended at -0.015 ns setup with its own extraction. ``make signoff SIGNOFF_FLAGS=--record`` on
that database (commit 6406023) gave **SIGNOFF PASS**: 30 passed, with the lock, frozen and levels
not applicable, since that build stood where no lock is found. Setup was +0.185 ns at the slow
corner, hold +0.032 ns at the fast corner, the worst clock-pin slew 109 ps at the typical corner,
and power 43.876 mW on the sign-off workload and 45.259 mW on the rotated run, both goals met.
The planted faults were caught, 6 of 6.

The project's own clock check failed on the same build:

::

    FAIL: insertion delay 2.876 ns, at most 2.700 ns (registers 1.901 to 2.876 ns, mean 2.205 ns)
    FAIL: skew among port registers 0.658 ns, at most 0.500 ns (1.939 to 2.597 ns, mean 2.179 ns)

The sign-off command's own clock check passed, because it holds port registers to 500 ps of the
mean, and it does not judge the insertion delay. The latest registers were those behind the
transform's window, operand and product gates (2.73 to 2.88 ns). Their clock crossed four delay
buffers that the tree builder had put in to balance the gated branches, two of them
``sg13g2_buf_8`` driving 0.27 and 0.31 pF of wire, and the gate's own delay rose to 0.37 ns on
the slow edge that the second one gave it. The tree stage had put them at 2.39 ns with its wire
estimate. The port registers spanned from ``u_output_fifo.m_axis_tvalid`` (1.939 ns) to three
scan-chain ends in ``u_cell_buffer.g_read[1]`` (2.585 to 2.597 ns), whose ``scan_out`` paths make
them port registers in the functional mode.

Clock latency in the ECO
------------------------

The functional pass now sizes up, one at a time, the slowest ``sg13g2_buf_8`` on the clock path
of the register furthest over its bound: 2.55 ns for every register, and the earliest port
register plus 0.42 ns for a port register (commit ab3d0b1). Sizing keeps every wire, so the
extracted parasitics stay valid between rounds, and the margins leave room for the reroute.

::

    eco func: 168 port registers, clock latency or port spread over its bound
    eco func: 5 clock buffers sized up for latency and port spread
    eco func: setup 0.168 ns, hold 0.025 ns, 0 slew or capacitance misses

``scripts/check_clock.tcl`` on the pass's output with its own slow extraction read an insertion
delay of 2.449 ns (registers 1.892 to 2.449 ns) and a port-register spread of 0.328 ns.

Results
-------

The figures of the final database come from the sign-off command on it at commit ab3d0b1, run
with the checks that the record holds (``--only bench,size,placement,routing,power,slack,sdc,
exceptions,constrained,corners,parasitics --record``), the rotated power configuration, and the
own clock and Liberty checks. DRC, LVS, IR drop, gate-level simulation, equivalence and mutants
ran in full on the database before the latency ECO (commit 6406023, SIGNOFF PASS above), and
run again in the release run.

.. list-table:: Slack by mode and corner, ns
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - +0.158 / +1.557 / +2.372
     - +0.148 / +0.072 / +0.025
   * - shift
     - +20.218 / +21.617 / +22.432
     - +0.148 / +0.072 / +0.025
   * - capture
     - +15.107 / +18.638 / +20.669
     - +0.148 / +0.072 / +0.025

The five worst paths per mode (``make worst-paths``, run on the database of 6406023, whose
paths the latency ECO left in place; slack in ns):

::

    func, setup, slow
    1   u_transform.read_pointer[0]   u_transform.queue_done[0]/D           0.185  17  0.638 inv_2
    2   u_candidates.slot1_valid      u_candidates.lane_x_i[47]/D           0.209  17  1.184 o21ai_1
    3   m_axis_tready                 u_output_fifo.m_axis_tdata[12]/D      0.224  10  0.519 nand2_1
    4   m_axis_tready                 u_output_fifo.m_axis_tdata[24]/D      0.235  10  0.519 nand2_1
    5   m_axis_tready                 u_output_fifo.m_axis_tdata[0]/D       0.242  10  0.519 nand2_1
    shift, setup, slow: the same m_axis_tready paths at +20.280 to +20.330
    capture, setup, slow
    1-5 scan_en                       u_point_table.g_read[1].word[41]/SCE 15.060 to 15.090, 11 levels
    hold, fast, every mode
    1   u_transform.g_entry[3].symbol[9]   u_candidates.context0[19]/D      0.032   2
    2   u_candidates.lane_x_q[33]          u_candidates.ctx_y_q[5]/SCD      0.032   0
    3   u_transform.g_entry[1].symbol[15]  u_candidates.context0[25]/D      0.032   2
    4   u_candidates.lane_x_i[32]          u_candidates.ctx_y_i[4]/SCD      0.033   0
    5   u_transform.g_entry[1].symbol[43]  u_candidates.context0[3]/D       0.033   2

``m_axis_tready`` now ends at flop inputs only, 0.15 ns better than release 1.0's worst path
into the FIFO's gate enable. The paths from the configuration's mode register into
``u_transform.factor_b``, which spent 1.305 ns in one ``sg13g2_nor2_2`` on release 1.0 (+0.148
ns), now start from the registered mode flags, and every path into ``factor_b[2]`` has at least
+1.568 ns, its largest stage 0.536 ns. The capture paths are the chained scan-enable
distribution, as on release 1.0.

Before and after
----------------

.. list-table:: Release 1.0 (route-7, 0185b8d) against release 1.1 (route-8, ab3d0b1)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Cause
   * - Power, sign-off workload: clock network / registers / combinational / SRAMs (mW)
     - 27.632 / 27.948 / 8.542 / 4.978 = 69.100
     - 11.858 / 18.995 / 8.093 / 4.978 = 43.925
     - tree of ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``; 1,631 more flops behind gates,
       mainly the LLR stages and the transform, idle in 64-QAM
   * - Power, rotated 256-QAM run, same groups (mW)
     - 27.517 / 26.123 / 7.651 / 4.487 = 65.778
     - 13.315 / 20.096 / 7.407 / 4.487 = 45.304
     - the same tree; the line search and transform gates open in most cycles here
   * - Setup, func / shift / capture, slow (ns)
     - +0.069 / +20.129 / +11.618 (capture not in sign-off)
     - +0.158 / +20.218 / +15.107
     - ``m_axis_tready`` off the gate enables; mode flags off the accept path
   * - Hold, every mode, fast (ns)
     - +0.031
     - +0.025
     - the ECO's 0.03 ns margin before its reroute
   * - Clock insertion, slow; port-register spread (ns)
     - 2.230; 0.268
     - 2.449; 0.328
     - weaker tree buffers and 20 more gated branches, held by the ECO's latency sizing
   * - Utilization over the L core, placed
     - 56.6%
     - 56.4%
     - 261 fewer cells
   * - Cells, flops, flops behind gates
     - 40,885, 5,776, 1,889
     - 40,624, 5,783, 3,520
     - load multiplexers replaced by gates; three mode flags and four queue bits added

The power by unit and register group of the release 1.1 database, on both workloads, comes from
``scripts/power_breakdown.py`` on the outputs of the sign-off at 6406023: the minimum tree draws 15.8 mW of the
43.9 mW (it stays on the free clock), the transform and line search 1.4 mW in 64-QAM (10.7 mW
in release 1.0) and 5.6 mW in the rotated run, and the gated flops 2.0 mW (3,520 flops) against
16.9 mW for the 2,263 free-running ones.

Not run on the final database before the release run: DRC, LVS, IR drop, gate-level simulation,
equivalence, mutants, coverage and the planted faults. The release run runs them all.
