#!/usr/bin/env python3
"""Cells of a final DEF set against the synthesized netlist, by what the flow added them for."""
import re
import sys
from collections import Counter, defaultdict

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Added cells by the name the flow gives them, first match wins
ADDED_BY_NAME = [
    ("clock tree", re.compile(r"^(clkbuf_|sram_clock_buffer_)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("rebuffering", re.compile(r"^rebuffer\d+$")),
    ("logic rebuilt", re.compile(r"^remap\d+$")),
    ("slew repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d+$")),
    ("split loads", re.compile(r"^split\d+$")),
    ("clones", re.compile(r"^clone\d+$")),
]

# Rows of the added cells, each with its group
ROWS = [
    ("scan_en buffers", "scan"),
    ("test_mode buffers", "scan"),
    ("scan_out buffers", "scan"),
    ("clock tree", "clock tree"),
    ("port buffers", "ports"),
    ("hold repair", "repair"),
    ("rebuffering", "repair"),
    ("logic rebuilt", "repair"),
    ("slew repair", "repair"),
    ("split loads", "repair"),
    ("clones", "repair"),
    ("tie cells", "ties"),
    ("spare cells", "spares"),
]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def section(text, keyword, path):
    header = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {keyword}", header.end() if header else 0)
    if not header or end < 0:
        raise Unreadable(f"{path}: no complete {keyword} section")
    return int(header.group(1)), text[header.end():end]


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")

    declared, body = section(text, "COMPONENTS", path)
    components = {plain(name): master for name, master in DEF_COMPONENT.findall(body)}
    if len(components) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} cells and lists {len(components)}")

    declared, body = section(text, "NETS", path)
    nets = {}
    for block in re.split(r"\n\s*-\s+", body)[1:]:
        head = block.split(" + ", 1)[0].split(";", 1)[0]
        name = head.split(None, 1)[0]
        nets[plain(name)] = [(plain(inst), pin) for inst, pin in CONNECTION.findall(head)]
    if len(nets) != declared:
        raise Unreadable(f"{path}: NETS declares {declared} nets and lists {len(nets)}")
    return components, nets


def read_netlist(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1 or not re.search(r"^\s*endmodule", text, re.M):
        raise Unreadable(f"{path}: not one complete flat module")
    cells = {plain(name): master for master, name in NETLIST_INSTANCE.findall(text) if master != "module"}
    if not cells:
        raise Unreadable(f"{path}: no cell instances")
    return cells


def buffering(master):
    return master.startswith(("BUF", "INV"))


def tree_from_port(port, nets, pins, components, added):
    """Added buffers and inverters that fan a port out, found through their A and Y pins."""
    found = set()
    pending = [port]
    while pending:
        for inst, pin in nets.get(pending.pop(), []):
            if inst == "PIN" or pin != "A" or inst in found:
                continue
            if inst in added and buffering(components[inst]):
                found.add(inst)
                pending.append(pins[inst].get("Y"))
    return found


def path_to_port(port, nets, pins, components, added, port_buffers):
    """Added buffers between a chain's last flop and its port, each driving nothing else."""
    found = set()
    net = port
    while net in nets:
        drivers = [inst for inst, pin in nets[net] if inst != "PIN" and pin == "Y"]
        loads = len(nets[net]) - len(drivers)
        if len(drivers) != 1 or not buffering(components[drivers[0]]):
            break
        driver = drivers[0]
        if loads != 1:
            break
        if driver in added and driver not in port_buffers:
            found.add(driver)
        net = pins[driver].get("A")
    return found


def breakdown(def_path, netlist_path):
    components, nets = read_def(def_path)
    synthesized = read_netlist(netlist_path)

    synthesized_cells = {name for name, master in synthesized.items() if STANDARD_CELL.search(master)}
    synthesized_macros = {name for name in synthesized if name not in synthesized_cells}
    macros = {name for name, master in components.items() if not STANDARD_CELL.search(master)}
    if macros != synthesized_macros:
        raise Unreadable(f"macros differ: {len(macros)} placed, {len(synthesized_macros)} synthesized")

    pins = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins[inst][pin] = net

    # Physical cells, then the synthesized cells the flow kept, then what it added
    groups = defaultdict(set)
    added = set()
    for name, master in components.items():
        if name in macros:
            continue
        if master.startswith(("FILLER", "DECAP")):
            groups["fillers"].add(name)
        elif master.startswith("TAPCELL"):
            groups["endcaps" if name.startswith("PHY_EDGE") else "taps"].add(name)
        elif name in synthesized_cells:
            groups["kept"].add(name)
        else:
            added.add(name)
    removed = synthesized_cells - groups["kept"]

    # Spares and scan wiring come first, since repair names the buffers it puts on scan nets
    port_buffers = {name for name in added if re.match(r"^output\d+$", name)}
    groups["spare cells"] = {name for name in added if name.startswith("spare")}
    groups["scan_en buffers"] = tree_from_port("scan_en", nets, pins, components, added)
    groups["test_mode buffers"] = tree_from_port("test_mode", nets, pins, components, added)
    scan_outputs = [net for net in nets if re.match(r"^scan_out\[\d+\]$", net)]
    for net in scan_outputs:
        groups["scan_out buffers"] |= path_to_port(net, nets, pins, components, added, port_buffers)
    groups["scan_out buffers"] |= {name for name in added if name.startswith("scan_out_buffer_")}
    if "scan_en" not in nets or not scan_outputs:
        raise Unreadable(f"{def_path}: no scan_en or scan_out nets")

    claimed = set()
    for label in ("spare cells", "scan_en buffers", "test_mode buffers", "scan_out buffers"):
        groups[label] -= claimed
        claimed |= groups[label]
    unclassified = []
    for name in sorted(added - claimed):
        if components[name].startswith(("TIEHI", "TIELO")):
            groups["tie cells"].add(name)
            continue
        label = next((label for label, pattern in ADDED_BY_NAME if pattern.match(name)), None)
        if label is None:
            unclassified.append(f"{name} ({components[name]})")
        else:
            groups[label].add(name)
    if unclassified:
        raise Unreadable(f"{len(unclassified)} added cells fit no group, such as {', '.join(unclassified[:5])}")

    counts = {label: len(members) for label, members in groups.items()}
    added_rows = [label for label, _ in ROWS]
    placed = len(components) - len(macros) - counts.get("fillers", 0) - counts.get("taps", 0) - counts.get("endcaps", 0)
    added_total = sum(counts.get(label, 0) for label in added_rows)
    if len(synthesized_cells) != counts.get("kept", 0) + len(removed):
        raise Unreadable("synthesized cells are not the kept ones plus the removed ones")
    if placed != counts.get("kept", 0) + added_total or added_total != len(added):
        raise Unreadable(f"placed cells ({placed}) are not the kept synthesized ones plus every added group")

    swapped = sum(1 for name in groups["kept"]
                  if synthesized[name].startswith("DFFHQN") and components[name].startswith("SDFH"))
    resized = sum(1 for name in groups["kept"] if synthesized[name] != components[name]) - swapped
    return {
        "synthesized": len(synthesized_cells),
        "buffers and ties of synthesis": sum(1 for name in synthesized_cells
                                             if synthesized[name].startswith(("BUF", "TIEHI", "TIELO"))),
        "removed": len(removed),
        "kept": counts.get("kept", 0),
        "swapped": swapped,
        "resized": resized,
        "added": added_total,
        "placed": placed,
        "macros": len(macros),
        "fillers": counts.get("fillers", 0),
        "counts": counts,
    }


def report(figures):
    counts = figures["counts"]
    width = 34
    lines = [
        f"{'synthesized standard cells':<{width}} {figures['synthesized']:>7}",
        f"{'  of them buffers and tie cells':<{width}} {figures['buffers and ties of synthesis']:>7}",
        f"{'  removed by the flow':<{width}} {-figures['removed']:>7}",
        f"{'  kept':<{width}} {figures['kept']:>7}",
        f"{'    flops swapped for scan flops':<{width}} {figures['swapped']:>7}",
        f"{'    other cells resized':<{width}} {figures['resized']:>7}",
        f"{'added by the flow':<{width}} {figures['added']:>7}",
    ]
    group = None
    for label, kind in ROWS:
        if kind != group and kind == "repair":
            lines.append(f"{'  repair':<{width}} {sum(counts.get(l, 0) for l, k in ROWS if k == 'repair'):>7}")
        group = kind
        indent = "    " if kind == "repair" else "  "
        lines.append(f"{indent + label:<{width}} {counts.get(label, 0):>7}")
    lines += [
        f"{'placed standard cells':<{width}} {figures['placed']:>7}",
        f"{'macros':<{width}} {figures['macros']:>7}",
        f"{'taps, not counted as placed':<{width}} {counts.get('taps', 0):>7}",
        f"{'endcaps, not counted as placed':<{width}} {counts.get('endcaps', 0):>7}",
        f"{'fillers, not counted as placed':<{width}} {figures['fillers']:>7}",
    ]
    for line in lines:
        print(f"cell_breakdown: {line}")


def main(arguments):
    if len(arguments) != 2:
        print("usage: cell_breakdown.py FINAL.def SYNTHESIZED.v")
        return 2
    try:
        figures = breakdown(*arguments)
    except (OSError, Unreadable) as error:
        print(f"cell_breakdown: FAIL {error}")
        return 1
    report(figures)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
