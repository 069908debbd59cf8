Route-10: release 1.3, reset at clock edges
===========================================

Run route-10 is the flow run of release 1.3. The RTL changes the reset: the synchronizer samples
the assertion of ``rst_n`` too, the core registers take their reset from its last stage, and the
port registers (``s_axis_tready``, ``m_axis_tvalid``, the head register and the own status bits)
have a synchronous clear instead of a reset. ``own[0]`` takes ``lock | commit``. Outline, pins,
macro places, clock and every target are those of release 1.2. Every stage ran with 8 threads
from an empty build folder, and it took three starts.

Route-10a: the tree's delay buffers overshoot
---------------------------------------------

The first start had the port clear from stage 1 alone. Placement read +0.070 ns, but the tree
stage put the latest registers 0.35 ns later than route-9 did, on the same tree settings:

::

    clock tree slow: 5784 registers, insertion 1.906 to 2.744 ns, mean 2.232 ns
    timing cts slow: setup worst slack 0.055 TNS 0.000, hold worst slack 0.074 TNS 0.000 ns

The latest registers were the gated context registers of the candidate generator
(``u_candidates.context1``, ``context2``). Their clock passed the gate and two buffer levels, and
ahead of the gate five delay buffers that the tree builder had added to meet the free tree. A
walk over the tree on the database found one of them, ``delaybuf_18_clk``, ahead of 656 registers
that all arrived at 2.501 to 2.744 ns, well behind the mean, so the builder had padded that branch
more than it needed. Route-9 had 0.16 ns of margin to the 2.7 ns limit after extraction, and this
branch would have passed the limit. The run was stopped during global routing.

The fix is a step in ``flow/cts.tcl`` after the tree: a delay buffer whose registers all arrive
later than the mean by more than the buffer's own delay is removed, the most upstream first,
until none is left. On the same placement it removed three:

::

    3 delay buffers removed from late branches: delaybuf_18_clk delaybuf_10_clk delaybuf_9_clk
    clock tree slow: 5784 registers, insertion 1.906 to 2.357 ns, mean 2.207 ns
    timing cts slow: setup worst slack 0.050 TNS 0.000, hold worst slack 0.099 TNS 0.000 ns

Route-10b: stopped at the global-route gate
-------------------------------------------

The second start had the tree fix and the same RTL. Repair on the global routes reached
+0.050 ns, but after the SRAM input sizing (108 inputs above 0.42 ns in the first round, 45
drivers and a clock delay buffer sized up) and the antenna repair (75 diodes), the slow corner
read -0.628 ns, below the gate of -0.3 ns:

::

    Error: route.tcl, 113 setup slack -0.628 ns at global route is below -0.300 ns; detailed routing not started

The cause was not found. The review of the reset change (RS1 in ``doc/design_review.rst``) had
meanwhile shown that the port clear must also hold through the edge after the core reset
asserts, which changed the RTL and so the placement, and the next start went from synthesis.

Route-10c: the release build
----------------------------

The third start is commit 2e56192's RTL, constraints and flow, with the port clear held through
the edge after the core reset and the flow SDC's one cycle on ``rst_n`` into the synchronizer.
Synthesis gave 40,806 cells in the scan netlist (182 more than release 1.2, the clear's gates and
the kept wires ahead of them) and 5,785 scan flops in seven chains of 723 and one of 724. The
tree stage removed six delay buffers:

::

    timing flow slow: setup worst slack 0.129 TNS 0.000, hold worst slack 0.100 TNS 0.000 ns
    6 delay buffers removed from late branches: delaybuf_25_clk delaybuf_18_clk delaybuf_15_clk delaybuf_17_clk delaybuf_5_clk delaybuf_16_clk
    clock tree slow: 5785 registers, insertion 1.978 to 2.474 ns, mean 2.250 ns
    timing cts slow: setup worst slack 0.078 TNS 0.000, hold worst slack 0.095 TNS 0.000 ns

Global routing ended with no overflow and +0.039 ns after repair (-0.017 ns hold at the fast
corner), detailed routing with no violation, and antenna repair added 43, then 3, then no
diodes. With the route stage's own extraction the block read +0.224 ns setup and -0.084 ns hold.

The ECO stage stopped in its functional pass on the one register clock pin over 0.24 ns of slew,
``eco: no register u_candidates.rd_addr[5]$_DFF_PN0_``, because OpenSTA gives the name with
brackets and the database holds it escaped. With the lookup mended (commit 4dbc41a) the pass
ended at +0.117 ns setup and +0.004 ns hold. Sign-off of that build then failed two checks:

::

    fail slew/func/typ_1p20V_25C: 159.81 ps (at most 150), u_candidates.rd_addr[5]$_DFF_PN0_/CLK; 1 of 5785 pins over
    fail listed: 1 [[allow]] names that match no finding: constant_output m_axis_tuser[0]

``u_candidates.rd_addr[5]`` is the one far register of leaf net
``clknet_2_1__leaf_u_candidates.read_clk``: its ``sg13g2_buf_16`` (already sized up by the ECO)
stands at (442, 569) um and the register at (449, 410) um, and the route runs round the point
table with 0.23 pF of wire. At the slow corner the pin read 202 ps, of which the wire added
101 ps, so the ECO's bound of 0.24 ns on the total missed it, as release 1.2's note on the same
proxy feared. The ECO's functional pass now also buffers, beside the register, every register
clock pin whose wire adds more than 0.05 ns at the slow corner (commit 9f82324). The allow was
for a constant output that the netlist no longer has, because the head register's next value is
a kept wire ahead of the clear, so the bit's flop stays, and it is removed.

The ECO stage ran again on the same routed database:

::

    eco func: 2 register clock pins whose wire adds over 0.05 ns of slew
    eco func: 2 tree buffers added beside registers at the end of long leaf wires
    eco func: setup 0.128 ns, hold -0.004 ns, 0 slew or capacitance misses
    eco func: second round
    eco func: setup 0.123 ns, hold 0.019 ns, 0 slew or capacitance misses

``make signoff SIGNOFF_FLAGS=--record`` on this build gave **SIGNOFF PASS** (31 passed, faults 8
of 8, record written) in 2,431 s with the seam check and every own check passing, and wrote the
14 recorded figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS sittang_demap: 31 passed; not applicable: frozen, levels, record
    check_port_clear: PASS, 83 port registers held at 0 by the clear in their last gate
    check_reset_paths: PASS, 84 port register inputs, worst slack 4.792 ns at u_input.s_axis_tready$_DFF_PN0_/D over two cycles
    pass: insertion delay 2.549 ns, at most 2.700 ns (registers 1.883 to 2.549 ns, mean 2.207 ns)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (route-9d)
     - Route-10c
   * - Setup, func slow / typ / fast (ns)
     - +0.087 / +1.612 / +2.404
     - +0.123 / +1.699 / +2.456
   * - Setup, shift and capture slow (ns)
     - +20.313, +15.263
     - +20.394, +16.509
   * - Hold, fast (ns)
     - +0.036
     - +0.019
   * - Insertion delay, slow (ns)
     - 2.475
     - 2.549
   * - Port-register spread (ns)
     - 0.348
     - 0.326
   * - Worst clock-pin slew, typical (ps)
     - 146.4
     - 116.1
   * - Power, sign-off workload / rotated 256-QAM (mW)
     - 43.906 / 45.283
     - 44.216 / 45.471
   * - Static IR drop
     - 0.092%
     - 0.105% (1.27 mV)
   * - Scan netlist cells, scan flops
     - 40,624, 5,783
     - 40,806, 5,785
   * - Placed cells, cell area (um2)
     - 49,179, 773,889
     - 49,485, 776,387
   * - Signal wire (um)
     - 2,503,440
     - 2,576,867
   * - Seam: clk skew tolerated, late / early (ns)
     - 0.646 / 2.663
     - 0.651 / 2.327
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The early skew that the seam tolerates fell from 2.663 to 2.327 ns, on the scan path from the
upper instance's cell buffer into the lower one's point table (``scan_in[0]``). The surviving
mutants are 6 and 19 of the ``all`` draw and 96 and 107 of ``control``, all four argued in
``doc/verification.rst``. The Liberty models are within 3 ps of the extracted timing at every
corner. Not run: the kit's extra DRC rules, its density rules and the stricter antenna deck.
