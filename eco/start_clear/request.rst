Change request start_clear: clear DROP and WERR at START
=========================================================

In release 1.4 ``STATUS.DROP`` and ``STATUS.WERR`` outlive the tile that
raised them. ``CTRL.START`` clears ``DONE``, ``VOXELS`` and ``DROPPED`` but
not these two, so a ``DROP`` of one tile is still set after the next tile
starts, and with ``DROP_EN`` it still holds ``irq_done`` high. Firmware that
wants them per tile has to write 1 to them before ``START``, which races a
beat dropped in between. This request, released as 1.5, adds the clear:

* ``IRQ_EN`` (0x03C) gains bit 3, ``START_CLR``, read/write, reset value 0.
  A core reset clears it, and a ``clk_cfg`` reset alone leaves it, as for
  the other enables. Bits 31:4 read 0 and ignore writes, and a write to
  ``IRQ_EN`` never sets ``WERR``.
* While ``START_CLR`` is 1, a ``START`` that opens a tile also clears
  ``DROP`` and ``WERR``, in the cycle in which it clears ``DONE``. A set of
  either bit in that cycle wins over the clear. A rejected ``START`` clears
  nothing and sets ``WERR`` as before.
* ``irq_done`` follows the bits as specified, in the same cycle, from a
  flip-flop.
* The version field of ``ID`` (bits 15:8) becomes 3.

With ``START_CLR`` at 0 the block behaves as release 1.1 at every port in
every cycle, except for a read of ``ID`` or of ``IRQ_EN``. No port, pin or
scan chain changes. The interface states the outcome where the clear meets
a set, a write of 1 or a write of ``IRQ_EN``.

The change is made in metal only, on release 1.4's spare cells; the
specification's section on spare cells says how.

Files
-----

=================  ==============================================================
file               content
=================  ==============================================================
``rtl.patch``      register file: ``IRQ_EN`` bit 3, the clear at ``START``,
                   ``ID`` version 3; applies on ``irq_enable``'s patch
``tb.patch``       testbench: the ``START_CLR`` checks, the four-bit interrupt
                   model; applies on ``irq_enable``'s patch
=================  ==============================================================

``make start-clear-src`` applies ``irq_enable``'s patches and then these to a
copy in ``build/start_clear/src``, and writes the design description
``build/start_clear/design.json`` that names the copy.

Checks the change alters
------------------------

Only the checks below change. Every other check of the testbench stays as in
release 1.1.

=====================================  ==========================================  ==========================================
check                                  release 1.1                                 release 1.5
=====================================  ==========================================  ==========================================
``ID`` version (``read_lanes``)        ``ID[31:8]`` = 0x5753_02                    0x5753_03
clamp row, ``IRQ_EN`` = 0xFFFF_FFFF    reads 0x0000_0007                           reads 0x0000_000F
clamp row, ``IRQ_EN`` = 0xFFFF_FFF8    reads 0x0000_0000                           reads 0x0000_0008
interrupt model, ``IRQ_EN``            three enable bits, compared at every read   four bits, so ``START_CLR`` is expected
                                                                                   back at every read
interrupt model, ``IRQ_EN`` learned    known when bits 31:3 read 0                 known when bits 31:4 read 0
from a read
interrupt model, ``START``             clears ``DONE``, sets ``BUSY``              also clears ``DROP`` and ``WERR`` while
                                                                                   ``START_CLR`` is 1
tile end from ``irq_done``             taken when ``IRQ_EN`` is ``DONE_EN``        taken when bits 2:0 are ``DONE_EN``, since
                                                                                   ``START_CLR`` raises nothing
=====================================  ==========================================  ==========================================

The enable constants and tables are four bits wide with unchanged values,
and ``ALL_EN`` (0x7) leaves ``START_CLR`` at 0. Masking the model to three
bits would hide the clear, so the model holds all four.

New checks
----------

* ``start_clear_tiles`` in the ``registers`` case runs six tiles, each ending
  with ``DONE``, ``DROP`` and ``WERR`` set: no clear at ``START`` with
  ``START_CLR`` at 0; a write of ``START_CLR`` while ``BUSY`` sets no
  ``WERR``; a rejected ``START`` leaves ``DROP`` set and sets ``WERR``; a
  ``clk_cfg`` reset keeps ``START_CLR``; ``DROP`` and ``WERR`` are cleared
  at a ``START`` that opens a tile; ``irq_done`` falls in the cycle of
  ``DONE``'s clear with ``DROP_EN``, with ``WERR_EN`` and with all enables;
  a drop after such a ``START`` raises ``irq_done`` within four edges; a
  core reset clears ``START_CLR``.
* ``check_drop_lead``: every tile ends at least 15 cycles after its last
  beat. With ``DROP`` set by the fourth edge after its beat, a set of
  ``DROP`` cannot meet the clear, which is the interface's reason why the
  set-wins case cannot occur at the ports.
* Clamp rows 0xFFFF_FFF7 (reads 0x7) and 0x9 (reads 0x9).

Each new check was seen to fail once: on release 1.1's RTL, and on twelve
hand-broken copies of the patched RTL (the clear on a rejected ``START``, a
core reset that keeps ``START_CLR``, the clear one cycle late, and others),
each failing only where its fault shows.
