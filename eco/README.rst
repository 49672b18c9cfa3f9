Change requests
===============

This folder holds change requests on the frozen design, one folder each,
named after the request. A request is an RTL patch and a testbench patch with
a short description, and a list of the bench runs it adds where it adds any.

===============  ==============================================  =======================
request          change                                          release
===============  ==============================================  =======================
``irq_enable``   ``IRQ_EN`` register and error interrupt         1.1 (ECO), 1.2 to 1.6
``start_clear``  ``START_CLR``: DROP and WERR cleared at         1.5 (metal only), 1.6
                 ``START``
``cfg_ack``      register port: ``cfg_ack`` and ``cfg_rdata``    1.6
                 only for the captured request around a
                 ``clk_cfg`` reset
===============  ==============================================  =======================

The flow applies the three requests' patches in that order to a copy of
``rtl/``, ``tb/`` and ``tests/`` in ``build/flow/src`` (``make src``), and
writes a design description that names the copy, with the added bench runs,
beside it (``build/flow/design.json``). Release 1.6 is synthesized and laid
out from that copy, so its layout needs no ECO. The two ways in which
releases 1.1 and 1.5 were made on a released database are described below.
Their scripts (``flow/eco.mk``, ``flow/eco.tcl``, ``flow/eco_diff.py``,
``flow/eco_netlist.py`` and ``flow/start_clear/``) stay in the tree, are no
longer included by the Makefile or run by CI, and run at commit 5094ac3.

An ECO on release 1.0 (release 1.1)
-----------------------------------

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

A metal-only request (release 1.5)
----------------------------------

A request made after the base layers are fixed, such as ``start_clear``,
changes only wiring: every cell of the release it starts from keeps its
master, place and orientation, fill included, and no cell is added. Its
gates are the spare cells of release 1.4 (see the specification's section
on spare cells). ``make start-clear`` builds it in ``build/start_clear`` and
only reads release 1.4's build in ``build/spares``:

1. ``make start-clear-src`` applies ``irq_enable``'s patches and then the
   request's to a copy of the sources, and the patched RTL is synthesized
   with release 1.0's script. That netlist is what sign-off's equivalence
   check proves the result against.
2. The change is written by hand in ``flow/start_clear/change.txt`` as gates
   of the spare kinds (inverter, buffer, NAND2, NOR2, AOI22, OAI22, XOR2 and
   the scan flop), reading release 1.4 nets that already hold the values it
   needs, and as the pins it takes over from release 1.4 gates.
   ``flow/start_clear/change.py`` claims an unclaimed spare of the right kind
   for each gate by distance to the nets it reads and drives, with a wire on
   a release 1.4 net counted three times. The flop is taken only from the
   ungated ``clk_core`` spare flops that hang on a leaf. A cluster is left
   out of the claim where taking it would leave a logic cell farther than
   30 um from a complete cluster. The script then compares every register,
   memory input and output of the changed netlist with the patched synthesis
   on random values, and stops on any difference or where its claim is not
   the committed ``flow/start_clear/claimed.txt``.
3. ``flow/start_clear/edit.tcl`` connects the pins in release 1.4's database.
4. ``flow/start_clear/trim.py`` cuts each held wire that lost a pin back to
   the pins that stay, instead of routing the net again. Wires over a pin
   that left the net come off too, since the pin's new net could not reach
   it, and the parts left are joined by new wiring. A net left with one old
   pin is routed whole. The trim stops on a kept shape that still touches a
   pin that left, and keeps a removed shape where the new line end would
   face another net closer than the deck's end-to-end or corner spacing.
5. The spare stage's router session (``flow/spares/route.tcl``) routes the
   new nets whole and each new pin on a release 1.4 net as a branch from the
   nearest old pin, with every other wire held; a marker that touches a
   trimmed net counts as new. Where the router finds no access at an anchor,
   leaves a violation at a branch, or puts a new via beside a held one, the
   branch starts from another pin on the next try. ``flow/spares/splice.py``
   writes the new wiring into the DEF, and ``trim.py`` checks every new via
   against the vias around it and every start cell against release 1.4.
6. ``flow/start_clear/finish.tcl`` extracts the wiring and reports the
   largest setup and hold loss of every release 1.4 endpoint outside the
   change's fan-out cone, against release 1.4's slacks, with the losses
   behind each tapped net. It stops where the change's own endpoints miss
   setup or the 5 ps hold margin.

Its sign-off configuration, ``signoff/grus_swa_start_clear.toml``, keeps
ports, pins, pin order, outline, base layers and the clock tree frozen
against release 1.4's final DEF, with goals of no cell added, removed, moved
or resized.

