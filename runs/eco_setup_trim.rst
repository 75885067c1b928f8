ECO with setup repair and a port-register clock trim
=====================================================

What was run
------------

The ECO stage of ``flow/eco.tcl`` with two additions, on a copy of the
routed database of the release-candidate run of commit 4185631 (the
setup-family RTL; route stage converged to 0 markers). It ran at 4 threads
beside that run's own ECO and was stopped by hand before its reroute, when
both processes reached the detailed router: the release candidate's router
held 44.6 GB and the machine has 47 GB. Every figure below is therefore on
the extracted parasitics of the routed database, with the resizer's estimate
on the nets that the ECO changed. Nothing here has been routed, extracted
again or read by the sign-off command.

The additions:

* ``flow/port_clock_trim.tcl``: port registers beyond 35 ps of the mean
  clock arrival are brought in leaf by leaf, inside their own gated or free
  subtree. A late register moves alone onto the input net of its leaf
  buffer or of one of the two buffers above it, where the measured arrival
  of that net's driver lands it within 35 ps at both corners (at most eight
  moved registers a net). A leaf whose late registers cannot move gets its
  buffer one size up; an early leaf gets a BUFx4f in front of its buffer.
* Setup repair (one pass over every failing endpoint, SLVT within its
  share, no buffer removal) after the design rules and before hold.

Figures
-------

Release-candidate route stage (``logs/5_2_route.time`` and the router log):
0 markers after 9 iterations (46,680, 7,557, 5,423, 267, 32, 21, 2, 2, 0),
2 h 43 min 41 s, largest resident size 48.8 GB with up to 21 GB in swap.

Extracted, before the ECO (both ECO logs): setup -235.7 ps at the slow
corner, hold -76.5 ps at the fast corner, 0 nets with router markers, and
port registers up to 101.1 ps from the mean (the trim's own measure, ``port_clock_offsets``).

============================== ===========================================
Step                           Result (trial log)
============================== ===========================================
Port clock trim                19 leaves beyond 35 ps: 11 registers moved,
                               16 leaf buffers from BUFx12 to BUFx16f, 1
                               delay buffer (``5_3_eco_port_trim.rpt``)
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

What the trial shows and leaves open
------------------------------------

* Setup repair on the extracted wires closes setup in a few dozen changes.
  Its result after the reroute and a new extraction is not known.
* A first attempt with buffer removal stopped in setup repair with
  GRT-0703 (no segment of the routing reaches the pin) while incremental
  global routing was open. Buffer removal is left out since.
* The trim's edits leave the parasitics estimate inconsistent (EST-0104 at
  the next repair), so the stage estimates again and reads the extraction
  over it. On the nets whose pins moved the extraction no longer matches
  (48 STA-1651 warnings), and the 83.9 ps after the trim is a figure on
  those mixed wires. Whether the trim brings the port registers within the
  specification's 50 ps is open until the stage runs through its reroute.
* ``insert_buffer`` on the routed database stopped in the placer's legal
  position search (signal 8), as no placer session was open. The trim makes
  its delay buffer with the timer's edit commands and leaves legalization
  to the ECO's own detailed placement.
