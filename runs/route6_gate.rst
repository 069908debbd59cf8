Route-6: the line search at the global-route gate
=================================================

Run route-6 was the first flow run on the RTL with the weighted line search (commit e37f67a),
on the outline fixed at RTL freeze. The scan netlist grew from 35,731 to 41,239 cells, and the
placed utilization over the L core from 52.8% to 56.9% (``make check-floorplan``). Placement and
the clock tree met setup with the estimate:

::

    timing flow slow: setup worst slack 0.055 TNS 0.000, hold worst slack 0.128 TNS 0.000 ns
    timing cts slow: setup worst slack 0.026 TNS 0.000, hold worst slack 0.143 TNS 0.000 ns

Global routing ended with no overflow (Metal2 54%, Metal3 56%), but the route stage stopped at its
gate before detailed routing:

::

    timing route slow: setup worst slack -6.895 TNS -192.577, hold worst slack 0.085 TNS 0.000 ns
    [INFO RSZ-0094] Found 467 endpoints with setup violations.
           0* | ... |   -2.819 | ... | u_transform.u_line_search.held$_DFF_PN0_/D
        final | ... |   -0.430 | ... | u_transform.u_line_search.offset_i\[16\]$_DFFE_PN0P_/D
    timing route slow: setup worst slack -0.546 TNS -1.733, hold worst slack 0.136 TNS 0.000 ns
    Error: route.tcl, 109 setup slack -0.546 ns at global route is below -0.300 ns; detailed routing not started

Route-5 had +0.018 ns at the same point.

Diagnosis
---------

We timed the saved ``5_global_route.odb`` again with the route stage's layer parasitics. The
misses fall in three families, all in or next to the new logic:

* The transform's 25-bit sum ``turned`` feeds the line search, which adds 1408 to ``turned >>> 8``
  and registers it as ``offset_i`` or ``offset_q``. Two carry chains in one cycle leave about
  1.3 ns for wires, and one net of that path, from (157.9, 412.0) to (165.6, 521.6) um, detours
  round an SRAM at 0.33 pF (3.3 ns before repair).
* ``u_candidates.context0`` and the other read registers load under ``issue``, which comes from
  the transform's queue and fans out through a buffer tree to their enables, then over long
  wires (-0.83 ns before repair).
* ``held`` and ``sym_ready``: the queue head's valid flag goes to the candidate generator,
  whose read 0 releases the held symbol in the line search, which blocks the transform's input
  in the same cycle (-0.67 and -0.27 ns before repair).

The transform and line search cells were placed from x = 10 to 1,157 um and the candidate
generator from x = 284 to 1,000 um, so these paths cross the logic band and pass SRAMs that
signals may not cross. The placement estimate does not see such detours, which is why
placement and the clock tree still met setup.

Fix
---

The next run takes a carry chain out of the offset cycle, drives the read registers' loads from
fewer places, and releases the held symbol from a register, so that none of the three families
keeps a round trip or two adders in one cycle. Detailed routing, ECO, sign-off and the views
were not run on route-6.
