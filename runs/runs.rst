Runs
====

One row per flow run that decided something. WNS and TNS are setup figures of the worst mode
at the slow corner, hold is the worst hold slack over both corners, all in ns. Placement
figures use ideal clocks and estimated wires. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - before 204c64e
     - detailed placement
     - -0.792
     - -28.508
     - 0.000
     - not run
     - not run
     - not recorded
     - ``place_read_registers.rst``
   * - place-2
     - 204c64e
     - detailed placement
     - +0.123
     - 0.000
     - +0.043
     - not run
     - not run
     - 649,965
     - ``place_read_registers.rst``
   * - route-1
     - 204c64e
     - global route
     - not reported
     - not reported
     - not reported
     - 398
     - not run
     - about 650,000
     - ``route_south_arm.rst``
   * - route-2
     - ca0f3dd, with an earlier ``flow/route.tcl``
     - sign-off
     - -1.350
     - -13.68
     - met
     - 0
     - 0 (router); deck: see record
     - 714,531
     - ``route_south_arm.rst``, ``signoff_first.rst``
   * - route-3
     - cde30e4
     - sign-off
     - -0.241
     - -0.262
     - met
     - 0
     - 0 (router), 0 (deck)
     - 715,740
     - ``signoff_route3.rst``
   * - route-4
     - 4f28ae3
     - sign-off
     - +0.190
     - 0
     - +0.053
     - 0
     - 110 (router, after the ECO), 2 (deck); 46 opens
     - 717,125
     - ``route4_eco.rst``
   * - route-5
     - 6990d86
     - sign-off, SIGNOFF PASS
     - +0.173
     - 0
     - +0.025
     - 0
     - 0 (router), 0 (deck)
     - 717,245
     - ``route5_signoff.rst``
   * - eco-reroute
     - 90bed6f with the trunk reroute of ``flow/eco.tcl``, on a copy of route-5 with four
       drivers downsized
     - ECO to GDS, sign-off routing, LVS, DRC and parasitics
     - +0.153 (ECO extraction)
     - 0
     - +0.035
     - not reported
     - 0 (router), 0 (deck)
     - not measured
     - ``eco_reroute.rst``
   * - route-6
     - e37f67a
     - global route, stopped at the -0.3 ns gate
     - -0.546
     - -1.733
     - +0.025
     - 0
     - not run
     - not measured
     - ``route6_gate.rst``
   * - route-7
     - 9d68451
     - sign-off, SIGNOFF PASS
     - +0.069
     - 0
     - +0.031
     - 0
     - 0 (router), 0 (deck)
     - 797,338
     - ``route7_signoff.rst``
   * - release-1.0
     - 0185b8d
     - sign-off from a fresh clone, SIGNOFF PASS; ``--release`` PASS
     - +0.069
     - 0
     - +0.031
     - 0
     - 0 (router), 0 (deck), 0 (extra rules)
     - 797,338
     - ``release_1_0.rst``
   * - capture-1.0
     - 0185b8d, with the capture SDC of fb09a66
     - timing and crossings of release 1.0's database in three modes, pass
     - +0.069
     - 0
     - +0.031
     - not run
     - not run
     - 797,338
     - ``capture_release_1_0.rst``
   * - route-8, first tree
     - 4a2b63c
     - global route, stopped during repair; tree stage 2.025 to 2.647 ns of insertion
     - -8.389 before repair
     - -235.0
     - -0.161
     - not measured
     - not run
     - not measured
     - ``route8.rst``
   * - route-8a
     - c6c2cd9
     - sign-off, FAIL: one clock-pin slew (159.4 ps), a fault patch that no longer applied
     - +0.209
     - 0
     - +0.031
     - 0
     - 0 (router), 0 (deck)
     - 765,771
     - ``route8.rst``
   * - route-8b
     - 6406023
     - sign-off PASS; own clock check FAIL (insertion 2.876 ns, port spread 0.658 ns)
     - +0.185
     - 0
     - +0.032
     - 0
     - 0 (router), 0 (deck)
     - 765,793
     - ``route8.rst``
   * - route-8c
     - ab3d0b1
     - the checks of the record, rotated power, own clock and Liberty checks, pass
     - +0.158
     - 0
     - +0.025
     - 0
     - not run
     - 765,258
     - ``route8.rst``
   * - release-1.1
     - 899313d
     - sign-off from a fresh clone, SIGNOFF PASS; ``--release`` PASS (32 passed, faults 9 of 9, record 16 of 16)
     - +0.158
     - 0
     - +0.025
     - 0
     - 0 (router), 0 (deck), 0 (extra rules)
     - 765,258
     - ``release_1_1.rst``
   * - seam-1.1
     - 899313d build, checks of 3ceea2d
     - ``make seam`` on release 1.1's views: stacked DRC no marker outside the kit's SRAMs, 24 of 24 seam pins, crossings tolerate 0.615 ns late and 2.471 ns early
     - +2.471 (seam, func slow)
     - 0
     - +0.616 (seam, fast)
     - not run
     - 0 (kit deck, stack)
     - 765,258
     - ``seam_release_1_1.rst``
   * - route-9a
     - 74a9b82
     - placement with spares; scan shift FAIL (a tie net named like its tie cell), stopped in detailed routing
     - +0.117 (placement)
     - 0
     - +0.053
     - 0
     - not run
     - not measured
     - ``route9.rst``
   * - route-9b
     - be5907c
     - ECO, functional pass left -0.040 ns (``u_transform.queue_done[0]``)
     - -0.040
     - -0.040
     - +0.036
     - 0
     - 0 (router)
     - not measured
     - ``route9.rst``
   * - route-9c
     - c5e195b
     - ECO with 0.07 ns more margin, functional pass left -0.027 ns on the same path
     - -0.027
     - -0.027
     - +0.036
     - 0
     - 0 (router)
     - not measured
     - ``route9.rst``
   * - route-9d
     - b314582, second ECO round by hand
     - recorded checks pass (+0.087 ns, 43.906 mW); whole sign-off FAIL: grid and ir (spare supplies on no net)
     - +0.087
     - 0
     - +0.036
     - 0
     - 0 (router), 0 (deck)
     - 773,889
     - ``route9.rst``
   * - release-1.2
     - b8fe311
     - sign-off from a fresh clone, SIGNOFF PASS; ``--release`` PASS (32 passed, faults 10 of 10, record 16 of 16); seam passes
     - +0.087
     - 0
     - +0.036
     - 0
     - 0 (router), 0 (deck), 0 (extra rules)
     - 773,889
     - ``release_1_2.rst``
   * - route-10a
     - before 0fd5888
     - global route, stopped: tree stage put 656 registers at up to 2.744 ns behind five delay buffers
     - +0.055
     - 0
     - +0.074
     - 0
     - not run
     - not measured
     - ``route10.rst``
   * - route-10b
     - before 0fd5888, tree fix
     - global-route gate: -0.628 ns after SRAM input sizing and antenna repair
     - -0.628
     - -8.498
     - +0.027
     - 0
     - not run
     - not measured
     - ``route10.rst``
   * - route-10c
     - 2e56192 to 9f82324
     - sign-off PASS (31 passed, faults 8 of 8), seam and own checks pass, figures recorded
     - +0.123
     - 0
     - +0.019
     - 0
     - 0 (router)
     - 776,387
     - ``route10.rst``
   * - release-1.3
     - 0296f60
     - sign-off from a fresh clone, SIGNOFF PASS (32 passed, record 16 of 16, faults 8 of 8); ``--release`` PASS (32 passed, faults 12 of 12, record 16 of 16); seam passes
     - +0.123
     - 0
     - +0.019
     - 0
     - 0 (router), 0 (stricter antenna deck)
     - 776,387
     - ``release_1_3.rst``
   * - release-1.3.1
     - a42635a
     - sign-off from a fresh clone, SIGNOFF PASS (32 passed, record 16 of 16, faults 8 of 8), every figure equal to release-1.3; ``--release`` verdict not read (build folder lost); seam passes
     - +0.123
     - 0
     - +0.019
     - 0
     - 0 (router), 0 (stricter antenna deck), 0 (extra rules)
     - 776,387
     - ``release_1_3_1.rst``
