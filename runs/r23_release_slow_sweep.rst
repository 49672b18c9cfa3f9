r23: release 1.6's release run with the slow register-port sweep
================================================================

The testbench's register-port sweep gained a part at a slow ``clk_core``
(21.5 ns) in commit 00d7b05, so that the core's answer to an access cut by a
``clk_cfg`` reset can come after the reset has ended
(``eco/cfg_ack/request.rst``). The bench is one of sign-off's inputs, so
r22's release run no longer covered the tree. r23 repeats it: ``make
signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of 00d7b05, with
an empty build folder, an empty HOME and the locked limits beside the
clone, run alone. The layout did not change, so it makes no row of the run
table.

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 8"            00d7b05   53 min, exit 0
   PASS  bench        16 of 16 items passed, 883 s
   PASS  coverage     3 of 3 items passed, 1713 s
   PASS  rtl          7 of 7 items passed, 2323 s
   PASS  gatesim      24 of 24 items passed, 2375 s
   PASS  mutants      2 of 2 items passed, 2570 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grus_swa_cfg_ack: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks on build/flow/final.def: 6 passed

Every other check passed as in r22, the final DEF is again byte for byte
r21's (sha256 eb5eeaf69f9d1a6c...), and ``record`` matched r21's row 18 of
18. Sign-off's own draw of mutants was caught at 93.3% (control logic
95.0%) as before, and line and branch coverage stayed at 100%. The
``cfg_reset`` run of sign-off's bench, in Verilator:

.. code-block:: text

   643 cut accesses: 282 acknowledged before the reset acted, 256 after it, 105 never; 0 with failures
   accesses away from resets acknowledged 4 to 5 edges after cfg_req rose
   360 cut accesses with clk_core at 21.5 ns: 56 acknowledged before the reset acted, 98 after it, 206 never; 0 with failures
   accesses on an idle port acknowledged 12 to 17 edges after cfg_req rose
   BENCH PASS

The run now simulates 549 us against 280 us and took 1.1 s of wall time.
With ``!dropped`` taken out of the acknowledge's rise, the same run fails
109 of the 360 slow points in the simulator, and stops at its first error
in Verilator, where the rated part alone had passed it.

Not run here: ``make handoff``, whose inputs (layout, constraints and
netlist) did not change since r22.
