Placement of the G = 4 netlist with timing repair
=================================================

This run took the RTL of commit 04beaa9 (the fixes of ``Break the three
worst placed paths`` included) through ``make place`` with the flow of the
commit that adds this record: synthesis (125,450 cells, 15,706 um2 of cells,
20,343 flip-flops, LVT 29,454 and RVT 95,809 cells, no SLVT), the floorplan
stages, global placement with scan stitching and tie-cell spreading, and
timing repair. ``runs/place.png`` is this run's placed database, with the
macros in dark blue.

================================ ================ ================
Figure                           G = 8 trial      this run (G = 4)
================================ ================ ================
Setup WNS, slow corner           -148.0 ps        -78.1 ps
Setup TNS, slow corner           -418.5 ns        -102.5 ns
Hold WNS, fast corner (ideal)    -11.1 ps         -10.8 ps
Design area                      35,221 um2       33,007 um2
Utilization after repair         56%              56%
================================ ================ ================

Before repair the setup WNS was -807 ps. The three path families that led
the trial run are gone from the top of the report. The worst paths now lie
in the staging store and the refetch path (``place.rpt``):

* ``u_stage.lane[7].target_bank[0]`` through the write arbiter to
  ``u_stage.bank_busy``, 19 stages, -78.1 ps
* ``lane[3].u_lane.out_read[1]`` through the write crossbar to
  ``u_stage.bank[7].u_bank.wdata[33]``, -71.4 ps
* ``u_commit.rd_bank_q[6]`` to ``u_stage.bank[6].u_bank.wdata``, -71.3 ps
* ``u_refetch.entry_end[0][1]`` to ``u_refetch.assemble_index[6]``, -71.2 ps

Hold misses are all at the SRAM inputs (50 ps of hold) and are left for
after the clock tree. About 30 pins still exceed the 320 ps slew limit (up to
433 ps). The placer's congestion estimate has 1.9% of its tiles overflowed;
no global route was run on this database.

The setup miss is 7.8% of the period, short of the 5% aimed at for this
stage. The next step is the arbiter: the grant depends on the drain reads
and on the rotating priority in the same cycle as the crossbar selection,
and registering the per-bank read hit one cycle earlier would take several
stages out of it.
