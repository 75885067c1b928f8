W port entries and a north band for the AXI edge logic
======================================================

On the global-route stage of the release clone (commit 4a5a023) the repairs
met their margins, and then the incremental route read setup -288.3 ps,
because the new cells found no free sites near their nets by the AXI pins
(``grt_incremental.rst``). Two causes were open there: the W port, where
``axi_wready`` selected the next beat of all 256 ``wdata_q`` bits, and the
floorplan, where the north bank row stands against the north edge, so the
AXI edge logic has only the gaps between the bank pairs. This record covers
the change to the W port and five trials of the floorplan and pin order.
Every trial ran in a scratch build at 4 threads, beside the release route,
from floorplan to the global-route stage. None was routed in detail.

Where the north cells were
--------------------------

On the tree-stage database of the release clone, the north row spans
y = 177.12 to 219.12 um in a core that ends at 220.32 um. The named
``u_axi`` cells alone take 1,273.1 um2, 926.9 um2 of it above
y = 177.12 um, and all of it sits in the 18 um gaps between the pairs and
west of S0. In the top 22.5 um the gap at x = 70 to 80 um holds 197.0 um2 of
cells (87.6% of its free area) and the one at x = 130 to 140 um holds
196.3 um2 (87.3%), while the channels between facing banks, which are
regions for the banks' own registers, stay below 25%. The eight W FIFO
entries (about 64 um2 each in the north strip) and the port registers make
most of it. Pins go in port order, so the 256 W data pins take the west part
of the edge and the W side of the manager piles up under them.

W port
------

The W register slice became two entries that take turns as the port
register (design plan, section Drain pipeline; design review, A9 and
W1 to W4). ``axi_wready`` now reaches 7 flops instead of 260. The bench (16
of 16), coverage (lines 99.4%, branches 98.6%), mutants (30 of 30 and 20 of
20, 93.3% and 90.0% by the own bench), the drain latency test (4 cycles on
every bank), the gate check and the four-state check pass on commit
b4dbeb0. Synthesis gives 117,980 cells and 30,247.1 um2 against 117,561
cells and 30,213.8 um2 before.

Trials
------

========================== ============================================
Trial                      Change from the release clone's flow
========================== ============================================
Reference                  none (release clone, commit 4a5a023)
A                          north row lowered by 10.8 um, which leaves a
                           band of 12.0 um above it and a middle band of
                           122.16 um
B                          as A, and the W and R data pins interleaved bit
                           by bit, each strobe beside its byte
C                          as B with the row lowered by 15.12 um (band
                           16.32 um, middle band 117.84 um)
D                          W port entries, row lowered by 15.12 um, pins
                           in port order
E                          W port entries, floorplan and pins unchanged
========================== ============================================

Figures from the stages' own reports (``place.rpt``, ``cts.rpt``,
``4_cts_clock.rpt``): worst setup slack at the slow corner and its TNS,
worst hold slack at the fast corner, hold cells added at the tree stage,
clock skew at the slow corner and the worst port-register offset from the
mean arrival.

=========== ============== ================ ========== ====== ===== =======
Trial       Placement      Tree stage       Tree hold  Hold   Skew  Port
            (ps / ns)      (ps / ns)        (ps)       cells  (ps)  (ps)
=========== ============== ================ ========== ====== ===== =======
Reference   -90.1 / -1.70  -31.1 / -0.82    -6.4       3,912  130.8 41.6
A           -104.2 / -2.10 -364.4 / -40.76  -19.0      4,875  210.3 32.2
B           -54.4 / -0.64  -98.5 / -2.30    -11.2      4,149  138.0 48.7
C           -92.4 / -1.01  -59.4 / -1.43    -4.6       4,494  161.9 47.0
D           -73.9 / -0.55  -34.4 / -0.07    -14.9      4,710  179.9 27.7
E           -2.0 / -0.01   -10.9 / -0.01    -2.3       3,896  140.7 23.7
=========== ============== ================ ========== ====== ===== =======

Trial A piled the W side of the manager into the west half of the new band
(10 um bins at 90 to 100% from x = 0 to 140 um, 20 to 60% east of it). The
legalizations of the tree stage then moved cells up to 43.1 um (wire length
+8%) after the tree and up to 58.0 um (+6%) after the hold repair, and setup
fell to -364.4 ps on lane 0 paths behind 116 ps of skew.

Interleaving the data pins (B and C) spread the W side along the edge, but
the global route could not clear it. B was still overflowing after 50
extra passes, and C after 30, when both were stopped. One pass of the
global router on B's tree-stage database reported 23,762 overflowing edges,
nearly all horizontal (M2 7,213, M4 9,848, M6 6,364), between x = 60 and
210 um above y = 160 um. Interleaved pins draw the W FIFO's select nets and
the R data toward the landing banks across the whole width of the north,
where M4 is blocked over the banks. Interleaving is not kept.

The W port entries alone (E) give the best tree stage of all: setup
-10.9 ps (TNS -13.7 ps, the worst path now ``w_read_select[3]`` to the
``axi_wdata[242]`` output), hold -2.3 ps and the port registers within
23.7 ps of the mean. With the band as well (D), the band's top row is
again 60 to 100% full from x = 0 to 140 um, skew is 179.9 ps, and setup and hold
are worse than in E.

Global route
------------

Trial E ran through the global-route stage of the flow (one repair round,
edits legalized with every other cell locked). The first global route
needed 4 extra passes (the reference 9), and no edge overflowed after the
incremental route. From its ``grt.rpt``:

================== ========= ======== ============== ==========
Step               Setup     Hold     Port registers Slew pins
                   (ps, SS)  (ps, FF) (ps)
================== ========= ======== ============== ==========
Global route       -91.1     -30.0    23.9           317
Port-clock trim    -91.1     -30.0    37.3           317
Setup repair       +10.2     -30.0    37.3           0
Hold repair        +8.7      +10.0    37.3           0
Incremental route  **+0.7**  **+10.0** 37.3          0
================== ========= ======== ============== ==========

The repairs made 2,309 edits, legalized with up to 28.2 um of displacement
and no change of wire length, and the incremental route kept the slack: on
the reference the same stage lost 291.9 ps of setup there
(``grt_incremental.rst``). No capacitance or slew violation is left. The
port spread rose from 23.9 to 37.3 ps in the trim step, although it stays
within 50 ps. The trim itself found no leaf beyond its 35 ps limit and
changed nothing (``5_1_grt_port_trim.rpt``), so the rise comes with the
clock-slew rounds that the step also holds (two clock buffers sized up,
each round in its own incremental route); it was not traced further.

Trial D (W port entries with the band) ran the same stage. Its global
route needed 14 extra passes and read setup -345.7 ps and hold -45.3 ps
before the repairs; the repairs reached +6.2 ps and +0.1 ps, and the
incremental route after 3,166 edits read setup -92.8 ps, hold +0.1 ps,
port registers 43.2 ps and no slew violation. The band keeps the W side
packed under the W pins, and in its crowded top row the edits again land
away from their nets.

So the W port change, not more whitespace, was what the global-route stage
needed. The band is not taken into the flow, and the pins stay in port
order. Trial E's database is the first of this synthesis to meet the
condition for a detailed route (no overflow, timing met on global-route
wires), and the route of it is the next step.

Not run
-------

No trial was routed in detail or extracted, so every figure here is on
estimated or global-route parasitics. The trials used the release clone's
synthesis (A to C) or that of commit b4dbeb0 (D, E), and the flow of the
head of the time. The idle ratio was not measured with the W port entries.
