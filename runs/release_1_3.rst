Release 1.3 run
===============

The release build started from an empty build folder in a fresh clone at commit 4dbc41a, while
run route-10c was still in its ECO stage, so that the flow could run beside route-10c's sign-off.
Before the build reached the ECO stage the checkout was moved to 9f82324, which changes
``flow/eco.tcl`` (the buffer at the end of a long leaf wire) and no input of an earlier stage, and
before sign-off to the release commit 0296f60, which adds only the views, ``runs/signoff.csv``
and documents. Every stage therefore ran on the release commit's flow inputs, and ``make
signoff`` rebuilt nothing. ``signoff run signoff/sittang_demap.toml --release`` ran from the same
checkout with its own output folder. Every stage used 8 threads.

The flow took 5,895 s (98 min), slower than release 1.2's 3,308 s because route-10c's ECO, its
sign-off and a CI run shared the machine for most of it. Every stage repeated route-10c: the same
placed slack (+0.129 ns), the same six delay buffers removed and the same insertion after the
tree (1.978 to 2.474 ns), +0.039 ns after repair on the global routes, 43 and 3 antenna diodes,
and the same ECO passes:

::

    eco func: 2 tree buffers added beside registers at the end of long leaf wires
    eco func: setup 0.128 ns, hold -0.004 ns, 0 slew or capacitance misses
    eco func: second round
    eco func: setup 0.123 ns, hold 0.019 ns, 0 slew or capacitance misses

The views it wrote equal the committed ones (check ``rebuilt``, 4 of 4), and the record check
found all 16 figures equal to route-10c's.

Sign-off
--------

``make signoff`` gave **SIGNOFF PASS** in 2,697 s for the sign-off runs, the seam check beside
them and the own checks: 32 passed, with the lock compared (2 of 2) and frozen and levels not
applicable. Faults 8 of 8 (the new ``clear_bypass`` among them), record 16 of 16. The rotated
256-QAM configuration passed its goals, 4 of 4, at 45.471 mW. Every own check passed:

::

    PASS  faults       8 of 8 items passed, 541 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=44.216 period_ns=7.14 setup_slack_ns=0.12291 hold_slack_ns=0.019224 ...
    SIGNOFF PASS sittang_demap: 32 passed; not applicable: frozen, levels
    figures: ... power_mw=45.471
    seam_pins: all passed
    tolerated skew: lower clk up to 0.651 ns late (hold through u_lower/scan_in[2]), up to 2.327 ns early (setup through u_lower/scan_in[0])
    seam_timing: all passed
    seam_drc: 590 rules on sittang_demap_stack in 25.6 minutes, 0 markers and 16 inside the kit's SRAMs
    5785 of 5785 flops on the chains, 48 spare flops off them
    scan_shift: PASS, 1512 shift cycles on build/flow/6_final.odb
    x_after_reset: PASS, 354 cycles checked, 24 output beats, status_out 5547
    check_port_clear: PASS, 83 port registers held at 0 by the clear in their last gate
    figure: utilization 56.97% over the L core (1886143 um2), 53% when the outline was fixed
    pass: insertion delay 2.549 ns, at most 2.700 ns (registers 1.883 to 2.549 ns, mean 2.207 ns)
    pass: skew among port registers 0.408 ns, at most 0.500 ns (1.985 to 2.393 ns, mean 2.218 ns)
    check_reset_paths: PASS, 84 port register inputs, worst slack 4.792 ns at u_input.s_axis_tready$_DFF_PN0_/D over two cycles
    seam_pins: all passed
    check_liberty: all corners passed

The mutant check caught 27 of 30 in the ``all`` draw and 18 of 20 in ``control``. Route-10c's
run had proved survivor 21 equivalent, and this one, beside the CI run, left it undecided, as
the CI run did. Coverage was 99.494% of lines and 99.010% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func slow / typ / fast (ns)
     - +0.087 / +1.612 / +2.404
     - +0.123 / +1.699 / +2.456
   * - Setup, shift and capture slow (ns)
     - +20.313, +15.263
     - +20.394, +16.509
   * - Hold, slow / typ / fast (ns)
     - +0.170 / +0.086 / +0.036
     - +0.175 / +0.076 / +0.019
   * - Insertion delay, slow (ns)
     - 2.475
     - 2.549
   * - Worst clock-pin slew, typical (ps)
     - 146.4
     - 116.1
   * - Power, sign-off workload / rotated 256-QAM (mW)
     - 43.906 / 45.283
     - 44.216 / 45.471
   * - Static IR drop
     - 0.092%
     - 0.105%
   * - Scan netlist cells, flops
     - 40,624, 5,783
     - 40,806, 5,785
   * - Placed cells, cell area (um2)
     - 49,179, 773,889
     - 49,485, 776,387
   * - Seam: clk skew tolerated, late / early (ns)
     - 0.646 / 2.663
     - 0.651 / 2.327
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

Release sign-off
----------------

``signoff run signoff/sittang_demap.toml --release --out build/signoff/release`` on the same
build gave **SIGNOFF PASS** in 1,571 s: 32 passed, all twelve planted faults caught (the four of
a release among them, with ``heavy_spef``, which fails ``check_reset_paths``), record 16 of 16,
and the same mutant figures (27 of 30, 18 of 20, survivors 6, 19, 21, 96 and 107):

::

    PASS  faults       12 of 12 items passed, 595 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittang_demap: 32 passed; not applicable: frozen, levels

Other checks on the release GDS
-------------------------------

The stricter antenna deck of the sign-off command's notes (the kit's ``antenna.drc`` with the
driver's own diode left out) found no marker on ``build/flow/6_final.gds`` in 1,344 s. The kit's
extra DRC rules and its density rules were not run on this release.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 0296f60 with an empty HOME, beside the release build's sign-off:
exit 0 after 1,347 s (22.4 min). Its ``signoff`` part gave design 14 of 14, bench 15 of 15,
coverage 3 of 3 and mutants 2 of 2 (27 of 30 and 18 of 20), and ``check_port_clear`` passed on
the synthesized netlist.
