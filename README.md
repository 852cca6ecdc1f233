# Roseburg-SWC

Roseburg-SWC is the tag and replacement engine of an enterprise SSD's sector
write cache. The NVMe command processor and the flash back end look 32 KB
pages up in it, each on its own 64-bit valid/ready port. It holds 8,192 pages
in eight banks of 256 sets by four ways, replaces by stream ownership with
handoff and hot-set counters, sends dirty victims to the back end on a flush
port and freed buffer slots to the buffer manager on a release port. It is
one flat level, `roseburg_swc`, implemented in ASAP7 at 1.11 GHz (900 ps) with
24 SRAM macros and about 98,600 placed cells in an L-shaped outline.

![layout](runs/layout_small.png)

## Targets and results

Every figure but the starting utilization comes from release 1.0 (commit
7485252), built from a clean checkout with an empty build folder. "Sign-off" is the whole run of
`make signoff` at that commit (`release-1.0`), which printed SIGNOFF PASS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV | 900 ps | worst setup slack +2.4 ps (func SS) | sign-off `release-1.0` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | worst +12.0 ps (func FF) | sign-off `release-1.0` |
| lookup latency, uncontended | <= 6 cycles | 5 | bench `+test=workload` in `release-1.0` |
| same-set operations | >= 1.0 per cycle | 1.000 | bench `+test=workload` in `release-1.0` |
| dual issue on different banks | >= 2.0 per cycle | 2.000 | bench `+test=workload` in `release-1.0` |
| alternating banks, queue-bound mix | reported | 2.000, 1.030 | bench `+test=workload` in `release-1.0` |
| SLVT share | <= 25% of cells | 4.9% of 98,625 | `make check-slvt` at release 1.0 |
| static IR drop per rail | <= 2.5% | 1.44% VDD, 1.55% VSS | sign-off `release-1.0` |
| power on the workload | about 105 mW (plan) | 162.8 mW, 141.1 mW of it in the macros, counted twice (75.5 mW Liberty, 65.6 mW configured) | sign-off `release-1.0` |
| die area (goal) | <= 84,960 um2 | 84,960 um2 | sign-off `release-1.0` |
| starting utilization over the L | 62% | 62.0% (38,545 of 62,160 um2) | `outline_freeze` (flow of commit 2649908) |
| utilization over the L, placed | <= 72% | 64.2% (39,903 um2, spares in) | `make check-floorplan` |
| cells | about 82,000 | 78,437 synthesized, 98,625 placed | `make cell-breakdown` |
| SRAM macros | 24 | 24 | `make cell-breakdown` |
| withdrawn 256x256 macro | none | none in netlist or GDS | `make check-withdrawn` |
| scan | 16 chains | 15 of 1,399 to 1,400 flops on clk, 1 of 61 on reg_clk | `make check-scan` at release 1.0 |
| SRAM clock lead over bank registers | 50 to 100 ps | 66.9 to 98.3 ps | `make check-clock-arrival` at release 1.0 |
| spare cells | about 1% | 936, 0.95% of the placed cells | `make check-floorplan` |


The 98,625 placed cells hold 75,914 of the synthesized ones (2,523 were
removed by repair, and 20,940 flops became scan flops) and 22,711 that the
flow added: 19,188 repair buffers and rebuilt gates (10,923 of them for
hold), 1,238 scan enable and scan output buffers, 972 clock tree cells, 365
port buffers, 12 tie cells and the 936 spare cells. Taps, end caps and
fillers are not counted (`make cell-breakdown`).

## Release 1.0

Release 1.0 is commit 7485252. On a clean checkout of it, with an empty
build folder, `make release` ran the flow, the whole sign-off run
`release-1.0` and the project's own checks on the routed netlist, the run
with the release bars `release-1.0-bars`, then `make handoff` and the views'
read-back. Both sign-off runs printed SIGNOFF PASS (29 checks passed, five
not applicable), and `signoff/pending` is empty. The final DEF is the one of
the runs `full-4` and `drc-seed2` to `drc-seed8`, byte for byte.
The record is `runs/release-1.0.rst`.

`make handoff` writes the views to `build/handoff/`: the routed database and
its DEF, GDS (the SRAMs as empty cells), the abstract LEF, Liberty models at
SS and FF, the netlist, SPEF at SS and FF, SDC of `func` and `shift`, the
platform setup script with its list of memories, and the workload's latency
figures on the RTL and on the final netlist. `doc/integration.rst` names
each file with its stage and corner and says how chip integration should
read them. At release 1.0 the views read back in fresh timing sessions
within 2.0 ps of sign-off's port slacks at both corners, and the workload on
the final netlist gave the RTL's figures.

Closed at this release:

- specification, interface, integration notes, review table (R1 to R18, each
  with its test or run), protocol models
- RTL of every unit at full size (8 banks, 24 macros); a bench of twelve runs
  with its reference model, passing in both simulators; the mutant draw
  catches 28 of 30 over all modules and 19 of 20 in control logic
- DRC: the sign-off drc check passed with no marker outside the rules that
  stock blocks break, in the whole runs and with seeds 2 to 8 on the same
  layout; each run noted "the deck ran on 173 of the die's 864 windows;
  --seed draws others" (`runs/drc_windows.rst`)
- constraints for both modes; the flow from synthesis to GDS with 936 spare
  cells for metal-only changes; timing met in both modes at both corners
- static drop within 2.5% per rail from the bump sites; the power split and
  the macros' double count are in the specification's Power section
- own checks (scan shift, four-state reset, SLVT share, SRAM clock lead,
  floorplan, spare cells and scan targets, withdrawn macro, feed points
  against the bump plan, layout gate, cell breakdown), each shown
  failing on a bad input; equivalence of the final netlist with the RTL proved by the
  equivalence tool
- continuous integration runs the function checks beside the layout flow;
  on a clean checkout of commit 0745416 with an empty HOME it passed in 25
  minutes (1,470 s), and its final DEF equals release 1.0's; later commits
  change only scripts that CI does not run, and records

Open, and what each rests on:

- The drc check samples windows: each run checks 173 of the die's 864,
  drawn from its seed, so a window that none of the eight seeds drew was not
  checked (`runs/drc_windows.rst`).
- Setup is met by only +2.4 ps at SS. Bank 6's wire from its response
  selection to its response register by the hub is long and weakly driven,
  and the flow's timer reads that path 19.6 ps better than sign-off, so its
  repair stopped there. The flow's repair margin does not yet cover that gap
  (`runs/setup_margin_trace.rst`).
- Three mutants that no port sequence can kill stay as misses of the bench
  (`tb/README.rst`), and the sign-off rtl check rests 5 of 65,750 compare
  points on 20,000 random cycles, which the own equivalence run proves.
- The SRAMs' timing and power views are typical only, so every figure on a
  path through a macro, and the macros' power, are estimates. Sign-off adds
  the configured per-macro figure on top of each macro's Liberty power, so
  power and drop count the macros twice (the drop with the configured
  figures alone is estimated at about 0.8%).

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
| `make handoff` | the hand-off views under `build/handoff/`: routed database and DEF, GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF at SS and FF, SDC of `func` and `shift`, the platform set-up script with its list of memories, and the workload figures on the RTL and the final netlist |
| `make handoff-readback` | the views read back in fresh timing sessions and compared with a sign-off run |
| `make cell-breakdown`, `make power-split` | the origin of the placed cells; the power split of a sign-off run |
| `make trace-path TRACE_ENDPOINT=pin` | one endpoint's worst setup path on the final layout in the flow's timer |
| `make check-floorplan` | the floorplan, spare cell and scan check of the placed design |
| `make own-checks` | scan shift, four-state reset, SLVT share and clock arrival on the layout |
| `make check-bad-inputs`, `check-own-bad-inputs` | every own check shown failing on its bad input |
| `make equiv` | equivalence of the last netlist with the RTL |
| `make model` | the two Murphi models (outside CI, about three minutes) |
| `make signoff` | a whole sign-off run on the final layout (into `build/signoff/roseburg_swc/`), then the own checks on it |
| `make release` | `make signoff`, the run with the release bars (into `build/signoff/release/`), `make handoff` and the read-back against the first run |

`build/` should be a link to a folder outside the checkout, since a full
build takes a few gigabytes. On 15 cores, `make release` took three and a
half hours for release 1.0. A whole sign-off run at 8 jobs needs up to 26 GB
of memory and the netlist bench of `make handoff` up to 29 GB, so no other
large job should run beside either.
