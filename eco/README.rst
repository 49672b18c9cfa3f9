Change requests
===============

This folder holds change requests on the frozen design, one folder each,
named after the request. A request is an RTL patch and a testbench patch with
a short description; the layout change is computed from them, not written by
hand.

==============  ===========================================  =========
request         change                                       release
==============  ===========================================  =========
``irq_enable``  ``IRQ_EN`` register and error interrupt       1.1
==============  ===========================================  =========

How a request is made
---------------------

``make eco`` builds the request named by ``ECO_NAME`` (``irq_enable`` by
default) in its own folder, ``build/ECO_NAME``, and only reads release 1.0's
build in ``build/flow``:

1. The patches are applied to a copy of ``rtl/``, ``tb/`` and
   ``tests/cases/``, and a design description that names the copy is written
   beside it.
2. The patched RTL is synthesized with release 1.0's script and settings.
3. ``flow/eco_diff.py`` compares the two synthesized netlists endpoint by
   endpoint (register inputs, memory pins and outputs, with registers matched
   by name) on random values of their leaves, and lists the endpoints that
   differ and the cells of the patched netlist that drive them. Random values
   can miss a difference, which is why sign-off's equivalence check of the
   final netlist against the patched synthesis is what proves the patch.
4. The ECO stage, ``flow/eco.tcl``, copies those cells into release 1.0's
   filled database, moves the changed endpoints onto them and removes the
   gates that nothing reads any more. A net of release 1.0 that the copied
   cells read keeps its load: where a new pin lies more than 10 um from the
   net's driver (or an input port's pin), the copy reads the net through one
   new buffer placed at the driver. New flops are scan flops, clocked from
   the nearest flop on the ungated ``clk_core`` tree and stitched into the
   shortest ``clk_core`` chain that passes within 20 um of them. The stage
   writes its own chain table.
5. Start cells are held in place and marked so that no repair sizes or
   removes them; only new cells are legalized, and only nets of new cells and
   rewired pins are routed again. On the extracted wires, hold gets the 5 ps
   margin only at new and changed endpoints and at endpoints that the change
   took below it, and setup, slew and capacitance are repaired only where
   they miss. The stage fails on negative setup or hold, on any electrical
   miss, and on any start cell that moved or changed master.

Each request has its own sign-off configuration,
``signoff/grus_swa_ECO_NAME.toml``, with the same locked limits, a
``[frozen]`` table against release 1.0's filled layout, and its own goals for
cells added and nets routed again.
