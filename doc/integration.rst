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

``make handoff`` writes everything the top level takes of ``grus_swa`` into
``build/handoff``. It starts from the flow's results in ``build/flow``, so
after ``make gds`` it only writes the views, which takes about 40 s on four
threads (``HANDOFF_THREADS``) and about 1 GB of memory. While another run
reads the flow's results, ``make handoff-only`` takes them as they stand and
does not look at the stages behind them. Both targets fail if a view is
missing or empty, or if the read-back check below fails. Logs, the check
reports and the constraints copy used for the models stay in
``build/handoff_work``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``grus_swa.gds``
     - Copy of ``build/flow/final.gds``. Top cell ``grus_swa``, 184.464 by
       221.4 um.
   * - ``grus_swa.lef``
     - Abstract of class ``BLOCK`` with the 1,825 signal pins as placed, VDD
       and VSS as pins on their M9 straps, M1 to M7 closed over the whole
       block, and the supply metal on M8 as obstructions.
   * - ``grus_swa_ss.lib``
     - Timing model at SS, library ``grus_swa_ss``, cell ``grus_swa``, in ps
       and fF.
   * - ``grus_swa_ff.lib``
     - The same at FF, library ``grus_swa_ff``.
   * - ``grus_swa.v``
     - Routed netlist (``final.v``) with 76,514 standard cells and the nine
       SRAMs, plus 105,320 tap, decap and filler cells. It has no supply
       connections.
   * - ``grus_swa.spef``
     - Parasitics of the routed design from the flow's only extraction,
       ``11_route_detail.spef`` (``13_eco.spef`` when ``FINAL_STAGE`` is
       ``13_eco``). The same file serves SS and FF.
   * - ``grus_swa_func.sdc``
     - Functional constraints, as signed off.
   * - ``grus_swa_shift.sdc``
     - Scan shift constraints, as signed off.

Both SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. The
functional one holds ``scan_en`` at 0 unless ``::scan_free`` is set to 1,
which only the layout flow does.

Pin order
~~~~~~~~~

The pins are placed by ``flow/pins.tcl`` on the die edge, and the LEF keeps
them rectangle for rectangle as in ``final.def``. Along each stretch below
the pins are spread evenly over the free tracks of the layers given, so the
layers take turns by position. Buses run from bit 0 upward, and the y and x
figures are pin centres in um.

.. list-table::
   :header-rows: 1
   :widths: 10 50 15 25

   * - edge
     - ports, in order
     - layers
     - stretch
   * - west
     - ``gth_req_valid``, ``gth_req_ready``, ``gth_req_addr``,
       ``gth_rsp_valid``, ``gth_rsp_ready``, ``gth_rsp_data``, from the top
       down
     - M6
     - y 218.3 to 110.7, across the key, query and value column
   * - west
     - ``sct_valid``, ``sct_ready``, ``sct_addr``, ``sct_data``, from the
       middle down
     - M4, M6
     - y 110.7 to 3.1
   * - east
     - ``vox_valid``, ``vox_ready``, ``vox_last``, ``vox_data``,
       ``irq_done``, ``clk_core``, ``rst_core_n``, ``clk_cfg``,
       ``rst_cfg_n``, ``cfg_req``, ``cfg_write``, ``cfg_ack``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_rdata``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, from the top down
     - M4, M6
     - y 218.3 to 3.1
   * - north
     - ``fbus_n_data``, then ``fbus_n_ctrl``, from west to east
     - M5, M7
     - x 3.1 to 181.4
   * - south
     - ``fbus_s_data``, then ``fbus_s_ctrl``, each bit at the x of its
       ``fbus_n`` twin
     - M5, M7
     - x 3.1 to 181.4

Beside an SRAM that stands at the west or east edge, whose obstruction covers
M4, the pins take M6 only. On the north and south edges the tracks within
0.3 um of an M9 strap are left free, because the strap's via stacks close M5
and M7 there. M8 and M9 stay open between the supply shapes, so the top can
route over the block on those two layers.

Timing models
~~~~~~~~~~~~~

Each model is written by the layout tool in a session that has only that
corner's libraries loaded, from the routed database, the SPEF and the
functional constraints. With both corners in one session the fast model would
take the slow clock-to-output and hide hold misses at the top. The
constraints are a copy of ``grus_swa_func.sdc`` without ``set_driving_cell``,
because the model counts an input's driving cell into every arc, the clock
port's included, which adds about 25 ps on ASAP7. The models are of
functional mode, with ``scan_en`` and ``test_mode`` at 0.

A model holds 893 clock-to-output arcs (859 from ``clk_core`` and 34 from
``clk_cfg``), 887 setup and 883 hold checks, the pulse width and period of
both clocks, and their insertion delay as clock tree paths. The two reset
pins have setup checks against both clocks and no hold check, as their
constraints ask. The 45 pins below carry no arc, and the check expects
exactly these:

* ``scan_en`` and ``test_mode``, held by case analysis
* ``cfg_addr[1:0]`` and ``vox_data[62:32]``, which the block does not read
* ``gth_req_addr[4:0]`` and ``sct_addr[4:0]``, tied to 0

Note that the clock-to-output arcs come without the on-chip variation derate
of the constraints, while the setup and hold checks already carry it. The top
must therefore derate the block's arcs like its own cells, by 0.95 early and
1.05 late. A plain ``set_timing_derate -early`` and ``-late`` at the top does
that. The checks must not be derated again, so ``-cell_check`` is left out.
For example, ``gth_req_valid`` at SS with 5 fF reads 495.6 ps from the model,
and 520.4 ps once the top's 1.05 is applied. Each clock-to-output arc has a
late table and an early one, and the early one stands in the group with an
``sdf_cond``.

The figures below are taken from the clock's edge at the port with zero input
slews and no clock uncertainty, and the flat ones in the same way from the
routed design with its SPEF, in the session that wrote the model.

==================================  ==================  ==================
figure, in ps                       SS                  FF
==================================  ==================  ==================
``clk_core`` insertion delay        200 to 246          122 to 152
``clk_cfg`` insertion delay         50 to 56            32 to 37
clock to ``gth_req_valid``, 5 fF    520.4 (flat 519.7)  287.9 (flat 287.6)
setup of ``vox_valid``              167.3 (flat 167.3)  67.9 (flat 67.9)
``clk_core`` minimum period         877.6               539.2
==================================  ==================  ==================

The insertion delays run from the earliest clock arrival at the block's
registers to the latest at its memories (``u_key`` at SS), and the top
balances its tree to ``clk_core`` with them. The minimum period is the
``clk_core`` period at which the block's worst internal path would just meet,
uncertainty included.

Read-back check
~~~~~~~~~~~~~~~

``flow/handoff_check.tcl`` reads the LEF with the technology LEF, and one
corner's model, into a session of the layout tool, and times the block alone
in a small wrapper. It fails unless the LEF's signal pins and the model's
pins are exactly the 1,825 ports of ``rtl/grus_swa.sv``, every feature-bus
bit has its north and south pins at one x, the pins without an arc are the
45 listed above, and both figures of the table agree with flat timing within
2 ps. Its report is ``build/handoff_work/check_ss.txt`` (and ``_ff``), and
it passes unchanged in OpenROAD too.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs have a typical view only, used at every corner with the 10%
  derate of the constraints. No arc of the models passes a memory, and an SS
  model written without that derate came out the same. The memory timing
  therefore bears only on the block's internal paths, whose SS and FF
  figures are estimates.
* The flow extracts the parasitics once, with the platform's rules, so there
  is no SPEF per corner.
* Exceptions with ``-to`` or ``-through`` are not in the models. The reset
  pins' 888.8 ps bound becomes a plain setup check against each clock, and
  ``scan_in[16]``, which the functional constraints count from ``clk_core``,
  is checked against ``clk_cfg``, the clock of its chain.
* There is no model of shift mode. A top that times shift mode does so flat,
  with the netlist, the SPEF and ``grus_swa_shift.sdc``.
* The LEF has no antenna figures and no implant or threshold layers.
