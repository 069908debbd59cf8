Specification
=============

Sittang-DEMAP is the soft demapper of one RF channel. It takes equalized cells
with their CSI weight, pairs the I and Q components of rotated constellations
across the cyclic Q delay, and computes max-log LLRs for QPSK to 256-QAM
(rotated or not), a 1024-point 2D NUC and a 4096-point 1D NUC. The ports,
packets, registers and status bits are given in ``doc/interface.rst``. The
floorplan and clocking are in ``doc/floorplan.rst`` and ``doc/timing.rst``.

The reference model ``model/demap_model.py`` is bit exact to this document,
with one function per stage. The search rules are checked against a full
search by ``model/search_proof.py``, and the bench cases in ``tests/cases`` are
written by ``model/gen_cases.py``.

Data flow
---------

Cells enter ``demap_input``, which decodes the packet type and checks the
framing. ``demap_qdelay`` forms one symbol per cell, joining the Q part of the
next cell for rotated blocks, and the symbols go into the cell buffer together
with the configuration and table words in stream order. The buffer is a
ping-pong of two 256x48 SRAMs.

``demap_config`` reads the buffer in order. It applies configuration and table
words and passes each symbol on with the mode, coefficients, table set and
scale in force at that point of the stream. At each ``COMMIT`` it also decodes
the new mode into three registered flags for the transform (1024-NUC, rotated
256-QAM and either of the two), so the transform's accept path holds no
decode. ``demap_transform`` finds the
search window, and ``demap_candidates`` issues the table reads and feeds the
candidate points to the lanes. The four point-table banks return eight points
per read. Each lane computes one weighted distance per cycle, the minimum trees
keep a running minimum per label bit and bit value, and ``demap_llr`` turns the
minima into LLRs for the output FIFO.

Cell buffer word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Symbol word
     - Configuration or table word
   * - ``[31:0]``
     - ``[11:0]`` I, ``[19:12]`` CSI_I, ``[31:20]`` Q
     - ``tdata``
   * - ``[39:32]``
     - CSI_Q
     - ``tuser``
   * - ``[40]``
     - 0
     - 1
   * - ``[41]``
     - block start
     - 0
   * - ``[42]``
     - block end
     - 0
   * - ``[47:43]``
     - 0
     - 0

The buffers swap when the read buffer is empty and the write buffer holds at
least one word, or when the write buffer is full. The input stalls only when
both buffers are full or held by the reader.

Arithmetic
----------

The LLR of bit i is the max-log difference of the weighted squared distances to
the nearest candidate with bit value 1 and with bit value 0, as in Section
II-B.1 of the RCQD demapper ASIP paper, with the CSI weight applied per
component. The widths below are exact, and the model computes the same values.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Step
     - Value
     - Width
   * - error
     - e = y - x, per component
     - 13 bits signed
   * - weighted error
     - p = floor(c e / 128), saturated to -2047 to 2047
     - 12 bits signed
   * - square
     - s = p p, at most 4,190,209
     - 22 bits
   * - 2D distance
     - d = min(s_I + s_Q, 4,194,303)
     - 22 bits
   * - separable distances
     - d_I = s_I and d_Q = s_Q
     - 22 bits
   * - bit minima
     - M[i][b] = min of d over valid candidates whose extended label bit i is b
     - 22 bits
   * - LLR
     - t = M[i][1] - M[i][0], then r = (t + h) >> scale with h = 2^(scale-1),
       or 0 when scale is 0, then clamped to -31 to +31
     - 6 bits signed

Here c is the candidate's weight (CSI_I for the I component, CSI_Q for Q) and
the shift is arithmetic, so the rounding is half up. A positive LLR favours
bit value 0. In the separable modes, LLR bit 2j uses d_I and bit 2j+1 uses
d_Q. Candidates that are not valid enter no minimum.

When a bit has no candidate with value 1 its LLR is +31, with no candidate
with value 0 it is -31, and with neither it is 0. Every search rule below
supplies both values of every output bit, so this only guards the datapath.

Note that the floor in p is not symmetric about zero. For a received point
exactly between two points, the two weighted distances can differ by up to
2|p| + 1, so a point on an axis can get a sign LLR of a few units before
scaling even in a full search. For the project's 1024-NUC table the axis sweep
of ``model/search_proof.py`` finds the sign LLR zero at scale 12.

The LLR count is 2, 4, 6, 8, 10 and 12 for QPSK, 16-QAM, 64-QAM, 256-QAM,
1024-NUC and 4096-NUC.

Point tables
------------

Each of the two table sets holds 256 points of 32 bits (``[11:0]`` X_I,
``[23:12]`` X_Q, ``[31:24]`` label). Point index k of a set lies in bank
k mod 4, slot (k div 4) mod 2 and word (k div 8), plus 32 for set 1. One read
returns one word from each bank, so eight points, and each bank may take its
own word address. Lane b takes bank b's slot 0 on the first cycle of the read
and slot 1 on the second. A symbol therefore spends two cycles per read.

The table content is the loader's choice. The search rules below assume the
layouts in this table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mode
     - Point k of the active set
   * - QPSK, 16-QAM, 64-QAM
     - Any order. Point k holds a constellation point and its label.
   * - 256-QAM unrotated
     - k = 0 to 15 holds level k in X_I and in X_Q and its level label in
       ``label[3:0]``.
   * - 256-QAM rotated
     - k = 16v + u holds the grid point ((2u - 15) delta, (2v - 15) delta)
       rotated by alpha. Label bit 2j is the Gray bit 3 - j of u and bit 2j+1
       the Gray bit 3 - j of v, so bits 0 and 1 are the sign bits.
   * - 1024-NUC
     - The 256 first-quadrant points as a 16 x 16 array (column c, row r).
       Point (c, r) is at k = 8 (4 (r div 2) + (c div 4)) + 4 (r mod 2) +
       ((c + 2 (r div 2)) mod 4). The label holds the 8 bits that do not
       depend on the quadrant.
   * - 4096-NUC
     - k = 0 to 63 holds level k in X_I and in X_Q and its level label in
       ``label[5:0]``.

Search rules
------------

Every symbol issues at most 64 candidates in at most 8 reads. The rules are
independent of the datapath, which sees only points, labels and valid flags.

Full search
~~~~~~~~~~~

QPSK, 16-QAM and 64-QAM, rotated or not, read words 0 to ceil(M/8) - 1 of every
bank, with M the number of points. Candidate 8r + 4 slot + bank of read r is
valid when it is below M. The extended label is the table label and the
distances are 2D. The rotation only changes the table content and the Q-delay
pairing.

Separable search
~~~~~~~~~~~~~~~~

Unrotated 256-QAM (L = 16 levels) and 4096-NUC (L = 64) read points 0 to L - 1
in the same way. The extended label takes level-label bit j as bit 2j (an I bit
with d_I) and as bit 2j+1 (a Q bit with d_Q). Each LLR then depends on its own
component only, which is exact because the other component's minimum cancels in
the difference.

Rotated 256-QAM line search
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search follows the low-complexity 2D SSD demapping of Section II-B.2 of the
RCQD demapper ASIP paper, with the table read in strip order as in Section
III-A.4, but it takes the Q-delay weights into account. The received point is
rotated back onto the square grid. Along any row or column of the grid the
weighted distance is a convex quadratic, so the grid point nearest its vertex,
clamped to the grid, is the nearest point of that line. The 16 column minima
and the 16 row minima then contain every bit's minimum exactly, for any pair of
weights. With w_I = c_I^2 and w_Q = c_Q^2 (the lane squares c e), and tan(alpha)
= 1/16, the vertex of row v lies at column p + k_r (q - v) and that of column u
at row q + k_c (p - u), where p and q are the point's grid coordinates and

* k_r = 16 (w_Q - w_I) / (256 w_I + w_Q) and k_c = 16 (w_Q - w_I) / (w_I + 256 w_Q).

The block computes this in integers as follows.

* t_I = A y_I + B y_Q and t_Q = A y_Q - B y_I, with A = round(2^16 cos(alpha) /
  (2 delta)) and B = round(2^16 sin(alpha) / (2 delta)).
* P = t_I >>> 8 and Q = t_Q >>> 8, grid positions with 8 fraction bits.
* N = 16 (w_Q - w_I). The slopes K_r = trunc(N 2^12 / (256 w_I + w_Q)) and K_c =
  trunc(N 2^12 / (w_I + 256 w_Q)) are rounded toward zero, and a slope is 0 when
  its divisor is 0 (both weights 0). Both lie within -65536 to 65536.
* Row v takes column c_v = clamp((((P + 2048) << 12) + K_r (Q + 1920 - 256 v)) >>> 20,
  0, 15), and column u takes row r_u = clamp((((Q + 2048) << 12) + K_c (P + 1920
  - 256 u)) >>> 20, 0, 15).
* Read j = 0 to 3 gives bank b the word 2 r_u + (j >> 1) with u = 4j + b. Slot
  j & 1 holds the point (u, r_u), and the other slot the point (u XOR 4, r_u).
* Read j = 4 to 7 gives bank b the word 2 (15 - c_v) + ((j - 4) >> 1) with v =
  4 (j - 4) + b, and turns every point by +90 degrees. Slot j & 1 holds the
  point (c_v, v) and the other slot (c_v, v XOR 4). The turned point is (-X_Q,
  X_I). Its label swaps each even and odd bit pair of ``label[7:0]`` and then
  inverts bit 0.

These are 8 reads and 64 candidates, every bank with its own address. The
distances use the stored rotated points and the received point with both
Q-delay weights. The slopes and line bases take 12 cycles from the symbol's
acceptance by the transform (squares, 8 radix-4 division steps, digit-serial
bases), so in a stream they are ready while the previous symbol issues. They
add nothing to the lanes' running minimum or to the drain. The line search
holds one rotated symbol from acceptance until the cycle after its read 0, and
the transform accepts no symbol of any mode meanwhile. The next rotated symbol
is accepted two cycles after that read 0 at the earliest, and its lines are
ready two cycles before the reads of the symbol ahead of it end. With
equal weights both slopes are 0, and the reads give row v0 and column u0 as
the unweighted strips of the paper do.

With the project's table (delta = 110, alpha = atan(1/16)) we have A = 297 and
B = 19. The slopes assume tan(alpha) = 1/16, the DVB-T2 rotation of 256-QAM, so
a table rotated by another angle gives approximate line minima.

1024-NUC window
~~~~~~~~~~~~~~~

The received point is folded into the first quadrant. s_I and s_Q are 1 for a
negative component, and a_I, a_Q are the magnitudes, with -2048 folded to
2047. Two products per axis estimate the column and row of the quadrant array
in half-level steps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Definition
   * - t_I, t_Q
     - A a_I + B a_Q and A a_Q + B a_I
   * - w_I, w_Q
     - clamp(t >>> 15, 0, 31)
   * - u, v
     - w_I >> 1 and w_Q >> 1 (estimated column and row)
   * - p, g0, h0
     - v >> 1, u[3] and v[3]
   * - cs
     - clamp((w_I - 1) >>> 1, 0, 14), the first of the two columns nearest the
       estimate
   * - pm, cm
     - clamp((v - 1) >>> 1, 0, 6) and clamp(u - 1, 0, 12)

The 8 reads, in issue order, give each bank b the word below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 34 22

   * - Read
     - Points
     - Word for bank b
     - Flag
   * - 0 to 2
     - row strip, columns 4g to 4g + 3 at rows 2p and 2p + 1, g = g0 + read
     - 4p + g
     - plain
   * - 3
     - columns 0 and 1 at rows 2pm to 2pm + 3
     - 4 (pm + (pm[0] ^ b[1]))
     - mirror across the Q axis
   * - 4 to 6
     - column strip, columns cs and cs + 1 at rows 4i to 4i + 3,
       i = h0 + read - 4
     - 8i + 4 (b[1] ^ bc[1]) + (bc >> 2), with bc = cs + ((cs ^ b) & 1)
     - plain
   * - 7
     - rows 0 and 1 at columns cm to cm + 3
     - (cm + ((b - cm) mod 4)) >> 2
     - mirror across the I axis

All 64 candidates are valid. A plain candidate is unfolded by the received
signs. A mirror inverts the sign on its own axis once more.

* x_I = -X_I when s_I ^ mirror_I is 1, else X_I. x_Q likewise with s_Q and
  mirror_Q.
* Extended label bits 7 to 0 are the table label, bit 8 is s_I ^ mirror_I and
  bit 9 is s_Q ^ mirror_Q.

The plain reads hold column groups 0 to 2 or 1 to 3 of the row strip, and row
groups 0 to 2 or 1 to 3 of the column strip. The table labels must be a
product code, with the even bits depending on the column only and the odd bits
on the row only, and each level-code bit must take both values among levels 0
to 11 and among levels 4 to 15. Gray codes meet this. Then both values of all
eight level bits are present for every received point, and reads 3 and 7
supply the inverted sign bits. An erased cell therefore gives all LLRs 0, as
the full search does. Reads 3 and 7 cover the three rows or columns around the
estimate, so a point on an axis gets the same sign LLR as the full search
whenever the estimate is within one row or column of the nearest one.

The project's tables are built by ``model/constellations.py``. Its 1024-NUC
uses the levels L_n = 48 (2n + 1) + n^2 for n = 0 to 15, pulls each point in by
(L_c L_r) >> 15 on both axes, and labels bit 2j with Gray bit j of the column
and bit 2j+1 with Gray bit j of the row. A = 620 and B = 16 give the fewest
wrong column estimates over a grid of received points.

Search results
--------------

All figures come from ``python3 model/search_proof.py`` (seed 2024). In exact
arithmetic, with real-valued points, the exact inverse rotation, real slopes
and weighted squared distances, the line search found every bit minimum of a
full search for 4,000 uniform points. Every second point there has one of the
weight pairs (255, 0), (0, 255), (0, 0), (255, 1), (1, 255), (200, 0), (0, 200),
(1, 0), (0, 1), (255, 16), (16, 255) and (128, 128), and the others have random
weights. The table below uses the widths above and compares with a full max-log
search in the same arithmetic. A symbol counts as equal when all of its LLRs
match.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Check
     - Symbols
     - Equal at scale 9
     - Equal at scale 12
     - Largest difference at scale 12
   * - Lines, noise-free points, c_I = c_Q
     - 1,536
     - 1,521
     - 1,536
     - 0
   * - Lines, noisy and uniform points, c_I = c_Q
     - 4,000
     - 3,982
     - 3,989
     - 1
   * - Lines, one component erased
     - 3,036
     - 3,036
     - 3,036
     - 0
   * - Lines, c_I differs from c_Q
     - 4,024
     - 4,020
     - 4,019
     - 1
   * - Unrotated 256-QAM against a full 2D search
     - 1,500
     - 1,500
     - 1,500
     - 0
   * - 4096-NUC against a full 2D search
     - 300
     - 300
     - 300
     - 0
   * - 1024-NUC, all grid points, c = 1, 64, 255
     - 3,072
     - 3,072
     - 3,072
     - 0
   * - 1024-NUC, noisy points, c_I = c_Q
     - 2,500
     - 2,485
     - 2,454
     - 9
   * - 1024-NUC, uniform points, independent weights
     - 1,000
     - 915
     - 842
     - 18
   * - 1024-NUC, both axes swept, c = 0, 1, 255
     - 3,072
     - 3,068
     - 3,066
     - 1

The script fails when one of these holds no longer.

* The line rule misses a bit minimum in exact arithmetic.
* The line search differs from the full search by more than 2 LSB at scale 9
  or 1 LSB at scale 12, or with one component erased or unequal weights by
  more than it does with equal weights at the same scale.
* The sent levels (1, 15) with Q erased (y = (7, 0), c = (255, 0)) do not give
  the full search's LLRs.
* Both weights 0 give a nonzero LLR.
* A separable search differs from a full search with unsaturated sums.
* The 1024-NUC window lacks either value of any of the ten bits, gives a
  nonzero LLR with both weights 0, or gives an axis point a sign LLR that is
  not zero or not equal to the full search at scales 9 and 12.

``--self-test`` removes the NUC mirror flags and the sign inversion of the
turned label, and chooses the rotated 256-QAM lines without the weights (row v0
and column u0, the strips of the paper). The script must then report failures
and exit with status 1.

The script also counts, over 2,000 uniform points, the grid lines whose issued
point lies above the line's least lane distance. It found 6,274 of 64,000. These
are near-ties, where A, B, the 8 position bits and the 12 slope bits move the
vertex by a few hundredths of a step, and the floor of c e >> 7 moves the lane's
own minimum. They change an LLR only where the line holds a bit minimum, which
the table above measures.

Known misses
~~~~~~~~~~~~

* The line search is exact in exact arithmetic, but not in the block's
  arithmetic. A and B have about 9 and 5 significant bits, the positions 8
  fraction bits and the slopes 12, so a vertex moves by up to a few hundredths
  of a step, and the per-component floor and saturation make the distance
  slightly non-Euclidean. Near-ties then split from a full search in the same
  arithmetic. Over one million uniform received points per weight class the
  split reaches 62 LSB at scale 0, where a sign LLR can go from -31 to +31, and
  13 LSB at scale 9 and 2 at scale 12, with equal or unequal weights. About
  0.2% of symbols differ at scale 12. With one component erased the split is at
  most 1 LSB at scale 0 and none at scales 9 and 12.
* The 1024-NUC window is not exact. The linear estimate is off by up to one
  level on a non-uniform grid, and the row strip covers only the two rows of one
  pair. A near-grid point differs by up to 9 LSB at scale 12, and a point far
  outside the grid with very different weights by up to 18.
* Near the origin the doubly mirrored 1024-NUC point is never issued. Because
  of the floor it can be the nearest in block arithmetic, so the sign LLR of
  the origin differs from the full search below scale 9.

Pipeline
--------

Cycle R is the cycle in which the address of a symbol's last read stands at
the banks, which sample it at the end of R. A row below names the cycle in which
each register's output is valid. The last candidate is slot 1 of the last read,
so it enters its lane one cycle after slot 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - R
     - Read address at the banks
   * - R+1
     - SRAM access, data at the macro's outputs
   * - R+2
     - Read register at the bank pins, with no logic before it
   * - R+3
     - Lane input register, slot 0 (the test mux after the read register is in
       this stage)
   * - R+4
     - Lane input register, slot 1
   * - R+5
     - e = y - x
   * - R+6
     - c e, narrowed
   * - R+7
     - Clamp to 2047 and square
   * - R+8
     - Sum, saturation, lane output register
   * - R+9
     - Tree input register
   * - R+10
     - Winning lane per bit and value
   * - R+11
     - Running minimum over the symbol
   * - R+12
     - Difference of the minima
   * - R+13
     - Scale, round, saturate
   * - R+14
     - Output register, m_axis_tvalid rises when the FIFO was empty

The drain is therefore 14 cycles from R to m_axis_tvalid, exactly the
specification's bound, and no stage is spare. The plan counted 13 because it
placed the SRAM access and the read register in one cycle; the RTL registers the
macro's output in the cycle after the access, as the macro's read time needs. A
stage can only be added by folding another one, for example e = y - x into the
lane input register, because the running minimum is a one-cycle loop that
cannot be split. An RTL assertion in the top checks the 14-cycle bound with the
FIFO empty and m_axis_tready high, on every symbol of every bench run.

Each symbol carries its own mode, LLR count, scale and block end down the
pipeline, so configuration changes never reach symbols already issued.

Throughput
----------

The candidate generator makes one table read every 2 cycles as long as it has a
symbol ready and credit. It issues a symbol only while the FIFO occupancy plus
the symbols in flight is below 16, so the pipeline never stalls and the 16-entry
FIFO never overflows. Symbols, blocks, buffer swaps and commits take no read
cycle of their own, so symbols with no word between them are read back to back.
Configuration words do take read cycles: they pass the read side of the cell
buffer in stream order with the symbols, one word per cycle (Read gap, below).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - Mode
     - Reads
     - Candidates
     - Cycles per symbol
     - Msymbols/s at 140 MHz
   * - QPSK
     - 1
     - 4
     - 2
     - 70
   * - 16-QAM
     - 2
     - 16
     - 4
     - 35
   * - 64-QAM
     - 8
     - 64
     - 16
     - 8.75
   * - 256-QAM unrotated
     - 2
     - 16
     - 4
     - 35
   * - 256-QAM rotated
     - 8
     - 64
     - 16
     - 8.75
   * - 1024-NUC
     - 8
     - 64
     - 16
     - 8.75
   * - 4096-NUC
     - 8
     - 64
     - 16
     - 8.75

From an idle pipeline, a rotated 256-QAM cell reaches ``m_axis_tvalid`` 48
cycles after its acceptance. The drain stays 14 cycles.
After a switch away from rotated 256-QAM, the first symbol of the new mode is
accepted two cycles after the last rotated symbol's read 0 at the earliest.

The worst case of 16 cycles gives 8.75 Mcells/s against the 7.6 Mcells/s of an
8 MHz 32K DVB-T2 channel. The input side takes one beat per cycle, plus one
cycle at the end of each rotated block. The sustained workload bench run prints
``FIGURE cell_cycles X`` for a 400-symbol 64-QAM block (``tests/cases/workload``)
and fails above 16. The weighted run prints ``FIGURE rotated_cell_cycles X`` for a
sustained stretch of rotated 256-QAM cells (``tests/cases/rotated_workload``) and
fails above 16 as well.

Read gap
~~~~~~~~

The read gap of a symbol S is the cycle of its first read less the cycle of the
last read of the symbol P before it, so 2 is back to back. Two things set it:

* The read side takes one word per cycle. A register word takes one cycle, and a
  table word waits while the set that it writes still has a symbol to read, or
  while the table write before it waits for a bank that is being read. The
  transform accepts S in the cycle in which the read side reaches it, unless its
  queue of four symbols is full (an entry frees two cycles after its symbol's
  last read), the line search still holds a rotated 256-QAM symbol, or the
  multipliers are in the second cycle of a symbol.
* The transform makes S ready for its first read L cycles after accepting it:
  1 cycle in most modes, 6 for 1024-NUC and 12 for rotated 256-QAM, whose window
  and lines need the multipliers and the line search.

The gap is therefore max(2, A + L - R), where A is the cycle in which S is
accepted and R the cycle of P's last read. Let W be the cycles that the read
side spends on the words between P and S, one for each register word. With the
words in the cell buffer, S is accepted at most W + 1 cycles after P, and P's
last read comes at least D cycles after P was accepted: 1 for QPSK, 3 for
16-QAM and unrotated 256-QAM, 15 for 64-QAM and 4096-NUC, 20 for 1024-NUC and
26 for rotated 256-QAM. The holds of the transform delay S only while the
generator still has reads to make for P and the symbols ahead of it, and the gap
then stays within the same bound. So the gap is at most max(2, W + 1 + L - D):

.. list-table::
   :header-rows: 1
   :widths: 28 30 21 21

   * - Symbol P
     - S in QPSK, 16-QAM, 64-QAM, unrotated 256-QAM or 4096-NUC
     - S in 1024-NUC
     - S in rotated 256-QAM
   * - QPSK
     - W + 1
     - W + 6
     - W + 12
   * - 16-QAM, unrotated 256-QAM
     - W - 1
     - W + 4
     - W + 10
   * - 64-QAM, 4096-NUC
     - W - 13
     - W - 8
     - W - 2
   * - 1024-NUC
     - W - 18
     - W - 13
     - W - 7
   * - rotated 256-QAM
     - W - 24
     - W - 19
     - W - 13

Each figure is at least 2. The bound is reached when no symbol waited ahead of P
in the transform's queue, as after an earlier gap; the more symbols wait there,
the smaller the gap. With no word between them, S is in P's mode, L is at most
D and the gap is 2. So a gap above 2 comes only where words lie between two
symbols, and each cycle of words adds at most one cycle to it. The
rate of 16 cycles per 64-candidate cell holds in a run of such cells, and words
between them cost read cycles only beyond a limit: after a 64-QAM or 4096-NUC
symbol, up to W = 15 before 64-QAM, 4096-NUC or a symbol of 2 or 4 cycles, up to
10 before 1024-NUC and up to 4 before rotated 256-QAM cost none.

``scripts/read_gaps.py`` (``make read-gaps``, part of ``make ci``) runs the RTL
with the output ready and the cell buffer filled ahead, on eleven streams that
repeat one group of symbols and switches 80 times and on eight random streams of
every mode with blocks of one to six symbols and up to 30 register words between
them. It checks every pair of symbols against the formula and the bound. In run
read-gaps-1 (``runs/read_gaps.rst``) all 35,685 pairs met both, and the bound was
reached for 39 of the 49 pairs of modes.

Power
-----

The power figure is the sign-off command's, at the typical corner (1.20 V,
25 C), from the activity of a bench run on the routed netlist. Release 1.0 gave
69.1 mW on the sign-off workload (``test=workload``, 64-QAM full search) and
65.778 mW on the weighted rotated 256-QAM run (``test=weighted``). The
specification asks for at least 15% less on each, measured the same way on
both databases: at most 58.7 mW and 55.91 mW. Both are goals of the sign-off
configurations, and no other figure counts.

The breakdown of release 1.0 (``runs/power_release_1_0.rst``) shows where the
power goes. The clock network drew 27.6 mW, because the tree builder had chosen
``sg13g2_buf_16`` for all 1,288 tree buffers, and the 3,887 flops on the free
clock drew 26.5 mW, about 6 uW each in every cycle, while a flop changes in 9%
of the cycles on average. The transform and the line search (842 flops) stood
idle on the sign-off workload and still drew 10.7 mW. We recover power in three
places, with the outline, pins, clock, throughput and testbench unchanged:

* The drive of the tree. Branches and leaves are ``sg13g2_buf_8``, whose input
  is half that of ``sg13g2_buf_16``, and only the pin buffer and the SRAM taps
  stay ``sg13g2_buf_16``. Smaller leaves would save more, but the insertion
  delay must stay at or below 2.7 ns at the slow corner, and the gated branches
  already set the latest registers.
* Clock gates on register groups that hold through most cycles, with the leaf
  buffers below them (next section). Each gate takes its enable from flops, so
  the functional worst path does not move onto a gate.
* Data-side activity. The candidate contexts load once per job instead of on
  every read, and the output FIFO entries follow the write pointer.

No pipeline register is removed, because the figure counts no glitches and the
saving would not be real. The running minima stay on the free clock, since an
enable there would have to come from the one-cycle compare and select itself.

Clock gating
------------

Registers that hold their value through most cycles sit behind clock gates.
Each gate is a ``demap_clock_gate``, the kit's latch-based ``sg13g2_slgcp_1``
with ``scan_en`` on its test enable, so scan shift opens every gate. Gated
registers keep their asynchronous reset, which acts without a clock. The lanes,
the minimum trees and the valid, handshake and pointer flops stay on the free
clock, because they load in most cycles or steer the gates.

A gate sits about 0.5 ns ahead of its registers in the clock tree, so its enable
has that much less time than a register input. Every enable therefore comes
from flops and never from an input port. Most are a flop or a gate or two
behind one. The deepest are the candidate generator's read and context gates,
which take ``issue`` (six and eight levels), and the Q-delay entry gates of
release 1.0 (fifteen). With an ideal clock on the synthesized netlist these had
3.2 to 3.5 ns of slack, and the clock tree stage sizes up the driver of any
enable that misses. An exact enable opens only in cycles where its registers load, and they
are written on every edge of the gated clock. Where the load condition itself
is too deep, the gate opens on a wider condition from flops and the load
condition stays on the data side. The accept of the transform is such a case,
because it comes through the read queue of the cell buffer and the
configuration decode, so the transform's gates use ``sym_ready`` instead.

.. list-table::
   :header-rows: 1
   :widths: 27 33 8 24 8

   * - Gate
     - Registers
     - Flops
     - Enable
     - Kind
   * - ``u_input.g_entry[e].u_gate``, 3
     - skid queue entry e
     - 41 each
     - ``keep`` at write pointer e
     - exact
   * - ``u_qdelay.g_entry[e].u_gate``, 2
     - pairing output entry e
     - 48 each
     - ``entry_load[e]``
     - exact
   * - ``u_qdelay.u_pairing_gate``
     - ``block_rotated``, ``first_q``, ``first_csi``, ``previous_i``,
       ``previous_csi``, ``previous_start``
     - 42
     - ``item_valid`` of a cell
     - wide
   * - ``u_cell_buffer.g_read[b].u_gate``, 2
     - read register of buffer b
     - 48 each
     - ``stage1_valid`` of buffer b
     - exact
   * - ``u_cell_buffer.g_queue[e].u_gate``, 4
     - prefetch queue entry e
     - 48 each
     - ``stage2_valid`` at write pointer e
     - exact
   * - ``u_config.u_register_gate``
     - configuration registers, mode flags, ``table_pointer``,
       ``active_set``, ``lock``
     - 73
     - a configuration or table word at the read side
     - wide
   * - ``u_point_table.u_point_gate``
     - ``write_point``
     - 32
     - table word accepted
     - exact
   * - ``u_point_table.g_read[b].u_gate``, 4
     - read register of bank b
     - 64 each
     - ``read_last[b]``
     - exact
   * - ``u_transform.g_entry[e].u_gate``, 4
     - ``queue_symbol[e]``
     - 50 each
     - ``sym_ready`` at write pointer e
     - wide
   * - ``u_transform.u_operand_gate``
     - ``operand_tag``, ``operand_fold``, ``operand_a``, ``operand_b``,
       ``factor_a``, ``factor_b``
     - 51
     - ``sym_ready`` of a two-phase symbol, or ``operand_valid``
     - wide
   * - ``u_transform.u_half_gate``
     - half products
     - 74
     - ``operand_valid``
     - exact
   * - ``u_transform.u_product_gate``
     - ``product_a``, ``product_b``
     - 48
     - ``half_valid``
     - exact
   * - ``u_transform.u_window_gate``
     - ``column``, ``queue_column``, ``queue_row``
     - 45
     - ``turn_valid`` of a 1024-NUC symbol
     - wide
   * - ``u_transform.u_line_search.u_search_gate``
     - weights, dividers, positions, line bases and slopes, ``tag``
     - 378
     - ``held`` or ``start_allowed``
     - wide
   * - ``u_candidates.u_read_gate``
     - ``rd_addr``, ``read0``, ``read0_set``
     - 31
     - ``issue``
     - exact
   * - ``u_candidates.u_context0_gate``
     - ``context0``
     - 50
     - ``issue`` of a first read
     - exact
   * - ``u_candidates.u_context1_gate``
     - ``context1``
     - 50
     - ``read0_valid`` of a first read
     - exact
   * - ``u_candidates.u_context2_gate``
     - ``context2``
     - 50
     - ``read1_valid`` of a first read
     - exact
   * - ``u_candidates.u_ctx_gate``
     - context to the lanes and trees (``ctx_y_i`` to ``ctx_block_end``)
     - 50
     - ``read2_valid`` of a first read
     - exact
   * - ``u_candidates.u_cursor_gate``
     - ``cursor``, ``slope``
     - 43
     - no ``gap`` and ``job_rotated``
     - wide
   * - ``u_llr.u_difference_gate``
     - stage R+11 (differences, force flags, ``nbits``, ``scale``,
       ``block_end``)
     - 321
     - ``min_valid``
     - exact
   * - ``u_llr.u_llr_gate``
     - ``llr_data``, ``llr_user``
     - 77
     - ``difference_valid``
     - exact
   * - ``u_output_fifo.g_entry[e].u_gate``, 15
     - FIFO entry e
     - 77 each
     - ``llr_valid`` at write pointer e
     - exact
   * - ``u_output_fifo.u_head_gate``
     - ``m_axis_tdata``, ``m_axis_tuser``
     - 77
     - ``llr_valid`` or a non-empty store
     - wide

These are 51 gates in all. A few of them need a rule that is not obvious from
the load conditions.

* An output FIFO entry is written whenever ``llr_valid`` is high and the write
  pointer selects it, even when the beat goes straight to the head register.
  The write pointer and the count advance only when the beat stays in the
  store. The entry is free in that cycle, because the head register refills
  whenever the store holds a beat. A full store therefore means 16 beats in the
  FIFO, and the credit of the candidate generator then keeps ``llr_valid`` low.
  An assertion checks that no beat arrives while the store is full.
  ``m_axis_tready`` thus reaches flop inputs only.
* A job's context is the same for all of its reads, so the candidate generator
  loads it on the first read only, and every later stage copies it on the
  first read as well. Each context register then holds the value it would hold
  if it loaded on every read.
* Every datapath register of the line search loads in the cycle of acceptance
  or within the 12 cycles after it. ``start_allowed`` covers the acceptance and
  ``held`` the rest, because the symbol is held until the cycle after its read
  0, which comes 12 cycles after acceptance at the earliest.
* The cursor of the candidate generator is read only by rotated 256-QAM jobs,
  each of which starts its lines from the base at read 0 and read 4.

Size
----

The plan estimated about 31,000 standard cells, with about 4,000 scan flops.
At LANES = 4, the lowest setting, the scan netlist of the final RTL holds
40,885 cells with 679,681 um2 of cell area, 5,776 of them flops, beside six
SRAM macros of 343,656 um2. This measured count is the planned size. The RTL
of release 1.1, with its clock gates and registered mode flags, gives 40,624
cells, 678,700 um2 and 5,783 flops (run route-8), and the split by unit below
is still that of release 1.0. Before
the weighted line search it was 35,731 cells and 5,342 flops (runs place-2 to
route-5), which was already 15% above the estimate, and the line search added
5,154 cells and 434 flops. No logic was added to reach a figure, and no
function was cut to meet one. The scan netlist is the synthesized netlist as the
floorplan stage counts it, with ABC's buffers removed, one tie cell for every
tied pin and every flop replaced by its scan version.

Release 1.2 adds 768 spare cells on the base layers for metal-only changes, which the RTL does
not hold and no count above includes. They are 576 gates (inverters, NAND2, NOR2, AOI21,
OAI21, XOR2, 2:1 muxes, buffers and 48 reset flops), 1.45% of the 39,712 logic cells, and the
192 tie cells that hold their inputs, 8,534.9 um2 in all. The placement stage adds them after
global placement (``flow/spares.tcl``), and their names begin with ``spare_``. The utilization
over the L core counts them, 56.88% placed in run route-9 against 56.42% without them.

Two other counts of the same RTL appear in the sign-off reports. Both come from
the flat Yosys netlist that the flow's synthesis writes (``build/flow/1_synth.v``),
before the floorplan stage. The figure ``synth_cells`` (50,142 for the RTL of
run route-7) counts every cell of it, including about 10,100 buffers that ABC
leaves and the floorplan stage removes. The figure ``logic_cells`` (39,973)
counts it without buffers and tie cells. The scan netlist count is exactly
``logic_cells`` plus the 912 tie cells that the floorplan stage puts on tied pins
(``build/flow/logs/2_floorplan.log`` and ``2_floorplan.odb`` of route-7).

The split by unit comes from ``make unit-sizes``. It synthesizes every unit of
the top as its own module with the flow's Liberty, don't-use list and ABC
script, and counts each the way the floorplan stage does. Logic is not shared or
merged across unit boundaries there, so the units add up to 44,571 cells, 9.0%
more than the flat netlist, and to 5,897 flops against 5,776. Most of the flop
difference is in the lanes. The flat netlist keeps one set of weight, valid and
separable registers for all four lanes where the RTL gives each lane its own,
and it drops label bits that are constant in a lane. We use the shares for the
split and the flat netlist for the total. The figures are those of the RTL of
commit 9d68451, the RTL of run route-7.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 16 12

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - ``demap_lane``
     - 4
     - 10,556
     - 832
     - 141,877
     - 23.7%
   * - ``demap_min_tree``
     - 1
     - 9,321
     - 1,149
     - 142,957
     - 20.9%
   * - ``demap_transform``
     - 1
     - 8,806
     - 842
     - 125,813
     - 19.8%
   * - of which ``demap_line_search``
     -
     - 4,738
     - 386
     - 63,522
     - 10.6%
   * - ``demap_llr``
     - 1
     - 5,352
     - 400
     - 68,288
     - 12.0%
   * - ``demap_output_fifo``
     - 1
     - 3,683
     - 1,245
     - 100,339
     - 8.3%
   * - ``demap_candidates``
     - 1
     - 2,600
     - 434
     - 47,155
     - 5.8%
   * - ``demap_point_table``
     - 1
     - 1,542
     - 302
     - 28,397
     - 3.5%
   * - ``demap_cell_buffer``
     - 1
     - 1,262
     - 291
     - 26,669
     - 2.8%
   * - ``demap_qdelay``
     - 1
     - 656
     - 134
     - 13,104
     - 1.5%
   * - ``demap_input``
     - 1
     - 422
     - 179
     - 13,354
     - 0.9%
   * - ``demap_config``
     - 1
     - 289
     - 71
     - 6,657
     - 0.6%
   * - ``demap_status``, ``demap_reset_sync`` and the top level
     - 2
     - 82
     - 18
     - 1,633
     - 0.2%
   * - Sum of the units
     - 16
     - 44,571
     - 5,897
     - 716,241
     - 100%
   * - Flat scan netlist
     -
     - 40,885
     - 5,776
     - 679,681
     -

The four 64x64 banks sit in ``demap_point_table`` and the two 256x48 buffers in
``demap_cell_buffer``. Their macro area is not in the table.

The estimate was not split by unit. The 1,776 flops above its 4,000 are about
117,000 um2 of scan flops, and five units hold 84% of the cells. Each is large
for a reason that the function or the cycle fixes.

* ``demap_lane``. Each lane forms two 8 x 12-bit weight products with their
  rounding, two 11-bit squares and a saturated 23-bit sum in the four register
  stages R+4 to R+7, and the label, valid and separable flags travel with the
  candidate. Four lanes make 24% of the cells.
* ``demap_min_tree``. There are 24 running minima, one for each of 12 bits and
  each bit value, each 23 bits wide with its own compare and select in one
  cycle. The tree also registers the lane distances twice, at its input and as
  the copy from which the running stage reads the winner's value, which is 352
  flops, and twelve 22-bit comparators order the lanes pairwise.
* ``demap_transform``. Two 12 x 12-bit products, each split into a signed high
  and an unsigned low half so that each stage fits the cycle, and a queue of
  four symbols. The line search inside it squares both weights, divides twice
  with radix-4 steps that compare against D, 2D and 3D side by side, and forms
  the line bases digit by digit with split accumulators. Chained radix-2 steps
  and whole accumulators missed the cycle by up to 1.75 ns at placement, and
  the split forms cost about 1,300 of its cells.
* ``demap_llr``. All 12 LLRs of a symbol are formed in parallel, because the
  minima arrive in one cycle. Each needs a 23-bit subtraction, a shift by 0 to
  15 places, a clamp and a rounding add, in two stages.
* ``demap_output_fifo``. The 16 entries of 77 bits are 1,232 flops, a fifth of
  all flops. The depth of 16 sets the candidate generator's credit, so the
  pipeline never stalls. Fifteen entries sit behind clock gates, and a 15-to-1
  read multiplexer feeds the head register.

The candidate generator grew by about 800 cells with the line search, for the
per-bank line values, clamps and address registers.
