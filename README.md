# Roseburg-SWC

Roseburg-SWC is the tag and replacement engine of an enterprise SSD's sector
write cache. The NVMe command processor and the flash back end look 32 KB
pages up in it, each on its own 64-bit valid/ready port. It holds 8,192 pages
in eight banks of 256 sets by four ways, replaces by stream ownership with
handoff and hot-set counters, sends dirty victims to the back end on a flush
port and freed buffer slots to the buffer manager on a release port. It is
one flat level, `roseburg_swc`, implemented in ASAP7 at 1.11 GHz (900 ps) with
24 SRAM macros and about 100,600 placed cells in an L-shaped outline.

![layout](runs/layout_small.png)

## Status

The RTL is frozen and the outline is set from it (62,160 um2 L, bounding box
240 x 354 um, 84,960 um2). The design is **signed off**: the whole sign-off
run `full-3` printed SIGNOFF PASS (29 checks passed, 5 not applicable) on the
routed layout of the flow of commit c682087, and the project's own scripts
passed on the same layout. A clean checkout rebuilds that layout exactly (the
continuous-integration script's final DEF is identical to the signed-off one).
`signoff/pending` is empty.

Closed:

- specification, interface, integration notes, review table (R1 to R18, each
  with its test or run), protocol models
- RTL of every unit at full size (8 banks, 24 macros); bench of twelve runs
  with its reference model, passing in both simulators; the mutant draw
  catches 26 of 30 over all modules and 16 of 20 in control logic
- constraints for both modes; flow from synthesis to GDS and hand-off views;
  routed timing met in both modes at both corners by sign-off (`full-3`)
- static drop: 1.44% on VDD and 1.55% on VSS against 2.5%, from the bump
  sites (`full-2`, grid in `runs/ir_grid.rst`); DRC with no marker outside
  the rules that stock blocks break (`full-3`, 173 of 864 windows)
- own checks (scan shift, four-state reset, SLVT share, SRAM clock lead,
  floorplan and scan targets, withdrawn macro, feed points against the bump
  plan, layout gate), each shown failing on a bad input; equivalence of the
  final netlist with the RTL

Open:

- eight mutants survive the bench in run `full-3` (four of 30 over all
  modules, four of 20 in control logic); the draw passes its bars, but each
  survivor still wants a test that kills it
- continuous integration takes about 54 minutes, against the 30 aimed at
- the SRAMs' timing and power views are typical only, so every figure on a
  path through a macro, and the macros' 141 mW, are estimates

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV | 900 ps | worst setup slack +16.3 ps (func SS) | sign-off `full-2` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | worst +10.9 ps (func FF), +25.8 ps at SS | sign-off `full-2` |
| lookup latency, uncontended | <= 6 cycles | 5 | bench `+test=workload` |
| same-set operations | >= 1.0 per cycle | 1.000 | bench `+test=workload` |
| dual issue on different banks | >= 2.0 per cycle | 2.000 | bench `+test=workload` |
| alternating banks, queue-bound mix | reported | 2.000, 1.030 | bench `+test=workload` |
| SLVT share | <= 25% of cells | 9.6% of 100,550 | `make check-slvt` |
| static IR drop per rail | <= 2.5% | 1.44% VDD, 1.55% VSS | sign-off `full-2` |
| power on the workload | about 105 mW (plan) | 162.8 mW, 141 mW of it in the macros | sign-off `full-2` |
| starting utilization over the L | 62% | 62.0% (38,545 of 62,160 um2) | `outline_freeze` |
| cells | about 82,000 | 78,125 synthesized, 100,550 placed | sign-off `full-2` |
| SRAM macros | 24 | 24 | floorplan-only run |
| withdrawn 256x256 macro | none | none in netlist or GDS | `make check-withdrawn` |
| scan | 16 chains | 15 of 1,391 to 1,392 flops on clk, 1 of 61 on reg_clk | `make check-scan` |
| SRAM clock lead over bank registers | 50 to 100 ps | 59.0 to 95.2 ps | `make check-clock-arrival` |

The RTL of every figure is that of commit b84ce34, which has not changed
since. Sign-off `full-2` and `full-3` and the own checks ran on the layout of
the flow as committed in c682087, built at 8 threads (`full-3` gave the same
figures within the record's 2%), and
`outline_freeze` on the flow of commit 2649908. The records are in `runs/`,
with the first whole run (`full-1`, on the outline from before the freeze) in
`runs/signoff_full-1.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `swc_pkg.sv` holds the shared words |
| `model/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench and its transaction-level reference model |
| `tests/` | test inputs of the project (`tests/cases/`) and the benches of the own checks |
| `murphi/` | the message-level and cycle-level protocol models (`make model`) |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | platform setup and the layout stages, as OpenROAD Tcl |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts and the layout picture |

## Tools

The build needs the installed `signoff` command (the project's sign-off), the
team's synthesis, layout, simulation and equivalence tools (see
`tools/README.rst` for versions and which runs each step), OpenROAD, KLayout,
Verilator, Python 3 and, for `make model` only, rumur. The ASAP7 kit comes
from the installed flow scripts; the setup script makes a run-time copy of it
under `build/` without the withdrawn 256x256 macro.

## Building and testing

The test command is

    make test

which builds and runs the twelve testbench runs in Verilator and the own
checks that need no layout. Other targets:

| Target | Result |
|---|---|
| `make synth`, `place`, `cts`, `route`, `eco`, `finish` | the flow up to that stage, under `build/flow/` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC under `build/handoff/` |
| `make check-floorplan` | the floorplan and scan check of the placed design |
| `make own-checks` | scan shift, four-state reset, SLVT share and clock arrival on the layout |
| `make check-bad-inputs`, `check-own-bad-inputs` | every own check shown failing on its bad input |
| `make equiv` | equivalence of the last netlist with the RTL |
| `make model` | the two Murphi models (outside CI, about three minutes) |
| `make signoff` | a whole sign-off run on the final layout |

`build/` should be a link to a folder outside the checkout, since a full
build takes a few gigabytes.
