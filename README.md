# Roseburg-SWC

Roseburg-SWC is the tag and replacement engine of an enterprise SSD's sector
write cache. The NVMe command processor and the flash back end look 32 KB
pages up in it, each on its own 64-bit valid/ready port. It holds 8,192 pages
in eight banks of 256 sets by four ways, replaces by stream ownership with
handoff and hot-set counters, sends dirty victims to the back end on a flush
port and freed buffer slots to the buffer manager on a release port. It is
one flat level, `roseburg_swc`, implemented in ASAP7 at 1.11 GHz (900 ps) with
24 SRAM macros and about 95,000 placed cells in an L-shaped outline.

![layout](runs/layout_small.png)

STATUS_PLACEHOLDER

## Targets and results

TABLE_PLACEHOLDER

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
