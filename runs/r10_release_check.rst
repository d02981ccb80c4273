r10 release check: release 1.0 from a clean clone
=================================================

The release check ran release 1.0 as a new user would. Commit 1257c99 was
cloned afresh beside the locked copy of the limits, and
``make -j4 signoff THREADS=8`` ran on an empty build folder. It took 79
minutes and ended with exit 0. Commit 1257c99 differs from r10's commit
60c9878 in the documents, the CI's function-check target and the top's
hand-off prerequisites, and ``make signoff`` runs none of those targets.

The final DEFs are byte for byte those of r10 (partition sha256
45d234be2c0c512a..., top e7a0c06bb0caa190...), so the check judged r10's
layout. Both levels gave SIGNOFF PASS at the release bars. The lock check,
which r10's clean checkout gave N/A, compared the limits and passed at both
levels, so each level counts one check more than in r10.

Figures
-------

The following table gives the figures of the check beside those of r10
(runs/r10_release.rst). Slack is the worst setup and hold slack of each
sign-off report. Power is that of the workload window, and the die area is
given as the report prints it.

======================  =====================  ==================  =====================  ==================
Figure                  wola_carrier, check    wola_carrier, r10   wola_top, check        wola_top, r10
======================  =====================  ==================  =====================  ==================
Verdict, ``--release``  SIGNOFF PASS, 30       SIGNOFF PASS, 29    SIGNOFF PASS, 31       SIGNOFF PASS, 30
                        passed, lock passed    passed, lock N/A    passed, lock passed    passed, lock N/A
Setup / hold slack      +0.678 / +0.087 ns     +0.678 / +0.087 ns  +0.233 / +0.103 ns     +0.233 / +0.103 ns
Power                   25.042 mW              25.04 mW            119.76 mW              119.76 mW
Die area                9.0526e5 um2           905,262 um2         5.2108e6 um2           5,210,777 um2
Synthesis cells         18,054                 18,054              18,802                 18,802
======================  =====================  ==================  =====================  ==================

Own checks
----------

Every own check of ``make signoff`` ran on the same layouts and passed. The
results are given in the following table.

====================================================  ================================
Check                                                 Result
====================================================  ================================
Flat timing, setup at slow: func, shift, mbist        +0.233, +0.618, +0.233 ns
Flat timing, hold at fast                             +0.087 ns
Summed drop at 1.25 x power, VDD / VSS                0.31% / 0.36%
Flat drop at 1.25 x power, VDD / VSS                  0.41% / 0.42%
Current density: flat, partition, top                 35.0%, 28.5%, 24.7% of LEF limit
Idle against full-load standard-cell power            7.6%
Scan shift                                            21 chains, pass
Four-state reset                                      pass on RTL and netlist
Memory BIST, 12 SRAMs on the final netlists           pass
Partition floorplan                                   pass, 51.6% placed
====================================================  ================================

The planted faults of the floorplan, scan, four-state and BIST checks were
caught in the same run. Since the run ended with exit 0, the other own checks
of ``make signoff`` passed as well (the top's floorplan, the tap currents and
the activity run among them), but their figures are not given here.

What was not run
----------------

* The power checks' bad-input cases (``make power-checks-fail``) are not part
  of ``make signoff`` and were not run.
* ``make handoff``, the strict antenna deck and the kit's extra DRC rules on
  the top are not part of ``make signoff`` either, and the check did not
  include them. Their r10 results stand on the same DEFs.
