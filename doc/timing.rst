Timing and clocking
===================

The block has one clock, ``clk``, which enters on the west edge level with the middle of the
logic band. Every register, clock gate and SRAM is clocked on its rising edge. There are no
generated clocks, so the constraints are one clock, its port budgets and the case analysis that
selects a mode.

Clock and modes
---------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``
   * - ``func``
     - 7.14 ns (140 MHz)
     - 0
     - 0
     - free
   * - ``shift``
     - 40 ns (25 MHz)
     - 1
     - 1
     - 1
   * - ``capture``
     - 40 ns (25 MHz)
     - free
     - 1
     - free

All modes use a setup uncertainty of 0.2 ns and a hold uncertainty of 0.05 ns, with derates of
0.95 early and 1.05 late on cell and net delays. Setup and hold are judged at the slow corner
(1.08 V, 125 C) and at the fast corner.

The clock tree must keep its insertion delay at or below 2.7 ns at the slow corner, and the
Liberty fanout limit of 8 applies to clock nets as well. The SRAM clock pins are to be clocked
about 0.5 ns ahead of their read registers, which adds that much to the read margin below and
takes it off the hold that the SRAM inputs need. The SRAM input setup times are small enough to
give it up.

What each mode times
--------------------

The case analysis is what separates the modes.

* ``func`` times every functional path at 7.14 ns with the port budgets below. ``rst_n`` is
  timed only into the reset synchronizer. Its last stage drives the reset pin of every core
  register, so recovery and removal are timed from it, and the stage before it clears the port
  registers through their data inputs. A reset therefore reaches the output ports only through
  registers on ``clk`` and is timed against the port budgets like any other change. The port
  registers' own reset pins are held released. The paths from the core reset through the core
  registers into the port registers are timed in no mode, because OpenSTA leaves the clear
  arcs of reset pins off. The clear holds the port registers through the edge after the core
  reset asserts and forces each of their inputs in the last gate ahead of it
  (``scripts/check_port_clear.py``), so those paths have two cycles. The SRAM read registers
  take the SRAM outputs.
* ``shift`` times the scan chains (scan input of every flop, ``scan_in`` and ``scan_out``) at
  40 ns. The clock gates are forced open and the reset stays released.
* ``capture`` holds ``test_mode`` at 1 and times the capture cycle at 40 ns with 16 ns outside
  on every port. Three groups of paths exist only here: ``rst_n`` into the reset pin of every
  flop through the synchronizer's bypass (recovery and removal) and into the port registers'
  clear, the SRAM read bypasses from
  the SRAM input registers into the read registers (``fetched = test_mode ? wr_word : ...``
  in the cell buffer, ``rd_data[b] = test_mode ? din : word`` in the point table), and
  ``scan_en`` into the scan enable of every flop and the test enable of every clock gate, which
  carries the change between the last shift and the capture edge. The chains are timed here
  too, since ``scan_en`` is free.

No mode times a change of ``test_mode``, which is static for a whole test session, or the SRAM
outputs while ``test_mode`` is 1. ``rst_n`` itself is asynchronous in ``func`` and is judged as
a reset crossing into the synchronizer. The SRAM BIST pins are tied and carry no
paths.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers. The SDC gets it from
``at_mean_arrival clk`` in ``/opt/signoff/sdc.tcl``, which gives ``-clock clk`` before the tree
exists and adds the reference pin of the register nearest the mean after it. The time left
inside is the period less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside
     - Inside (func)
     - Load
   * - Cell input, west
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - 2.9 ns
     - 4.04 ns
     - 30 fF
   * - LLR output, east
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid`` out, ``m_axis_tready`` in
     - 3.2 ns
     - 3.74 ns
     - 30 fF
   * - Status chain, north and south
     - ``status_in``, ``status_out``
     - 3.6 ns
     - 3.34 ns
     - 10 fF
   * - Reset and test controls, west
     - ``rst_n``, ``scan_en``, ``test_mode``
     - 3.6 ns
     - 3.34 ns
     -
   * - Scan chains, north and south
     - ``scan_in``, ``scan_out``
     - 3.6 ns
     - 3.34 ns
     - 10 fF

In ``shift`` and ``capture`` every input and output has 16 ns outside, which leaves 23.8 ns of
the 40 ns period.
Every input is driven by ``sg13g2_buf_4``, the clock included. Minimum delays are 0 ns, so a
port may change right at the mean clock arrival.

The handshake that runs against the data takes its interface's budget: ``s_axis_tready`` has
the cell input's 2.9 ns and ``m_axis_tready`` the LLR output's 3.2 ns. The status register sits
midway between its north and south pins, because each direction has only 3.34 ns across half the
block height.

Constraint files
----------------

The files are arranged by clock and interface. Each mode file sets the period, reads the clock
file, applies its case analysis, then the drivers and loads, and last the port delays, because a
load set after ``at_mean_arrival`` is timed wrongly in the same session.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/clock.sdc``
     - clock, uncertainty, derates
   * - ``constraints/ports.sdc``
     - drivers and loads
   * - ``constraints/cell_input.sdc``
     - cell input delays
   * - ``constraints/llr_output.sdc``
     - LLR output delays
   * - ``constraints/status_chain.sdc``
     - status chain delays
   * - ``constraints/test_ports.sdc``
     - reset, test control and scan port delays
   * - ``constraints/sittang_demap_func.sdc``
     - functional mode
   * - ``constraints/sittang_demap_shift.sdc``
     - scan shift mode
   * - ``constraints/sittang_demap_capture.sdc``
     - scan capture mode
   * - ``constraints/sittang_demap_flow.sdc``
     - the flow's own constraints

The mode files carry no exception beyond their case analysis. The flow reads
``sittang_demap_flow.sdc``, which has the functional budgets and leaves ``scan_en`` and
``test_mode`` free, so that placement, the clock tree stage and routing repair the shift and
capture paths along with the functional ones: hold on every chain link, ``rst_n`` through the
reset bypass, the SRAM read bypasses and the scan enable pins. The two controls and ``rst_n``
get four functional cycles for setup (28.6 ns less 3.6 ns outside), which keeps the reset
bypass, the reset tree and the SRAM test muxes from being sized for a transition that never
happens at speed. Their hold and removal checks stay at the launching edge, which for
``scan_en`` and ``rst_n`` is the change that capture times. These are the flow's only
exceptions, and every path they cover is timed without them in a sign-off mode: ``rst_n`` into
the synchronizer at 7.14 ns in ``func``, and all of them at 40 ns in ``capture``. The setup
budget is 1.2 ns looser than the 23.8 ns that capture gives, so the ECO stage judges every
sign-off mode with extracted parasitics, one pass each. Sign-off never reads this file.

SRAM paths
----------

The SRAMs set the hardest register-to-register budget. Clock to output at the slow corner with
the late derate is 5.43 ns for a 64x64 bank and 5.54 ns for a 256x48 cell buffer (Liberty). With
0.2 ns of uncertainty and 0.36 ns of setup for a scan flop, 1.04 ns remains on a cell buffer for
the wire and the skew between ``A_CLK`` and the read register. So no logic stands between a pin
and its read register, and the flow moves every read register to its pin after global
placement. At placement the read paths have 1.18 ns (banks) and 1.07 ns (cell buffers) of slack
with ideal clocks, which is what the clock tree may spend on the skew.

Hold binds at the SRAM inputs at the slow corner too. The Liberty hold time there is about
0.9 ns against 0.28 ns of clock to output from a scan flop, so each SRAM input needs about
0.6 ns of delay where no logic stands in front of the pin. The flow repairs hold with both
corners loaded and a margin of 0.05 ns. It put in 107 delay cells (``sg13g2_dlygate4sd3_1``,
0.56 ns at the slow corner), 21 of them ahead of SRAM inputs and the rest on other short paths.

Results at placement
--------------------

Placement uses ideal clocks and estimated parasitics, so these figures come before the clock
tree. ``make place-report`` prints them from ``build/flow/3_place.odb``, one session for each
mode with both corners loaded. They are from run route-8, the build of release 1.1.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup worst slack
     - Hold worst slack
   * - func
     - slow
     - 0.117 ns
     - 0.087 ns
   * - func
     - fast
     - 2.278 ns
     - 0.053 ns
   * - shift
     - slow
     - 20.199 ns
     - 0.087 ns
   * - shift
     - fast
     - 22.338 ns
     - 0.053 ns
   * - capture
     - slow
     - 14.656 ns
     - 0.087 ns
   * - capture
     - fast
     - 20.066 ns
     - 0.053 ns

TNS is zero for setup and hold in every row.
