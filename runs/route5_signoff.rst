Route-5: sign-off pass
======================

Run route-5 repeated route-4 from the same placement (fixed outline, 52.8% over the L core) with
the SRAM input drivers sized at global route. The first of three sizing rounds found 86 SRAM
inputs above 0.42 ns and raised 46 drivers, mostly ``place*`` buffers from ``sg13g2_buf_2`` to
``sg13g2_buf_4``. Two inputs stayed above, both behind an ``sg13g2_o21ai_1`` with no stronger
cell, and they came out within the macro's limit once extracted.

::

    timing route slow: setup worst slack 0.018 TNS 0.000, hold worst slack 0.098 TNS 0.000 ns
    timing route fast: setup worst slack 2.094 TNS 0.000, hold worst slack 0.028 TNS 0.000 ns

Global routing had no overflow. Detailed routing went from 10,841 violations to none, and one
antenna round added 47 diodes and left none. Extracted with nominal rules, the routed block had
setup +0.238 ns and hold +0.016 ns at the fast corner (flow constraints). The ECO stage then
judged it per corner in the functional mode and passed it unchanged:

::

    eco: setup 0.151 ns, hold 0.025 ns, 0 slew or capacitance misses
    eco: nothing to repair, the routed database passes unchanged

A first attempt of that stage ended in an error (a top-level ``return`` in ``flow/eco.tcl``
after the database was written), and the stage was run again after the fix of commit 6990d86.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit 6990d86 (the views as in commit 95b729c):

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 987 s
    PASS  lvs          11 of 11 items passed, 988 s
    figures: ... cell_area_um2=7.1725e+05 wire_length_um=2.3121e+06 power_mw=63.875 period_ns=7.14
             setup_slack_ns=0.17321 hold_slack_ns=0.025344 ...
    SIGNOFF PASS sittang_demap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - slow 1.08 V 125 C
     - +0.173
     - 0
     - +0.170
   * - func
     - typ 1.20 V 25 C
     - +1.600
     - 0
     - +0.100
   * - func
     - fast 1.32 V -40 C
     - +2.385
     - 0
     - +0.025
   * - shift
     - slow
     - +20.233
     - 0
     - +0.169
   * - shift
     - typ
     - +21.660
     - 0
     - +0.100
   * - shift
     - fast
     - +22.445
     - 0
     - +0.025

Other figures: static IR drop 0.156% (1.87 mV) on the worse rail, 63.87 mW on the sustained
workload at the typical corner (24.6 mW of it in the clock network), clock latency 1.924 ns,
port-register skew 0.227 ns and clock slew 73.7 ps as sign-off measures them, 717,245 um2 of
cells, 2,312,082 um of wire, 0 router violations and 0 DRC faults. The kit's extra DRC rules and
the density rules were not run, as the configuration sets for a design of this size.

The project's own checks, run by the same ``make signoff``, all passed:

::

    scan_shift: PASS, 1400 shift cycles on build/flow/6_final.odb
    x_after_reset: PASS, 356 cycles checked, 24 output beats, status_out 5547
    check_floorplan: 0 failures            (utilization 52.79% over the L core)
    pass: insertion delay 2.414 ns, at most 2.700 ns (registers 1.839 to 2.414 ns, mean 2.021 ns)
    pass: skew among port registers 0.418 ns, at most 0.500 ns
    check_pins: all passed
    pass: slow: 165 ports and 330 checks compared, worst difference 3 ps at scan_out[4] setup (limit 99 ps), 0 misses
    pass: typ: ... worst difference 2 ps ... (limit 62 ps), 0 misses
    pass: fast: ... worst difference 2 ps ... (limit 50 ps), 0 misses

Still open outside the command: the weighted strips of rotated 256-QAM (a known functional
miss) and the planned cell count, both in ``signoff/pending``.

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 10b23e5, with an empty build folder and without
``--record``, rebuilt the block from synthesis in 5,718 s in all and repeated route-5 exactly:
the same global-route, ECO and sign-off figures, ``PASS record 15 of 15 items passed`` against
``runs/signoff.csv``, and ``SIGNOFF PASS sittang_demap: 29 passed``. The lock check was not
applicable in that clone, which lies outside the project's workspace. Every own check passed
again.
