Registers kept one to one with the RTL in synthesis
===================================================

The ``rtl`` item of the sign-off compares the final netlist with the RTL,
register by register, from matching start states. On release 1.0 it failed,
while ``equiv`` (final against synthesized netlist) and ``gatesim`` passed.
We found the cause in synthesis and changed the synthesis settings, so that
every register of the RTL keeps a flop and a name of its own. The new
netlist passes every item of the comparison. The back end has not been run
on it yet.

Where it came from
------------------

The synthesis signature of the release build equals the hash of the current
RTL and ``flow/config.mk``, so the layout is not older than the RTL. We then
ran the item on the release's synthesized netlist alone, in an unplaced
database (the kit and fakeram LEFs, ``read_verilog``, ``link_design``,
``write_db``), which the check accepts as ``files.odb``. Its list of points
not proved is the same, line for line, as that of the release layout:

::

    OPEN  rtl          4 of 6 items passed, 692 s
            fail outputs: 40 of 589 outputs differ from the RTL: axi_rready, axi_arlen[0], axi_arlen[1], axi_arlen[2], axi_arlen[3] and 35 more
            fail registers: 2690 of 22414 registers' next states differ from the RTL: u_stage.bank[0].u_bank.addr[0], ...
            note: 166 registers of the RTL have no partner: u_refetch.assemble_pointer[0], u_refetch.parse_state[1], u_refetch.parse_state[0], axi_arlen[6], axi_arlen[5] and 161 more
            note: 77 registers of the final netlist have no partner: _205301_, _205302_, _205303_, _205304_, _205305_ and 72 more

So the failure is made in synthesis, and scan insertion, repair and the ECO
add nothing to it.

Cause
-----

Yosys in the ORFS script did two things that the comparison cannot follow.

* ``opt_merge`` merged registers whose next states are equal, although
  they agree only after reset or after their first load. Examples are the
  high bits of each staging lane's ``next_word`` with its ``next_row`` (40
  flops), ``u_axi.bready_q`` with ``rready_q``, ``u_commit.lookup_busy``
  with ``lookup_done`` (which drives ``tbl_rd_done``), bit 2 of
  ``u_stage.priority_pointer`` with bit 31 of ``rival_first``, and two bits
  of ``rival_first``. From a start state in which a pair differs, one flop
  cannot stand for both. The lane's ``target_row`` and from it the bank
  addresses, write data and enables then differ as well (1,207 registers),
  and 1,483 more could not be matched behind them.
* The FSM pass recoded ``u_refetch.parse_state``, ``u_apb.state`` and
  ``u_reset_ctrl.state`` to one-hot codes of 5, 5 and 3 flops.

Fix
---

``flow/config.mk`` now passes ``-nofsm`` to the synthesis script and names
``flow/synth_registers.tcl`` as the ORFS canonicalize hook. The hook sets
the keep attribute on every process, every flop made from a process
inherits it, and ``opt_merge`` leaves two kept flops apart. The ORFS
renaming then names each flop after its own register, as before. The
Makefile hashes the hook with the other synthesis inputs.

One block is left out. The release block of ``asp_commit`` loads
``chunk_offset`` and ``commit_offset``, and ``chunk_length`` and
``commit_length``, with the same values at every release. The RTL model
that the comparison builds with Yosys merges these pairs, as our synthesis
did before. With the keep attribute on them
too (trial A below), every proof passed, but the random runs found the
offset table's write data different in cycle 0:

::

    fail random: 23 differences from the RTL in 64 random runs of 20000 cycles: u_commit.offset_table.u_macro/wd_in[0] in cycle 0, ...

The hook finds that block by its first line (``asp_commit.v:1270``) and
stops synthesis with an error if the line no longer starts a process, as it
did in a Yosys session on a copy of the RTL with one line added at the top.
Removing the duplicate registers from the RTL would make the exception
unnecessary (not tried).

Results
-------

The release column is the check of the release's synthesized netlist above.
This run is ``make synth THREADS=4`` of this commit, checked the same way,
with ``make check-gates`` and the ``gatesim`` item on its netlist (the
unplaced database standing in for the final one). The slack rows are
OpenSTA at SS with ``constraints/func.sdc``, ideal clocks and no wires.

================================= ===================== ========================
Figure                            Release synthesis     This run
================================= ===================== ========================
``rtl`` items passed              4 of 6                7 of 7
Outputs that differ               40 of 589             0 of 589
Next states that differ           2,690 of 22,414       0 of 22,305 (11 rest on
                                                        random cycles)
RTL registers without a partner   166                   0
Random runs, 64 of 20,000 cycles  not reached           0 differences
Cells, synthesis report           117,510               117,304
Area, synthesis report            30,203.2 um2          30,181.2 um2
Flops                             22,211                22,254
Sequential area                   6,476.7 um2           6,489.3 um2
``make check-gates``              4 of 4 pass           4 of 4 pass, and each
                                                        fault case fails alone
``gatesim``                       pass, release run     22 of 22 items pass
Worst setup slack                 +90.2 ps              +90.2 ps
Setup slack at ``parse_state``    +280.5 ps             +232.8 ps
================================= ===================== ========================

The 43 more flops are the 44 that are no longer merged and bits 12 to 9 of
``u_refetch.issued``, less the 5 that the one-hot codes had added. Those
four bits feed only their own increment, and the keep attribute holds them
where synthesis used to remove them. The RTL could declare the counter 9
bits wide. The check of this run printed:

::

    FAIL  rtl          7 of 8 items passed, 527 s
            fail pending/*: nothing fails under the pending row pontoise_asp:rtl: remove the row
            note: not a full proof: 11 of 69024 compare points rest on 20000 random cycles (u_commit.ahead_count[15], u_commit.ahead_count[23], u_commit.ahead_count[31] and 8 more)

Trials
------

================================== ==================================
Synthesis                          ``rtl`` items
================================== ==================================
A, keep on every process           6 of 7, random fails (above)
B, A and a flop for every bit      6 of 7, the same random failure
This run, A less the release block 7 of 7
================================== ==================================

Trial B split every register into flops of one bit before ``wreduce``, so
that the 32 W strobe flops stay apart as well. It made no difference to the
check, and its flops took the names of the ports that they drive
(``apb_prdata``, ``axi_awlen``, ``u_apb.u_ack_sync.q``). The scan stitching
looks for ``stage1`` and ``stage2`` pairs and the crossing entries name
``u_apb.req`` and ``u_apb.u_regs.ack``, so we did not keep it. With this
run's hook, every register name that the scripts, constraints and sign-off
configuration use is unchanged: ``u_reset_ctrl.core_rst_q`` (30 copies),
the fourteen synchronizer stages and the APB request and response
registers.

Not run
-------

The floorplan and later stages have not run on this netlist, so the final
layout, its timing with wires and the ``rtl`` item on a placed database are
still to come. The slack in the table has no wires and ideal clocks. The RTL
is unchanged, so the bench was not run again. The ``pontoise_asp:rtl`` row
stays in ``signoff/pending`` until a full run shows the final layout
passing.
