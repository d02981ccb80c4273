r12 extra DRC rules on the ECO top
==================================

The top's sign-off leaves the kit's extra DRC rules out, as a release run
does above 10,000 cells, and release 1.0 ran them once on its frozen top
(runs/r10_release.rst). Release 1.1 ships the ECO top's GDS, on which they had
not run. ``make drc-top-extra`` now runs the sign-off command's DRC check with
the extra rules turned on, on the ECO top of release 1.1 (build/wola_top_eco,
final DEF sha256 5ba04a2b..., as in r12), with its output in
build/drc_extra/run. The partition's sign-off run of the same session had
judged the same partition GDS, so the partitions are black boxes in it.

The run took 15,890 s (4 h 25 min) at ``-j 8``. Six of the 862 rules' groups
run on one core each, and the longest ended 3 h 32 min after the first. It
ended in PASS:

::

   PASS  drc          3 of 3 items passed, 15890 s
           note: black boxes, not checked inside: wola_carrier (passed in build/signoff/wola_carrier/report.json)
           note: density was not checked

The three items are the GDS against the database (0 shapes missing, 0 cells
differing) and the deck, which ran 862 KLayout rules with no marker in any
of its eight reports (front, back and the six extra groups).

What was not run
----------------

* Metal density, which the check leaves out, and fill, which neither level
  draws.
* The release 1.2 partition's extra rules ran in its own sign-off run
  (runs/r16_lp_partition.rst), not here.
