Chipiona-CHOL plan
==================

Chipiona-CHOL factors a symmetric positive definite matrix of up to 64 states into its lower
Cholesky factor, in sky130hd at 83.3 MHz (12.0 ns at ss, 1.60 V, 100 C). A matrix of T tile rows
(T = 1 to 8) is held as T(T+1)/2 lower 8x8 tiles of 16-bit mantissas with one 8-bit exponent each.
We use the right-looking blocked algorithm. For each tile column k we factor the diagonal tile,
solve the panel tiles below it and subtract the outer products of the panel from the trailing
tiles. At T = 8 that is 8 diagonal factorizations, 28 panel solves and 84 trailing updates.

The external behaviour is in the interface specification (Chipiona-CHOL interface). This document
is the implementation plan: numerics, units, timing of the grid, memories, floorplan and clocking.

Numerics
--------

The reference model (``model/chol_model.py``) defines every rounding bit. Shifts round half up
(add half an LSB, then shift right arithmetically). A value that rounds past the largest mantissa
saturates. The rules are as follows.

Grid task
~~~~~~~~~

Panel solves and trailing updates are both tile products on the 8x4 MAC grid:

* update (i,j,k): R = align(C(i,j)) - L(i,k) L(j,k)^T
* panel (i,k): R = A(i,k) W(k)^T, where W(k) = L(k,k)^-1 comes from the diagonal unit

so R[r][c] = sum over m of A[r][m] B[c][m], with B = L(j,k) for an update and B = W(k) for a
panel. For an update the preload C is aligned to the product scale by s = e(C) - e(A) - e(B). The
shift is capped at 23, so that the aligned C stays below 2^38 and the sum below 2^39, and the A
operands are shifted right by the excess over 23 (to zero from 16 on), so the product scale is
e(C) - 23 whenever there is an excess. A shift below -16 is taken as -16, which leaves 0 for every
16-bit C. Readout finds the smallest leading sign count L of the 64 accumulators (40 bits), shifts
every accumulator right by 24 - L with rounding (left for a negative shift) and saturates to 16
bits. The exponent is e(A) + e(B) + excess + 24 - L, clamped to [-127, 127], or -128 when every
result is 0. An update of a diagonal tile (i = j) leaves the entries above the diagonal out of L
and writes them as zero, so that the upper triangle, which nothing reads, cannot cost the lower
triangle its precision.

Diagonal factorization
~~~~~~~~~~~~~~~~~~~~~~

The diagonal unit first shifts the tile's mantissas left so that the widest lower entry has 17
significant bits at an even exponent e2. It then keeps the factor entries Lam as 28-bit fixed point
numbers, L = Lam 2^(e2/2 - 19). Column c forms the exact column sums
s(r,c) = a2(r,c) 2^38 - sum over m < c of Lam(r,m) Lam(c,m) in 60 bits, and its pivot d = s(c,c).
A pivot of zero or below fails the factorization at column c. The pivot is normalized to
D = d / 2^k in [2^26, 2^28) with k even, and its reciprocal root G (28 bits, within one LSB of
2^41 / sqrt(D)) comes from a 48-entry chord table and one correction step. The column is then
Lam(c,c) = round(D G / 2^(41 - k/2)) and, for r > c, Lam(r,c) = round(S G / 2^(41 + k/2 - x))
from the sum truncated to a 29-bit mantissa S at exponent x.

The inverse V = Lam^-1 is formed in a floating point format with a 20-bit mantissa, one column step
at a time: V(c,c) = G, V(c,j) = -G T(c,j), and T(r,j) += Lam(r,c) V(c,j), where each update takes the
exact product, aligns the smaller operand by a right shift and rounds the sum once. L(k,k) and
W(k) = V 2^(19 - e2/2) are then block-normalized to 16-bit tiles. The exact sequence is
``factor_diagonal`` in the model, and ``model/gen_seed.py`` writes the chord table into
``rtl/diag_seed.sv``.

About 27 bits are needed in the factor entries because the error of W grows with the condition
number of the tile times their precision, while W's own rounding is amplified only by about the
square root of it. Over about 8,000 tiles of condition number up to 1e4 the model is within 0.6 LSB
for L and 1.25 LSB for W of a double precision factorization of the same tile. Because the grid
multiplies by W instead of substituting column by column, no intermediate value has to fit the
tile's scale, which is the overflow of the second review's first case.

Units
-----

================ ========= =====================================================================
unit             level     job
================ ========= =====================================================================
``mac_quad``     partition 4 grid rows by ``MAC_COLS`` MACs, two accumulator sets of 4 / ``MAC_COLS``
                           40-bit accumulators per MAC, a 16-entry preload staging register, readout rounding
``bank_ctrl``    top       four 512x32 banks, two 256x32 panel buffers, port arbitration, tile
                           exponents in flops
``operand_dist`` top       A, B and preload reads on the task schedule, capture at the SRAM pins,
                           channel registers to the partitions, A shift by the alignment excess
``core_ctrl``    top       matrix state (idle, loading, factoring, finished), setup in force,
                           interrupt, status
``write_back``   top       readout control, leading sign count across partitions, rd_shift, a
                           two-tile write buffer, exponent, bank and panel buffer writes
``diag_unit``    top       diagonal factorization, pivot reciprocals, W = L^-1
``task_seq``     top       tile scoreboard, task choice and issue, ``ISSUE_GAP``, buffer release,
                           failed-pivot stop, done and error
``stream_if``    top       AXI4-Stream load and unload
``ring_node``    top, ring 8-bit register ring, setup and status registers, crossings to the core
================ ========= =====================================================================

``MAC_COLS`` is a constant of ``chol_pkg`` shared by ``chol`` and ``mac_quad``. The RTL works at 1 and
at 2, and the constant is 1 (see Cell count). The timing section below gives the grid at 2, and the
section after it the changes at 1.

Memories
--------

=============================== =================================== ============================
instance                        macro                               contents
=============================== =================================== ============================
``u_bank0`` to ``u_bank3``      sky130_sram_2kbyte_1rw1r_32x512_8   lower tiles in place
``u_panel0``, ``u_panel1``      sky130_sram_1kbyte_1rw1r_32x256_8   panel k in buffer k mod 2
=============================== =================================== ============================

Bank b holds rows 2b (bits [15:0]) and 2b+1 (bits [31:16]) of every tile column. Tile (i,j) has
packed index t = i(i+1)/2 + j, and its column c is at word 8t + c in all four banks, so one read of
the four banks returns a whole column. A 64-state matrix fills 288 of 512 words.

A panel buffer holds the panel tiles L(i,k), i > k, of one step in slots s = i - k - 1 (0 to 6),
and W(k) in slot 7. Slot s column m row pair b is at word 32s + 4m + b, with the same packing as
the banks. Port 0 writes and reads, port 1 reads.

The SRAMs capture address and control at the rising edge and drive read data after the falling
edge. A read issued in cycle t (address on the pins during t) is captured by flops at the macro's
data pins at the edge that starts cycle t+2.

Port use:

============ ============================================ =======================================
port         users                                        rule
============ ============================================ =======================================
bank port 1  A reads (even slot cycles), preload reads    fixed by the task schedule
             (odd slot cycles)
bank port 0  write_back, diag_unit, stream_if             fixed priority in that order
panel port 1 B reads                                      fixed by the task schedule
panel port 0 write_back and diag_unit (and B reads at        a B read always wins; a writer waits
             ``MAC_COLS`` = 2)
============ ============================================ =======================================

Grid task timing
----------------

Output column c of a tile (0 to 7) belongs to MAC j = c mod 2 of the partitions in column group
g = (c div 2) mod 2, as accumulator h = c div 4 of a set, so the partition's local column is
2h + j. Group 0 is NW (rows 0 to 3) and SW (rows 4 to 7), group 1 is NE and SE. A task occupies a
16-cycle slot that starts at cycle T. In slot cycle k = 2m + h every MAC multiplies A(r, m) of its
row by B(c, m) of its column and adds the product into accumulator h. All cycles below are top
cycles. A pin cycle is the cycle in which the channel register drives the partition pin.

Inside ``mac_quad``, an input at the pins in cycle P is in the input register in P+1 and in the
MAC operand register in P+2. The multiplier registers hold it in P+3 and P+4, and the
accumulator holds the sum from P+5. A preload at the pins in P is aligned and held in the staging
register from P+2. A magnitude request at the pins in R gives ``res_mag`` from R+3, and a read
request at the pins in Q gives ``res_data`` from Q+3. Both sample the accumulators in R+1 or Q+1.

============================================ =====================================================
event                                        cycle
============================================ =====================================================
A read, column m (bank port 1, word 8t + m)  T + 2m
B read (m, h), panel ports 0 and 1           T + 2m + h, words 32s + 4m + 2h and 32s + 4m + 2h + 1
product (m, h) at the partition pins         T + 2m + h + 3 (A sent with h = 0 and held for h = 1)
first product of accumulator h takes the     T + 7 + h
staged preload
set final                                    T + 23
preload read for the next task, column m     S + 3 + 2m, where S is the cycle in which the next
of C (bank port 1)                           task was chosen
preload in the staging register              S + 8 + 2m
magnitude request at the pins                T + 22 or later
============================================ =====================================================

The next task is chosen at the start of the current slot (S = T), or in any cycle while the grid
is idle. Its slot starts at the earliest at S + 16 and at T + 16 + ``ISSUE_GAP``, but never at
S + 17, where its first A read would meet the last preload read on bank port 1 (and the preload
would meet a product of h = 0 at the pins); such a start moves to S + 18. The preload
reads therefore always use odd cycles of the current slot, never collide with A reads, and fill
the staging register before the next task's first products at T' + 7 and T' + 8. The next
preloads into an entry arrive at T' + 8 or later, after it has been used.

A set is reused two tasks later. Its readout must have sampled the accumulators before the new
task's first products land (T' + 7). ``write_back`` raises ``set_free`` for a set once its four read
requests have gone to the channel registers, and a slot on that set starts only with
``set_free`` set. Back to back this happens at T + 31, one cycle before T' = T + 32.

Readout: ``write_back`` sends a magnitude request to all four partitions, takes the smallest of
the four ``res_mag`` values L, and sends four read requests (local columns 0 to 3) with
``rd_shift`` = 24 - L. Each read cycle returns two whole output columns: 4h + j from NW and SW,
and 4h + 2 + j from NE and SE, for local column 2h + j. A readout starts only when the two-tile write buffer has a free
tile, so a full write buffer stalls the grid through ``set_free``. Back to back the columns reach
the write buffer at T + 33 to T + 36. A column is written to the banks, and to its panel buffer
slot for a panel tile, as soon as it is in the buffer, one bank word and one panel word a cycle, so
the writes of a tile follow its readout instead of waiting for the whole tile.

Grid task timing at MAC_COLS = 1
--------------------------------

With ``MAC_COLS`` = 1 each partition has one MAC per grid row, and each of its accumulator sets
holds four accumulators. Output column c of a tile belongs to the partitions of column group
g = c mod 2 as accumulator h = c div 2, which is also the partition's local column. A task
occupies a 32-cycle slot. In slot cycle k = 4m + h every MAC multiplies A(r, m) of its row by
B(c, m) and adds the product into accumulator h. The two B values of a cycle, B(2h, m) and
B(2h + 1, m), are one panel buffer word (32s + 4m + h), so a slot reads one word a cycle on
panel port 1 and leaves panel port 0 to the writers. NW and SW take bits [15:0] of the word,
NE and SE bits [31:16]. The pin latencies of ``mac_quad`` are the same as at ``MAC_COLS`` = 2.

============================================ =====================================================
event                                        cycle
============================================ =====================================================
A read, column m (bank port 1, word 8t + m)  T + 4m
B read (m, h), panel port 1                  T + 4m + h, word 32s + 4m + h
product (m, h) at the partition pins         T + 4m + h + 3 (A sent with h = 0 and held for h = 1
                                             to 3)
first product of accumulator h takes the     T + 7 + h
staged preload
set final                                    T + 39
preload read for the next task, column m     S + 3 + 2m
of C (bank port 1)
preload in the staging register              S + 8 + 2m, local column m div 2 of group m mod 2
magnitude request at the pins                T + 38 or later
``set_free`` back to back                    T + 47
result columns in the write buffer           T + 49 to T + 52
============================================ =====================================================

The choice rules are the same as at ``MAC_COLS`` = 2. The next slot starts at the earliest at
S + 16 and at T + 32 + ``ISSUE_GAP``, never at S + 17, and a choice while the grid is idle waits
until the last cycle of the running slot. The following cases were checked against these rules.

* Bank port 1. A reads take the cycles T + 4m and preloads the odd cycles S + 3 to S + 17. With
  S = T the two never meet, and an idle choice comes after the last A read at T + 28. A slot that
  started at S + 17 would put its first A read on the last preload read, so it starts at S + 18.
  16 of the 32 port 1 cycles stay free.
* ``op_a`` at the pins. Preloads reach the pins at S + 6 + 2m (even) and A for h = 0 at
  T + 3 + 4m (odd). The S + 17 rule also keeps a new slot's first A off the last preload at
  S + 20.
* Staging. Local column l is used at T + 7 + l and first rewritten by the next task at
  S + 8 + 4l (group 0) or S + 10 + 4l (group 1), so with S = T every entry is used before it is
  rewritten, by one cycle for l = 0. The next task's last preload is staged at S + 22, before its
  first use at T' + 7, which is S + 23 or later.
* Set reuse. A set comes back two slots later, at T + 64 or later. Its magnitude request samples
  the accumulators in T + 39, the cycle in which the last product is in, and ``set_free`` rises
  at T + 47, 17 cycles before the reuse.
* Panel buffers. B reads never use port 0, so a panel or W write is never held by them, and a
  buffer with a waiting write still takes new readers. A slot is still written only after every
  task that reads it has been written back, which the slot release rules of the sequencer ensure.

``op_ctl`` is 16 bits wide: product valid (0), accumulator h (2:1), set (3), first (4), negate (5),
preload used (6), stage valid (7), stage column (9:8) and stage shift (15:10). ``op_b`` is
16 bits. ``rd_ctl`` is unchanged. A read of local column h returns tile column 2h from NW and SW
and 2h + 1 from NE and SE. In the bench workload a back-to-back update takes 32 cycles and a
64-state factorization ends 3,521 cycles after the last load beat, against the limit of 5,000.

Sequencer
---------

``task_seq`` keeps for every tile the number of updates written back (0 to 7), whether it is final
(a factor tile whose writes have all ended) and whether a task on it is in flight. Every tile has
exactly one next operation:

================================= =============================================================
state of tile (i,j), u updates    next task and its condition
================================= =============================================================
u < j                             update (i,j,u): tiles (i,u) and (j,u) final
u = j, i > j                      panel (i,j): W(j) written to panel buffer j mod 2
u = j, i = j                      diagonal j: diagonal unit idle
================================= =============================================================

A tile must also be loaded and have no task in flight. A grid task that reads panel buffer b is
not chosen while a write to b is waiting, except the update of the next diagonal tile,
(k+1,k+1,k), which is on the critical chain: its reads win and the write waits one slot. A panel
tile for b counts as a waiting write from the start of its readout until its last panel word is
written, as in the cycle model. W counts only once its request is raised, and the diagonal unit
raises its W request only after ``diag_w_allowed``, so a W that waits for the release of its buffer
never blocks the tasks that release it. Among ready grid tasks the one with the lowest
destination column, then the lowest row, goes first, so the tasks of column k + 1 go ahead of the
rest of step k (lookahead). The diagonal unit runs beside the grid. A tile whose last write is
granted in cycle t is seen by a choice in t + 3, so a task that waited for it is chosen with
S = t + 4 at the earliest, and a diagonal task that waited for it starts in t + 3.

Buffer k mod 2 is released slot by slot. The diagonal unit writes W(k) into slot 7 once every
panel of step k - 2 has been written, since panels are the only readers of W. Panel (i,k) writes
slot i - k - 1, which held L(i-2, k-2), so it is ready only when every update of step k - 2 that
reads that tile as B, the updates (x, i-2, k-2), has been written. The diagonal unit skips W for
the last diagonal tile. The cycle model (``model/cycle_model.py``) showed that releasing the whole
buffer at once, and holding (k+1,k+1,k) behind panel writes, cost about 570 cycles at T = 8. A tile
becomes final when all its writes have ended: bank, exponent and, for a panel tile, its panel
buffer slot.

When a pivot fails in diagonal k, no diagonal or panel task of step k or later can become ready,
and every task of the earlier steps still runs to completion. The factorization has ended when
every tile of the size in force has been loaded, no task is in flight, none is ready and the
diagonal unit is idle, with success when the last diagonal tile is final.

``UPDATE_GAP`` records the smallest T' - T between two consecutive updates, saturated at 254.

Unit interfaces
---------------

The ports of ``mac_quad`` (pin timing as above):

================ ===== ===============================================================================
port             width contents
================ ===== ===============================================================================
``core_clk``     1     core clock
``core_rst_n``   1     synchronous reset from the top's synchronizer, active low, registered inside
``op_a``         64    A column m rows 0 to 3 of the partition (row q in bits [16q+15:16q]), or preload
``op_b``         16    B for MAC j in bits [16j+15:16j] (32 bits at ``MAC_COLS`` = 2)
``op_ctl``       16    see ``chol_pkg`` (15 bits at ``MAC_COLS`` = 2): product valid, accumulator h, set, first, negate, preload used,
                       stage valid, stage column, stage shift
``rd_shift``     6     readout shift, two's complement, -15 to 24
``rd_ctl``       8     magnitude request, read request, set, local column, lower (update of a
                       diagonal tile), row half and column group of the partition
``res_data``     64    4 rounded rows of one local column
``res_valid``    1     ``res_data`` holds a read result
``res_mag``      6     smallest leading sign count (0 to 39) of the 16 accumulators of the requested set
``scan_en``      1     scan shift enable, not registered
``scan_in``      2     scan chain inputs
``scan_out``     2     scan chain outputs
================ ===== ===============================================================================

Every port except ``scan_en`` is registered just inside its pin, and the top registers it again
in the channel beside the pin.

``op_ctl`` fields travel with the product through the multiplier registers. A product with
``first`` set starts accumulator h of the set from the staged preload (``preload`` set) or from
zero, and every other product adds to it. ``negate`` subtracts the product. A cycle with ``stage``
set carries a preload for local column ``stage column`` on ``op_a``, aligned by ``stage shift``
(C << s for s >= 0, C shifted right by -s with rounding otherwise). It may share the cycle with a
product of h = 1, never with one of h = 0. ``rd_ctl`` carries either a magnitude request or a read
request for a set, never both. With ``lower`` set the partition treats every accumulator above the
tile's diagonal as zero, in the magnitude and in the read. Its global row is 4 x ``row half`` + q
and its column 4h + 2 x ``column group`` + j; the top drives these two bits as constants for each
placement. ``res_mag`` holds its value until the next magnitude result.

Top-level units share these conventions. Every unit of the core domain takes ``core_clk`` and the
synchronized ``core_rst_n`` (asserted asynchronously, released synchronously). Bank port 0 is
shared by requesters that drive ``req``, ``we``, ``addr[8:0]``, ``mask[3:0]`` (banks written) and
``wdata[127:0]`` (bank b in bits [32b+31:32b]). ``bank_ctrl`` answers with ``gnt`` in the same cycle
by fixed priority (``write_back``, ``diag_unit``, ``stream_if``). A granted access reaches the SRAM
pins at the next edge, and read data returns on the shared ``rdata[127:0]`` with the requester's
``rvalid`` two cycles after the grant. A refused requester holds its request. A writer of panel port
0 drives ``req``, ``buffer``, ``addr[7:0]`` and ``wdata[31:0]`` and gets ``gnt`` in the same cycle, never
in a cycle in which a B read uses that port. The 36 tile exponents sit in ``bank_ctrl`` with
combinational read ports and write ports for ``stream_if``, ``write_back`` and ``diag_unit``.

===================== ================ ==================================================================
signal                from, to         meaning
===================== ================ ==================================================================
``tiles_loaded[5:0]`` stream_if,       tiles completely written, in load order
                      task_seq
``load_first``        stream_if,       pulse: first beat of a matrix accepted
                      core_ctrl
``load_done``         stream_if,       pulse: last tile written
                      core_ctrl
``unload_done``       stream_if,       pulse: last unload beat accepted
                      core_ctrl
``load_enable``       core_ctrl,       load beats may be accepted (idle with setup in force, or loading)
                      stream_if
``unload_enable``     core_ctrl,       the factor may be unloaded (finished)
                      stream_if
``size[3:0]``         core_ctrl        size in force (1 to 8)
``issue_gap[7:0]``    core_ctrl,       ISSUE_GAP in force
                      task_seq
``factor_start``      core_ctrl,       pulse: a new matrix starts; clear the scoreboard
                      task_seq
``factor_end``        task_seq,        pulse: the factorization has ended
                      core_ctrl
``factor_error``      task_seq,        with ``factor_end``: a pivot failed at ``fail_column[5:0]``
                      core_ctrl
``update_gap[7:0]``   task_seq,        smallest update issue interval of this matrix, 255 if none
                      core_ctrl
``diag_start``        task_seq,        pulse: factor diagonal ``diag_step[2:0]``, ``diag_last`` for k = T-1
                      diag_unit
``diag_w_allowed``    task_seq,        buffer ``diag_step`` mod 2 is free for W
                      diag_unit
``diag_done``         diag_unit,       pulse: L written (and W unless last), W exponent on ``diag_w_exp``
                      task_seq
``diag_fail``         diag_unit,       pulse: pivot of column ``diag_fail_column[2:0]`` not positive
                      task_seq
===================== ================ ==================================================================

``ring_node`` holds the ring domain and both sides of the two crossings. Towards the core it gives
the setup copy (``setup_size``, ``setup_gap``, ``setup_irq_enable``) with a one-cycle ``setup_new``
pulse, and ``irq_clear[1:0]`` pulses. It takes the status (done, error, busy, ``fail_column``,
``update_gap``), ``setup_applied`` (the last copy is in force) and ``core_ready`` (a copy has been in
force since the core reset) from ``core_ctrl``. IRQ_CLEAR travels as two bits of the setup copy, which the core takes as soon
as it arrives: the clear acts at once and the setup waits for idle. Each side of a crossing also
shows a ready level, and after a reset of either side the two re-agree before the next transfer,
because a core reset can cut a request after one cycle while the ring side still answers it.

Clocks, resets and modes
------------------------

============ ============ ================== ===================================================
clock        port         period             notes
============ ============ ================== ===================================================
``core_clk`` ``core_clk`` 12.0 ns, 40 ns in  enters at the south-west corner
                          shift
``ring_clk`` ``ring_clk`` 50 ns, 40 ns in    asynchronous to ``core_clk``
                          shift
============ ============ ================== ===================================================

Each domain has an active-low reset that asserts asynchronously and is released through a
two-flop synchronizer (``reset_sync``) in its own domain. The top's core units use the synchronized
reset as an asynchronous reset. The partitions take it through a channel register and their own
input register as a synchronous reset, so a partition leaves reset two cycles after the top. Every
crossing between the domains goes through ``sync_bit`` two-flop synchronizers on the request and
acknowledge of a four-phase handshake, with data registers that have no reset and change only while
the handshake is idle. A crossing is bounded by one core period (set_max_delay 12.0 ns without
clock latency) and has no hold check.

The minimum reset lengths of the interface come from these chains. A core reset of 16 cycles
(192 ns) lasts more than three ring cycles, so the ring side's synchronizer sees ``core_ready`` fall
and the setup is sent again, and the partitions get many cycles of synchronous reset after the
synchronizer and the channel register. A shorter pulse could pass between two ring edges unseen,
and the core would then wait for a setup copy that never comes. The 4 idle ring
cycles after ``ring_rst_n`` rises cover the two synchronizer stages and one cycle in which the frame
counter starts.

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and ``test_mode`` are 1, both clocks
run at 25 MHz, and each domain shifts its own chains. ``test_mode`` opens the clock gates and routes
the raw reset pins to the flops, so every flop can be controlled from the pins. The scan ports are
declared in the RTL, with the outputs tied low there, and the chains are stitched by the flow after
placement: chains 0 to 7 through the partitions (two each), 8 to 10 through the top's core flops and
11 through the ring domain. A chain never ends on the first stage of a synchronizer.

Timing budgets
--------------

``core_clk`` has 12.0 ns at ss, 1.60 V, 100 C, with 0.36 ns setup and 0.05 ns hold uncertainty and
5% derates early and late on cells and nets (10% on the SRAMs, whose Liberty is typical only). The
stream ports have 6.0 ns outside the block, ``irq`` 5.0 ns and the ring ports 20 ns on ``ring_clk``,
counted from the mean clock arrival at the port registers. The scan ports have 40% of the period in
both modes, every port is driven by a sky130_fd_sc_hd__buf_4 and loaded with 20 fF.

A partition port gives the outside 60% of the period (7.2 ns) and keeps 4.8 ns inside. Because every
partition port is registered just inside the pin and again in the channel, a path across the
boundary is one flop, a wire of at most about 700 um and another flop, which fits the 7.2 ns outside
share with the wire delay and the insertion difference between the two levels.

A bank read reaches the farthest multiplier in 4 cycles after the SRAM edge: capture register at the
macro pins, channel register beside the partition, partition input register and MAC operand
register. The pivot reciprocals (the diagonal of W) reach every partition on the same B path from
the panel buffers, in the partition's input register 3 cycles after the SRAM edge. The SRAM read data follows the falling edge, so the capture path has half a
cycle, and every figure that depends on the SRAMs' typical-only model is an estimate.

Floorplan
---------

The partition is sized from its synthesis. At ``MAC_COLS`` = 1 mac_quad takes about 182,000 um2
of cells after scan replacement. At the starting utilization of 50% that needs about 364,000 um2 of
core, which we lay out as a core of 1119.64 x 326.4 um inside a die of 1130.68 x 337.28 um:
1,229 met4 pitches (0.92 um, also two met2 pitches and two sites) by 124 rows (2.72 um, four met3
pitches). Because both sides are whole multiples of these pitches, the MY, MX and R180 copies keep
every pin and row on the top's grid. All signal pins sit on the south edge in R0 on met2 and met3,
with ``core_clk`` at the middle, and the partition routes on met1 to met4 with its power pins on
met4 straps. Starting utilization is read when placement starts, after scan replacement, and the
plan allows 45 to 55%. Inside, each of the four MAC rows is guided into a region of its own above
a 50 um band along the pins, because the stock placement spread every row across the whole width and
global route overflowed. At both levels the synthesis buffers are removed before global placement
and the timing-driven placer keeps none of its repair buffers, so that every buffer is placed with
its loads. Buffers placed earlier had left half of the partition's wire on nets that crossed the
rows (run 16).

The top is a 1.25:1 rectangle with the four partitions in the corners, each turned so that its pin
edge faces the SRAM band in the middle: ``u_quad_nw`` R0, ``u_quad_ne`` MY, ``u_quad_sw`` MX,
``u_quad_se`` R180, with a 39.56 um plain channel between the two partitions of each half, under
the 40 um limit. The band holds bank 0, panel buffer 0 and bank 1 in R0 with their read ports
toward the north partitions, and bank 2, panel buffer 1 and bank 3 mirrored (MX) toward the south.
The write ports face the middle channel, which holds write-back, the sequencer and the diagonal
unit. Every macro has a 5 um halo.

The SRAMs and the partitions block met1 to met4, so every net between the north and the south
halves must pass a gap in the band or a corridor beside it. The first top (2553.92 x 2042.72 um)
had two 60 um gaps, an east bank flush with the core edge and a 201 um middle channel, and its
global route overflowed by 287,000 in the band (run 10). The band is now centred with 130 um gaps
under soft blockages and corridors of about 400 um on both sides, and the banks' pin edges sit
against the 6.9 um gcell grid so that their pins fall in gcells outside the macros.

The middle channel holds nearly all of the top's own cells, and every bus between the diagonal unit,
write-back and the band crosses it east to west. At 398.6 um (a 2760 x 2208.64 um die) the top's
global route stopped at 3,998 gcells over after 100 iterations. The overflow lay along the east half
of the channel, and half of it in gcells of no capacity inside the east banks, where nets with every
pin in the channel had been pushed out of it (run 21). At 529.7 um (a 2925.6 x 2339.2 um die) the
global route passed with the top's layer adjustments (run 22), but the detailed route then failed
evenly along the channel, 71% of its markers on met1 (run 33). Those adjustments count most of
met1 as free, where the cells' pins and rails leave little room. With met1 held back at 0.55, run
26's clock-tree database left 56,261 gcells over after 30 extra iterations, in the channel and
again inside the banks beside it (run 41). With the middle channel at 826.4 um the same probe leaves 403 (run
40), so the top now has that channel.

The outline follows from these parts:

======================================= ============================================= ==========
direction                               parts                                         um
======================================= ============================================= ==========
across                                  margin 10.12, corridor 489.44, partition      3298.2
                                        1130.68, channel 39.56, partition 1130.68,
                                        corridor 487.6, margin 10.12
up                                      margin 10.88, partition 337.28, channel       2638.4
                                        140, SRAM row 416.54, middle channel 826.4,
                                        SRAM row 416.54, channel 142.6, partition
                                        337.28, margin 10.88 (962 rows of 2.72)
======================================= ============================================= ==========

The height comes from the partitions, the band and a middle channel tall enough for the diagonal
unit and write-back to route, and the width from the 1.25:1 ratio, which leaves corridors of about
490 um beside the partitions for the stream and ring logic. As goals on ``die_area_um2`` this gives
381,350 um2 for the partition (1130.68 x 337.28) and 8,701,971 um2 for the top (3298.2 x 2638.4).

Clock trees
-----------

In the partition the tree builder clocks the 2,700 flops from the pin at the middle of the pin edge
in clusters of 20 within 60 um. Its timing view carries the insertion delay as the clock pin's
clock tree path, and the top reads it from there.

The top's core clock is built by ``flow/clock_top.tcl`` in the clock-tree stage, partly before
the tree builder runs and partly after it. Before it:

- A clock gate with more than 16 registers, or with registers spread over more than 200 um (half
  the perimeter of their box), is split by location into copies with the same inputs, each placed
  at the centre of its group. Every gate, copied or not, then drives its registers through one
  clkbuf_16 at their centre.
- Taps are placed at the band centre: a buf_16 for the register tree (the tree builder skips a net
  that a clock buffer drives), a clkbuf_16 for the partitions and a temporary one for the SRAMs.
- The tree builder clocks the top's registers and the gates' clock pins from the register tap. It
  clusters 8 registers within 60 um, on two levels, and gates 4 within 60 um, with clkbuf_4, 8 and
  16 under a fanout limit of 8. The ring clock gets a small tree of its own from a buf_16 beside
  its pin.

After it, the script adds the long wires and balances the result:

- The trunk is a clkbuf_16 beside the corner pin, 60 um inside the west edge, and a chain of
  clkinv_16 north along the west corridor and east along the middle channel to the taps. The
  first inverter is 112 um from the buffer, the others at most 450 um apart, and their number is
  even. An inverter stage takes 0.2 ns at ss against 0.35 to 0.5 ns for a clkbuf_16. The chains go
  in only now because the tree builder's inverter repair moves every inverter beside its load.
- From the partition tap a north and a south arm of clkinv_16 run to 40 um short of the partition
  clock pins, and from the end of each arm a chain runs along that line to each pin. Every arm
  and every branch has an odd number of inverters, at most 450 um apart, so the four pins get the
  clock in phase.
- Each SRAM clock pin takes its clock from the input of the buffer that drives the nearest
  register leaf buffer, through an even chain of clkinv_16 and a clkbuf_16 beside the pin, which
  keeps it within about a buffer delay of the registers. The temporary SRAM tap is then removed.
- Registers on a net that also drives the tree builder's buffers are moved behind a clkbuf_8. A
  branch buffer of the tree builder (not a leaf) whose loads see more than 0.19 ns of slew at ss is
  copied, and the copy, halfway towards the farther half of its loads, drives that half, or the
  buffer moves halfway towards a single far load. This repeats for up to eight rounds. The buffers
  just below the taps are copied only beside themselves and only in the first three.
- The tree builder balances neither its leaves against each other nor the gates against the
  registers, and its own delay insertion adds nothing because the clock is defined at the port.
  So a gate whose registers arrive 0.2 ns or more after the register tree's mean takes its clock
  from the input of its leaf buffer, and every group of sinks with one driver is delayed by a
  clkbuf_2 or clkdlybuf4s cell to within 0.25 ns of the latest group.
- A clkbuf_16 goes in at the root of the partition branch, or of the register tap, until the
  partitions' registers (the pin arrival plus the middle of the insertion delay range in the
  partition's timing view) meet the top's mean register arrival within 0.15 ns.
- The ring clock's root buffer goes back beside its pin, and a chain of clkinv_16 runs from there
  to the root of its tree.

The constraints are then read again, since the port delays count from the mean arrival. The delays
at ss are:

========================= ================================================ =========================
point                     delay at ss                                      run
========================= ================================================ =========================
partition clock pins      about 3.5 ns from the corner pin                 58, placement parasitics
partition port registers  1.958 ns from the partition pin, mean            42, partition sign-off
latest top sink           5.887 ns from the corner pin, a diagonal-unit    80, flat timing of run
                          register                                         85's route before its
                                                                           antenna round and ECO
skew across both levels   0.564 ns (0.258 ns at ff)                        80, as above
========================= ================================================ =========================

The latest sink and both ends of the skew are registers. The arrivals at the SRAM clock pins rest
on the SRAMs' typical-only model and are estimates.

The insertion delay limit of 6.0 ns and the 0.7 ns skew are measured across both levels by the
flat timing script, from the corner pin to every flop and SRAM clock pin.

Power
-----

The partition carries met1 rails and met4 straps, and its met4 straps are its power pins. The top
adds met4 straps (1.6 um at 27.6 um pitch) and met5 straps (3.2 um at 54.4 um pitch) running east
and west across the whole die, fed at the west and east edges where the chip's ring joins them. The
met5 straps cross the partitions' met4 straps and the SRAM rings. The static drop limit of 3% per
rail is shared as 1.5% inside a partition and 1.5% from the block edge to the partition pins and the
top's cells, taking 6 mW per 512x32 bank and 4 mW per 256x32 panel buffer (32 mW in all).

Cell count
----------

``MAC_COLS`` is set once, from the first synthesis, to bring 4 x partition + top nearest 87,000
placed cells. The first synthesis and placement (runs 1 to 3, commit b87065b) gave:

============================================ ============== ================ =============
count                                        mac_quad       top (own logic)  4 x mac_quad
                                                                             + top
============================================ ============== ================ =============
synthesized, flow mapping (delay, ss)        33,449         100,019          233,815
placed, without taps                         34,411         122,097          259,741
synthesized, default ABC mapping             24,278         62,979           160,091
============================================ ============== ================ =============

The top's figures include the first diagonal unit, about 48,000 cells of its own against 6,000
planned, which is being replaced. Without it the top's own logic is about 21,000 cells with the
flow mapping. A mac_quad at ``MAC_COLS`` = 1 keeps every accumulator and the staging register but
half of the multipliers and adders, which we estimate at two thirds of the cells at 2. With a
diagonal unit of about 15,000 cells, 4 x partition + top is then about 4 x 34,400 + 36,000 =
174,000 at 2 and 4 x 23,000 + 36,000 = 128,000 at 1, so the rule picks ``MAC_COLS`` = 1. The RTL
was then made to work at both settings, and ``MAC_COLS`` is 1. Synthesized with the flow's recipe,
mac_quad is 25,316 cells at 1 against 33,449 at 2 (0.77 rather than the two thirds we estimated).
At 1 a trailing update may take 32 cycles and a 64-state factorization must end within 5,000
cycles, which the design meets (Grid task timing at MAC_COLS = 1).

The compact diagonal unit with register stages and gated stores (commit a293a8f) brings the top to
53,578 synthesized and 66,582 placed cells (run 9), so 4 x partition + top is about 4 x 26,700 +
66,600 = 173,000 placed cells. That is still twice the 87,000 of the requirements, and the top's
synthesized count is above its specified 45,000. The diagonal unit is about 34,000 cells, mostly
its two multipliers and the factor and inverse stores that its numerics need, and the write-back
buffer of two tiles holds 2,048 flops. Both stand open.
