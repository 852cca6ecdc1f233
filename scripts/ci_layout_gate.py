#!/usr/bin/env python3
# Layout gate of continuous integration: router markers, unrouted nets, supply
# connectivity and the flow's own slack, each against the list of open items.
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
reports = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build" / "flow" / "reports"
pending_file = pathlib.Path(sys.argv[2]) if len(sys.argv) > 2 else root / "signoff" / "pending"
router_report = sys.argv[3] if len(sys.argv) > 3 else "route_drc.rpt"

# open items
pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            pending.add(line.split()[0])


def listed(*keys):
    return any(key in pending for key in keys)


failures = []
passes = []


def read_figures(name):
    path = reports / name
    if not path.exists():
        failures.append(f"{name}: missing, so nothing of it was checked")
        return {}
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            failures.append(f"{name}:{number}: unparsed line '{line}'")
            continue
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            failures.append(f"{name}:{number}: '{words[1]}' is not a number")
    return figures


# slack of the final database at each mode and corner
metrics = read_figures("final_metrics.txt")
slack_names = [f"{kind}_{mode}_{corner}_ps" for kind in ("setup", "hold")
               for mode in ("func", "shift") for corner in ("slow", "fast")]
for name in slack_names:
    if name not in metrics:
        if metrics:
            failures.append(f"final_metrics.txt: no {name}")
        continue
    kind, mode, corner = name.split("_")[:3]
    if metrics[name] < 0 and not listed("roseburg_swc:slack", f"roseburg_swc:slack:{kind}/{mode}/{'SS' if corner == 'slow' else 'FF'}"):
        failures.append(f"{kind} slack {metrics[name]} ps in {mode} at the {corner} corner")
    else:
        passes.append(f"{kind} {mode} {corner}: {metrics[name]} ps")

# router markers
drc = reports / router_report
if not drc.exists():
    failures.append(f"{router_report}: missing, so the router's markers were not checked")
else:
    text = drc.read_text()
    markers = sum(1 for line in text.splitlines() if line.startswith("violation type"))
    if text.strip() and not markers:
        failures.append(f"{router_report}: has text but no marker could be read from it")
    elif markers and not listed("roseburg_swc:routing"):
        failures.append(f"{markers} router markers")
    else:
        passes.append(f"router markers: {markers}")

# unrouted nets, supplies and macros of the final database
connectivity = read_figures("final_connectivity.txt")
for name, key in (("unrouted_nets", "roseburg_swc:routing"), ("unconnected_supply_pins", "roseburg_swc:grid"),
                  ("illegal_macros", "roseburg_swc:macros"), ("unplaced_cells", "roseburg_swc:placement")):
    if name not in connectivity:
        if connectivity:
            failures.append(f"final_connectivity.txt: no {name}")
        continue
    if connectivity[name] > 0 and not listed(key):
        failures.append(f"{name}: {connectivity[name]:.0f}")
    else:
        passes.append(f"{name}: {connectivity[name]:.0f}")

for line in passes:
    print(f"pass  {line}")
for line in failures:
    print(f"FAIL  {line}")
print(f"{len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
