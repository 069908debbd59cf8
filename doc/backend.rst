Back end
========

The back end takes the placed block from ``build/flow/3_place.odb`` through the clock tree,
routing and fill to the GDS and the hand-off views. Each stage is a plain OpenROAD script in
``flow/`` that loads the previous database with ``flow/load.tcl``, and ``flow/backend.mk`` runs it
with content stamps, as ``flow/flow.mk`` does for the front stages. Every run uses 8 threads, so
results repeat.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output in ``build/flow``
   * - ``4_cts``
     - ``flow/cts.tcl``
     - ``4_cts.odb``
   * - ``5_route``
     - ``flow/route.tcl``
     - ``5_global_route.odb``, ``5_route.odb``
   * - ``5_eco``
     - ``flow/extract.tcl``, ``flow/eco.tcl``
     - ``5_eco.odb``
   * - ``6_final``
     - ``flow/finish.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``
   * - ``gds``
     - KLayout
     - ``6_final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - ``views/``
   * - ``check-clock``
     - ``scripts/check_clock.tcl``
     -
   * - ``check-pins``
     - ``scripts/check_pins.py``
     -
   * - ``check-liberty``
     - ``scripts/check_liberty.tcl``
     - ``build/liberty_check/``

Spare cells
-----------

A late functional fix must be possible in metal alone, so the placement stage
(``flow/spares.tcl``, sourced by ``flow/place.tcl`` right after global placement) puts 48
clusters of spare gates on the base layers. A cluster holds the twelve gates below and the four
tie cells that hold their inputs. The mix follows what the function's own netlist used most at
release 1.2 (``build/flow/1_synth.v``: 7,287 NAND2, 4,246 NOR2, 4,110 inverters, 3,562 OAI21, 3,154 AOI21,
3,816 XOR2 and XNOR2, 5,783 flops) and the fixes that a block like this gets late. An inverted
or missing enable takes an inverter or a NAND or NOR with one spare input, a wrong compare bit
an XOR, a sticky flag a flop with a gate in front of it, and one more pipeline stage a flop. The
mux serves a wrong select and the buffer a long reconnection. The 576 gates are 1.45% of the
39,712 logic cells of release 1.2 and 1.44% of the 39,893 of release 1.3.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Block
     - Area (um2)
   * - ``sg13g2_inv_1``
     - 2
     - 96
     - 522.5
   * - ``sg13g2_nand2_1``
     - 2
     - 96
     - 696.7
   * - ``sg13g2_nor2_1``
     - 2
     - 96
     - 696.7
   * - ``sg13g2_a21oi_1``
     - 1
     - 48
     - 435.5
   * - ``sg13g2_o21ai_1``
     - 1
     - 48
     - 435.5
   * - ``sg13g2_xor2_1``
     - 1
     - 48
     - 696.7
   * - ``sg13g2_mux2_1``
     - 1
     - 48
     - 870.9
   * - ``sg13g2_buf_2``
     - 1
     - 48
     - 435.5
   * - ``sg13g2_dfrbpq_1``
     - 1
     - 48
     - 2,351.5
   * - ``sg13g2_tielo``
     - 4
     - 192
     - 1,393.5
   * - Total
     - 16
     - 768
     - 8,534.9

The clusters follow the logic. The placed standard cells are split in two at the median of
the longer side of their bounding box, again and again, until there are 48 parts of equal cell
count. Each unit therefore gets clusters in proportion to its cells, and no register is far
from one. A cluster's anchor is the cell of its part nearest the part's centroid, at least
25 um from the die edge, which keeps the clusters out of the pin rows. The gates are put on a
small grid around the anchor, and legalization keeps them out of the SRAM halos and the notch.
The log of the placement stage lists every cluster with its place and the unit that holds most
of the registers of its part.

Every spare input hangs on a ``sg13g2_tielo`` of at most eight loads (Liberty's fanout limit),
so a fix cuts an input from its tie net and reconnects it in metal. Outputs stay open. The spare
flops have clock, data and reset tied low, so they sit in reset, join neither the clock tree nor
a scan chain and draw no clock power. Gates and tie cells are ``dont_touch``, which keeps repair
off them. The flops are not, because a ``dont_touch`` flop stops the tree builder, and with a
tied clock they have no path to repair. ``global_connect`` passes over ``dont_touch`` cells, so
the script joins the supplies before it sets the flag. Run route-9d, which set it first, left
1,440 supply pins of the spares on no net, and sign-off's grid check failed on them. The register loops of the tree, ECO and clock checks
take only the clock pins that a clock reaches (``all_registers -clock``), since a tied clock pin
has no arrival. ``make check-floorplan`` fails when the block has no spare, when a spare lies in
the first 20 um inside the die edge or in an SRAM halo, or when a spare input is not on a spare
tie net.

Clock tree
----------

The clock enters on the west edge level with the middle of the logic band. A ``sg13g2_buf_16``
at the pin drives the wire east to the roots of the tree, which the tree builder puts near the
middle of the registers. From there an H-tree of ``sg13g2_buf_8`` reaches leaf buffers, also
``sg13g2_buf_8``, that drive clusters of at most 8 registers within 60 um, with a buffer every
200 um along the branches. Up to release 1.0 the tree builder chose ``sg13g2_buf_16`` for every
level, which put 27.6 mW of the 69.1 mW sign-off figure in the clock network
(``runs/power_release_1_0.rst``). Leaves of ``sg13g2_buf_4`` would save a little more, but on the
release 1.1 netlist with 51 clock gates they put the latest register at 2.647 ns after the tree
stage, against 2.395 ns with ``sg13g2_buf_8`` and the 2.7 ns limit (``runs/route8.rst``). The cluster size
comes from Liberty's fanout limit of 8, which binds clock nets as well. The 51 clock gates are
sinks of a second tree from the same pin, and the tree builder puts delay buffers at the root of
the register tree so that the gated registers arrive with the others.

The delay buffers can overshoot. On the release 1.3 netlist the builder put five of them ahead of
a branch of 656 registers, among them the gated context registers of the candidate generator,
and that branch arrived at 2.501 to 2.744 ns against a mean of 2.232 ns (``runs/route10.rst``).
After the tree, ``flow/cts.tcl`` therefore removes every delay buffer whose registers all arrive
later than the mean by more than the buffer's own delay, the most upstream first, and repeats
until none is left. Such a buffer only lengthens the insertion, and no register it feeds ends
up ahead of the mean.

The nets of the trunk carry a non-default rule ``CLOCK_TRUNK`` with twice the width and twice
the spacing on every routing layer. A net belongs to the trunk when it feeds only buffers and
reaches at least 64 registers, which selects the H-tree above the last two levels (about 70
nets). An SRAM tap on such a net does not take it out of the trunk.

Settings, in ``flow/backend.mk``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``TREE_CLUSTER_SIZE``
     - 8
   * - ``TREE_CLUSTER_DIAMETER``
     - 60 um
   * - ``TREE_BUFFER_DISTANCE``
     - 200 um
   * - ``TREE_ROOT_BUFFER`` (pin buffer, SRAM taps)
     - ``sg13g2_buf_16``
   * - ``TREE_BUFFER``
     - ``sg13g2_buf_8``
   * - ``TRUNK_MIN_SINKS``
     - 64
   * - ``SRAM_CLOCK_LEAD``
     - 0.5 ns

SRAM clocks
~~~~~~~~~~~

The SRAMs are clocked about 0.5 ns ahead of their read registers. At the slow corner the read
data leaves a 256x48 buffer 5.54 ns after the clock with the late derate, and the read
register needs 0.36 ns of setup and 0.2 ns of uncertainty, which leaves 1.04 ns of the 7.14 ns
period for the wire and the skew. The SRAM inputs, on the other hand, need about 0.9 ns of hold
against 0.28 ns of clock to output from a scan flop, while their setup times are small. An
early SRAM clock adds to the read margin and takes the same amount off the hold that the inputs
need, so it replaces most of the delay cells that hold repair would put in front of them.

The tree builder would balance the SRAM clock pins with the registers, so the pins are taken
off the clock net before the tree is built. Afterwards each SRAM goes on a net of the free tree
(never behind a clock gate), the latest one that still arrives ahead of the mean arrival of its
read registers less 0.5 ns. Distance counts 0.1 ns for every 200 um, so the tap stays local. An
SRAM that ends up more than 0.6 ns ahead gets up to three buffers, placed at its clock pin. The
trunk rule is set before the taps are chosen, because its wider wires speed up the nets near
the root by about 0.2 ns.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival, so the flow constraints are read again
once the tree exists, with ``::clock_tree_built`` set. Setup is repaired first and hold second,
with the slow and fast corners loaded and 0.05 ns of margin for each.

Two steps are not standard:

* Placement repaired hold with ideal clocks. Those delay cells (``hold*``) are removed before
  the tree is built, because the early SRAM clocks make most of them useless and some sat on
  setup-critical paths. Hold is repaired again after the tree.
* ``repair_timing`` makes no move on a path that ends at a clock gate's enable. The gates sit
  about 0.7 ns ahead of their registers in the tree, so the enables of the output FIFO, which
  start at ``m_axis_tready``, miss by up to 0.23 ns. The driver of each failing enable is sized
  up one step at a time, for at most three rounds.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 used only for pin access, and never over an
SRAM. The tracks were set by the floorplan on the cells' own grid, 0.48 um across and 0.42 um
up on Metal1 to Metal5, which keeps pin access short. Global routing cuts the capacity of each
layer as below, because crowding Metal2 slows detailed routing most.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity cut
   * - Metal2
     - 65%
   * - Metal3
     - 50%
   * - Metal4, Metal5
     - 15%

The platform's layer parasitics put Metal5 at 0.086 fF/um, while the kit's extraction gives
0.18 fF/um on this block. Long nets go mostly to Metal5, so nets that detour around an SRAM
passed at global route and then failed by up to 1.35 ns once extracted, with slews above 4 ns
on weak gates. The route stage therefore sets its own layer values, a fit of extracted
resistance and capacitance against routed length on each layer. The capacitance is then
raised by 12% for the slow corner and lowered by 12% for the fast one, as sign-off extracts.
Repair on the global routes also keeps a 20% margin on slew and capacitance, because the SRAM
inputs allow only 0.595 ns of slew.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (ohm/um, fF/um)
     - Fit to extraction (ohm/um, fF/um)
   * - Metal2
     - 2.54, 0.169
     - 0.44, 0.118
   * - Metal3
     - 1.54, 0.183
     - 0.44, 0.164
   * - Metal4
     - 0.63, 0.166
     - 0.43, 0.125
   * - Metal5
     - 0.68, 0.086
     - 0.44, 0.182

The route stage runs in this order:

#. An ``sg13g2_antennanp`` diode is placed beside the first gate of each input. The chip reads
   this block from its abstract, which has no antenna values, so its router cannot see these
   gates.
#. Global routing, then electrical and timing repair on the global routes, with incremental
   rerouting of what moved.
#. Driver sizing for the SRAM inputs. An SRAM input allows 0.595 ns of slew, and on the point
   table's long write-data nets the extracted slew is up to 1.37 times the global-route
   estimate. Each driver of an SRAM input above 0.42 ns (``ROUTE_SRAM_SLEW``) goes up one drive
   strength, for at most three rounds with incremental rerouting.
#. Antenna repair on the global routes with diodes and jumpers, aiming 10% below the ratio of
   200 (``ROUTE_ANTENNA_MARGIN``). The router's check leaves out the metal inside an SRAM behind
   its input pins, which the LEF gives as ``ANTENNAPARTIALMETALAREA`` and the kit's deck counts.
   On release 1.1 it passed a write-data net into cell buffer 1 at 199.8, which the stricter copy
   of the deck from the sign-off command's notes counted at 209.9 (Metal1 0.9, Metal2 12.4,
   Metal3 196.7), because 9 of the ratio lie in the SRAM's own Metal1 and Metal2. The largest
   such share in either SRAM's LEF is 15.6 (``ANTENNAMAXAREACAR``), which the margin covers.
#. A gate. Detailed routing starts only when the setup slack at the slow corner is at least
   -0.3 ns, because global-route parasitics read pessimistic and extraction recovers that much.
   A global route with overflow stops the run before this point.
#. Detailed routing for at most 40 iterations, then up to three rounds of antenna repair with
   the same margin, each with another detailed route. ``check_antennas`` has no margin, so a
   round ends when the repair adds no diode. The ECO passes repair their rerouted nets the same
   way.
#. The routed database is written, and then extracted to report the slack of both corners with
   nominal parasitics.

The globally routed database is kept as ``5_global_route.odb``, so that a run stopped at the gate
can be inspected.

ECO
---

The last misses are repaired on the routed block, judged as sign-off judges it. A first session
(``flow/extract.tcl``) extracts the routed database with the kit's nominal rules and writes a
SPEF for each corner, with the capacitance scaled as in the views. It never writes the database,
because extraction rewrites the wires in memory. The ECO session (``flow/eco.tcl``) then runs
once for each sign-off mode, ``func`` first, then ``capture`` and ``shift``, each pass on the
database and parasitics of the one before. A pass reads its mode's SDC alone, with propagated
clocks, and counts setup misses at the slow corner and hold misses at both corners. The
functional pass also counts slew and capacitance misses against Liberty and the SDC.

The functional pass also mends the clock tree. Sign-off holds every register clock pin to
150 ps of slew at the typical corner, which the flow does not load. A clock buffer over the
fanout limit of 8 gets tree buffers below it, a register clock pin over 0.24 ns at the slow
corner gets a stronger driver, and a register clock pin whose own wire adds more than 0.05 ns at
the slow corner gets a tree buffer beside it. The last case is a leaf net that runs round an SRAM
to one far register, where a stronger driver does not help. On run route-10c that pin read
202 ps at the slow corner, under the 0.24 ns bound, and 159.8 ps at the typical one.

The flow constraints are not used here. They leave ``test_mode`` free, which opens paths that no
sign-off mode has, and on run route-4 one of them (the point-table write register into the lane
inputs) read -0.350 ns while the functional mode had +0.123 ns. The test modes run at 40 ns, so
their passes repair hold only. Before release 1.1 the stage judged ``func`` alone, and no flow
step judged the capture paths with the capture constraints.

When a pass finds nothing to repair, its database and SPEF files pass on unchanged. Otherwise
the pass runs, inside an incremental global route:

#. up to three rounds in which the driver of each slew or capacitance miss goes up one drive
   strength of its own function,
#. ``repair_timing`` for setup with sizing and pin swaps only (functional pass, with a margin of
   0.1 ns), then for hold (0.03 ns),
#. detailed placement of the new and resized cells,
#. removal of the wires of every net that gained or lost a pin or whose cells moved or changed
   size, then the end of the incremental global route,
#. detailed routing and up to three rounds of antenna repair, as in the route stage.

Sizing keeps every net and its extracted wire. A new buffer, by contrast, gets a net with no
parasitics in this session, so the resizer would time it from wire-load models. A first version
of the stage ran ``repair_design`` and fixed fanout as well. Its buffers looked free, and the
re-extracted block then missed setup by 0.42 ns in the functional mode (run route-4, first ECO).
Hold buffers are still added, because they stand beside their loads on short nets.

The repaired database is extracted again in the same session, and the log gives the slack and
the misses that remain. A pass that still misses runs a second round, in a session of its own
on its own database and extraction. The setup repair of the first round times the nets that the
pass is about to reroute (clock splits, hold buffers, resized cells) on their old wires. In run
route-9 that left the transform's read pointer into ``queue_done`` at +0.031 ns before the
reroute and -0.040 ns after it, and with 0.07 ns more margin at +0.050 and -0.027 ns, because a
NOR at its largest size drives a wire round point-table bank 2. Sized again on the new
extraction, the path reached +0.103 ns, and after the second round's reroute +0.087 ns
(``runs/route9.rst``).

A rerouting ECO also removes the wires of every net with a non-default rule, the 71 nets of
the clock trunk, and routes them again from their guides under ``CLOCK_TRUNK``. The detailed
router reads a stored wire at its layer's default width and drops the rule it was routed with,
so on a database read back from disk it took the 0.4 um trunk wires for 0.2 um ones, reported
about 420 spacing markers on them, and broke them while mending notches that are not there. In
run route-4 that left 46 trunk nets open. The stage ends with ``scripts/check_spef_nets.py`` on
its own extraction, which fails the stage if any net's RC network does not join all of its
pins. A planted run on a copy of route-5 (four SRAM input drivers downsized, 26 nets rerouted)
failed that check with 47 trunk nets in pieces before the change, and passed it after, with
sign-off routing, LVS, DRC and parasitics clean (``runs/eco_reroute.rst``). The check does not
see a net that the extractor drops altogether.

Finish
------

The rows are filled with ``sg13g2_fill_8`` to ``sg13g2_fill_1``. Decap cells are left out,
because IHP's decap cells break M1.b beside routed wires. The database, the DEF and the netlist
are written before any extraction, since extraction drops the router's patches. The routing
obstructions over the notch and the SRAMs are deleted before the DEF is written, so that they
do not stream into the GDS as shapes. The netlist leaves out the fill cells.

The GDS is streamed by KLayout from the DEF with the kit's layer map, the standard-cell GDS and
the two SRAM GDS files from the PDK. KLayout looks for the LEF files relative to the DEF's
folder, and a GDS streamed with wrong paths silently loses its vias, so the technology file is
written for ``build/flow`` and any warning in the log other than the SRAMs' empty placeholder
cells fails the step.

Metal-only changes
------------------

A late fix to a released block is made in metal when the masks of the base layers are already
made. It rewires spare cells on Metal1 to Metal5 and leaves every cell, every fill cell and the
supply straps on TopMetal1 and TopMetal2 where the release put them. The committed ``rtl/``
stays that of the release, so that ``make`` still rebuilds the released database.

#. Write the fix as a patch of the RTL, ``eco/NAME.patch``, and any new or changed test
   beside it. Apply it to a copy of the project under ``build/eco/NAME/`` and run the bench
   there. The copy's ``make synth`` gives the patched netlist, ``build/eco/NAME/build/flow/1_synth.v``,
   which is the reference for equivalence and the netlist that the edit must match register by
   register.
#. Find the spares. ``make find-spares SPARE_NEAR=INSTANCE`` (a register such as
   ``u_config.lock$$_DFFE_PN0P_``, with the dollar doubled for make) reads the released
   ``6_final.odb`` (or ``SPARE_ODB``) and lists, for each kind, the three free spares nearest to
   the instance, with their distance, and the three nearest leaf clock nets that have fewer
   than 8 sinks. A spare is free while every input is still on its tie net. A spare flop must
   take its clock from such a leaf, because Liberty's fanout limit of 8 binds clock nets too.
#. Write the edit as ``eco/NAME.tcl`` on the released ``6_final.odb``. It cuts the function's
   pins that change, clears ``dont_touch`` on the spares it uses (odb refuses to disconnect a
   pin of a ``dont_touch`` cell, ODB-0370), connects their inputs to the new nets
   (``dbITerm disconnect`` and ``connect``), and then routes only what it touched: ``global_route -start_incremental``,
   ``odb::dbWire_destroy`` on each net whose pins changed, ``global_route -end_incremental``,
   ``detailed_route`` and ``repair_antennas -jumper_only`` with ``ROUTE_ANTENNA_MARGIN``. A diode
   would be a new cell on the base layers, so antenna repair may only use jumpers here. The
   script writes ``build/eco/NAME/6_final.odb``, its DEF and its netlist.
#. The edit replaces the route, ECO and fill stages. Placement, the clock tree and the fill are
   not run again. The GDS, the views and the checks are run again on the new database, with
   ``FLOW_DIR`` pointed at ``build/eco/NAME``.
#. Sign-off uses a configuration of its own, a copy of ``signoff/sittang_demap.toml`` with its
   files pointed at the edit and a ``[frozen]`` table that keeps the base layers:

   .. code-block:: toml

      [files]
      synth = "build/eco/NAME/build/flow/1_synth.v"
      odb = "build/eco/NAME/6_final.odb"
      gds = "build/eco/NAME/6_final.gds"

      [frozen]
      start = "build/flow/6_final.odb"
      keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
      layers = ["TopMetal1", "TopMetal2"]
      reason = "a metal-only change rewires spare cells on Metal1 to Metal5; cells, fill and the supply straps stay as released"

   ``signoff validate`` reads this table. With ``start`` pointing at the released database,
   ``base_layers`` fails on any cell that was added, removed, resized or moved, fill included,
   and ``layers`` on any change to the supply straps. A spare flop that joins the clock tree
   changes its sinks, which is why ``clock_tree`` is not kept.

No metal-only change has been made on releases 1.2 and 1.3, and none is committed.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - File in ``build/flow/views``
     - Contents
   * - ``sittang_demap.gds``, ``sittang_demap.v``
     - the layout and the routed netlist, copied from the finish stage
   * - ``sittang_demap.lef``
     - abstract with obstructions on the two rectangles of the L, Metal1 to Metal5 and TopMetal1
   * - ``sittang_demap_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``sittang_demap_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics
   * - ``sittang_demap_func.sdc``, ``sittang_demap_shift.sdc``
     - the constraints of each mode, written out by OpenSTA as single files
   * - ``pin_order.cfg``
     - the pin order as committed

The LEF and the three Liberty files are also committed in ``views/``, each with a first line that
says so, and ``make update-views`` copies them there from the build. The sign-off configuration
holds the committed copies to the build (``[[rebuilt]]``).

Each Liberty file is written in a session that has only its own corner loaded. With several
corners loaded, the fast model gets the slow clock to output, which would hide hold misses at
the chip. The models use the functional constraints without the driving cells, because
``write_timing_model`` counts the clock port's driving cell into every arc.

The kit's extraction rules are nominal only. The SPEF of the slow corner has its capacitance
scaled up by 12% and that of the fast corner down by 12%, which is the spread of the kit's
other rule sets and matches what sign-off extracts.

Model accuracy
~~~~~~~~~~~~~~

The specification asks for models within 3% or 50 ps, whichever is larger, of the routed
block's extracted timing. ``make check-liberty`` runs ``scripts/check_liberty.tcl``, which times
every corner twice under the functional constraints, each time in a session with only that
corner loaded. The flat session reads ``6_final.odb`` with the corner's SPEF. The model session
reads the corner's Liberty file alone, instantiated in a wrapper netlist with the same ports,
which the script writes to ``build/liberty_check``. Both sessions leave out the driving cells
and propagate the clock, as the views are written.

.. list-table::
   :header-rows: 1

   * - Figure, for each corner
     - F
   * - Worst setup and hold slack of the paths from each input bit
     - the setup or hold time that the model states for the pin
   * - Worst setup and hold slack of the paths to each output bit
     - the clock-to-output delay that the model states for the pin
   * - Minimum and maximum clock latency at ``clk``, rise and fall
     - the model's figure

Every model figure must lie within max(50 ps, 3% of F) of the flat figure. Two adjustments keep the comparison to the block itself:

* The port budgets count from the register nearest the mean clock arrival in the flat session,
  but from the model's own clock pin in the model session. The model's slack is therefore taken
  at the flat session's input arrival or output required time.
* Clock reconvergence pessimism removal is off in both sessions. The common clock path that it
  credits to a port path lies outside the block once the model sits in the chip.

The clock figures are compared without derate, because ``write_timing_model`` writes the clock
tree paths without it. The model has no minimum pulse width arcs, and its setup and hold values
are single numbers that ignore the slew at the input, so neither is compared. Its
clock-to-output arcs are written from the late arrivals only, which makes hold at the outputs
read slightly optimistic. A port found in one view only, a port whose
direction differs, or a check timed in one view only fails the corner. Checks that neither view
times (the case-analysis ports ``scan_en`` and ``test_mode`` and unused inputs) are listed and
pass. The supply pins are not timed, since the model declares them as signal inputs.

Note that ``write_timing_model`` takes the derates out while it builds the arcs. At the chip the
5% derate comes back on the clock-to-output arcs, which are cell delays there, but not on the
setup and hold values, which are checks. Left as written, the input slacks of the model read
optimistic by about 5% of the path inside the block, more than the 3% allowed.
``flow/views.tcl`` therefore times every input again after writing the model, in the same session, once with the derates of the
functional constraints and once without, and then sets the derates back. For each input bit,
check and data edge it takes the worst margin inside the block, which is the setup slack plus the
port arrival or the hold slack minus it. The difference between the two margins is added to every
value of the pin's ``rise_constraint`` or ``fall_constraint`` table. Recovery and removal paths
count as setup and hold, as the model writes them. The session fails, and make deletes the view,
when a timed input has no such table or a value in one cannot be read. Some limits remain:

* The input values hold the 5% derate of the functional constraints. A chip that sets another
  derate changes only the clock-to-output arcs, so the views must be written again for it.
* Each value is the derated worst margin of its pin and data edge at zero input slew, as the
  model values themselves are.
* Every corner's session times the inputs twice more, which took about 35 s per corner on the
  clock-tree database.

The clock-to-output arcs need no such patch, but they do need a fresh parasitic reduction.
``write_timing_model`` takes the SDC's port loads off, times the arrival at each output with the
wire inside the block only, and writes the arc as a table over the total load at the output
buffer. The model's output pin carries that wire as its capacitance, so at the chip the arc is read at the wire plus the external
load. OpenSTA keeps the reduced network of every SPEF net, port load included, until the SPEF is
read again, and the functional constraints have already timed the block with the loads to find
the reference register. Without a fresh read the arrival keeps the external load and the table
adds it a second time, which made every output late by the buffer's delay for that load. On the
routed block this was 45 ps for the 10 fF status and scan ports and up to 144 ps for the 30 fF
stream ports at the slow corner. ``flow/views.tcl`` therefore reads the SPEF again just before
``write_timing_model``, and once more after it, so that the input timing that follows has its
loads back. The example below is ``m_axis_tvalid`` rising at the slow corner, without derate, at
34.4 fF on its output buffer (30 fF of load and 4.4 fF of wire).

.. list-table::
   :header-rows: 1

   * - View
     - Clock to output
   * - flat, routed block with SPEF
     - 2.413 ns
   * - model, arc at 34.4 fF, SPEF not read again
     - 2.548 ns
   * - model, arc at 34.4 fF, SPEF read again
     - 2.413 ns

We first ran the check on the clock-tree database with estimated parasitics in place of the
SPEF, for views written with and without the input patch.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input differences, unpatched
     - Input differences, patched
     - Worst difference left, patched (limit)
   * - slow
     - 100 to 180 ps
     - below 1 ps
     - 59 ps at ``scan_out[7]`` setup (115 ps)
   * - typ
     - 66 to 151 ps
     - below 1 ps
     - 39 ps at ``scan_out[7]`` setup (78 ps)
   * - fast
     - 47 to 105 ps
     - below 1 ps
     - 25 ps at ``scan_out[7]`` setup (56 ps)

We then ran it on the routed ``6_final.odb`` of run route-4 with its extracted SPEF, for views
with the input patch written with a single SPEF read and with the two extra reads. The input
differences stayed below 1 ps in both.
The SPEF of that database splits the RC networks of 46 clock-tree nets, which an ECO routing fault
left behind. Both views read the same SPEF, so the fault moves them alike and none of the
differences comes from it, but the latencies themselves are not final.

.. list-table::
   :header-rows: 1

   * - Corner
     - Output setup and hold differences, single read
     - Misses, single read
     - Worst difference, read again (limit)
   * - slow
     - -144 to -45 ps and 35 to 115 ps
     - 156
     - 2 ps at ``scan_out[2]`` setup (99 ps)
   * - typ
     - -92 to -29 ps and 21 to 70 ps
     - 156
     - 2 ps at ``status_out[15]`` setup (78 ps)
   * - fast
     - -60 to -19 ps and 14 to 47 ps
     - 78
     - 2 ps at ``scan_out[4]`` setup (50 ps)

With the two extra reads, a corner's view session took about 2.5 minutes on the routed block.

Checks
------

``make check-clock`` reads ``6_final.odb`` with the slow SPEF and the functional constraints at
the slow corner only. It fails when

* the late clock arrival at any register or SRAM clock pin exceeds 2.7 ns, the specification's
  insertion delay, or
* the registers that start or end a path at a port spread by more than 0.5 ns. That keeps the
  port budgets, which count from the mean arrival, within 0.25 ns of what every port register
  sees.

``make check-pins`` reads the LEF abstract. It fails when a pin of ``flow/pin_order.cfg`` is
missing or on the wrong edge, when a group of pins does not stand on its edge as one run in the
listed order, or when a ``status_in`` or ``scan_in`` pin on the north edge is not at exactly the
x of its ``status_out`` or ``scan_out`` partner on the south edge. It also reads the GDS with the
kit's layer map and fails when a pin shape of the abstract is not a labelled pin shape of the
GDS or the reverse, when ``SIZE`` is not the bounding box of the outline, when the obstructions
do not cover the L on Metal1 to Metal5 and TopMetal1 and nothing else, when anything lies on
TopMetal2, or when a pin, obstruction or top-cell shape lies in the notch.

``make worst-paths`` lists the five worst setup paths at the slow corner and the five worst hold
paths at the fast corner of each mode (``func``, ``shift``, ``capture``), each timed in a session with only its corner
and the views' SPEF loaded (``scripts/worst_paths.tcl``). It gives the start and end points, the
slack, the logic depth and the largest single stage. The depth and the largest stage count from
the launching register's output, so the clock-to-output arc is not among them.

Results
-------

These figures come from run route-8 (8 threads, commit 6406023), the build of release 1.1.
Slack is in ns. Setup is the worst slack at the slow corner, and hold is given for both corners.
The stage figures use the parasitics named in the first column. Sign-off's figures for every
mode and corner, the worst paths and the comparison with release 1.0 are in ``runs/route8.rst``,
and route-7's stage figures in ``runs/route7_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Stage and parasitics
     - Run time
     - Setup WNS
     - Setup TNS
     - Hold slow
     - Hold fast
   * - ``3_place``, placement estimate, flow constraints
     - 128 s
     - +0.117
     - 0
     - +0.087
     - +0.053
   * - ``4_cts``, placement estimate, flow constraints
     - 132 s
     - +0.072
     - 0
     - +0.060
     - +0.049
   * - ``5_route`` at global route, before repair
     -
     - -7.242
     - -298.8
     - -0.110
     - -0.039
   * - ``5_route`` at global route, after repair and SRAM driver sizing
     -
     - +0.026
     - 0
     - +0.141
     - +0.048
   * - ``5_route`` routed, extracted (nominal), flow constraints
     - 3,336 s
     - +0.284
     - 0
     - +0.044
     - -0.049
   * - ``5_eco``, functional pass, extracted per corner, before repair
     -
     - -0.136
     - -0.881
     - +0.038
     - -0.024
   * - ``5_eco``, functional pass, after repair and reroute
     - 723 s
     - -0.015
     - -0.019
     - +0.093
     - +0.032
   * - ``5_eco``, capture pass (nothing to repair)
     - 50 s
     - +14.825
     - 0
     - +0.093
     - +0.032
   * - ``5_eco``, shift pass (nothing to repair)
     - 49 s
     - +20.045
     - 0
     - +0.093
     - +0.032
   * - sign-off, functional mode, extracted per corner
     -
     - @SO_SETUP@
     - 0
     - @SO_HOLD_SLOW@
     - @SO_HOLD_FAST@

Global routing ended with no overflow. Repair on the global routes added 108 buffers for slew
and capacitance, 55 for setup and 113 for hold, and resized 111 cells. Detailed routing went
from 11,947 violations to none, and antenna repair added 53 diodes on the global routes and 41
more after detailed routing. The ECO's functional pass added 8 tree buffers below 4 clock
buffers over the fanout limit, sized one clock driver up for slew, and rerouted 296 nets with the
64 trunk nets; the test-mode passes repaired nothing.
