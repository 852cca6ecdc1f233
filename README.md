# Roseburg-SWC

Roseburg-SWC is the tag and replacement engine of an enterprise SSD's sector
write cache. The NVMe command processor and the flash back end look 32 KB
pages up in it, each on its own 64-bit valid/ready port. It holds 8,192 pages
in eight banks of 256 sets by four ways, replaces by stream ownership with
handoff and hot-set counters, sends dirty victims to the back end on a flush
port and freed buffer slots to the buffer manager on a release port. A
register bit can turn it into a write-through cache, in which a WRITE that
misses takes no way. It is one flat level, `roseburg_swc`, implemented in
ASAP7 at 1.11 GHz (900 ps) with 24 SRAM macros and about 88,400 placed cells
in an L-shaped outline.

![layout](runs/layout_small.png)

The picture shows the placed standard cells as a density map, the 24 macros
with their bank numbers, the pins by side and the notch of the L, and marks
in cyan the 68 spare cells that release 1.2's metal-only ECO used
(`runs/layout.png` is the large one).

## Targets and results

Every figure but the starting utilization comes from the layout of release
1.2 (commit b899582), which is release 1.1's layout with the metal-only ECO of
write-through mode. "Sign-off" is the whole run `full-8` on that layout,
which printed SIGNOFF PASS with `--record` (`runs/signoff_full-8.rst`);
`make release` on a clean checkout of that commit with an empty build
folder ran the whole run `release-1.2` and the run with the release bars
`release-1.2-bars` (both printed SIGNOFF PASS with the same figures, `runs/release-1.2.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV | 900 ps | worst setup slack +32.0 ps (func SS) | sign-off `full-8` |
| setup goal | >= +15 ps at func SS | +32.0 ps, judged by the goals check | sign-off `full-8` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | worst +3.7 ps (func FF), +22.5 ps (func SS) | sign-off `full-8` |
| frozen layout | base layers, placement, pins, pin order, outline, ports and clock tree of release 1.1 | unchanged; 17 spare flops renamed, 0 cells moved or resized, 128 nets routed again | sign-off `full-8` (frozen check) |
| equivalence | ECO'd netlist equal to the patched RTL | proved | sign-off `full-8` (equiv, rtl), `make equiv-eco` |
| write-through mode | as specified | 13 of 13 runs pass on the patched RTL, `+test=write_through` among them | `make bench-eco`; sign-off `full-8` (bench, coverage, mutants) |
| lookup latency, uncontended | <= 6 cycles | 5 | bench `+test=workload` in `full-8` |
| same-set operations | >= 1.0 per cycle | 1.000 | bench `+test=workload` in `full-8` |
| dual issue on different banks | >= 2.0 per cycle | 2.000 | bench `+test=workload` in `full-8` |
| alternating banks, queue-bound mix | reported | 2.000, 1.030 | bench `+test=workload` in `full-8` |
| SLVT share | <= 25% of cells | 13.4% (11,843 of 88,350) | `make own-checks-eco` on the final DEF |
| static IR drop per rail | <= 2.5% | 1.44% VDD, 1.55% VSS | sign-off `full-8` |
| power on the workload | about 105 mW (plan) | 163.2 mW, 141.1 mW of it in the macros, counted twice (75.5 mW Liberty, 65.6 mW configured) | sign-off `full-8`, `make power-split` |
| die area (goal) | <= 84,960 um2 | 84,960 um2 | sign-off `full-8` |
| starting utilization over the L | 62% | 62.0% (38,545 of 62,160 um2) | `outline_freeze` (flow of commit 2649908) |
| utilization over the L, placed | <= 72% | 64.0% at placement and 64.7% at the end (40,223 um2), the same as release 1.1 | flow reports |
| cells | about 82,000 | 78,437 synthesized (release 1.1's RTL), 78,619 (the patched RTL), 88,350 placed | sign-off `full-8`, `make cell-breakdown` on release 1.1 |
| hold cells | fewer than half of release 1.0's 10,923 | 512, as release 1.1 | `make hold-breakdown` (`runs/hold_cells.rst`) |
| flow timing against sign-off | within 5 ps | final stage of the ECO +31.6 ps setup at SS, +3.8 ps hold at FF, against sign-off's +32.0 and +3.7 | `make eco-finish`, sign-off `full-8` |
| SRAM macros | 24 | 24 | `make cell-breakdown` |
| withdrawn 256x256 macro | none | none in the final netlist, placed DEF or GDS | `scripts/check_withdrawn.py` in `make handoff` |
| scan | 16 chains | 15 on clk, 1 of 61 flops on reg_clk, all shifting through | `make own-checks-eco` |
| SRAM clock lead over bank registers | 50 to 100 ps | 61.6 to 92.5 ps | `make own-checks-eco` |
| spare cells | about 1% | 936 placed by release 1.1; release 1.2 used 68, 724 logic spares and 144 ties are left | `runs/eco-1.2.rst` |

## Release 1.2

Release 1.2 is commit b899582: the write-through mode (register `CONTROL` at
0x005, revision 2 in `ID`) as a metal-only ECO of release 1.1. Release 1.1's
cells, their places and fill stay as they are; 68 of its 936 spare cells
carry the change, and 120 nets were routed again, on the M1 to M7 and V1 to
V6 masks. The RTL and testbench of release 1.1 stay in `rtl/` and `tb/`, so
that the flow rebuilds release 1.1's layout byte for byte; the change is the
patch `eco/rtl.patch`, with its reason in the specification (section Release
1.2: write-through mode), and the bench's change is `eco/bench.patch`. The
ECO is one scripted stage on release 1.1's database (`eco/`,
`runs/eco-1.2.rst`), and sign-off reads it with `signoff/roseburg_swc_eco.toml`,
whose `[frozen]` table holds the base layers, placement, pins, pin order,
outline, ports and clock tree to release 1.1's.

On a clean checkout of b899582 with an empty build folder, `make release`
rebuilt release 1.1's layout (its final DEF has release 1.1's digest), made
the ECO (its final DEF equals the one of `full-8` byte for byte), ran the
whole run `release-1.2`, the own checks and the equivalence run on the ECO'd
layout (EQUIVALENT), the run with the release bars `release-1.2-bars`, then
`make handoff` and the views' read-back. Both sign-off runs printed SIGNOFF
PASS (30 checks passed, the frozen check among them, four not applicable),
with the setup goal met, and `signoff/pending` is empty. The record is
`runs/release-1.2.rst`; later commits change only documentation and `runs/`.
To rebuild it, check out b899582 (or a later commit of main) into an empty
folder, link `build` to an empty folder, and run `make release`.

`make handoff` writes release 1.2's views to `build/handoff/`: the routed
database and its DEF, GDS (the SRAMs as empty cells), the abstract LEF,
Liberty models at SS and FF, the netlist, SPEF at SS and FF, SDC of `func`
and `shift`, the platform setup script with its list of memories, and the
workload's latency figures on the RTL and on the final netlist.
At release 1.2 the views read back in fresh timing sessions within 1.0 ps of
sign-off's port slacks at both corners, and the workload on the final
netlist gave the RTL's figures. Against release 1.1, the LEF is the same pin for pin,
the Liberty arcs moved by under 1 ps but for a few scan arcs (at most 5.6 ps),
the SDC is the same, and the GDS changed on M1 to M7 and V1 to V6
(`doc/integration.rst`, Release 1.2 against release 1.1).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| setup slack, func SS | +32.3 ps | +32.0 ps |
| hold slack, func FF | +3.7 ps | +3.7 ps |
| spare cells used, left | 0, 936 | 68, 868 (724 logic spares, 144 ties) |
| placed standard cells | 88,350 | 88,350 |
| nets routed again | | 120 by the ECO stage (128 counted by the frozen check) |
| masks changed | | 13: M1 to M7 and V1 to V6 |
| power on the workload | 163.2 mW | 163.2 mW |
| static drop, VDD and VSS | 1.44%, 1.56% | 1.44%, 1.55% |
| wire length | 1,131,960 um | 1,133,796 um |

Release 1.1's figures are from `full-6` (`runs/signoff_full-6.rst`), release
1.2's from `full-8` (`runs/signoff_full-8.rst`) and the ECO record.

## Release 1.1

Release 1.1 is commit 7722d07, a new layout on release 1.0's RTL with the
flow timing on sign-off's parasitics, the setup goal of +15 ps and the hold
cells cut at their causes (512 hold cells, setup +32.3 ps at SS). Its record
is `runs/release-1.1.rst`, with the whole run `full-6`
(`runs/signoff_full-6.rst`). The current tree's flow rebuilds its layout as
the start of release 1.2, and `git checkout 7722d07` and `make release` on a
clean checkout with an empty build folder rebuild the release itself.

## Release 1.0

Release 1.0 is commit 7485252, with setup met by +2.4 ps at SS and 10,923
hold cells. Its record is `runs/release-1.0.rst`; `git checkout 7485252`
and `make release` on a clean checkout with an empty build folder rebuild
it.

## Closed and open

Closed:

- specification, interface, integration notes, review table (R1 to R25, each
  with its test or run), protocol models
- write-through mode: specified where requests meet, at mode changes and
  resets; the change and the plan of its gates reviewed before the RTL (R19,
  R20) and its own cases in the review table (R21 to R25); the RTL change as
  a patch; the reference model and the run `+test=write_through`
  (24 mode changes under two-port traffic with hot sets, queued victims and
  WRITEs in flight); 13 of 13 runs pass on the patched RTL and 12 of 12 on
  release 1.1's
- the ECO on spare cells and new metal only, with the joined nets found by
  function and each proved; frozen check passed, equivalence proved by
  sign-off and by the equivalence tool; masks M1 to M7 and V1 to V6
- timing met in both modes at all three corners, setup with +32.0 ps
  against the +15 ps goal; hold +3.7 ps at func FF
- DRC: the sign-off drc check passed in `full-8` with the note "the deck
  ran on 173 of the die's 864 windows; --seed draws others" and 236,136
  markers in 17 rules that stock blocks break too, not judged, and 0 markers
  outside them; the same in `release-1.2` and `release-1.2-bars`, and the
  check alone with seeds 2 to 4 on release 1.2's layout (seeds 2 to 8 on
  release 1.1's) passed the same way (`runs/drc_windows.rst`)
- static drop within 2.5% per rail from the bump sites; the power split and
  the macros' double count are in the specification's Power section
- own checks (scan shift, four-state reset, SLVT share, SRAM clock lead,
  floorplan, spare cells and scan targets, withdrawn macro, feed points
  against the bump plan, layout gate, cell breakdown, hold breakdown, timing
  correlation, the ECO's start check and mask comparison), each shown failing
  on a bad input
- a netlist named on make's command line can no longer restart the flow:
  `NETLIST` there stops make with a message, and the checks take
  `CHECK_NETLIST` (`make check-withdrawn NETLIST=build/flow/final.v` now stops
  before any stage runs, and the final DEF keeps release 1.1's digest)
- continuous integration runs the function checks of both releases beside
  the layout flow and the ECO; on a clean checkout of commit b899582
  with an empty HOME it passed in 16 minutes (function branch 13, layout
  branch 16), beside the release build; release 1.1's DEF it rebuilt has
  release 1.1's digest and its ECO'd DEF equals the one signed off

Open, and what each rests on:

- Sign-off's bench check takes twelve runs at most, so `+test=write_through`
  joins sign-off as an extra bench: the coverage and mutants checks of a
  whole run also run it, while the bench check and the release bars do not
  count it. `make test` (`make bench-eco`) and CI judge all 13 runs.
- The drc check samples windows: each run checks 173 of the die's 864,
  drawn from its seed, so a window that none of the seeds drew was not
  checked (`runs/drc_windows.rst`).
- The 432 hold cells on port inputs, the largest class left, and the
  `flush_ready` paths that set the worst setup slack, come from the input
  constraints: every input has a minimum delay of 0 from the mean clock
  arrival, and the registers behind them are clocked later. A minimum input
  delay that chip integration confirms would remove them; the interface's
  constraints were not changed (`runs/hold_cells.rst`).
- The standard cells of release 1.1 draw 0.31 mW more than in release 1.0
  with 10% fewer cells (leakage with the SLVT share, 4.9% to 13.4%, and 6%
  more wire); why release 1.0's later stages ended at 4.9% and where the
  extra wire lies was not traced.
- The spares beside the register file are nearly used up: `spare_hub_4_0`
  keeps 7 and `spare_hub_4_1` 8 (no buffer, no flop), so a further change
  there would reach 40 um or more to the next hub clusters.
- In the hand-off timing models, the clock-to-output arc of `scan_out[4]`
  moved by 5.6 ps at SS and 2.8 ps at FF between release 1.1 and 1.2, more than any other arc;
  its cause was not traced.
- Three mutants survive as misses of the bench (`tb/README.rst`), and
  the sign-off rtl check rests 5 of 65,775 compare points on 20,000 random
  cycles, which the own equivalence run proves.
- The SRAMs' timing and power views are typical only, so every figure on a
  path through a macro, and the macros' power, are estimates. Sign-off adds
  the configured per-macro figure on top of each macro's Liberty power, so
  power and drop count the macros twice (the drop with the configured
  figures alone is estimated at about 0.8%, `make power-split`).
- LVS traces metal and vias to the pins and extracts no device.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.1, one module per file; `swc_pkg.sv` holds the shared words |
| `eco/` | release 1.2: the RTL and bench patches, the ECO stage and its joins, masks and timing scripts, and the design file of the patched copy |
| `model/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench of release 1.1 and its transaction-level reference model (release 1.2's is `eco/bench.patch` on it) |
| `tests/` | test inputs of the project (`tests/cases/`) and the benches of the own checks |
| `murphi/` | the message-level and cycle-level protocol models (`make model`) |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | platform setup and the layout stages, as OpenROAD Tcl |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools in use, with their versions |
| `signoff/` | the sign-off configurations (release 1.2's ECO, release 1.1's layout, and the part they share), the locked limits and the list of open items |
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

which builds and runs, in Verilator, release 1.1's twelve testbench runs on
its RTL and release 1.2's thirteen on the patched copy, and the four-state
reset check of both. Other targets:

| Target | Result |
|---|---|
| `make synth`, `place`, `cts`, `route`, `eco`, `finish` | release 1.1's flow up to that stage, under `build/flow/` |
| `make eco-finish` | release 1.2: release 1.1's final DEF checked against its digest, the patched RTL synthesized, the write-through ECO, its extraction, final database, GDS and pictures, under `build/eco/` |
| `make eco-masks`, `make eco-joined-paths` | the layers that the ECO changed; slack through the joined pins before and after the ECO |
| `make bench-eco`, `make equiv-eco`, `make own-checks-eco` | release 1.2's bench, equivalence of the ECO'd netlist with the patched RTL, and the own checks on the ECO'd layout |
| `make handoff` | the hand-off views under `build/handoff/`: routed database and DEF, GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF at SS and FF, SDC of `func` and `shift`, the platform set-up script with its list of memories, and the workload figures on the RTL and the final netlist |
| `make handoff-readback` | the views read back in fresh timing sessions and compared with a sign-off run |
| `make cell-breakdown`, `make power-split` | the origin of the placed cells; the power split of a sign-off run (`POWER_RUN=build/signoff/NAME`) |
| `make hold-breakdown` | the hold cells of the final layout by stage, mode and corner, path class and place |
| `make timing-correlation SIGNOFF_RUN=build/signoff/NAME` | the flow's final slack against a sign-off run's at the 100 worst endpoints, setup at SS and hold at FF |
| `make estimate-error SIGNOFF_RUN=build/signoff/NAME` | the placement and global-route estimates of the final layout against a sign-off run's parasitics |
| `make trace-path TRACE_ENDPOINT=pin` | one endpoint's worst setup path on the final layout in the flow's timer |
| `make check-floorplan` | the floorplan, spare cell and scan check of the placed design |
| `make own-checks` | scan shift, four-state reset, SLVT share and clock arrival on release 1.1's layout (`CHECK_NETLIST` names the netlist to shift) |
| `make check-bad-inputs`, `check-own-bad-inputs`, `check-eco-bad-inputs` | every own check shown failing on its bad input |
| `make equiv` | equivalence of the last netlist with the RTL |
| `make model` | the two Murphi models (outside CI, about three minutes) |
| `make signoff` | a whole sign-off run on release 1.2's layout (into `build/signoff/roseburg_swc_eco/`), then the own checks and the equivalence run on it |
| `make release` | `make signoff`, the run with the release bars (into `build/signoff/release/`), `make handoff` and the read-back against the first run |

`build/` should be a link to a folder outside the checkout, since a full
build takes a few gigabytes. On 15 cores, `make release` took 1 hour 42
minutes for release 1.2, with the CI dry run beside its first 17 minutes (2
hours 28 minutes for release 1.1, three and a half hours for release 1.0). A
whole sign-off run at 8 jobs needs up to 26 GB of memory and the netlist
bench of `make handoff` up to 29 GB, so no other large job should run beside
either.
