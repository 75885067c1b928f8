Pontoise-ASP hand-off views
===========================

Chip integration takes the block as a hard macro. ``make views`` writes every
view from the final database into ``build/pontoise_asp/views``, and ``make
check-views`` reads each of them back. Both run as part of ``make signoff``.

=========== ============================== ============================================
View        File                           Made from
=========== ============================== ============================================
Layout      ``pontoise_asp.gds``           the final GDS, the same file that sign-off reads
Abstract    ``pontoise_asp.lef``           ``write_abstract_lef -bloat_occupied_layers``
Timing      ``pontoise_asp_CORNER.lib``    ``write_timing_model``, one session for each corner
Netlist     ``pontoise_asp.v``             the final stage's netlist, without fill and taps
Parasitics  ``pontoise_asp_CORNER.spef``   the final stage's extraction
Constraints ``pontoise_asp_MODE.sdc``      ``write_sdc`` after reading the mode's constraints
=========== ============================== ============================================

CORNER is ``slow``, ``typical`` or ``fast``, and MODE is ``func`` or
``shift``.

Layout
------

The kit ships no layout for its SRAMs, so the GDS holds each one as a cell
named after its master (``fakeram_256x64``, ``fakeram7_256x32``), drawn from
the kit's LEF with the outline, the M4 pins and their labels. Chip
integration replaces these cells with the real memories. Every M4 signal
pin in them is drawn 48 nm long into the macro, where the LEF draws a 24 nm
square at the edge. The M4 VDD and VSS straps start 96 nm from the pin edge,
where the LEF starts them at 48 nm, so they end 48 nm clear of the signal
pins that share their tracks. The kit's end-to-end rule for M4 (M4.S.2)
asks for 40 nm.

Abstract
--------

The macro is the die, 277.344 x 222.480 um. Signal pins lie where the design
plan puts them: ``ing_`` on the west edge and ``ras_`` on the east edge on
M4, ``axi_`` on the north edge and everything else on the south edge on M5.
The VDD and VSS pins are the M9 straps of the grid, each running across the
core from south to north, and the shader engine's bumps land on them.
Obstructions cover the whole block on M1 to M9, so the top routes nothing
across the block and reaches its supply only on the M9 pins.

Timing models
-------------

Each corner is written in a session that has only that corner's libraries
loaded. With several loaded, the fast model takes the slow clock-to-output
and hides hold misses at the top. The SDC is read without
``set_driving_cell``, because the writer would count the clock port's driver
(about 25 ps) into every arc. The writer also leaves out the port delays,
loads and derates, so the top applies its own.

======= ========================== ======= ======
Corner  Libraries                  Voltage Temp.
======= ========================== ======= ======
slow    ASAP7 SS, LVT and RVT      0.63 V  100 C
typical ASAP7 TT, LVT and RVT      0.70 V  25 C
fast    ASAP7 FF, LVT and RVT      0.77 V  0 C
======= ========================== ======= ======

The SRAMs have one typical view, which every corner reads.

The arcs include the block's clock tree, and the clock pins carry it again
as ``min_clock_tree_path`` and ``max_clock_tree_path``. The top must time the
model with propagated clocks. With ideal clocks, OpenSTA takes the tree back
out of the arcs.

The port budgets of the design plan (section Port budgets) count from the
clock arrival at a register near the mean of the block's registers, not from
the ``clk`` pin. A register at the top that talks to the block is therefore
best clocked at that arrival. The early and late arrival at these reference
registers, for each clock and corner, is given in the Pontoise-ASP
floorplan note, section Clock arrival at the registers.

Two limits of the model matter at the top. Liberty holds one delay for each
arc, and the clock-to-output arcs take the late one, so hold at the block's
outputs reads better at the top than it is. The output arcs are also rebuilt
from the tables of the port's driver, so a weak driver makes the model's
output arc slower than the block's own path, which makes setup at the
outputs pessimistic. The port reports of the views (``make views``) give
both slacks for each port group and corner. On the views of the RTL
freeze's release run (run record "Hand-off views of the release
database"), the largest such difference was 46 ps at ``apb_irq``, which an
INVx1 drives, on the slow corner.

Parasitics
----------

The ASAP7 kit has one set of extraction rules, and sign-off extracts every
corner with it. The three SPEF files are therefore the same extraction. They
carry the corner names so that a top reads each one with ``read_spef
-corner``. Inputs that the logic leaves unread (``apb_paddr[1:0]``, the AXI
IDs and low response bits) and the dummy loads of the clock tree drive no
net and have no parasitics.

Constraints
-----------

``write_sdc`` resolves what the project's SDC computes: the reference
register of each port budget (chosen with the slow and fast corners loaded),
the derates and the case analysis of the mode. The files need neither the
project's Tcl nor the sign-off command's SDC procedures. The reason for each
exception is written beside it in the project's own SDC and is not in the
view.

Checks
------

``scripts/views/run.sh`` runs one check for each view and corner or mode.

=========== ============================== ====================================================
View        Read back by                   Passes when
=========== ============================== ====================================================
Layout      KLayout                        one top cell ``pontoise_asp``, extent equal to the
                                           outline, same bytes as the GDS that sign-off reads
Abstract    OpenROAD, placed in an empty   reads without warnings, class BLOCK of the outline's
            design with the kit's          size, one pin for each RTL port bit on its edge and
            technology LEF                 layer, VDD and VSS only on core-high M9 straps,
                                           obstructions over M1 to M9
Netlist     OpenSTA with the SS libraries  every instance bound to a Liberty cell, no fill, decap
                                           or tap cell, the RTL top's port bits and directions
Parasitics  OpenSTA on the netlist view    ``*DESIGN`` is the block, every SPEF object is in the
                                           netlist, every driver of a loaded net is annotated
Constraints OpenSTA on the netlist view    every object found, ``clk`` and ``pclk`` on their
                                           own ports
Timing      OpenSTA, the model alone in a  every RTL port bit is a pin, and timed against the
            wrapper                        plan's budgets the model gives the block's own port
                                           slack at its corner (below)
=========== ============================== ====================================================

For the timing check, the session that writes a model also reports, without
derates, the worst setup and hold slack of each port group at the block
level and the reference arrivals. The wrapper adds the reference arrival to
its input delays and takes it from its output delays. Input setup and hold
must then agree within 2 ps. An output fails only where the model gives more
setup slack than the block, for the reason given above, and hold at the
outputs is not compared.

Each check also runs on a copy of its view that the script damages at check
time, and ``make check-views`` fails if a damaged copy passes or fails for
another reason than the one named.

========================== ===================================== ===========================
Case                       Damage                                Expected failure
========================== ===================================== ===========================
``gds_renamed_top``        top cell renamed                      top cell
``lef_no_vdd``             VDD pin removed                       no VDD pin
``lef_pin_layer``          ``ing_valid`` moved to M5             pin ``ing_valid``
``netlist_with_tap``       one TAPCELL instance added            physical-only cells
``netlist_missing``        file absent                           cannot read
``spef_one_net_less``      first ``*D_NET`` removed              loaded nets lack parasitics
``sdc_unknown_port``       ``ing_valid`` renamed in one command  not in the netlist
``liberty_fast_from_slow`` slow model under the fast name        the model gives
========================== ===================================== ===========================

The checks do not hold the M9 pins against the bump sites, which the grid
stage checks, and they compare no figure of one corner's model with
another's.
