Global placement of the G = 4 netlist in CI
===========================================

A fresh clone at commit 9484776 ran ``.ci/run`` from end to end with an
empty HOME and passed (exit 0) in about 103 minutes: the sign-off source
checks (bench 11 of 11, coverage 99.3% of lines and 98.4% of branches,
mutants 86.7% and 80.0%), ORFS synthesis, the floorplan stages, global
placement with scan stitching, the early sign-off checks on the placed
database (lock, placement, sdc, constrained and exceptions all pass) and
the floorplan check.

The floorplan check read a die of 276.9 x 222.5 um (1.245:1), 54.1%
utilization, 22 macros, a middle band of 133.0 um and 16 chains of 1,349 or
1,350 flops on ``clk`` and 98 on ``pclk``. Global placement alone, before any
timing repair and with ideal clocks, left a setup WNS of -661.4 ps and a TNS
of -1,255.9 ns at the slow corner (``global_place.rpt``); these figures are
not comparable with the repaired trial placement. Timing-driven global
placement took most of the run time, which is far above the 20-minute aim
for CI.
