Clock tree depth, gate clones and repair on a trial global route
================================================================

These trials ran on the placement of release 1.0 (``release_1_0.rst``),
stage by stage with the scripts of this commit, each in a build folder of
its own at 4 to 8 threads. None of them reached the detailed router or the
sign-off command. Figures are the flow's own, on estimated parasitics
(placement or global route, as named).

Where the insertion delay went
------------------------------

The release tree had 505 ps of mean insertion at the slow corner, with
174.6 ps of skew, where the plan aims at about 300 and 60. Tracing the
clock path of the earliest and latest registers on the tree stage's
database showed three causes:

* The ``clk`` pin sat at the west end of the south edge. Two repeaters
  carried the clock 240 um to the root buffer in the middle of the core,
  which it left at 148.8 ps.
* The largest gates drove 768 to 1,676 registers (the sequencer's unit gate
  and tag gate, the refetch gates), with four or five buffer levels below
  them. The tree builder delayed every other branch to match, with chains
  of up to eight BUFx24 delay buffers (25 ps each) on the way to the free
  registers.
* An ICGx1 takes 62 to 67 ps from its clock input to the first buffer of
  its subtree, and each level of BUFx12 takes 30 to 50 ps.

Two changes address the first two causes:

* ``flow/pins.tcl`` puts ``clk`` and ``pclk`` in the middle of the south
  edge, between the other south ports. On the trial the root buffer now
  switches at 95.8 ps.
* ``flow/gate_clones.tcl``, sourced by the placement stage, clones every
  gate with more than 160 registers once for each group of at most 160,
  split by location, and places the gate and each clone at the centre of
  its group. On the release placement it cloned 26 gates into 94 clones.

The clones are made in the placement stage because, made in the tree
stage itself, they stopped its last ``repair_design`` with a signal 11
(``odb::dbModITerm::getParent`` under ``RepairDesign::repairDriver``), with
the instance made in odb or by ``make_instance`` alike. A ``repair_design``
on the placed database with clones, in a session of its own, ran through.
That last repair of the tree stage is now left to the repair stage that
follows, which opens the database in a new session.

======================================= ============== ===================
Tree stage, slow corner, estimated      Release 1.0    Clones, clock pin
======================================= ============== ===================
Mean insertion after the builder        503.9 ps       481.9 ps
Skew after the builder                  182.2 ps       139.4 ps
Mean insertion after the trims          505.2 ps       484.3 ps
Skew after the trims                    174.6 ps       160.9 ps
Port registers from the mean            44.0 ps        31.4 ps (40.7 fast)
Delay buffers of the builder            91             99
======================================= ============== ===================

The clones alone take the insertion down by about 20 ps and the skew by
about 40 ps, far less than the plan's target. The latest registers now sit
behind the AXI entry gates, whose subtrees still reach four levels, and
behind delay buffers that the builder added to balance them.

Hold with delay cells
---------------------

The tree-stage hold repair built its delay out of plain buffers. On the
release's tree-stage database 1,066 of the hold buffers in the two north
corners feed ``u_axi.rdata_q`` (the AXI read data inputs, which have a
minimum input delay of zero from the mean clock arrival). An HB4xp67 gives
about 30 ps at the fast corner for 1.4 times the area of a BUFx2, which
gives 12 ps, so hold repair now runs with the buffers barred and the delay
cells free (``repair_hold`` in ``flow/setup.tcl``).

======================================= ============== ===================
Tree-stage repair, cells added for hold Buffers        Delay cells only
======================================= ============== ===================
Release placement and tree              12,345         4,873
Clones and clock pin                    13,197         4,969
======================================= ============== ===================

Hold after the repair is -1.4 and -3.1 ps at the fast corner, as before.

Repair on a trial global route
------------------------------

At the release's global route, setup read 190 ps and hold 75 ps worse than
at the tree stage, most of it in clock arrivals: a gate's registers moved
by +12 to +76 ps between the placement estimate and the global route. The
new stage ``4_2_repair`` (``flow/grt_repair.tcl``) routes globally once as
a trial, repairs on those wires, legalizes, and leaves the route itself to
a fresh global route in the next stage. It also gives a buffer to each port
that meets logic directly (4 on the release placement, the ports that the
sign-off named) and trims the port-register clocks on the trial wires.

On the release placement, with the tree-stage hold repair of buffers:

================== ========= ========= ============== ===============
Step               Setup     Hold      Port registers Slew violations
================== ========= ========= ============== ===============
Trial route        -133.5 ps -117.7 ps 140.6 ps       519
Port-clock trim    -214.0 ps -69.4 ps  66.7 ps        519
Design rules, setup +10.1 ps -69.4 ps  66.7 ps        58
Hold               +3.4 ps   -2.9 ps   66.7 ps        58
================== ========= ========= ============== ===============

The design-rule repair (25% slew margin) added 1,460 buffers in 721 nets,
setup repair resized 196 cells (174 to another threshold voltage), and
hold repair added 409 buffers. The 58 slew violations left are clock
nets, which repair does not touch: the trim had taken eight north leaves
one size up, and the buffer above them read up to 388 ps of input slew. The
stage now takes the driver of such a clock buffer one size up after the
trim.

The fresh global route of the repaired placement did not converge. After 50
extra passes it began taking non-default rules off clock nets (GRT-0273)
and started over, and it was stopped there. A route of the same database
with one extra pass wrote its congestion report: 3,126 overflowing edges,
with 2,250 of the overflow in the north-west corner (x 0 to 20 um, y 200
to 222 um) and 1,511 between x 180 and 220 um on the north edge. The
release's own global route had needed 19 extra passes there. On the
tree-stage database the north-west corner held 2,262 cells (506 of them
hold buffers) and the north-east area 3,086 (2,016 hold buffers); the
repair added about 300 to each.

Idle power by cell class
------------------------

The idle ratio of release 1.0 was 15.38% at SS (8.03 mW of standard-cell
power in the idle window, against 52.22 mW sustained). OpenSTA's
``instance_power`` over the release's final database, its SPEF and the
idle window's SAIF, at SS, splits the idle window as follows:

============== ======= ========== ==========
Class          Cells   Idle power Of it leak
============== ======= ========== ==========
Clock tree     3,327   4.74 mW    0.32 mW
Flops          22,211  2.78 mW    0.56 mW
Other logic    92,781  0.40 mW    0.36 mW
Clock gates    203     0.08 mW    0.01 mW
Hold buffers   12,345  0.03 mW    0.03 mW
============== ======= ========== ==========

Most of the clock tree's idle power is on the free nets: the register tree
of the root net (0.70 mW), the north and west port branches (0.57 and 0.44
mW) and the root net itself (0.55 mW). One gated net toggled in the idle
window: ``u_ingress.out_clk`` (0.26 mW in its 29 buffers, and its 278 flops
besides). Its gate took ``out_room`` as enable, and an empty output register
has room in every cycle. The gate now opens only when a vector moves in
(``pop``), which leaves the loads that count unchanged, since the register's
contents matter only while it holds a valid vector. The pack-lane unit
bench, whose ingress cases cover the admission and the output register,
passes 17 of 17 with the change.

The flow on the new synthesis
-----------------------------

``make -k signoff THREADS=8`` ran in the release clone at commit 2db889d
(the synthesis that keeps registers apart, clones, clock pins in the
middle, hold with delay cells, the repair stage). It was stopped in the
repair stage's trial route, so nothing of it reached the detailed router.

================================= ============ ==============================
Stage                             Ended        Figures
================================= ============ ==============================
synthesis                         07:21        117,304 cells, 30,181 um2
placement                         09:16        setup -40.9 ps, 26 gates cloned
                                               into 94 clones
tree                              09:27        clk mean 486.1 ps, skew
                                               189.4 ps, port registers
                                               27.2 ps (33.3 fast) at SS
tree-stage repair                 09:34        4,571 cells for hold; setup
                                               -168.0 ps, hold -42.4 ps (SS)
                                               and -29.2 ps (FF) left
trial global route                stopped      35 extra passes, still
                                               overflowing
================================= ============ ==============================

The hold left at the tree stage sits on SRAM inputs, such as
``u_stage.bank[3].u_bank.wdata[35]`` into its macro's ``wd_in[35]``
(-29.2 ps at FF): that SRAM's clock arrives 90 ps after its data
register's, where the SRAM taps are meant to give it a 40 ps lead. The
taps of 17 of the 22 macros lie 44 to 138 um from their pins and reach the
macro no earlier than the registers (``reports/4_cts_sram_taps.rpt``).

A global route of the tree-stage database with a single extra pass
reported 14,737 overflowing edges. 8,745 of the overflow lies between x 0
and 20 um and y 160 and 180 um on the west edge, and 2,098 just north of
it. The nets there are the ingress head register (``u_ingress.head_data``,
in 2,009 of the congested edges), the pack lanes' inputs and the staging
store's write data. The west band from y 150 to 190 um holds 7,348 cells
(1,141 um2, 71% of its area) on the new placement, against 6,663 (1,038
um2, 65%) on the release placement, so the new placement packed the
ingress end of the lanes tighter. The global placer's routability passes
run without the global router's layer adjustments, so they may see more
capacity there than the route has. A placement with those adjustments set
for the placer was started at the end of this session (below).

Not run
-------

No detailed route, extraction or sign-off command ran on any of these
trials, and the port-register spread, slew and hold of the trials are
estimates on placement or global-route wires. The ingress gate change is
in the RTL after commit 2db889d, so the run on the new synthesis does not
contain it.

Placement with the route's layer adjustments
--------------------------------------------

The global placer's routability passes now route with the layer
adjustments of the global-route stage (``flow/grt_layers.tcl`` sourced
before ``global_placement``), so that they see the capacity that the route
will have. The trial ran the flow of this commit from the floorplan of the
new synthesis, at 8 threads, up to the repair stage's trial route.

======================================== ================ =================
Figure                                   Without          With
======================================== ================ =================
Placer's first routability overflow      999.3            1,640.8
Area inflated by the placer              4,286 um2 (+23%) 6,123 um2 (+33%)
West band, cell area at global placement 984 um2          866 um2
Tree stage, setup at SS                  -168.0 ps        -31.1 ps
Tree stage, setup TNS                    -10.47 ns        -0.82 ns
Tree stage, hold at FF                   -29.2 ps         -6.4 ps
Tree stage, cells added for hold         4,571            3,912
Trial global route                       stopped after 35 9 extra passes,
                                         extra passes     no overflow
======================================== ================ =================

The west band (x 0 to 40 um, y 150 to 190 um) is the one where the route
of the new synthesis overflowed most. The route stage's own global route,
the detailed route and the sign-off have not run on this placement.

The same trial went on through the repair stage and the global-route
stage:

================== ========= ========= ============== ===============
Step               Setup     Hold      Port registers Slew violations
================== ========= ========= ============== ===============
Trial route        -155.5 ps -47.0 ps  80.8 ps        322
Port-clock trim    -130.9 ps -33.2 ps  55.9 ps        322
Design rules, setup +10.0 ps -42.7 ps  55.9 ps        0
Hold               +1.7 ps   +10.0 ps  55.9 ps        0
Fresh global route -152.8 ps -24.0 ps  59.7 ps (63.0 74
                                       fast)
================== ========= ========= ============== ===============

The fresh global route ended after 11 extra passes with no overflow, so
the repaired placement routes. Its timing, though, is not that of the trial
route: the worst setup path runs from ``axi_wready`` into the enables of
``u_axi.wdata_q``, whose clock now arrives 75 ps before the mean (414.7
against 489.6 ps at SS), and setup lost 154 ps and hold 34 ps between the
two routes of the same placement. The clock nets take other routes in the
fresh route, so repairs made on the trial's clock arrivals do not carry
over. The repair has to keep its own routes: the global route, the repairs
and an incremental route of the changed nets in one stage, as the branch
``grt-repair`` did on the release placement, where the incremental route
after repair sat in congestion passes. With delay cells for hold and the
placer's view of the route's capacity, the trial routes now end in 8 to 11
extra passes, which was not the case then. That stage has not been
written or run yet.

An incremental variant ran at the end of the session on the same tree
stage (``global_route -start_incremental`` before the repairs and
``-end_incremental`` after the legalization, a scratch change to the
stage, not in the repository). It read the same figures up to the hold
repair, and after the incremental route setup -176.7 ps, hold -22.4 ps,
port registers 69.1 ps and 112 slew violations. The legalization after
the repairs had moved the wire length by 3% (HPWL 1,224,521 um after it),
so most nets, clocks among them, were routed again. The timing is lost in
the legalization that follows the repairs, whichever way the block is then
routed; legalizing only the new and resized cells is the next thing to
try.
