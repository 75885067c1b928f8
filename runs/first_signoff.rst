First final database, GDS and sign-off run
==========================================

This run took the first routed database of the frozen RTL (commit 8d7d315,
``runs/full_pass.rst``) through the ECO, final and GDS stages of commit
e2871f8 and ran the whole sign-off command on the result, with the
configuration of commit f320405 and later (listed crossings, allowed ports
and the bump sites as power sources). Everything below is from
``make eco``, ``make gds``, ``signoff run signoff/pontoise_asp.toml
--record`` and the project's own checks on that build. The result is far
from clean: the router left 47,185 markers and setup misses by 408.7 ps.

.. image:: final.png

Memory
------

The ECO session needs more memory than the machine has. Its first router
pass held 42.5 GB at 20% and peaked at 45.4 GB by the router's own count,
with about 16 GB more in swap (a 40 GB swap file was added to the machine
for this). With swap it ran at 40 minutes a pass. A run with eleven passes
reached its second pass, which was at 10% after 8 minutes, so eleven passes
would have taken most of the day. It was stopped, and the ECO stage now runs
one pass.

In both runs the first route attempt stopped after 10 minutes on seven pins
without an access point (``DRT-1231``, D and SI pins of flops next to
repaired cells). The stage then took the wires off those nets and the
second attempt finished.

ECO and final stage
-------------------

============================== ============ ============
Figure                         Before ECO   After ECO
============================== ============ ============
Setup WNS, slow (ps)           -413.7       -408.7
Setup TNS, slow (ns)           -242.4       -246.6
Hold WNS, fast (ps)            -34.6        -32.7
Hold TNS, fast (ns)            -1.78        -0.05
Nets with router markers       14,417       15,070
Router markers                 45,136       47,185
Wire length                    1.37 m       1.38 m
Vias                           1.59 M       1.60 M
============================== ============ ============

Repair changed 1,232 cells, and 2,235 nets were routed again. Most markers
are on M2 (12,916 end-of-line keep-out, 7,151 recheck, 2,778 shorts) and M3.
The final stage placed 772,676 filler cells and renamed three nets that
kept a port's name after the port had moved to another net (``scan_out[12]``,
``axi_rready``, ``axi_wstrb[2]``). Before that rename the netlist written
from the routed database shorted each of them to its port: the scan shift
check found chain 13 running into ``scan_out[12]``, and the idle power check
saw the workload fail on zero-strobe W beats. The worst port register sits
66.8 ps from the mean after the ECO (``5_3_eco`` clock report).

Own checks on the final netlist
-------------------------------

=============================== ========== ===================================
Check                           Limit      Result
=============================== ========== ===================================
Drain access, every bank        5 cycles   4 register stages on all 16 banks
Scan shift                      16 chains  16 of 16
Idle ratio                      15%        9.52%
SLVT share                      25%        0% (32,862 LVT, 97,386 RVT cells)
Utilization at the outline      54%        54.10%
Four-state power-up (RTL)       pass       15 of 15
Reset from a random start       pass       all ones and three seeds (synth.)
=============================== ========== ===================================

Each script's own bad-input case failed as it must in the same runs.

Sign-off
--------

``signoff run signoff/pontoise_asp.toml --record`` took 1 hour 55 minutes
at ``-j 9`` and wrote ``runs/signoff.csv``. Checks that failed only because
an older pending row no longer applied are counted as passed here; their
rows are gone.

Passed: lock, size, design, bench, coverage, mutants, structure, crossings,
sdc, constrained, exceptions, goals, gatesim, equiv, rtl, placement,
macros, grid, antenna, power (85.9 mW in the func workload), corners and
parasitics. Open:

============ ==========================================================
Check        Figure
============ ==========================================================
slack        setup -396.7 ps at SS (3,092 of 43,268 endpoints), -158.3
             ps at TT; hold -32.8 ps (func), -78.1 ps (shift, scan_en
             into SE pins)
clocks       port registers 60.0 to 66.8 ps from their mean; clock-pin
             slew 196.4 ps at TT (231 pins over 60 ps)
electrical   314 pins over the slew limit at SS (worst 499 ps)
ir           VDD 3.33% at the north edge; VSS passes
drc          20 rules broken on 129 of 644 windows
lvs          2,386 shorts
routing      no opens; 30,949 rule markers and 4,594 shorts
============ ==========================================================

The equivalence checks passed with scan held off (11 of 64,829 compare
points rest on random cycles in the rtl check). The slack, clock and
electrical misses are the ones that the changes of commit cbf41bd and the
tree-stage repair address; they have been judged at placement only
(-68.0 ps, TNS -31.0 ns, against -109.5 ps and -90.5 ns). The IR drop at
the north edge needs a stronger M9 feed there and was not changed.

Not run
-------

``make signoff`` from a clean checkout has not run end to end; each stage
ran from ``make`` on the build of earlier sessions. The timing checks took
almost an hour of the sign-off run, and the routing check's tiles another.
