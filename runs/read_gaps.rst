Read gaps of the candidate generator
====================================

Run read-gaps-1 checked the rule of the specification's Throughput section (Read gap) on the RTL
of release 1.3 (``rtl/`` unchanged since commit 0296f60), with ``scripts/read_gaps.py`` as
committed with this record: ``make read-gaps``, 7 simulations side by side
(``READ_GAPS_JOBS=7``), Icarus Verilog 13, 233 s.

What the script does
--------------------

Each stream starts with the same rotated 256-QAM table loaded into both sets, so that every mode
may run on either. The output is held off for the first 2,000 cycles, so that the cell buffer
fills ahead of the read side, and is ready from then on. A probe in the bench logs every
acceptance of the transform and every first and last table read. For each symbol S and the
symbol P before it, with W register words between them in the stream, the script checks that
the read gap G (S's first read less P's last read) equals max(2, A + L - R) and is at most
max(2, W + 1 + L - D), with L and D as the specification gives them. A pair is left out when its
first read falls in the first 20 cycles after the output turns ready, or when the read side had
no word while the stream still had beats, or a due first read was held for credit, between P's
acceptance and S's first read. The script fails on any miss, on a simulation that times out or
cannot be read, and on a stream with no pair judged.

Streams
-------

Eleven streams repeat one group 80 times. Each switch is ``MODE_NEXT`` with the new mode, the
``SCALE`` words named, then ``COMMIT``; every run of symbols is one block. The gap is the one
after the group's last switch, the same in every repeat:

.. list-table::
   :header-rows: 1

   * - Group
     - Words in the last switch
     - Read gap
     - Bound
   * - 64-QAM x4, QPSK x1, rotated 256-QAM x2
     - 2
     - 2
     - 14
   * - 64-QAM x4, QPSK x3, rotated 256-QAM x2
     - 2
     - 8
     - 14
   * - 64-QAM x4, QPSK x4, rotated 256-QAM x2
     - 2
     - 9
     - 14
   * - 64-QAM x4, QPSK x5, rotated 256-QAM x2
     - 2
     - 9
     - 14
   * - 64-QAM x4, QPSK x1, 1024-NUC x2
     - 2
     - 2
     - 8
   * - 64-QAM x4, QPSK x1, 3 ``SCALE`` words, 64-QAM x2
     - 5
     - 2
     - 6
   * - QPSK x8, 6 ``SCALE`` words, 64-QAM x2
     - 8
     - 4
     - 9
   * - QPSK x8, 10 ``SCALE`` words, 64-QAM x2
     - 12
     - 8
     - 13
   * - 256-QAM x8, 3 ``SCALE`` words, rotated 256-QAM x2
     - 5
     - 4
     - 15
   * - 256-QAM x8, 6 ``SCALE`` words, rotated 256-QAM x2
     - 8
     - 7
     - 18
   * - QPSK x8, 6 ``SCALE`` words, rotated 256-QAM x2
     - 8
     - 15
     - 20

Eight random streams (seeds 1 to 8) of 1,000 blocks each mix all seven modes: each block has one
to six symbols, half of them follow a switch with 0 to 28 ``SCALE`` words, and a fifth of them
``SCALE`` words alone, 1 to 30.

Result
------

::

    19 streams, 141164 beats, 35685 pairs judged
    read_gaps: PASS

Every one of the 35,685 judged pairs met the formula and the bound; 17 to 20 pairs of each
stream, all at its start, were left out. Of the 49 pairs of modes (P, S), the worst gap less W
equalled the bound's offset in 39, stayed below it in 6 (64-QAM or 4096-NUC before 1024-NUC,
64-QAM before rotated 256-QAM and 4096-NUC, rotated 256-QAM before 64-QAM and unrotated
256-QAM), and 4 never gave a gap above 2 (rotated 256-QAM before 16-QAM, 4096-NUC before 16-QAM
and 64-QAM, 64-QAM before unrotated 256-QAM). Every gap above 2 came after register words.

Bad input
---------

The script was run once on a copy of the project whose configuration stage takes a register
word only when the transform could take a symbol (``buf_ready = sym_ready`` for register words
in ``rtl/demap_config.sv``), so that words wait behind the line search. It failed as it should:

::

    group  3: 64-QAM x4, QPSK x4, rotated 256-QAM x2: ... read gap after the last switch (2 words) [10]
      miss: P rotated 256-QAM, S rotated 256-QAM, W 13: gap 13, rule 13, bound 2
    read_gaps: FAIL: 8 streams failed

All eight random streams failed (61 to 95 pairs each over the bound, after a rotated 256-QAM
symbol), in 229 s. The groups passed there, since their gaps grow by one or two cycles and stay
within the bound. The check is not a planted fault of the sign-off configuration.
