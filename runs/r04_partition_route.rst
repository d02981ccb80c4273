r04 First routed partition and its sign-off
===========================================

The partition at T = 19 was taken through the clock tree, routing, fill and
GDS, and the whole sign-off command was run on it.

Three faults were found and fixed before the final run, each judged at global
route:

* The timing-driven placer strung the 1,767 reset loads into a chain 65
  buffers deep, which missed recovery in shift mode by 2.72 ns at the slow
  corner. flow/wola_carrier/reset_tree.tcl removes the chain and builds a
  three-level tree, held with dont_touch (+1.48 ns).
* Three ``scan_out`` ports had no buffer, which the electrical check fails.
  The stitching script now puts a buffer under each.
* One SRAM data input missed hold by 1 ps at the fast corner with a hold
  margin of 0.10 ns. At 0.15 ns it passes with +0.087 ns.

The stages of the final run are given in the following table.

================  ===============  ====  ===============  ========  ======  ==========
Stage             Setup WNS (ns)   TNS   Hold WNS (ns)    Overflow  DRC     Area (um2)
                  slow / fast            slow / fast
================  ===============  ====  ===============  ========  ======  ==========
Placement         +0.502 / +1.691  0     -0.495 / -0.210  -         -       460,628
Clock tree        +0.685 / +1.595  0     +0.330 / +0.149  -         -       466,768
Global route      +0.700 / +1.592  0     +0.355 / +0.151  0         -       472,010
Detailed route    -                -     -                -         0       472,015
Sign-off          +0.678 / +1.587  0     +0.325 / +0.087  -         0       472,015
================  ===============  ====  ===============  ========  ======  ==========

The first whole sign-off run passed 26 checks, among them slack, electrical,
DRC, LVS, routing, antenna, grid, drop and equivalence. It failed on three:

::

   FAIL  gatesim   0 of 22 items passed
         wola_input_stage.sv:117: Assertion failed in wola_tb.dut.u_input0
   FAIL  clocks    [[timing.offset]] enable_retimed matches no register
   FAIL  record    runs/signoff.csv has no row

The top's two assertions fired at the first edge from random start states,
before the reset had acted, and now carry ``disable iff``. The offset entry
named the register without the suffix that synthesis gives it and now uses a
pattern. A later run with the improved testbench showed the partition's own
mutant draw short of its bar (22 of 30 over all modules, 13 of 20 in control
logic), which is open.

The drop at the workload's average power was 0.47 mV (0.04% against 0.6%).
That average covered the whole run including its lead-in, so power is now
taken over the window with all four carriers active.
