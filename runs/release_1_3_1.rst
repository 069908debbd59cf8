Release 1.3.1 run
=================

The release build started at 05:11 from an empty build folder in a fresh clone at commit
3af3368. Before synthesis had ended the checkout was moved to the release commit a42635a, which
changes only ``doc/spec.rst``, ``doc/release.rst`` and ``README.md``, so every stage ran on the
release commit's inputs. These equal release 1.3's (0296f60) file for file, apart from
``Makefile`` (the ``read-gaps`` target in ``make ci``), ``scripts/read_gaps.py`` and the
documents, none of which a flow stage reads. ``make signoff`` ran the flow and the sign-off in
one command; ``signoff run signoff/sittang_demap.toml --release`` ran after it from the same
checkout with its own output folder. Every stage used 8 threads.

Flow
----

The flow took 6,887 s (from the start to the last view written), beside a CI run for its first
25 minutes. Every stage repeated release 1.3's run: the same six delay buffers removed from late
branches, +0.039 ns after repair on the global routes, and the same ECO passes:

::

    eco func: setup 0.049 ns, hold -0.050 ns, 0 slew or capacitance misses
    eco func: 6 tree buffers added below 3 clock buffers
    eco func: 2 tree buffers added beside registers at the end of long leaf wires
    eco func: 8 clock buffers sized up for latency and port spread
    eco func: setup 0.128 ns, hold -0.004 ns, 0 slew or capacitance misses
    eco func: second round

The views equal the committed ones (check ``rebuilt``, 4 of 4), and the record check found all
16 figures equal to those recorded from run route-10c.

Sign-off
--------

``make signoff`` exited 0 after 9,533 s in all, so 2,646 s for the sign-off runs, the seam check
beside them and the own checks. **SIGNOFF PASS**: 32 passed, the lock compared (3 of 3), frozen
and levels not applicable, faults 8 of 8, record 16 of 16. The rotated 256-QAM configuration
passed its goals, 4 of 4, at 45.471 mW.

::

    PASS  lvs          11 of 11 items passed, 965 s
    PASS  drc          3 of 3 items passed, 1028 s
    PASS  faults       8 of 8 items passed, 486 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=44.216 period_ns=7.14 setup_slack_ns=0.12291 hold_slack_ns=0.019224 ...
    SIGNOFF PASS sittang_demap: 32 passed; not applicable: frozen, levels
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=45.471
    seam_pins: all passed
    tolerated skew: lower clk up to 0.651 ns late (hold through u_lower/scan_in[2]), up to 2.327 ns early (setup through u_lower/scan_in[0])
    seam_timing: all passed
    seam_drc: 590 rules on sittang_demap_stack in 26.6 minutes, 0 markers and 16 inside the kit's SRAMs
    5785 of 5785 flops on the chains, 48 spare flops off them
    scan_shift: PASS, 1512 shift cycles on build/flow/6_final.odb
    x_after_reset: PASS, 354 cycles checked, 24 output beats, status_out 5547
    check_port_clear: PASS, 83 port registers held at 0 by the clear in their last gate
    check_floorplan: 0 failures
    pass: insertion delay 2.549 ns, at most 2.700 ns (registers 1.883 to 2.549 ns, mean 2.207 ns)
    pass: skew among port registers 0.408 ns, at most 0.500 ns (1.985 to 2.393 ns, mean 2.218 ns)
    check_reset_paths: PASS, 84 port register inputs, worst slack 4.792 ns at u_input.s_axis_tready$_DFF_PN0_/D over two cycles
    check_pins: all passed
    check_liberty: all corners passed

Every figure of the block equals release 1.3's run (``runs/release_1_3.rst``): setup func
+0.123 / +1.699 / +2.456 ns, shift +20.394, capture +16.509; hold +0.175 / +0.076 / +0.019 ns;
power 44.216 mW (clock network 11.967, registers 19.070, combinational 8.199, SRAMs 4.980) and
45.471 mW; IR drop 0.105% (1.27 mV); 49,485 placed cells, 776,387 um2; 2,576,867 um of signal
wire; Liberty models within 3 ps. Coverage was 99.494% of lines and 99.010% of branches.

The mutant check caught 28 of 30 in the ``all`` draw and 18 of 20 in ``control``. It proved
mutants 1 and 21 of ``all`` and 105 of ``control`` equivalent, set 99 aside by its rule, and
left 6, 19, 96 and 107 undecided. In release 1.3's run and in the CI run below it left 21
undecided as well; which mutants the tool decides within its time limits varies between runs.

Release sign-off
----------------

``signoff run signoff/sittang_demap.toml --release --out build/signoff/release`` started at 07:52
on the same build, after ``make signoff`` had ended. Its log was last read while it was near its
end, with the rotated configuration's goals passed (4 of 4); its verdict, the count of planted
faults caught and its time had not been read when the machine stopped, and the build folder did
not survive. No ``--release`` result is recorded for this build. The ``--release`` run of the
same flow inputs at release 1.3 passed (``runs/release_1_3.rst``).

Other checks on the release GDS
-------------------------------

The stricter antenna deck of the sign-off command's notes (the kit's ``antenna.drc`` with the
driver's own diode left out), run with KLayout apart from the sign-off, on
``build/flow/6_final.gds`` on one core: no marker (0 items in 31 rule categories), 1,160 s.

The kit's extra DRC rules, which the sign-off configuration leaves out, were run on the same
GDS: ``signoff run --only drc`` with its own output folder, from a scratch
clone of a42635a whose configuration had the extra rules switched on and whose build folder was
the release build's. **PASS**: 3 of 3 items, 862 rules, no marker, 2,865 s; the SRAMs are black
boxes in that deck. The committed
configuration keeps them off.

The density rules were not run: they judge metal density after fill, and the block has no fill
of its own (the chip adds it).

Continuous integration
----------------------

``.ci/run`` on a clean clone of a42635a with an empty HOME, beside the release build's flow:
exit 0 after 1,417 s (23.6 min). Its ``signoff`` part gave design 14 of 14, bench 15 of 15,
coverage 3 of 3 and mutants 2 of 2 (survivors 6, 19, 21, 96 and 107); ``read_gaps`` passed with
the figures of run read-gaps-1, and ``check_port_clear`` on the synthesized netlist.
