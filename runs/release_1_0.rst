Release 1.0
===========

This is the release run of Pontoise-ASP 1.0: ``make -k signoff THREADS=8``
in a clean clone that sits beside a copy of the lock, so that the lock check
compares (``PASS lock 2 of 2``). Its verdict is **SIGNOFF FAIL**: the block
is not signed off.

The flow that made the layout is that of commit 9d594a3. The run did not go
through in one piece. It was started on Dec 25 at 12:56 at commit 165c2c0,
and each later start pulled the newer commit into the same clone; the stages
rerun only where the content of their inputs changed, so synthesis to the
detailed route are the outputs of the first starts, unchanged in content at
9d594a3:

* The route stage ran at commit 4185631 (resumed after a session stop) and
  converged.
* The ECO stage of commit 07bd097 (repairs and a full reroute) was stopped
  because its router did not converge (``eco_reroute.rst``).
* At commit 3737c05 the ECO stage became the threshold-voltage stage.
* The final stage then stopped on DPL-0050 (no SLVT filler), and commit
  9d594a3 gave it SLVT fillers; from there the run went through to the end.
* The idle power check of the own checks stopped on a SAIF it could not
  read. Commit bcb0d1a fixed that script, and the check was run again by
  hand on the same final database. The utilization and SLVT checks, which
  come after it in ``make own-checks``, were also run by hand.

.. image:: release_1_0.png

Stages
------

================ ================ ==============================================
Stage            Ended            Figures
================ ================ ==============================================
synthesis        Dec 25, 12:59    117,510 cells, 30,203 um2
floorplan, grid  13:02            core 273.024 x 218.160 um, 53.9% utilization;
                                  every bump site on an M9 strap of its rail
placement        13:16            setup +0.4 ps (ideal clocks, estimated)
clock tree       13:41            setup -61.6 ps, hold -2.0 ps (slow) and
                                  -3.3 ps (fast), estimated; 12,345 hold cells
global route     13:56            setup -250.9 ps, hold -78.2 ps (fast); no
                                  overflow; 432 slew pins
detailed route   17:14            0 markers after 9 passes, 2 h 43 min 41 s,
                                  48.8 GB resident
ECO              Dec 26, 01:56    threshold-voltage swaps only: setup -235.7
                                  to -24.1 ps, hold -76.5 ps (fast) unchanged,
                                  1,087 cells swapped, SLVT 575 of 130,867
final, GDS       02:04            fillers of all three threshold voltages
sign-off         03:36            1 h 32 min, beside the own checks
================ ================ ==============================================

Times are UTC. The figures of the stages are from the flow's own reports
(``grt.rpt``, ``route.rpt``, ``eco.rpt`` and the others in the build).

Sign-off
--------

``signoff run signoff/pontoise_asp.toml -j 11 --record`` (signoff 1.6d):

``SIGNOFF FAIL pontoise_asp (not signed off): 20 passed; failed: rtl, ir;
open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
antenna, rebuilt, levels, faults, record``

Passed: lock, size, structure, bench, design, coverage, equiv, placement,
gatesim, mutants, crossings, parasitics, corners, grid, power, macros,
exceptions, constrained, sdc and goals.

============ ================================================================
Check        Figure
============ ================================================================
slack        setup -30.3 ps at SS in func (6 of 46,166 endpoints, -50.7 ps in
             all; worst ``axi_rdata[141]`` into ``u_axi.rdata_q[141]``); hold
             -76.5 ps at FF (452 endpoints, -7.18 ns), -62.4 ps at TT (101),
             -43.3 ps at SS (51), the same in shift; worst
             ``u_axi.word[0].data[40]`` into ``u_axi.entry[5].data[40]``
clocks       port registers up to 101.1 ps from the mean at SS (86 of 1,357
             over 50 ps), 96.4 ps at TT and 93.2 ps at FF; the clock-pin slew
             passes
electrical   988 pins over the 320 ps slew limit at SS (worst 516.4 ps at
             ``place18155/A``), 281 at TT, 254 at FF; 5 ports meet logic
             with no buffer (``ras_free_ready``, ``ras_req_ready``,
             ``scan_in[15]``, ``scan_out[12]`` and one more)
routing      no opens; Min_Area on M2 to M6 (32,200 on M2), Corner_Spacing
             on M2 to M7 (10,050 on M3) and 19 end-of-line and spacing
             markers; the check notes that no wire has a patch
drc          7 of 9 items fail on the 129 windows drawn: 25 wires of the
             database missing from the GDS (all on M2), V1.M2.EN.2 40,591,
             M3.S.6 3,158, M2.S.6 580, V1.S.3 47, M2.S.2 4, M4.S.2 4
lvs          the same 25 missing wires; every other item passes
rtl          40 of 589 outputs and 2,690 of 22,414 registers' next states
             differ from the RTL; 1,483 RTL registers have no partner in
             the netlist and 243 netlist registers none in the RTL
ir           **passes**: VDD 2.23% (15.6 mV), VSS 2.24% (15.7 mV); the
             check fails only because the open row for ir still stood
============ ================================================================

Diagnosis, as far as it went in this run:

* Routing, drc and lvs: the route stage's database had 0 router markers.
  The ECO stage extracted parasitics and then wrote its database, and
  ``extract_parasitics`` drops the router's patch wires from the database
  that it works on; the sign-off routing check says that no wire has a
  patch. The Min_Area and the corner-spacing markers and the missing M2
  wires match patches that are gone. Commit d0b4ccf, after this run, runs
  the ECO's extraction in a session of its own; it is not in this run.
* Rtl: ``equiv`` (final netlist against the synthesized one) and
  ``gatesim`` pass. The differing registers are the bank write data,
  addresses and enables, the staging lane pick and ``axi_awlen`` and
  ``axi_arlen``, behind RTL registers that have no partner, such as the
  pack lanes' ``select_chunk``. The cause is not found; the sign-off help
  names flip-flops that lose their names in synthesis as the usual one.
* Slack: the threshold-voltage ECO cannot fix hold, which clock skew sets
  (``vt_eco_trial.rst``), and the repair that adds hold buffers after the
  route did not converge (``eco_reroute.rst``).
* Electrical and clocks: the ECO adds no cells, so neither the slew repair
  nor the port-register trim of the extracted wires is in this run.

``runs/signoff.csv`` holds the 19 recorded figures of this run (setup
-0.030314 ns, hold -0.076458 ns, 89.9999 mW, 1.35926e+06 um of wire,
117,488 synthesized cells by the command's count).

Own checks
----------

From ``make own-checks`` beside the sign-off command, on the final netlist
and database unless marked.

=============================== ========== =====================================
Check                           Limit      Result
=============================== ========== =====================================
Gate structure, check-gates     pass       4 of 4, and each of its 4 bad cases
                                           fails alone
Hand-off views                  pass       19 of 19: GDS, LEF, netlist, SPEF and
                                           Liberty at three corners, SDC for both
                                           modes, and 8 damaged copies that fail
Drain access, every bank        5 cycles   4 register stages on all 16 banks;
                                           4 cycles on every read in the RTL
Four-state power-up (RTL)       pass       15 of 15
Reset from a random start       pass       all ones and three seeds on the
                                           synthesized and the final netlist
Scan shift                      16 chains  16 of 16, with a stuck and a crossing
                                           chain failing as they must
Idle ratio at SS                15%        **15.38%** (8.03 of 52.22 mW), over;
                                           13.26% at TT (run again at bcb0d1a)
Utilization at the outline      54% +- 1   54.46% (by hand)
SLVT share                      25%        0.44% (575 of 130,867 cells), and the
                                           30% case fails (by hand)
=============================== ========== =====================================

In the run itself the idle power check stopped with STA-0169: two nets of
the netlist carry the source file's path in their names, and OpenSTA's SAIF
reader cannot read such an entry. The check now leaves those two entries
out of each window and counts them. ``make own-checks`` stops at the first
check that fails, so the utilization and SLVT checks were run by hand with
the commands of the Makefile.

CI
--

``bash .ci/run`` passed on a fresh clone of commit 951b521 with an empty
home in 970 s (lock not applicable outside the project's checkout; design,
bench 15 of 15, coverage, mutants, the quick placement and its early
checks, check-gates with its bad cases). Commits 9d594a3 and bcb0d1a after
it change the final stage and the idle power script, which CI does not
reach.
After the tag, ``bash .ci/run`` passed on a fresh clone of ``v1.0`` with an
empty home in 1,041 s.

Not done in this run
--------------------

The sign-off command ran once, on the layout of 9d594a3, with the open
rows of the earlier release. No check was run again after a fix, apart from
the own checks named above.
