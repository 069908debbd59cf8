Route-9: release 1.2 with spare cells and the antenna margin
============================================================

Run route-9 is the first flow run of release 1.2. It adds 48 clusters of spare cells after
global placement (``flow/spares.tcl``) and repairs antennas 10% below the rule
(``ROUTE_ANTENNA_MARGIN``). The RTL, constraints, synthesis, floorplan and global placement are
those of release 1.1, so the run started from the placement stage on a copy of the release 1.1
build, whose content stamps matched. Every stage ran with 8 threads. It took four attempts.

Placement and global route
--------------------------

The spares went in as planned: 768 cells (576 gates and 192 tie cells, 8,534.9 um2) in 48
clusters, among the registers of every unit, the input stage near the west pins and the output
FIFO near the east pins among them. The placed slack equals release 1.1's, and the tree stage
gives the same insertion to the picosecond:

::

    spares: 768 cells in 48 clusters, 8534.9 um2
    timing flow slow: setup worst slack 0.117 TNS 0.000, hold worst slack 0.087 TNS 0.000 ns
    figure: utilization 56.88% over the L core (1886143 um2), 53% when the outline was fixed
    clock tree slow: 5783 registers, insertion 1.969 to 2.394 ns, mean 2.175 ns

Global routing had no overflow, with Metal2 at 53.30% and Metal3 at 56.50% of their cut
capacity (52.97% and 56.04% in release 1.1). After repair on the global routes the slow corner
read -0.072 ns (+0.026 ns in release 1.1), inside the gate of -0.3 ns. ``make check-floorplan``
passed on the placed database with the spares' three new items, and failed on a copy with one
spare moved into the pin rows and one spare input cut from its tie:

::

    pass: 768 spare cells in 48 clusters
    FAIL: no spare cell in the pin rows or an SRAM halo spare_00_inv_1_0
    FAIL: every spare input on a spare tie net spare_01_nand2_1_0/A

Route-9a: a tie net named like its cell
---------------------------------------

``scripts/scan_shift.py`` on the placed database failed to compile the netlist:

::

    build/scan/3_place_sim.v:173050: error: 'spare_00_tie_0' has already been declared in this scope.

Each tie cell and its net had the same name, which ``write_verilog`` writes as they are and
Verilog does not allow, because nets and instances share one name space. The run was stopped in
detailed routing, and the tie nets are now ``spare_NN_low_K`` (commit be5907c). With that,
scan shift passed on the placed database (8 chains, 5,783 flops, 48 spare flops off them), and
``signoff run --early`` passed 4 of 4.

Route-9b: the functional ECO pass left -0.040 ns
------------------------------------------------

Detailed routing ended with no violation after 3,242 s for the stage. Antenna repair added 52
diodes on the global routes and 39 after detailed routing, and a second round found nothing
more. The ECO's functional pass started from -0.421 ns and split four clock nets, sized four
clock buffers for latency and repaired setup by sizing to +0.031 ns on the parasitics from
before the pass. Once it had rerouted its 219 nets and extracted them, one path missed:

::

    Startpoint: u_transform.read_pointer[0]$_DFFE_PN0P_
    Endpoint: u_transform.queue_done[0]$_DFFE_PN0P_
         3    0.198    1.279    1.087    7.500 ^ _53706_/Y (sg13g2_nor2_2)
                                        -0.040   slack (VIOLATED)

The NOR sits just above point-table bank 2 and drives three loads just below it, so its wire
runs round the bank, with 0.198 pF. In
release 1.1 the repair on the global routes had put a buffer on that net, and here it did not,
so the ECO, which sizes but adds no buffer on a setup path, was left with a NOR at its largest
size.

Route-9c: 0.07 ns more margin
-----------------------------

The functional pass was given 0.07 ns more setup margin (commit c5e195b) and run again from the
routed database. Sizing then reached only +0.050 ns on the old parasitics, and the extracted
result after 236 rerouted nets was -0.027 ns on the same path. Sized again by hand on that
extraction, in a session with the pass's own output, the path reached +0.103 ns with two cells
resized and one pin swap. So each pass now runs a second round, in a session of its own on its
own database and extraction, when the first still misses (commit b314582).

Route-9d: the second round
--------------------------

The second round was run by hand on route-9c's functional output, with the same script and
settings that the stage now uses, and the capture, shift, fill, GDS and view stages followed
from make. It sized two cells and swapped one pin, rerouted 11 nets and the 64 trunk nets, and
met every mode:

::

    eco func: setup -0.027 ns, hold 0.036 ns, 0 slew or capacitance misses
    eco: 11 nets to reroute, and 64 trunk nets
    eco func: setup 0.087 ns, hold 0.036 ns, 0 slew or capacitance misses
    check_spef_nets: PASS, 48412 nets, none in pieces
    eco capture: setup 15.242 ns, hold 0.036 ns, 0 slew or capacitance misses
    eco shift: setup 20.292 ns, hold 0.036 ns, 0 slew or capacitance misses

The stricter antenna deck of the sign-off command's notes found no marker on route-9b's final
layout (26 min on one core), where release 1.1 had one net at 209.9.

``signoff run --record`` with the checks that give the recorded figures (bench, size,
placement, routing, power, slack, constrained, exceptions) passed on route-9d and wrote
``runs/signoff.csv``: setup +0.087 ns, hold +0.036 ns, 43.906 mW, cell area 773,889 um2. A whole
``make signoff`` on a copy of the same build then failed two checks:

::

    grid fail: 1440 supply pins are on no net of their kind (global_connect ties cells that
      were added late): spare_01_tie_1/VDD, spare_01_tie_1/VSS, spare_02_xor2_1_0/VDD, ...
    ir error: the current of spare_01_tie_1, spare_02_xor2_1_0, spare_02_o21ai_1_0 and 717 more
      cannot be counted, since their supply pins are on no supply net

The 720 cells are the spare gates and ties, which were made ``dont_touch`` before the placement
stage's ``global_connect``, and that command passes over ``dont_touch`` cells. The 48 spare flops
were joined. ``flow/spares.tcl`` now joins the supplies before it sets ``dont_touch``, and a
placement of the same database had no open supply pin. The supply pins take no part in
placement or signal routing, so the release run, from an empty build folder with this fix, is
expected to repeat route-9d's figures.
It did: the release run of b8fe311 (``runs/release_1_2.rst``) passed the whole sign-off, grid and
ir included, with all 16 recorded figures equal to route-9d's.
