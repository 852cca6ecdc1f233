#!/usr/bin/env python3
"""Writes a small sign-off run and flow slack table for the correlation check, as made
(good) or broken in one way: lacking, unparsed, few or missing."""
import random
import sys
from pathlib import Path

VARIANTS = ("good", "lacking", "unparsed", "few", "missing")


def endpoints(prefix, count):
    return [f"u_case.{prefix}_q[{index}]$_DFF_P_/D" for index in range(count)]


def signoff_lines(side, role, slacks):
    return [f"slack\t{side}\t{role}\t0\t{slack / 1000:.6f}\t{endpoint}\tu_case.start_q$_DFF_P_/QN"
            for endpoint, slack in slacks.items()]


def main(variant, folder):
    if variant not in VARIANTS:
        print(f"make_case: variant is one of {', '.join(VARIANTS)}")
        return 1
    draw = random.Random(7)
    hold_count = 60 if variant == "few" else 120
    setup = {endpoint: draw.uniform(2.0, 300.0) for endpoint in endpoints("setup", 120)}
    hold = {endpoint: draw.uniform(10.0, 80.0) for endpoint in endpoints("hold", hold_count)}

    # Sign-off sees every endpoint a little worse than the flow
    flow_setup = {endpoint: slack + draw.uniform(0.0, 8.0) for endpoint, slack in setup.items()}
    flow_hold = {endpoint: slack + draw.uniform(-1.0, 3.0) for endpoint, slack in hold.items()}
    if variant == "lacking":
        del flow_setup[min(setup, key=setup.get)]

    run = Path(folder) / "signoff"
    (run / "layout").mkdir(parents=True, exist_ok=True)
    (run / "layout" / "final.def").write_text("VERSION 5.8 ;\nDESIGN case ;\nEND DESIGN\n")
    (Path(folder) / "case.spef").write_text('*SPEF "IEEE 1481-1998"\n*DESIGN "case"\n')

    for corner, side, role, slacks, other in (("SS", "max", "setup", setup, hold),
                                              ("FF", "min", "hold", hold, setup)):
        if variant == "missing" and corner == "FF":
            continue
        lines = ["sdc\tcreate_clock\t-name\tclk\t-period\t0.900000\tports:clk"]
        lines += signoff_lines(side, role, slacks)
        lines += signoff_lines("min" if side == "max" else "max", "hold" if side == "max" else "setup",
                               {endpoint: slack + 100.0 for endpoint, slack in other.items()})
        if variant == "unparsed" and corner == "SS":
            lines[5] = "\t".join(lines[5].split("\t")[:5])
        lines += [f"worst\t{side}\t{min(slacks.values()) / 1000:.6f}", "end"]
        timing = run / "timing" / "func" / corner
        timing.mkdir(parents=True, exist_ok=True)
        (timing / "sta.tsv").write_text("\n".join(lines) + "\n")

    table = ["scene\tside\tslack_ps\tendpoint"]
    table += [f"func_slow\tmax\t{slack:.3f}\t{endpoint}" for endpoint, slack in flow_setup.items()]
    table += [f"func_fast\tmin\t{slack:.3f}\t{endpoint}" for endpoint, slack in flow_hold.items()]
    (Path(folder) / "endpoint_slacks.tsv").write_text("\n".join(table) + "\n")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: make_case.py VARIANT FOLDER")
        sys.exit(1)
    sys.exit(main(*sys.argv[1:]))
