r2: supply vias, memory clocks and hold cells
=============================================

Between r1 and r2 three faults were found and fixed in the flow.

A partial sign-off run of the DRC deck found the V6 cuts of the supply
stacks 10,200 times too close (rule V6.S.1-2-3). The stacks used the grid
generator's default cut pitch. Setting the cut pitch to 98 nm on every layer
of the stacks removed all of them.

The memories' clock pins hung directly on leaf nets of the register tree, and
their pin load made the port registers on the same leaves up to 48 ps later
than the mean arrival, beyond the 44 ps (5% of the period) that the port
budgets allow. Each memory now gets a buffer of its own beside it, fed from
next to the nearest leaf. The port registers then lay at most 29.2 ps from the
mean at SS and 18.7 ps at FF.

The lane multiplier missed setup by 35 ps after placement, because repair
had used the HB delay cells as ordinary buffers. They are now kept for hold
repair alone, which inserted about 5,400 of them, close to the 5,000 that the
plan's cell budget allowed.

===============================  ==========  =========
figure                           before      r2
===============================  ==========  =========
V6 spacing markers (DRC deck)    10,200      0
port registers from mean, SS     48 ps       29.2 ps
lane multiplier after placement  -35 ps      met
===============================  ==========  =========

Not checked in this run: power, IR drop, LVS and antennas, which came with
the first whole sign-off run (r3).
