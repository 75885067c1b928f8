# Pontoise-ASP

Pontoise-ASP is the attribute spill packer of a console GPU shader engine.
Mesh-shader attribute vectors that overflow the on-chip attribute ring enter
at one 256-bit vector per cycle, are delta and zigzag coded per component in
eight pack lanes, staged in sixteen 256x64 SRAM banks and written in meshlet
order to a ring in memory over a 256-bit AXI4 manager. The rasterizer refetches
a meshlet by tag through four landing banks and four unpack lanes, and frees it
when done. APB on its own clock configures the ring. The block targets ASAP7
at 1.0 GHz, flat, with 22 SRAM macros.

![Placed layout](runs/place.png)

The picture is the placed design of the frozen RTL (after timing repair),
described in `runs/place_freeze.rst`.

## Status

The design is **not signed off**. The RTL, the testbench, the reference model,
the ring protocol models and the flow through global route are in place, and
the detailed route, ECO, final and GDS stages run from `make`. No routed
database, GDS or complete sign-off run has been recorded yet. The flat
detailed route needs more than this machine's 47 GB in one session: its
first pass peaks at 46 GB and the second was stopped at 46.6 GB. Removing
the synthesis buffers and restitching scan by clock leaf took the instances
from 151,448 to 139,928 but did not lower the router's memory
(`runs/full_pass.rst`). The route stage therefore stops after the first
pass, which wrote the first routed database (45,136 router violations), and
the ECO stage repairs the markers in a session of its own. That session was
killed out of memory too (49 GB), although it had only 2,235 nets to route.

**RTL freeze: commit 8d7d315.** Later changes to `rtl/` need a reason tied to
a failed check. At freeze the floorplan stage gives a core of 271.728 x
218.160 um (59,280.2 um2, 53.6% utilization) in a die of 276.048 x 222.480 um
(61,415.2 um2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress rate at 2:1 compression | 1000 per 1000 cycles | 1000 | `signoff --only bench`, commit 8d7d315 |
| Bench runs passing | all | 11 of 11 (15 of 15 items) | `signoff --only bench`, commit 8d7d315 |
| Line and branch coverage | 90% and 90% | pass (3 of 3 items) | `signoff --only coverage`, commit 8d7d315; in CI |
| Mutants caught | 85% of 30, 70% of 20 | pass, 6 survivors listed below | `signoff --only mutants`, commit 8d7d315 |
| Drain access, every bank | at most 5 cycles | 4 cycles (RTL), 4 register stages (synthesized netlist) | `tests/drain_latency/run.sh`, commit 8d7d315 |
| Synthesized cells | at most 144,000 | 122,346 | `runs/place_freeze.rst` |
| Utilization at the outline | 54% | 54.10% (synthesized netlist with scan flops, taps and macros in the floorplan's core) | `scripts/check_utilization.tcl` on 8d7d315 |
| Setup at the slow corner after placement | about -50 ps at this stage | -56.3 ps, TNS -10.3 ns (ideal clocks) | `runs/place_freeze.rst` |
| Hold at the fast corner after placement | no negative slack | -9.6 ps at the SRAM inputs (ideal clocks) | `runs/place_freeze.rst` |
| Scan shift through every chain | all 16 | 16 of 16 (placement of the frozen RTL) | `scripts/scan_shift/run.sh` on `3_place.odb` of 8d7d315 |
| Reset from a random start | clean idle | pass from all ones and three seeds (synthesized netlist of 8d7d315) | `scripts/gate_reset/run.sh` |
| Idle ratio | at most 15% | 7.38% (placement of the frozen RTL, no clock tree) | `scripts/idle_power/run.sh` on `3_place.odb` of 8d7d315 |
| Setup at the slow corner after global route | no negative slack | -432.9 ps, TNS -248.4 ns (scan-out paths left unbuffered until the ECO) | `runs/full_pass.rst` |
| Clock tree, clk at the slow corner | port registers near the mean | 628.7 ps insertion, 102.8 ps skew, ports within 49.2 ps of the mean (global route) | `runs/full_pass.rst` |
| SLVT share, static IR, DRC, LVS | see the specification | not measured yet | |

The worst setup paths after placement run from the `axi_wready` input to the
256 W data flops (`runs/place_freeze.rst`). Mutant survivors: the refetch
`take_pointer` (no stimulus found that reaches it), three clock-gate enables
stuck open (no effect at the ports, only on power), the W pop during a
quiesce and the ingress ready reset value (no effect at the ports that the
specification constrains).

Every open item stands in `signoff/pending` with its figure or reason.
CI passes in about 15 minutes on a fresh clone (commit 11e6b7c); it places without the timing-driven passes,
which the release build keeps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file; `rtl/models/` holds simulation models of the SRAMs and the clock gate |
| `tb/` | Self-checking top-level testbench and L2 memory model |
| `model/` | Bit-exact reference model, test-case generator and the Murphi models of the spill ring |
| `tests/` | Unit benches, the drain latency test and the cases they read |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | Floorplan, SLVT, utilization, scan shift, four-state and idle power checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Design plan, interface specification and design review |
| `runs/` | Run records, report excerpts and layout pictures |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 kit with its fakeram
macros, and the `signoff` command, which is the project's sign-off. Only a
SIGNOFF PASS from `signoff run signoff/pontoise_asp.toml` is signed off.
`make model` also needs rumur from Debian. The scripts under `scripts/` and
`tests/` check what the sign-off command does not measure: drain latency,
scan shift, idle power, utilization, the SLVT share and the four-state reset
behaviour.

## Use

```
make synth            # ORFS synthesis at the slow corner
make global-place     # floorplan, macros, pins, grid, taps, scan, global placement
make place            # timing repair after global placement
make gds              # clock tree, global and detailed route, ECO, final stage, GDS
make own-checks       # drain latency, four-state, random-start reset, scan shift, idle power, utilization, SLVT
make model            # Murphi models of the spill ring (outside CI)
make signoff          # the whole sign-off run
bash .ci/run          # what CI runs
```

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through global placement,
the early sign-off checks on the placed database and the floorplan check.
CI places with `PLACE_EFFORT=quick`, which leaves out the timing-driven and
routability-driven passes of global placement.
`build/` may be a link to a folder elsewhere; the stages rerun when the
content of their inputs changes.
