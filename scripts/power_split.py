#!/usr/bin/env python3
"""Power split of a sign-off run, and the static drop with the memory release's macro figures alone."""
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
TOLERANCE_MW = 0.01


class Unreadable(Exception):
    pass


def read_instances(path):
    """Liberty power of each instance, in mW: internal, switching, leakage, total."""
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path}: not the power table of an instance per row")
        for number, row in enumerate(reader, 2):
            try:
                name, cell, internal, switching, leakage, total = row
                rows[name] = (cell, *(1e3 * float(value) for value in (internal, switching, leakage, total)))
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read {row}") from None
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_clock_cells(path):
    text = Path(path).read_text()
    if "SCRIPT FINISHED" not in text:
        raise Unreadable(f"{path}: the clock grouping did not finish")
    cells = set(re.findall(r"^GROUP clock (\S+)$", text, re.M))
    if not cells:
        raise Unreadable(f"{path}: no cell drives a clock")
    return cells


def read_drop_power(path):
    """Per-instance power, in mW, that the static drop was solved with."""
    text = Path(path).read_text()
    line = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    volts = re.search(r'^set ::so::volts "([0-9.]+)"$', text, re.M)
    if not line or not volts:
        raise Unreadable(f"{path}: no instance power or supply")
    fields = re.findall(r'"((?:[^"\\]|\\.)*)"', line.group(1))
    if not fields or len(fields) % 2:
        raise Unreadable(f"{path}: the instance power list is not in pairs")
    power = {name.replace("\\", ""): 1e3 * float(value) for name, value in zip(fields[0::2], fields[1::2])}
    return power, float(volts.group(1))


def read_worst_drop(path, net, volts):
    """Worst drop in mV over the instance pins of one net."""
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, [""])[-1] != "Voltage":
            raise Unreadable(f"{path}: not a voltage table")
        try:
            voltages = [float(row[-1]) for row in reader]
        except (ValueError, IndexError):
            raise Unreadable(f"{path}: cannot read a voltage") from None
    if not voltages:
        raise Unreadable(f"{path}: no voltages")
    return 1e3 * (volts - min(voltages) if net == "VDD" else max(voltages))


def agree(label, ours, theirs):
    if abs(ours - theirs) > TOLERANCE_MW:
        raise Unreadable(f"{label} adds up to {ours:.3f}, the run reports {theirs:.3f}")


def split(run, limits):
    run = Path(run)
    instances = read_instances(run / "power/instances.tsv")
    clock_cells = read_clock_cells(run / "power/clocks.log")
    figures = json.loads((run / "report.json").read_text())["figures"]
    with open(limits, "rb") as stream:
        configured = tomllib.load(stream)["power"]["macro_mw"]

    # Liberty power by kind of instance
    macros = defaultdict(lambda: [0, 0.0])
    cells = [0.0, 0.0, 0.0]
    clock = 0.0
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if cell in configured:
            macros[cell][0] += 1
            macros[cell][1] += total
            continue
        cells[0] += internal
        cells[1] += switching
        cells[2] += leakage
        if name in clock_cells:
            clock += total
    if set(macros) != set(configured):
        raise Unreadable(f"macros in the run {sorted(macros)}, configured {sorted(configured)}")
    macro_liberty = sum(total for _, total in macros.values())
    macro_configured = sum(count * configured[cell] for cell, (count, _) in macros.items())
    total = macro_liberty + macro_configured + sum(cells)

    agree("total power", total, float(figures["power_mw"]))
    agree("macro power", macro_liberty + macro_configured, float(figures["macro_power_mw"]))
    agree("clock tree power", clock, float(figures["clock_power_mw"]))

    # The drop must have been solved with exactly this power on both nets
    drops = {}
    for net in NETS:
        power, volts = read_drop_power(run / f"ir/{net}.tcl")
        agree(f"power of the {net} drop", sum(power.values()), total)
        for name, (cell, *_, liberty) in instances.items():
            if cell in configured:
                agree(f"{name} in the {net} drop", power.get(name, 0.0), liberty + configured[cell])
        drops[net] = read_worst_drop(run / f"ir/{net}.voltage.csv", net, volts)
    agree("worst drop", max(drops.values()), float(figures["ir_drop_mv"]))

    # Drop with the macros at the release's figures alone, not solved but scaled. The grid
    # is linear and its feed points ideal, so each node's drop is a sum of one term per
    # current. Taking the macros' Liberty share away scales a macro's term by the macros'
    # ratio and leaves a cell's alone, and the estimate scales the whole by what is left.
    reduced = total - macro_liberty
    macro_ratio = macro_configured / (macro_liberty + macro_configured)
    scale = reduced / total
    return {
        "macros": dict(macros),
        "configured": configured,
        "macro_liberty": macro_liberty,
        "macro_configured": macro_configured,
        "cells": cells,
        "clock": clock,
        "total": total,
        "reduced": reduced,
        "volts": volts,
        "drops": drops,
        "scale": scale,
        "macro_ratio": macro_ratio,
    }


def report(result, run):
    out = []
    for cell, (count, liberty) in sorted(result["macros"].items()):
        out.append(f"macro Liberty, {count} x {cell}: {liberty:.2f} mW ({liberty / count:.2f} each)")
    out.append(f"macro Liberty, all: {result['macro_liberty']:.2f} mW")
    for cell, (count, _) in sorted(result["macros"].items()):
        mw = result["configured"][cell]
        out.append(f"configured per macro, {count} x {cell}: {count * mw:.2f} mW ({mw} each)")
    out.append(f"configured per macro, all: {result['macro_configured']:.2f} mW")
    internal, switching, leakage = result["cells"]
    out += [
        f"standard cells, internal: {internal:.2f} mW",
        f"standard cells, switching: {switching:.2f} mW",
        f"standard cells, leakage: {leakage:.2f} mW",
        f"standard cells, all: {sum(result['cells']):.2f} mW",
        f"clock tree, within the standard cells: {result['clock']:.2f} mW",
        f"total, as the drop used it: {result['total']:.2f} mW",
        f"total with the macros at the release figures alone: {result['reduced']:.2f} mW",
        f"current scale of that total: {result['scale']:.3f}, macros alone {result['macro_ratio']:.3f}",
    ]
    for net, drop in result["drops"].items():
        percent = 100 * drop / (1e3 * result["volts"])
        out.append(f"{net} drop: {drop:.2f} mV ({percent:.2f}%), with the release figures alone "
                   f"about {result['scale'] * drop:.2f} mV ({result['scale'] * percent:.2f}%), "
                   f"between {result['macro_ratio'] * drop:.2f} and {drop:.2f} mV")
    for line in out:
        print(f"power_split: {line}")
    print(f"power_split: from {run}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder, such as build/signoff/full-3")
    parser.add_argument("--limits", default="signoff/roseburg_swc.limits.toml")
    arguments = parser.parse_args()
    try:
        result = split(arguments.run, arguments.limits)
    except KeyError as error:
        print(f"power_split: FAIL no {error} in the run's figures or the limits")
        return 1
    except (OSError, ValueError, Unreadable) as error:
        print(f"power_split: FAIL {error}")
        return 1
    report(result, arguments.run)
    return 0


if __name__ == "__main__":
    sys.exit(main())
