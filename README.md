# Roseburg-SWC

Roseburg-SWC is the tag and replacement engine of an enterprise SSD's sector
write cache. The NVMe command processor and the flash back end look 32 KB
pages up in it, each on its own 64-bit valid/ready port. It holds 8,192 pages
in eight banks of 256 sets by four ways, replaces by stream ownership with
handoff and hot-set counters, sends dirty victims to the back end on a flush
port and freed buffer slots to the buffer manager on a release port. A
register bit can turn it into a write-through cache, in which a WRITE that
misses takes no way. It is one flat level, `roseburg_swc`, implemented in
ASAP7 at 1.11 GHz (900 ps) with 24 SRAM macros and about 87,600 placed cells
in an L-shaped outline.

![layout](runs/layout_small.png)

The picture shows the placed standard cells of release 1.3 as a density map,
the 24 macros with their bank numbers, the pins by side and the notch of the
L (`runs/layout.png` is the large one).

## Targets and results

Every figure but the starting utilization comes from the layout of release
1.3, commit 1199a1b, which the flow builds from the RTL in `rtl/` (final DEF
sha256 b14ac6a8...). "Sign-off" is the whole run `full-10` on that layout,
which printed SIGNOFF PASS with `--record` (`runs/signoff_full-10.rst`);
`make release` on a clean checkout of that commit with an empty build folder
rebuilt the same DEF and ran the whole run `release-1.3` and the run with
the release bars `release-1.3-bars` (both printed SIGNOFF PASS with the same
figures, `runs/release-1.3.rst`). Later commits change only documentation,
`runs/` and the bench's notes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV | 900 ps | worst setup slack +26.9 ps (func SS) | sign-off `full-10` |
| setup goal | >= +15 ps at func SS | +26.9 ps, judged by the goals check | sign-off `full-10` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | worst +1.8 ps (func FF), +3.3 ps (func SS) | sign-off `full-10` |
| equivalence | final netlist equal to the RTL | proved | sign-off `full-10` (equiv, rtl), `make equiv` (EQUIVALENT) |
| function | as specified | 15 of 15 runs pass, `+test=reset_ack` and `+test=flush_pin` among them | `make test`; sign-off `full-10` (bench, coverage, mutants) |
| lookup latency, uncontended | <= 6 cycles | 5 | bench `+test=workload` in `full-10` |
| same-set operations | >= 1.0 per cycle | 1.000 | bench `+test=workload` in `full-10` |
| dual issue on different banks | >= 2.0 per cycle | 2.000 | bench `+test=workload` in `full-10` |
| alternating banks, queue-bound mix | reported | 2.000, 1.030 | bench `+test=workload` in `full-10` |
| SLVT share | <= 25% of cells | 8.0% (6,978 of 87,561) | `make own-checks` on the final DEF |
| static IR drop per rail | <= 2.5% | 1.44% VDD, 1.55% VSS | sign-off `full-10` |
| power on the workload | about 105 mW (plan) | 163.4 mW, 141.1 mW of it in the macros, counted twice (75.5 mW Liberty, 65.6 mW configured) | sign-off `full-10`, `make power-split` |
| die area (goal) | <= 84,960 um2 | 84,960 um2 | sign-off `full-10` |
| starting utilization over the L | 62% | 62.0% (38,545 of 62,160 um2) | `outline_freeze` (flow of commit 2649908) |
| utilization over the L, placed | <= 72% | 64.1% at placement and 64.7% at the end (40,229 um2) | flow reports |
| cells | about 82,000 | 77,725 synthesized, 87,561 placed | sign-off `full-10`, `make cell-breakdown` |
| hold cells | fewer than half of release 1.0's 10,923 | 329 | `make hold-breakdown`, `make cell-breakdown` |
| flow timing against sign-off | within 5 ps | final stage +21.9 ps setup at SS, +3.4 ps hold at FF, against sign-off's +26.9 and +1.8; 4 of the 100 worst setup endpoints 5.0 to 5.4 ps apart (flow pessimistic) | flow reports, `make timing-correlation` against `full-10` |
| SRAM macros | 24 | 24 | `make cell-breakdown` |
| scan | 16 chains | 15 on clk, 1 of 61 flops on reg_clk, all shifting through | `make own-checks` |
| SRAM clock lead over bank registers | 50 to 100 ps | 77.7 to 95.5 ps | `make own-checks` |
| spare cells | about 1% | 936 (1.10% of the cells), none used | `make check-floorplan` |

## Release 1.3

Release 1.3 mends two faults of release 1.2's RTL and is a new layout of the
mended RTL by the flow, with no ECO (`runs/rtl_faults-1.3.rst`):

- A register access acknowledged just before a short core or register-side
  reset, or before a reset with `reg_clk` stopped, was answered after the
  reset, so a write was lost to the sweep. `csr_ack` is now gated also by the
  register side's two reset synchronizers, and the two request ready and four
  valid outputs also by the core's, so each stays low until the flops behind
  it have cleared.
- Requests of a page no more than 6 cycles apart kept the page's flush entry
  from the port for ever, and every INVALIDATE of a queued page answered BUSY.
  A request of the page now waits at issue once the entry is the oldest and
  ready to move, so its pins run out and it reaches the port.

The testbench holds a run for each fault (`+test=reset_ack`,
`+test=flush_pin`); both fail on release 1.2's RTL and pass on release 1.3's.
The specification's flush-queue rule, its reasons to wait at issue and the
cycle-level protocol model state the repaired rule, and the lookup, same-set
and dual-issue figures are unchanged. The crossing entries of `rst_n` in
`signoff/roseburg_swc.common.toml` name only the endpoints that each reason is
true of: the core-side flops, the register side's synchronizer of `rst_n`
(an entry of its own), and the register side's request and acknowledge flops,
which both reset pins reach through the synchronizers' test-mode bypass that
synthesis merged into their clear (blocked with `test_mode` at 0).

Release 1.3 is commit 1199a1b. `make release` on a clean checkout of it
with an empty build folder rebuilt the layout (the final DEF of `full-10`,
byte for byte), ran the whole run `release-1.3`, the own checks and the
equivalence run (EQUIVALENT), the run with the release bars
`release-1.3-bars`, then `make handoff` and the views' read-back, in
2 hours 11 minutes (`runs/release-1.3.rst`). Both sign-off runs printed SIGNOFF PASS
(28 checks passed; the lock check, which found no lock folder beside the
clean checkout, passed alone there once it was beside it), and
`signoff/pending` is empty. The hand-off views read back in fresh timing sessions within 3.4 ps of
sign-off's port slacks at both corners, and the workload on the final
netlist gave the RTL's figures.

## Release 1.2

Release 1.2 is commit b899582: the write-through mode (register `CONTROL` at
0x005, revision 2 in `ID`) as a metal-only ECO of release 1.1, on 68 of its
936 spare cells and the M1 to M7 and V1 to V6 masks. Its record is
`runs/release-1.2.rst`, with the ECO (`runs/eco-1.2.rst`) and the whole run
`full-8` (`runs/signoff_full-8.rst`). The ECO's stage, scripts, patches and
sign-off configuration are kept in `eco/`, which the build and CI no longer
include; they run at commit b899582. `git checkout b899582` and `make
release` on a clean checkout with an empty build folder rebuild release 1.1's
layout, the ECO and release 1.2's sign-off.

## Release 1.1

Release 1.1 is commit 7722d07, a new layout on release 1.0's RTL with the
flow timing on sign-off's parasitics, the setup goal of +15 ps and the hold
cells cut at their causes (512 hold cells, setup +32.3 ps at SS). Its record
is `runs/release-1.1.rst`, with the whole run `full-6`
(`runs/signoff_full-6.rst`). `git checkout 7722d07` and `make release` on a
clean checkout with an empty build folder rebuild it.

## Release 1.0

Release 1.0 is commit 7485252, with setup met by +2.4 ps at SS and 10,923
hold cells. Its record is `runs/release-1.0.rst`; `git checkout 7485252`
and `make release` on a clean checkout with an empty build folder rebuild
it.

## Closed and open

Closed:

- specification, interface, integration notes, review table (R1 to R28, each
  with its test or run), protocol models
- write-through mode: specified where requests meet, at mode changes and
  resets, with its own cases in the review table (R19 to R25), the reference
  model and the run `+test=write_through`
- the acknowledge after a short reset and the flush entry kept from the port
  (review rows R26 to R28): mended in the RTL, each with a bench run that
  fails on release 1.2's RTL and passes on release 1.3's, in Verilator and in
  Poppy; the repaired flush-queue rule in the specification and in the
  cycle-level model, whose variant with the old rule stops on the new
  assertion (`runs/rtl_faults-1.3.rst`)
- the crossing entries of `rst_n`: the core-side entry names only core-side
  endpoints, the register side's synchronizer of `rst_n` has a reset entry of
  its own, and the crossings from both reset pins into the register side's
  request and acknowledge flops, which the crossing check found on release
  1.3's netlist, have an entry whose reason is true of them; crossings
  passed 10 of 10 in `full-10` (`runs/signoff_full-10.rst`)
- timing met in both modes at all three corners, setup with +26.9 ps against
  the +15 ps goal; hold +1.8 ps at func FF
- DRC: the sign-off drc check passed in `full-10`, `release-1.3` and
  `release-1.3-bars` with the note "the deck ran on 173 of the die's 864
  windows; --seed draws others" and 239,690 markers in 14 rules that stock
  blocks break too, not judged, and 0 markers outside them; seeds 2 and 3
  passed the same way
- static drop within 2.5% per rail from the bump sites; the power split and
  the macros' double count are in the specification's Power section
- own checks (scan shift, four-state reset, SLVT share, SRAM clock lead,
  floorplan, spare cells and scan targets, withdrawn macro, feed points
  against the bump plan, layout gate, cell breakdown, hold breakdown, timing
  correlation), each shown failing on a bad input
- continuous integration runs the function checks beside the layout flow;
  on a clean checkout of commit 1199a1b with an empty HOME it passed in 18
  minutes (function branch 15, layout branch 17), and its final DEF has the
  signed-off digest

Open, and what each rests on:

- Sign-off's bench check takes twelve runs at most, so `+test=write_through`,
  `+test=reset_ack` and `+test=flush_pin` join sign-off as extra benches: the
  coverage and mutants checks of a whole run also run them, while the bench
  check and the release bars do not count them. `make test` and CI judge all
  15 runs.
- No document states a minimum `rst_n` pulse width. A pulse much shorter
  than a gate delay may reach some gated outputs and not the synchronizer;
  the bench tries 0.2 ns only, in a simulation without delays.
- A WRITE held at issue behind its page's oldest flush entry may be answered
  BYPASS once the back end has taken the entry, before the entry's data is
  programmed. No document orders a BYPASS against the programming of an entry
  that was already taken; the window existed for the offered entry and is
  now up to 6 cycles wider. A held request also blocks its in-order port for
  up to 6 more cycles.
- The paths from the core reset synchronizer to the six gated outputs are
  functionally false after the flops have cleared, but are timed as ordinary
  paths with no exception, and are met.
- The drc check samples windows: each run checks 173 of the die's 864,
  drawn from its seed, so a window that no seed drew was not checked; release
  1.3's layout passed with the default draw and seeds 2 and 3
  (`runs/drc_windows.rst`).
- The hold cells on port inputs, the largest class left, come from the input
  constraints: every input has a minimum delay of 0 from the mean clock
  arrival, and the registers behind them are clocked later. A minimum input
  delay that chip integration confirms would remove them; the interface's
  constraints were not changed (`runs/hold_cells.rst`).
- Mutants survive as misses of the bench: of the check's draw of 30, mutant
  18 in every run, 23 wherever the check's proof left it undecided
  (`release-1.3`, `release-1.3-bars`; `full-10` proved it equivalent), and 5,
  which only `+test=write_through` catches, at the release bars; 109 of the
  20 control mutants (`tb/README.rst`). The sign-off rtl check rests 4 of
  65,787 compare points on 20,000 random cycles, which the own equivalence
  run proves.
- The flow reads 4 of the 100 worst setup endpoints, bank response
  registers behind an SRAM, 5.0 to 5.4 ps worse than sign-off; the cause was
  not traced (`runs/signoff_full-10.rst`).
- Release 1.3's hand-off views were not compared with release 1.2's; the
  layout is new, so all of them change.
- The SRAMs' timing and power views are typical only, so every figure on a
  path through a macro, and the macros' power, are estimates. Sign-off adds
  the configured per-macro figure on top of each macro's Liberty power, so
  power and drop count the macros twice (`make power-split`).
- LVS traces metal and vias to the pins and extracts no device.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.3, one module per file; `swc_pkg.sv` holds the shared words |
| `eco/` | release 1.2's metal-only ECO: the RTL and bench patches, the ECO stage and its joins, masks and timing scripts, its sign-off configuration and the design file of the patched copy; not included by the build, run at commit b899582 |
| `model/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench and its transaction-level reference model, with the list of runs (`tb/runs.txt`) |
| `tests/` | test inputs of the project (`tests/cases/`) and the benches of the own checks |
| `murphi/` | the message-level and cycle-level protocol models (`make model`) |
| `constraints/` | `func.sdc` and `shift.sdc`, in ps and fF |
| `flow/` | platform setup and the layout stages, as OpenROAD Tcl |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools in use, with their versions |
| `signoff/` | the sign-off configuration of the layout and the part of it that release 1.2's ECO configuration shares, the locked limits and the list of open items |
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

which builds and runs, in Verilator, the fifteen testbench runs of
`tb/runs.txt` on the RTL, and the four-state reset check in Poppy. Other
targets:

| Target | Result |
|---|---|
| `make synth`, `place`, `cts`, `route`, `eco`, `finish` | the flow up to that stage, under `build/flow/`; `finish` also draws the layout pictures |
| `make bench-poppy` | the testbench runs in Poppy |
| `make handoff` | the hand-off views under `build/handoff/`: routed database and DEF, GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF at SS and FF, SDC of `func` and `shift`, the platform set-up script with its list of memories, and the workload figures on the RTL and the final netlist |
| `make handoff-readback` | the views read back in fresh timing sessions and compared with a sign-off run |
| `make cell-breakdown`, `make power-split` | the origin of the placed cells; the power split of a sign-off run (`POWER_RUN=build/signoff/NAME`) |
| `make hold-breakdown` | the hold cells of the final layout by stage, mode and corner, path class and place |
| `make timing-correlation SIGNOFF_RUN=build/signoff/NAME` | the flow's final slack against a sign-off run's at the 100 worst endpoints, setup at SS and hold at FF |
| `make estimate-error SIGNOFF_RUN=build/signoff/NAME` | the placement and global-route estimates of the final layout against a sign-off run's parasitics |
| `make trace-path TRACE_ENDPOINT=pin` | one endpoint's worst setup path on the final layout in the flow's timer |
| `make check-floorplan` | the floorplan, spare cell and scan check of the placed design |
| `make own-checks` | scan shift, four-state reset, SLVT share and clock arrival on the final layout (`CHECK_NETLIST` names the netlist to shift) |
| `make check-bad-inputs`, `check-own-bad-inputs` | every own check shown failing on its bad input |
| `make equiv` | equivalence of the last netlist with the RTL |
| `make model`, `make model-counterexamples` | the two Murphi models (outside CI, about three minutes); each model with one of its rules dropped, which must stop on an error |
| `make signoff` | a whole sign-off run on the final layout (into `build/signoff/roseburg_swc/`), then the own checks and the equivalence run on it |
| `make release` | `make signoff`, the run with the release bars (into `build/signoff/release/`), `make handoff` and the read-back against the first run |

`build/` should be a link to a folder outside the checkout, since a full
build takes a few gigabytes. On 15 cores, `make release` took 2 hours 11
minutes for release 1.3, with two drc seed runs beside its first hour (1
hour 42 minutes for release 1.2, 2 hours 28 minutes for release 1.1, three
and a half hours for release 1.0). A
whole sign-off run at 8 jobs needs up to 26 GB of memory and the netlist
bench of `make handoff` up to 29 GB, so no other large job should run beside
either.
