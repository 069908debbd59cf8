Route-7: sign-off pass with the weighted line search
====================================================

Run route-7 is the first signed-off run of the RTL with the weighted line search of rotated
256-QAM, at commit 9d68451 and on the outline fixed at RTL freeze. It repeats route-6 with the
three RTL changes that route-6's global-route misses called for (``route6_gate.rst``): the
transform forms the line search's offsets in its own sum, the read registers of the candidate
generator no longer load under ``issue``, and the held symbol is released from a register.
Every stage ran at 8 threads.

::

    scan netlist: 40885 cells, 679681 um2 of cells, 343656 um2 of macros
    timing flow slow: setup worst slack 0.073 TNS 0.000, hold worst slack 0.083 TNS 0.000 ns
    timing cts slow: setup worst slack 0.051 TNS 0.000, hold worst slack 0.216 TNS 0.000 ns
    timing route slow: setup worst slack -3.842 TNS -244.618, hold worst slack 0.083 TNS 0.000 ns
    timing route slow: setup worst slack -0.018 TNS -0.018, hold worst slack 0.166 TNS 0.000 ns

Global routing ended with no overflow (Metal2 and Metal3 near 55% of their adjusted capacity).
Repair on the global routes inserted 139 buffers for slew and capacitance, 29 for setup and 46
for hold, and resized 103 cells. The SRAM input sizing found 88 inputs above 0.42 ns in its
first round and 1 in its last. The gate at -0.3 ns passed at -0.018 ns, where route-6 had
stopped at -0.546 ns. Detailed routing went from 11,797 violations to none, and two antenna
rounds added 119 diodes. The route stage took 3,816 s.

ECO
---

Extracted per corner in the functional mode, the routed block missed by a little:

::

    eco: setup -0.109 ns, hold -0.037 ns, 0 slew or capacitance misses
    eco: 78 nets to reroute, and 68 trunk nets
    eco: setup 0.047 ns, hold 0.031 ns, 0 slew or capacitance misses
    check_spef_nets: PASS, 48542 nets, none in pieces

The stage resized 3 cells for setup, swapped one pin pair and added 15 hold buffers. This was the
first rerouting ECO on a real miss since the trunk reroute went into ``flow/eco.tcl``
(``eco_reroute.rst``). It rerouted the 78 touched nets and the 68 trunk nets in 648 s, and the
extraction, the router and sign-off then found every net whole.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit 9d68451 with the views written again and
copied to ``views/`` (``make update-views``) gave:

::

    SIGNOFF PASS sittang_demap: 31 passed; not applicable: frozen, levels, record
    figures: bench_cell_cycles=16 bench_rotated_cell_cycles=16 synth_cells=50142
             die_area_um2=2.1826e+06 core_area_um2=2.1171e+06 cell_area_um2=7.9734e+05
             wire_length_um=2.5241e+06 power_mw=69.1 period_ns=7.14 setup_slack_ns=0.06906
             hold_slack_ns=0.03055

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow 1.08 V 125 C
     - +0.069
     - +0.146
   * - func
     - typ 1.20 V 25 C
     - +1.527
     - +0.081
   * - func
     - fast 1.32 V -40 C
     - +2.370
     - +0.031
   * - shift
     - slow
     - +20.129
     - +0.146
   * - shift
     - typ
     - +21.587
     - +0.081
   * - shift
     - fast
     - +22.430
     - +0.031

TNS is 0 in every mode and corner. DRC with the kit's main deck found nothing, LVS was clean (11
of 11), and the router reported no violation. Static IR drop was 0.16% on VSS (1.90 mV) and
0.13% on VDD (1.56 mV). The bench passed on the RTL (15 of 15) and on both netlists (24 of 24),
mutants 2 of 2 and coverage 3 of 3. The faults check planted the five faults of the project's own
checks that run outside a release, and each was caught. The three mutant survivors are listed in
``doc/verification.rst``. One of them, ``product_subtract`` stuck at 1 in the transform, is new
logic of commit 9d68451.

The project's own checks on the same database all passed:

::

    scan_shift: PASS, 1508 shift cycles on build/flow/6_final.odb
    x_after_reset: PASS, 356 cycles checked, 24 output beats, status_out 5547
    figure: utilization 56.64% over the L core (1886143 um2), 53% when the outline was fixed
    pass: insertion delay 2.230 ns, at most 2.700 ns (registers 1.545 to 2.230 ns, mean 1.750 ns)
    pass: skew among port registers 0.268 ns, at most 0.500 ns (1.619 to 1.886 ns, mean 1.783 ns)
    check_pins: all passed
    pass: slow: 165 ports and 330 checks compared, worst difference 3 ps at scan_out[5] setup (limit 110 ps), 0 misses
    pass: typ: 165 ports and 330 checks compared, worst difference 3 ps at status_out[7] setup (limit 67 ps), 0 misses
    pass: fast: 165 ports and 330 checks compared, worst difference 3 ps at scan_out[4] setup (limit 50 ps), 0 misses

Worst paths
-----------

``make worst-paths`` on the final database with the views' SPEF, functional mode. Depth and the
largest stage count from the launching register's output.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ns)
     - Depth
     - Largest stage (ns)
   * - setup, slow
     - ``m_axis_tready``
     - ``u_output_fifo.g_entry[2].u_gate.u_gate/GATE``
     - +0.069
     - 10
     - 0.804, ``sg13g2_nor4_2``
   * - setup, slow
     - ``u_config.sym_mode[0]``
     - ``u_transform.factor_b[2]``
     - +0.148
     - 11
     - 1.305, ``sg13g2_nor2_2``
   * - setup, slow
     - ``u_config.sym_mode[0]``
     - ``u_transform.factor_b[3]``
     - +0.160
     - 11
     - 1.305, ``sg13g2_nor2_2``
   * - setup, slow
     - ``u_candidates.slot1_valid``
     - ``u_candidates.lane_x_i[23]``
     - +0.161
     - 18
     - 1.364, ``sg13g2_o21ai_1``
   * - setup, slow
     - ``u_transform.read_pointer[0]``
     - ``u_candidates.outstanding[4]``
     - +0.162
     - 12
     - 0.825, ``place15536`` (``sg13g2_buf_2``)
   * - hold, fast
     - ``u_candidates.rd_addr[15]``
     - ``u_point_table.u_bank2.u_sram/A_ADDR[3]``
     - +0.031
     - 2
     - 0.104, ``sg13g2_o21ai_1``
   * - hold, fast
     - ``u_input.beat_data[14]``
     - ``u_input.g_entry[2].word[14]``
     - +0.032
     - 0
     - wire
   * - hold, fast
     - ``u_input.beat_data[9]``
     - ``u_input.g_entry[1].word[9]``
     - +0.034
     - 0
     - wire
   * - hold, fast
     - ``u_input.beat_data[8]``
     - ``u_input.g_entry[1].word[8]``
     - +0.034
     - 0
     - wire
   * - hold, fast
     - ``u_input.beat_data[28]``
     - ``u_input.g_entry[1].word[28]``
     - +0.035
     - 0
     - wire

The worst setup path is the output FIFO's enable from ``m_axis_tready``, which gets 3.94 ns of
the period after its 3.2 ns outside budget, so the port budget limits it, not the logic. The
next two run from the configuration stage's mode register into the transform's operand
register, and 1.305 ns of them is one ``sg13g2_nor2_2``, a heavily loaded stage that we have not
looked into further. The line
search itself is no longer among the worst paths. The hold figures are the ECO's 0.03 ns margin
on direct register-to-register links, with the SRAM address input as the only one through logic.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-5 (6990d86)
     - Route-7 (9d68451)
     - Cause
   * - Setup WNS, func slow
     - +0.173 ns
     - +0.069 ns
     - 4,900 more cells on the same outline; the worst path is now the ``m_axis_tready`` budget
   * - Hold WNS, fast
     - +0.025 ns
     - +0.031 ns
     - the ECO's hold repair with its 0.03 ns margin
   * - Clock insertion, slow
     - 2.414 ns
     - 2.230 ns
     - a new tree on a denser band, registers 1.545 to 2.230 ns
   * - Port-register spread
     - 0.418 ns
     - 0.268 ns
     - the new tree
   * - Utilization over the L core
     - 52.8%
     - 56.6%
     - the line search on the outline fixed at RTL freeze
   * - Cells in the scan netlist
     - 35,731
     - 40,885
     - the line search (4,738 cells by unit) and its addressing
   * - Cell area at sign-off
     - 717,245 um2
     - 797,338 um2
     - the same
   * - Power, sustained workload, typical
     - 63.9 mW
     - 69.1 mW
     - the added logic and the longer wires (2.31 to 2.52 m)

The kit's extra DRC rules were left out of the sign-off run, as the configuration sets for a
design of this size. They ran once afterwards on the same GDS, with ``signoff run --only drc``
in a scratch checkout whose configuration set ``extra_rules = true``:

::

    PASS  drc          3 of 3 items passed, 2757 s

``signoff run signoff/sittang_demap.toml --release`` then ran on the same build at commit
c10620f, which adds only bench symbols and documents to 9d68451:

::

    PASS  faults       8 of 8 items passed, 348 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittang_demap: 32 passed; not applicable: frozen, levels

It planted all eight faults of the own checks, the three slow ones included, and each was caught.
This is not release 1.0, which needs a fresh clone of the release commit rebuilt from an empty
build folder.

Not run or not checked: the kit's density rules, and a rebuild of route-7 from a clean
checkout.
