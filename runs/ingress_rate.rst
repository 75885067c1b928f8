Ingress rate with 2:1 data spread unevenly
==========================================

The ingress rate fell below one vector a cycle when 2:1 data was spread
unevenly over the eight components. With four components packing at width
22 and four at width 7 (23.5 and 8.5 bits a value, 16 on average) the rate
test of ``tests/ingress_rate`` measured 989.6 per 1000 at G = 4, and the
workload run of the sign-off bench, whose case now holds such meshlets,
measured 998.

Cause
-----

A pack lane's funnel takes one value a cycle, which is also the input rate,
so a cycle in which it waits is never made up. It waits when the lane's
4-word output FIFO is full. A lane wrote at most one word every other cycle,
because a picked lane was not picked again until its grant had passed, and
a drain read on the picked bank voided the grant and cost two more cycles.
A lane packing 23.5 bits a value needs a word every 2.7 cycles, and four
FIFO entries did not cover the runs of voided grants.

A first version of the fix let a lane write in every cycle but still
dropped a pick that a drain read blocked. It held 1000 at G = 8 and 16 and
lost one cycle in 20,000 at G = 4 (widths 22/7). A trace of lane 4 there
showed why: drain reads blocked its picked bank at four of six tries in
20 cycles, its FIFO reached four words, the merge stage stopped for two
cycles and ``ing_ready`` fell.

::

    L4 4016000 used=1 ... grant=0 picked=1 blocked=1
    L4 4020000 used=3 ... grant=0 picked=1 blocked=1
    L4 4022000 used=3 ... grant=0 picked=1 blocked=1
    L4 4023000 used=4 room1=0 room2=0 ...
    L4 4026000 used=4 ... grant=0 picked=1 blocked=1
    L4 4027000 used=4 ... mgo=0
    L4 4029000 rdy=0 slot_used=6 ...

A lane whose pick is dropped contends again a cycle later, and the drain's
reads of one bank two cycles apart then met it again. Letting the blocked
lane contend again in the same cycle removed the lost cycle.

Fix
---

The staging store now lets a lane write in every cycle (commits 6d31ea1
and 1844c5c). A picked lane offers the word after its head (``wr_next``
from the stage, ``wr_more`` from the lane) and contends for that word's bank
in the cycle of its grant, when its own write goes ahead and does not
reach the 512-word limit, so no pick is ever taken back. A picked lane whose
write a drain read blocks contends again in the same cycle for the same
bank with the word it holds. The place of the following word moves on at
each grant. The output FIFO keeps its four words, so the area does not grow.

Two faults were found on the way. The lane's clock gate took its wake from
the valid that the pick switches to the next word, so a lane could stop its
clock with a close pending; the pack-lane unit test, once its stage model
picked and granted like the stage, saw a section close twice, and this was
fixed before commit 6d31ea1. In 6d31ea1 the stage's own gate read its pick
flops through that valid, which ``check-gates`` reported as an enable loop;
commit 1844c5c gives the head's valid and the next word's valid on separate
ports.

Figures
-------

================================= ============================ ============================
Check                             RTL of 2ec0520               RTL of 1844c5c
================================= ============================ ============================
Rate, G = 4, widths 22/7          989.6 (211 cycles low)       1000.0 (0)
Rate, G = 4, widths 24/5 and 26/3 970.8 and 941.8              1000.0 and 1000.0
Rate, G = 8, widths 24/6 and 27/3 989.8 and 955.8              1000.0 and 1000.0
Rate, G = 16, widths 24/6, 27/3   995.2 and 974.0              1000.0 and 1000.0
Rate, G = 4, 28/1 (29.5 bits)     913.1                        1000.0
Rate, incompressible (32/32)      719.9                        906.6
Bench workload run                998 (fails)                  1000
Bench, 12 runs                    11 of 12                     12 of 12 (16 of 16 items)
Coverage, lines and branches      \-                           99.4% and 98.6%
Drain latency                     4 stages, 4 cycles each read 4 stages, 4 cycles each read
Synthesis                         118,404 cells, 30,303.1 um2  116,910 cells, 30,191.5 um2
Flops                             22,261                       22,269
Utilization at the outline        54.64%                       54.45%
Check-gates, four-state, resets   pass                         pass
================================= ============================ ============================

The rate figures come from ``tests/ingress_rate/run.sh``, 20,000 vectors
after a 3,000-vector warm-up. The drain latency is that of
``tests/drain_latency/run.sh`` on the RTL and the synthesized netlist. The
synthesis and utilization figures are from ``make synth`` and
``scripts/check_utilization.tcl`` in this session's runs. The idle ratio,
timing and layout figures of the new RTL are in the next sections.

Idle ratio
----------

``scripts/idle_power/run.sh`` on the placed database (no routed database
exists on this machine yet, so its parasitics are estimated from placement
and the clock tree is ideal), at SS and TT:

====================================== ================ ================
Placed design and workload             SS               TT
====================================== ================ ================
RTL of 2ec0520, workload of 2ec0520    8.67%            6.25%
RTL of 7722943, workload of 2ec0520    8.68%            6.23%
RTL of 7722943, current workload       8.64%            6.19%
====================================== ================ ================

The routed release 1.1 measured 14.57% at SS with its clock tree and
extracted parasitics, so these placed figures are not comparable with the
limit. They show that the change moves the ratio by less than 0.05 points.

Lanes meeting on a bank
-----------------------

With the write in every cycle, ingress still lost cycles at G = 4 when
three components packed at width 26 (27.5 bits a value) and five at width 7
(15.6 bits a value on average). Over 100,000 vectors, with frees 1 to 40
cycles after the last B and 5% of the chunks refetched, 14 of seeds 1 to 40
lost 1 to 3 cycles. Lanes whose next words go to the same banks in the same
order (bank 0 of quads 0 to 3, say) walk those banks together and queue at
each of them, and drain reads of the same banks block them too. A wide lane
then waited up to 11 cycles for two writes, its 4-word output FIFO filled,
the merge stage stopped, the slot buffer filled and ``ing_ready`` fell. The
funnel takes one value a cycle, so such a cycle is never made up.

The output FIFO now holds 8 words (commit 82e0362). The funnel still has
no spare rate, so the FIFO must cover the queueing, and we measured how far
it does rather than proving it. ``tests/ingress_rate/run.sh`` runs four of
the failing seeds of that case (commit 3f491d1). Beside the script, the
bench ran many seeds at 100,000 vectors. The first rows use the bench of
commit 3f491d1 with the case above. The other rows used its earlier form,
with a fixed free delay of 16 cycles, no refetch and meshlets not in whole
groups, with the number of wide components set at build time:

========================================= ============ ============
Case (wide x width and narrow x width)    4-word FIFO  8-word FIFO
========================================= ============ ============
G = 4, 3 x 26 and 5 x 7, seeds 1-40       14 lose      0 lose
G = 4, 3 x 26 and 5 x 7, seeds 41-80      \-           0 lose
Earlier bench, G = 4, 3 x 26 and 5 x 7    14 of 52     0 of 120
Earlier bench, G = 4, five spreads        \-           0 of 60 each
Earlier bench, G = 8 and 16, two spreads  \-           0 of 60 each
Earlier bench, beyond 28 bits, five       \-           0 of 36 each
========================================= ============ ============

The five spreads at G = 4 are 3 x 26 and 5 x 5, 4 x 26 and 4 x 3, 4 x 24
and 4 x 5, 2 x 26 and 6 x 10, and 1 x 26 and 7 x 13. At G = 8 and 16 they
are 3 x 27 and 5 x 8, and 4 x 27 and 4 x 3. Beyond the 28-bit figure, at
G = 4 with the bound off: 3 x 28 and 5 x 7, 3 x 30 and 5 x 5, 4 x 28 and
4 x 1, 4 x 30 and 4 x 1, and 2 x 31 and 6 x 8.

Six of the seeds that lose cycles on the 4-word FIFO lose the same cycles
without refetches and with a fixed free delay. The other figures of the
RTL change:

================================= ============================ ============================
Check                             RTL of 39df30f (4 words)     RTL of 82e0362 (8 words)
================================= ============================ ============================
Rate test, required runs          1000.0 on every run          1000.0 on every run
Rate test, three at 26, 4 seeds   999.97 to 999.98 (fail)      1000.00
Rate, incompressible (32/32)      906.6 (2,061 cycles low)     905.8 (2,080 cycles low)
Sign-off bench                    16 of 16 items               16 of 16 items
Synthesis                         116,910 cells, 30,191.5 um2  127,742 cells, 31,620.7 um2
Flops                             22,269                       24,373
================================= ============================ ============================

Layout stages
-------------

The flow ran from synthesis to the global-route stage on commit 7722943
(8 threads), beside the same flow on the RTL of 2ec0520 (4 threads). The
first global placement of the new netlist diverged (see the next section).

Global placement
~~~~~~~~~~~~~~~~

The routability passes raise the target density after each round of
inflation. Both netlists went to a third round at 0.84 to 0.86. The
baseline's third round was more congested than its second, so it fell back
to the second and converged. On the new netlist the third round was the
least congested, so the placer kept its 78% of inflation, diverged, and
fell back to a snapshot at overflow 0.22:

::

    [INFO GPL-0079] New target density: 0.8618507
    [INFO GPL-0079] New target density: 1.1044936
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [INFO GPL-1014] Final placement area: 33151.31 (+80.83%)
    [ERROR DPL-0036] Detailed placement failed.

Detailed placement then failed on 681 cells in the AXI band (44 of them
W port entry flops). Commit 7722943 stops the routability rounds before the
target density passes 0.80, and the rerun converged at +39.1% (the baseline
had +36.8%).

Timing
~~~~~~

The drain read's hit now reaches the lane picks (design review, section
Staging write path, S1). Its worst path, from the sequencer's registered
hit to a bank write select, against the worst path into the same endpoints
on the baseline (which starts at a lane's word-ready flag):

=============================== ================== ==================
Stage                           Baseline (2ec0520) New (7722943)
=============================== ================== ==================
Placement, ideal clocks         +214.7 ps          +5.0 ps
Clock tree, propagated clocks   +137.9 ps          +8.7 ps
=============================== ================== ==================

The clock tree stage as a whole:

=============================== ================== ==================
Figure                          Baseline           New
=============================== ================== ==================
Setup WNS, SS                   -10.9 ps           -12.6 ps
Setup TNS, SS                   -13.7 ps           -13.1 ps
Hold WNS, FF                    -2.3 ps            -4.5 ps
Hold cells added                3,896              4,398
Area                            34,348 um2         34,427 um2
=============================== ================== ==================

The global-route stage ran again from its start in a later run (the first
run ended with the session in its hold repair). Its figures up to that
point came out the same. The hold repair holds the worst endpoint at
+1.2 ps for about 800 iterations while it lifts the others toward the
margin, as the baseline's did at +0.9 ps, and then ends. Against the
baseline:

=============================================== ============ ============
Global-route stage, global-route parasitics     Baseline     New
=============================================== ============ ============
Design-rule repair, buffers                     936          1,161
Setup endpoints before repair, SS               469          890
Setup WNS after repair, SS                      +10.2 ps     +10.1 ps
Hold endpoints before repair, FF                1,303        1,596
Hold WNS before repair, FF                      -30.0 ps     -33.6 ps
Hold WNS after repair, FF                       +10.0 ps     +9.3 ps
Setup WNS after the incremental route, SS       +0.7 ps      -14.9 ps
Hold WNS after the incremental route, FF        +10.0 ps     +0.9 ps
Slew violations left                            0            10
=============================================== ============ ============

The clock tree of the new placement is worse than the baseline's, and the
port-register spread, which sign-off holds to 50 ps at every corner, is
over that limit at global route:

=============================================== ============ ============
Clock figure, worst of SS and FF                Baseline     New
=============================================== ============ ============
Port registers from the mean, clock tree stage  23.7 ps      46.3 ps
Bank cluster means apart, clock tree stage, SS  42.0 ps      61.4 ps
Late leaves the leaf trim could not move        6            47
Port registers, global route, before its trim   23.9 ps      56.8 ps
Port registers, global route, after its trim    37.3 ps      76.2 ps
Bank cluster means apart, global route, SS      47.5 ps      107.0 ps
Largest register clock-pin slew, global route   56.8 ps      70.1 ps
=============================================== ============ ============

The global-route trim made the spread worse in both runs. On the new layout
it found 25 leaves beyond its 35 ps limit, moved no register, and took all
25 leaf buffers from BUFx12 to BUFx16f. The late registers are the west
branch's (up to +76.2 ps at FF) and the north leaves 3 to 12 under
``clkbuf_2_1_0_clk_port_north``. A fresh global route of the stage's
database, timed on its own, read 110.6 ps for the same leaves, with 150 ps
at FF from that buffer's input to theirs, so the figure depends on how the
long clock wires are routed. Registers on the branches arrive later at FF
than at SS relative to the mean (west: +13.5 ps at SS, +30.8 ps at FF),
which points at wire delay on the branches, since wire delay does not
scale with the corner.

Detailed routing started at 18:01 UTC on 8 threads and was stopped by
hand at 22:19 in its third pass, because it could not end before the
machine's session did. From its log:

====== ================= ============== ==============================
Pass   Markers after     Time           Resident memory at the end
====== ================= ============== ==============================
0      40,727            1 h 22 min     47.6 GB
1      5,148             2 h 19 min     46.1 GB
2      stopped at 20%    19 min so far  46.2 GB
====== ================= ============== ==============================

Pin access took 11 min before the first pass. The machine has 48 GB, and up
to 18 GB of the router's memory sat in swap from the first pass on. The
release 1.1 placement had 46,680 and 7,557 markers after the same passes
and routed in 3 h 55 min in all.

The router's memory grows with the routed area, not with its threads. A
trial with 4 threads on the same database, stopped early, held 16.7 GB at
10% of the first pass after 10.4 min, where the 8-thread run held 17.6 GB
at the same point after 4.7 min. Fewer threads therefore do not keep the
route out of swap.

The layout of commit 7722943 was not routed to its end. The 8-word FIFO
changed the RTL after it, so it is replaced by the layout below.

Layout of the 8-word FIFO
-------------------------

The flow ran from synthesis on the branch ``release-1.2`` (8 threads), first
at commit 82e0362 up to placement and then at commit 91e4892, whose clock
tree and global-route stages changed. Ideas for both stages were judged
beforehand on a fresh global route of a clock-tree database, with
``pin_access`` and ``global_route`` as in the stage (4 threads each).

Port branches
~~~~~~~~~~~~~

The tree stage of commit 82e0362 ran on the new placement (A), beside the
same stage with the west and north edges split at the median into two
branches each (B), since the 863 north registers hung on one branch whose
upper levels spanned the whole edge:

=============================================== ============ ============
Figure                                          A, one       B, split
=============================================== ============ ============
Port registers from the mean, tree stage        46.4 ps      28.9 ps
Leaves the leaf trim held late                  30           3
Setup WNS after the tree stage, SS              -33.6 ps     -43.4 ps
Setup TNS after the tree stage, SS              -1,012 ps    -246 ps
Hold WNS after the tree stage, FF               -5.2 ps      -19.0 ps
Fresh global route: port registers              47.7 ps      32.2 ps
Fresh global route: setup WNS, SS               -162.6 ps    -79.6 ps
Fresh global route: hold WNS, FF                -36.4 ps     -20.6 ps
=============================================== ============ ============

B was taken into the flow (commit 91e4892). Its rerun at 8 threads gave
the same tree stage figures as the 4-thread trial.

Global-route trim
~~~~~~~~~~~~~~~~~

On the clock-tree database of commit 7722943, the trim as it stood took
the port registers from 56.8 to 76.2 ps by sizing 25 leaf buffers up. With
the sizing replaced by moves to nearby leaves, one round took them from
56.8 to 54.1 ps. A second round then put a delay buffer in front of a north
branch buffer that carried registers moved up in the first round, and the
spread went to 177 ps, so a delay buffer now goes only in front of a leaf
that drives no clock buffer.

Layer adjustments
~~~~~~~~~~~~~~~~~

The first pass of the detailed route of commit 7722943 left 22,843 of its
40,727 markers on M2. A fresh global route of that clock-tree database with
the M2 and M3 adjustments raised from 0.50 and 0.35 to 0.65 and 0.45 put
28% less wire on M2 and 12% less on M3 (1.4% more wire in all, no
overflow), but read setup at -146.4 ps against -58.3 ps and the port
registers at 83.0 ps against 56.8 ps. The adjustments were left as they
are. Their effect on the detailed route was not measured.


Global-route stage
~~~~~~~~~~~~~~~~~~

The stage of commit 91e4892, from ``reports/grt.rpt``:

::

    After grt    setup  -139.6 ps (slow), hold   -33.7 ps (fast), port registers up to  48.0 ps, 473 slew violations
    After trim2  setup  -139.6 ps (slow), hold   -33.7 ps (fast), port registers up to  42.6 ps, 473 slew violations
    After setup  setup    10.1 ps (slow), hold   -33.7 ps (fast), port registers up to  42.3 ps, 0 slew violations
    After hold   setup     7.7 ps (slow), hold    10.0 ps (fast), port registers up to  42.3 ps, 0 slew violations
    After incr   setup   -60.2 ps (slow), hold    -6.7 ps (fast), port registers up to  42.3 ps, 0 slew violations
    Largest register clock-pin slew: 177.2 ps at u_axi.w_data0[58]$_DFFE_PN_/CLK

Design-rule repair added 1,439 buffers and hold repair 893. The incremental
route after the repairs gave new wires to their cells, and the worst path,
from ``u_axi.w_read_select[2]`` to ``axi_wdata[164]``, then had a NAND2x1
driving 15.9 fF with 205.5 ps of slew. The trim's first round moved seven
AXI W data registers up onto the south branch's first net, where the
largest clock-pin slew of the stage, 177.2 ps, was read. Commit cf6f653
repairs again after the incremental route, in up to two rounds, and keeps
the trim's moves to pins with at most 45 ps of slew.

The stage of commit cf6f653, run again from the same clock-tree database:

::

    After grt    setup  -139.6 ps (slow), hold   -33.7 ps (fast), port registers up to  48.0 ps, 473 slew violations
    After trim2  setup  -139.6 ps (slow), hold   -41.8 ps (fast), port registers up to  46.8 ps, 473 slew violations
    After hold   setup     6.3 ps (slow), hold    10.0 ps (fast), port registers up to  47.0 ps, 0 slew violations
    After incr   setup   -60.3 ps (slow), hold     2.8 ps (fast), port registers up to  47.0 ps, 4 slew violations
    After incr1  setup     5.7 ps (slow), hold    10.0 ps (fast), port registers up to  47.0 ps, 0 slew violations
    Largest register clock-pin slew: 174.0 ps at u_stage.bank[11].u_bank.wdata[16]$_DFF_P_/CLK

One round of repair after the incremental route met setup and hold on
global-route wires. With the slew limit, the trim moved four registers to
nearby leaves and none up a level, and the port registers end 3.0 ps inside
the 50 ps limit, which leaves little for the detailed route. The largest
clock-pin slew is now on a bank's data registers. Its leaf net has 11 sinks
within 22 x 7 um, driven by a BUFx24, and reads 23.0 ps of slew on
placement estimates, so its 174.0 ps on global-route parasitics was not
traced. The report gives only the largest figure, so whether the first
run had it too is not known.

A fresh global route of the stage's database, timed on its own (4
threads), read differently from the stage's own incremental route: setup
-59.0 ps at SS, hold -19.7 ps at FF, the port registers up to 30.8 ps, and
21.4 ps of clock-pin slew at ``u_stage.bank[11].u_bank.wdata[16]``. The
figures at that register and of the port spread therefore depend on how
the router lays the clock wires, and only the detailed route will settle
them. On that route the staging-pick path family of S1 (design review)
had these worst slacks at SS:

=============================================== ============
Endpoints                                       Slack
=============================================== ============
Lane pick flags (``picked``, 8)                 +52.7 ps
Bank write selects (``write_select``, 128)      +9.7 ps
Next word targets (``next_target``, 128)        +257.1 ps
=============================================== ============

The worst runs from ``u_commit.rd_hit_q[9]`` to
``u_stage.bank[1].write_select[5]``.

Rebuild on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced on Dec 28, and its build folder started empty.
``make grt`` on the branch ``release-1.2`` at commit 5f3f14b (8 threads)
rebuilt the layout from synthesis: floorplan at 15:41 UTC, placement at
15:55, the clock tree stage at 16:18 and the global-route stage at 17:18.
The tree stage's report (setup -43.4 ps at SS, hold -19.0 ps at FF) and the
global-route stage's report, line for line as quoted above from ``After
grt`` to ``After incr1`` with the clock-pin slew of 174.0 ps at the same
register, came out the same as in the first run of commit cf6f653.

Detailed routing of this database started at 17:20 on 8 threads, with the
route's allocator and 40 GB of swap, and ended at 20:50 with no marker
left and no antenna violation, after 3 h 31 min of wall time at a peak of
49.0 GB resident (``logs/5_2_route.time``). Markers after each pass:

==== ======== ==== ======== ==== ========
Pass Markers  Pass Markers  Pass Markers
==== ======== ==== ======== ==== ========
0    45,525   3    75       6    0
1    5,707    4    16
2    3,807    5    16
==== ======== ==== ======== ==== ========

The ECO stage (threshold-voltage swaps only) then read, on the routed
wires, from ``reports/eco.rpt``:

::

                               before      after
    setup WNS slow (ps)         -21.2      -17.9
    hold WNS fast (ps)           -7.8       -7.8
    Cells swapped: 7 (setup passes 5 kept, 0 undone; hold passes 2 kept, 0 undone)
    SLVT cells: 978 of 135378 (0.72%, limit 4.0%)

Setup misses on one endpoint at SS (TNS equals WNS), the output
``axi_wdata[233]``: from the W port's read select ``u_axi.w_read_select[3]``
through two buffers, the output mux (NAND2x2, OA21x2) and the port buffer,
against the AXI edge's budget of 550 ps. Hold misses at FF by -25.6 ps in
all; the worst paths that the report prints run from a staging bank's data
registers to its SRAM's ``wd_in`` pins.

Not run on this layout when this record was last written: the final
stage, the GDS and the sign-off run, which followed the ECO in the same
``make -k signoff``.
