r12 release check: release 1.1 from a clean clone
=================================================

The release check ran release 1.1 as a new user would. Commit 86ae3bb was
cloned afresh beside the locked copy of the limits, and
``make -j4 signoff THREADS=8`` ran on an empty build folder. It took 86
minutes and ended with exit 0. Commit 86ae3bb differs from r12's commit
6e2f99b in the documents only.

The final DEFs are byte for byte those of r12 (partition sha256
45d234be..., frozen top e7a0c06b..., ECO top 5ba04a2b...), so the check
judged r12's layouts. All three configurations gave SIGNOFF PASS at the
release bars, with the lock check passing.

Figures
-------

The following table gives the sign-off figures of the check. Slack is the
worst setup and hold slack of each sign-off report, and power is that of the
workload window at the typical corner. They equal r12's
(runs/r12_release.rst).

========================  ===================  ===================  ===================
Figure                    wola_carrier         wola_top             wola_top_eco
========================  ===================  ===================  ===================
Verdict, ``--release``    SIGNOFF PASS, 30     SIGNOFF PASS, 31     SIGNOFF PASS, 32
Setup / hold slack        +0.678 / +0.087 ns   +0.233 / +0.103 ns   +0.187 / +0.103 ns
Power                     25.04 mW             119.76 mW            119.81 mW
Mutants, all / control    90.0 / 95.0%         93.3 / 95.0%         93.3 / 95.0%
========================  ===================  ===================  ===================

Own checks
----------

Every own check of ``make signoff`` ran on the ECO top and passed. The
results are given in the following table.

====================================================  ================================
Check                                                 Result
====================================================  ================================
Flat timing, setup at slow: func, mbist / shift       +0.187 / +0.550 ns
Flat timing, hold at fast                             +0.087 ns
Summed drop at 1.25 x power, VDD / VSS                0.31% / 0.36%
Flat drop at 1.25 x power, VDD / VSS                  0.41% / 0.42%
Current density: flat, partition, top                 35.0%, 28.5%, 24.7% of LEF limit
Idle against full-load standard-cell power            7.6%
Scan shift                                            21 chains, pass
Four-state reset                                      pass
Memory BIST, 12 SRAMs on the final netlists           pass
Floorplan                                             pass
====================================================  ================================

Every planted fault of the own checks was caught in the same run. At the
fast corner the partitions' boundary paths hold by 0.275 to 0.389 ns.

What was not run
----------------

* ``make handoff``, the strict antenna deck and the kit's extra DRC rules are
  not part of ``make signoff``, and the check did not include them.
