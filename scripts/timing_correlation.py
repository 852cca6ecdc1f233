#!/usr/bin/env python3
"""Flow's endpoint slacks against a sign-off run's, at the worst endpoints."""

import argparse
import math
import sys
from pathlib import Path

from digest import sha256

HEADER = ["scene", "side", "slack_ps", "endpoint"]

# check, flow scene, sign-off corner of the functional mode, side
CHECKS = [
    ("setup", "func_slow", "SS", "max"),
    ("hold", "func_fast", "FF", "min"),
]


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: slack '{text}' is no number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: slack '{text}' is not finite")
    return value


def read_signoff(path, side):
    """Worst slack in ps of each endpoint of one side in a sign-off sta.tsv."""
    slacks = {}
    ended = False
    with open(need(path)) as stream:
        for count, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            where = f"{path}:{count}"
            # slack, side, check role, at a port, slack in ns, endpoint, startpoint
            if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5]:
                raise Failure(f"{where}: unparsed slack line: {line.strip()}")
            if fields[1] != side:
                continue
            slack = number(fields[4], where) * 1000.0
            endpoint = fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not ended:
        raise Failure(f"{path}: no end line, the sign-off timing did not finish")
    return slacks


def read_flow(path):
    """Worst slack in ps of each endpoint, by scene, from endpoint_slacks.tsv."""
    scenes = {scene: side for _, scene, _, side in CHECKS}
    slacks = {scene: {} for scene in scenes}
    with open(need(path)) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
    for count, line in enumerate(lines[1:], 2):
        where = f"{path}:{count}"
        fields = line.split("\t")
        if len(fields) != 4 or scenes.get(fields[0]) != fields[1] or not fields[3]:
            raise Failure(f"{where}: unparsed line: {line}")
        scene, _, slack, endpoint = fields
        if endpoint in slacks[scene]:
            raise Failure(f"{where}: {endpoint} appears twice at {scene}")
        slacks[scene][endpoint] = number(slack, where)
    return slacks


def compare(check, flow, signoff, count, limit):
    sides = (("the flow", flow, "sign-off", signoff), ("sign-off", signoff, "the flow", flow))
    for name, own, other_name, other in sides:
        if len(own) < count:
            raise Failure(f"{check}: {name} has {len(own)} endpoints, fewer than {count}")
        lacking = sorted(set(other) - set(own))
        if lacking:
            shown = ", ".join(lacking[:5])
            raise Failure(f"{check}: {name} lacks {len(lacking)} of the endpoints that {other_name} timed "
                          f"({shown})")
    worst = sorted(signoff, key=lambda endpoint: (signoff[endpoint], endpoint))[:count]
    rows = [(endpoint, flow[endpoint], signoff[endpoint], flow[endpoint] - signoff[endpoint])
            for endpoint in worst]
    differences = [row[3] for row in rows]
    summary = {
        "endpoints": len(flow),
        "mean": sum(differences) / len(differences),
        "mean_size": sum(abs(difference) for difference in differences) / len(differences),
        "worst": max(differences, key=abs),
        "beyond": sum(abs(difference) > limit for difference in differences),
        "flow_worst": min(flow.values()),
        "signoff_worst": min(signoff.values()),
    }
    return rows, summary


def table(columns, rows):
    """A simple reStructuredText table; columns are (title, right-aligned)."""
    widths = [max(len(title), *(len(row[at]) for row in rows)) for at, (title, _) in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [cell.rjust(width) if right else cell.ljust(width)
                for cell, width, (_, right) in zip(cells, widths, columns)]
        return "  ".join(text).rstrip()

    return [rule, line([title for title, _ in columns]), rule, *(line(row) for row in rows), rule]


def report(arguments, results):
    run = arguments.signoff_run
    layout = need(run / "layout" / "final.def")
    spef = need(arguments.spef)
    title = "Flow against sign-off at the worst endpoints"
    lines = [
        title,
        "=" * len(title),
        "",
        "Written by scripts/timing_correlation.py (make timing-correlation).",
        "",
        f"Layout: sha256 {sha256(layout)} of the DEF that sign-off read",
        f"Sign-off run: {run}",
        f"Flow slacks: {arguments.flow_tsv}",
        f"Flow parasitics: {spef} (sha256 {sha256(spef)})",
        "",
        f"The {arguments.count} worst endpoints by sign-off's slack, in the functional mode, setup at SS",
        "and hold at FF. A difference is the flow's slack less sign-off's, in ps, so a positive",
        "one means the flow is optimistic. The worst difference is the largest either way.",
        "",
    ]
    columns = [("Check", False), ("Endpoints", True), ("Flow worst", True), ("Sign-off worst", True),
               ("Mean diff.", True), ("Mean abs. diff.", True), ("Worst diff.", True),
               (f"Beyond {arguments.limit:g} ps", True)]
    rows = []
    for check, (_, summary) in results.items():
        figures = [f"{summary['flow_worst']:.1f}", f"{summary['signoff_worst']:.1f}", f"{summary['mean']:+.1f}",
                   f"{summary['mean_size']:.1f}", f"{summary['worst']:+.1f}"]
        rows.append([check, str(summary["endpoints"]), *figures, str(summary["beyond"])])
    lines += table(columns, rows)
    details = []
    for check, (endpoints, _) in results.items():
        heading = f"{check[0].upper()}{check[1:]} endpoints"
        details += ["", heading, "-" * len(heading), ""]
        columns = [("Rank", True), ("Flow", True), ("Sign-off", True), ("Diff.", True), ("Endpoint", False)]
        rows = [[str(rank), f"{flow:.1f}", f"{signoff:.1f}", f"{difference:+.1f}", endpoint]
                for rank, (endpoint, flow, signoff, difference) in enumerate(endpoints, 1)]
        details += table(columns, rows)
    return lines, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_run", type=Path, help="sign-off run folder")
    parser.add_argument("flow_tsv", type=Path, help="endpoint_slacks.tsv of the flow")
    parser.add_argument("spef", type=Path, help="parasitics that the flow's slacks were timed on")
    parser.add_argument("out", type=Path, help="report to write")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints compared per check")
    parser.add_argument("--limit", type=float, default=5.0, help="difference counted as beyond, in ps")
    arguments = parser.parse_args()

    try:
        flow = read_flow(arguments.flow_tsv)
        results = {}
        for check, scene, corner, side in CHECKS:
            signoff = read_signoff(arguments.signoff_run / "timing" / "func" / corner / "sta.tsv", side)
            results[f"{check}, func at {corner}"] = compare(check, flow[scene], signoff, arguments.count,
                                                            arguments.limit)
        summary, details = report(arguments, results)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"timing_correlation: FAIL {error}")
        return 1

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(summary + details) + "\n")
    print("\n".join(summary))
    print(f"timing_correlation: report in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
