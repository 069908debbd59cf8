Release 1.0: clean-checkout run
===============================

The release commit is 0185b8d. It was cloned into a new folder with an empty build folder and
built with ``make signoff FLOW_THREADS=8``: the flow to GDS, the views, ``signoff run
signoff/sittang_demap.toml`` and the project's own checks. ``signoff run
signoff/sittang_demap.toml --release`` then ran on that build from a second clone of the same
commit, placed beside the project's other checkouts so that the lock was compared too. The
machine had 15 cores and nothing else ran at 8 threads beside the flow; the extra DRC rules and
the layout comparison below ran on one core each while sign-off ran.

Flow
----

Every stage repeated run route-7 (commit 9d68451) exactly: the route log matches line for line
apart from times and memory, the ECO took the same steps, the routed netlist is byte-identical,
and ``strmcmp`` finds no difference between the two GDS files (exit status 0; they differ only
in the time stamps of 132 cell headers).

::

    eco: setup -0.109 ns, hold -0.037 ns, 0 slew or capacitance misses
    eco: 78 nets to reroute, and 68 trunk nets
    eco: setup 0.047 ns, hold 0.031 ns, 0 slew or capacitance misses
    check_spef_nets: PASS, 48542 nets, none in pieces

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
   * - synthesis, floorplan and grid
     - about 2 min
   * - global placement, detailed placement
     - 240 s, 108 s
   * - clock tree
     - 128 s
   * - route (global route, repair, detailed route, antennas)
     - 3,418 s
   * - ECO
     - 821 s
   * - GDS (6_final.gds written)
     - 1 h 22 min after the start
   * - views, sign-off run and own checks
     - 41 min (sign-off's slowest checks: lvs 1,032 s, drc 1,066 s, then faults 224 s)
   * - ``make signoff`` in all
     - 7,344 s (2 h 2 min), exit status 0

``make signoff``
----------------

::

    N/A   lock         (no lock beside this clone, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    ...
    PASS  faults       5 of 5 items passed, 224 s
            note: 3 faults are planted only at a release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittang_demap: 31 passed; not applicable: lock, frozen, levels

The lock line is shortened above. The lock was not applicable in this clone only because of
where the clone stood; the ``--release`` run below compared it. The own checks:

::

    scan_shift: PASS, 1508 shift cycles on build/flow/6_final.odb
    x_after_reset: PASS, 356 cycles checked, 24 output beats, status_out 5547
    check_floorplan: 0 failures
    pass: insertion delay 2.230 ns, at most 2.700 ns (registers 1.545 to 2.230 ns, mean 1.750 ns)
    check_clock: all passed
    check_pins: all passed
    pass: slow: 165 ports and 330 checks compared, worst difference 3 ps at scan_out[5] setup (limit 110 ps), 0 misses
    pass: typ: 165 ports and 330 checks compared, worst difference 3 ps at status_out[7] setup (limit 67 ps), 0 misses
    pass: fast: 165 ports and 330 checks compared, worst difference 3 ps at scan_out[4] setup (limit 50 ps), 0 misses
    check_liberty: all corners passed

The search proof is not part of ``make signoff``; it runs in ``make ci`` and in the faults check.

``signoff run --release``
-------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    ...
    PASS  mutants      2 of 2 items passed, 269 s
            note: survivor 20 (all): rtl/demap_line_search.sv:80: bit 1 of ... stuck at 0 ...
            note: survivor 99 (control): rtl/demap_qdelay.sv:112: u_input.item_config stuck at 0 in '~item_config', ...
    ...
    PASS  lvs          11 of 11 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 1138 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 460 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittang_demap: 32 passed; not applicable: frozen, levels

The run took 1,613 s. Every figure matched ``runs/signoff.csv`` (setup slack 0.069 ns, hold
slack 0.031 ns, power 69.1 mW, cell area 7.9734e+05 um2, wire 2.524 m). The mutant draw of this run
left survivors 20 and 99, where the ``make signoff`` run left 20 and 113; all three are shown
equivalent in ``doc/verification.rst``.

Extra DRC rules
---------------

The kit's extra rules ran once on the release GDS, in a scratch checkout of 0185b8d with
``extra_rules = true`` under ``[decks]`` and the release build's database and GDS
(``signoff run signoff/sittang_demap.toml --only drc``, its own output folder):

::

    PASS  drc          3 of 3 items passed, 2980 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Stricter antenna probe
----------------------

The sign-off command's notes give a stricter copy of the kit's antenna deck, which counts a
driver's diffusion only on the layers that join it to the gate. It is not part of sign-off, and
the kit's own deck passes this GDS. On route-7's GDS (the same layout) it ran in 22 min on one
core and marked one net: two gates 0.2 um east of the ``A_DIN[55]`` pin of point-table bank 1's
SRAM, at x = 1,765.6 um, y = 1,098 um, with a cumulative ratio of 208.2 from Metal1 to Metal4
(Metal3 137.9, Metal2 55.3, Metal4 14.1) against the rule's 200. The same net counts again on
Metal5, TopMetal1 and TopMetal2, which add no area. The sign-off command's notes say that a ratio
up to 220 in this copy may stand; the net is listed in the release note's known limits.
