Release 1.1 run
===============

The release run builds the release commit 899313d from an empty build folder and signs it off.
It ran on one machine beside the development builds, with 8 threads for the flow.

How the build was made
----------------------

The clone was made at commit 6406023 with an empty build folder, and ``make build/flow/6_final.gds
views`` started there. While its route stage ran, the clone was advanced to ab3d0b1, whose only
change to a built input is ``flow/eco.tcl`` (the clock latency sizing); the ECO stage read that
script when it began, after the advance. Once the flow had ended (1 h 53 min, beside two other
runs), the clone was advanced to the release commit 899313d, which changes only the views,
``runs/`` and the documents, none of them read by a stage, so ``make signoff`` rebuilt nothing
and went straight to the checks. No stage was run twice and no built file was copied in.

The build repeats route-8's final database, which a second clone built in the same way from an
empty folder: the routed netlist and the LEF abstract are byte-identical, and ``strmcmp`` finds
no difference between the two GDS files (their bytes differ in the time stamp only).

make signoff
------------

``make signoff`` at 899313d on that build gave **SIGNOFF PASS**: 31 passed, with the lock,
frozen and levels not applicable (the clone stood where no lock is found). The record check
compared the build with the figures that route-8's clone had written into ``runs/signoff.csv``
and passed, 16 of 16. The rotated 256-QAM configuration passed its goals, 4 of 4. Every own
check passed on the same build. The sign-off and the checks took 2,295 s, and the flow before
them 6,784 s.

::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=43.925 period_ns=7.14 setup_slack_ns=0.1582 hold_slack_ns=0.025034 ...
    SIGNOFF PASS sittang_demap: 31 passed; not applicable: lock, frozen, levels
    figures: ... power_mw=45.304
    SIGNOFF PARTIAL sittang_demap_rotated (not signed off): 4 passed; not run: ...
    scan_shift: PASS, 1510 shift cycles on build/flow/6_final.odb
    x_after_reset: PASS, 356 cycles checked, 24 output beats, status_out 5547
    figure: utilization 56.42% over the L core (1886143 um2), 53% when the outline was fixed
    pass: insertion delay 2.449 ns, at most 2.700 ns (registers 1.892 to 2.449 ns, mean 2.123 ns)
    pass: skew among port registers 0.328 ns, at most 0.500 ns (1.943 to 2.271 ns, mean 2.151 ns)
    check_pins: all passed
    pass: slow: 165 ports and 330 checks compared, worst difference 3 ps at status_out[6] setup (limit 125 ps), 0 misses
    pass: typ: 165 ports and 330 checks compared, worst difference 2 ps at status_out[6] setup (limit 76 ps), 0 misses
    pass: fast: 165 ports and 330 checks compared, worst difference 2 ps at status_out[12] setup (limit 51 ps), 0 misses

The rotated configuration's verdict is PARTIAL by design, since it runs only the checks that
its figures need; its goals are the release's bound on that run.

signoff run --release
--------------------

``signoff run signoff/sittang_demap.toml --release`` on that build, from a checkout of 899313d
beside the lock whose build folder is a link to the clone's, gave **SIGNOFF PASS** in 1,670 s:

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  faults       9 of 9 items passed, 477 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittang_demap: 32 passed; not applicable: frozen, levels

Nothing was open in ``signoff/pending``. The three faults planted only at a release (an inverted
scan link, a weak clock root and a late output arc) were caught with the other six.

Extra rules and the antenna probe
---------------------------------

The kit's extra DRC rules, which the configuration leaves out above 10,000 cells, ran once on
route-8's GDS of ab3d0b1 (the same layout, by ``strmcmp``) in a scratch checkout with
``extra_rules = true`` and ``signoff run --only drc`` with its own output folder: **PASS**, 3 of
3, in 3,359 s. The density rules were not run.

The stricter copy of the kit's antenna deck from the sign-off command's notes, which is not part
of sign-off, marked one net on that GDS, as on route-8's GDS of 6406023: two gates at x =
760.6 um, y = 122.2 to 124.8 um, beside the pins of cell buffer 1's SRAM, at a cumulative ratio of
209.9 from Metal1 to Metal3 (Metal3 196.7, Metal2 12.4, Metal1 0.9) against the rule's 200. The
same net counts again on the layers above, which add no area. The kit's deck and sign-off pass
it, and the command's notes let a ratio up to 220 stand in this copy (32 min on one core).

Figures
-------

The release build's figures, from the ``make signoff`` run above (ns unless named):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func (7.14 ns)
     - +0.158 / +1.557 / +2.372
     - +0.148 / +0.072 / +0.025
   * - shift (40 ns)
     - +20.218 / +21.617 / +22.432
     - +0.148 / +0.072 / +0.025
   * - capture (40 ns)
     - +15.107 / +18.638 / +20.669
     - +0.148 / +0.072 / +0.025

* Power at the typical corner: 43.925 mW on the sign-off workload (clock network 11.858,
  registers 18.995, combinational 8.093, SRAMs 4.978) and 45.304 mW on the rotated 256-QAM run
  (13.315, 20.096, 7.407, 4.487), against the goals of 58.7 and 55.91 mW.
* Static IR drop 0.092% (1.11 mV) on the worse rail. DRC of the main deck clean (590 rules),
  LVS clean (11 of 11), router and antenna checks clean, 0 of 48,205 signal nets open.
* Worst clock-pin slew 108.5 ps at the typical corner. Insertion delay 2.449 ns and port-register
  spread 0.328 ns at the slow corner (``make check-clock``).
* Mutants 28 of 30 and 18 of 20 caught; survivors 19, 21, 96 and 110, as on route-8
  (``doc/verification.rst``). Gate-level simulation passes on both netlists from three random
  starts and from all ones, equivalence and the RTL comparison pass, coverage passes.
* 40,624 cells and 5,783 flops in the scan netlist; 48,381 placed cells with 765,258 um2 of cell
  area; 2,498,505 um of signal wire.
