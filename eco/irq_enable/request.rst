Change request irq_enable: interrupt enables and an error interrupt
====================================================================

Release 1.0 drives ``irq_done`` from ``STATUS.DONE`` and cannot mask it, and
a tile that drops beats or a rejected configuration write raises nothing, so
the firmware polls ``STATUS``. This request, released as 1.1, changes that:

* A new register ``IRQ_EN`` at byte address 0x03C, read/write, reset value
  0x0000_0001: bit 0 ``DONE_EN``, bit 1 ``DROP_EN``, bit 2 ``WERR_EN``; bits
  31:3 read 0 and ignore writes. It can be written in any cycle, ``BUSY`` or
  not, and a write to it never sets ``WERR``. A core reset resets it; a
  ``clk_cfg`` reset alone leaves it.
* ``irq_done`` is high exactly when (``DONE`` and ``DONE_EN``) or (``DROP``
  and ``DROP_EN``) or (``WERR`` and ``WERR_EN``), cycle for cycle with those
  bits and with setting winning over a clear, and it is still driven straight
  from a flip-flop.
* The version field of ``ID`` (bits 15:8) becomes 2.

Nothing else changes. With ``IRQ_EN`` at its reset value the block behaves as
release 1.0 at every port in every cycle, except for a read of ``ID`` or of
0x03C, and no port is added, removed or moved. The interface and the
specification describe the result; both mark what came with release 1.1.

Files
-----

=================  ==============================================================
file               content
=================  ==============================================================
``rtl.patch``      register file: ``IRQ_EN``, the interrupt flop, ``ID`` version 2
``tb.patch``       testbench: the interrupt checks in ``registers``,
                   ``core_reset`` and ``cfg_reset``, the tile end taken from
                   ``DONE`` alone
=================  ==============================================================

``make eco-src`` applies both patches to a copy in ``build/irq_enable/src``,
and the change's design description, ``build/irq_enable/design.json``, names
that copy. The frozen ``rtl/``, ``tb/`` and ``tests/cases/`` stay as released.
