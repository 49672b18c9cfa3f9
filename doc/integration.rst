Grus-SWA integration notes
==========================

These notes are for the NPU's top level, which carries two instances of
``grus_swa``, one per sensor pipeline. The ports and registers are in
:doc:`interface`.

Clocks
------

=============  ===========  ===========================================================
clock          period       notes
=============  ===========  ===========================================================
``clk_core``   888.8 ps     1.125 GHz rounded down to 0.1 ps; 27 ps setup and 8 ps hold
                            uncertainty; runs during reset
``clk_cfg``    5.0 ns       asynchronous to ``clk_core``; 150 ps setup and 8 ps hold
                            uncertainty; runs during reset
both (shift)   10 ns        ``scan_en`` = 1, ``test_mode`` = 1, resets released
=============  ===========  ===========================================================

Port budgets count from the mean clock arrival at the block's registers, so
the block's insertion delay cancels and only the skew of its port registers
(within 44 ps of the mean) is the block's own. The top must balance its tree
to the block's clock pin with the latency that the block's timing views give.

==========================  =========  ==========
ports                       budget in  budget out
==========================  =========  ==========
``gth_*``, ``sct_*``        400 ps     400 ps
``vox_*``, ``irq_done``     355 ps     355 ps
``cfg_*`` (clk_cfg)         2.0 ns     2.0 ns
``fbus_n_*``, ``fbus_s_*``  445 ps     445 ps
``scan_*`` (shift)          3.0 ns     3.0 ns
==========================  =========  ==========

Minimum input and output delays are 0 ps. Every input is taken as driven by
a BUFx4 and every output as loaded with 5 fF.

Memory side
-----------

Gather responses must return in request order. The block keeps at most 16
requests outstanding. The sustained throughput is specified at a read latency
of 100 cycles, and the block completes correctly at any latency up to 300
cycles, with any pattern of ``gth_req_ready``, ``gth_rsp_valid`` and
``sct_ready``, only slower. Scatter writes and gather reads are independent,
so the output region of a tile must not overlap its input regions.

Reset sequencing
----------------

Both clocks must run whenever a reset is asserted, for at least four cycles of
each clock, because the resets act synchronously. At power-on both resets are
asserted together, which also clears the port state. Whenever both are asserted
together they must stay so for at least 15 ns, so that both clock domains see
the power-on reset; a shorter overlap can be seen as power-on in one domain
and not in the other. Either reset may later be
asserted alone:

* ``rst_core_n`` alone aborts the tile and clears the registers. Requests
  already offered on ``gth_req_*`` and ``sct_*`` stay offered until taken, and
  the memory side must return the responses it owes. The voxel source may
  finish the aborted tile, whose remaining beats are discarded. Software must
  then program the registers again before the next ``CTRL.START``.
* ``rst_cfg_n`` alone holds ``cfg_ack`` low while asserted. An access that was
  open is completed once afterwards, and the tile runs on.

The feature bus passes through in every reset state.

Test
----

Every flip-flop except the reset synchronizers is on a scan chain: 16 chains
on ``clk_core`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on
``clk_cfg`` (``scan_in[16]`` to ``scan_out[16]``). The chains run through
SDFH cells, whose output is inverted, so each chain inverts the pattern an odd
or even number of times as the chain order file states. In test mode the reset
pins bypass their synchronizers.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, Liberty timing views at the
SS and FF corners, the netlist, SPEF and the SDC of each mode into
``build/handoff``. Pin order is the one set by the pin placement script
(``flow/pins.tcl``): gather pins from the top of the west edge downward,
scatter pins below them, and each feature-bus bit at the same x on the north
and south edges.
