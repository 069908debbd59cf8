Seam check on release 1.1
=========================

The chip stacks four instances in one column, and the seam between two of them had been judged
only on paper: pins at matching x, no DRC run on the joined layout, and a skew budget of 0.26 ns
between neighbouring ``clk`` pins derived from the port budgets. ``make seam`` now checks the
seam on two instances built from the views, and this record gives its results on the release
1.1 build of commit 899313d (the views of run route-8), with the checks as committed at
8f97671.

The build's views were read in place with ``SEAM_VIEWS`` and nothing was written into that
build. Every run used at most four cores.

Stacked layout and DRC
----------------------

The routed GDS is placed twice, R0, with the upper origin at (0, 1,168.02 um), under a top cell
``sittang_demap_stack``. We first gave the sign-off command a configuration of its own for this
layout in a scratch checkout, with a database of the two instances placed as in the GDS, and
ran it with ``--only drc``. The command holds the GDS to a routed database before it runs the
deck, and the stack has no wire of its own, since the instances join by abutment:

::

    ERROR drc          0 of 1 items passed, 42 s
            error run: the database holds no routed wire

The command cannot judge this layout, so ``make seam`` runs the kit's main deck
(``ihp-sg13g2.drc`` from the kit's KLayout folder) on the stacked GDS directly, in its default
deep mode and without the density rules, which need the chip's fill. As the kit's own runner
does, the tables are split over parallel runs, here three groups of similar length.

::

    front: 14 tables, 50 rules, 0 markers, 30.1 minutes
    back: 22 tables, 330 rules, 16 markers, 22.4 minutes
    angle: 1 tables, 210 rules, 0 markers, 23.9 minutes
    note: metal1_pin_Offgrid: 16 markers in RM_IHPSG13_1P_BLDRV, inside the kit's SRAMs
    seam_drc: 590 rules on sittang_demap_stack in 30.1 minutes, 0 markers and 16 inside the kit's SRAMs
    seam_drc: no marker

The 590 rules are the ones that sign-off runs on one instance. The 16 markers are Metal1 pin
shapes off the 5 nm grid (x = 0.001 and 0.601 um) in the kit's SRAM cell
``RM_IHPSG13_1P_BLDRV``. Sign-off takes the kit's SRAMs as black boxes and never looks inside
them, so the check lists markers in cells used only inside the SRAMs apart and counts every
other marker, including any between an SRAM and the block's own shapes. A first run of the
whole deck in one process gave the same markers in 71.3 min (4,277 s), which is why the tables
are split.

To see the deck catch a fault at the seam, the same GDS was stacked with the upper instance
0.1 um too high, by a one-off script in the scratch folder, and checked with
``scripts/seam_drc.py``:

::

    back: 22 tables, 330 rules, 40 markers, 21.7 minutes
    note: metal1_pin_Offgrid: 16 markers in RM_IHPSG13_1P_BLDRV, inside the kit's SRAMs
    FAIL: M2.b: 24 markers in sittang_demap_stack
    seam_drc: FAIL: 24 markers, see /var/cache/sittang/seam_work/gap/drc

The 24 markers are the Metal2 spacing between each south pin and its north partner, which
abutment removes.

Pins at the seam
----------------

Each south pin of the upper instance must be the mirror image of its north partner of the lower
instance across the seam, in the abstract and in the stacked GDS. Metal of one instance may
touch metal of the other only between such partners, over the full pin width.

::

    pass: abstract: sittang_demap is 1168.02 um tall, the pitch is 1168.02 um
    pass: abstract: 24 north pins of u_lower meet their south partners of u_upper []
    pass: layout: two instances of sittang_demap, R0, at (0, 0) and (0, 1168.02) [...]
    pass: layout: 24 north pins of u_lower meet their south partners of u_upper []
    pass: layout: the seam pins of both instances are those of the abstract []
    pass: layout: metal crosses the seam only between partner pins []
    pass: layout: 24 of 24 partner pairs touch over the full pin width []
    seam_pins: all passed

Only the 24 Metal2 pins reach the north or south edge of the block. No supply stripe reaches
the seam, so the chip's TopMetal2 grid joins the instances' supplies.

The fault ``seam_north_pin`` moves ``status_in[5]`` one Metal2 track (0.48 um) east in the
layout. Run by hand on a copy of the GDS:

::

    FAIL: layout: 24 north pins of u_lower meet their south partners of u_upper ['status_in[5] (919.1 1167.02 919.3 1168.02) against status_out[5] (918.62 1168.02 918.82 1169.02)']
    FAIL: layout: the seam pins of both instances are those of the abstract ['status_in[5]']
    FAIL: layout: metal crosses the seam only between partner pins ["Metal2 x 918.62 to 918.82 joins ['status_out[5]']"]
    FAIL: layout: 23 of 24 partner pairs touch over the full pin width ['status_in[5]']
    seam_pins: 4 failed

The same entry, alone in a scratch configuration run with ``--only faults``, passed: "the
command exited with 1 and printed 'FAIL: layout: 24 north pins of u_lower meet their south
partners'".

Timing across the seam
----------------------

A generated wrapper joins ``status_out`` and ``scan_out`` of ``u_upper`` to ``status_in`` and
``scan_in`` of ``u_lower``, as the chain runs down the column, and gives each instance its own
clock port. OpenSTA reads the routed netlist once, links it twice, and reads the corner's SPEF
for each instance with ``read_spef -path``. The constraints in ``constraints/seam`` set the
clock, 0.2 ns setup and 0.05 ns hold uncertainty, derates of 0.95 and 1.05 on cells and nets,
and the mode's case analysis. The Liberty files are the flow's for each corner (kit cells at
-40 C and SRAMs at -55 C for the fast corner). Nine sessions, one for each mode and corner,
report the worst setup and hold path through each seam net.

Of the 24 seam nets, 20 carry paths: ``status_in[12:15]`` are not read by the lower instance.
Worst slacks at zero skew, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - 2.471
     - 1.748
   * - func
     - typical
     - 4.349
     - 1.013
   * - func
     - fast
     - 5.388
     - 0.616
   * - shift
     - slow
     - 35.331
     - 1.748
   * - shift
     - typical
     - 37.209
     - 1.013
   * - shift
     - fast
     - 38.248
     - 0.616
   * - capture
     - slow
     - 35.331
     - 1.748
   * - capture
     - typical
     - 37.209
     - 1.013
   * - capture
     - fast
     - 38.248
     - 0.616

The worst paths:

* Setup at the slow and typical corners: ``u_upper/u_point_table.g_read[3].word[49]`` through
  ``scan_out[7]`` to ``u_lower/u_point_table.g_read[1].word[49]/SCD``. At the fast corner:
  ``u_upper/u_cell_buffer.read_address[7]`` through ``scan_out[2]`` to
  ``u_lower/u_point_table.g_read[0].word[46]/SCD``.
* Hold at every corner: ``u_upper/u_status.own[0]`` through ``status_out[0]`` to
  ``u_lower/u_status.chain[0]/D``.
* The status chain's worst setup is 3.105 ns in ``func`` at the slow corner, through
  ``status_in[10]``.

The scan bits are timed in ``func`` at 7.14 ns, because OpenSTA keeps the checks of a scan input
while ``scan_en`` is 0, and the status bits are timed in ``shift``, where it keeps those of the
data input. Hold does not depend on the mode.

The skew is the arrival at ``clk_lower`` less the arrival at ``clk_upper``, applied as a source
latency on ``clk_lower``. The check takes the smallest hold and setup slacks, rounded down to the
picosecond, and applies them in every session, then 5 ps more:

::

    seam nets: 40 load pins of u_lower carry no wire of their own extraction
    tolerated skew: lower clk up to 0.615 ns late (hold through u_lower/status_in[0]), up to 2.471 ns early (setup through u_lower/scan_in[7])
    pass: skew +0.615 ns, worst hold 0.001 ns, every crossing meets
    pass: skew -2.471 ns, worst setup 0.000 ns, every crossing meets
    pass: skew +0.620 ns, worst hold -0.004 ns, hold fails through u_lower/status_in[0]
    pass: skew -2.476 ns, worst setup -0.005 ns, setup fails through u_lower/scan_in[7]
    seam_timing: all passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (port budgets)
     - Seam check
   * - Lower ``clk`` later than the upper one, at most
     - 0.26 ns
     - 0.615 ns
   * - Lower ``clk`` earlier than the upper one, at most
     - 0.26 ns
     - 2.471 ns

OpenSTA joins the two extractions at a seam net with the upper instance's network and counts the
lower instance's load pins (40 on the 20 timed nets) by their capacitance alone. The lower
instance's own wire from its north pin to those pins is left out: at most 6.1 fF at the slow
corner (``status_in[9]``), against about 100 to 200 fF of the upper instance's wire on the same
nets. The arrival at the lower instance is therefore slightly early, which makes the hold
figures pessimistic and the setup figures optimistic by the delay of that load.

The timing check fails on a missing file and on a broken one. With the SPEF prefix pointing at
a copy of the slow SPEF cut off after 30 MB, and no typical or fast SPEF:

::

    seam_timing: FAIL: func slow: sta exited with 1
    seam_timing: FAIL: func typ: /var/cache/sittang/seam_work/bad_spef/sittang_demap_typ.spef is missing

with ``Error: 1670 ... sittang_demap_slow.spef line 1252742, syntax error`` in the session's log.

Time
----

``make seam`` on this build took 38 min 7 s of wall time on four cores and passed (exit 0): 15 s
for the stacked GDS, the wrapper and the pins, 7.8 min for the 18 timing sessions, four at a
time, and 30.1 min for the three DRC groups side by side. Sign-off's DRC of one instance took
19.6 min (1,174 s) in the release run.

Not run or not checked
----------------------

* No LVS of the stacked layout. The seam pins are checked for contact only.
* Two instances, not four. The other seams are the same layout at the same pitch.
* The notch and the L1-signalling decoder in it, and the supply hook-up from TopMetal2.
* The density rules and the kit's extra rules on the stacked layout.
* ``make signoff`` with the seam step was not run. The new fault was run alone in a scratch
  configuration, not in a whole ``signoff run --only faults``.
* The lower instance's wire on the seam nets, as above.
