ECO reroute: the clock trunk read back from disk
=================================================

Run route-4 was the first in which the ECO stage rerouted. It resized one driver, added four
hold buffers and rerouted 29 nets, and sign-off then found 46 clock-trunk nets open, two M2.b
faults and 109 Min_Area markers on Metal2 to Metal4, all on nets with the ``CLOCK_TRUNK`` rule.
The router itself reported no violation. We reproduced the fault on the route-5 database, found
its cause in the router's reading of stored wires, and changed ``flow/eco.tcl`` so that a
rerouting ECO routes the trunk again. Every run below used 4 threads.

Reproduction
------------

The route-5 database passes the stage unchanged, so a copy of ``5_route.odb`` got a planted
miss. Four drivers of SRAM inputs whose guides share gcells with trunk nets went down from
``sg13g2_buf_4`` to ``sg13g2_buf_2`` (``place11778``, ``place13039``, ``place13299`` and
``place13306``, on the write data and address of the point table and the cell buffers). The stage
then saw

::

    eco: setup 0.151 ns, hold 0.025 ns, 7 slew or capacitance misses

and raised the four drivers back to ``sg13g2_buf_4``, added two hold buffers and rerouted 26
nets. With the committed ``flow/eco.tcl`` the detailed route went

::

    [INFO DRT-0199]   Number of violations = 568.
    [INFO DRT-0199]   Number of violations = 420.
    [INFO DRT-0199]   Number of violations = 417.
    Metal Spacing      118    263     27      8
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.

and the router ended with no violation, as in route-4, but the stage's own check failed:

::

    eco: setup 0.132 ns, hold 0.029 ns, 0 slew or capacitance misses
    eco: check_spef_nets: FAIL, 47 of 42815 nets in pieces: clknet_5_31_0_clk_regs
         clknet_5_27_0_clk_regs clknet_5_28_0_clk_regs clknet_5_29_0_clk_regs ...

All 47 are nets with a non-default rule, and the ten listed first are those that the check lists
first on route-4's extraction. ``clknet_5_29_0_clk_regs`` was not among the touched nets, and its guides in the repaired
database are the same as in ``5_route.odb``. Its wire is not. The router replaced 47 of its 72
paths with 31 new ones, and the 29.4 um Metal2 path at x = 1041.6 um from y = 630.42 to
659.82 um came back as a path of zero length. That leaves ``clkbuf_7_118__f_clk_regs/A`` in a
piece of its own.

Cause
-----

The 420 spacing markers do not come from the ECO. Read back from disk and given to
``detailed_route`` unchanged, the route-5 database gets 416 markers in the first iteration,
where the route stage's session ended with none. Every one is on one of the 71 nets with a
non-default rule (the trunk, ``clk_regs``, ``net15604`` and the ``delaynet_*`` nets):

* 253 between shapes of a single net,
* 118 between such a net's connection to a cell pin and a supply rail on Metal1,
* 45 between such a net and a neighbour.

The database stores each trunk path with its rule, for example on ``clknet_5_0_0_clk_regs``:

::

    path Metal2  rule w400  (117600, 228480) (117600, 238560) ext 200
    path Metal2  rule w400  (117600, 228480) (118080, 228480) ext 200
    path Metal2  rule w400  (118080, 223440) (118080, 228480) ext 200

At 0.4 um this jog is solid. The router's reader of stored wires (``io::Parser::updateNetRouting``
in OpenROAD) skips the rule and gives every path its layer's default width, 0.2 um on Metal2,
so it sees two notches of 0.28 um and reports them at (117.70, 228.28) to (117.98, 228.68). The
route stage's antenna round runs the router again in the session that routed the trunk. On
route-5 its first iteration had 32 spacing markers and none on Metal1, against 416 for the same
wires read from disk, so only a database read back is affected.

The first three iterations of an incremental route leave nets that already have wires alone,
which is why the count stays near 420 there. From the fourth on, the router rips up every net
under a marker, so it rerouted the nets under some 400 markers, nearly all of them trunk nets,
against a copy of the trunk that it takes to be half as wide as the metal. What it wrote back no
longer joins. The M2.b faults of route-4 fit a neighbour placed at the LEF spacing from a trunk
wire that the router took to be 0.1 um narrower on each side.

Fix
---

``flow/eco.tcl`` now removes the wires of every net with a non-default rule together with those
of the touched nets, before the incremental global route ends. The trunk keeps the guides of
the route stage (those of ``clknet_5_29_0_clk_regs`` were unchanged after the ECO) and is routed
again under ``CLOCK_TRUNK`` in the ECO's session, so the router never works on a trunk wire read
from disk. The stage with nothing to repair is unchanged. On the same planted database:

::

    eco: 26 nets to reroute, and 71 trunk nets
    [INFO DRT-0199]   Number of violations = 765.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 0.
    eco: setup 0.153 ns, hold 0.035 ns, 0 slew or capacitance misses
    check_spef_nets: PASS, 42815 nets, none in pieces

One antenna round added three diodes, and the router ended with no violation again. The
database then went through ``make 6_final gds`` and

::

    signoff run signoff/sittang_demap.toml --only routing,lvs,drc,parasitics

    PASS  parasitics   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed, 885 s
    PASS  drc          3 of 3 items passed, 917 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed stage
     - Trunk rerouted
   * - Nets rerouted
     - 26
     - 26 and 71 trunk nets
   * - Router violations, first iteration
     - 568
     - 765
   * - Router violations, end
     - 0
     - 0
   * - Nets in pieces (``check_spef_nets.py``)
     - 47 of 42,815
     - 0 of 42,815
   * - Setup slow, hold fast, stage extraction (ns)
     - +0.132, +0.029
     - +0.153, +0.035
   * - Sign-off routing, LVS, DRC, parasitics
     - not run
     - pass
   * - Stage time, extraction and ECO
     - 54 s and 2,484 s
     - 33 s and 2,227 s

The routed wire came to 2,311,813 um, against 2,312,082 um after the route stage.

Not checked
-----------

The fixed stage was run as the two commands of the ``5_eco`` recipe with the environment that
``make`` exports, and its database was then handed to ``make 6_final gds``. Sign-off ran only
the four groups above, so slack at every corner, clock latency and skew, and the project's own
checks were not judged after the trunk reroute. The views, the kit's extra DRC rules and density
were not run. The failing reproduction was not taken through sign-off, and its opens rest on the
stage's own check. No rerouting ECO has yet been run on an unplanted database.
