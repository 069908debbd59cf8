Integration notes
=================

Sittang-DEMAP is delivered as one hard macro, ``sittang_demap``, with one clock, one reset and
one supply pair. The chip places four instances in one column, one per RF channel, with the
time deinterleavers to the west and the LDPC decoders to the east. These notes give what the
chip must do so that the instances work as the specification says.

Figures marked route-10 come from the database of release 1.3, run route-10c, which the release
run of commit 0296f60 rebuilt (``runs/release_1_3.rst``), and its views as ``make views`` writes
them. Figures marked route-9, route-8 and route-7 belong to releases 1.2, 1.1 and 1.0 and are
kept for comparison, and the pin table keeps the places of route-5 and route-7, which later
releases did not move. The spare cells of release 1.2 and the reset change of release 1.3 change
nothing at the block's edge.

Placement and abutment
----------------------

The block is an L. Its bounding box is 1,868.64 x 1,168.02 um, and the notch at the south-east
corner is 560.64 x 412.02 um, from x = 1,308.00 um to the east edge and from the south edge to
y = 412.02 um in the block's own coordinates.

* Instances are placed R0 only, in one column at the same x, with a pitch of exactly
  1,168.02 um. The column is 4,672.08 um tall.
* The block's tracks run every 0.48 um across and every 0.42 um up, and the bounding box is a
  whole number of both (3,893 and 2,781). An instance origin on that grid keeps every pin on a
  track.
* The south edge of one instance abuts the north edge of the instance below. The ``status_out``
  and ``scan_out`` pins on the south edge sit at exactly the x of the ``status_in`` and
  ``scan_in`` pins on the north edge, so they meet the next instance's inputs by abutment and
  need no routing. ``make seam`` holds two stacked instances to this (see Clock).
* Of the top instance, ``status_in`` and ``scan_in`` come from the chip. Of the bottom
  instance, ``status_out`` goes to the demodulator controller and ``scan_out`` to the chip's
  scan outputs. ``status_in`` of the top instance never reaches the controller, because each
  instance drops the top four bits, and it should be tied to 0.
* The eight scan chains of the four instances join into seven chains of 2,892 flops and one of
  2,896 (723 or 724 per instance).

Notch
~~~~~

The notch holds the channel's L1-signalling decoder. The block has no cell, wire, pin or
obstruction there, and ``make check-floorplan`` and ``make check-pins`` both hold it to that.
The LEF abstract gives the L as two rectangles on the overlap layer and on every obstructed
layer, but its ``SIZE`` is the bounding box. A tool that checks overlaps by ``SIZE`` alone
reports the decoder as overlapping the block, and must be told to use the overlap layer or
have that report waived.

Pins
----

The pin order is ``flow/pin_order.cfg``, and ``make views`` copies it among the views. West and
east pins run south to north on Metal3 at a pitch of 1.68 um, north and south pins west to east
on Metal2 at 2.4 um. Every pin shape is 0.2 um wide and reaches 1 um into the block. West and
east offsets are the same in every instance.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Where (route-5 and route-7)
   * - west
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``
     - centred at y = 276.8 um, in the south arm
   * - west
     - ``clk``
     - y = 790.0 um, middle of the logic band
   * - west
     - ``rst_n``, ``scan_en``, ``test_mode``
     - centred at y = 750.1 um, 40 um below ``clk``
   * - east
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tready``
     - centred at y = 790.0 um, above the notch
   * - north
     - ``status_in``, ``scan_in``
     - centred at x = 934.3 um, in the gap between the banks
   * - south
     - ``status_out``, ``scan_out``
     - the same x as on the north edge

Clock
-----

``clk`` drives a tree inside the block, and the chip sees only the pin. Every port budget of
the block counts from the mean clock arrival at the block's registers, not from the pin. The
chip's tree must therefore reach each instance's ``clk`` pin earlier than its own registers by
the block's insertion delay, so that the chip's launching and capturing registers line up with
the block's mean. The Liberty models carry the insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``), and every arc of a model counts from the pin, so the chip's
timing with the models is exact once the tree is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Route-8
     - Route-9
     - Route-10
   * - Insertion delay, latest register or SRAM, slow corner
     - 2.7 ns
     - 2.449 ns (``make check-clock``)
     - 2.475 ns (``make check-clock``)
     - 2.549 ns (``make check-clock``)
   * - Register latency, slow corner
     -
     - 1.892 to 2.449 ns, mean 2.123 ns
     - 1.893 to 2.475 ns, mean 2.137 ns
     - 1.883 to 2.549 ns, mean 2.207 ns
   * - Mean latency as sign-off measures it, slow, typical, fast
     -
     - 2.022, 1.269, 0.850 ns
     - 2.035, 1.276, 0.852 ns
     - 2.102, 1.315, 0.878 ns
   * - Spread of the registers at ports, slow corner
     - 0.5 ns
     - 0.328 ns
     - 0.348 ns
     - 0.408 ns

The status and scan chains cross from one instance to the next with no wire between them, from
registers of the upper instance into registers of the lower one. The port budgets alone would
let each end take 3.34 ns inside its block, which leaves only 0.26 ns of the period for skew
between the two ``clk`` pins. The real crossing is much shorter, so we time it flat and take the
skew from that.

``make seam`` stacks two instances of the views as the column places them and times them in
OpenSTA from the routed netlist, each instance with its own extraction. Every mode is timed at
the slow, typical and fast corners, one corner to a session, with the mode's case analysis and
uncertainties and 5% on-chip variation. Each instance has a clock port of its own, and the skew
is the arrival at the lower instance's ``clk`` pin less the arrival at the upper one's. The
crossings are the 12 status bits that the lower instance reads and the 8 scan bits. The
tolerated skew follows from their slacks at zero skew. It was confirmed by applying it in each
direction, where every crossing met setup and hold in every mode at every corner, and 5 ps
beyond it, where the binding crossing failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run route-10c
     - Release 1.2, run route-9d
   * - Lower ``clk`` later than the upper one, at most
     - **0.651 ns**, bound by hold at the fast corner through ``scan_in[2]``
     - 0.646 ns, through ``status_in[0]``
   * - Lower ``clk`` earlier than the upper one, at most
     - **2.327 ns**, bound by setup at the slow corner in ``func`` through ``scan_in[0]``
     - 2.663 ns, through ``scan_in[7]``
   * - Worst crossing at zero skew, setup
     - 2.327 ns, ``u_cell_buffer.g_read[0].word[0]`` to ``u_point_table.g_read[0].word[0]``
     - 2.664 ns, ``u_point_table.g_read[3].word[49]`` to ``u_point_table.g_read[1].word[49]``
   * - Worst crossing at zero skew, hold
     - 0.652 ns, ``u_cell_buffer.write_count[3]`` to ``u_point_table.g_read[0].word[45]``
     - 0.647 ns, ``u_status.own[0]`` to ``u_status.chain[0]``
   * - Kit's main DRC deck on the two stacked instances
     - no marker in 590 rules, apart from 16 inside the kit's SRAM cells, which sign-off takes as
       black boxes
     - the same
   * - Pins at the seam, abstract and layout
     - 24 of 24 south pins meet their north partners over the full pin width
     - the same

The chip's clock tree must keep the ``clk`` pin of each instance within these bounds of the
``clk`` pin of the instance above it. The run record "Seam check on release 1.1" gives the
paths and the reports. Note the following about the figures:

* The early bound comes from a scan bit timed at the functional period, because OpenSTA keeps
  the checks of a scan input while ``scan_en`` is 0. The status chain alone would allow 3.105 ns.
* OpenSTA joins the two extractions at each seam net with the upper instance's wire only and
  counts the lower instance's load pins by their capacitance. This leaves out at most 6 fF of the
  lower instance's wire against 100 to 200 fF of the upper one's, so each crossing arrives
  slightly early. The hold bound errs on the safe side and the setup bound on the other.
* Hold at the fast corner binds, and the chip must still time the crossing for hold with the
  models in place once its tree is built.

Reset and test mode
-------------------

* ``rst_n`` is active low and may change at any time. The block samples it through its own
  two-stage synchronizer, so the chip needs no synchronizer of its own and may reset each
  instance alone. The reset needs ``clk`` running and takes effect at the third rising edge,
  counted from the first that samples ``rst_n`` low. Hold ``rst_n`` low for at least two clock
  cycles so that an edge samples it.
* At that third edge ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``
  and the own four status bits clear together, from registers on ``clk``, and the core
  registers clear just after it. These outputs change only in step with ``clk`` and within the
  port budgets, so the neighbours that keep running sample them safely. Neither port completes
  a transfer while the block is in reset. ``s_axis_tready`` rises at the fourth edge after
  ``rst_n`` rises. The twelve status bits passing through keep running, so a reset of one
  instance does not disturb the chain. ``scan_out`` follows the last flop of each chain, which
  may clear between edges, and is read only in the test modes.
* A reset cuts the output block in progress short. ``m_axis_tvalid`` falls without a
  handshake, no beat with block end set follows, and the cells of that block that arrive after
  the reset are dropped as framing errors. The chip's controller must discard that block at the
  LDPC decoder, and the time deinterleaver must resume at a block start.
* At power-up, start ``clk`` before any reset is released and keep ``rst_n`` low until the clock
  has run three cycles. Until then the outputs are undefined, so the neighbours must stay in
  reset or ignore them until edge 3 of this block.
* In operation ``scan_en`` and ``test_mode`` must be 0 and stay there. The functional mode is
  timed only with both at 0.
* For scan shift, ``scan_en``, ``test_mode`` and ``rst_n`` are held at 1 and the clock runs at
  25 MHz at most. ``test_mode`` bypasses the reset synchronizer and selects the SRAM test path.
* For scan capture, ``test_mode`` is held at 1 and the clock runs at 25 MHz at most. ``scan_en``
  falls before the capture edge and rises after it, and ``rst_n`` reaches every flop directly
  through the bypass, so the tester controls the reset. Both are timed from their pins with
  16 ns outside, like every port in the test modes. A change of ``test_mode`` is not timed and
  must happen between test sessions, with the clock stopped.
* Since release 1.1, 51 clock gates sit behind ``scan_en``, which opens all of them in shift.

Port budgets
------------

The chip side of each interface may use the budget below, counted from the mean clock arrival
at the block's registers. The block meets the rest of the period inside, with 0.2 ns of setup
uncertainty and 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside, functional
     - Outside, shift and capture
     - Load on outputs
   * - Cell input
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``
     - 2.9 ns
     - 16 ns
     - 30 fF
   * - LLR output
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tready``
     - 3.2 ns
     - 16 ns
     - 30 fF
   * - Status chain
     - ``status_in``, ``status_out``
     - 3.6 ns
     - 16 ns
     - 10 fF
   * - Reset and test controls
     - ``rst_n``, ``scan_en``, ``test_mode``
     - 3.6 ns
     - 16 ns
     -
   * - Scan chains
     - ``scan_in``, ``scan_out``
     - 3.6 ns
     - 16 ns
     - 10 fF

Every input was timed with an ``sg13g2_buf_4`` driving it. The minimum delay outside is 0 ns on
every port.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of TopMetal1 stripes,
2.2 um wide with one stripe of each net every 75.6 um (24 for ``VDD`` and 25 for ``VSS``), running
north to south over the core. Above the notch the stripes start at y = 413.66 um. The chip
drops its TopMetal2 grid onto every stripe with TopVia2 arrays. TopMetal2 is free over the whole
block, and the block uses nothing above TopMetal1.

The static IR drop adds up from the chip's bumps down to the block's cells. We take 1% of the
supply for the block, measured from its TopMetal1 pins, and leave 2% for the chip's grid down
to those pins, within the 3% per rail of the specification. Sign-off measures the block's own
part with every stripe held at the ideal supply, so the chip must connect every stripe to get
the figure below.

.. list-table::
   :header-rows: 1

   * - Figure, typical corner, sustained workload
     - Share
     - Route-8
     - Route-10
   * - Static drop, ``VSS``
     - 1%
     - 0.092% (1.11 mV)
     - 0.11% (1.27 mV)
   * - Static drop, ``VDD``
     - 1%
     - 0.091% (1.09 mV)
     - 0.09% (1.06 mV)
   * - Power of one instance
     -
     - 43.9 mW (45.3 mW on rotated 256-QAM)
     - 44.2 mW (45.5 mW on rotated 256-QAM)

Views
-----

``make views`` writes the views from the signed-off database into ``build/flow/views``. Each
Liberty model is written in a session that has only its own corner loaded, because with several
corners loaded the fast model takes the slow clock to output and hides hold misses at the chip.
The LEF abstract and the three models are also committed in ``views/``, with a first line that
names the target. ``make update-views`` copies them from the build, and sign-off's rebuilt check
holds the committed copies equal to the build. The kit's SRAM views are referenced by name and
not shipped.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Leaves out
   * - ``sittang_demap.gds``
     -
     - metal fill and seal ring, which the chip adds
   * - ``sittang_demap.lef``
     -
     - antenna figures, and every shape under the obstructions
   * - ``sittang_demap.v``
     -
     - supply connections and fill cells
   * - ``sittang_demap_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - slow, typical, fast
     - corner-specific resistance (the capacitance is scaled)
   * - ``sittang_demap_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - functional, scan shift, scan capture
     - nothing for the block, but they name one of its registers
   * - ``sittang_demap_slow.lib``
     - 1.08 V, 125 C
     - see below
   * - ``sittang_demap_typ.lib``
     - 1.20 V, 25 C
     - see below
   * - ``sittang_demap_fast.lib``
     - 1.32 V, -40 C
     - see below
   * - ``pin_order.cfg``
     -
     -

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the L, and puts the L on the overlap
layer. It has no shape on TopMetal2 and none in the notch. The pin shapes are those of the GDS.
The kit's extraction rules are nominal, so the SPEF files are one extraction with the
capacitance scaled up by 12% for the slow corner and down by 12% for the fast one.

The SDC files are written out by OpenSTA on the routed block with the slow corner's parasitics.
Each port budget in them names the register nearest the mean clock arrival, as found on this
database, so they serve timing of the block's own netlist and SPEF and not the chip.

The Liberty models are timing models of the functional mode, for the chip's timing:

* They have no power figures and no ``pg_pin`` groups. ``VDD`` and ``VSS`` appear as signal
  inputs without arcs.
* ``scan_en`` and ``test_mode`` have no arcs, because the functional mode holds them at 0. The
  shift and capture modes are timed on the block itself.
* The setup and hold values of the inputs contain the block's 5% on-chip variation, because
  ``write_timing_model`` leaves it out of constraint arcs. The clock to output arcs do not, since
  the chip derates them as cell delays. A chip that uses a derate other than 5% must have the
  views written again with its value.
* Setup and hold values ignore the input slew, and there are no minimum pulse width arcs. The
  hold figures at the outputs come from the late arrivals, which reads them slightly
  optimistic.

``make check-liberty`` holds each model to the routed block with its corner's SPEF. For every
port, the model's worst setup and hold slack must lie within 3% of the figure that the model
states for that path or 50 ps, whichever is larger. That figure is the clock to output delay of
an output, and the setup or hold time of an input against ``clk``. The model's clock latencies
are held to the same rule.

.. list-table::
   :header-rows: 1

   * - Corner
     - Route-8, worst difference, where (limit)
     - Route-10, worst difference, where (limit)
   * - slow
     - 3 ps, ``status_out[6]`` setup (125 ps)
     - 3 ps, ``scan_out[5]`` setup (124 ps)
   * - typical
     - 2 ps, ``status_out[6]`` setup (76 ps)
     - 3 ps, ``scan_out[5]`` setup (76 ps)
   * - fast
     - 2 ps, ``status_out[12]`` setup (51 ps)
     - 3 ps, ``scan_out[7]`` setup (50 ps)

``make check-pins`` holds the abstract to the pin order and to the GDS. It checks that every
pin of the order is in the abstract on its edge, in order, and that nothing else is. It checks
that each north pin is at exactly the x of its south partner and that ``VDD`` and ``VSS`` are on
TopMetal1 only. It checks that every pin shape of the abstract is a pin shape of the GDS with
its label and the reverse, and that ``SIZE`` is the bounding box of the GDS outline. It checks
that the overlap layer and Metal1 to Metal5 and TopMetal1 are obstructed over the outline and
nowhere else, that neither the abstract nor the GDS has anything on TopMetal2, and that no pin,
obstruction or shape of the GDS top cell lies in the notch. It does not cover:

* shapes inside the standard cells and SRAMs in the notch check, which ``make check-floorplan``
  covers on the database by their placed boxes,
* whether the chip's router can reach each pin from outside the block, which only a chip run
  shows,
* the abutment of two instances, which ``make seam`` checks on a stacked pair (see Clock), though
  no LVS run has seen it,
* antenna figures, which the abstract does not carry. Each input has a diode at its first gate
  instead.

Known limits
------------

* The views in ``views/`` are those of run route-10c, which the release 1.3 run of commit 0296f60
  rebuilt (``runs/release_1_3.rst``).
* The stricter copy of the kit's antenna deck from the sign-off command's notes found no marker on
  the release 1.3 layout, nor on route-9's. On release 1.1 it marked one net beside the pins of
  cell buffer 1's SRAM at a cumulative ratio of 209.9 against 200.
* No chip-level run has placed four instances. The abutment is checked on two stacked instances
  (see Clock), and the notch and the supply hook-up on one instance only.
* The abstract's ``SIZE`` is the bounding box, and tools that ignore the overlap layer see the
  notch as taken.
* The IR-drop figure assumes that every TopMetal1 stripe is fed.
* The Liberty models hold the functional mode at one derate, as listed above.
* The SDC files name a register of this database and are written again with every run.
