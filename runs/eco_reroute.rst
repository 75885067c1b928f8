ECO with repairs and a full reroute, stopped
============================================

The release candidate (commit 4185631, with its converged route kept) was
pulled to commit 07bd097 and ``make -k signoff THREADS=8`` ran the ECO stage
of that commit on the route: port-register clock trim, design-rule, setup
and hold repair on extracted parasitics, legalization with every cell free
to move, then every signal and clock wire taken out and the whole block
routed again. The stage was stopped by hand in the router's fourth pass,
2 h 50 min into the router, because the marker count was not falling fast
enough to converge in useful time. The figures are from the make log of
that run.

Repairs, before the reroute
---------------------------

================================ ==========================================
Step                             Result
================================ ==========================================
extraction of the route          setup -235.7 ps (slow), hold -76.5 ps
                                 (fast), 0 router markers, port registers
                                 up to 101.1 ps from the mean
port-register trim               19 leaves beyond 35 ps: 11 registers
                                 moved, 16 leaf buffers sized up, 1 delay
                                 buffer
design rules                     264 slew violations: 24 cells resized,
                                 324 buffers in 263 nets
setup repair                     -231.2 to +0.3 ps: 53 cells resized (50
                                 of them threshold voltage), 5 buffers,
                                 3 pin swaps
hold repair                      1,020 endpoints: 1,676 buffers, -7.1 ps
                                 left
port registers after the trim    83.9 ps from the mean (estimated on the
                                 moved nets)
``scan_en`` in shift mode        0 buffers needed, hold 112.0 ps
legalization, every cell free    average 0.3 um, largest 52.6 um; wire
                                 length (HPWL) 1,157,910 to 1,201,927 um
                                 (+4%)
changed                          2,099 cells new or resized, 3,785 nets
                                 with new or moved pins; wires taken out
                                 of all 134,669 nets
================================ ==========================================

Router
------

======= ============================= ====================== ===========
Pass    Markers after, this ECO       Route stage (same       Time, this
                                      placement before ECO)   ECO
======= ============================= ====================== ===========
0       129,420                       46,680                 39 min
1       47,941                        7,557                  57 min
2       41,216                        5,423                  39 min
3       31,455 at 90%, stopped        267                    \-
======= ============================= ====================== ===========

The peak resident size was 47.7 GB, with up to 20 GB in swap; for part of
pass 0 and pass 1 threshold-voltage trials of about 8 GB ran beside it.

Diagnosis
---------

The route of the same placement before the ECO fell by a factor of six in
its second pass and reached zero in nine. After the ECO it fell by 2.7 and
then by about 1.2 per pass. What differs is the ECO's placement: 2,000
more cells, most of them hold buffers in the crowded regions around the
port registers and the banks, and a legalization that moved nearly every
cell a little and added 4% of wire length. The tree stage's legalization of
its own buffers shows the same pattern (0.3 um average, +3%). With the
unchanged cells locked, the same legalization at global route had put the
new cells far from their nets instead (``eco_setup_trim.rst``). Where the
markers lay was not read, because the router writes its report only at
the end of the stage.

Outcome
-------

The ECO stage of the flow now makes threshold-voltage swaps only, which
need no router (``vt_eco_trial.rst``). The reroute ECO and the trim stay on
the branch ``eco-reroute``. Hold and the port-register spread therefore
have no repair after the route; they must be met before it, by repair at
the tree or global-route stage with placement that keeps the router's
convergence.
