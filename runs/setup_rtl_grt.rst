Setup-family RTL to global route, and port branches cut along the edges
=======================================================================

The RTL for the setup families (run record "RTL for the setup families of
the release run", commit bffca6d) ran from synthesis to global route at
4 threads with the flow of commit 15a774e. Synthesis and placement ran by
make; the tree stage, its repair and global route ran as the same scripts
by hand, because the tree stage had first stopped on a leaf buffer that it
could not legalize:

::

    [INFO DPL-0035]  clkbuf_leaf_6_clk_port_north
    [ERROR DPL-0036] Detailed placement failed.

The tree builder puts a leaf buffer at the centre of its sinks, which can
lie over a macro beyond the default reach of 100 rows. Clock cells in the
tree stage are now legalized with the reach that the hold buffers already
had (1,000 sites and 300 rows).

Results
-------

The tree-stage figures are those after its repair.

======================================= ===================== =====================
Figure                                  Cluster-gate RTL      Setup-family RTL
                                        (``flow_fix_grt``)
======================================= ===================== =====================
Setup WNS / TNS after placement         -5.2 ps / -8.5 ps     -3.6 ps / -3.6 ps
clk mean / skew, slow, tree stage       541.6 / 130.4 ps      545.9 / 168.5 ps
Port spread, slow / fast, tree stage    36.3 / 33.1 ps        81.8 / 61.7 ps
Hold buffers at the tree stage          9,140                 11,910
Setup WNS / TNS, tree stage             -71.4 ps / -3.1 ns    -101.6 ps / -1.2 ns
Global route overflow                   0                     0
Setup WNS / TNS, global route           -135.2 ps / -25.6 ns  -213.4 ps / -9.8 ns
Hold WNS, fast, global route            -81.7 ps              -104.0 ps
clk skew, slow, global route            179.7 ps              221.1 ps
Port spread, slow, global route         100.4 ps              132.9 ps
======================================= ===================== =====================

The setup families are gone from the worst paths. At the tree stage the
total negative slack fell from -3.1 to -1.2 ns, and the worst paths are now
the W data outputs, from ``u_axi.wdata_q`` through an INVx1 and a BUFx2 to
``axi_wdata`` (-101.6 ps):

::

    u_axi.wdata_q[131]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   122.3    734.9
    _110854_/Y (INVx1_ASAP7_75t_R)                          191.8    926.7
    place12738/Y (BUFx2_ASAP7_75t_R)                        164.3   1091.0
    axi_wdata[131] (out)                                     20.9   1111.9

The tree stage repairs setup over a tenth of the failing endpoints only, so
these weak drivers wait for the ECO. At global route the north registers
arrive up to 132.9 ps after the mean, and the W data and AR address outputs
miss by up to 213.4 ps. As in the run of the cluster-gate RTL, the edge
branches read much later on global-route parasitics than on the estimate.

Port branches cut along the edges
---------------------------------

An edge branch held up to 656 registers in a strip up to 270 um long, and
its upper nets were the longest of the tree. As an experiment, each edge was
cut along its length into branches of about 96 registers (six on the west
edge, two on the east, six on the north and one on the south), each with its
own root and trim, and the tree stage and global route ran again on the same
placement:

======================================== ==================== ========================================
Figure                                   One branch an edge   Branches of 96
======================================== ==================== ========================================
clk mean / skew, slow, before repair     548.2 / 166.0 ps     588.6 / 181.3 ps
Port spread, slow / fast, before repair  34.5 / 39.1 ps       18.2 / 15.3 ps
Port spread, slow / fast, after repair   81.8 / 61.7 ps       58.9 / 27.9 ps
Hold buffers at the tree stage           11,910               13,632
Setup WNS / TNS, tree stage              -101.6 ps / -1.2 ns  -156.0 ps / -5.1 ns
Global route                             0 overflow           overflow after 50 passes
======================================== ==================== ========================================

The spread halved before repair and stayed 23 to 34 ps smaller after it,
but the mean insertion rose by 40 ps and the skew by 15 ps, which cost setup slack
and 1,700 more hold buffers. Global route still overflowed after its 50
extra passes, took the non-default rule off a net and began another 50, and
was stopped 1 hour 31 minutes in. The change was not adopted. The
lateness of the edge branches on global-route parasitics stays open.
