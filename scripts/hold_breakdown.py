#!/usr/bin/env python3
"""Hold cells of a layout by the stage that added them, the scene that asked, path class and place."""
import argparse
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ("cts", "route", "eco")
SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
NEEDS_HEADER = "scene\tendpoint\tslack_ps\tstartpoint"
HOLD_CELL = re.compile(r"^hold\d+$")
TILE_OWNER = re.compile(r"^g_bank\[(\d+)\]\.")
MACRO_BANK = re.compile(r"bank[^0-9]*(\d+)")

CLASSES = ("scan shift link", "port input", "SRAM output", "register to register in a tile", "hub")
UNLISTED = "not below margin"
TIE = 0.0005
SLACK_BINS = (("below -20", -20.0), ("-20 to -10", -10.0), ("-10 to 0", 0.0), ("0 to 5", 5.0), ("5 and over", None))

LIBERTY_TOKEN = re.compile(
    r'^[ \t]*(?:(cell|pin|bus)[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)'
    r'|direction[ \t]*:[ \t]*"?(\w+)'
    r'|clock[ \t]*:[ \t]*"?(true)'
    r'|(ff|latch|ff_bank|latch_bank|statetable|memory)[ \t]*\('
    r'|(clock_gating_integrated_cell)[ \t]*:'
    r'|area[ \t]*:[ \t]*"?([0-9.eE+-]+))', re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NUMBER = re.compile(r"^-?[0-9.]+$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


# Liberty: pin directions, area, and which cells hold state

class Master:
    def __init__(self):
        self.directions = {}
        self.area = None
        self.sequential = False
        self.macro = False


def read_liberty(paths):
    masters = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, pin_direction, clock, state, gating, area = match.groups()
            if group == "cell":
                cell = masters.setdefault(name, Master())
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = re.sub(r"\[.*$", "", name)
            elif pin_direction and pin:
                cell.directions.setdefault(pin, pin_direction)
            elif clock or gating:
                cell.sequential = True
            elif state:
                cell.sequential = True
                cell.macro |= state == "memory"
            elif area and cell.area is None:
                cell.area = float(area)
    if not masters:
        raise Unreadable("no cells in the Liberty files")
    return masters


def direction(masters, master, pin):
    cell = masters.get(master)
    if cell is None:
        raise Unreadable(f"master {master} is in no Liberty file given")
    found = cell.directions.get(re.sub(r"\[.*$", "", pin))
    if found is None:
        raise Unreadable(f"master {master} has no pin {pin} in its Liberty")
    return found


# Layout

class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.places = {}
        self.ports = {}
        self.nets = {}
        self.pins = defaultdict(dict)


def read_def(path):
    layout = Layout()
    section = None
    declared = {}
    net = None
    connections_done = True
    port = None
    complete = False
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    complete = True
                continue
            if words[0] == "END":
                if words[1:2] != [section]:
                    raise Unreadable(f"{path}:{number}: {section} ends with {line.strip()}")
                section = None
                continue

            if section == "COMPONENTS":
                if words[0] != "-":
                    continue
                name = plain(words[1])
                layout.components[name] = words[2]
                place = PLACEMENT.search(line)
                if place:
                    layout.places[name] = (int(place.group(1)), int(place.group(2)))
            elif section == "PINS":
                if words[0] == "-":
                    port = plain(words[1])
                    layout.ports[port] = None
                if port and "DIRECTION" in words:
                    layout.ports[port] = words[words.index("DIRECTION") + 1]
            else:
                text = line.strip()
                if words[0] == "-":
                    net = plain(words[1])
                    if net in layout.nets:
                        raise Unreadable(f"{path}:{number}: net {net} listed twice")
                    layout.nets[net] = []
                    connections_done = False
                    text = text.split(None, 2)[2] if len(words) > 2 else ""
                if connections_done or net is None:
                    continue
                cut = min([position for position in (text.find("+"), text.find(";")) if position >= 0],
                          default=len(text))
                for inst, pin in CONNECTION.findall(text[:cut]):
                    inst = plain(inst)
                    pin = plain(pin)
                    layout.nets[net].append((inst, pin))
                    if inst != "PIN":
                        layout.pins[inst][pin] = net
                if cut < len(text):
                    connections_done = True

    if not complete or section is not None:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    if layout.units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
    for section, collection in (("COMPONENTS", layout.components), ("PINS", layout.ports), ("NETS", layout.nets)):
        if section not in declared:
            raise Unreadable(f"{path}: no {section} section")
        if len(collection) != declared[section]:
            raise Unreadable(f"{path}: {section} declares {declared[section]} and lists {len(collection)}")
    return layout


# Reports written around each hold repair

class Need:
    def __init__(self, scene, endpoint, slack, startpoint):
        self.scene = scene
        self.endpoint = endpoint
        self.slack = slack
        self.startpoint = startpoint


def read_needs(path):
    needs = defaultdict(list)
    with open_text(path) as stream:
        lines = stream.read().split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != NEEDS_HEADER:
        raise Unreadable(f"{path}:1: not the header of a needs file")
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            scene, endpoint, slack, startpoint = fields
            slack = float(slack)
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line: {line!r}") from None
        if scene not in SCENES or not endpoint or not startpoint or not math.isfinite(slack):
            raise Unreadable(f"{path}:{number}: unparsed line: {line!r}")
        if (scene, endpoint) in seen:
            raise Unreadable(f"{path}:{number}: {endpoint} listed twice for {scene}")
        seen.add((scene, endpoint))
        needs[endpoint].append(Need(scene, endpoint, slack, startpoint))
    return needs


def read_cells(path):
    names = []
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            name = line.rstrip("\n")
            if not HOLD_CELL.match(name):
                raise Unreadable(f"{path}:{number}: unparsed line: {name!r}")
            names.append(name)
    if len(set(names)) != len(names):
        raise Unreadable(f"{path}: a hold cell is listed twice")
    return set(names)


def read_tiles(path):
    values = {}
    with open_text(path) as stream:
        for line in stream:
            match = re.match(r"^set (tile_width|tile_height|hub_height) ([0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    missing = {"tile_width", "tile_height", "hub_height"} - set(values)
    if missing:
        raise Unreadable(f"{path}: no {', '.join(sorted(missing))}")
    return values


# Netlist walks

class Walker:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.layout.ports.get(pin) == "INPUT"
        return direction(self.masters, self.layout.components[inst], pin) == "output"

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.layout.nets[net] if self.is_output(inst, pin)]
        if len(drivers) != 1:
            raise Unreadable(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def output_nets(self, inst):
        master = self.layout.components[inst]
        return [net for pin, net in self.layout.pins[inst].items()
                if direction(self.masters, master, pin) == "output"]

    def master(self, inst):
        name = self.layout.components[inst]
        if name not in self.masters:
            raise Unreadable(f"master {name} is in no Liberty file given")
        return self.masters[name]

    def holds_state(self, inst):
        return self.master(inst).sequential

    def is_macro(self, inst):
        return self.master(inst).macro

    def behind(self, inst):
        """The driver of a single-input cell, past any hold cells ahead of it."""
        while True:
            net = self.layout.pins[inst].get("A")
            if net is None:
                raise Unreadable(f"{inst} has no input net on pin A")
            inst, pin = self.driver(net)
            if not HOLD_CELL.match(inst):
                return inst, pin

    def endpoints(self, cell, limit=20000):
        """Timing endpoints downstream of a hold cell. Logic after it is walked through, so a
        cell that repair put partway along a path still reaches the register it protects."""
        found = set()
        through_logic = False
        pending = list(self.output_nets(cell))
        visited = set(pending)
        while pending:
            net = pending.pop()
            for inst, pin in self.layout.nets[net]:
                if inst == "PIN":
                    if self.layout.ports.get(pin) == "OUTPUT":
                        found.add(pin)
                    continue
                if self.is_output(inst, pin):
                    continue
                if self.holds_state(inst):
                    found.add(f"{inst}/{pin}")
                    continue
                if not HOLD_CELL.match(inst):
                    through_logic = True
                for output in self.output_nets(inst):
                    if output not in visited:
                        visited.add(output)
                        pending.append(output)
            if len(visited) > limit:
                raise Unreadable(f"hold cell {cell} fans out to more than {limit} nets")
        return found, through_logic


# Classes

def pin_owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def same_tile(first, second):
    first = TILE_OWNER.match(first or "")
    second = TILE_OWNER.match(second or "")
    return bool(first and second and first.group(1) == second.group(1))


def path_class(walker, source, endpoint, startpoint):
    """Class of the path from source (instance, pin) to endpoint; startpoint stands in for
    a source that is only logic partway along the path."""
    if endpoint.endswith("/SI"):
        return "scan shift link"

    inst = source[0]
    if inst != "PIN" and not walker.holds_state(inst) and not port_buffer(walker, inst) and startpoint:
        start_owner = pin_owner(startpoint)
        if start_owner is None:
            inst = "PIN"
        elif start_owner in walker.layout.components:
            inst = start_owner

    if inst == "PIN" or port_buffer(walker, inst):
        return "port input"
    if walker.is_macro(inst):
        return "SRAM output"
    if walker.holds_state(inst) and same_tile(inst, pin_owner(endpoint)):
        return "register to register in a tile"
    return "hub"


def port_buffer(walker, inst):
    """The input port behind a buffer that the flow put at it, or None."""
    if inst == "PIN" or not walker.layout.components[inst].startswith("BUF") or HOLD_CELL.match(inst):
        return None
    driver, pin = walker.behind(inst)
    return pin if driver == "PIN" else None


def owner(endpoint):
    match = TILE_OWNER.match(endpoint)
    return f"bank {match.group(1)}" if match else "hub"


def location(layout, inst, tiles, banks):
    x, y = layout.places[inst]
    x /= layout.units
    y /= layout.units
    if y < tiles["hub_height"]:
        return "hub strip"
    rows = max(row for _, row in banks) if banks else 0
    column = int(x // tiles["tile_width"])
    row = min(int((y - tiles["hub_height"]) // tiles["tile_height"]), rows)
    bank = banks.get((column, row))
    if bank is None:
        raise Unreadable(f"hold cell {inst} at ({x:.2f}, {y:.2f}) um lies in no bank tile")
    return f"bank {bank}"


def bank_slots(layout, walker, tiles):
    slots = {}
    for name, master in layout.components.items():
        if master not in walker.masters or not walker.masters[master].macro:
            continue
        match = MACRO_BANK.search(name)
        if not match or name not in layout.places:
            raise Unreadable(f"macro {name} names no bank or is not placed")
        x, y = (value / layout.units for value in layout.places[name])
        slot = (int(x // tiles["tile_width"]), int((y - tiles["hub_height"]) // tiles["tile_height"]))
        bank = int(match.group(1))
        if slots.setdefault(slot, bank) != bank:
            raise Unreadable(f"banks {slots[slot]} and {bank} share a tile")
    if not slots:
        raise Unreadable("no placed macros, so no bank tiles")
    return slots


# Tables

def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(value.rjust(width) if NUMBER.match(value) else value.ljust(width)
                               for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def title(text):
    return f"{text}\n{'-' * len(text)}"


def cross(records, row_key, row_order, classes):
    counts = Counter((record[row_key], record["class"]) for record in records)
    rows = []
    for key in row_order:
        values = [counts[(key, name)] for name in classes]
        if sum(values):
            rows.append([key] + values + [sum(values)])
    totals = [sum(counts[(key, name)] for key in row_order) for name in classes]
    rows.append(["total"] + totals + [sum(totals)])
    return rows


# Breakdown

def breakdown(args):
    tiles = read_tiles(args.settings)
    masters = read_liberty(args.liberty)
    needs = {stage: read_needs(os.path.join(args.reports, f"hold_needs_{stage}.tsv")) for stage in STAGES}
    listed = {stage: read_cells(os.path.join(args.reports, f"hold_cells_{stage}.txt")) for stage in STAGES}
    layout = read_def(args.layout)
    walker = Walker(layout, masters)
    banks = bank_slots(layout, walker, tiles)

    # Stage: the first of the stages the cell has been listed after without a break up to
    # the last one, so a name that repair frees and later takes again counts as new.
    final = sorted((name for name in layout.components if HOLD_CELL.match(name)), key=lambda n: int(n[4:]))
    records = []
    unattributed = []
    for cell in final:
        stage = None
        for name in reversed(STAGES):
            if cell not in listed[name]:
                break
            stage = name
        if stage is None:
            unattributed.append(cell)
            continue
        if cell not in layout.places:
            raise Unreadable(f"hold cell {cell} is not placed")

        source = walker.behind(cell)
        reached, through_logic = walker.endpoints(cell)
        stage_needs = needs[stage]
        served = {endpoint for endpoint in reached if endpoint in stage_needs}
        listing = [need for endpoint in served for need in stage_needs[endpoint]]
        if listing:
            slack = min(need.slack for need in listing)
            worst = [need for need in listing if need.slack <= slack + TIE]
            endpoint, startpoint = worst[0].endpoint, worst[0].startpoint
            scene = "+".join(name for name in SCENES if any(need.scene == name for need in worst))
        else:
            # Repair also pads ends that already meet the margin. Another stage's list may
            # still name a startpoint for the class.
            endpoint = min(reached) if reached else "(none)"
            scene, slack = UNLISTED, None
            elsewhere = [need for stage_needs in needs.values() for need in stage_needs.get(endpoint, [])]
            startpoint = min(elsewhere, key=lambda need: need.slack).startpoint if elsewhere else None

        master = layout.components[cell]
        area = masters[master].area if master in masters else None
        if area is None:
            raise Unreadable(f"hold cell {cell} is a {master}, which has no area in the Liberty files")
        records.append({
            "cell": cell,
            "master": master,
            "area": area,
            "stage": stage,
            "source": "/".join(source) if source[0] != "PIN" else source[1],
            "endpoint": endpoint,
            "served": sorted(served or reached),
            "scenes": sorted({need.scene for endpoint in served for need in stage_needs[endpoint]}),
            "scene": scene,
            "slack": slack,
            "class": path_class(walker, source, endpoint, startpoint),
            "location": location(layout, cell, tiles, banks),
            "owner": owner(endpoint),
            "through_logic": through_logic,
        })
    if unattributed:
        raise Unreadable(f"{len(unattributed)} hold cells of the layout are listed after no stage's repair, "
                         f"such as {', '.join(unattributed[:5])}")
    return records, needs, listed


def report(records, needs, listed, layout_path):
    final = {record["cell"] for record in records}
    total_area = sum(record["area"] for record in records)
    classes = [name for name in CLASSES if any(record["class"] == name for record in records)]
    out = [f"Hold cells of {layout_path}: {len(records)}, {total_area:.2f} um2", ""]

    rows = []
    previous = set()
    for stage in STAGES:
        added = listed[stage] - previous
        below = Counter(need.scene for entries in needs[stage].values() for need in entries)
        rows.append([stage, len(added), len(added & final), len(needs[stage])]
                    + [below[scene] for scene in SCENES])
        previous = listed[stage]
    out += [title("Stages"), "",
            "Cells added by each stage, those still in the layout, and the endpoints below the "
            "margin before the stage's hold repair (in any scene, then in each).", "",
            table(["stage", "added", "in layout", "endpoints"] + list(SCENES), rows), ""]

    out += [title("Stage and class"), "",
            table(["stage"] + classes + ["total"], cross(records, "stage", STAGES, classes)), ""]

    # Scene that asked, with ties of equal slack named together
    ties = sorted({record["scene"] for record in records} - set(SCENES) - {UNLISTED})
    out += [title("Scene and class"), "",
            "The scene that asked is the one with the worst slack among the scenes that listed an "
            "endpoint the cell serves, joined by + where scenes tie. A cell whose endpoints no "
            "scene listed below the margin counts as not below margin.", "",
            table(["scene"] + classes + ["total"],
                  cross(records, "scene", list(SCENES) + ties + [UNLISTED], classes)), ""]

    alone = Counter(record["scene"] for record in records)
    shared = Counter(scene for record in records if "+" in record["scene"] for scene in record["scene"].split("+"))
    listing = Counter(scene for record in records for scene in record["scenes"])
    rows = [[scene, alone[scene], shared[scene], listing[scene]] for scene in SCENES]
    out += [title("Scenes"), "",
            "Cells each scene asked for alone or in a tie, and cells whose endpoints each scene listed.", "",
            table(["scene", "alone", "tied", "listed"], rows), ""]

    for record in records:
        slack = record["slack"]
        record["slack bin"] = UNLISTED if slack is None else next(
            label for label, upper in SLACK_BINS if upper is None or slack < upper)
    bins = [label for label, _ in SLACK_BINS] + [UNLISTED]
    out += [title("Slack and class"), "",
            "Slack of the endpoint and scene that asked, before the stage's hold repair.", "",
            table(["slack ps"] + classes + ["total"], cross(records, "slack bin", bins, classes)), ""]

    places = ["hub strip"] + [f"bank {bank}" for bank in range(100)]
    places = [place for place in places if any(record["location"] == place for record in records)]
    rows = cross(records, "location", places, classes)
    area = defaultdict(float)
    for record in records:
        area[record["location"]] += record["area"]
    for row in rows:
        row.append(f"{total_area if row[0] == 'total' else area[row[0]]:.2f}")
    out += [title("Location and class"), "",
            "Location is the tile or the hub strip that holds the cell's placement.", "",
            table(["location"] + classes + ["total", "area um2"], rows), ""]

    owners = [place.replace("hub strip", "hub") for place in places]
    owners += sorted({record["owner"] for record in records} - set(owners))
    counts = Counter((record["location"], record["owner"]) for record in records)
    rows = [[place] + [counts[(place, name)] for name in owners] for place in places]
    out += [title("Location and endpoint hierarchy"), "",
            "Columns give the g_bank hierarchy of the endpoint that asked (hub for the rest).", "",
            table(["location"] + owners, rows), ""]

    by_master = defaultdict(lambda: [0, 0.0])
    for record in records:
        by_master[record["master"]][0] += 1
        by_master[record["master"]][1] += record["area"]
    rows = [[master, count, f"{area:.2f}"] for master, (count, area) in sorted(by_master.items())]
    rows.append(["total", len(records), f"{total_area:.2f}"])
    out += [title("Area"), "", table(["cell", "count", "area um2"], rows), ""]

    per_endpoint = defaultdict(list)
    for record in records:
        per_endpoint[record["endpoint"]].append(record)
    top = sorted(per_endpoint.items(), key=lambda item: (-len(item[1]), item[0]))[:10]
    rows = []
    for endpoint, members in top:
        stages = Counter(record["stage"] for record in members)
        worst = min((record["slack"] for record in members if record["slack"] is not None), default=None)
        rows.append([endpoint, len(members), members[0]["class"], members[0]["source"],
                     " ".join(f"{stage}:{stages[stage]}" for stage in STAGES if stages[stage]),
                     "" if worst is None else f"{worst:.1f}"])
    out += [title("Endpoints with the most hold cells"), "",
            table(["endpoint", "cells", "class", "driver", "stages", "worst slack ps"], rows), ""]

    logic = sum(1 for record in records if record["through_logic"])
    out.append(f"{logic} cells reach their endpoints through other logic, not only through hold cells.")
    return "\n".join(out)


def write_details(records, path):
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("cell\tmaster\tstage\tlocation\tclass\tscene\tslack_ps\tdriver\tendpoint\tserved\n")
        for record in records:
            slack = "" if record["slack"] is None else f"{record['slack']:.3f}"
            stream.write("\t".join([record["cell"], record["master"], record["stage"], record["location"],
                                    record["class"], record["scene"], slack, record["source"],
                                    record["endpoint"], " ".join(record["served"])]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("reports", help="folder with hold_needs_<stage>.tsv and hold_cells_<stage>.txt")
    parser.add_argument("--settings", required=True, help="layout settings with the tile sizes")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--details", help="TSV with one line per hold cell")
    args = parser.parse_args()
    try:
        records, needs, listed = breakdown(args)
    except (Unreadable, OSError) as error:
        print(f"hold_breakdown: FAIL {error}")
        return 1
    print(report(records, needs, listed, args.layout))
    if args.details:
        write_details(records, args.details)
    return 0


if __name__ == "__main__":
    sys.exit(main())
