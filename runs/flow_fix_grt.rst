Cluster-gate RTL to global route with the electrical, scan and SRAM gate changes
=================================================================================

The cluster-gate RTL of commit 4e1d830 ran through the flow from the
floorplan to global route at 8 threads, with the tree stage of commit 64ea285.
Against the run of the same RTL before (run record "Cluster-gate RTL through
the earlier tree stage"), the flow now buffers the input ports at placement,
repairs design rules with a slew margin, builds the scan enable tree, lets
setup repair use SLVT within its share, and places each staging pair's clock
gate at its SRAMs before the tree is built. The run took about an hour.

SRAM clock gates
----------------

Before repair at the tree stage, 982 SRAM inputs of the staging store missed
hold by up to 228 ps. The pair gate of banks S6 and S7 sat with its 20
registers, and the SRAMs took their clock from a leaf 215 and 227 um away:

::

    u_stage.bank\[6\].u_bank.u_sram.u_macro  clknet_1_1__leaf_u_stage.bank\[6\].u_bank.cluster_clk  214.7 um  tap  369.3 ps  registers  351.9 ps

With the gate placed at the two SRAMs, the tree builder moved it back towards
its registers (it places a gate at the centre of its sinks) and cloned it for
the part of its registers near the SRAMs, so the SRAMs found a tap 45 and
51 um away. The other seven pairs got the same taps as without the move. Both
columns below are the same placement, with and without the move, measured
before repair:

=================================== ============= =============
Figure (fast corner, before repair) Without move  With move
=================================== ============= =============
SRAM inputs missing hold            983           979
Worst SRAM input hold               -228.5 ps     -78.6 ps
Hold TNS at SRAM inputs             -44.5 ns      -27.5 ns
Hold TNS, all endpoints             -85.8 ns      -68.8 ns
=================================== ============= =============

The SRAMs of the other pairs still take their clock 5 to 30 ps after their
address and data registers. The input ports (``ing_data`` into the ingress,
``axi_rdata`` into the AXI manager) are the next largest hold groups, at
-11.1 and -9.6 ns. Their registers hang on the edge branches, whose leaves
arrive up to 40 ps after the mean at the fast corner, while the ports have a
minimum input delay of zero from the mean.

Results
-------

======================================= ===================== =====================
Figure                                  Before (4e1d830 flow) This run
======================================= ===================== =====================
Setup WNS / TNS after placement         -80.6 ps / -12.8 ns   -5.2 ps / -8.5 ps
Utilization after placement             \-                    55%
clk mean / skew, slow, tree stage       541.5 / 132.8 ps      541.6 / 130.4 ps
Port spread, slow, tree stage           46.5 ps               36.3 ps
Hold buffers at the tree stage          11,770                9,140
Setup WNS / TNS, tree stage             -116.3 ps / -41.2 ns  -71.4 ps / -3.1 ns
Global route                            495 edges, failed     0 overflow
======================================= ===================== =====================

::

    [INFO GRT-0096] Final congestion report:
    M2              782535        411496           52.58%             0 /  0 /  0
    M3             1348875        728465           54.01%             0 /  0 /  0
    Total          6977967       2436334           34.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1687009 um

Several changes came together, so the run does not say which of them
cleared the north-west corner. The hold buffers fell by 2,630, and input
buffering and the slew margin changed the placement around the ports.

At global route
---------------

With global-route parasitics the clock tree reads worse than the tree stage
estimated: the clk mean at the slow corner rose from 541.6 to 557.8 ps, the
skew from 130.4 to 179.7 ps and the port spread from 36.3 to 100.4 ps, with a
largest register clock-pin slew of 70.0 ps. Setup reads -135.2 ps (TNS
-25.6 ns) and hold -87.8 ps at the slow corner and -81.7 ps at the fast one,
with 413 pins over the slew limit. The stage repairs nothing, so these are
the figures that the ECO stage starts from after the route.

The worst setup path is ``axi_wready`` into ``u_axi.wdata_q[190]``. Part of
its miss is the reference of the port budgets: the SDC picks the register at
the mean arrival when it is read, before global route, and that register
then arrives at 614.8 ps against a mean of 557.8 ps.

The worst clock path of the north branch shows where the spread comes from.
The leaf trim put a BUFx2 at the far end of a 60 fF branch net; on the
placement estimate the wire and the BUFx2 took 64.0 ps, and on global-route
parasitics 128.8 ps:

::

    placement       clk_leaf_trim25290/Y (BUFx2_ASAP7_75t_L)   64.0   570.2
    global_routing  clk_leaf_trim25290/Y (BUFx2_ASAP7_75t_L)  128.8   644.8

The edge branches drive long thin strips along the die edges, and their upper
nets are the longest in the tree, so they move most between the estimate and
the route.

Netlist names
-------------

The sign-off equiv check, run with ``--only equiv`` on the tree-stage database
of this run, found two faults of the flow that no earlier run had reached:

::

    ERROR: Cannot add cell `\scan_en_l1_0' because a signal with the same name was already created
    fail loops: only in the final netlist: the loop through axi_wstrb[0]

The scan enable tree named its buffers after the nets that they drive, and
repair at placement left the driver's net of the 32 ``axi_wstrb`` ports under
the name ``axi_wstrb[2]``, which the netlist writer prints as the port bit.
The buffers now take a name of their own, and every stage renames such a net
before it writes its database. On a copy of the database with both fixes
applied, equiv passes all six items, the tree builder's clone of a staging
pair gate included.

Not run
-------

A route of this database was started at 8 threads. Its first pass left
47,956 markers (40,637 on the release placement), and it was stopped 1 hour
53 minutes in, during the second pass, to free memory for the runs of the
setup-family RTL, because beside them it had pushed 20 GB into swap. No ECO,
final stage or sign-off ran on this placement.
