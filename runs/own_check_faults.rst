Own checks against planted faults
=================================

Each of the project's own checks was run once on a bad input, to see that it fails there and
passes on the clean one. The bad inputs are the ``[[fault]]`` entries of
``signoff/sittang_demap.toml``, with their patches and build steps in ``tests/faults/``, so that
sign-off's faults check plants them again in a copy of the project and its build. The build was
that of run route-5 (commit 6990d86), with the views written again by the ``make views`` of this
change, and the model was that of commit 2116f6b.

The five quick faults ran through sign-off itself, which planted each one in a copy and ran the
command on a clean copy as well:

::

    PASS  faults       5 of 5 items passed, 178 s
            pass output_valid_reset: the command exited with 1 and printed 'x_after_reset: FAIL'
            pass split_spef_net: the command exited with 1 and printed 'check_spef_nets: FAIL'
            pass cell_in_notch: the command exited with 1 and printed 'FAIL: no instance in the notch'
            pass shift_south_pin: the command exited with 1 and printed 'FAIL: 24 north pins above their south partners'
            pass nuc_mirror_flag: the command exited with 1 and printed 'SEARCH PROOF FAIL'
            note: 3 faults are planted only at a release

The other three take one to three minutes each and are marked ``release``. Sign-off plants them
only in a ``--release`` run, which cannot be narrowed with ``--only``, so we planted them by hand
in a copy of the project and the files they need, and ran their commands there and on the clean
build.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - With the fault
     - Clean
   * - Search proof
     - 1024-NUC mirror read without its mirror flag (patch)
     - ``SEARCH PROOF FAIL``, three 1024-NUC failures
     - ``SEARCH PROOF PASS``
   * - Four-state reset
     - ``m_axis_tvalid`` without reset (patch)
     - 22 cycles with an unknown control output
     - pass, 356 cycles checked
   * - Extracted nets
     - one net of the slow SPEF without resistors
     - 1 of 42,813 nets in pieces
     - 42,813 nets, none in pieces
   * - Pins
     - ``scan_out[3]`` one track east in the abstract
     - 3 failed (partner x, two pin matches against the GDS)
     - all passed
   * - Floorplan
     - a standard cell moved into the notch of ``3_place.odb``
     - ``FAIL: no instance in the notch _37726_``
     - 0 failures
   * - Scan shift
     - an inverter in one scan link of ``3_place.odb``
     - chains trace, shift simulation fails (chain 2 bits wrong)
     - pass, 1,400 shift cycles
   * - Clock
     - clock buffer at ``clk`` swapped to ``sg13g2_buf_1`` in ``6_final.odb``
     - insertion delay 3.403 ns against 2.7 ns
     - 2.414 ns, pass
   * - Liberty models
     - ``m_axis_tvalid`` clock to output 100 ps late in the fast model
     - 2 misses, 105 ps at ``m_axis_tvalid`` setup (limit 50 ps)
     - worst 2 ps, pass

The search proof first had a patch that drops the sign inversion of the turned label, and the
proof of commit 6990d86 failed on it. On the line search of commit 2116f6b the same patch leaves
the LLRs of rotated 256-QAM equal to the full search in 0 of 1,536 noise-free symbols, with
differences up to 62, and the proof still ends in ``SEARCH PROOF PASS``. Its rotated 256-QAM
tallies are printed but not judged, and the bound for unequal weights is taken from the
equal-weight tallies, which the fault breaks alike:

::

    block arithmetic, noise-free points, c_I = c_Q: 1536 symbols, minimum differences equal in 0
      scale  0: LLRs equal in 0, largest difference 31 at (y_I, y_Q, c_I, c_Q) = (-1544, -1750, 1, 1)
    ...
    SEARCH PROOF PASS

The fault entry now drops the mirror flag of the 1024-NUC window instead, which the proof does
judge. The gap in the rotated 256-QAM part is open:

::

    FAIL 1024-NUC sign LLR on an axis differs from the full search or is not zero
    FAIL 1024-NUC window misses a bit value at [(48, 48), (48, 48), (48, 48), (48, -48)]
    SEARCH PROOF FAIL

The scan fault was chosen so that the chain trace, which follows buffers and inverters, still
passes, and only the shift simulation finds it.

::

    chain 2: bit 8 came out as 1, expected 0
    scan_shift: FAIL: shift simulation did not pass, see build/scan/simulate.log

The abstract of route-5
-----------------------

The extended pin check also failed on a real input. The abstract that route-5's views had been
written with, by ``write_abstract_lef -bloat_occupied_layers`` alone, obstructed every layer over
the whole bounding box, TopMetal2 and the notch included:

::

    FAIL: OVERLAP obstructed over the whole outline and nowhere else (0 rectangles)
    FAIL: Metal1 obstructed over the whole outline and nowhere else (1 rectangles)
    FAIL: nothing on TopMetal2 in the abstract ['OBS']
    FAIL: no pin or obstruction of the abstract in the notch ['OBS (0 0 1868.64 1168.02)', ...]
    check_pins: 9 failed

``flow/views.tcl`` now writes the obstructions again as the two rectangles of the L, on Metal1 to
Metal5, TopMetal1 and the overlap layer, and the new abstract passes with the same pins.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Obstructed layers
     - Notch
     - ``make check-pins``
   * - route-5 as first written
     - every layer to TopMetal2, plus the base layers
     - obstructed
     - 9 failed
   * - route-5 written again
     - overlap, Metal1 to Metal5, TopMetal1
     - free
     - all passed

The three release faults were later planted by sign-off itself, in ``signoff run --release`` on
route-7's build at commit c10620f, and all eight faults were caught (``faults 8 of 8``). The
Liberty fault is run at the fast corner only. The search proof's gap on wrong rotated 256-QAM
LLRs, shown above, was closed in commit 8e27e20, which judges every rotated tally.
