Grus-SWA hand-off release
=========================

The release of ``grus_swa`` to chip integration is the folder that
``make handoff`` writes from a final database and its SPEF. The current
release is 1.2, the power and area recovery of release 1.1: a new layout
of release 1.1's function in release 1.1's floorplan (``build/recovery``,
runs r12 and r14), written with ``make handoff`` (the default) to
``build/handoff/1.2``, compared with release 1.1's views, and with its
figures in ``doc/integration_figures_1.2.rst``. Release 1.1, the change
request ``irq_enable`` on release 1.0, is written with
``HANDOFF_RELEASE=1.1`` to ``build/handoff/1.1`` from ``build/irq_enable``,
and release 1.0 with ``HANDOFF_RELEASE=1.0`` to ``build/handoff/1.0``, from
``build/flow``. Release 1.0 is the release run r7 at commit 25a7089,
release 1.1 the run r11 (``runs/r11_eco_buffers.rst``), made as r8
(``runs/r8_irq_enable.rst``) describes with the ECO stage's read buffers
added, and release 1.2 the run r15 (``runs/r15_signoff.rst``) of layout D
(``runs/r14_power_goal.rst``). The views of all three have the same ports,
pins and outline; release 1.1's netlist, SPEF, chain table and models
carry the 174 cells of the change, 4 of them scan flops, and release 1.2's
are a new layout of release 1.1's function. How the top
uses the views is in :doc:`integration`. Each view is read back before the
target passes, and the reports stay in ``build/handoff_work/RELEASE``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - file
     - contents
     - read back by
   * - ``grus_swa.gds``
     - the routed block, a copy of ``final.gds``
     - a test that it is not empty
   * - ``grus_swa.lef``
     - abstract with the 1,825 signal pins, VDD and VSS on M9, M1 to M7
       closed and the M8 supply metal as obstructions
     - ``check_lef.txt``: pins equal to the RTL's ports, one shape each on the
       die edge, 528 feature-bus pairs at one x, and no antenna rule in the
       technology while the pins carry no areas
   * - ``grus_swa.v``
     - routed netlist, a copy of ``final.v``
     - a test for the module ``grus_swa``
   * - ``grus_swa_pg.v``
     - the same netlist with VDD and VSS on every instance, written from the
       final database
     - ``check_netlist.txt``: every instance tied to VDD and VSS, the module
       with both as ports, and every instance wired as in ``grus_swa.v``
   * - ``grus_swa.spef``
     - parasitics of the routed design from the flow's extraction, for SS
       and FF alike
     - a test for the design name
   * - ``grus_swa_func.sdc``, ``grus_swa_shift.sdc``
     - the sign-off constraints with the project's own ``at_mean_arrival``
       in place of the sign-off helper
     - ``compare_MODE_CORNER.txt``: worst setup and hold slack by path group,
       port group and clock crossing, and the least ``clk_core`` period, equal
       within 0.5 ps to those of the sign-off constraints at SS and FF; no
       reference to the sign-off installation left
   * - ``grus_swa_func_ss.lib``, ``grus_swa_func_ff.lib``
     - timing models of functional mode
     - ``check_func_CORNER.txt``: pins equal to the RTL's ports, exactly the
       45 expected pins without an arc, scan ports on their chains' clocks,
       and insertion delays, port figures and minimum period within 2 ps of
       flat timing
   * - ``grus_swa_shift_ss.lib``, ``grus_swa_shift_ff.lib``
     - timing models of scan shift
     - ``check_shift_CORNER.txt``: as for the functional models, with the
       reset pins among the 47 pins without an arc
   * - ``grus_swa_chains.txt``
     - order of every scan chain, flop by flop
     - not by ``make handoff``; the own check ``scan-shift`` traces every chain
       of the netlist against it and shifts it in simulation

The checks are ``flow/handoff_check_lef.tcl``, ``flow/handoff_netlist.py``,
``flow/handoff_check.tcl`` (one model, timed alone in a small wrapper) and
``flow/handoff_compare.tcl`` (one mode and corner, one session for each
constraints version). The figures of the integration notes
(``doc/integration_figures.rst``) are written in the same run from the flat
timing of the models' sessions, the constraints comparison, the chain table
and, where one exists, the sign-off report.

What the views leave out
------------------------

* Views of the typical corner. There are SS and FF only.
* A SPEF per corner. The flow extracts once, with 8% more net capacitance
  than sign-off's own extraction.
* Capture mode. Neither SDC constrains it, and ``scan_en`` and ``test_mode``
  have no arc in any model.
* Exceptions with ``-to`` or ``-through``, which a model cannot hold. The
  reset pins' 888.8 ps bound becomes a plain setup check against each clock.
* The on-chip variation derate on the models' delay arcs and clock tree
  paths, which the top applies.
* The memories' timing at SS and FF, and their layout. They have a typical
  view only, used at every corner with a 10% derate, and no arc of a model
  passes them. The GDS holds no layout of them, and DRC and LVS take them as
  black boxes at their LEF pins.
* Antenna areas, implant layers and threshold layers in the LEF. The kit has
  no antenna rule.
* A power intent file. The block has the one supply.
