Setup repair, port-register clock trim and the cost of routing after an ECO
==========================================================================

Everything here ran on the databases of the release-candidate run of commit
4185631 (the setup-family RTL, ``make -k signoff THREADS=8`` in a clean clone
beside a copy of the lock). That run converged its route and was stopped by
hand in its ECO stage, for the reason given under "ECO reroute". None of the
figures below has been read by the sign-off command.

Release-candidate route stage
-----------------------------

From ``logs/5_2_route.time`` and the router log: 0 markers after 9
iterations (46,680, 7,557, 5,423, 267, 32, 21, 2, 2, 0), 2 h 43 min 41 s,
largest resident size 48.8 GB with up to 21 GB in swap.

Extracted, at the start of the ECO stage: setup -235.7 ps at the slow
corner, hold -76.5 ps at the fast corner, 0 nets with router markers, port
registers up to 101.1 ps from the mean clock arrival (the trim's own
measure, ``port_clock_offsets``; the specification allows 50 ps).

ECO reroute
-----------

The release candidate's ECO (hold and design-rule repair only) added or
resized 1,807 cells, took the wires off the 3,178 nets on them and ran the
detailed router. The incremental global route had left guides on every net,
and the router assigned tracks to all of them (1,571,517 guides, 1.23
million track wires, as many as in the route stage) over the wires that the
other nets still had. A third of the way through its first pass it counted
2,037,945 markers at 44.6 GB, and the run was stopped.

A trial on the same route took the wires of 20 nets and the guides of every
other net (132,409), so that only 180 guides were left. The router still
swept the whole block: its first pass took 25 min 49 s at 12 threads and
47.7 GB, and left 1,420 markers; the second pass was a third of the way
through after 10 minutes, still at 1,419, when it was stopped.

So on this machine a detailed route after any change costs a full route.
The ECO stage now takes every signal and clock wire out and routes the block
again from the new guides, which is the route stage's own, converging path.
That has not yet run. Repair that can be done before the detailed route is
moved to the global-route stage (below).

ECO repairs on extracted wires
------------------------------

The ECO stage with two additions ran at 4 threads on a copy of the routed
database, beside the release candidate's own ECO, and was stopped before its
reroute when both reached the router. The figures are on the extracted
parasitics, with the resizer's estimate on the nets that the ECO changed.

* ``flow/port_clock_trim.tcl``: port registers beyond 35 ps of the mean
  clock arrival are brought in leaf by leaf, inside their own gated or free
  subtree. A late register moves alone onto the input net of its leaf
  buffer or of one of the two buffers above it, where the measured arrival
  of that net's driver lands it within 35 ps at both corners (at most eight
  moved registers a net). A leaf whose late registers cannot move gets its
  buffer one size up; an early leaf gets a BUFx4f in front of its buffer.
* Setup repair (one pass over every failing endpoint, SLVT within its
  share, no buffer removal) after the design rules and before hold.

============================== ===========================================
Step                           Result (trial log)
============================== ===========================================
Port clock trim                19 leaves beyond 35 ps: 11 registers moved,
                               16 leaf buffers from BUFx12 to BUFx16f, 1
                               delay buffer
Design rules                   264 slew misses: 24 cells resized, 324
                               buffers on 263 nets
Setup repair                   341 failing endpoints, worst -231.2 ps
                               (``u_axi.rdata_q[141]``) to +0.26 ps, with 53
                               cells resized (3 up, 50 to another Vt), 5
                               buffers and 3 pin swaps
Hold repair                    1,020 failing endpoints, 1,676 buffers;
                               -7.1 ps left at ``u_axi.rdata_q[216]``
                               (RSZ-0064, bounded by setup)
After repair, estimated        setup +0.3 ps, hold -7.1 ps, port registers
                               up to 83.9 ps from the mean
============================== ===========================================

The first setup repair of the AXI read data path, a resize on the hold
buffer chain behind ``axi_rdata[141]``, took the worst slack from -231.2
to -91.7 ps: the chain's buffers drive long wires, because hold repair at
the tree stage found room for them only far from the crowded north edge.

Other findings of these trials:

* With buffer removal, setup repair stopped with GRT-0703 (no segment of
  the routing reaches the pin) while incremental global routing was open.
  Buffer removal is left out since.
* The trim's edits leave the parasitics estimate inconsistent (EST-0104 at
  the next repair) until it is made again from placement. The ECO stage
  then reads the extraction over it once more; on the nets whose pins moved
  the extraction no longer matches (48 STA-1651 warnings), so the 83.9 ps
  after the trim is a figure on mixed wires.
* ``insert_buffer`` on a database without a placer session stopped in the
  placer's legal position search (signal 8). The trim makes its delay
  buffer with the timer's edit commands and leaves it to the stage's own
  legalization.

Repair at global route
----------------------

The same trim and repairs on the release candidate's global-route database,
with global-route parasitics throughout (a scratch script of 12 threads,
not the stage itself; hold margin 10 ps, setup margin 10 ps, no cells
locked while the placer legalized):

======================== ========= ========= ===========================
Step                     Setup     Hold      Port registers from the
                         (ps)      (ps)      mean (ps)
======================== ========= ========= ===========================
Loaded                   -250.9    -78.2     97.8
After the trim           -250.8    -49.7     52.3
After setup repair       -17.8     -49.7     52.3
After hold repair and    -39.8     -14.3     59.1 (west edge, +16.0 to
the incremental route                        +59.1 at the slow corner)
======================== ========= ========= ===========================

Setup repair fixed 868 endpoints (239 cells resized, 207 of them to another
Vt, 24 buffers), hold repair added 2,238 buffers, and the incremental global
routes left no overflow.

The global-route stage then took these repairs in up to two rounds. Its
first run (``flow/grt.tcl`` of commit 2d26ec9, 12 threads, from the release
candidate's tree-stage database) locked the unchanged cells while the placer
legalized, as the ECO stage does on a routed block. Round 1 ended at setup
-398.3 ps, hold -14.4 ps and port registers up to 83.9 ps: with
the other cells locked, the 1,766 hold buffers and the larger leaf buffers
were legalized far from their nets. The run was stopped in round 2, and the
stage now lets every cell move, as the scratch script did.

A run of that version (commit a14ec42, 12 threads, same database) started
at 20:00. In round 1 the trim made the same 19 leaf changes, setup repair
took 852 failing endpoints to one at -6.4 ps (``u_axi.rdata_q[141]``; 267
cells resized, 233 of them to another Vt, 28 buffers), and hold repair took
2,594 failing endpoints (worst -96.8 ps) to +10.0 ps, the margin, with 718
buffers in about an hour, against 8 minutes in the scratch script. The placer's
legalization then moved the design's wire length by 4%, and more than 20
minutes into the incremental global route that followed, the router was
taking non-default rules off clock nets to reduce congestion (GRT-0273 on
``net21973``). Its figures after that route had not been written when this
record was; the run was still going.
