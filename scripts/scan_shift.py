#!/usr/bin/env python3
"""Chain lengths from a stitched netlist, and the verdict on a shift simulation of it."""
import argparse
import json
import re
import sys

CHAINS = {"clk": list(range(0, 15)), "reg_clk": [15]}
MARGIN_EDGES = 200
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_instances(path):
    with open(path, encoding="utf-8") as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    instances = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in {"module", "input", "output", "wire", "inout", "assign"}:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances.append((match.group(1), match.group(2), pins))
    return instances


def clock_port(net, drivers, ports, depth=0):
    """The input port that a clock net comes from, through buffers, inverters and clock gates."""
    if net in ports:
        return net
    if net not in drivers or depth > 64:
        return None
    cell, pins = drivers[net]
    for pin in ("CLK", "A"):
        if pin in pins:
            return clock_port(pins[pin], drivers, ports, depth + 1)
    return None


def plan(args):
    instances = read_instances(args.netlist)
    with open(args.netlist, encoding="utf-8") as stream:
        ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", stream.read(), re.M))
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, pins)

    flops = {clock: 0 for clock in CHAINS}
    stray = 0
    for cell, name, pins in instances:
        if not cell.startswith("SDFH"):
            continue
        clock = clock_port(pins.get("CLK", ""), drivers, ports)
        if clock in flops:
            flops[clock] += 1
        else:
            stray += 1
    if stray:
        print(f"scan: FAIL {stray} scan flops are clocked by neither clk nor reg_clk")
        return 1

    chains = {}
    for clock, numbers in CHAINS.items():
        total = flops[clock]
        count = len(numbers)
        if total < count:
            print(f"scan: FAIL {total} scan flops on {clock}, fewer than its {count} chains")
            return 1
        for i, chain in enumerate(numbers):
            length = (i + 1) * total // count - i * total // count
            chains[chain] = {"clock": clock, "length": length}
        print(f"scan: {total} scan flops on {clock} in {count} chains")

    # Tap, fill and decap cells have no pins and no function, so an empty module stands in.
    # Repair resizes clock gates, and every size and flavor behaves as the project's model.
    masters = {cell for cell, name, pins in instances if cell.endswith(("_L", "_R", "_SL"))}
    physical = sorted({cell for cell, name, pins in instances if not pins and cell in masters})
    gates = sorted(cell for cell in masters if cell.startswith("ICG") and cell != CLOCK_GATE_MODEL)
    with open(args.extra_cells, "w", encoding="utf-8") as stream:
        stream.writelines(f"module {cell};\nendmodule\n" for cell in physical)
        stream.writelines(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                          f"    {CLOCK_GATE_MODEL} model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                          f"endmodule\n" for cell in gates)

    longest = {clock: max(chains[c]["length"] for c in numbers) for clock, numbers in CHAINS.items()}
    with open(args.plan, "w", encoding="utf-8") as stream:
        json.dump({"chains": chains,
                   "core_edges": longest["clk"] + MARGIN_EDGES,
                   "register_edges": longest["reg_clk"] + MARGIN_EDGES}, stream, indent=1)
    return 0


def plusargs(args):
    with open(args.plan, encoding="utf-8") as stream:
        edges = json.load(stream)
    print(f"+core_edges={edges['core_edges']} +register_edges={edges['register_edges']}")
    return 0


def delay_fits(bits_in, bits_out, delay, inverted):
    """True when every bit read after an edge is the one shifted in delay - 1 edges earlier."""
    return all(bits_out[m] == bits_in[m - delay + 1] ^ inverted for m in range(delay - 1, len(bits_in)))


def judge(args):
    with open(args.plan, encoding="utf-8") as stream:
        chains = {int(chain): entry for chain, entry in json.load(stream)["chains"].items()}
    edges = {clock: [] for clock in CHAINS}
    finished = False
    with open(args.log, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["SHIFT"] and len(words) == 4 and words[1] in edges:
                if re.search(r"[^0-9a-fA-F]", words[2] + words[3]):
                    print(f"scan: FAIL unknown value in the log: {line.strip()}")
                    return 1
                edges[words[1]].append((int(words[2], 16), int(words[3], 16)))
            elif words[:1] == ["SHIFT_DONE"]:
                finished = True
    if not finished:
        print(f"scan: FAIL the simulation did not finish ({args.log})")
        return 1

    failures = 0
    for chain in sorted(chains):
        clock = chains[chain]["clock"]
        length = chains[chain]["length"]
        bits_in = [(value_in >> chain) & 1 for value_in, _ in edges[clock]]
        bits_out = [(value_out >> chain) & 1 for _, value_out in edges[clock]]
        if len(bits_in) < length + MARGIN_EDGES // 2:
            print(f"scan: FAIL chain {chain}: only {len(bits_in)} edges of {clock} for {length} flops")
            failures += 1
            continue
        if delay_fits(bits_in, bits_out, length, length % 2):
            print(f"scan: ok chain {chain} on {clock}: {length} flops, comes out "
                  f"{'inverted' if length % 2 else 'true'} after {length} edges")
            continue

        # Name what the chain does instead, to help find the break
        found = [(delay, inverted) for delay in range(1, len(bits_in) - MARGIN_EDGES // 2)
                 for inverted in (0, 1) if delay_fits(bits_in, bits_out, delay, inverted)]
        if found:
            delay, inverted = found[0]
            print(f"scan: FAIL chain {chain} on {clock}: comes out {'inverted' if inverted else 'true'} "
                  f"after {delay} edges, expected {length} edges and "
                  f"{'inverted' if length % 2 else 'true'}")
        else:
            print(f"scan: FAIL chain {chain} on {clock}: the pattern shifted in never comes out at "
                  f"scan_out[{chain}] (expected after {length} edges)")
        failures += 1

    if failures:
        print(f"scan: {failures} of {len(chains)} chains failed")
        return 1
    print(f"scan: passed, all {len(chains)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan_command = commands.add_parser("plan", help="count scan flops per clock and write each chain's length")
    plan_command.add_argument("netlist")
    plan_command.add_argument("plan")
    plan_command.add_argument("extra_cells")
    judge_command = commands.add_parser("judge", help="compare the shift log with the chain lengths")
    judge_command.add_argument("plan")
    judge_command.add_argument("log")
    plusargs_command = commands.add_parser("plusargs", help="the bench's edge counts for a plan")
    plusargs_command.add_argument("plan")
    args = parser.parse_args()
    return {"plan": plan, "judge": judge, "plusargs": plusargs}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
