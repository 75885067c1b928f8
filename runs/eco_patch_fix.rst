ECO extraction in a session of its own
======================================

After release 1.0 (``release_1_0.rst``), commit d0b4ccf moved the ECO
stage's extraction into a session of its own (``flow/eco_extract.tcl``),
because ``extract_parasitics`` drops the router's patch wires from the
database that it works on, and the ECO stage wrote its database after
extracting. The release clone was pulled to d0b4ccf and ``make -k signoff
THREADS=8`` ran again; the stages up to the route were kept, and the ECO,
final stage, GDS, sign-off and own checks ran again. The sign-off command
read the open rows of d0b4ccf, which are those of the release run, not the
rows that release 1.0 wrote.

What changed
------------

* The ECO made the same 1,087 swaps with the same figures (setup -235.7 to
  -24.1 ps, hold -76.5 ps), so the netlist is that of the release.
* The final DEF holds 257,369 ``RECT`` entries, where that of the release
  held 1,247 (the via definitions alone): the patch wires are back.

Sign-off
--------

``SIGNOFF FAIL pontoise_asp (not signed off): 20 passed; failed: rtl,
routing, ir, drc, lvs; open: slack, clocks, electrical``

============ ===================== ===========================================
Check        Release 1.0           This run
============ ===================== ===========================================
routing      open: Min_Area and    every rule item passes (6 of 7 items); the
             corner-spacing        check fails only because an open row still
             markers, no patch     stood for it
drc          7 of 9 items fail     every deck item passes on the same 129
                                   windows (3 of 4 items); fails only on its
                                   stale open row
lvs          25 M2 wires missing   every item passes (7 of 8); fails only on
             from the GDS          its stale open row
ir           pass (stale row)      pass (stale row)
rtl          fail                  fail, the same 40 outputs
slack,       open                  open, the same figures (setup -30.3 ps,
clocks,                            hold -76.5 ps, port registers 101.1 ps,
electrical                         988 slew pins)
============ ===================== ===========================================

So the routing, drc and lvs failures of release 1.0 came from the patch
wires that the ECO's extraction dropped, and the ECO of d0b4ccf keeps
them. The open rows for routing, drc, lvs and ir are removed.

Not done
--------

This is not a release run: it started from the release clone's kept
stages, and the sign-off command judged it against the open rows of the
release run of the RTL freeze.
