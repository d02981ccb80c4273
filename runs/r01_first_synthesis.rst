r01 First synthesis and the length of halfband 1
=================================================

The partition was synthesized at the slow corner (1.08 V, 125 C) with the
technology LEF, registers kept, and a clock of 8.138 ns with 250 ps of
uncertainty and 5% derates, once for each allowed ``HB1_TAPS``. Slack is the
synthesis tool's own layout estimate and was near zero at every length,
because the tool trades spare time for area.

=========  ======  =====================  =========  ==========
T          Cells   Cells without buffers  Registers  Slack (ns)
=========  ======  =====================  =========  ==========
19         17,878  17,562                 1,835      +0.02
23         19,185  18,784                 1,993      +0.03
27         20,059  19,568                 2,059      +0.11
31         20,556  20,091                 2,121      +0.19
=========  ======  =====================  =========  ==========

The planned size is 16,000 cells, so T = 19 comes nearest and was chosen. The
partition stays about 12% over the plan. Halfband 1 (7,040 cells at T = 23),
the mixer (4,654) and the window (3,527) are the largest units. Nothing was
added or removed to approach the plan. The later underflow change added 205
cells (18,083 at T = 19).

The top's own logic, with the partitions as black boxes, synthesized to
18,691 cells (2,565 registers), 33% over its estimate of 14,000, most of it in
the combiner's eight gain multipliers (10,223 cells).

Not checked at this stage: hold, placement, and timing after scan.
