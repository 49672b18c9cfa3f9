r3: first whole sign-off run
============================

Layout r3 (``make gds`` at a3be56b, 16 lanes) went through the whole sign-off
command in both modes, at SS, TT and FF. It took 50 minutes on 8 cores. Of
31 checks, 25 passed, 6 had nothing to judge, and three failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 69 s
           fail constant_output: 10 constant outputs not listed under [[allow]]
           what = "constant_output": gth_req_addr[0], gth_req_addr[1], ...
           fail unread_input: 33 unread inputs not listed under [[allow]]
           what = "unread_input": cfg_addr[0], cfg_addr[1], vox_data[32], ...
   FAIL  crossings    6 of 7 items passed, 888 s
           fail qualified/u_cfg_port.reg_write: scan_out[16] takes
           u_cfg_port.reg_wdata with no select, enable or clock gate that
           follows from a listed synchroniser out of clk_cfg
   FAIL  ir           1 of 2 items passed, 2152 s
           fail drop/VDD: 2.9169 % (at most 2.5), 20.4 mV at input6515
           (117.693, 220.05)
   PASS  slack        36 of 36 items passed, 1218 s
   PASS  gatesim      24 of 24 items passed, 2341 s
   figures: ... power_mw=93.915 period_ns=0.8888 setup_slack_ns=0.020456
   hold_slack_ns=0.004831 ... sustained_throughput_pct=99.295

The structure faults are the design as specified. The five low bits of both
address outputs are 0 because rows are 32-byte aligned, and the two low
register address bits and voxel bits 62 to 32 are ignored. They are now listed
under ``[[allow]]`` with those reasons.

The crossing was in the constraints. Chain 16 runs on ``clk_cfg``, but the
functional constraints timed ``scan_in[16]`` and ``scan_out[16]`` against
``clk_core``, so its last flip-flop looked like clk_cfg data leaving on a
clk_core port. Both are now timed against ``clk_cfg``, as in shift mode.

The drop was local. The 189 pins with more than 10 mV of drop all sat in the
top two rows, at the input buffers of the feature bus (528 of them along the
north edge, toggling every cycle in the workload), between two M9
straps of their net, 12.96 um apart. The M1 and M2 rails carry that current
sideways to the via stacks under the straps. The strap pitch is now 8.64 um
per net, which shortens the longest rail run from 6.5 um to 4.3 um; r4 checks
the result.

=====================  ===========  ================================
check                  r3           after the fixes
=====================  ===========  ================================
structure              2 items      listed with reasons
crossings              1 item       timed on its own clock
ir, VDD                2.92 %       see r4
=====================  ===========  ================================

Not judged in this run: DRC ran on 88 of the die's 437 windows, as the
command samples them, and the memories are black boxes in DRC and LVS, with
typical-only timing, so their paths, power and drop are estimates.
