#!/usr/bin/env python3
# Cells of a level by unit, from a synthesized netlist with its modules kept and from the final DEF

import argparse
import re
import sys
from collections import Counter, defaultdict

# Clock and scan enable pins carry no data from unit to unit. Scan inputs lead to one node
# of their own, so that buffers which feed only the chains are counted with scan.
SKIPPED_PINS = {"CLK", "SE"}
SCAN_INPUT_PIN = "SI"
SCAN_INPUT = "<scan input>"
SCAN = "scan enable, chains and outputs"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Layout cells without a unit in their name. Synthesized logic and repair or port buffers
# are given to a unit by what they connect. Clock and scan enable trees serve every unit.
ANONYMOUS = re.compile(r"^_\d+_$")
REMAPPED = re.compile(r"^remap\d+$")
INSERTED = re.compile(r"^(hold|rebuffer|load_slew|max_length|split|wire|input|output)\d+$")
ADDED_KIND = {"hold": "hold", "input": "port", "output": "port"}
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkgate|delaybuf|cts)_")
SCAN_TREE = re.compile(r"^scan_")


class CountError(Exception):
    pass


def open_text(path):
    try:
        return open(path, encoding="ascii")
    except OSError as error:
        raise CountError(f"{path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# Pin directions of every cell and block
def read_lefs(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT"):
                        raise CountError(f"{path}:{number}: cannot read the direction: {line.strip()}")
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise CountError("no cells in the LEF files")
    return directions


# Synthesized netlist: leaf cells of every module, then rolled up per instance path
HEADER = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\($")
DECLARATION = re.compile(r"^\s+(input|output|inout|wire)\s")
CONNECTION = re.compile(r"^\s+\.(\\\S+\s|[\w$]+)\s*\(.*\),?$")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")


def read_netlist(path, directions):
    modules = {}
    module = None
    in_header = False
    with open_text(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.rstrip("\n")
            stripped = text.strip()
            if not stripped or stripped.startswith("/*") or stripped.startswith("//"):
                continue
            if module is None:
                match = HEADER.match(text)
                if not match:
                    raise CountError(f"{path}:{number}: expected a module: {stripped[:80]}")
                module = match.group(1)
                modules[module] = []
                in_header = not stripped.endswith(");")
                continue
            if in_header:
                ports = re.sub(r"(\);|,)$", "", stripped).split(",")
                if not all(IDENTIFIER.match(port.strip()) for port in ports):
                    raise CountError(f"{path}:{number}: cannot read the port list: {stripped[:80]}")
                in_header = not stripped.endswith(");")
                continue
            if stripped == "endmodule":
                module = None
                continue
            match = INSTANCE.match(text)
            if match:
                modules[module].append((match.group(1), unescape(match.group(2))))
                continue
            if DECLARATION.match(text) or CONNECTION.match(text) or stripped == ");":
                continue
            raise CountError(f"{path}:{number}: cannot read: {stripped[:80]}")
    if module is not None:
        raise CountError(f"{path}: ends inside module {module}")
    for name, instances in modules.items():
        for kind, instance in instances:
            if kind not in modules and kind not in directions:
                raise CountError(f"{path}: {name}.{instance} is of {kind}, neither a module nor a LEF cell")
    return modules


def leaf_cells(modules, module, path, cells):
    for kind, instance in modules[module]:
        full = f"{path}.{instance}" if path else instance
        if kind in modules:
            leaf_cells(modules, kind, full, cells)
        else:
            cells.append((full, kind))


# Final DEF: components, and the pins of every net
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(\+.*)?;?\s*$")
PLACEMENT = re.compile(r"^\s*\+\s+(PLACED|FIXED|COVER|SOURCE|WEIGHT|HALO|PROPERTY)\b")
NET = re.compile(r"^\s*-\s+(\S+)(.*)$")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    components = {}
    nets = []
    declared = {}
    section = None
    connections_open = False
    with open_text(path) as layout:
        for number, line in enumerate(layout, 1):
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    components[unescape(match.group(1))] = match.group(2)
                elif not PLACEMENT.match(line) and stripped != ";":
                    raise CountError(f"{path}:{number}: cannot read the component: {stripped[:80]}")
                continue

            # nets: pins up to the first property, then routing
            match = NET.match(line)
            if match:
                nets.append([])
                connections = match.group(2)
                connections_open = True
            elif stripped.startswith("(") and connections_open:
                connections = stripped
            elif stripped.startswith(("+", "NEW")) or stripped == ";":
                connections_open = False
                continue
            else:
                raise CountError(f"{path}:{number}: cannot read the net: {stripped[:80]}")
            if "+" in connections or ";" in connections:
                connections = re.split(r"[+;]", connections)[0]
                connections_open = False
            for instance, pin in PIN_PAIR.findall(connections):
                nets[-1].append((unescape(instance), pin))
    if section is not None:
        raise CountError(f"{path}: ends inside {section}")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise CountError(f"{path}: no {name} section")
    if len(components) != declared["COMPONENTS"]:
        raise CountError(f"{path}: {len(components)} components read, {declared['COMPONENTS']} declared")
    if len(nets) != declared["NETS"]:
        raise CountError(f"{path}: {len(nets)} nets read, {declared['NETS']} declared")
    return components, nets


# Units: the top's instances, with the listed ones split into their own instances
def unit_paths(modules, top, split):
    paths = []
    for kind, instance in modules[top]:
        if kind not in modules:
            continue
        if instance in split:
            paths.append(instance)
            paths.extend(f"{instance}.{child}" for child_kind, child in modules[kind] if child_kind in modules)
        else:
            paths.append(instance)
    missing = set(split) - set(paths)
    if missing:
        raise CountError(f"no instance {' '.join(sorted(missing))} in {top}")
    return sorted(paths, key=len, reverse=True)


def unit_of(name, paths):
    for path in paths:
        if name == path or name.startswith(path + "."):
            return path
    return None


def group_of(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


# Units reached through unnamed cells, forward along the outputs or backward along the inputs
def reach(start, neighbours, labels, memo):
    stack = [(start, False)]
    active = set()
    while stack:
        cell, expanded = stack.pop()
        if cell in memo:
            continue
        if expanded:
            found = set()
            for other in neighbours[cell]:
                if other in labels:
                    found.add(labels[other])
                elif other in memo:
                    found |= memo[other]
            memo[cell] = frozenset(found)
            active.discard(cell)
            continue
        active.add(cell)
        stack.append((cell, True))
        for other in neighbours[cell]:
            if other not in labels and other not in memo and other not in active and other in neighbours:
                stack.append((other, False))
    return memo[start]


def main():
    parser = argparse.ArgumentParser(description="Cells of a level by unit, synthesized and placed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block, not counted")
    parser.add_argument("--split", action="append", default=[], help="instance counted by its own instances")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_lefs(arguments.lef)
    modules = read_netlist(arguments.netlist, directions)
    if arguments.top not in modules:
        raise CountError(f"{arguments.netlist}: no module {arguments.top}")
    paths = unit_paths(modules, arguments.top, arguments.split)
    top_unit = arguments.top

    # synthesized
    synthesized = Counter()
    synthesized_registers = Counter()
    blocks_synthesized = 0
    synthesized_cells = []
    leaf_cells(modules, arguments.top, "", synthesized_cells)
    for name, kind in synthesized_cells:
        if kind in arguments.block:
            blocks_synthesized += 1
            continue
        unit = unit_of(name, paths) or top_unit
        synthesized[unit] += 1
        if REGISTER.match(kind):
            synthesized_registers[unit] += 1

    # placed, named cells first
    components, nets = read_def(arguments.layout)
    labels = {}
    kinds = {}
    physical = Counter()
    blocks_placed = 0
    for name, master in components.items():
        if master not in directions:
            raise CountError(f"{arguments.layout}: {name} is of {master}, which no LEF holds")
        if PHYSICAL.match(master):
            physical[PHYSICAL.match(master).group(1)] += 1
        elif master in arguments.block:
            blocks_placed += 1
        elif CLOCK_TREE.match(name):
            labels[name] = "clock trees"
            kinds[name] = "tree"
        elif SCAN_TREE.match(name):
            labels[name] = SCAN
            kinds[name] = "tree"
        elif ANONYMOUS.match(name) or REMAPPED.match(name):
            kinds[name] = "logic"
        elif INSERTED.match(name):
            kinds[name] = ADDED_KIND.get(INSERTED.match(name).group(1), "repair")
        else:
            labels[name] = unit_of(name, paths) or top_unit
            kinds[name] = "named"

    # connections between cells, leaving out the clock and scan enable trees
    forward = defaultdict(set)
    backward = defaultdict(set)
    for net in nets:
        drivers = []
        sinks = []
        for instance, pin in net:
            if instance == "PIN" or instance not in kinds or kinds[instance] == "tree":
                continue
            direction = directions[components[instance]].get(pin)
            if direction is None:
                raise CountError(f"{arguments.layout}: {instance} has no pin {pin}")
            if direction == "OUTPUT":
                drivers.append(instance)
            elif pin == SCAN_INPUT_PIN:
                sinks.append(SCAN_INPUT)
            elif pin not in SKIPPED_PINS:
                sinks.append(instance)
        for driver in drivers:
            forward[driver].update(sinks)
            for sink in sinks:
                backward[sink].add(driver)
    unnamed = [name for name in kinds if name not in labels]
    for name in unnamed:
        forward.setdefault(name, set())
        backward.setdefault(name, set())

    # unnamed cells go to the one unit that their fanout reaches, else the one that drives them
    named = dict(labels)
    named[SCAN_INPUT] = SCAN
    forward_memo = {}
    backward_memo = {}
    resolved = Counter()
    for name in sorted(unnamed):
        ahead = reach(name, forward, named, forward_memo)
        if ahead == {SCAN}:
            labels[name] = SCAN
            resolved["scan inputs alone"] += 1
            continue
        ahead = ahead - {SCAN}
        if len(ahead) == 1:
            labels[name] = next(iter(ahead))
            resolved["fanout"] += 1
            continue
        behind = reach(name, backward, named, backward_memo)
        common = ahead & behind
        if len(common) == 1:
            labels[name] = next(iter(common))
            resolved["fanout and driver"] += 1
        elif len(behind) == 1:
            labels[name] = next(iter(behind))
            resolved["driver"] += 1
        else:
            labels[name] = "shared between units"
            resolved["shared"] += 1

    placed = Counter()
    placed_registers = Counter()
    placed_kinds = defaultdict(Counter)
    for name, label in labels.items():
        placed[label] += 1
        if REGISTER.match(components[name]):
            placed_registers[label] += 1
        placed_kinds[label][kinds[name]] += 1

    # table by group of like instances
    added = ("hold", "repair", "port", "tree")
    rows = defaultdict(lambda: {"units": set(), "synth": 0, "synth flops": 0, "placed": 0, "placed flops": 0,
                                **{kind: 0 for kind in added}})
    for unit in set(synthesized) | set(placed):
        row = rows[group_of(unit)]
        row["units"].add(unit)
        row["synth"] += synthesized[unit]
        row["synth flops"] += synthesized_registers[unit]
        row["placed"] += placed[unit]
        row["placed flops"] += placed_registers[unit]
        for kind in added:
            row[kind] += placed_kinds[unit][kind]
    extra = ("clock trees", SCAN, "shared between units")
    order = sorted(rows, key=lambda group: (group in extra, -rows[group]["placed"], group))
    columns = ("synth", "synth flops", "placed", "placed flops") + added
    width = max(len(group) for group in order) + 2
    lines = [f"{'':<{width}}{'':>6}{'synthesized':>14}{'placed':>14}{'placed, added by layout':>32}",
             f"{'unit':<{width}}{'count':>6}{'cells':>7}{'flops':>7}{'cells':>7}{'flops':>7}"
             + "".join(f"{kind:>8}" for kind in added)]
    for group in order:
        row = rows[group]
        count = "-" if group in extra or group == top_unit else str(len(row["units"]))
        lines.append(f"{group:<{width}}{count:>6}" + "".join(f"{row[column]:>7}" for column in columns[:4])
                     + "".join(f"{row[column]:>8}" for column in added))
    totals = {column: sum(rows[group][column] for group in order) for column in columns}
    lines.append(f"{'total':<{width}}{'':>6}" + "".join(f"{totals[column]:>7}" for column in columns[:4])
                 + "".join(f"{totals[column]:>8}" for column in added))
    lines.append("")
    lines.append(f"synthesized: {arguments.netlist}, without {blocks_synthesized} hardened blocks")
    lines.append(f"placed: {arguments.layout}, without {blocks_placed} hardened blocks and "
                 + " and ".join(f"{count} {kind.lower()}" for kind, count in sorted(physical.items())))
    lines.append("unnamed placed cells given to a unit: "
                 + ", ".join(f"{count} by {how}" for how, count in sorted(resolved.items())))
    by_kind = Counter(kinds.values())
    lines.append("placed cells by name: " + ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())))
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w", encoding="ascii") as out:
        out.write(text)


if __name__ == "__main__":
    try:
        main()
    except CountError as error:
        print(f"unit_count: {error}", file=sys.stderr)
        sys.exit(1)
