#!/usr/bin/env python3
"""Compares the read-back port slacks with sign-off's flat figures of the same layout."""
import json
import os
import sys

from digest import sha256

CORNERS = ("SS", "FF")
FIGURES = [
    ("port_to_register", "setup"),
    ("register_to_port", "setup"),
    ("port_to_register", "hold"),
    ("register_to_port", "hold"),
]
# Ports left out of the port figures: the clocks, and the asynchronous resets, which
# set_max_delay bounds instead of the port budgets
SKIPPED = {"clk", "reg_clk", "rst_n", "reg_rst_n"}
TOLERANCE_PS = 5.0
LABELS = {"port_to_register": "port to register", "register_to_port": "register to port"}


def signoff_figures(path):
    """Worst slack in ps of each figure, from the endpoints of sign-off's flat timing."""
    inputs = set()
    rows = []
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and fields[2] == "input":
                inputs.add(fields[1])
            elif fields[0] == "slack":
                rows.append(fields)
    worst = {}
    for _, side, _, at_port, slack, end, start in rows:
        check = "setup" if side == "max" else "hold"
        if start in inputs and start not in SKIPPED and at_port == "0":
            category = "port_to_register"
        elif at_port == "1" and start not in inputs:
            category = "register_to_port"
        else:
            continue
        value = float(slack) * 1000.0
        key = (category, check)
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, start, end)
    return worst


def readback_figures(path):
    worst = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "figure" and len(fields) >= 7:
                worst[(fields[2], fields[3])] = (float(fields[4]), fields[5], fields[6])
    return worst


def same_spef(ours, theirs):
    """Line number of the first difference, or 0; the date line is skipped."""
    with open(ours, encoding="utf-8") as left, open(theirs, encoding="utf-8") as right:
        number = 0
        for number, (a, b) in enumerate(zip(left, right), 1):
            if a != b and not a.startswith("*DATE"):
                return number
        if left.readline() or right.readline():
            return number + 1
    return 0


def def_counts(path):
    """Design name and the counts of cells, pins and nets (special ones too) in a DEF."""
    name = None
    counts = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                name = words[1]
            elif len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[2] == ";":
                counts[words[0]] = int(words[1])
    return (name, counts.get("COMPONENTS"), counts.get("PINS"), counts.get("NETS", 0) + counts.get("SPECIALNETS", 0))


def cell(figure):
    return "missing" if figure is None else f"{figure[0]:.1f}"


def main(signoff_run, handoff_dir):
    readback_dir = os.path.join(handoff_dir, "readback")
    misses = []
    lines = []

    # The comparison holds only for a sign-off run of the same layout
    report = os.path.join(signoff_run, "report.json")
    try:
        with open(report, encoding="utf-8") as stream:
            inputs = json.load(stream)["inputs"]
        layout_hash = next(value for key, value in inputs.items() if key.endswith("final.def"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"handoff_compare: FAIL cannot read the layout of {report}: {error}")
        return 1
    if sha256(os.path.join(handoff_dir, "roseburg_swc.def")) != layout_hash:
        print(f"handoff_compare: FAIL the hand-off DEF is not the layout that {signoff_run} judged")
        return 1

    header = ("Corner", "Figure", "Sign-off", "Netlist", "Diff", "Model", "Diff", "Result")
    rows = []
    paths = []
    for corner in CORNERS:
        sources = {}
        for name, path in (("signoff", os.path.join(signoff_run, "timing", "func", corner, "sta.tsv")),
                           ("netlist", os.path.join(readback_dir, f"netlist_{corner}.tsv")),
                           ("model", os.path.join(readback_dir, f"model_{corner}.tsv"))):
            try:
                sources[name] = signoff_figures(path) if name == "signoff" else readback_figures(path)
            except OSError as error:
                misses.append(f"{corner}: cannot read {path}: {error}")
                sources[name] = {}
        for category, check in FIGURES:
            flat = sources["signoff"].get((category, check))
            netlist = sources["netlist"].get((category, check))
            model = sources["model"].get((category, check))
            label = f"{LABELS[category]} {check}"
            for name, figure in (("sign-off", flat), ("netlist", netlist), ("model", model)):
                if figure is not None:
                    paths.append(f"{corner} {label}, {name}: {figure[0]:.1f} ps from {figure[1]} to {figure[2]}")
            result = "agrees"
            cells = [corner, label, cell(flat), cell(netlist), "", cell(model), ""]
            if flat is None or netlist is None or model is None:
                result = "MISS"
                misses.append(f"{corner} {label}: a figure is missing")
            else:
                cells[4] = f"{round(netlist[0] - flat[0], 1) + 0.0:+.1f}"
                cells[6] = f"{round(model[0] - flat[0], 1) + 0.0:+.1f}"
                for name, figure in (("netlist", netlist), ("model", model)):
                    if abs(figure[0] - flat[0]) > TOLERANCE_PS:
                        result = "MISS"
                        misses.append(f"{corner} {label}: {name} {figure[0]:.1f} ps against sign-off's {flat[0]:.1f} ps "
                                      f"({figure[1]} to {figure[2]}, sign-off {flat[1]} to {flat[2]})")
            rows.append(cells + [result])

    for corner in CORNERS:
        ours = os.path.join(handoff_dir, f"roseburg_swc_{corner}.spef")
        theirs = os.path.join(signoff_run, "parasitics", f"{corner}.spef")
        try:
            line = same_spef(ours, theirs)
        except OSError as error:
            line = -1
            misses.append(f"{corner} SPEF: {error}")
        if line > 0:
            misses.append(f"{corner} SPEF differs from sign-off's from line {line}")
        rows.append([corner, "SPEF", "", "", "", "", "", "same" if line == 0 else "MISS"])

    # The database must hold the layout's design, cells, pins and nets
    counts = def_counts(os.path.join(handoff_dir, "roseburg_swc.def"))
    try:
        with open(os.path.join(readback_dir, "database.tsv"), encoding="utf-8") as stream:
            fields = stream.readline().rstrip("\n").split("\t")
        found = (fields[1], *(int(value) for value in fields[2:5]))
    except (OSError, ValueError, IndexError) as error:
        found = None
        misses.append(f"database: cannot read its read-back: {error}")
    if found is not None and found != counts:
        misses.append(f"database holds {found}, the DEF {counts} (design, cells, pins, nets)")
    rows.append(["", "database", "", "", "", "", "", "same" if found == counts else "MISS"])

    widths = [max(len(str(row[i])) for row in rows + [list(header)]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(f"Port slack in ps, functional mode, sign-off run {os.path.basename(os.path.normpath(signoff_run))}")
    lines.append("")
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines += paths
    for miss in misses:
        lines.append(f"MISS {miss}")
    lines.append(f"handoff_compare: {'FAIL' if misses else 'ok'}, {len(misses)} misses")

    with open(os.path.join(readback_dir, "compare.txt"), "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: handoff_compare.py SIGNOFF_RUN HANDOFF_DIR")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
