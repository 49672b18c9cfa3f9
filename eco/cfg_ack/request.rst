Change request cfg_ack: acknowledge only the captured register request
=======================================================================

In releases 1.0 to 1.5 the ``clk_cfg`` side of the register port raises
``cfg_ack`` for whatever request is high while the acknowledge level of the
last access is still seen. A ``clk_cfg`` reset forces ``cfg_ack`` low but
keeps the request and acknowledge levels, as it must, so a request raised
after such a reset can meet the old access's acknowledge level. It is then
answered with that access's acknowledge and data and captured late or never,
and a read returns another access's data. ``cfg_rdata`` can also change while
``cfg_ack`` is low. This request, released as 1.6, mends the front end
(``rtl/swa_cfg_port.sv``):

* ``cfg_ack`` rises only for the captured request, while its request level
  is high and its ``cfg_req`` is high, and then follows the acknowledge level
  as before. ``cfg_rdata`` is loaded only as ``cfg_ack`` rises.
* A new flop, ``dropped``, marks a captured request whose ``cfg_req`` fell
  before its acknowledge level was seen, which only happens around a
  ``clk_cfg`` reset. Such a request is never acknowledged, and its request
  level falls once the acknowledge level is seen, even if the next request
  is already high. A power-on clears it; a ``clk_cfg`` reset alone keeps it.

Nothing else changes: no port, register, field or reset value, and ``ID``
keeps version 3. Outside a ``clk_cfg`` reset the block behaves as release 1.5
at every port in every cycle, and an access takes as many cycles as before.

Files
-----

=================  ==============================================================
file               content
=================  ==============================================================
``rtl.patch``      register-port front end: the ``dropped`` flop, the
                   acknowledge and read-data load for the captured request
``tb.patch``       testbench: ``run_cfg_access_reset``, the sweep of
                   ``clk_cfg`` resets against an open access and the next
                   write, run after ``run_cfg_reset`` in the ``cfg_reset`` run
=================  ==============================================================

The patches apply after ``irq_enable``'s and ``start_clear``'s. The bench
takes at most 12 runs, so the sweep joins the ``cfg_reset`` run instead of
adding one; ``+test=cfg_access_reset`` runs it alone.

New checks
----------

The sweep holds a tile open with ``STATUS`` at ``BUSY`` and ``WERR``, so that
``irq_done`` follows ``IRQ_EN.WERR_EN`` and shows at each acknowledge whether
the write behind it was served first. It runs the report's three cases at
their edge times, then 640 points: an ``IRQ_EN`` write or a read open,
``rst_cfg_n`` falling one to eight ``clk_cfg`` cycles after the request at a
random phase and low for four to six cycles, ``cfg_req`` dropped at the pin's
first edge or from three edges before to five after the release, and the
next ``IRQ_EN`` write raised zero to three cycles after the drop. It checks
that the open access carries its own data if acknowledged and is
acknowledged when still held after the reset, that ``cfg_ack`` and
``cfg_rdata`` are 0 inside the reset, that the next write is acknowledged
with 0 after it was served, and that a read-back returns the value written.
A check that runs in every test allows ``cfg_rdata`` to change without a
rise of ``cfg_ack`` only to 0 near a reset.

The sweep then runs again with ``clk_core`` at 21.5 ns, 4.3 ``clk_cfg``
cycles, so that the phase of the two clocks moves from one core cycle to the
next and the core's answer to a cut access often comes after the reset has
ended. Only ``dropped`` then keeps that answer from going to the next write.
Its 360 points are an ``IRQ_EN`` write or a read with the pin falling in
cycles 1 to 18 and released 4 to 6 cycles later, with the same ten drop
points and one random gap of 0 to 3 cycles each. Accesses on an idle port
must be acknowledged 12 to 16 edges after ``cfg_req`` rose (the two
synchronizers at that period, derived in the bench), with one more edge
allowed for Verilator, which sees a request raised at a rising edge in that
same edge. An access still held at edge 16 and five edges past the release
must be acknowledged after it. The clock generator takes a new period at an
edge, never with a half period shorter than the rated one's, and
``clk_core`` is back at the run's period before the tile is finished, so
every other run keeps its timing and its log.

==========================================  ==========  ===========
``cfg_reset`` run, seed 6                   rated part  slow part
==========================================  ==========  ===========
points                                      643         360
acknowledged before the reset acted         282         56
acknowledged after it                       256         100
never acknowledged                          105         204
edges to an acknowledge, measured           4           12 to 16
edges to an acknowledge, allowed            3 to 6      12 to 17
==========================================  ==========  ===========

Edges are ``clk_cfg`` rising edges from the rise of ``cfg_req`` on an idle
port. The rated part's points are the three cases and the 640 of the
sweep. The figures are the simulator's, and Verilator gave 98 after the
reset and 206 never in the slow part, and 4 to 5 edges in the rated one.

On the RTL without this patch the ``cfg_reset`` run fails: the three cases
and 150 of the 640 points fail, on the read-back, ``irq_done`` at the write's
acknowledge, ``cfg_rdata`` changing with ``cfg_ack`` low, and the
acknowledge's latency, and so do 265 of the slow part's 360 points. With the patch every bench run passes, and sign-off's
mutants were caught 28 of 30 as in every release (mutants 12, 29 and 108
survive; none lands on the mended logic).

What the sweep does not show:

* Taking ``!dropped`` out of the acknowledge's rise passes the rated part,
  where the core's answer always arrives while the reset is still in
  effect. The slow part catches it: 108 to 118 of its 360 points fail over
  seeds 1 to 6 in the simulator, and the ``cfg_reset`` run stops at its
  first error in Verilator. Sign-off's own draw of mutants was not run on
  this change by hand; it runs in the whole sign-off.
* No ``clk_core`` period between the rated one and 21.5 ns is swept.
* "Executed once" is checked as not lost and not late. A write executed
  twice to a plain register cannot be seen, and whether a dropped access
  was executed is not checked.
* Only ``rst_cfg_n`` alone is swept, in functional mode.
