Threshold-voltage ECO on the converged route
============================================

Trial of the threshold-voltage stage (then ``flow/vt_eco.tcl``, now the ECO
stage, ``flow/eco.tcl``) on the converged
route of the release candidate (commit 4185631, the route that
``eco_setup_trim.rst`` describes), before any repair of the ECO stage, with
4 threads. The stage read its own extraction of that route. Seven runs
were made while the script was written. Runs 1 to 5 stopped on the stage's
own guard, which refuses a result that reads worse than its input, run 6 on
a command that this OpenROAD lacks, and run 7, of the script as committed,
wrote its database and report.

Why
---

The ECO stage routes the whole block again after any change, which costs as
much as the route stage itself. The kit's LVT, RVT and SLVT versions of a
cell have the same outline, pins and obstructions (the three cell LEF files
differ only in the names and in the threshold-voltage layers of each
cell's obstructions, compared cell by cell for all 212 cells), so a swap
between them needs no router.

Findings
--------

* Setup: one step faster on the logic of every failing path, in passes,
  took the worst setup slack at the slow corner from -235.7 ps to -99.5 ps
  after the first pass (1,084 swaps) and to -24.1 ps after the second (22
  more); the third found only cells already at their fastest allowed
  version. SLVT went from 451 to 575 cells of 130,867, within the share
  of 4% (5,234 cells). The path left is ``axi_rdata[141]`` through eight
  hold buffers, all now SLVT, into ``u_axi.rdata_q[141]``.
* Hold: unchanged at -76.5 ps at the fast corner. The worst hold path is a
  flop, one RVT inverter and a flop (``u_axi.word[0].data[40]`` into
  ``u_axi.entry[5].data[40]``), where clock skew and not cell speed sets
  the slack. With flops excluded only 6 cells were candidates.
* The resizer's running worst slack drifts after swaps: after a hold pass
  that was undone cell by cell, so that the netlist was as before the pass,
  ``worst_slack`` read -621.6 ps where the worst path from
  ``find_timing_paths`` over every group read -24.1 ps; in earlier runs
  -1,348.0 ps and -563.3 ps. The stage therefore reads slack from the worst
  reported path only.
* Swapping launch flops to RVT in the hold pass came with the same drift,
  and flops and clock gates are now left alone. The RVT half adder, XOR and
  XNOR, whose FF and SS libraries disagree on their arcs (STA-1111 when
  the libraries are read), are never a target.

Run 7 (``reports/vt_eco.rpt``), with the final figures read after the
extraction was read again over the swapped cells:

============================== =========== ===========
Figure                         Before      After
============================== =========== ===========
Setup WNS, slow corner         -235.7 ps   -24.1 ps
Setup TNS, slow corner         \-          -24.1 ps (one endpoint)
Hold WNS, fast corner          -76.5 ps    -76.5 ps (TNS -7,217.1 ps)
SLVT cells                     451         575 (0.44%)
Cells swapped                  \-          1,087
============================== =========== ===========

A separate probe on the same database swapped 64 LVT cells on failing
paths to SLVT, read the extraction again, swapped them back and read it
again; the worst setup and hold slack stayed at -235.69 and -76.46 ps
throughout, so the swaps did not leave estimated parasitics in place of
the extracted ones on that probe. A first probe on an unrouted database
without SLVT masters crashed in ``dbInst::swapMaster``; the stage now swaps
only to masters that the database holds.

The stage checks itself at its end: it stops with an error if any cell is
new or changed other than by its threshold voltage, or if either worst
slack reads worse than at its start. The second guard stopped runs 1 to 5.
The first was seen to fail on a bad input: a copy of the committed script,
run outside the repository on an unrouted tree-stage database with the
placement estimate in place of the extraction and the passes left out,
sized one inverter up before the check and stopped with::

    Error: vt_eco.tcl, 274 threshold-voltage ECO: _116046_ changed from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
