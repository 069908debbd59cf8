Power of release 1.0
====================

Release 1.0 (commit 0185b8d) repeats the layout of run route-7, and the sign-off command puts
its power at 69.1 mW on the sustained workload at the typical corner. We broke that figure
down by group, by unit, by clock tree cell and by register group, on two workloads, to see
where the power goes before any change for release 1.1.

Both measurements are the command's power check on the same routed database, the fresh-clone
build of the release commit, with its typical extraction (1.20 V, 25 C) and the activity of a
bench run without cell delays on the routed netlist at 7.14 ns:

* ``test=workload``, the sign-off workload (64-QAM full search), from the release build's
  ``signoff run signoff/sittang_demap.toml``.
* ``test=weighted``, rotated 256-QAM with the weighted line search, from the power check alone
  with ``signoff/sittang_demap_rotated.toml`` (commit fb09a66), run from a checkout of 0185b8d
  with that configuration copied in. The RTL, the testbench and the database are the release's.

::

    case workload: 469 input beats, 400 output beats, input stalled 429 cycles
    SIGNOFF clock clk 7.140000 7160

    case weighted: 597 input beats, 280 output beats, input stalled 129 cycles
    case rotated_workload: 381 input beats, 120 output beats, input stalled 1 cycles
    SIGNOFF clock clk 7.140000 8323

Two scripts read the results. ``scripts/power_breakdown.py`` reads the command's output folder
(``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``) and the routed netlist.
``scripts/clock_tree_report.tcl`` reads the routed database with the typical SPEF. The commands
were:

::

    python3 scripts/power_breakdown.py build/signoff/sittang_demap build/flow/6_final.v
    python3 scripts/power_breakdown.py <output folder of the rotated run>

    STAGE_INPUT=build/flow/6_final.odb REPORT_SPEF=build/flow/views/sittang_demap_typ.spef \
      REPORT_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib" \
      openroad -no_init -threads 4 -exit scripts/clock_tree_report.tcl

For the rotated run the script was given the output folder alone. It then reads the netlist
that the command exported there (``layout/final.v``, identical to ``6_final.v``).

Groups
------

The groups are the command's own (``clock_power_mw`` and its neighbours in ``report.json``).
The clock network group contains the tree buffers, the clock load cells and the gates, and the
registers group the flops alone. The sum over every instance in ``power/instances.tsv``
matches ``power_mw`` to the third decimal in both runs.

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off workload (mW)
     - Share
     - Rotated 256-QAM (mW)
     - Share
   * - Clock network
     - 27.632
     - 40.0%
     - 27.517
     - 41.8%
   * - Registers
     - 27.948
     - 40.4%
     - 26.123
     - 39.7%
   * - Combinational
     - 8.542
     - 12.4%
     - 7.651
     - 11.6%
   * - SRAMs
     - 4.978
     - 7.2%
     - 4.487
     - 6.8%
   * - Total
     - 69.100
     -
     - 65.778
     -
   * - Internal, switching, leakage
     - 52.208, 16.880, 0.011
     -
     - 49.707, 16.059, 0.011
     -

The rotated run is 4.8% lower in total. Its clock network is within 0.5% of the sign-off
workload's, because the free-running part of the tree, which carries most of its power,
switches in every cycle whatever the data.

Units
-----

Registers and SRAMs belong to the unit in their instance name. A combinational cell is
attributed by fan-out. It goes to the unit of the nearest register, SRAM or clock gate that it
feeds, found by walking back from their inputs one logic level at a time. A tie at that
distance goes to the unit with most of the nearest registers. Cells that reach only output
ports form their own row. A clock buffer or gate goes to the unit that owns most of the
register and SRAM clock pins below it, and a clock load cell to the unit that owns most of the
pins on the net it loads.

::

    unit                        flops registers   clock combinational  SRAMs   total  share
    u_min_tree                   1132     8.336   7.710         2.797  0.000  18.842  27.3%
    ...
    sum of units                 5776    27.948  27.632         8.542  4.978  69.100
    instances total 69.100 mW, power_mw 69.100 mW (difference +0.000 mW)
    clock network: 1288 buffers 25.424 mW, 31 gates 0.098 mW, 339 clock loads 2.110 mW

.. list-table:: Power by unit in mW, sign-off workload unless marked rotated
   :header-rows: 1

   * - Unit
     - Flops
     - Registers
     - Clock
     - Combinational
     - SRAMs
     - Total, sign-off workload
     - Total, rotated
   * - ``u_input``
     - 179
     - 0.375
     - 0.554
     - 0.008
     -
     - 0.937
     - 0.975
   * - ``u_qdelay``
     - 134
     - 0.327
     - 0.475
     - 0.030
     -
     - 0.832
     - 0.867
   * - ``u_cell_buffer``
     - 291
     - 0.287
     - 0.659
     - 0.057
     - 0.109
     - 1.112
     - 1.356
   * - ``u_config``
     - 71
     - 0.431
     - 0.327
     - 0.002
     -
     - 0.760
     - 0.754
   * - ``u_transform`` without the line search
     - 456
     - 2.542
     - 3.347
     - 0.054
     -
     - 5.943
     - 5.986
   * - ``u_transform.u_line_search``
     - 386
     - 2.341
     - 2.421
     - 0.011
     -
     - 4.773
     - 5.109
   * - ``u_candidates``
     - 433
     - 2.782
     - 2.573
     - 1.268
     -
     - 6.623
     - 6.624
   * - ``u_point_table``
     - 302
     - 1.138
     - 1.591
     - 0.259
     - 4.869
     - 7.858
     - 7.042
   * - ``g_lane[0]``
     - 184
     - 1.488
     - 1.169
     - 0.836
     -
     - 3.493
     - 3.213
   * - ``g_lane[1]``
     - 181
     - 1.497
     - 1.168
     - 0.850
     -
     - 3.515
     - 3.199
   * - ``g_lane[2]``
     - 181
     - 1.467
     - 1.027
     - 0.867
     -
     - 3.362
     - 3.060
   * - ``g_lane[3]``
     - 201
     - 1.581
     - 0.887
     - 0.832
     -
     - 3.300
     - 3.009
   * - ``u_min_tree``
     - 1,132
     - 8.336
     - 7.710
     - 2.797
     -
     - 18.842
     - 17.414
   * - ``u_llr``
     - 398
     - 2.419
     - 2.613
     - 0.557
     -
     - 5.589
     - 5.125
   * - ``u_output_fifo``
     - 1,229
     - 0.792
     - 0.948
     - 0.064
     -
     - 1.804
     - 1.690
   * - ``u_status``
     - 16
     - 0.132
     - 0.162
     - 0.009
     -
     - 0.304
     - 0.303
   * - ``u_reset_sync``
     - 2
     - 0.012
     - 0.000
     - 0.000
     -
     - 0.012
     - 0.013
   * - output ports
     -
     -
     -
     - 0.040
     -
     - 0.040
     - 0.038
   * - Sum
     - 5,776
     - 27.948
     - 27.632
     - 8.542
     - 4.978
     - 69.100
     - 65.778

The minimum trees take 27% of the block in the sign-off workload and 26% in the rotated run,
nearly as much as the four lanes and the candidate generator together (20.3 mW). The transform
and its line search stand idle in 64-QAM, where no line-search register changes at all. They
still draw 10.716 mW there against 11.095 mW in the rotated run, because their 842 flops and
leaf buffers are clocked every cycle in both. Their combinational power is what follows the
workload (0.065 mW against 0.809 mW). The clock column of ``u_reset_sync`` is empty because its
two flops share leaf buffers with larger units.

Clock tree
----------

Every buffer that drives the tree is a ``sg13g2_buf_16``. The block contains 1,392 of them:
1,288 tree buffers (1,276 ``clkbuf_*`` and 12 ``delaybuf_*``), 89 clock load cells and 15
data-path buffers from placement (``place*``). The clock load cells are the tree builder's balancing
loads, whose outputs are left open.

::

    CLOCK TREE OF sittang_demap: 5776 registers, 6 SRAM clock pins
    cell                buffers    gates  clock loads
    sg13g2_buf_16          1288        0           89
    sg13g2_buf_8              0        0           22
    sg13g2_inv_1              0        0          166
    sg13g2_inv_16             0        0            1
    sg13g2_inv_2              0        0           21
    sg13g2_inv_4              0        0           34
    sg13g2_inv_8              0        0            6
    sg13g2_slgcp_1            0       31            0
    total                  1288       31          339

    BY LEVEL (tree cells between the clk port and the cell)
    level  buffers                      gates      clock loads
    0      buf_16 1
    1      buf_16 2
    2      buf_16 3
    3      buf_16 5
    4      buf_16 10                    slgcp_1 3
    5      buf_16 10                    slgcp_1 19 inv_2 1
    6      buf_16 33                    slgcp_1 4
    7      buf_16 111                   slgcp_1 3
    8      buf_16 341                   slgcp_1 2  inv_1 4
    9      buf_16 98                               inv_1 94
    10     buf_16 144                              inv_1 23
    11     buf_16 530                              buf_16 74, inv_1 18, inv_16 1, inv_4 1, inv_8 6
    12                                             buf_16 15, buf_8 22, inv_1 27, inv_2 20, inv_4 33

Level 0 is the buffer at the clk pin. The free-running registers hang from the 530 leaf
buffers of level 11, and the gated registers from leaf buffers at levels 7 to 10. The 1,288
buffers draw 25.424 mW in the sign-off workload, 19.7 uW for each on average, the 339
clock load cells 2.110 mW and the 31 gates 0.098 mW.

A leaf buffer drives register or SRAM clock pins and no other tree cell. There are 931 of
them, with 5,763 clock pins, 6.2 on average. The other 19 clock pins sit on branch nets, and
five of them are SRAM taps.

.. list-table:: Clock pins per leaf buffer
   :header-rows: 1

   * - Clock pins
     - Leaf buffers
     - With clock load cells
   * - 1
     - 1
     - 0
   * - 2
     - 15
     - 15
   * - 3
     - 12
     - 12
   * - 4
     - 153
     - 81
   * - 5
     - 269
     - 89
   * - 6
     - 41
     - 20
   * - 7
     - 27
     - 27
   * - 8
     - 413
     - 0

The clock nets were read from the typical SPEF. Their wire capacitance is 7.4% of the block's
406.801 pF, the same total that ``report.json`` gives as ``wire_capacitance_typ_1p20V_25C_pf``.
Levels are those of the driving cell.

.. list-table:: Clock net capacitance in pF
   :header-rows: 1

   * - Nets
     - Count
     - Wire
     - Pins
   * - driven from the clk port and levels 0 to 7
     - 205
     - 7.137
     - 9.368
   * - driven from level 8
     - 343
     - 8.529
     - 6.272
   * - driven from level 9
     - 98
     - 2.623
     - 3.448
   * - driven from level 10
     - 144
     - 4.441
     - 10.978
   * - driven from level 11
     - 530
     - 7.508
     - 12.558
   * - free-running tree
     - 750
     - 15.771
     - 27.283
   * - behind the gates
     - 570
     - 14.467
     - 15.341
   * - all clock nets
     - 1,320
     - 30.238
     - 42.624

A ``sg13g2_buf_16`` input is 17.05 fF in the typical Liberty, against 2.94 fF for a flop's CLK
pin. The buffer inputs alone are therefore 1,288 x 17.05 fF = 22.0 pF, about half of the pin
capacitance on the clock nets, while the register clock pins are 5,776 x 2.94 fF = 17.0 pF.
A leaf net of eight flops carries about 24 fF of pins and 10 to 20 fF of wire, for a cell that
Liberty allows 4.8 pF.

Registers behind the gates
--------------------------

The 31 clock gates serve 1,889 of the 5,776 flops, and those flops draw 1.489 mW in the sign-off
workload and 1.403 mW in the rotated run. The other 3,887 flops are clocked every cycle and draw
26.459 mW and 24.720 mW. The clock column below is the fraction of cycles with a clock edge at
the flops, and the load column the fraction of cycles in which a flop's output changes, each
the mean over the flops.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Group
     - Gates
     - Flops and buffers per gate
     - Clock, sign-off / rotated
     - Load, sign-off / rotated
   * - ``u_input.g_entry[0..2].word``
     - 3
     - 41, 9
     - 0.022 / 0.039
     - 0.008 / 0.013 to 0.015
   * - ``u_qdelay.g_entry[0..1].word``
     - 2
     - 43, 11
     - 0.033 / 0.059
     - 0.014 / 0.021
   * - ``u_cell_buffer.g_queue[0..3].word``
     - 4
     - 42, 9
     - 0.016 / 0.029 to 0.030
     - 0.007 / 0.011
   * - ``u_cell_buffer.g_read[0].word``
     - 1
     - 42, 11
     - 0.022 / 0.070
     - 0.010 / 0.026
   * - ``u_cell_buffer.g_read[1].word``
     - 1
     - 42, 11
     - 0.044 / 0.048
     - 0.019 / 0.015
   * - ``u_point_table.g_read[0..3].word``
     - 4
     - 64, 27
     - 0.447 / 0.384
     - 0.098 / 0.111 to 0.112
   * - ``u_point_table.write_point``
     - 1 (``u_point_gate``)
     - 32, 9
     - 0.009 / 0.062
     - 0.002 / 0.020
   * - ``u_output_fifo.g_entry[0..14].beat``
     - 15
     - 76, 21
     - 0.000 / 0.000
     - 0.000 / 0.000

The fifteen store entries of the output FIFO, 1,140 flops under 315 buffers, were never
clocked in either run. The bench holds ``m_axis_tready`` high in nearly every cycle, so the
head register (``u_output_fifo.m_axis_tdata``, free-running) takes every beat while the store
stays empty. A flop behind a closed gate costs about 0.25 uW (76 flops, 0.019 mW), while a
clocked flop whose output never changes costs about 6.1 uW
(``u_transform.u_line_search.accumulator_column``, 33 flops, 0.200 mW, load 0.000).

How often the registers load
----------------------------

On average a flop's output changes in 9.0% of the cycles of the sign-off workload and in 7.9%
of the rotated run. The largest free-running groups, from the two outputs of
``scripts/power_breakdown.py``:

.. list-table:: Free-running register groups
   :header-rows: 1

   * - Group
     - Flops
     - Sign-off workload (mW)
     - Load, sign-off
     - Load, rotated
   * - ``u_llr.difference``
     - 276
     - 1.678
     - 0.126
     - 0.069
   * - ``u_min_tree.distance_held``
     - 172
     - 1.655
     - 0.321
     - 0.275
   * - ``u_min_tree.distance_in``
     - 172
     - 1.619
     - 0.321
     - 0.275
   * - ``u_min_tree.min_one``
     - 264
     - 1.613
     - 0.056
     - 0.030
   * - ``u_min_tree.min_zero``
     - 264
     - 1.559
     - 0.113
     - 0.045
   * - ``u_transform.queue_symbol``
     - 196
     - 0.968
     - 0.006
     - 0.005
   * - ``u_llr.llr_data``
     - 72
     - 0.433
     - 0.047
     - 0.033
   * - ``u_candidates.lane_x_i``
     - 48
     - 0.431
     - 0.298
     - 0.358
   * - ``u_output_fifo.m_axis_tdata``
     - 72
     - 0.395
     - 0.014
     - 0.014
   * - ``u_candidates.lane_label``
     - 44
     - 0.346
     - 0.203
     - 0.166
   * - ``u_candidates.lane_x_q``
     - 48
     - 0.346
     - 0.223
     - 0.362
   * - ``u_candidates.context0``, ``context1``, ``context2``
     - 3 x 49
     - 0.256, 0.255, 0.256
     - 0.023
     - 0.019
   * - ``g_lane[0..3].u_lane.label_pipe``
     - 4 x 33
     - 0.248 to 0.255
     - 0.203
     - 0.162 to 0.169
   * - ``u_transform.u_line_search.accumulator_column``
     - 33
     - 0.200
     - 0.000
     - 0.086
   * - ``u_input.beat_data``
     - 32
     - 0.195
     - 0.031
     - 0.046

Every free-running group has a clock edge in every cycle (clock fraction 1.000), and every
gated group fewer, so the activity agrees with the gates found in the netlist.

::

    REGISTER GROUPS: 331 groups, 5776 flops; 1889 flops behind 31 gates draw 1.489 mW, 3887 free-running flops 26.459 mW
    Q changes in 0.090 of cycles on average; 191 free-running groups (1706 flops, 9.912 mW) change in fewer than 5% of cycles

    REGISTER GROUPS: 331 groups, 5776 flops; 1889 flops behind 31 gates draw 1.403 mW, 3887 free-running flops 24.720 mW
    Q changes in 0.079 of cycles on average; 150 free-running groups (2012 flops, 11.023 mW) change in fewer than 5% of cycles

Where the power goes
--------------------

Most of the power is clocking. The clock network and the free-running registers draw 54.1 mW
of the 69.1 mW, 78%, and their share hardly moves with the data. The free-running tree holds
43.1 pF (wire and pins), and charging it once per cycle costs C x V^2 x f = 43.1 pF x 1.44 V^2 x
140 MHz = 8.7 mW. Most of the rest of the 27.6 mW is the internal power of the buffers
themselves, which grows with the size of the cell. The registers load rarely. A flop changes
in under a tenth of the cycles on average, but it pays about 6 uW for its clock pin in every
cycle.

This suggests three things:

* Smaller tree cells. A ``sg13g2_buf_16`` leaf drives about 40 fF, and its own 17.05 fF input
  loads the level above. ``sg13g2_buf_4`` has a 3.70 fF input. The back-end notes (Back end,
  section Clock tree) now describe branches of ``sg13g2_buf_8`` and leaves of
  ``sg13g2_buf_4``, which no routed database has yet measured.
* Fewer or smaller clock load cells. The 339 balancing loads clock nothing and draw 2.110 mW,
  most of it in the 89 of them that are ``sg13g2_buf_16``.
* More clock gates. The transform and the line search (842 flops, 10.716 mW in the sign-off
  workload) stand idle in 64-QAM. ``u_transform.queue_symbol`` and the candidate contexts load
  in under 3% of cycles in both runs, and 1,706 to 2,012 free-running flops change in fewer
  than 5% of cycles. A gate takes the clock pins and the leaf buffers of such a group off most
  cycles. The running minima (``min_one``, ``min_zero``) load in 3% to 11% of cycles, but each
  sits in a one-cycle compare-select loop, and a gate enable would have to come from that
  compare within the same cycle.

Not measured
------------

* Glitch power. The activity comes from a bench run without cell delays, and the command notes
  that glitch power is left out.
* Any corner other than typical, and any activity other than the two bench runs above.
* The attribution by unit is ours, not the command's. Combinational cells go by fan-out to the
  nearest register, and a clock buffer goes whole to the unit with most of the registers below
  it. A buffer that serves several units, in the trunk or at a mixed leaf, is not split.
* The SRAM figures rest on the kit's typical Liberty power tables, as the command uses them.
* The rotated run ran the power check alone and is not a sign-off run.
