Route-4: first ECO on the routed block
======================================

Run route-4 was the first on the fixed outline (die 1,868.64 x 1,168.02 um) and the first with
the ECO stage. The clock-tree script now reads the port constraints and sets the trunk rule
before it chooses the SRAM taps. Placed utilization over the L core was 52.8% (995,697 um2 of
cells and macros over 1,886,143 um2). Routing closed without the ECO:

::

    timing route slow: setup worst slack 0.204 TNS 0.000, hold worst slack 0.146 TNS 0.000 ns
    timing route fast: setup worst slack 2.052 TNS 0.000, hold worst slack 0.003 TNS 0.000 ns

Those figures use nominal extraction and the flow constraints. The ECO stage extracted per
corner and found one miss in the functional mode:

::

    eco: setup 0.123 ns, hold 0.012 ns, 1 slew or capacitance misses
    u_point_table.u_bank3.u_sram/A_DIN[56]    0.60    0.60   -0.00 (VIOLATED)

First ECO
---------

The first version timed the block with the flow constraints, which leave ``test_mode`` free. It
saw -0.350 ns on a path from the point-table write register into the lane inputs that no
sign-off mode has (the functional mode gives that endpoint +0.376 ns). It then ran
``repair_design``, which also buffered seven nets over the fanout limit of 8. The new nets had no
parasitics in a session that holds extracted ones, so the resizer timed them from wire-load
models, and ``fanout15904`` (``sg13g2_buf_1``) ended up driving 0.142 pF at 0.90 ns of slew.
Extracted again, the block missed setup by 1.734 ns (flow constraints) and 0.420 ns (functional
mode). The stage was changed to judge the functional mode and to repair slew, capacitance and
setup by sizing only.

Second ECO and sign-off
-----------------------

The second version raised one driver (``place13368``, ``sg13g2_buf_2`` to ``sg13g2_buf_4``),
added four hold buffers and rerouted 29 nets. Its own extraction then read setup +0.136 ns and
hold +0.053 ns with no miss. The whole ``signoff run`` (``--record``) gave setup +0.190 ns and
hold +0.053 ns in both modes, IR drop 0.156%, 63.55 mW, and no slew miss, but

::

    FAIL  routing      4 of 9 items passed
            fail opens: 46 of 42833 signal nets open: clknet_5_29_0_clk_regs (clkbuf_7_117__f_clk_regs/A
                 on Metal1 at 1155.650 576.655 um does not reach clkbuf_5_29_0_clk_regs/X), ...
            fail rules/Min_Area/Metal3: 64 ...
    FAIL  lvs          10 of 11 items passed
            fail opens: 46 opens: clknet_5_31_0_clk_regs is in 2 pieces, ...
    FAIL  drc          3 of 4 items passed
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (711.99, 353.04)
    FAIL  parasitics   0 of 3 items passed
    SIGNOFF FAIL sittang_demap (not signed off): 23 passed; failed: routing, drc, lvs, parasitics,
                 slack, electrical

The slack and electrical failures were only the stale pending rows of route-3 ("nothing fails
under the pending row"). Every open and rule fault is on a clock-trunk net, which carries the
``CLOCK_TRUNK`` rule. The SPEF of ``5_route.odb`` has no net in pieces, and that of
``5_eco.odb`` has these 46. So the ECO's detailed route, run on a database read back from disk,
rerouted parts of the trunk nets and left them open. The route stage's own antenna rounds, which
run the router in the session that first routed, did not do this.

Diagnosis and fix
-----------------

* The miss that called for the ECO is a slew miss on the point table's write data. On these long
  nets into the SRAMs the extracted slew is up to 1.37 times the global-route estimate (a
  comparison of all 1,548 SRAM inputs), so the route stage's 20% margin was not enough.
* The route stage now raises the driver of every SRAM input whose slew is above 0.42 ns at global
  route (0.595 ns / 1.4), before detailed routing. The ECO stage then finds nothing to repair and
  passes the routed database unchanged.
* The ECO's detailed route on trunk nets stays an open weakness of the ECO stage. It is listed
  in the back-end document, and a rerouting ECO on this block must be checked for opens.

The pending rows of route-3 for setup and slew were removed, since sign-off found nothing under
them. Figures of this run are in ``runs/runs.rst``. DRC and LVS were run on this GDS (main deck,
903 s; LVS 869 s). Of the project's own checks only ``scripts/check_liberty.tcl`` was run on this database. It
failed on every output port (up to 144 ps at ``s_axis_tready`` setup, slow corner), which led to
the fix of the clock-to-output arcs in ``flow/views.tcl`` (see the back-end document).
