Release 1.2 run
===============

The release commit is b8fe311. It was cloned into a fresh checkout beside the lock, with an
empty build folder linked in, and the checkout stayed on that commit for the whole run. ``make
build/flow/6_final.gds views`` built the flow, then ``make signoff`` ran the sign-off command,
the rotated-workload run, the seam check and the own checks on that build, and
``signoff run signoff/sittang_demap.toml --release`` ran from the same checkout with its own
output folder. Every stage used 8 threads.

The run was begun again from an empty build folder on a new machine, after an earlier start of
the same run had been lost with its machine. The flow took 3,308 s (55 min), beside the CI run
for its first 14 minutes. Every stage repeated run route-9d: the placement stage put 768 spare
cells in 48 clusters (56.88% utilization over the L core), the tree stage gave the same
insertion, and the ECO's functional pass went, as there, from -0.421 ns through 236 rerouted
nets to -0.027 ns, and in its second round through 11 rerouted nets to +0.087 ns. The capture and
shift passes had nothing to repair:

::

    eco func: 4 clock buffers over the fanout limit, 1 register clock pins over 0.24 ns of slew
    eco func: setup -0.421 ns, hold -0.054 ns, 0 slew or capacitance misses
    ...
    eco: 236 nets to reroute, and 64 trunk nets
    eco func: setup -0.027 ns, hold 0.036 ns, 0 slew or capacitance misses
    eco func: second round
    ...
    eco: 11 nets to reroute, and 64 trunk nets
    eco func: setup 0.087 ns, hold 0.036 ns, 0 slew or capacitance misses
    eco capture: nothing to repair, the database passes unchanged
    eco shift: nothing to repair, the database passes unchanged

Route-9d's database did not survive the machine, so the two layouts were not compared by
``strmcmp``. The record check compares the build with the 16 figures that route-9d wrote into
``runs/signoff.csv`` and passed, every figure equal to the last digit given, and the layout
picture drawn from this build's final database is byte for byte the committed
``doc/layout.png`` drawn from route-9d's.

Sign-off
--------

``make signoff`` gave **SIGNOFF PASS** in 1,801 s for the sign-off runs, the seam check beside
them and the own checks: 32 passed, with the lock compared (2 of 2) and frozen and levels not
applicable. Faults 7 of 7, record 16 of 16. The rotated 256-QAM configuration passed its goals,
4 of 4, at 45.283 mW. Every own check passed:

::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=43.906 period_ns=7.14 setup_slack_ns=0.087156 hold_slack_ns=0.035844 ...
    SIGNOFF PASS sittang_demap: 32 passed; not applicable: frozen, levels
    figures: ... power_mw=45.283
    SIGNOFF PARTIAL sittang_demap_rotated (not signed off): 4 passed; not run: ...
    seam_pins: all passed
    seam_timing: all passed
    seam_drc: no marker
    5783 of 5783 flops on the chains, 48 spare flops off them
    scan_shift: PASS, 1510 shift cycles on build/flow/6_final.odb
    x_after_reset: PASS, 356 cycles checked, 24 output beats, status_out 5547
    figure: utilization 56.88% over the L core (1886143 um2), 53% when the outline was fixed
    pass: 768 spare cells in 48 clusters
    pass: insertion delay 2.475 ns, at most 2.700 ns (registers 1.893 to 2.475 ns, mean 2.137 ns)
    pass: skew among port registers 0.348 ns, at most 0.500 ns (1.956 to 2.304 ns, mean 2.154 ns)
    check_pins: all passed
    pass: slow: 165 ports and 330 checks compared, worst difference 2 ps at scan_out[3] setup (limit 110 ps), 0 misses
    pass: typ: 165 ports and 330 checks compared, worst difference 2 ps at status_out[0] setup (limit 60 ps), 0 misses
    pass: fast: 165 ports and 330 checks compared, worst difference 2 ps at scan_out[3] setup (limit 50 ps), 0 misses

The rotated configuration's verdict is PARTIAL by design, since it runs only the checks that its
figures need.

``signoff run signoff/sittang_demap.toml --release --out build/signoff/release``, started a
minute after ``make signoff`` on the same build, gave **SIGNOFF PASS** in 1,099 s:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 305 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittang_demap: 32 passed; not applicable: frozen, levels

The three faults planted only at a release (an inverted scan link, a weak clock root and a late
output arc) were caught with the other seven, the north seam pin moved by one track among them.
Nothing was open in ``signoff/pending``.

In both runs the mutant check caught 29 of 30 of the ``all`` draw (96.667%) with 3 more proved
equivalent, and 18 of 20 of ``control`` (90%) with 2 proved equivalent and 99 set aside. The
survivors were 19, 96 and 110. Survivor 21 of the development runs was proved equivalent, as in
the CI run of the same commit, whose draw was the same mutant for mutant; whether the tool
decides it within its time limits varies between runs. Coverage: lines 99.497%, branches
98.771%.

Layout checks outside sign-off
------------------------------

The kit's extra DRC rules, which the configuration leaves out at this size, ran once on this
build's GDS, from a scratch checkout of b8fe311 whose only change was ``extra_rules = true`` and
whose build folder was a link to the release build, with ``signoff run --only drc`` and its own
output folder: **PASS**, 3 of 3, 862 rules with no marker, in 1,471 s. The kit's SRAMs were black
boxes, as in sign-off.

The stricter copy of the kit's antenna deck from the sign-off command's notes, which is not part
of sign-off, found no marker on route-9d's GDS (22 min on one core), nor on route-9b's. On
release 1.1 it marked one net into cell buffer 1's SRAM at a cumulative ratio of 209.9.
The same copy found no marker on this build's GDS either (0 items in 31 rule categories, 976 s on
one core).

The density rules were not run.

Seam
----

``make seam``, run by ``make signoff`` on this build's views, gave the figures of route-9d to the
picosecond. The kit's main deck found no marker on the two stacked instances in 590 rules (16
``metal1_pin_Offgrid`` markers inside the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` are listed
apart, as sign-off takes the SRAMs as black boxes), and 24 of 24 south pins met their north
partners. The 20 crossings of each mode and corner, at zero skew:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - +2.664 / +4.453 / +5.478
     - +1.905 / +1.084 / +0.647
   * - shift, capture
     - +35.524 / +37.313 / +38.338
     - +1.905 / +1.084 / +0.647

The worst setup crossing runs from ``u_upper/u_point_table.g_read[3].word[49]`` into the scan
input of ``u_lower/u_point_table.g_read[1].word[49]``, and the worst hold crossing from
``u_upper/u_status.own[0]`` to ``u_lower/u_status.chain[0]``. The crossings tolerate the lower
instance's ``clk`` up to 0.646 ns late (hold through ``status_in[0]``) and up to 2.663 ns early
(setup through ``scan_in[7]``); 5 ps beyond either bound the binding crossing fails by 4 ps:

::

    tolerated skew: lower clk up to 0.646 ns late (hold through u_lower/status_in[0]), up to 2.663 ns early (setup through u_lower/scan_in[7])
    pass: skew +0.651 ns, worst hold -0.004 ns, hold fails through u_lower/status_in[0]
    pass: skew -2.668 ns, worst setup -0.004 ns, setup fails through u_lower/scan_in[7]

OpenSTA times the 40 load pins of the lower instance on the seam nets without that instance's
own wire to them (at most 6 fF each).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (899313d)
     - Release 1.2 (b8fe311)
   * - Setup, func slow / typ / fast (ns)
     - +0.158 / +1.557 / +2.372
     - +0.087 / +1.612 / +2.404
   * - Setup, shift and capture slow (ns)
     - +20.218, +15.107
     - +20.313, +15.263
   * - Hold, func slow / typ / fast (ns)
     - +0.148 / +0.072 / +0.025
     - +0.170 / +0.086 / +0.036
   * - Setup, shift typ / fast and capture typ / fast (ns)
     - +21.617 / +22.432, +18.638 / +20.669
     - +21.672 / +22.463, +18.645 / +20.596
   * - Power, sign-off workload / rotated 256-QAM (mW)
     - 43.925 / 45.304
     - 43.906 / 45.283
   * - Power split: clock, registers, combinational, SRAMs (mW)
     - 11.858, 18.995, 8.093, 4.978
     - 11.825, 18.991, 8.112, 4.978
   * - Static IR drop, worse rail
     - 0.092% (1.11 mV)
     - 0.092% (1.11 mV)
   * - Insertion delay / port-register spread, slow (ns)
     - 2.449 / 0.328
     - 2.475 / 0.348
   * - Worst clock-pin slew, typical corner (limit 150 ps)
     - 108.5 ps
     - 146.4 ps
   * - Placed cells / cell area (um2) / utilization over the L core
     - 48,381 / 765,258 / 56.42%
     - 49,179 / 773,889 / 56.88%
   * - Spare cells
     - none
     - 768 (576 gates, 192 ties), 8,534.9 um2
   * - Signal wire (um) / signal nets
     - 2,498,505 / 48,205
     - 2,503,440 / 48,428
   * - Stricter antenna deck
     - one net at 209.9
     - no marker
   * - Seam: clk skew tolerated, late / early (ns)
     - 0.615 / 2.471
     - 0.646 / 2.663

The clock-pin slew is the one figure that moved toward its limit. Its worst pin,
``u_candidates.context0[44]`` at the typical corner, is one of seven flops on the leaf net
``clknet_3_0__leaf_u_candidates.context0_clk``. Its ``sg13g2_buf_8`` stands at (591, 509) um,
just north of point-table bank 2 (y = 423.4 to 487.7 um), and six of the seven flops lie south
of it at y = 403 to 414 um, so the leaf wire crosses the bank, with 0.176 pF of wire at the slow
corner. The buffer's
own slew is 102 ps at the typical corner and the wire adds 45 ps. At the slow corner the pin
reads 201 ps, inside the flow's bound of 0.24 ns, which is therefore not tight enough to keep the
typical limit with this much wire. Sign-off passes it with 3.6 ps to spare.

Worst paths
-----------

``make worst-paths`` on this build (slow corner for setup, fast for hold), the first of each
mode's five paths:

::

    func setup     0.087  u_transform.read_pointer[0] -> u_transform.queue_done[0]/D, 12 stages
    shift setup   20.310  m_axis_tready -> u_output_fifo.m_axis_tdata[16]/D
    capture setup 15.260  scan_en -> u_point_table.g_read[1].word[41]/SCE
    hold, every mode 0.036  u_qdelay.g_entry[0].word[41] -> u_cell_buffer.u_buffer0.u_sram/A_DIN[41]

The functional setup path is route-9b's, with the NOR that drives three loads round point-table
bank 2 (``runs/route9.rst``). The next four functional setup paths are at +0.130 to +0.175 ns, and the next
four hold paths at +0.038 to +0.049 ns, into the cell buffers' data inputs and scan inputs.

Continuous integration
----------------------

``.ci/run`` on a clean clone of b8fe311 with an empty HOME, beside the first 14 minutes of the
release flow: exit 0 after 807 s (13.5 min). Its ``signoff`` part gave design 14 of 14, bench 15
of 15, coverage 3 of 3 and mutants 2 of 2.
