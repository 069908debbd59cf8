Scan capture on the release 1.0 database
========================================

Release 1.0 timed two modes. ``func`` holds ``test_mode`` at 0 and ``shift`` holds ``scan_en``
and ``rst_n`` at 1, so three groups of paths were timed in neither: ``rst_n`` into every flop's
reset through the synchronizer's bypass, the SRAM read bypasses, and the change of ``scan_en``
between the last shift and the capture edge. We added the ``capture`` mode
(``constraints/sittang_demap_capture.sdc``: 40 ns, ``test_mode`` at 1, ``scan_en`` and ``rst_n``
free with 16 ns outside, commit fb09a66) and ran it once on the unchanged release 1.0 database,
before any change for release 1.1.

The database is the fresh-clone build of the release commit 0185b8d, which repeats run route-7.
The command was ``signoff run signoff/sittang_demap.toml --only timing,crossings`` with its own
output folder, from a checkout of 0185b8d with the capture SDC, the new configuration and the
new limits copied in.

Result
------

The run passed: timing (parasitics, electrical, slack, corners, constrained, clocks, sdc) and
crossings, 9 checks, 57 slack items over the three modes and corners.

::

    PASS  crossings    6 of 6 items passed, 54 s
            note: listed with a reason, and not verified: other/rst_n
    PASS  slack        57 of 57 items passed, 143 s
    figures: period_ns=7.14 setup_slack_ns=0.06906 hold_slack_ns=0.030559 ...

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (clk group)
     - Hold (clk group)
     - Recovery
     - Removal
   * - slow 1.08 V 125 C
     - +11.618
     - +0.146
     - +20.462
     - +0.296
   * - typ 1.20 V 25 C
     - +16.637
     - +0.081
     - +21.762
     - +0.152
   * - fast 1.32 V -40 C
     - +19.552
     - +0.031
     - +22.504
     - +0.078

All figures are in ns, TNS 0 everywhere.

* The worst setup path starts at ``scan_en`` and ends at the scan enable of a point-table read
  register (``u_point_table.g_read[1].word[45]``). After the 16 ns outside budget, the scan
  enable crosses a chain of 15 buffers (``sg13g2_buf_1`` and one ``sg13g2_buf_2``, slews up to
  1.43 ns) and arrives 11.3 ns later. The flow built that chain while it gave ``scan_en`` four
  functional cycles.
* The worst hold path is the functional one (``u_input.beat_data[14]`` into
  ``u_input.g_entry[2].word[14]``, +0.031 ns at the fast corner).
* The worst removal path is ``rst_n`` into the two stages of the reset synchronizer (+0.078 ns at
  the fast corner). Every other flop's reset through the bypass has at least +0.226 ns.
* Recovery has 20 ns or more at every corner.

Findings
--------

No capture path misses on release 1.0. The margins that matter are the removal of the
synchronizer's own reset (0.078 ns) and the chained scan-enable distribution, which uses 11.3 ns
of the 23.8 ns that capture leaves inside the block. Neither needs a fix for capture at 25 MHz.

The flow constraints leave ``scan_en`` and ``test_mode`` free, so placement, the clock tree stage
and routing already repaired these paths at 7.14 ns, and the hold check from ``scan_en`` there is
the one capture makes. The ECO stage judged only ``func``. From release 1.1 it runs one pass for
each mode, so capture is judged with extracted parasitics and its own constraints inside the
flow. The same check in that pass, run again on this database from its ECO output, read
+11.596 ns setup at the slow corner and +0.031 ns hold, and repaired nothing.

Not run here: the other checks of the command, which the release 1.0 records cover.
