Interface
=========

``sittang_demap`` takes equalized cells and in-band configuration on one
AXI4-Stream slave port and returns one beat of LLRs per demapped symbol on an
AXI4-Stream master port. Everything below is seen at the ports. The reference
model ``model/demap_model.py`` implements exactly this behaviour, and the case
files in ``tests/cases`` are generated from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, rising edge. Every other port is synchronous to it.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, sampled by a two-flop synchronizer. The block
       enters and leaves reset at edges of ``clk`` (see Reset).
   * - ``s_axis_tdata``
     - in
     - 32
     - Cell, configuration word or point-table word
   * - ``s_axis_tuser``
     - in
     - 8
     - Packet type, block flags and PLP index
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat accepted when high together with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 72
     - Twelve 6-bit LLRs, LLR i in bits ``6i+5:6i``
   * - ``m_axis_tuser``
     - out
     - 5
     - ``[3:0]`` LLR count, ``[4]`` block end
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - Output beat taken when high together with ``m_axis_tvalid``
   * - ``status_in``
     - in
     - 16
     - Status chain from the instance above
   * - ``status_out``
     - out
     - 16
     - ``{status_in[11:0], own[3:0]}``, registered once
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, low in the RTL and connected when the chains are
       stitched
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also opens every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizer and selects the SRAM test
       path.

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In shift mode
``scan_en``, ``test_mode`` and ``rst_n`` are held at 1. Both AXI4-Stream ports
follow the usual rules. A master keeps ``tdata`` and ``tuser`` stable and
``tvalid`` high until the beat is taken.

Input beats
-----------

``s_axis_tuser`` gives the packet type and, for cells, the framing.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - ``[1:0]``
     - Packet type. 0 cell, 1 configuration register write, 2 point-table
       word, 3 reserved.
   * - ``[2]``
     - Block start (cells only, ignored for other packet types)
   * - ``[3]``
     - Block end (cells only, ignored for other packet types)
   * - ``[7:4]``
     - PLP index (cells only, ignored for other packet types)

A cell carries I in ``tdata[11:0]`` and Q in ``tdata[23:12]``, both two's
complement, and the CSI weight in ``tdata[31:24]``, unsigned. A configuration
word carries the register address in ``tdata[31:28]`` and the data in
``tdata[27:0]``. A point-table word carries X_I in ``tdata[11:0]`` and X_Q in
``tdata[23:12]``, both two's complement in -2047 to 2047, and the label in
``tdata[31:24]``. A point at -2048 is outside the specification's range and its
result is not defined.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 12 28

   * - Addr
     - Name
     - Fields
     - Reset
     - Takes effect
   * - 0
     - ``MODE_NEXT``
     - ``[2:0]`` constellation, ``[3]`` rotated
     - 0
     - at the next ``COMMIT``
   * - 1
     - ``COEF_NEXT``
     - ``[11:0]`` A, ``[23:12]`` B, both signed
     - 0
     - at the next ``COMMIT``
   * - 2
     - ``SCALE``
     - ``[3:0]`` LLR right shift
     - 0
     - for the next symbol in stream order
   * - 3
     - ``TABLE_PTR``
     - ``[7:0]`` point index of the next table word
     - 0
     - for the next table word
   * - 4
     - ``COMMIT``
     - none
     - 
     - the inactive set, ``MODE_NEXT`` and ``COEF_NEXT`` become active.
       ``TABLE_PTR`` is unchanged.

Data bits beyond the listed fields are ignored. The constellation codes are 0
QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM, 4 1024-NUC and 5 4096-NUC. Rotation (with
the cyclic Q delay) is legal with codes 0 to 3 only. A write of code 6 or 7, a
rotated write with code 4 or 5, and a write to addresses 5 to 15 are ignored and
set the configuration error. The meaning of A and B depends on the search rule
and is given in the specification. They are unused for the full-search and
separable modes.

A point-table word is written at ``TABLE_PTR`` of the inactive set, and
``TABLE_PTR`` then increments, wrapping from 255 to 0. The table layout each
mode expects is given in the specification.

Framing
-------

A block is a run of cells that opens with a cell that has block start set and
closes with a cell that has block end set. One cell with both flags is a block
of one cell. Only cells belong to blocks. The following are handled without
stalling the stream.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Outcome
   * - Cell with no block open and no block start
     - Dropped, framing error
   * - Cell with block start while a block is open
     - Start ignored, the cell is an ordinary cell of the open block, framing
       error
   * - Cell whose PLP index differs from that of its block's first cell
     - Demapped as usual, framing error
   * - Configuration or table word while a block is open
     - Dropped, framing error
   * - Reserved packet type, inside or outside a block
     - Dropped, configuration error
   * - Cell while no constellation has been committed
     - Discarded on the read side, no output, and no error other than a
       framing event above

The PLP index has no other use.

Q-delay pairing
---------------

When the active constellation is rotated, the Q component of each symbol
arrives one cell late. In a block of N cells, symbol n takes I and the CSI of
cell n as its I part and Q and the CSI of cell n+1 as its Q part. The last
symbol takes its Q part from cell 0. A block of N cells therefore gives exactly
N symbols, and a block of one cell gives one symbol with I and Q of that cell.
For unrotated constellations each cell is one symbol and both weights are the
cell's CSI.

The decision to pair is made per block on the input side, from the rotation
setting that the last ``COMMIT`` before the block's first cell made active. The
input side follows ``MODE_NEXT`` writes and ``COMMIT`` words as they pass, with
the same legality check as the register itself, so a block that follows a
commit at once is paired correctly.

The block's last cell completes two symbols in one cycle. The pairing unit has a
two-entry output register that absorbs them, so the next block's first cell can
be accepted in the cycle after the block-end cell. ``s_axis_tready`` then drops
only when the cell buffer is full, and no input is lost.

Output beats
------------

One beat is produced for each demapped symbol, in stream order.
``m_axis_tdata[6i+5:6i]`` holds LLR i as a two's complement number in -31 to
+31 for i below the LLR count, and zero above it. A positive LLR favours bit
value 0. ``m_axis_tuser[3:0]`` is the LLR count (2, 4, 6, 8, 10 or 12) and
``m_axis_tuser[4]`` is set on the symbol that closes its block.

Status
------

``status_out`` is ``{status_in[11:0], own[3:0]}``, registered once, so four
stacked instances fill the chain.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Name
     - Meaning
   * - 0
     - lock
     - Set by the first ``COMMIT``, cleared only by reset
   * - 1
     - configuration error
     - Sticky. Reserved packet type, unknown register address or illegal
       mode.
   * - 2
     - framing error
     - Sticky. Any framing event in the table above.
   * - 3
     - table reload pending
     - Set when a point-table word is written, cleared by the next ``COMMIT``

Lock and the reload flag change when the configuration word is applied on the
read side of the cell buffer, in stream order with the symbols, so the
``COMMIT`` that sets lock clears the reload flag in the same cycle. The
configuration error from a register word appears one cycle later than a
``COMMIT`` in its place in the stream would set lock. The framing error and the error from a
reserved packet type are set when the input beat is accepted, and appear on
``status_out`` in the third cycle after the cycle of the handshake.

Reset
-----

In functional mode ``rst_n`` is an asynchronous input that the block samples at
every rising edge of ``clk``, so a reset needs the clock running. A change of
``rst_n`` close to an edge is sampled at that edge or the next one. The reset
outputs (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``,
``m_axis_tuser`` and ``own[3:0]``) are 0 after every rising edge at which
``rst_n`` was sampled low two or three edges earlier, and the core registers
are in reset from just after the first such edge to just after the last. A low
pulse that no rising edge samples has no effect, and one that a single edge
samples resets the block for one cycle.

For a reset held low over several edges, with edges counted from the first that
samples ``rst_n`` low and from the first that samples it high again, this gives
the following.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - After ``rst_n`` falls
     - After ``rst_n`` rises
   * - 1 and 2
     - The block runs on, and both ports can complete transfers.
     - The reset outputs stay 0.
   * - 3
     - The reset outputs clear at this edge, and the core registers clear
       just after it. An output beat taken at this edge is delivered. Input
       beats taken at edges 1 to 3 are lost with the reset.
     - The core registers are released just after this edge. The reset
       outputs stay 0.
   * - 4
     - The reset outputs stay 0.
     - ``s_axis_tready`` rises at this edge, so the first input beat can be
       taken at edge 5.

The core registers are all registers other than those of the reset outputs,
the twelve pass-through status flops and the three flops of the reset
synchronizer, which have no reset. In functional mode no output except
``scan_out`` changes between edges of ``clk``, and with the clock stopped a
change of ``rst_n`` changes no other output. ``scan_out`` follows the last flop
of each chain, which can be a core register, and is read only in the test
modes. At power-up the outputs are undefined until the third edge that samples
``rst_n`` low.

A reset is the one case in which ``m_axis_tvalid`` falls before its beat is
taken. The block in progress then ends without a beat that has block end set,
and the LLRs of its remaining cells are never sent.

With ``test_mode`` at 1, ``rst_n`` is the reset of every register itself.
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tuser``
clear as soon as it falls, without a clock, ``own[3:0]`` clears at the first
rising edge while it is low, and ``s_axis_tready`` rises at the first rising
edge after it rises. A test-mode pulse that no edge samples clears lock at the
next edge and leaves the other own bits as they were.

The pass-through ``status_out[15:4]`` keeps running through reset and always
equals ``status_in[11:0]`` of the previous cycle, so resetting one instance does
not disturb the chain.

After reset every register has its reset value, the cell buffers and the output
FIFO are empty, no block is open and no constellation is active. Both point
table sets are then cleared to zero words, which takes 64 cycles from the
release of the core registers, and the read side of the cell buffer handles no
word before the clear is done. Beats offered from the cycle in which
``s_axis_tready`` rises are accepted as far as the cell buffer has room and wait
there. Reset in mid-traffic discards every buffered cell,
configuration word and output beat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Configuration against symbols already in the block
     - Configuration words travel through the cell buffer with the cells and
       are applied in stream order. A symbol uses the mode, coefficients, set
       and scale in force when it reaches the read side, so a change never
       reaches symbols before it in the stream. ``SCALE`` applies from the next
       symbol. ``MODE_NEXT``, ``COEF_NEXT`` and table words apply at the next
       ``COMMIT``.
   * - Table write against table reads of the same set
     - A table write waits until every earlier symbol that uses that set has
       made its last table read. Earlier symbols therefore read the old
       points, and the stream stalls only for the wait.
   * - Table write against a table read in flight
     - A read returns the points of its set as they stood when its symbol
       reached the read side of the cell buffer. Every table word ahead of the
       symbol in the stream is in them and no later word is, in whatever
       cycle the write meets the read. A later word for the same set is taken
       only after the banks have sampled the address of the symbol's last
       read, even when it follows that read at once. A write to the other set
       can meet a read in the same bank, and then waits one cycle. The
       specification does not state this outcome. It is the behaviour of the
       RTL, and the reference model, which applies the stream in order,
       agrees.
   * - ``COMMIT`` against symbols in flight
     - The commit never waits. Symbols already issued keep their own set and
       mode.
   * - Block end against the next block
     - Blocks may follow back to back, the next block's first cell in the
       cycle after the last cell of a rotated block. The two symbols that the
       block-end cell completes wait in the pairing unit's two-entry output
       register. Each block is paired on its own.
   * - Two writes to one register
     - The later one in stream order wins.
   * - Reset against traffic
     - Reset wins. Nothing in flight survives it.

Throughput and latency figures are in the specification.
