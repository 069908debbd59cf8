Floorplan
=========

The block is an L. Its bounding box is 1.6 times as wide as it is tall, and the south-east corner
is cut away by 30% of the width and 35% of the height for the neighbouring L1-signalling decoder.
Four instances stand in one column of the chip, so the status and scan pins on the north edge sit
at exactly the x of their partners on the south edge, and the west and east pins keep the same
offsets in every instance.

The die is a polygon in the database, so the notch is outside the block for every tool that
reads the outline. We also put routing obstructions on every layer over the notch, so that a
tool that only reads the bounding box keeps out of it as well.

Outline
-------

Utilization is the placed standard-cell area plus the macro area over the L-shaped core. The
core is the die inset by 10.08 um on the west and east (21 sites) and 11.34 um on the south and
north (three rows), so its notch has exactly the die's notch size. With die height H and width
1.6 H the core area is

    A = (1.6 H - 20.16)(H - 22.68) - 0.3 x 1.6 H x 0.35 H

and the floorplan stage solves this for the area that 53% needs, then rounds H up to whole rows
and W to whole sites.

The area comes from the scan netlist, which is the synthesized netlist without the ABC buffers,
with one tie cell per tied pin and with every flop replaced by its scan version. Placement then
adds the timing-driven buffers of global placement, port buffers, electrical repair and hold
delay cells. We measured that growth as 7% and size the core for it (``PLACE_AREA_GROWTH`` in
``flow/stages.mk``), so that the placed design lands on 53%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Scan netlist cell area
     - 609,980 um2 (35,731 cells)
   * - Macro area
     - 343,656 um2 (2 x 70,850 + 4 x 50,489)
   * - Core area for 53% with 7% growth
     - 1,879,877 um2
   * - Die
     - 1,868.64 x 1,168.02 um
   * - Notch
     - 560.64 x 412.02 um (30.0% x 35.3%)
   * - L-shaped core
     - 1,886,143 um2
   * - Placed utilization
     - 52.8% (652,041 um2 of cells, run route-4)
   * - Die area, as sign-off reports it (bounding box)
     - 2,182,609 um2

The outline is fixed since RTL freeze. The floorplan stage still derives the outline from the
netlist and prints it, but uses ``DIE_WIDTH`` and ``DIE_HEIGHT`` from ``flow/stages.mk``
(1,868.64 x 1,168.02 um), which were taken from the derived outline of the frozen netlist. Run
route-4 was the first on the fixed outline, and its placement gave 52.8% over the L-shaped
core.

The weighted line search came into the RTL after freeze, and the outline, notch, pins and macro
places stayed as they were. The scan netlist grew to 679,681 um2 (40,885 cells), and the
placement of run route-7 reached 56.6% over the L-shaped core. The table above keeps the
frozen netlist's figures, from which the outline was derived, and utilization is reported as
measured from here on.

Macros
------

The macros are placed by a query on their master names, in the order of their instance names.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_point_table.u_bank0.u_sram``
     - R0
     - 10.08, 1,092.32
     - south, into the band
   * - ``u_point_table.u_bank1.u_sram``
     - R0
     - 1,074.08, 1,092.32
     - south, into the band
   * - ``u_point_table.u_bank2.u_sram``
     - MX
     - 10.08, 423.36
     - north, into the band
   * - ``u_point_table.u_bank3.u_sram``
     - MX
     - 1,074.08, 423.36
     - north, into the band
   * - ``u_cell_buffer.u_buffer0.u_sram``
     - MX
     - 10.08, 11.34
     - north, into the south arm
   * - ``u_cell_buffer.u_buffer1.u_sram``
     - MX
     - 701.44, 11.34
     - north, into the south arm

Banks 0 and 1 sit flush with the north core edge and banks 2 and 3 flush with the core edge
above the notch, each pair flush with the west and east core edges. The logic band between the
rows is 604.6 um tall. It holds the transform and candidate generator at the west, the lanes in
the middle with lane l near bank l, and the minimum trees, LLR stage and output FIFO at the east
beside the LLR pins. Bank 3 overhangs the south arm by 224 um.

The gap between the banks of a row is the core width less two banks, 1,848.48 - 2 x 784.48 =
279.5 um. It carries the status and scan pins, the paired-symbol bus from the south arm to the
band and a branch of the clock, about 150 nets, which need about 60 um. The two-row plan holds
while the gap is at least that, which is the case for any placed cell area above 0.43 mm2.

The south arm is 1,287.8 um wide and 412.0 um tall. The two cell buffers stand side by side
along its south edge, one at the west core edge and one against the notch, both MX with their
pins facing north into the arm. Each buffer brings 157 functional pins and 109 tied test pins
to its north edge, and its 48 read registers stand at the pins. The 281 um between the buffers
and bank 2 hold the input stage, the Q-delay unit and the configuration logic, with the west
input pins at their west end.

The plan stacked the two buffers at the west with their pins facing a shared 41.6 um channel.
Global routing of that floorplan overflowed on 398 edges, most of them in and around the
channel, where 532 pins met 99 Metal3 tracks (run route-1 in ``runs/``). Side by side, each
buffer has the whole arm in front of its pins, and global routing finished with no overflow.

Every macro has a 5 um halo on all sides, where rows are cut. Outside the halo on the pin side
stand the read registers, which the flow moves to their pins after global placement, and the
delay cells that hold repair puts on the SRAM inputs.

Pins
----

The pin order is written in ``flow/pin_order.cfg``, one group a line: the edge, an anchor in the
floorplan, the pitch and the pins in order. West and east pins run south to north on Metal3 at
1.68 um (four tracks), north and south pins west to east on Metal2 at 2.4 um (five tracks).
Every pin is snapped to its layer's track, so equal settings give equal positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Centre
   * - west
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``
     - between the upper cell buffer and bank 2, y = 276.8 um
   * - west
     - ``clk``
     - middle of the logic band, y = 790.0 um
   * - west
     - ``rst_n``, ``scan_en``, ``test_mode``
     - 40 um below the clock
   * - east
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tready``
     - middle of the logic band, y = 790.0 um
   * - north
     - ``status_in``, ``scan_in``
     - middle of the bank gap, x = 934.3 um
   * - south
     - ``status_out``, ``scan_out``
     - the same x as on the north edge

The 42 input pins need 69 um of the 133 um beside the input stage, the 79 output pins 131 um of
the band, and the 24 pins on each of the north and south edges 55 um of the gap. The south pins stay within the
south edge's first 70%, well clear of the notch.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Purpose
   * - Metal1
     - 0.44 um followpins on every row
     - cell rails
   * - Metal5
     - 2.0 um straps, VDD and VSS 5 um apart, a pair every 10 um
     - across the SRAMs' Metal4 supply pins
   * - TopMetal1
     - 2.2 um stripes every 75.6 um
     - the block's supply pins

The SRAMs bring ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up as vertical Metal4 bars. ``VDD!`` covers
the lower 38.8 um of the macro and ``VDDARRAY!`` the top part above 45.5 um, so straps every
10 um cross every supply bar in either orientation. The straps join the TopMetal1
stripes above, and the followpins join them through via stacks. TopMetal2 is left free for the
chip, which reaches the block's TopMetal1 pins from above.

Signals route on Metal2 to Metal5. Obstructions on Metal4 and Metal5 cover every SRAM, because
the macros' own obstructions leave gaps on Metal4 and none on Metal5.

Scan chains
-----------

Every flop becomes a scan flop before the power grid is built. After global placement the flow
deals the scan flops into eight vertical slices of equal count from west to east. Chain i starts
at ``scan_in[i]``, runs through its slice in 20 um strips from north to south, and leaves at
``scan_out[i]`` directly below, so the 5,785 scan flops form seven chains of 723 flops and one
of 724. A chain never ends on a
reset synchronizer stage. There is one clock, so no lockup latches are needed, and the clock
gates take ``scan_en`` as their test enable.

Checks
------

``make check-floorplan`` holds the placed database and the settings to this plan: the outline and
notch, the die at the outline fixed at RTL freeze (utilization is printed as a figure),
nothing in the notch, every pin on its edge and
layer with matched north and south x, the clock at the band middle, the macro rows and
orientations, the supply layers and the eight chains. ``make check-flow`` holds the globally
placed database to its constraints in every mode (no unmatched name, no unconstrained endpoint),
to legal macros and to connected supplies.
