M4 spacing at the macro pin edges
=================================

The converged route of the release placement (run record "Detailed route to
convergence") left one deck item failing, M4.S.2, the 40 nm end-to-end
spacing on M4. It had 98 marker edges, 49 pairs, on the 129 windows that the
deck drew, and all of them lie on macro pin edges. We traced them to the SRAM
cells that the GDS stream draws, not to the route, and changed the stream.

Cause
-----

Each marker pair is a signal pin of a macro and the end of one of that same
macro's M4 supply straps, on the same track and 24 nm apart. In the kit's LEF
of ``fakeram_256x64`` the signal pins are 24 x 24 nm squares on the outline
(x = 0 to 0.024 um, 0.288 um apart within a bus), and the VDD and VSS
straps are 96 nm tall, one every 0.384 um, starting at x = 0.048 um. Every
fourth pin (``rd_out[0]``, ``rd_out[4]`` and so on) lies within the height
of a strap. ``fakeram7_256x32`` is drawn the same way. The technology LEF
gives M4 a spacing of 24 nm, so the router has nothing to object to, but the
deck does.

The kit's own flow leaves the fakeram cells empty in its GDS, which is why
stock blocks have no such marker. ``flow/gds.py`` draws them from the LEF
(outline, pins and labels), so both shapes reach the deck.

================ =========== ========================== =========================== =====
Macro            Orientation Marker edges, x (um)       y (um)                      Pairs
================ =========== ========================== =========================== =====
S1               R0          49.144 and 49.168          213.216 to 218.208          5
S10              MY          100.480 and 100.504        39.408 to 43.248            4
S12              MY          164.416 and 164.440        39.408 to 43.248            4
S14              MY          227.920 and 227.944        39.408 to 43.248            4
offset table     MY          169.016 and 169.040        88.608 to 114.720           8
L2               MY          227.920 and 227.944        97.440 to 105.888           8
L0               MY          227.920 and 227.944        117.120 to 143.952          16
================ =========== ========================== =========================== =====

Of the two x values, the one nearer the outline is the inner end of the pin
and the other is the end of the strap. The column at x = 227.92 um holds S14 as well as L0 and L2,
because the three stand one above the other.

A query of the routed database (``5_2_route.odb``, read only) listed every
signal pin that has a strap end closer than 40 nm on its track. There are 35
in each ``fakeram_256x64`` and 19 in each table, 738 on the die, in R0 and MY
alike, and each of the 49 marker pairs is one of them. The same query ruled
out the other suspects:

* Track grid. Every signal pin of all 22 macros is centred on an M4 track,
  mirrored or not.
* Router wires. At 733 of the 738 pins the router's M4 wire starts at the pin
  centre, 12 nm in from the outline, and runs out into the channel. It lies
  over the pin and adds no edge of its own. The other five are unused table
  outputs with no wire at all, and the strap is just as close to them.
* Power grid. The nearest M4 enclosure of a supply via over a macro is
  0.128 um from the pin edge (L1, L3, S7 and S15).
* Obstructions. The LEF blocks M4 over the whole macro, so nothing routed
  comes inside it.

Both shapes lie in one macro cell, so no macro placement, keep-out, halo or
pin access setting can move them apart.

Fix
---

``flow/gds.py`` now starts every M4 supply strap of the fakeram cells 72 nm
from the pin edge, which leaves 48 nm to the pins. The change is made once in
each of the two master cells (110 straps each), so it covers all 22
instances. The database and the router's view of the macros are unchanged.
The note "Pontoise-ASP hand-off views" (section Layout) says how the cells
differ from the LEF.

Results
-------

We checked the change at three sizes:

* A scratch design with the landing pair's layout (left macro MY, right R0,
  12.096 um channel) and one table in MY, with 24 nets from ports to macro
  pins, among them pins that share a track with a strap. ``detailed_route``
  left 0 markers. Each DEF was streamed with the reader in ``flow/gds.py``,
  with the pin shapes copied onto the drawing layer as sign-off counts them,
  and checked with the kit's KLayout deck.
* Clips 4 um wide and the full height of each of the 22 macros, cut around
  the pin edges from the converged route's GDS as first streamed and as
  streamed now, and checked with the same deck.
* The sign-off command's ``drc`` and ``lvs`` on the converged route streamed
  again (``-D build=build/m4_after``).

=============================================== ========== ==========
Check                                           Before     After
=============================================== ========== ==========
Scratch, placed, no wires: M4.S.2 edges         178        0
Scratch, placed, no wires: M4.S.3 edges         309        0
Scratch, routed: M4.S.2 edges                   178        0
Scratch, routed: M4.S.3 edges                   309        0
Pin-edge clips, 22 macros: M4.S.2 edges         1,476      0
Pin-edge clips, 22 macros: M4.S.3 edges         2,556      2
Block, 129 windows: M4.S.2 edges                98         0
Block, 129 windows: M4.S.3 (stock, not judged)  227        62
Block, 129 windows: markers in stock rules      59,242     59,077
Block: lvs items passed                         7 of 8     7 of 8
=============================================== ========== ==========

The scratch design's 178 edges are 89 pairs (35 + 35 + 19), with or without
the wires. The clips' 1,476 edges are the 738 pairs of the query. The two
M4.S.3 edges left in the clips are between router wires 1.5 um out in the
S6|S7 channel, at (229.5, 179.5), and were there before. In the block the
same 129 windows were drawn in both runs. The 165 M4.S.3 markers that went
are those on the macro pin edges, and every other rule kept its count. The
eighth ``lvs`` item is the pending row, which has nothing left under it in
either run.

The sign-off command, before (converged route) and after::

    OPEN  drc          3 of 4 items passed, 1370 s
            fail rule/M4.S.2: 98 of 'Min. horizontal spacing between M4 : 40nm' at (227.92, 104.41) in pontoise_asp, ...

    FAIL  drc          3 of 4 items passed, 1453 s
            fail pending/*: nothing fails under the pending row pontoise_asp:drc: remove the row
            note: the deck ran on 129 of the die's 644 windows; --seed draws others
    FAIL  lvs          7 of 8 items passed, 331 s
            fail pending/*: nothing fails under the pending row pontoise_asp:lvs: remove the row

What was not run
----------------

No route was run, because the change does not touch the database, and the
other sign-off checks were not run on the new GDS. The sign-off deck saw
only its 129 windows, and the rest of the die was checked along the pin
edges alone. The kit's deck sets 8 threads, so it ran under ``taskset`` on 4
cores. The pending rows for ``drc`` and ``lvs`` stay until a complete run
shows the same.

Two more faults of the macro cells came up and were left as they are:

* The 20 table outputs without a wire (``rd_out[21]`` to ``rd_out[31]`` of
  the length table and ``rd_out[23]`` to ``rd_out[31]`` of the offset table,
  x = 181.16 and 169.04 um, y = 99.7 to 105.0 um) are bare pins 24 nm long.
  The deck flags each of them as M4.W.5 (44 nm minimum width) in the clips,
  before and after this change, as it does every unconnected pin of the
  scratch design. None lay in the windows that sign-off drew, so it has not reported them yet. A fix in the
  same place would draw the signal pins 48 nm long and start the straps at
  96 nm. It was neither made nor tried.
* The signal pins of all 22 macros lie 8 or 16 nm off the M5 tracks. The
  right macro of each pair stands 28.816 um right of the left one's corner,
  which is off the 0.432 um grid that ``flow/macros.tcl`` describes, and the
  pin edge of an MY macro lies a macro width (16.72 or 8.36 um, not a whole
  number of tracks) right of its corner. The router reaches every pin on M4
  from the channel, so it does no harm in this route.
