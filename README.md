# Roseburg-SWC

Roseburg-SWC is the tag and replacement engine of an enterprise SSD's sector
write cache. The NVMe command processor and the flash back end look 32 KB
pages up in it, each on its own 64-bit valid/ready port. It holds 8,192 pages
in eight banks of 256 sets by four ways, replaces by stream ownership with
handoff and hot-set counters, sends dirty victims to the back end on a flush
port and freed buffer slots to the buffer manager on a release port. It is
one flat level, `roseburg_swc`, implemented in ASAP7 at 1.11 GHz (900 ps) with
24 SRAM macros and about 88,400 placed cells in an L-shaped outline.

![layout](runs/layout_small.png)

The picture shows the placed standard cells as a density map, the 24 macros
with their bank numbers, the pins by side and the notch of the L
(`runs/layout.png` is the large one).

## Targets and results

Every figure but the starting utilization comes from the layout of release
1.1 (commit 7722d07). "Sign-off" is the whole run `full-6` on that layout,
which printed SIGNOFF PASS with `--record` (`runs/signoff_full-6.rst`);
`make release` on a clean checkout of that commit with an empty build
folder ran the whole run `release-1.1` and the run with the release bars
`release-1.1-bars`, and both printed SIGNOFF PASS with the same figures
(`runs/release-1.1.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV | 900 ps | worst setup slack +32.3 ps (func SS) | sign-off `full-6` |
| setup goal | >= +15 ps at func SS | +32.3 ps, judged by the goals check | sign-off `full-6` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | worst +3.7 ps (func FF), +22.5 ps (func SS) | sign-off `full-6` |
| lookup latency, uncontended | <= 6 cycles | 5 | bench `+test=workload` in `full-6` |
| same-set operations | >= 1.0 per cycle | 1.000 | bench `+test=workload` in `full-6` |
| dual issue on different banks | >= 2.0 per cycle | 2.000 | bench `+test=workload` in `full-6` |
| alternating banks, queue-bound mix | reported | 2.000, 1.030 | bench `+test=workload` in `full-6` |
| SLVT share | <= 25% of cells | 13.4% (11,843 of 88,350) | `make check-slvt` on the final DEF |
| static IR drop per rail | <= 2.5% | 1.44% VDD, 1.56% VSS | sign-off `full-6` |
| power on the workload | about 105 mW (plan) | 163.2 mW, 141.1 mW of it in the macros, counted twice (75.5 mW Liberty, 65.6 mW configured) | sign-off `full-6`, `make power-split` |
| die area (goal) | <= 84,960 um2 | 84,960 um2 | sign-off `full-6` |
| starting utilization over the L | 62% | 62.0% (38,545 of 62,160 um2) | `outline_freeze` (flow of commit 2649908) |
| utilization over the L, placed | <= 72% | 64.2% at placement (39,903 um2, spares in); the flow's own report gives 64.0% at placement and 64.7% at the end (40,223 um2) | `make check-floorplan` in the CI dry run on 1ec08cb; flow reports |
| cells | about 82,000 | 78,437 synthesized, 88,350 placed | `make cell-breakdown` |
| hold cells | fewer than half of release 1.0's 10,923 | 512 | `make cell-breakdown`, `make hold-breakdown` (`runs/hold_cells.rst`) |
| flow timing against sign-off, 100 worst endpoints | within 5 ps | setup at SS worst -1.1 ps, mean -0.6 ps; hold at FF worst +0.2 ps | `make timing-correlation` on `full-6` (`runs/timing_correlation.rst`) |
| SRAM macros | 24 | 24 | `make cell-breakdown` |
| withdrawn 256x256 macro | none | none in the final netlist, placed DEF or GDS | `scripts/check_withdrawn.py` on the release 1.1 layout |
| scan | 16 chains | 15 on clk, 1 of 61 flops on reg_clk, in clock leaf order | `make check-scan` |
| SRAM clock lead over bank registers | 50 to 100 ps | 61.4 to 92.5 ps | `make check-clock-arrival` |
| spare cells | about 1% | 936: 1.09% of the 85,589 cells at placement, 1.06% of the 88,350 final ones | `make check-floorplan`, `make cell-breakdown` |

The 88,350 placed cells hold 76,867 of the synthesized ones (1,570 were
removed by repair, and 20,940 flops became scan flops) and 11,483 that the
flow added: 7,959 repair buffers and rebuilt gates (512 of them for hold,
6,735 rebuffering, 606 rebuilt gates, 106 slew repair), 1,239 scan enable,
test mode and scan output buffers, 972 clock tree cells, 365 port buffers,
12 tie cells and the 936 spare cells. Taps, end caps and fillers are not
counted (`make cell-breakdown`).

## Release 1.1

Release 1.1 is commit 7722d07. On a clean checkout of it, with an empty
build folder, `make release` ran the flow, the whole sign-off run
`release-1.1` and the project's own checks on the routed netlist, the run
with the release bars `release-1.1-bars`, then `make handoff` and the views'
read-back. Both sign-off runs printed SIGNOFF PASS (29 checks passed, five
not applicable), with the setup goal met, and `signoff/pending` is empty.
The final DEF is the one of the whole run `full-6` (`runs/signoff_full-6.rst`,
whose figures are in `runs/signoff.csv`), byte for byte. The record is
`runs/release-1.1.rst`; later commits change only documentation (the README, `doc/`,
`tools/README.rst`) and `runs/`. To rebuild it, check out 7722d07 (or a later commit of main) into
an empty folder, link `build` to an empty folder, and run `make release`.

`make handoff` writes the views to `build/handoff/`: the routed database and
its DEF, GDS (the SRAMs as empty cells), the abstract LEF, Liberty models at
SS and FF, the netlist, SPEF at SS and FF, SDC of `func` and `shift`, the
platform setup script with its list of memories, and the workload's latency
figures on the RTL and on the final netlist. `doc/integration.rst` names
each file with its stage and corner and says how chip integration should
read them. At release 1.1 the views read back in fresh timing sessions
within 1.0 ps of sign-off's port slacks at both corners, and the workload on
the final netlist gave the RTL's figures.

What changed from release 1.0, on the same RTL, outline, floorplan and
limits:

- The stages that judge the routed design (the ECO, its SRAM branch trim and
  the final reports) time on an extraction of their own in OpenROAD, which
  equals sign-off's parasitics. The layout tool's extraction had read the
  worst path 19.6 ps better than sign-off (`runs/timing_correlation.rst`).
- The setup margins before routing come from the measured error of the
  estimates against sign-off (`make estimate-error`): none at placement,
  10 ps on the global routes, 18 ps in the ECO; the hold margin is 3 ps, and
  the hold repair no longer pads ends that already meet it.
- After the clock tree each scan chain is put in clock leaf order, so that
  links between leaves fell from 16,095 to 1,537 (`runs/hold_cells.rst`).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| setup slack, func SS | +2.4 ps | +32.3 ps |
| hold slack, func FF | +12.0 ps | +3.7 ps |
| placed standard cells | 98,625 | 88,350 |
| hold cells | 10,923 | 512 |
| standard-cell area (sign-off) | 15,698 um2 | 14,942 um2 |
| utilization over the L, final | 65.9% | 64.7% |
| standard-cell power: internal, switching, leakage | 14.41, 7.20, 0.11 mW | 14.52, 7.30, 0.21 mW |
| clock tree, within the standard cells | 7.11 mW | 7.14 mW |
| static drop, VDD and VSS | 1.44%, 1.55% | 1.44%, 1.56% |
| SLVT share | 4.9% | 13.4% |
| wire length | 1,067,030 um | 1,131,960 um |

Release 1.0's figures are from its runs `release-1.0` and `full-4`
(`runs/release-1.0.rst`), release 1.1's from `full-6` and `release-1.1` (`runs/release-1.1.rst`).

## Release 1.0

Release 1.0 is commit 7485252, with setup met by +2.4 ps at SS and 10,923
hold cells. Its record is `runs/release-1.0.rst`; `git checkout 7485252`
and `make release` on a clean checkout with an empty build folder rebuild
it.

## Closed and open

Closed:

- specification, interface, integration notes, review table (R1 to R18, each
  with its test or run), protocol models
- RTL of every unit at full size (8 banks, 24 macros); a bench of twelve runs
  with its reference model, passing in both simulators; the mutant draw
  catches 28 of 30 over all modules and 19 of 20 in control logic
- constraints for both modes; the flow from synthesis to GDS with 936 spare
  cells for metal-only changes; timing met in both modes at all three
  corners, setup with +32.3 ps against the +15 ps goal
- DRC: the sign-off drc check passed in `full-6` with the note "the deck ran
  on 173 of the die's 864 windows; --seed draws others" and 236,082 markers
  in 17 rules that stock blocks break too, not judged; the same in
  `release-1.1` and `release-1.1-bars`, and the check alone with seeds 2 to
  8 on the same layout passed with the same note, 0 markers outside the
  stock rules in every run (`runs/drc_windows.rst`)
- static drop within 2.5% per rail from the bump sites; the power split and
  the macros' double count are in the specification's Power section
- hold cells broken down by stage, mode and corner, and path class, and cut
  from 10,923 to 512 at their causes (`runs/hold_cells.rst`)
- the flow's final timing within 1.1 ps of sign-off's at the 100 worst setup
  endpoints and within 0.2 ps at the 100 worst hold endpoints
  (`runs/timing_correlation.rst`)
- own checks (scan shift, four-state reset, SLVT share, SRAM clock lead,
  floorplan, spare cells and scan targets, withdrawn macro, feed points
  against the bump plan, layout gate, cell breakdown, hold breakdown, timing
  correlation), each shown failing on a bad input; equivalence of the final
  netlist with the RTL proved by the equivalence tool
- continuous integration runs the function checks beside the layout flow;
  on a clean checkout of commit 1ec08cb with an empty HOME it passed in 21
  minutes (function branch 13, layout branch 21), and its final DEF equals
  release 1.1's; later commits change only documentation and records

Open, and what each rests on:

- The drc check samples windows: each run checks 173 of the die's 864,
  drawn from its seed, so a window that none of the seeds drew was not
  checked (`runs/drc_windows.rst`).
- The 432 hold cells on port inputs, the largest class left, and the
  `flush_ready` paths that set the worst setup slack, come from the input
  constraints: every input has a minimum delay of 0 from the mean clock
  arrival, and the registers behind them are clocked later. A minimum input
  delay that chip integration confirms would remove them; the interface's
  constraints were not changed (`runs/hold_cells.rst`).
- The standard cells draw 0.31 mW more than in release 1.0 with 10% fewer
  cells: leakage doubled with the SLVT share (4.9% to 13.4%) and the wire
  length grew by 6%. The placement already holds 12.8% SLVT; why release
  1.0's later stages ended at 4.9% and where the extra wire lies was not
  traced.
- Three mutants that no port sequence can kill stay as misses of the bench
  (`tb/README.rst`), and the sign-off rtl check rests 5 of 65,738 compare
  points on 20,000 random cycles, which the own equivalence run proves.
- The SRAMs' timing and power views are typical only, so every figure on a
  path through a macro, and the macros' power, are estimates. Sign-off adds
  the configured per-macro figure on top of each macro's Liberty power, so
  power and drop count the macros twice (the drop with the configured
  figures alone is estimated at about 0.8%, `make power-split`).
- LVS traces metal and vias to the pins and extracts no device.
- `NETLIST` names the synthesized netlist that the flow starts from. Given
  on the command line to a target that depends on the flow (for example
  `make check-withdrawn NETLIST=build/flow/final.v`), it makes the flow start
  again from that netlist, which fails at the spare cell stage and leaves
  the earlier stages' databases overwritten. `make signoff` passes it only
  to `make own-checks`, which depends on no stage.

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
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools in use, with their versions |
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
| `make cell-breakdown`, `make power-split` | the origin of the placed cells; the power split of a sign-off run (`POWER_RUN=build/signoff/NAME`) |
| `make hold-breakdown` | the hold cells of the final layout by stage, mode and corner, path class and place |
| `make timing-correlation SIGNOFF_RUN=build/signoff/NAME` | the flow's final slack against a sign-off run's at the 100 worst endpoints, setup at SS and hold at FF |
| `make estimate-error SIGNOFF_RUN=build/signoff/NAME` | the placement and global-route estimates of the final layout against a sign-off run's parasitics |
| `make trace-path TRACE_ENDPOINT=pin` | one endpoint's worst setup path on the final layout in the flow's timer |
| `make check-floorplan` | the floorplan, spare cell and scan check of the placed design |
| `make own-checks` | scan shift, four-state reset, SLVT share and clock arrival on the layout |
| `make check-bad-inputs`, `check-own-bad-inputs` | every own check shown failing on its bad input |
| `make equiv` | equivalence of the last netlist with the RTL |
| `make model` | the two Murphi models (outside CI, about three minutes) |
| `make signoff` | a whole sign-off run on the final layout (into `build/signoff/roseburg_swc/`), then the own checks on it |
| `make release` | `make signoff`, the run with the release bars (into `build/signoff/release/`), `make handoff` and the read-back against the first run |

`build/` should be a link to a folder outside the checkout, since a full
build takes a few gigabytes. On 15 cores, `make release` took 2 hours 28
minutes for release 1.1 (three and a half hours for release 1.0). A whole sign-off run at 8 jobs needs up to 26 GB
of memory and the netlist bench of `make handoff` up to 29 GB, so no other
large job should run beside either.
