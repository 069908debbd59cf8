Integration notes
=================

Sittang-DEMAP is delivered as one hard macro, ``sittang_demap``, with one clock, one reset and
one supply pair. The chip places four instances in one column, one per RF channel, with the
time deinterleavers to the west and the LDPC decoders to the east. These notes list what the
chip must do so that the instances work as the specification says.

Placement
---------

* Instances abut north to south with R0 orientation only. The status and scan pins on the
  north edge sit at exactly the x of their partners on the south edge, so an instance's
  ``status_out`` and ``scan_out`` meet the ``status_in`` and ``scan_in`` of the instance below
  by abutment.
* The south-east notch (30% of the width by 35% of the height) is left for the channel's
  L1-signalling decoder. The macro has no pins, wires or cells there.
* West and east pin offsets are the same in every instance. The pin order is
  ``flow/pin_order.cfg``.

Clock and reset
---------------

* ``clk`` enters on the west edge, level with the middle of the logic band. The chip's tree
  must allow for the block's own insertion delay, which the Liberty views carry.
* ``rst_n`` may assert at any time. It is released inside the block through a two-stage
  synchronizer, and reset of one instance does not disturb the status chain through it: the
  twelve pass-through bits keep running and only the instance's own four bits clear.
* ``scan_en`` and ``test_mode`` must be 0 in operation. In scan shift they are 1, ``rst_n`` is
  1 and the clock runs at 25 MHz at most.

Port budgets
------------

The chip side of each interface may use the budget below, counted from the mean clock arrival
at the block's registers. The block meets the rest of the period inside.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside budget
   * - Cell input
     - ``s_axis_*``
     - 2.9 ns
   * - LLR output
     - ``m_axis_*``
     - 3.2 ns
   * - Status chain
     - ``status_in``, ``status_out``
     - 3.6 ns
   * - Test controls and reset
     - ``scan_en``, ``test_mode``, ``rst_n``, ``scan_in``, ``scan_out``
     - 3.6 ns (16 ns in shift)

Supply
------

* VDD and VSS are TopMetal1 stripes, 2.2 um wide every 75.6 um. The chip joins them from
  TopMetal2, which the block leaves free.
* The block's static IR-drop limit is 3% per rail, measured from its TopMetal1 pins. The chip's
  own drop down to those pins adds to it, so the chip must keep its share within its own
  budget.

Views
-----

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per corner, the SDC files,
and Liberty models at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
corners, each written in a session of its own. The kit's SRAM views are referenced by name and
not shipped. ``make views`` writes them under ``build/flow/views``.

The setup and hold values of the input pins already contain the block's 5% on-chip variation,
because ``write_timing_model`` leaves it out of constraint arcs. The clock-to-output arcs do not
contain it, since the chip derates them as cell delays. A chip that uses a derate other than 5%
must have the views written again with its value. The models have no minimum pulse width arcs,
their input constraints ignore the input slew, and the hold figures at the outputs come from the
late arrivals (under 2 ps optimistic on run route-5). ``make check-liberty`` compares the models
with the extracted block at every corner (worst difference 3 ps on run route-5).
