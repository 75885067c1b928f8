Release 1.2
===========

This is the release run of Pontoise-ASP 1.2: ``make -k signoff THREADS=8``
in a clean checkout of the branch ``release-1.2`` at commit 5f3f14b (tag
``v1.2``) beside a copy of the lock, so that the lock check compares
(``PASS lock 2 of 2``), on a machine whose build folder started empty.
Its verdict is **SIGNOFF FAIL**, and the block is not signed off. The only
failing item is the pending row of drc, which no longer has anything under
it and is removed after the run; with it gone, the checks that fail are all
on the pending list.

The layout carries the W port entries, the staging store's write in every
cycle and the 8-word lane FIFO (the ingress rate at 2:1 with the data
spread unevenly over the components), the SRAM pin shapes drawn at the M4
minimum length, and the split port branches of the clock tree. Every stage
ran in this run, from synthesis on.

.. image:: release_1_2.png

The picture is drawn from this run's GDS.

Stages
------

================ ================ ==============================================
Stage            Ended            Figures
================ ================ ==============================================
synthesis        Dec 28, 15:37    127,742 cells, 31,620.7 um2
floorplan, grid  15:41            core 273.024 x 218.160 um, 56.6%
                                  utilization at the floorplan stage
placement        15:55            setup -139.6 ps (ideal clocks, estimated)
clock tree       16:18            setup -43.4 ps, hold -19.0 ps (fast),
                                  estimated; 4,175 hold cells
global route     17:18            after the repairs, the incremental route
                                  and one more repair round: setup +5.7 ps,
                                  hold +10.0 ps, port registers 47.0 ps, no
                                  slew violation, no overflow
detailed route   20:50            0 markers after 7 passes, 3 h 31 min wall
                                  time, 49.0 GB resident at the peak
ECO              20:55            threshold-voltage swaps only: setup -21.2
                                  to -17.9 ps, hold -7.8 ps unchanged, 7
                                  cells swapped, SLVT 978 of 135,378
final, GDS       21:06
sign-off         22:49            1 h 43 min, beside the own checks
================ ================ ==============================================

Times are UTC. The stage figures are the flow's own reports (``place.rpt``,
``cts.rpt``, ``grt.rpt``, ``route.rpt``, ``eco.rpt``).

Sign-off
--------

``signoff run signoff/pontoise_asp.toml -j 11 --record`` (signoff 1.6d):

``SIGNOFF FAIL pontoise_asp (not signed off): 24 passed; failed: drc;
open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
levels, faults, record``

Passed: lock, size, structure, design, equiv, bench, coverage, lvs,
crossings, gatesim, mutants, rtl, placement, corners, grid, exceptions,
constrained, sdc, macros, power, ir, routing, parasitics and goals.

============ ================================================================
Check        Figure
============ ================================================================
slack        setup -17.4 ps at SS in func on 1 of 587 output endpoints
             (``u_axi.w_read_select[3]`` to ``axi_wdata[233]``); hold
             -7.85 ps at FF in func and shift (10 endpoints, -27.5 ps in
             all), worst ``u_stage.bank[1].u_bank.wdata[34]`` into its
             SRAM's ``wd_in[34]``
clocks       clock-pin slew 131 ps at TT against 60 ps on 19 of 24,373
             pins (worst ``u_stage.bank[11].u_bank.wdata[16]``); the
             port-register spread item passes
electrical   3 pins over the 320 ps slew limit at SS (worst
             ``place13920/A`` at 334.2 ps); no capacitance violation
drc          **passes** on the deck's 258 rules over 129 of 644 windows;
             the item that fails is the stale pending row
ir           **passes**: VDD 2.28% (15.9 mV), VSS 2.58% (18.0 mV)
power        **passes**: 91.7 mW at TT on the workload
size         **passes**: 114,680 cells, buffers and ties aside
bench        16 of 16; ingress 1000 per 1000 cycles on the workload
coverage     lines 99.39%, branches 98.61%
mutants      100% of all and of control mutants caught
============ ================================================================

The figures are from ``build/signoff/pontoise_asp/report.json`` of the run
and ``runs/signoff.csv``. Against release 1.1, setup went from -113.7 to
-17.4 ps, hold from -7.6 to -7.85 ps, the slew pins from 60 to 3, the
clock-pin slew from 92.0 to 131 ps, and drc and the port spread now pass.
Nothing of the open items was traced further in this run.

Own checks
----------

From ``make own-checks`` beside the sign-off command, on the final netlist
and database unless marked. The utilization check failed, as it does on
this RTL at the fixed outline, and the recipe stopped there, so the SLVT
and SRAM pin checks did not run inside it. They were run by hand on the
same build right after, with the recipe's own commands; the recipe now runs
every check and fails at the end.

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
Reset from a random start       pass       5 of 5 cases, bad cases failing
Scan shift                      16 chains  16 of 16 on the final netlist
Idle ratio                      15% at SS  14.44% at SS
Utilization at the outline      54% +- 1   **57.11%**, fails
SLVT share                      25%        0.72% (978 of 135,378 cells), by
                                           hand; the bad case fails
SRAM M4 pin shapes              none short 0 of the 434 pin shapes of the two
                                           SRAM masters below 44 x 24 nm, and
                                           none on the die (22 macros), by
                                           hand; the bad case fails
=============================== ========== =====================================

The SRAM pin check reads the final GDS as a whole, so it covers every
placed SRAM and not only the windows that the sign-off deck draws.

Not run
-------

The drc deck ran on 129 of the die's 644 windows, as the command draws
them; the project's own SRAM pin check read the whole GDS. The clock-pin
slew at the bank data registers and the hold misses into the SRAM write
data were not traced.
