Grus-SWA specification
======================

Grus-SWA computes sparse window attention for one lidar tile at a time. Voxel
coordinates stream in from the east, are sorted by window, cut into sets of 32
tokens, and each set is attended head by head. Query, key and value vectors are
gathered from memory on the west edge, and the attended outputs are scattered
back there. The block is hardened flat in ASAP7 as one level, ``grus_swa``, at
1.125 GHz (``clk_core``, 888.8 ps). An unrelated 528-bit feature bus crosses it
from north to south through exactly one register stage.

The ports and registers are specified in :doc:`interface`, the supported
read latency, reset sequencing and pin order in :doc:`integration`, and the
findings of the plan reviews in :doc:`design_review`.

Function
--------

Tile and voxels
~~~~~~~~~~~~~~~

Software programs the configuration registers and writes ``CTRL.START``. The
block then accepts voxel beats on ``vox_*`` until a beat with ``vox_last``.
Each beat carries one voxel:

========  ==========================================================
bits      meaning
========  ==========================================================
15:0      x, unsigned voxel coordinate
31:16     y, unsigned voxel coordinate
62:32     ignored
63        no voxel: the beat carries only ``vox_last`` (empty tile);
          without ``vox_last`` such a beat is ignored
========  ==========================================================

Every beat without bit 63 takes the next voxel index, counting from 0 at the
first beat of the tile, whether it is kept or dropped. That index is the
voxel's row number in the producer's feature memory. A beat whose index is
2,048 or more, or whose voxel lies outside the window grid, is dropped, counted
in ``DROPPED`` and sets ``STATUS.DROP``. ``vox_last`` ends the tile on any beat,
a dropped one or one with bit 63 set included. An empty tile is one beat with
bit 63 and ``vox_last`` set.

Window id
~~~~~~~~~

The window edge ``E`` (8 to 16), the half-window shift, the window order and the
grid size ``GX`` by ``GY`` (each 1 to 16, so up to 256 windows) come from the
``WINDOW`` register. With ``s = shift ? floor(E / 2) : 0``::

   wx  = floor((x + s) / E)
   wy  = floor((y + s) / E)
   kept when wx < GX and wy < GY
   wid = wy * GX + wx      (x-major, ORDER = 0)
   wid = wx * GY + wy      (y-major, ORDER = 1)

For example, with E = 12 and the shift on, s = 6, so voxels with x from 0 to 5
fall into column 0 and x = 6 starts column 1. A voxel exactly on a window
boundary (x + s a multiple of E) belongs to the window on its right.

Sort and sets
~~~~~~~~~~~~~

Voxels are sorted by window id in ascending order, and stably, so that within a
window they keep their arrival order. The window walk then takes each occupied
window in ascending id and cuts its list into sets of 32 tokens. The last set
of a window holds the remaining tokens in its lowest positions and is padded to
32. A set never mixes windows. A set carries 32 voxel indices and a 32-bit
token mask, whose bit t is 1 for a real token.

For every set, heads 0 to ``HEADS - 1`` are computed in turn. One head of one
set is a head-set. Head-sets are numbered n = 0, 1, 2 ... in that order, set
after set.

Attention of one head-set
~~~~~~~~~~~~~~~~~~~~~~~~~

For token t with voxel index ``idx[t]`` and head h, the query, key and value
vectors are the 32 signed bytes read at::

   Q_BASE + idx[t] * IN_STRIDE + h * 32      (query)
   K_BASE + idx[t] * IN_STRIDE + h * 32      (key)
   V_BASE + idx[t] * IN_STRIDE + h * 32      (value)

Byte d of a vector is bits 8d+7 to 8d of ``gth_rsp_data``. Address arithmetic is
modulo 2^32. A padded token is never read and its three vectors are zero.

Scores, for query row i and key j, are saturated to 16 bits::

   S[i][j] = sat16( sum over d of Q[i][d] * K[j][d] )

Softmax works on each row over the valid keys (mask bit j set)::

   m    = max over valid j of S[i][j]
   a[j] = (m - S[i][j]) >> SM_SHIFT            valid keys, 0 <= a[j] < 2^17
   e[j] = 0                                    if a[j] >= 256 or key j masked
        = EXP[a[j] mod 16] >> (a[j] div 16)    otherwise
   sum  = sum over j of e[j]                   2^15 <= sum <= 2^20
   r    = floor(2^31 / sum)                    2^11 <= r <= 2^16
   P[i][j] = min(255, (e[j] * r) >> 23)

``EXP[f] = round(32768 * 2^(-f/16))`` for f = 0 to 15:

=====  =====  =====  =====  =====  =====  =====  =====
32768  31379  30048  28774  27554  26386  25268  24196
23170  22188  21247  20347  19484  18658  17867  17109
=====  =====  =====  =====  =====  =====  =====  =====

The highest key of a row has e = 32768, so a row with one valid key gives it
P = 255, two equal keys get 128 each, and 32 equal keys 8 each. A masked key
gets 0. Padded query rows are computed like the others and never scattered.

Outputs are the probability-weighted values, with the unsigned probability and
the signed value byte, in a 24-bit accumulator::

   O[i][l] = sum over j of P[i][j] * V[j][l]

and are requantized to INT8 with the unsigned 16-bit ``RQ_MULT`` and the shift
``RQ_SHIFT`` (0 to 31)::

   y       = O[i][l] * RQ_MULT                          signed, 40 bits
   Y[i][l] = sat8( round_half_even( y / 2^RQ_SHIFT ) )

Each valid token's output row, byte l at bits 8l+7 to 8l, is written to::

   OUT_BASE + idx[i] * OUT_STRIDE + h * 32

Scatter writes leave in head-set order, and within a head-set in ascending
token position. The reference model, ``model/grus_swa_model.py``, computes all
of this bit for bit and generates the testbench's cases.

Sizes that follow
~~~~~~~~~~~~~~~~~

================================  ===================================
item                              bound
================================  ===================================
score accumulator                 32 x 128 x 128 = 2^19, fits 24 bits
output accumulator                32 x 255 x 128 < 2^23, fits 24 bits
row sum of e                      32 x 2^15 = 2^20, 21 bits
requantization product            24 + 16 bits = 40 bits
voxel index                       11 bits (0 to 2,047)
window id                         8 bits (0 to 255)
list length                       12 bits (1 to 2,048)
================================  ===================================

Architecture
------------

Data flow
~~~~~~~~~

.. code-block:: text

   vox_* --> window unit --> [table 256x32] [index 256x64] x2
                                     |
                                 pad unit (window walk, 32-token sets)
                                     |
   gth_* <--> gather engine --> [Q] [K] [V] 64x256, two head-sets each
                                     |
                  sequencer + LANES-lane array (key banks in registers)
                     |            ^
                   [S0] [S1]      |  probabilities
                     |            |
                   softmax  --> [P] 64x256
                                     |
                   requantizer --> scatter engine --> sct_*

   fbus_n_* --> one register --> fbus_s_*            (no reset, free clock)

Memories
~~~~~~~~

The nine macros have no write mask, so every partial write is a
read-modify-write, and none is read and written in the same cycle.

============  ================  =====  ==================================================
memory        macro             count  contents
============  ================  =====  ==================================================
window table  fakeram7_256x32   1      per window: count [11:0], list tail [22:12]
index         fakeram_256x64    2      next-voxel link of voxel v: memory v[10], row
                                       v[9:2], bits 16 x v[1:0] + 10 to 16 x v[1:0]
query         fakeram7_64x256   1      row 32 x (n mod 2) + t: query of token t
key           fakeram7_64x256   1      the same for keys
value         fakeram7_64x256   1      the same for values
score         fakeram7_64x256   2      row 32 x (n mod 2) + i: S0 keys 0 to 15, S1 keys
                                       16 to 31, 16 bits each, key j at bits 16 (j mod 16)
probability   fakeram7_64x256   1      row 32 x (n mod 2) + i: P[i][j] at bits 8j + 7 to 8j
============  ================  =====  ==================================================

Window unit
~~~~~~~~~~~

The window unit takes at most one beat every four cycles. After each accepted
beat ``vox_ready`` is low for exactly three cycles, whether the beat is kept,
dropped or carries no voxel. This lets the unit run as a fixed pipeline in
which no stage ever waits. Cycle 1 is the cycle after the beat is accepted,
when the beat sits in its register:

=====  ======================================================================
cycle  work
=====  ======================================================================
1      compare x and y with the start of every column, ``k E - s`` for
       k = 1 to 16, in place of a divider
2      column and row from the comparisons, grid and index checks
3      window number, ``major x count + minor`` for the window order, and
       the kept and dropped counts
4      read the table, look up the occupancy bit, write back the row buffer
       when the voxel starts a new index row
5      register count and tail
6      write the table, and link the voxel in (in the row buffer, or by
       reading the tail's index row)
7      write the tail's index row back
=====  ======================================================================

Each list is circular, so the tail's link points at the head. For voxel v in
window w:

* window not yet occupied in this tile: table[w] = (count 1, tail v),
  link[v] = v, occupancy bit w set;
* otherwise, with table[w] = (c, t): link[v] = link[t], link[t] = v,
  table[w] = (c + 1, v).

A 256-bit occupancy vector in registers marks the windows touched in this
tile, so the table is never cleared and the walk skips empty windows.
Consecutive kept voxels fill the same index row, and the row of the latest
kept voxel is held in a row buffer of four links. A kept voxel in a new row
first writes the buffer back to its memory row. When the tail lies in the
buffer, both links change there. Otherwise the tail's row is read in cycle 6
and written back with the new link in cycle 7, which is the read-modify-write
that the macros need. The links of dropped voxels are never read, so stale
fields in the buffer do no harm and it needs no clearing.

In the cycle after the beat with ``vox_last`` has left cycle 7, the row buffer
is written back once more and the walk starts.

Pad unit
~~~~~~~~

After the last insertion, the pad unit walks the occupied windows in
ascending id. It finds the lowest occupancy bit in two registered steps (the
lowest bit in each group of 16, then the lowest group) and clears the bit as
it takes the window, so the walk leaves the vector empty for the next tile.
For each window it reads the table, reads the tail's link to find the head,
and follows the links at one a cycle. The next row address comes straight
from the read data through a field select. A window costs three cycles plus
one a token.

Up to 32 indices collect in a build register. A set that is full, or ends its
window, moves to the output register when that is free. So one set is built
while the previous one waits for the gather engine, and the walk stalls only
when both are full. The last set of a window is the last of the tile when no
occupancy bit is left. A tile with no kept voxel sends one descriptor with
``set_empty`` and ``set_last`` set and a zero mask.

For a window of 32 voxels, the set is offered 38 cycles after the last
voxel's insertion.

The walk and the insertion share the three memories. They never meet in
time, because the next tile starts only after ``tile_done``. A core reset
stops the walk and clears the occupancy vector.

Gather engine
~~~~~~~~~~~~~

The gather engine turns each set into three streams of 256-bit rows per head.
It issues requests in the order in which the array needs them, the next
head-set's keys and queries ahead of the current head-set's values::

   K0 Q0 | K1 Q1 V0 | K2 Q2 V1 | ... | V(last)

One memory of one head-set is a group. A group waits until its memory half is
free, that is until the array has released head-set n - 2 of that memory. We
keep this as a count of free halves per memory, which is 2 after reset, drops
when a group starts and rises with each release pulse. The order follows the
full-duplex transfer engine of "A High Performance Full Duplex DMA Design for
Cryptographic SoC" (Computer Engineering, 2020, section 3.1, adaptive
transmission), in which a channel gains priority as its consumer's buffer
nears empty.

The engine holds two sets. The front set serves the keys and queries of
head-set n and the back set the values of n - 1. With several heads both are
often the same register, and a new set is loaded into the one that the back
no longer needs. The ``hs`` descriptor of head-set n is offered when its key
group starts, ahead of the values of n - 1. Within a group the tokens are
walked from 0, and every real token becomes a request. At the first padded
token the rest of the group, tokens k to 31, goes to a zero-row counter, and
the walk moves on to the next group. The engine takes the first clear mask bit
as the end of the real tokens, as the pad unit guarantees.

Addresses are formed in 32-byte units, modulo 2^27, in three register stages.
The first selects the token's index. The second forms the product of the
index and the stride as two partial products, split at index bit 6, together
with the base plus the head. The third adds the three. A four-entry queue sits
between the stages and the port register, so that ``gth_req_ready`` drives
only the port register, the queue's read side and the owed count.

A request counts as in flight from the cycle in which it is walked until its
response is accepted, and the walk issues a request only while fewer than 16
are in flight, stale ones included. By the rule of "MCS-DMA: An Optimization
Design of Memory Controller for DMA Transfers in SoC" (Acta Electronica
Sinica, 2010, section 3.4), the requests in flight must cover the read latency
times the rate at which the consumer takes rows. In steady state a head-set
needs at most 96 rows in the 2,048 cycles that it takes at 32 lanes, about
0.05 rows a cycle. That is 5 in flight at 100 cycles of latency and 15 at 300,
and half as many at 16 lanes. The fill at the start of a
tile sets the depth, because the first 64 key and query rows are all wanted at
once. With 16 in flight they take four round trips. In the unit bench the 64th
row of two full sets reached the sequencer 442 cycles after the first set was
offered at 100 cycles of latency, and 1,242 cycles at 300. At 300 cycles the
second head-set's queries therefore arrive about 200 cycles after its score
phase could start, which is correct but slower.

Each walked request pushes its tag (memory, slot, token) into a 16-entry
queue, and each accepted response that is not stale takes the oldest tag. The
response and its tag go into a four-entry landing buffer. The row channel
offers the oldest buffered response, or a zero row when the buffer is empty,
and never changes an offer before the sequencer takes it. ``gth_rsp_ready``
is low only when the buffer is full and during a core reset. The free entry
of the buffer is written from ``gth_rsp_data`` in every cycle in which there
is room, and it counts only when a response is accepted. This keeps
``gth_rsp_valid`` off the enables of 264 flops.

Because the buffer is in order, a row whose memory is busy holds the rows
behind it. The longest such wait is a key bank load of 32 cycles. A value row
would wait for a whole output phase, but in steady state none arrives during
one. The values of n may be requested once O(n - 2) has released their half,
which is where S(n) starts, and they have that phase (2,048 cycles at 16
lanes, 1,024 at 32) to land before O(n - 1) reads the value memory. At 300
cycles of latency 32 values take about 620 cycles.

The scatter engine holds the record of one head-set. The gather engine offers
the record of n when the value group of n starts and walks the group at once,
and only the end of the step waits until the record has been taken. The back
set keeps the record's contents until then, so it serves as a second record
slot. The record of n is taken once the last row of n - 1 has passed the
scatter engine, about 45 cycles after O(n - 1) ends, so the keys and queries
of n + 2 start near the beginning of S(n + 1). If the value group waited for
its record instead, the values of the last head-set of a tile would be
requested only after O(N - 2), which runs straight into O(N - 1). In the unit
bench that cost about 225 cycles a tile at 100 cycles of latency.

During a core reset the port register keeps its request until
``gth_req_ready`` takes it, and no new request is loaded. In every reset cycle
the stale count is set to the owed count plus the request in the port
register, so it covers the requests taken during the reset and one that is
still offered after it. After the reset, responses are accepted and dropped
while the stale count is nonzero, and each lowers both counts. The in-flight
count is loaded with the same value, because stale requests still hold places
at the memory. The walk, the tags, the landing buffer and the zero rows start
again from reset.

Sequencer and lane array
~~~~~~~~~~~~~~~~~~~~~~~~

Each head-set is two matrix products on the array. In the score phase, lane l
holds key l in its own 256-bit key bank, and the query byte for dimension d is
broadcast, so each lane accumulates one score over 32 cycles and the 32 lanes
finish one score row together. In the output phase, lane l is output dimension
l, the value memory is read one row a cycle and the probability byte is
broadcast. Each product is 32 x 32 x 32 multiply-accumulates, so a head-set
takes 65,536 / LANES cycles of array time. With 16 lanes every row takes two
passes of 32 cycles, and in pass p lane l serves key or dimension 16p + l.

The array alternates the score phase of head-set n with the output phase of
head-set n - 1::

   S0 S1 O0 S2 O1 S3 O2 ... S(N-1) O(N-2) O(N-1)

After S(n) the array runs S(n + 1) only when n is the first head-set of the
tile, and O(n - 1) otherwise. After O(n) it runs S(n + 2), or O(n + 1) when
n + 1 was the last head-set. A phase starts in the cycle after the previous
one ends, except S1, which waits for the key banks to be reloaded (about 36
cycles once per tile).

The key banks belong to one head-set at a time. Once the last score element of
S(n) has left the operand stage, the sequencer loads the banks of n + 1, one
key row a cycle, taking the lowest present row that is not loaded yet. Each
bank has its own clock gate, enabled in the cycle in which the key memory
delivers its row.

The sequencer issues one element a cycle: row i, pass, and the index d or j.
For the first element of a row it reads the query (or probability) row, which
enters the broadcast row register a cycle later. A value row is read one
cycle after its element issues, and the lanes take their operands one cycle
after that. An element is held, and the cycle is lost, when:

* it is the first element of a score row and the query row is not present;
* it is an output element whose value row j is not present;
* it is the first element of an output row and the probability row is not
  present;
* it is the last element of an output pass and the requantizer's result
  register would still be in use when the row is copied (see below).

Each lane is a three-stage pipeline:

===========  =============================================================
stage        contents
===========  =============================================================
operand      lane byte (key bank byte d, or value row byte l), and the
             broadcast byte (sign- or zero-extended to 9 bits) recoded into
             five radix-4 digits, with valid and clear, in registers
             replicated once per group of four lanes
multiply     9 x 8 signed product as a sum of six rows (one per digit and
             one of the negation bits), product register, and valid and
             clear again, replicated per group of four lanes
accumulate   acc <= clear ? product : hold ? acc : acc + product,
             24 bits, with hold = not valid from the multiply stage
===========  =============================================================

Only the accumulate stage is a loop, and it is one cycle with no exception.
Valid and clear travel with the product, so the hold and the clear act on the
product that they belong to, in the cycle in which they reach the
accumulators. Clear marks the first element of every pass. A finished pass is
copied into a result register in the cycle after its last product, six cycles
after its last element issued, while the next pass accumulates.
A score pass is copied as sat16(acc) and written to the score memories in the
next cycle: with 32 lanes to both, with 16 lanes pass 0 to S0 and pass 1 to
S1.

Every memory port does one access a cycle. The array's reads of the query,
key and value memories come first, and a row from the gather engine is
written in any other cycle, held cycles included. The array's score writes
come before softmax's score reads, and the array's probability reads before
softmax's probability writes.

Softmax unit
~~~~~~~~~~~~

Softmax of head-set n starts when all score rows of n have been written. By
then the output phase of n - 2, which precedes S(n) in the array order, has
read every probability row of its half. Rows go through a pipeline of four
stages, each 20 cycles long (a period) and working on two elements a cycle.
In period p:

=========================  ===================================================
row                        work
=========================  ===================================================
p                          read from both score memories at once (cycles 16
                           to 18) into one of two score buffers
p - 1                      maximum over the valid keys
p - 2                      a and e of every key, and their sum; the codes
                           (a, or zero for a masked key or a >= 256) wait in
                           one of three buffers
p - 3                      r = floor(2^31 / sum) in 17 steps of a restoring
                           divider, which starts from the remainder 2^14 that
                           the leading quotient bits leave, because
                           sum >= 2^15
p - 4                      P of every key from its code and r, and the write
                           of the probability row (cycles 18 to 2)
=========================  ===================================================

A head-set takes 36 periods, about 720 cycles, well inside the 1,024 cycles
that the last output phase allows. The array writes scores and reads
probabilities at most once in 32 cycles, so softmax's read and write are
granted within their windows. Probability row i is marked present when it is
written, and the output phase needs no more than that, so O(n) may start
before softmax of n has finished.

Requantizer and scatter engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of each output pass the accumulators are copied into the
requantizer's result register. The requantizer converts one element a cycle
in five stages: it selects the element, multiplies it by the four nibbles of
``RQ_MULT``, adds the four products into y, shifts y by ``RQ_SHIFT`` with the
guard and sticky bits, and rounds half to even and saturates into an assembly
row. A complete row moves into the output register, which offers it on
``out_*``, and the scatter engine takes it into its two-entry output queue
and writes each valid token's row.

A row starts only when its assembly row is sure to be free in time: the
assembly row is empty, or the output register is empty or taken in that
cycle. A started row therefore never stalls, and the sequencer can tell when
the result register frees up. It issues the last element of an output pass
only if the result register is free or has at most seven elements left to
convert, so the copy six cycles later never overwrites an element that is
still needed. When the scatter engine stops taking rows, the output register,
the assembly row and the result register fill, and the output phase holds.

The scatter engine takes the 32 rows of the head-set whose record it holds, in
token order. It forms the address of the next row,
``OUT_BASE + idx x OUT_STRIDE + h x 32``, ahead of the row in three register
stages that split the product as the gather engine does. The stages run freely on the current
record and token, so ``out_ready`` rises three cycles after the previous row
at the earliest, which is far inside the 32 or more cycles between rows. The
row of a padded token is taken and dropped. The row of a real token enters the
output queue, whose head is the port register on ``sct_*`` and whose second
entry takes a row while the port is busy. While both entries are full,
``out_ready`` is low for a real token.

``tile_done`` pulses in the first cycle in which the queue is empty after the
last row of the last head-set has been taken, or after the end marker of an
empty tile has arrived. The marker is not stored, because it only comes when
no record is held.

During a core reset the port register keeps its write until ``sct_ready``
takes it, and no new write is loaded. The second entry, the record and the
tile end are cleared.

Register port and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port front end runs on ``clk_cfg``. When it is idle (its request
level low, and the core's acknowledge level seen low) and sees ``cfg_req``
high outside a ``clk_cfg`` reset, it captures ``cfg_write``, ``cfg_addr[11:2]``
and ``cfg_wdata`` and raises its request level. The level crosses to
``clk_core`` through a two-stage synchronizer. The captured fields cross as
held values, because they change only while the level is low and the core
reads them only while it is high.

The core serves the access in the first cycle in which it sees the level
high, its own acknowledge level is low and ``clk_core`` is out of reset. It
then raises its acknowledge level and holds the read data, which is zero for
a write. The acknowledge crosses back through a synchronizer, and the front
end captures the read data and raises ``cfg_ack`` if ``cfg_req`` is still
high. When ``cfg_req`` falls, the request level falls, then the core's
acknowledge level, and then ``cfg_ack``.

A write of ``CTRL.START`` that is served sets ``BUSY`` at once and sends the
units a one-cycle ``start`` in the next cycle. ``DONE`` rises when the window
walk has ended and no scatter write is queued or outstanding, so a tile whose
voxels were all dropped still completes.

Since release 1.1 the register file also holds ``IRQ_EN``, three flip-flops
at word address 0x00F. Its write is decoded apart from the configuration
range, so ``BUSY`` does not block it and it never sets ``WERR``. The
interrupt is one more flip-flop, loaded in every cycle from the next values
of ``DONE``, ``DROP``, ``WERR`` and the three enables, and ``irq_done`` is its
output. We form it from the next values rather than from the register
outputs, because the latter would put ``irq_done`` one cycle behind the bits
that ``STATUS`` reads, and a gate after the flop would eat into the 355 ps
output budget. Each next value lets a setting win over a clear, as before.
With only ``DONE_EN`` set the flop holds exactly ``DONE``, which is what
release 1.0 drove on ``irq_done``.

Release 1.5 adds a fourth flip-flop to ``IRQ_EN``, ``START_CLR`` (bit 3,
reset 0), and ``ID`` version 3. While it is 1, the ``START`` that opens a
tile (``start_now``) also takes the hold term out of the next values of
``DROP`` and ``WERR``, so both clear in the cycle in which ``DONE`` clears.
The set terms stay in front, so a set in that cycle wins; a set of ``WERR``
cannot meet the clear at all, since it needs ``BUSY`` and the clear needs it
low. Because the interrupt flop already loads from those next values,
``irq_done`` falls with the bits and needs no gate of its own. In the
layout, ``START_CLR`` is a spare flop and its logic spare gates (section
Spare cells).

Lane count
~~~~~~~~~~

The lane count was set at the first synthesis of the full design, at the slow
corner with the flow's settings, to the value that comes nearest the planned
50,000 cells:

=====  ===========  =========
LANES  cells        registers
=====  ===========  =========
32     71,847       21,436
16     63,256       19,936
=====  ===========  =========

Both are above the plan, mostly because the key banks (8,192 registers at
either lane count) and their byte selectors do not shrink with the lanes. We
build with 16 lanes, so each lane takes two keys or two output dimensions in
turn and a head-set takes 4,096 cycles of array time. The ``ID`` register
reports the lane count, and the throughput goal is stated per lane count
(65,536 / LANES cycles a head-set).

Throughput budget
~~~~~~~~~~~~~~~~~

The sustained workload is five sets from windows of 1, 33 and 64 voxels
(1 + 2 + 2 sets), four heads each, so 20 head-sets. At 16 lanes that is 81,920
cycles of array time, and at 95% the workload must finish within 86,231
cycles from the first voxel accepted to ``irq_done`` (43,115 at 32 lanes),
which leaves 4,311 cycles for fill and drain (2,155 at 32 lanes). The fill and
drain do not depend on the lane count:

==========================================  ========
item                                        cycles
==========================================  ========
98 voxels at up to 4 cycles each            392
walk to the first set                       about 40
first key and query rows (64 requests,
16 outstanding, 100-cycle latency)          about 420
key bank load                               32
softmax of the last head-set beyond its
output phase, and pipeline fill             about 20
last row: requantization and scatter        about 40
total                                       about 944
==========================================  ========

The workload run of the testbench measures the figure.

Clocks, resets and test
-----------------------

``clk_core`` clocks everything except the register-port front end, which runs
on ``clk_cfg``. The two are asynchronous.

Each reset pin is sampled by plain two-stage synchronizers, without
asynchronous clear, into each clock domain, so that both assertion and
release are synchronous. Each domain decodes its own power-on (both pins seen
asserted). The ``clk_core`` domain gets ``rst`` (``rst_core_n`` asserted) and
``rst_por``, and the ``clk_cfg`` domain gets ``cfg_rst`` (``rst_cfg_n``
asserted) and ``cfg_rst_por``. Resets act through the flip-flops' D inputs,
because ASAP7's scan flip-flops have no reset pin, and the clocks must run
during reset. In test mode each reset pin bypasses its synchronizer.

A small port state is kept across a reset of one clock alone, and cleared only
when both resets are asserted together (power-on):

* the gather request register (valid and address), until ``gth_req_ready``
  takes it; a request taken during the reset counts as owed;
* the scatter write register (valid, address and data), until ``sct_ready``
  takes it;
* the count of gather responses owed, and the count of them that belong to an
  aborted tile;
* the open-tile flag, set when a voxel beat without ``vox_last`` is accepted
  and cleared when ``vox_last`` is accepted;
* the register-port request level on the ``clk_cfg`` side, and the
  acknowledge level with its read data on the ``clk_core`` side.

A reset of ``clk_core`` alone aborts the tile and sets every other register to
its reset value, so ``IRQ_EN`` returns to ``DONE_EN`` alone and the interrupt
flop is cleared. While it is asserted, no ``clk_core`` port accepts a transfer
(``vox_ready`` and ``gth_rsp_ready`` are low, and no register request is
served). After it, the block serves register requests at once, discards the
owed responses of the aborted tile as they arrive, and discards voxel beats up
to and including ``vox_last`` while the open-tile flag is set. Discarded beats
take no voxel index and are not counted. A ``CTRL.START`` written meanwhile
opens the new tile, and its first beat is the one after the discarded
``vox_last``.

A reset of ``clk_cfg`` alone holds ``cfg_ack`` low and ``cfg_rdata`` at zero
while it is asserted and changes nothing else, so ``IRQ_EN`` keeps its value.
An access already captured is served once by the core. A request that is
still high afterwards is acknowledged without being executed again. One whose
``cfg_req`` fell before its acknowledge is marked as dropped and completes
without an acknowledge, and its request level falls once the core's answer is
seen. ``cfg_ack`` rises, and ``cfg_rdata`` is loaded, only for the captured
request while it is owed and its ``cfg_req`` is high, so the core's answer to
one access is never given to the next. A new request is not captured until
the reset has ended and the answer to the one before has fallen. The tile
runs on.

The feature-bus stage has no reset and an ungated clock, so the bus passes
through in every reset state.

Clock gates, synchronizers and memories sit behind wrappers. Every flip-flop
except the reset synchronizers is scanned, in 16 chains on ``clk_core`` and one
on ``clk_cfg``, built from SDFH cells after the floorplan and stitched by
location after the first global placement. In shift mode (``scan_en`` = 1,
``test_mode`` = 1) both clocks run at 10 ns.

Floorplan and clock tree
------------------------

The die is 184.464 by 221.400 um, with the core 1.08 um inside it. The
three macro columns stand along the north edge: key, query and value in the
west column facing east, score0, score1 and prob between the lane array and
softmax, and table, index0 and index1 at the east edge. The feature-bus
registers are fenced into the rows along the south edge. Release 1.2 reads
this floorplan (die, rows, tracks, pins, macro places, fence and power grid)
from release 1.1's final layout, so its outline and pins are release 1.1's.

``clk_core`` enters on the east edge at y = 104.2 um. In release 1.2 its
tree is built by the tree builder over all registers and clock gates, with
a skew limit of 35 ps, and its leaves aim at the libraries' 33 ps of clock
slew at SS. The tree builder puts two levels behind each bank clock gate
and sizes the gates itself. Four things are added by the flow:

* Each leaf that the tree builder makes a BUFx8 becomes a BUFx6f. At a
  leaf's load of about 23 fF, BUFx6f is as fast (27.9 against 31.6 ps at
  TT in Liberty) for about 27% less internal power, with some 15% more
  output transition; its larger input (1.25 against 0.88 fF) loads the
  branch above. The tree builder's BUFx12f leaves are kept: the 325 of
  them drew 0.39 mW together in sign-off's workload (run r14).

* Each memory has a clock buffer of its own beside its clock pin, fed from
  the tree where the arrival at SS lies nearest 40 ps before the registers'
  mean less 30 ps for the buffer and its wire. The memories' inputs need
  50 ps of hold in their typical-only view, and a memory clocked early needs
  fewer delay cells on them, while its read paths gain the same time.
* After the tree, each scan chain is ordered so that neighbours hang on one
  leaf buffer wherever the chain's flops allow. A shift path between two
  flops of one leaf sees almost no skew and no on-chip variation, so it
  needs no delay cell. The chains keep their flops, so their lengths are
  those of the stitching.
* After routing, cells of LVT and SLVT outside the clock network with at
  least 20 ps of setup slack go back to RVT, which has the same footprint,
  registers first and then the other cells, unless a path then falls below
  10 ps or a net misses a slew or capacitance limit.

The mean ``clk_core`` arrival at the flip-flops must stay within 10 ps of
release 1.1's, 219.4 ps at SS and 134.5 ps at FF, because the top level is
balanced to it. A tree with a placed trunk, one tap for each group of
registers that exchange data (four lane groups, the bank gates, the
sequencer, softmax, requantizer, the port registers and the memory columns)
and the tree builder below each tap came out 50 ps and more later than the
tree builder's own tree on the same placement, and was not taken (run r12). The levels, buffers, insertion delays, skew
and clock power of each release are in the run records.

Speed grade
-----------

Release 1.3 runs the same function at 1.2 GHz for the NPU's faster product,
in the same block slot: release 1.1's RTL, release 1.2's outline, ports,
pins and pin order, and a layout of its own. Release 1.2 stays the
1.125 GHz product, and both build from one checkout. The grade's targets
are the specification's, with the compute clock and the port budgets that
count in its cycles scaled:

==========================================  ===========  ===========
item                                        release 1.2  release 1.3
==========================================  ===========  ===========
``clk_core`` period at SS, 5% OCV           888.8 ps     833.3 ps
uncertainty, setup and hold                 27 ps, 8 ps  27 ps, 8 ps
west edge (``gth_*``, ``sct_*``)            400 ps       375 ps
east edge (``vox_*``, ``irq_*``)            355 ps       333 ps
feature bus, each way                       445 ps       417.2 ps
register port on ``clk_cfg`` at 200 MHz     2.0 ns       2.0 ns
port registers from the mean arrival        44.4 ps      41.7 ps
least hold slack at FF, both modes          4.7 ps       4.7 ps
==========================================  ===========  ===========

Each interface keeps the share of the cycle that the top gives it at
1.125 GHz. The grade's constraints derive every budget and bound from one
period (``constraints/grus_swa_1200_budgets.tcl``): the shares are 45.01%,
39.95% and 50.07%, rounded up to 0.1 ps, which gives 375.1, 333.0 and
417.3 ps, and the reset and crossing bounds are one period. Hold at FF must
stay at or above release 1.2's +4.7 ps, because the top times two instances
flat. There is no power or area goal; both are reported against release
1.2. The grade's design file carries ``clk_core`` at 0.8333 ns, so that the
bench, the workload and the power check run at the grade's clock.

The netlist is synthesized again from the same sources at 833.3 ps. The
accumulator loop keeps its depth (33 cells on the deepest register's worst
path) and gets faster cells: 2,571 cells in its cone against 2,444, and
20.2% of the cone's cells on SLVT after layout (16.2% in release 1.2). The
lanes are placed as in release 1.2, with no fence; the loop closes without
exception at SS, and its launch and capture registers of one lane can
still hang on different leaves of the tree (43 ps apart on the worst
path).

The feature-bus band stays along the south edge, seven rows from
y = 1.08 to 2.97 um across the core. A band with equal legs would stand
near y = 110 um, inside the memory field, and a full-width band can rise
no higher than about 67 um, where the west and middle columns reach down to
69.1 um with their halos. The input leg is limited by its cells, not its
wire: its worst path is three cells and 42 to 67 ps of wire. The power
recovery after routing therefore leaves every west, east and feature-bus
port path on the threshold voltage that repair gave it
(``vt_swap_keep_ports`` in ``flow/grade/settings.tcl``), and returns only
the other cells with 20 ps of slack to RVT.

Spare cells
-----------

Release 1.4 is release 1.2 with spare cells, so that a functional fix found
after the base layers are made can be made in metal only. Function, ports,
pins, pin order, outline, constraints, placement and clock tree stay release
1.2's, and release 1.4 becomes the release of the 1.125 GHz product once it
is signed off.

The spares come in clusters of one fixed set:

=======================  =========================  =====  ==================
cells                    master                     tie    area, um2
=======================  =========================  =====  ==================
two inverters            ``INVx2_ASAP7_75t_L``      high   2 x 0.058
two buffers              ``BUFx2_ASAP7_75t_L``      low    2 x 0.073
two NAND2                ``NAND2x1_ASAP7_75t_L``    high   2 x 0.087
two NOR2                 ``NOR2x1_ASAP7_75t_L``     low    2 x 0.087
one AOI22                ``AOI22x1_ASAP7_75t_L``    high   0.146
one OAI22                ``OAI22x1_ASAP7_75t_L``    low    0.146
one XOR2                 ``XOR2x2_ASAP7_75t_L``     high   0.160
one scan flop            ``SDFHx1_ASAP7_75t_R``     D low  0.365
tie-high and tie-low     ``TIEHIx1``, ``TIELOx1``   --     2 x 0.044
=======================  =========================  =====  ==================

A cluster takes 1.52 um2. The gates are LVT, because a metal-only change
cannot change a threshold voltage and most often lands on a near-critical
path. Each is the smallest drive that the flow may use, since the xp cells
crowd M1 pins: x1 for NAND2, NOR2, AOI22 and OAI22, x2 for the inverter and
the buffer (the buffer at the port buffers' size), and XOR2x2, which is
smaller than XOR2x1 in this library. An AOI22 with an inverter makes a
2-to-1 multiplexer. The flop is the cell of 98% of the design's registers,
RVT ``SDFHx1``. Each cluster has its own tie cells, and every gate input
and the flop's D are tied through them (12 inputs on the tie-high net, 11 on
the tie-low one), with levels that leave every output at a defined value.
Gate outputs are left open.

Clusters stand on a grid at a 25 um pitch over the standard-cell rows, and
at twice that density, with a cluster at the centre of every grid cell too,
over the register port (``u_cfg_port``), the register file with the
interrupt logic (``u_regs``) and the sequencer, where release 1.1's change
landed. The denser regions are the middle 90% in x and y of each unit's
placed cells, found from the layout. No cluster goes inside a macro halo or
the feature-bus band. A grid point without room takes the nearest room in
its grid cell. A cluster that lies more than 10 um from any register that
its flop may join moves toward the nearest one, by up to 12.5 um. No logic
cell may lie farther than 30 um (Manhattan) from a complete cluster, and a
cluster is added beside any that does.

A cell of a cluster is placed only where release 1.2 had fill, and only
where release 1.2's wires, which the ECO must not move, leave it reachable:
no M1 or V1 of another net over it, no M2 wire within 1.5 tracks and 0.15 um
of the cell's own M2, and over each M1 pin an M2 track that is free for
0.3 um on either side. Registers keep two free sites on each side. Where the
router still leaves a violation at a spare, the placement is made again
with 1 um around that place left free, up to three more times.

Each spare flop is clocked, so that a claim needs no clock wiring and the
tree's figures already carry its load. Its leaf is an ungated ``clk_core``
leaf (never one behind a key-bank clock gate) whose mean sink arrival at SS
lies inside release 1.2's port-register spread (246.3 to 284.8 ps), with at
most one spare flop on a leaf and no sink within 7 ps of hold at FF. The
flop sits beside a register of that leaf, so that the leaf gains the
shortest branch. A flop farther than 10 um from every such leaf gets a clock
buffer of its own (``spare_*_clkbuf``, ``BUFx8_ASAP7_75t_L``), placed beside a
register of a leaf at least 20 ps earlier than the spread's end, so that
the leaf gains one buffer input instead of a long wire. The cluster over the
register port's ``clk_cfg`` registers, the grid point nearest their mean,
gets its flop on an ungated ``clk_cfg`` leaf under the same rules.

Spare flops are in full scan like every other register. Each is stitched
into a chain of its own clock, with its scan enable from the nearest
register's and its D tied low, so that a claim rewires only D and the
output. A flop goes on a hop whose last net, from a hold cell, buffer or
inverter to the next flop's scan input, carries scan alone, so that no
release 1.2 function net is routed again. The ``clk_cfg`` chain has no such
hop past its head, so its spare cuts a net that carries function too. No
spare goes at the head of a chain, which keeps the scan inputs' timing. A
new hop within 5 ps of the 5 ps shift-mode hold margin, estimated before
routing, gets hold cells. Release 1.4's chain table is release 1.2's with
exactly the spare flops added.

Every spare and tie instance is named ``spare_xKK_yLL_ROLE``, after its
cluster's grid indices on a 12.5 um lattice (``spare_x04_y06_nand1``), and
the tie nets ``spare_xKK_yLL_hi`` and ``_lo``. Hold cells of the spare hops
are ``spare_xKK_yLL_holdN``. All are kept from repair and resizing.

A metal-only change claims spares in the database of release 1.4, as the
change request ``start_clear`` (release 1.5) did; ``eco/README.rst`` gives
the steps. Its netlist change is written by hand as gates of the spare
kinds that read release 1.4 nets, and a script claims, for each gate, the
unclaimed spare of its kind nearest the nets it reads and drives, a wire on
a release 1.4 net counting three times. The flop is taken only from the
ungated ``clk_core`` spare flops on a leaf, never from the ``clk_cfg`` one
over the register port or one behind a spare clock buffer. A cluster whose
claim would leave a logic cell farther than 30 um from a complete cluster is
left out. Held wires that lose a pin are trimmed back to the pins that stay,
and only the new nets and the new pins on release 1.4 nets are routed. Each
release lists its own claimed spares; release 1.5's are in
``flow/start_clear/claimed.txt``, and the spare check and the spare table
read that list for release 1.5 alone.

Release 1.5 claimed 12 spares in four clusters over the register file
(``spare_x10_y06``, ``spare_x11_y05``, ``spare_x12_y06`` and
``spare_x13_y03``): one flop, four inverters, two NAND2, one NOR2, three
AOI22 and one OAI22, and left 74 clusters complete, with every logic cell
within 28.7 um of one. It added no cell and 0.001 mW, rerouted, branched or
trimmed 32 nets, and left setup at SS (+2.2 ps) and hold at FF (+8.0 ps) as
they were. Its taps on release 1.4 nets cost 43 setup checks more than the
2 ps that the stage allows (the largest 36.3 ps, on ``IRQ_EN``'s own paths
with 281 ps left), and no hold check more than 1.81 ps. Run r19
(``runs/r19_start_clear.rst``) has the figures.

Units and their boundaries
--------------------------

One module per file in ``rtl/``. All signals below are on ``clk_core``, and
every channel is valid/ready as at the ports.

==================  ==========================================================
module              contents
==================  ==========================================================
grus_swa            top: units, wrappers, scan ports
swa_fbus            feature-bus register stage
swa_reset           reset synchronizers and the power-on decode, per domain
swa_cfg_port        register-port front end on clk_cfg, and its crossing
swa_regs            register file, tile state, interrupt
swa_window          voxel intake, window id, list insertion
swa_pad             window walk and set descriptors
swa_gather          gather requests, tags, landing buffer, zero rows, owed count
swa_scatter         output queue, addresses, scatter writes, tile end
swa_engine          sequencer, lane array, softmax, requantizer and the Q, K,
                    V, S0, S1 and P memories
swa_sequencer       phase control, memory ports of Q, K, V, S and P, holds
swa_lane_array      LANES lanes with their key banks and clock gates
swa_lane            one lane: operand, multiply, accumulate
swa_softmax         softmax of one head-set
swa_requant         requantizer of output rows
swa_sram_256x32     wrapper of fakeram7_256x32
swa_sram_256x64     wrapper of fakeram_256x64
swa_sram_64x256     wrapper of fakeram7_64x256
swa_clock_gate      wrapper of the ICG cell, with test enable
swa_sync2           two-stage synchronizer
==================  ==========================================================

Window and pad units to the gather engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================================================
signal              width  meaning
==================  =====  ====================================================
set_valid/ready     1
set_index           352    voxel index of token t at bits 11t + 10 to 11t;
                           positions k to 31 are undefined
set_mask            32     bit t set for a real token; real tokens are 0 to k-1
set_last            1      last set of the tile
set_empty           1      end marker of a tile with no kept voxel; no tokens,
                           and ``set_last`` is set with it
==================  =====  ====================================================

Gather engine to the sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================================================
signal              width  meaning
==================  =====  ====================================================
hs_valid/ready      1      one descriptor per head-set, in order, sent before
                           any of its rows
hs_mask             32     token mask of the head-set's set
hs_last             1      last head-set of the tile
row_valid/ready     1      one 256-bit row for a memory half
row_mem             2      0 query, 1 key, 2 value
row_slot            1      n mod 2 of the head-set
row_token           5      token position t
row_data            256    the vector, or zero for a padded token
rel_q               1      one-cycle pulse in the cycle after the score phase
                           has read its last query row
rel_k               1      one-cycle pulse in the cycle in which the last of
                           the 32 key rows is read for the key banks
rel_v               1      one-cycle pulse in the cycle after the output phase
                           has read its last value row
==================  =====  ====================================================

Head-sets are numbered from 0 in every tile, so the first head-set of a tile
uses slot 0, and all halves are free when a tile starts. The gather engine
sends a row for memory M of head-set n only after it has counted n - 1
releases of M in this tile (none for n = 0 and 1). The sequencer marks each
row present in a 32-bit vector per memory half, clears the vector of a half
when it releases the half, and accepts a row in any cycle in which that
memory's port is not read, so ``row_ready`` depends on ``row_mem`` but not
on ``row_valid``. It holds up to four descriptors, each until the output phase
of its head-set ends, and ``hs_ready`` is low while four are held.

The gather engine offers the descriptor of head-set n before the values of
n - 1. It does so only after the values of n - 2 have started, which needs the
output phase of n - 4 to have ended, so at most three descriptors are held and
the offer is taken without waiting for a row. Rows of different memories and
halves, and zero rows, arrive in no fixed order.

The engine (``swa_engine``) has these signals, the output rows below,
``clk``, ``rst`` and ``scan_en`` (the clock gates' test enable), and the
configuration fields ``sm_shift``, ``rq_mult`` and ``rq_shift``, which must
stay stable while a tile runs.

Sequencer to the scatter engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================================================
signal              width  meaning
==================  =====  ====================================================
out_valid/ready     1      one requantized row, 32 rows per head-set, in order
out_token           5      token position i
out_data            256    byte l of the row at bits 8l + 7 to 8l
==================  =====  ====================================================

The scatter engine checks with an assertion that ``out_token`` counts 0 to 31
in every head-set.

Gather engine to the scatter engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================================================
signal              width  meaning
==================  =====  ====================================================
record_valid/ready  1      one record per head-set, in order, and one end
                           marker for an empty tile
record_index        352    the set's voxel indices, as ``set_index``
record_mask         32     the set's token mask
record_head         2      head h of the head-set
record_last         1      last head-set of the tile
record_empty        1      end marker of an empty tile, whose other fields are
                           undefined
==================  =====  ====================================================

The record of head-set n is offered when the value group of n starts, and it
is taken in the cycle after the last row of n - 1 has been taken, which is
well before the first row of n. ``record_ready`` is low while a record is
held.

Registers to the units
~~~~~~~~~~~~~~~~~~~~~~

The register file drives the configuration fields as plain outputs
(``window_edge``, ``shift``, ``order``, ``grid_x``, ``grid_y``, ``heads``,
``q_base``, ``k_base``, ``v_base``, ``in_stride``, ``out_base``,
``out_stride``, ``sm_shift``, ``rq_mult``, ``rq_shift``), which do not change
while ``BUSY`` is 1, and a one-cycle ``start``. Fields hold the clamped
register values, and the bases and strides are 32 bits wide with bits 4:0
zero. The window unit returns ``kept_count``, ``drop_count`` and a ``drop``
pulse, and the scatter engine ``tile_done``.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

``model/grus_swa_model.py`` computes a tile the way the function above is
written, in plain Python with integers only: window ids, drops, the stable
sort and the 32-token sets, scores, softmax, output accumulation,
requantization and the scatter order. ``python3 model/grus_swa_model.py
--self-test`` checks it against the values given in this specification (a
lone key gets 255, two equal keys 128 each, 32 equal keys 8, a masked key 0,
ties round to even, x = 5 and x = 6 at E = 12 with the shift fall into
columns 0 and 1) and exits non-zero on any difference.

Cases
~~~~~

``tests/cases/gen_cases.py`` draws tiles from fixed seeds, runs them through
the model and writes one hex file per case, read by the testbench with
``$readmemh``. For every tile a file holds the register writes with their
clamped read-back values, the voxel beats, every memory row the tile reads,
and the scatter writes in order with ``VOXELS``, ``DROPPED``, ``DROP`` and
the number of reads.
Running the generator again writes the same files.

================  ========================================================
case              tiles
================  ========================================================
workload          windows of 1, 33 and 64 voxels, four heads (20 head-sets)
random_1          388 voxels in 26 windows with two heads and the shift;
                  1,086 voxels in 66 windows, y-major, ending on an empty
                  beat
random_2          156 voxels in 10 windows, four heads, y-major with the
                  shift, addresses that wrap past 2^32; 298 voxels in 13
                  windows, three heads, ``OUT_STRIDE`` of 32 so that writes
                  share rows
edge_tiles        an empty tile; 4,100 dropped beats (``DROPPED`` saturates
                  at 4,095); 2,049 voxels, the last dropped by its index
back_to_back      64 and 40 voxels with two heads; ten voxels in six windows,
                  reusing two of them; 33, 17 and 1 voxels with three heads
registers         one set of two voxels and one dropped beat
single_head       one-head-set tiles of their own data and bases: four of
                  one voxel, then 2, 5, 3 and 9 voxels
================  ========================================================

Random tiles give the longer side of the grid to the faster-running window
coordinate and occupy the windows on both sides of a row break, so that a
window id formed with the wrong side changes the output order. Their
requantization keeps the low bits of O, so that a probability off by one
shows, and power-of-two multipliers make rounding ties common.

Testbench
~~~~~~~~~

``tb/grus_swa_tb.sv`` drives the ports as :doc:`interface` describes. A
memory model on the west edge answers in request order after a set latency,
a voxel source feeds ``vox_*``, and a four-phase driver serves the register
port on ``clk_cfg``. Each run picks its ready patterns, response gaps and
memory stalls from ``+seed``. In every run the bench checks that:

* every scatter write matches the case, address and data, in order, and
  the tile ends only after the last one. The tile monitor takes the end from
  ``DONE`` alone, so an error interrupt in mid-tile is not taken for it;
* the block reads only rows of the running tile, exactly one for each real
  token, head and memory, and never has more than 16 reads outstanding;
* gather requests and scatter writes keep valid and payload until taken,
  across core resets as well;
* ``fbus_s_*`` equals ``fbus_n_*`` of one ``clk_core`` cycle earlier, with
  new random values every cycle and through every reset;
* ``cfg_ack`` rises only while ``cfg_req`` is high and falls only after it or
  during a ``clk_cfg`` reset. ``cfg_rdata`` changes only as ``cfg_ack`` rises,
  is zero for a write and stays zero during a ``clk_cfg`` reset;
* from the sixth cycle of a reset on, ``vox_ready``, ``gth_rsp_ready`` and
  ``irq_done`` are low (``rst_core_n``) and ``cfg_ack`` is low
  (``rst_cfg_n``). The five cycles before cover the synchronizer, the reset
  decode and the port register;
* ``STATUS``, ``VOXELS`` and ``DROPPED`` are right at the end of each tile,
  and each tile and each run finishes within its watchdog.

A run prints ``BENCH PASS`` or ``BENCH FAIL`` last, and reports every
failure with ``$error``.

==========================  ==================================================
run                         what it adds
==========================  ==================================================
``workload``                read latency 100, no back-pressure; prints
                            ``FIGURE workload_cycles`` (first voxel accepted
                            to ``irq_done``) and ``FIGURE lanes`` (from ``ID``),
                            and fails above the throughput bound, which it
                            computes from the lane count (86,231 cycles at
                            16 lanes, 43,115 at 32)
``random_tiles +seed=1``    case random_1 with random latency, ready patterns
                            and response gaps; the next tile's beats wait at
                            ``vox_*`` while a tile runs
``random_tiles +seed=2``    the same with case random_2
``stalls``                  latency 20 to 400, response gaps, memory stalls
                            of up to 4,000 cycles and scatter back-pressure,
                            so rows arrive while phases are running
``latency300``              latency 300 with response gaps and memory stalls,
                            and ``sct_ready`` low for up to 1,500 cycles
``core_reset``              a core reset in the voxel stream, followed by a
                            register read in the next ``clk_cfg`` cycle, with
                            the rest of that tile sent after the next
                            ``CTRL.START``; a
                            second one with 16 reads owed, a write held, the
                            next tile's beats waiting and an ``ID`` read open;
                            the owed responses arrive after the next tile has
                            requests out, and that tile must be bit-exact.
                            ``IRQ_EN`` is 6 when the reset comes and is read
                            as 1 in the first ``clk_cfg`` cycle after it; a
                            write of 7 in mid-traffic is taken and sets no
                            ``WERR``
``cfg_reset``               a ``clk_cfg`` reset at a different point of each
                            ``CTRL.START`` access (each starts exactly one
                            tile, so ``WERR`` stays 0), and one in a read
                            while the tile runs on. After each tile
                            ``IRQ_EN`` is set to 6, 4 and 2 in turn, and a
                            read in the first cycle after a ``clk_cfg``
                            reset alone must return that value. From
                            release 1.6 on, a sweep follows of 643
                            ``clk_cfg`` resets against an open access and
                            the next write, then 360 more with ``clk_core``
                            at 21.5 ns, so that the core's answer comes
                            after the reset (change request ``cfg_ack``)
``reset_phase``             core and ``clk_cfg`` resets at random phases of
                            both clocks while ``ID`` is read continuously;
                            every read returns ``ID``. Then two power-ons in
                            test mode, one with a gather request offered and
                            one with a scatter write offered
``edge_tiles``              case edge_tiles, each tile ending in ``irq_done``
``back_to_back``            the three tiles of back_to_back from power-on,
                            then the tile of small windows again at read
                            latency 300
``registers``               reset values, clamping, bits 1:0 ignored, read-only
                            and unmapped addresses, ``WERR`` on configuration
                            writes and ``START`` while ``BUSY`` (and none on a
                            read-only write), write-1-to-clear, what ``START``
                            clears, and reset values again after a core reset
                            and after a power-on during an open write. For
                            ``IRQ_EN``, its reset value, each enable alone
                            and all three together with ``DONE`` raised by a
                            finished tile, ``DROP`` by a dropped beat and
                            ``WERR`` by a configuration write while ``BUSY``,
                            and a write to ``IRQ_EN`` while ``BUSY``, which
                            is taken and sets no ``WERR``
``softmax_timing``          case single_head at latency 100, with the value
                            responses held back until the score phase is
                            over; four tiles whose output phase starts one
                            cycle later each time, and three core resets in
                            softmax, each followed by a tile
==========================  ==================================================

In test mode the reset pins act at the next clock edge. One ``clk_core``
edge after both pins fall, ``vox_ready`` and ``gth_rsp_ready`` are low, and
an offered gather request or scatter write has been withdrawn. A power-on
also clears the register port's request level, so an access open across it
whose ``cfg_req`` falls during the reset is never executed, and every
register reads its reset value afterwards.

A register access raised in the first ``clk_cfg`` cycle after a core reset
must be acknowledged within 30 ``clk_cfg`` cycles of the reset's release.
The memory model answers owed responses after a core reset, and the voxel
source sends the rest of an aborted tile up to ``vox_last``. A core reset is
never asserted between ``CTRL.START`` and the first accepted beat, because
the source cannot tell whether the block has opened the tile.

The bench builds and runs as follows (``build/tb`` holds the build)::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
     --top-module grus_swa_tb -Mdir build/tb/obj -o grus_swa_tb \
     <design.json files> tb/macros/*.sv tb/cells/*.sv tb/grus_swa_tb.sv
   build/tb/obj/grus_swa_tb +test=workload +period_ns=0.8888

On release 1.0 at 16 lanes the twelve runs pass and take about 15 seconds
together, of which the two ``random_tiles`` runs take about 3 each and
``edge_tiles`` about 2. The workload takes 82,502 cycles, which is 99.3% of the array's
throughput.

Interrupt checks
~~~~~~~~~~~~~~~~

The interrupt rule of release 1.1 holds in every cycle, but the testbench
cannot compare ``irq_done`` with the register bits cycle by cycle. ``DONE``
and ``WERR`` change with no port event, and a ``STATUS`` read samples the
bits in one core cycle of an access that lasts about 60, and the bench does
not see which. We therefore check the rule where it shows at the ports, in
every run:

* at every ``STATUS`` read around which no status bit can change (no tile
  running and no other access open), ``irq_done`` equals the function of the
  value read and of ``IRQ_EN`` as last written;
* a write of 1 to a status bit, or of 0 to its enable, that leaves no enabled
  bit set has dropped ``irq_done`` by the time its ``cfg_ack`` rises.

The runs ``registers``, ``core_reset`` and ``cfg_reset`` add the checks of
``IRQ_EN`` listed in the table above. Every run that passed on release 1.0
passes on release 1.1 with the same behaviour at the ports.

Softmax timing run
~~~~~~~~~~~~~~~~~~

Softmax starts 8 cycles after the last score write of its head-set and
writes probability row r in cycle 18 of its period r + 4. The array reads a
probability row at the start of every output row, 64 cycles apart at 16
lanes. Because 64 is 4 modulo the 20-cycle period, an output phase without
holds reads in cycles 1, 5, 9, 13 and 17 and never meets a write. A hold
shifts the reads, and when one falls in cycle 18 the array's read wins and
softmax must keep its row for another cycle. The random runs reach this only
by chance, so ``softmax_timing`` sets it up.

The four one-voxel tiles get their key and query responses at once, and
their value response 2,303 cycles after the last of them, one cycle later in
each tile. The score phase ends 2,049 cycles after that response (32 rows of
64 cycles), so the output phase waits for the value row and starts about 250
cycles into softmax. That leaves eight probability reads among softmax's
writes, and of four consecutive start times exactly one puts them in cycle
18.

In the second part a tile of 2, 5 or 3 voxels runs until softmax has written
probability row 0. The core reset is asserted 2,155, 2,161 or 2,167 cycles
after the last key or query response and reaches the engine two cycles later,
in cycle 1, 7 or 13 of the next period. The tile after it has one head-set,
so its output phase is ready as soon as its score phase ends, before its
softmax has written row 0, and must wait for that row. A probability row or
present mark left over from the aborted tile would be read in its place and
show in the first scatter write.

These delays follow from the engine's timing. A change to the sequencer or
softmax leaves the run passing, but it may then miss the cycle or the
period, so the delays must be measured again.

Engine margins
~~~~~~~~~~~~~~

Two properties of the engine cannot be seen at the ports. The sequencer
asserts both in the RTL, so they are checked in every run, and a failed
assertion fails the run. Both were seen to fail on changed copies of the RTL
(Grus-SWA own checks, section RTL assertions).

Softmax of head-set n reads every score row before a later score phase writes
that row again, in either half. A score phase follows another one directly
only at the start of a tile (S0 S1). Counted from the last score write of S0,
softmax takes the job in the next cycle and reads row i in cycle 20i + 19. S1
starts once the key banks are reloaded, 30 cycles after that write at the
earliest, and writes row i to score memory 0 in cycle 64i + 68 and to score
memory 1 in cycle 64i + 100. The gap is therefore at least 44i + 49 cycles for
score memory 0 and 44i + 81 for score memory 1. Port timing can only widen it.
A late key or query row delays S1, softmax is idle when a tile starts, and its
periods run on whatever the memory ports do. A probability write that loses to
the array's read waits within its period, and no output phase runs between S0
and S1 anyway. Every later score phase follows a whole output phase, by which
time softmax has finished.

``score_read_first`` checks this at every score write. No finished score phase
may still wait for softmax, and softmax must be idle, have a read address past
the row, or have been granted the row in one of the last two cycles. The read
address carries the period modulo 32. In the four periods after the last read
it shows 0 to 3, and the probability row at that address is already written,
which tells these periods from the first four.

``no_element_after_reset`` checks that none of the three issue stages before
the lane array holds an element in a reset cycle after the first, or in the
cycle after the reset.

The gaps were measured with a monitor bound into the sequencer in a separate
build, because the testbench sees only the ports. Every tile of two or more
head-sets gave exactly 49 and 81 cycles at row 0, in the ten runs that have
such a tile, and so did the tile of small windows at read latency 300 in
``back_to_back``. ``registers`` and ``softmax_timing`` run only one-head-set
tiles, where the least gaps were 2,954 and 3,765 cycles (score memory 0).

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants of the sign-off draw survive every run. No input sequence at
the ports can tell them from the design, for the reasons below, so they
stay listed here rather than answered by a test. The margins that hide
mutants 12 and 108 are asserted (see Engine margins), but the sign-off draw
reads the RTL without its assertions, so both mutants still survive there.

======  ==========================================  ===================================================
mutant  change                                      why no port sees it
======  ==========================================  ===================================================
12      score 1 address bit 5 stuck at 1            Both head-set halves then share the upper half.
                                                    That matters only if a score row is overwritten
                                                    before softmax reads it, and the next write of a
                                                    row to score memory 1 comes at least 81 cycles
                                                    after that read. ``score_read_first`` holds in
                                                    every run. The least gap, 81 cycles at row 0,
                                                    came at every tile start with two or more
                                                    head-sets, in ten of the twelve runs, the tile at
                                                    read latency 300 in ``back_to_back`` among them.
29      gather ``group_mem`` bit 0 stuck at 0 in    ``group_mem`` only holds key (1), query (0) or
        the value-group compare                     value (2). The mutant maps 1 to 0, so the compare
                                                    with value gives the same result in every state.
108     sequencer array-valid reset to 1            A legal reset lasts at least three cycles, so the
                                                    stray element is row 0, index 0, pass 0 with clear
                                                    set. It only clears the accumulators, which every
                                                    pass clears again, and no result copy follows.
                                                    ``no_element_after_reset`` fails on this mutant
                                                    in every reset.
======  ==========================================  ===================================================
