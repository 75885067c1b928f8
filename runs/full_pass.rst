First full pass of the frozen RTL with fewer instances
======================================================

The detailed route of the frozen RTL (``runs/backend_freeze.rst``) ran out
of this machine's 47 GB with 151,448 instances. This run rebuilt the same
RTL (commit 8d7d315, 122,346 synthesized cells) from the floorplan with two
changes that take instances out, and then met two global-route stalls on
the way to detailed routing. The stages that ran are those of commit
af38546 (``make gds`` in the release build).

Changes
-------

* The floorplan stage removes the synthesis buffers once it has sized the
  outline (11,535 removed), and placement repair buffers what the placed
  wires need. The outline is unchanged (271.728 x 218.160 um core).
* After the clock tree the scan chains are stitched again, in the same 15
  equal strips, leaf net by leaf net (``flow/scan_restitch.tcl``). On the
  tree database of ``runs/backend_freeze.rst`` this took the scan inputs
  with less than 5 ps of hold slack from 6,862 to 815 (worst -129.6 to
  -78.5 ps) before any repair. In this run it removed 1,784 buffers that
  served only scan inputs.

Results
-------

================================== ================== ==================
Figure                             Frozen RTL before   This run
                                   (backend_freeze)
================================== ================== ==================
Setup WNS after placement (ideal)  -56.3 ps            -109.5 ps
Setup TNS after placement          -10.3 ns            -90.5 ns
Hold buffers after the tree        13,721              5,824
clk mean insertion, slow (4_cts)   576.0 ps            606.5 ps
clk skew, slow (4_1_cts)           167.1 ps            119.7 ps
Worst port register from the mean  62.0 ps             42.0 ps (4_1_cts)
Spread of bank cluster means       33.0 ps             20.7 ps
Largest register clock-pin slew    126.5 ps            106.1 ps (4_1_cts)
Global route overflow              0                   0
M2 / M3 usage at global route      51.2% / 51.1%       51.3% / 52.3%
Instances at detailed route        151,448             139,928
Nets at detailed route             140,630             130,832
================================== ================== ==================

Without ABC's buffers the timing-driven global placement saw a worst slack
of -5 ns (``GPL-0106``), and placement repair recovered to -109.5 ps
against -56.3 ps with them. The worst paths after placement run through
the ingress head registers.

After the tree, setup read -442.3 ps at the slow corner (``cts.rpt``), on
paths from the last flop of a chain to its ``scan_out`` port. The restitch
removed the placement's buffers on those nets and nothing buffered the new
ones (82 fF, 960 ps slew at ``u_axi.entry[5].data[47]``). The ECO stage now
repairs design rules before hold. The tree stage should repair them itself
after the restitch; that change reruns the tree and is left for the next
pass.

Stops on the way
----------------

* Legalization after hold repair failed on 39 AXI registers (``DPL-0036``).
  They fill the gaps between the north banks, and the placer's default
  reach of 100 rows ends inside the 42 um macro row. Legalization after
  the tree now reaches 300 rows.
* ``global_route -end_incremental`` after repair at global route sat in
  FastRoute's maze stage for over 50 minutes. A stack trace showed
  ``CalculatePartialSlack`` under ``mazeRouteMSMD``: the router asks the
  timer for net slacks in every pass.
* With ``-critical_nets_percentage 0`` a full second global route after
  repair also stayed in the maze stage (stopped by hand after 7 minutes).
* Slew repair ahead of the one global route left 573 overflows after 50
  extra passes (``5_1_grt_congestion.rpt``), where the tree database routes
  with none. The two versions ran side by side; the global route stage now
  repairs nothing, and routes in 4.5 minutes with no overflow.

Setup after global route is -432.9 and -330.6 ps at the slow corner on the
scan-out paths above, then -276.5 ps (``axi_rvalid`` into
``u_axi.rdata_q``) and -218.8 ps (``u_axi.wfifo_read_ptr`` into
``u_axi.wdata_q``). Fast-corner
hold reads -28.5 ps, TNS -1.4 ns, for the ECO stage.

Detailed route
--------------

The route stage ran with ``-droute_end_iter 1``. Its first pass took 38
minutes at 8 threads and left 45,136 violations at a peak of 46.0 GB
(``5_2_route.log``). Because the count starts at zero, the router went on
into a second pass, held 46.6 GB at 10% of it with no memory left on the
machine, and was stopped by hand. Memory during the first pass was 29.6 and
34.9 GB at 20% and 30%, against 30.2 and 35.4 GB in the run with 151,448
instances, so fewer instances did not lower it. The route stage now stops
after the first pass (``-droute_end_iter 0``) and the ECO stage continues in
a session of its own. Whether that session fits is not known yet.

The route stage then ran again with ``-droute_end_iter 0`` and wrote
``5_2_route.odb``, the block's first routed database, after 34.9 minutes at
a peak of 46.6 GB. The ECO session started from it at this record's last
update.

=============================== ================ ================ ================
First pass of detailed route    151,448 inst.     139,928 inst.     139,928 inst.
                                (backend_freeze)  (end_iter 1)      (end_iter 0)
=============================== ================ ================ ================
Memory at 10% / 20% / 30%       18.7 / 30.2 /     \- / 29.6 /       19.2 / 29.9 /
                                35.4 GB           34.9 GB           34.8 GB
Peak                            46.4 GB           46.0 GB           46.6 GB
Violations after the pass       39,985            45,136            45,136
Time                            35.5 min          38.1 min          34.9 min
Wire / vias                     1.30 m / 1.57 M   \-                1.37 m / 1.59 M
=============================== ================ ================ ================

Most of the violations after the first pass are on M2 (12,361 end-of-line
keep-out, 6,914 recheck, 2,632 shorts) and M3 (4,958 recheck, 2,761
spacing).

ECO session
-----------

The ECO stage started from ``5_2_route.odb`` with setup at -413.7 ps (slow)
and hold at -34.6 ps (fast) on extracted parasitics, and 14,417 nets with
router markers. Design-rule and hold repair changed 1,232 cells, and 2,235
nets lost their wires. The router's first pass then held 33.3 GB at 10%,
although only those nets were to be routed, stopped with seven pins
without an access point (``DRT-1231``, D and SI pins of flops beside
repaired cells), and the kernel killed the session at 49 GB
(``5_3_eco.log``, ``dmesg``). So the router's memory follows the workers
that it visits and the wires already in them, not the number of nets to
route, and a second session does not help. What is left is routing the
block in regions, each session with the others' wires fixed, or a machine
with more memory. Neither was tried.
