Grus-SWA interface
==================

Everything here is seen at the ports of ``grus_swa``. All ports are on
``clk_core`` unless the table says otherwise. Every valid/ready channel
transfers a beat in a cycle in which both are high at the rising edge. A
sender keeps valid and its payload stable until the beat is taken, and a
receiver may hold ready high or low at any time.

Ports
-----

=====  =====================  ===  =====  ========  =======================================
edge   port                   dir  width  clock     use
=====  =====================  ===  =====  ========  =======================================
west   ``gth_req_valid``      out  1      clk_core  gather read request
west   ``gth_req_ready``      in   1      clk_core
west   ``gth_req_addr``       out  32     clk_core  byte address of a 256-bit row
west   ``gth_rsp_valid``      in   1      clk_core  read response, in request order
west   ``gth_rsp_ready``      out  1      clk_core
west   ``gth_rsp_data``       in   256    clk_core
west   ``sct_valid``          out  1      clk_core  scatter write
west   ``sct_ready``          in   1      clk_core
west   ``sct_addr``           out  32     clk_core  byte address of a 256-bit row
west   ``sct_data``           out  256    clk_core
east   ``vox_valid``          in   1      clk_core  voxel stream
east   ``vox_ready``          out  1      clk_core
east   ``vox_data``           in   64     clk_core  x [15:0], y [31:16], no voxel [63];
                                                    without ``vox_last`` such a beat is
                                                    ignored
east   ``vox_last``           in   1      clk_core  last beat of a tile
east   ``irq_done``           out  1      clk_core  level, enabled STATUS bits (since 1.1)
east   ``cfg_req``            in   1      clk_cfg   register request, four-phase
east   ``cfg_write``          in   1      clk_cfg
east   ``cfg_addr``           in   12     clk_cfg   byte address, bits 1:0 ignored
east   ``cfg_wdata``          in   32     clk_cfg
east   ``cfg_ack``            out  1      clk_cfg
east   ``cfg_rdata``          out  32     clk_cfg   valid while ``cfg_ack`` is high
north  ``fbus_n_data``        in   512    clk_core  feature bus, from the north neighbour
north  ``fbus_n_ctrl``        in   16     clk_core
south  ``fbus_s_data``        out  512    clk_core  the same bits, one cycle later
south  ``fbus_s_ctrl``        out  16     clk_core
east   ``clk_core``           in   1                1.125 GHz
east   ``clk_cfg``            in   1                200 MHz, asynchronous to clk_core
east   ``rst_core_n``         in   1      any       active low, asynchronous to both clocks
east   ``rst_cfg_n``          in   1      any       active low, asynchronous to both clocks
east   ``scan_en``            in   1                shift enable
east   ``test_mode``          in   1                test mode: reset pins bypass synchronizers
east   ``scan_in``            in   17               chains 0 to 15 on clk_core, 16 on clk_cfg
east   ``scan_out``           out  17
=====  =====================  ===  =====  ========  =======================================

Gather
------

A request is one 256-bit read at a 32-byte aligned byte address. Only real
tokens are read, in the order that the specification gives for the gather
engine. At most 16 requests are outstanding, and the requests of a tile
aborted by a core reset count until their responses have been accepted.
Responses return in request order and carry no identifier.
``gth_rsp_ready`` is high whenever the block is out of reset and its
four-entry landing buffer has room, and low while ``rst_core_n`` is asserted.

Scatter
-------

A write is one 256-bit row at a 32-byte aligned address, one for each real
token of a head-set. Writes have no response. Scatter writes and gather reads
are independent channels, so the block never orders a scatter write to an
address against a gather read of the same address. Software must keep the
output region of a tile apart from its query, key and value regions. Two
scatter writes of one tile never share an address as long as ``OUT_STRIDE`` is
at least ``HEADS x 32`` and 2,048 x ``OUT_STRIDE`` is at most 2^32.

Voxel stream
------------

``vox_ready`` is low before ``CTRL.START``, during a ``clk_core`` reset, and for
exactly three cycles after each accepted beat while the voxel is inserted, so
the stream runs at one beat every four cycles at most. Intake opens two
``clk_core`` cycles after the core serves the ``START``, before that access's
``cfg_ack`` rises. Beats after
``vox_last`` wait for the next start. After a ``clk_core`` reset that aborted
an open tile, ``vox_ready`` is high and beats are discarded up to and
including ``vox_last``, even when ``CTRL.START`` has been written in the
meantime. Discarded beats take no voxel index and are not counted in
``DROPPED``.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``. The requester
raises ``cfg_req`` with ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` stable,
the block raises ``cfg_ack`` with ``cfg_rdata`` valid (zero for a write), the
requester drops ``cfg_req``, and the block drops ``cfg_ack``. The request must
stay stable until ``cfg_ack`` rises, and the next request may start once
``cfg_ack`` has fallen. At the rated clocks, the block raises ``cfg_ack``
four ``clk_cfg`` cycles after ``cfg_req`` rises and drops it four cycles after
``cfg_req`` falls, five where a synchronizer resolves late, so an access takes
ten cycles with a requester that answers in the next cycle; a slower
``clk_core`` makes both take longer.

``cfg_ack`` rises only while ``cfg_req`` is high, and only for the request that
the block captured and still owes an answer. ``cfg_rdata`` changes only as
``cfg_ack`` rises, and a ``clk_cfg`` reset sets it to zero.

Registers
---------

Addresses are byte addresses. Reads of unlisted addresses return 0 and writes
to them are ignored. A write to a configuration register (``WINDOW`` to
``REQUANT``) while ``STATUS.BUSY`` is 1 is ignored and sets ``STATUS.WERR``.
Writes to the read-only registers have no effect and set no error. Fields are
clamped when they are written, so a read returns the value in use.

=======  ==============  ====  ===========  ==================================================
address  name            type  reset        fields
=======  ==============  ====  ===========  ==================================================
0x000    ``ID``          RO    0x5753_03LL  [31:16] 0x5753, [15:8] version 3, [7:0] LANES
0x004    ``CTRL``        WO    0            [0] START: write 1 to open a tile; reads 0
0x008    ``STATUS``      RW1C  0            [0] BUSY (RO), [1] DONE, [2] DROP, [3] WERR
0x00C    ``WINDOW``      RW    0x0101_0008  [4:0] EDGE (8 to 16), [8] SHIFT, [9] ORDER,
                                            [20:16] GRID_X (1 to 16), [28:24] GRID_Y (1 to 16)
0x010    ``HEADS``       RW    1            [2:0] heads per set (1 to 4)
0x014    ``Q_BASE``      RW    0            [31:5] query base address, [4:0] read as 0
0x018    ``K_BASE``      RW    0            [31:5] key base address
0x01C    ``V_BASE``      RW    0            [31:5] value base address
0x020    ``IN_STRIDE``   RW    0            [31:5] bytes between voxels' input rows
0x024    ``OUT_BASE``    RW    0            [31:5] output base address
0x028    ``OUT_STRIDE``  RW    0            [31:5] bytes between voxels' output rows
0x02C    ``SOFTMAX``     RW    0            [3:0] SM_SHIFT
0x030    ``REQUANT``     RW    0x0000_4000  [15:0] RQ_MULT (unsigned), [20:16] RQ_SHIFT
0x034    ``VOXELS``      RO    0            [11:0] voxels kept in the last tile, counted
                                            from ``START``, final when ``DONE`` is set
0x038    ``DROPPED``     RO    0            [11:0] beats dropped in the last tile (saturates),
                                            counted from ``START``, final when ``DONE`` is set
0x03C    ``IRQ_EN``      RW    0x0000_0001  [0] DONE_EN, [1] DROP_EN, [2] WERR_EN,
                                            [3] START_CLR
=======  ==============  ====  ===========  ==================================================

Clamping: EDGE below 8 becomes 8 and above 16 becomes 16, GRID_X, GRID_Y and
HEADS of 0 become 1, GRID above 16 becomes 16, and HEADS above 4 becomes 4.

``CTRL.START`` while ``BUSY`` is 1 is ignored, clears nothing and sets
``WERR``. Otherwise it opens a tile: it clears ``DONE``, ``VOXELS`` and
``DROPPED``, sets ``BUSY``, and opens voxel intake. While ``IRQ_EN.START_CLR``
is 1, a ``START`` that opens a tile also clears ``DROP`` and ``WERR``, in the
same ``clk_core`` cycle as ``DONE``. ``BUSY`` falls and ``DONE`` rises together
when the tile has ended, and for a tile with no kept voxel (every beat
dropped, or the empty tile) 14 ``clk_core`` cycles after the beat with
``vox_last`` is taken. ``DROP`` is set by any dropped beat. ``DONE``,
``DROP`` and ``WERR`` are sticky and cleared by writing 1.

With ``START_CLR`` at 0, ``DROP`` and ``WERR`` outlive the tile that raised
them, so firmware that wants them per tile must write 1 to them before
``START``. Setting ``START_CLR`` once makes ``STATUS`` describe the tile
since its ``START`` alone, with no write between the tiles.

Interrupt
---------

``irq_done`` is a level that is high while an enabled status bit is set::

   irq_done = (DONE and DONE_EN) or (DROP and DROP_EN) or (WERR and WERR_EN)

It changes in the same ``clk_core`` cycle as the register bits it is formed
from, and it is driven straight from a flip-flop. A write of 1 to a status
bit, or of 0 to its enable, therefore drops ``irq_done`` before that access's
``cfg_ack`` rises, unless another enabled bit is still set. In the same way a
rejected configuration write raises it before its ``cfg_ack`` when
``WERR_EN`` is 1.

``IRQ_EN`` can be written in any cycle, whether ``BUSY`` is 0 or 1, and a
write to it never sets ``WERR``. Bits 31:4 read 0 and ignore writes. A core
reset sets it to 0x0000_0001 (``START_CLR`` at 0), and a reset of ``clk_cfg``
alone leaves it as it is. ``START_CLR`` (bit 3) enables no interrupt. When a
``START`` clears ``DROP`` or ``WERR``, ``irq_done`` falls in that cycle unless
an enabled bit is still set or set in it, as after a write of 1.

For example, firmware that only wants the end of a tile leaves ``IRQ_EN`` at
its reset value. Firmware that also wants errors writes 0x7, reads
``STATUS`` on each interrupt to find its cause (``DONE`` for the tile's end,
``DROP`` or ``WERR`` for an error), and writes 1 to the bits it has handled.

``IRQ_EN`` and the error interrupt are new in release 1.1, together with
version 2 in ``ID``. Release 1.0 had version 1, no ``IRQ_EN`` (0x03C read 0
and ignored writes) and ``irq_done`` equal to ``DONE``. With ``IRQ_EN`` at
its reset value the block behaves as release 1.0 at every port in every
cycle, except for a read of ``ID`` or of 0x03C.

``START_CLR`` is new in release 1.5, together with version 3 in ``ID``.
Releases 1.1 to 1.4 had version 2, and ``IRQ_EN`` bit 3 read 0 and ignored
writes. With ``START_CLR`` at 0 release 1.5 behaves as release 1.1 at every
port in every cycle, except for a read of ``ID`` or of ``IRQ_EN``.

Where requests meet
-------------------

==============================================  ======================================================
case                                            outcome
==============================================  ======================================================
register write while a tile runs                configuration registers keep their value, WERR set;
                                                STATUS clears and reads are served normally
START while BUSY                                ignored, WERR set
START in the cycle that DONE rises              cannot happen: BUSY falls with DONE, and a register
                                                access takes several cycles, so START sees BUSY = 0
                                                only after DONE is set; it then clears DONE
W1C of DONE in the cycle that DONE rises        DONE stays set (setting wins), and so does
                                                irq_done while DONE_EN is 1
W1C of DROP in the cycle that a beat drops      DROP stays set (setting wins)
IRQ_EN write while a tile runs                  accepted, WERR not set
IRQ_EN write as a status bit is set             irq_done takes the new enables in that cycle
START with START_CLR = 1 while BUSY             ignored, clears nothing, WERR set
START with START_CLR = 1, DROP or WERR set      both cleared with DONE; irq_done falls in that cycle
                                                unless DONE_EN, DROP_EN or WERR_EN holds a bit
                                                that is still set (none can be, see below)
START_CLR clear as a beat drops                 cannot happen: a beat can drop only while BUSY is 1,
                                                and DROP is set by the fourth edge after the beat,
                                                at least 11 cycles before BUSY falls; the clear
                                                needs BUSY = 0
START_CLR clear as WERR is set                  cannot happen: WERR is set only by a write while
                                                BUSY is 1 or a rejected START, and the clear needs
                                                BUSY = 0 and an accepted START
START_CLR clear and a write of 1 to STATUS      cannot happen: one register access at a time, and
                                                START is a write to CTRL
IRQ_EN write and a START                        cannot meet: one register access at a time; the
                                                START uses the START_CLR value written before it
voxel on a window boundary                      belongs to the window whose range starts there
voxel outside the grid, or index >= 2,048       dropped, counted, DROP set; vox_last still ends
                                                the tile
two voxels with equal coordinates               both kept, in arrival order
gather of an address that a scatter just wrote  order free: the block does not order the two
                                                channels, so the read may see old or new data
two scatter writes to one address               in head-set and token order, the later one last
gather response while its memory half is busy   held in the landing buffer; the response stream
                                                stalls only when the buffer is full
core reset while a gather request is offered    the request stays offered until taken, and counts
                                                as owed; its response is discarded
core reset while a scatter write is offered     the write stays offered until taken
cfg reset during an access                      cfg_ack low during reset; the access is executed
                                                once, and acknowledged once afterwards if its
                                                cfg_req is still high; the next request is
                                                captured, executed and acknowledged on its own
==============================================  ======================================================

Resets
------

==========================  ============================================================
event                       outcome
==========================  ============================================================
both resets asserted        everything cleared, port state included (power-on)
``rst_core_n`` alone        tile aborted, registers to reset values (``IRQ_EN`` to
                            1), port state kept;
                            ports take nothing while asserted; afterwards owed
                            responses and the rest of an open tile's voxels are
                            discarded, and register requests are served at once
``rst_cfg_n`` alone         ``cfg_ack`` held low and ``cfg_rdata`` zero while
                            asserted; an open access is executed once, and
                            acknowledged afterwards only if its ``cfg_req`` is still
                            high; a new request waits for the end of the reset and
                            for the open access's answer, and is then executed and
                            acknowledged with its own data; the tile runs on and
                            ``IRQ_EN`` keeps its value
feature bus                 passes through unchanged in every reset state
==========================  ============================================================

Each domain decodes a power-on from its own synchronized copies of both pins.
Both clocks must run while a reset is asserted. Whenever both pins are
asserted together, they must stay so for at least three ``clk_cfg`` cycles
(15 ns), so that both domains see the power-on. A reset of one domain alone
must last at least three cycles of that domain's clock. A
reset takes effect two to three cycles after its pin is asserted and ends two
to three cycles after it is released. In test mode (``test_mode`` = 1) the
pins act at once.
