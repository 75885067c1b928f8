First synthesis and the group size
==================================

We synthesized the complete RTL once for each legal group size with ORFS
(``flow/config.mk``, slow corner, flat, LVT and RVT) at the commit before
``Set GROUP_SIZE to 4``, overriding only ``GROUP_SIZE`` through
``VERILOG_TOP_PARAMS``. The cell counts come from Yosys's ``synth_stat.txt``.

===== ========== ============= ============== ===================== ==========
G     Cells      BUFx2 cells   Logic cells    Cell and macro area   Flip-flops
===== ========== ============= ============== ===================== ==========
4     126,167    12,063        114,104        30,204 um2            not read
8     140,764    13,878        126,886        32,076 um2            22,950
16    170,445    16,539        153,906        35,739 um2            not read
===== ========== ============= ============== ===================== ==========

The specification's estimate is about 48,000 cells, and the size bar of the
sign-off limits allows 1.5 times its 96,000 planned cells in logic. G = 4 is
the value nearest the estimate, and G = 16 is over the bar, so G = 4 was set.

Every group size lands well above the estimate. Unit synthesis in Yosys at the
slow corner puts the excess in four places: a pack lane is about 4,500 cells
at G = 4 (6,000 at G = 8) against 3,000 planned, the refetch path about
25,700 against 5,000, the sequencer about 16,400 against 3,500 and the AXI
manager about 8,600 against 4,000. Most of the difference is register
storage with hold multiplexers, because the ASAP7 library has no enable
flip-flop. We have not yet tried the synthesis-level clock gating that would
turn those multiplexers into gates. A Yosys ``clockgate`` pass on the coarse
netlist found only 24 more register groups to gate, because most wide
registers are inferred as memories or have a synchronous reset that takes
priority over their enable.

The 22,950 flip-flops at G = 8 take 6,692 um2, and scan replacement adds
about 1,673 um2 more.
