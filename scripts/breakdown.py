#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import tomllib

STAGES = ["floorplan", "scan", "place_gp", "place", "cts", "grt", "recover", "route", "eco", "final"]
# Layouts from before the recovery stage have no recover.v.
OPTIONAL_STAGES = {"recover"}
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32")
RELEASE_PLACED_CELLS = 45358

CLOCK_PARTS = ["clock tree buffers", "clock gates and copies", "balance buffers", "register clock pins"]
OWN_CLASSES = ["clock network", "registers", "combinational logic", "hold buffers", "port buffers",
               "other repair buffers", "tie cells"]
REPAIR_PREFIXES = ("rebuffer", "load_slew", "split", "remap", "clkgate_enable", "scan_out_buffer_")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


def read_power_table(path, extra=()):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", *extra]
    table = {}
    with open(need(path)) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path}: header is {first}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
            if fields[0] in table:
                raise Failure(f"{path}:{number}: {fields[0]} twice")
            table[fields[0]] = (fields[1], values)
    if not table:
        raise Failure(f"{path}: no instances")
    return table


def read_netlist(path):
    insts = {}
    ports = {}
    nets = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            # The database escapes hierarchy and bus characters; the power table does not.
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            kind = fields[0]
            if kind == "I" and len(fields) == 6:
                insts[fields[1]] = {"master": fields[2], "type": fields[3], "area": float(fields[4]),
                                    "status": fields[5], "pins": {}}
            elif kind == "P" and len(fields) == 4:
                ports[fields[1]] = (fields[2], fields[3])
            elif kind == "N" and len(fields) >= 3 and (len(fields) - 3) % 3 == 0:
                terms = [tuple(fields[i:i + 3]) for i in range(3, len(fields), 3)]
                nets[fields[1]] = (fields[2], terms)
            else:
                raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}")
    for net, (sigtype, terms) in nets.items():
        for inst, pin, iotype in terms:
            if inst not in insts:
                raise Failure(f"{path}: net {net} names unknown instance {inst}")
            insts[inst]["pins"][pin] = (net, iotype)
    return insts, ports, nets


def stage_names(path):
    names = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(match.group(2).lstrip("\\"))
    if not names:
        raise Failure(f"{path}: no instances")
    return names


def log_hold_inserts(path):
    count = 0
    with open(need(path)) as handle:
        for line in handle:
            match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
            if match:
                count += int(match.group(1))
    return count


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master.startswith("TAPCELL")


def is_register(master):
    return master.startswith(("SDFH", "DFFHQN"))


def classify(name, info):
    master = info["master"]
    if is_fill(master):
        return "fill"
    if is_tap(master):
        return "tap"
    if info["type"] == "BLOCK":
        return "sram"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("ICG"):
        return "clock gates and copies"
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if "_balance_" in name:
        return "balance buffers"
    if is_register(master):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", name) or re.match(r"scan_out_tap_\d+$", name):
        return "port buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "other repair buffers"
    if re.match(r"_\d+_$", name) and not master.startswith(("SDF", "DFF", "DH", "DL", "ICG")):
        return "combinational logic"
    # A functional ECO's cells: copies of clock drivers, scan-enable buffers
    # and the copied logic, each named after the ECO.
    if re.match(r"eco_\w+_clock_\d+$", name):
        return "clock tree buffers"
    if re.match(r"eco_\w+_se_\d+$", name):
        return "other repair buffers"
    if re.match(r"eco_\w+_\d+$", name) and not master.startswith(("SDF", "DFF", "DH", "DL", "ICG")):
        return "combinational logic"
    raise Failure(f"cannot classify instance {name} ({master})")


def unit_of_name(name):
    return name.split("/", 1)[0] if "/" in name and name.startswith("u_") else None


def mw(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell) for cell in row]
        if cells[0] == "":
            cells[0] = ".."
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    # Another power table of the same layout, such as the idle run's, can be
    # classified instead. --power-only then leaves out what does not depend on
    # the activity (area, hold buffers) and the specification's SRAM figures.
    parser.add_argument("--power", help="power table in place of the sign-off run's")
    parser.add_argument("--title", default="Workload power by class (mW)")
    parser.add_argument("--power-only", action="store_true")
    parser.add_argument("--limits", required=True, help="limits file with the specification's SRAM power")
    parser.add_argument("--base-flow", help="for a functional ECO's layout, the flow folder of the layout it started from")
    args = parser.parse_args()

    # The specification's SRAM power in mW, by master, from the grade's limits.
    try:
        with open(args.limits, "rb") as handle:
            spec_sram_mw = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"no SRAM power in {args.limits}: {error}")
    if sorted(spec_sram_mw) != sorted(SRAM_MASTERS):
        raise Failure(f"{args.limits} gives SRAM power for {sorted(spec_sram_mw)}, not {sorted(SRAM_MASTERS)}")

    power_path = args.power or os.path.join(args.signoff, "power", "instances.tsv")
    power = read_power_table(power_path)
    registers = read_power_table(os.path.join(args.work, "registers.tsv"), ["clock_internal_w"])
    insts, ports, nets = read_netlist(os.path.join(args.work, "netlist.tsv"))

    # SAME INSTANCES EVERYWHERE
    if set(power) != set(insts):
        missing = sorted(set(insts) ^ set(power))[:5]
        raise Failure(f"{power_path} and the database differ in instances, for example {missing}")
    for name, (cell, values) in power.items():
        if cell != insts[name]["master"]:
            raise Failure(f"{name} is {cell} in the power table and {insts[name]['master']} in the database")

    # CLASSES
    kind = {name: classify(name, info) for name, info in insts.items()}
    for name in insts:
        if kind[name] == "registers" and name not in registers:
            raise Failure(f"register {name} has no clock-pin measurement")
    above = []
    for name, (cell, values) in registers.items():
        whole = power[name][1]
        if any(abs(a - b) > 1e-3 * max(abs(b), 1e-12) for a, b in zip(values[:4], whole)):
            raise Failure(f"{name}: power {values[:4]} differs from the sign-off power {whole}")
        # Some table entries of the kit are negative, so a flop at rest on its
        # data side can read a little more than with its data toggling.
        if values[4] > values[0] * (1 + 1e-3):
            raise Failure(f"{name}: clock-pin internal power {values[4]} well above the whole {values[0]}")
        if values[4] > values[0]:
            above.append(values[4] - values[0])

    # CLOCK NETWORK BY TOPOLOGY
    clock_classes = {"clock tree buffers", "clock gates and copies", "balance buffers"}
    loads = collections.defaultdict(list)
    driver = {}
    for net, (sigtype, terms) in nets.items():
        if sigtype in ("POWER", "GROUND"):
            continue
        for inst, pin, iotype in terms:
            if iotype == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_net = {port: net for port, (direction, net) in ports.items()}
    net_port_in = {net: port for port, (direction, net) in ports.items() if direction == "INPUT" and net}
    net_port_out = collections.defaultdict(list)
    for port, (direction, net) in ports.items():
        if direction == "OUTPUT" and net:
            net_port_out[net].append(port)

    def output_nets(name):
        return [net for pin, (net, iotype) in insts[name]["pins"].items() if iotype == "OUTPUT"]

    on_clock = set()
    stack = [port_net[port] for port in ("clk_core", "clk_cfg")]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for inst, pin in loads[net]:
            if kind[inst] in ("registers", "sram") or (kind[inst] == "clock gates and copies" and pin != "CLK"):
                continue
            if kind[inst] == "clock gates and copies" and pin == "CLK":
                on_clock.add(inst)
                stack.extend(output_nets(inst))
                continue
            on_clock.add(inst)
            stack.extend(output_nets(inst))
    named_clock = {name for name in insts if kind[name] in clock_classes}
    if on_clock != named_clock:
        extra = sorted(on_clock - named_clock)[:5]
        absent = sorted(named_clock - on_clock)[:5]
        raise Failure(f"clock network by name and by topology differ: on the tree only {extra}, by name only {absent}")

    # UNITS
    unit = {}
    for name in insts:
        if kind[name] in ("registers", "sram") or (kind[name] == "clock gates and copies" and unit_of_name(name)):
            found = unit_of_name(name)
            if not found:
                raise Failure(f"{name} carries no unit name")
            unit[name] = found

    def clock_sink_units(name, memo={}):
        if name in memo:
            return memo[name]
        found = set()
        for net in output_nets(name):
            for inst, pin in loads[net]:
                if inst in on_clock and (kind[inst] != "clock gates and copies" or pin == "CLK"):
                    found |= clock_sink_units(inst)
                elif inst in unit:
                    found.add(unit[inst])
        memo[name] = found
        return found

    sys.setrecursionlimit(100000)
    for name in sorted(on_clock):
        units = clock_sink_units(name)
        unit[name] = units.pop() if len(units) == 1 else "shared clock tree"

    # Unnamed cells take the unit that their output cone reaches first,
    # searching back level by level from the data pins of registers, clock
    # gates and SRAMs, and from the output ports. A tie at one level goes to the
    # unit reached most often, then to the first by name.
    frontier = [name for name in unit if name not in on_clock or kind[name] == "clock gates and copies"]
    for net, outs in net_port_out.items():
        if net in driver:
            frontier.append(("port", net))
    while frontier:
        candidates = collections.defaultdict(collections.Counter)
        for item in frontier:
            if isinstance(item, tuple):
                source_nets = [item[1]]
                label = "output ports"
            else:
                label = unit[item]
                source_nets = [net for pin, (net, iotype) in insts[item]["pins"].items()
                               if iotype == "INPUT" and not (pin == "CLK" and kind[item] in ("registers", "clock gates and copies"))
                               and not (kind[item] == "sram" and pin == "clk")]
            for net in source_nets:
                if net not in driver:
                    continue
                inst = driver[net][0]
                if inst in unit:
                    continue
                candidates[inst][label] += 1
        frontier = []
        for inst, counter in candidates.items():
            best = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
            unit[inst] = best
            frontier.append(inst)
    for name in insts:
        if kind[name] not in ("fill", "tap") and name not in unit:
            unit[name] = "reaches no sink"

    # POWER BY CLASS
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, values) in power.items():
        internal, switching, leakage, total = values
        cls = kind[name]
        if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9) + 1e-15:
            raise Failure(f"{name}: components do not add up to the total")
        if cls in ("fill", "tap"):
            if total != 0.0:
                raise Failure(f"{name}: {cls} cell with power {total}")
            continue
        if cls == "registers":
            clock_pin = registers[name][1][4]
            sums["register clock pins"][1] += clock_pin
            by_unit[unit[name]]["clock network"] += clock_pin
            internal -= clock_pin
        sums[cls][0] += switching
        sums[cls][1] += internal
        sums[cls][2] += leakage
        if cls == "sram":
            continue
        group = "clock network" if cls in clock_classes else cls
        by_unit[unit[name]][group] += switching + internal + leakage

    out = []
    rows = []
    own = [0.0, 0.0, 0.0]

    def power_row(label, parts):
        return [label, mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(sum(parts))]

    clock_total = [sum(sums[part][i] for part in CLOCK_PARTS) for i in range(3)]
    for part in CLOCK_PARTS:
        rows.append(power_row(f"  {part}", sums[part]))
    rows.insert(0, power_row("clock network", clock_total))
    for cls in OWN_CLASSES[1:]:
        rows.append(power_row(cls, sums[cls]))
    for cls in ["clock network"] + OWN_CLASSES[1:]:
        parts = clock_total if cls == "clock network" else sums[cls]
        own = [own[i] + parts[i] for i in range(3)]
    rows.append(power_row("block's own cells", own))
    sram_masters = collections.Counter(insts[name]["master"] for name in insts if kind[name] == "sram")
    if sram_masters != collections.Counter({master: 2 for master in SRAM_MASTERS}):
        raise Failure(f"SRAM macros are {dict(sram_masters)}, not two of each")
    rows.append(power_row("SRAMs, Liberty models (estimate)", sums["sram"]))
    for master in SRAM_MASTERS:
        parts = [0.0, 0.0, 0.0]
        for name in insts:
            if insts[name]["master"] == master:
                internal, switching, leakage, total = power[name][1]
                parts = [parts[0] + switching, parts[1] + internal, parts[2] + leakage]
        rows.append(power_row(f"  2 x {master}", parts))
    spec_sram = sum(spec_sram_mw[master] * count for master, count in sram_masters.items()) * 1e-3
    if not args.power_only:
        rows.append(["SRAMs, specification's assumption", "", "", "", mw(spec_sram)])
        for master, value in spec_sram_mw.items():
            rows.append([f"  2 x {master}", "", "", "", mw(2 * value * 1e-3)])
        rows.append(["SoC figure: own cells and SRAMs as assumed", "", "", "", mw(sum(own) + spec_sram)])
    out.append(table(args.title, ["Class", "Switching", "Internal", "Leakage", "Total"], rows))
    out.append(f"Registers: {len(registers)}, of which {len(above)} read more internal power with the data side at rest, "
               f"{sum(above) * 1e9:.3f} nW in all.\n")
    power_part = len(out)

    # AREA AND COUNT BY CLASS
    counts = collections.Counter()
    areas = collections.defaultdict(float)
    for name, info in insts.items():
        if info["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            raise Failure(f"{name} is {info['status']}")
        counts[kind[name]] += 1
        areas[kind[name]] += info["area"]
    rows = []
    clock_count = sum(counts[part] for part in CLOCK_PARTS[:3])
    clock_area = sum(areas[part] for part in CLOCK_PARTS[:3])
    rows.append(["clock network", clock_count, f"{clock_area:.1f}"])
    for part in CLOCK_PARTS[:3]:
        rows.append([f"  {part}", counts[part], f"{areas[part]:.1f}"])
    for cls in OWN_CLASSES[1:]:
        rows.append([cls, counts[cls], f"{areas[cls]:.1f}"])
    placed = clock_count + sum(counts[cls] for cls in OWN_CLASSES[1:])
    placed_area = clock_area + sum(areas[cls] for cls in OWN_CLASSES[1:])
    rows.append(["placed standard cells", placed, f"{placed_area:.1f}"])
    rows.append(["SRAM macros", counts["sram"], f"{areas['sram']:.1f}"])
    rows.append(["fill and decap cells (not counted)", counts["fill"], f"{areas['fill']:.1f}"])
    rows.append(["tap and end cells (not counted)", counts["tap"], f"{areas['tap']:.1f}"])
    out.append(table("Placed cells and area by class", ["Class", "Cells", "Area (um2)"], rows))
    if placed != RELEASE_PLACED_CELLS:
        out.append(f"Placed standard cells: {placed}, release figure {RELEASE_PLACED_CELLS}.\n")

    # BY UNIT
    unit_cells = collections.Counter()
    unit_area = collections.defaultdict(float)
    for name, info in insts.items():
        if kind[name] in ("fill", "tap", "sram"):
            continue
        unit_cells[unit[name]] += 1
        unit_area[unit[name]] += info["area"]
    groups = ["clock network", "registers", "combinational logic", "hold buffers"]
    rows = []
    for name in sorted(unit_cells, key=lambda item: (item.startswith(("shared", "output", "reaches")), item)):
        parts = by_unit[name]
        rest = sum(value for key, value in parts.items() if key not in groups)
        rows.append([name, unit_cells[name], f"{unit_area[name]:.1f}", *[mw(parts[g]) for g in groups], mw(rest),
                     mw(sum(parts.values()))])
    rows.append(["all units", sum(unit_cells.values()), f"{sum(unit_area.values()):.1f}",
                 *[mw(sum(by_unit[name][g] for name in by_unit)) for g in groups],
                 mw(sum(value for name in by_unit for key, value in by_unit[name].items() if key not in groups)),
                 mw(sum(sum(parts.values()) for parts in by_unit.values()))])
    out.append(table("Standard cells, area and power by unit (mW)",
                     ["Unit", "Cells", "Area (um2)", "Clock", "Registers", "Logic", "Hold", "Other", "Total"], rows))
    if args.power_only:
        print("\n".join(out[:power_part] + out[-1:]))
        print("PASS breakdown")
        return

    # HOLD BUFFERS BY STAGE
    holds = sorted(name for name in insts if kind[name] == "hold buffers")
    first_stage = {}
    previous = set()
    rows = []
    # A functional ECO's layout takes the stages of the layout that it
    # started from, then its own ECO stage and final netlist.
    if args.base_flow:
        stage_files = [(stage, os.path.join(args.base_flow, f"{stage}.v"), os.path.join(args.base_flow, "logs", f"{stage}.log"))
                       for stage in STAGES
                       if stage not in OPTIONAL_STAGES or os.path.exists(os.path.join(args.base_flow, f"{stage}.v"))]
        stage_files += [("functional ECO", os.path.join(args.flow, "eco.v"), os.path.join(args.flow, "logs", "eco_function.log")),
                        ("ECO final", os.path.join(args.flow, "final.v"), os.path.join(args.flow, "logs", "final.log"))]
    else:
        stage_files = [(stage, os.path.join(args.flow, f"{stage}.v"), os.path.join(args.flow, "logs", f"{stage}.log"))
                       for stage in STAGES
                       if stage not in OPTIONAL_STAGES or os.path.exists(os.path.join(args.flow, f"{stage}.v"))]
    stages = [stage for stage, _, _ in stage_files]
    stage_sets = {stage: stage_names(path) for stage, path, _ in stage_files}
    stage_logs = {stage: log for stage, _, log in stage_files}
    for stage in stages:
        present = {name for name in stage_sets[stage] if name.startswith("hold") and re.match(r"hold\d+$", name)}
        added = present - previous
        removed = previous - present
        for name in added:
            first_stage.setdefault(name, stage)
        logged = log_hold_inserts(stage_logs[stage])
        if added or removed or logged or stages.index(stage) >= stages.index("place"):
            kept = len([name for name in added if name in insts])
            rows.append([stage, len(added), len(removed), kept, logged])
        previous = present
    out.append(table("Hold buffers by stage",
                     ["Stage", "New names", "Names gone", "New and in final layout", "Inserted, stage log"], rows))

    # HOLD BUFFERS BY PATH
    def is_buffer(name):
        return kind[name] in ("hold buffers", "port buffers", "other repair buffers") and \
            insts[name]["master"].startswith("BUF")

    def single(name, direction):
        pins = [(pin, net) for pin, (net, iotype) in insts[name]["pins"].items() if iotype == direction]
        if len(pins) != 1:
            raise Failure(f"{name} has {len(pins)} {direction.lower()} pins")
        return pins[0]

    def endpoints(name):
        found = []
        stack = [single(name, "OUTPUT")[1]]
        while stack:
            net = stack.pop()
            for port in net_port_out.get(net, []):
                found.append(("port", port))
            for inst, pin in loads[net]:
                if is_buffer(inst):
                    stack.append(single(inst, "OUTPUT")[1])
                else:
                    found.append((inst, pin))
        return found

    def logic_endpoints(inst, pin):
        found = set()
        stack = [(inst, pin)]
        seen = set()
        while stack:
            inst, pin = stack.pop()
            if (inst, pin) in seen:
                continue
            seen.add((inst, pin))
            if inst == "port":
                found.add("output port")
            elif kind[inst] == "registers":
                found.add("register SI" if pin == "SI" else f"register {pin}")
            elif kind[inst] == "sram":
                found.add("SRAM pin")
            elif kind[inst] == "clock gates and copies":
                found.add(f"clock gate {pin}")
            else:
                for net in output_nets(inst):
                    stack.extend(("port", port) for port in net_port_out.get(net, []))
                    stack.extend(loads[net])
        return found

    def launch(name):
        net = single(name, "INPUT")[1]
        while True:
            if net in net_port_in:
                return ("port", net_port_in[net])
            if net not in driver:
                raise Failure(f"net {net} behind {name} has no driver")
            inst, pin = driver[net]
            if is_buffer(inst):
                net = single(inst, "INPUT")[1]
                continue
            return (inst, pin)

    def gate_of(flop):
        net = insts[flop]["pins"]["CLK"][0]
        while net in driver:
            inst = driver[net][0]
            if kind[inst] == "clock gates and copies":
                return inst
            net = single(inst, "INPUT")[1]
        return "ungated"

    def gate_enable(gate):
        if gate == "ungated":
            return gate
        net = insts[gate]["pins"]["ENA"][0]
        while net in driver and is_buffer(driver[net][0]):
            net = single(driver[net][0], "INPUT")[1]
        return net

    groups = collections.Counter()
    group_area = collections.defaultdict(float)
    by_stage = collections.defaultdict(collections.Counter)
    multiple = 0
    for name in holds:
        ends = endpoints(name)
        if len(ends) != 1:
            multiple += 1
        start = launch(name)
        labels = set()
        for inst, pin in ends:
            if inst == "port":
                labels.add("output port")
            elif start[0] == "port" and kind[inst] == "registers" and pin == "SI":
                labels.add("scan input port")
            elif start[0] == "port":
                labels.add("input port to data pin")
            elif kind[inst] == "registers" and pin == "SI":
                if kind[start[0]] != "registers":
                    labels.add("scan hop from logic")
                    continue
                launch_leaf = insts[start[0]]["pins"]["CLK"][0]
                capture_leaf = insts[inst]["pins"]["CLK"][0]
                launch_gate = gate_of(start[0])
                capture_gate = gate_of(inst)
                if launch_leaf == capture_leaf:
                    labels.add("scan hop, same leaf net")
                elif launch_gate == capture_gate and launch_gate != "ungated":
                    labels.add("scan hop, same gate copy, other leaf")
                elif launch_gate == capture_gate:
                    labels.add("scan hop, both ungated, other leaf")
                elif "ungated" in (launch_gate, capture_gate):
                    labels.add("scan hop, gated and ungated")
                elif gate_enable(launch_gate) == gate_enable(capture_gate):
                    labels.add("scan hop, across copies of one gate")
                else:
                    labels.add("scan hop, across different gates")
            elif kind[inst] == "registers":
                labels.add(f"functional, register {pin}")
            elif kind[inst] == "sram":
                labels.add("functional, SRAM pin")
            elif kind[inst] == "clock gates and copies":
                labels.add(f"functional, clock gate {pin}")
            else:
                reached = " or ".join(sorted(logic_endpoints(inst, pin)))
                labels.add(f"functional, through logic to {reached}")
        label = " + ".join(sorted(labels))
        if name not in first_stage:
            raise Failure(f"{name} is in no stage netlist")
        groups[label] += 1
        group_area[label] += insts[name]["area"]
        by_stage[label][first_stage[name]] += 1
    stages = [stage for stage in stages if any(by_stage[label][stage] for label in groups)]
    rows = [[label, groups[label], f"{group_area[label]:.1f}", *[by_stage[label][stage] for stage in stages]]
            for label in sorted(groups, key=lambda key: -groups[key])]
    rows.append(["all hold buffers", len(holds), f"{sum(group_area.values()):.1f}",
                 *[sum(by_stage[label][stage] for label in groups) for stage in stages]])
    out.append(table("Hold buffers by path served", ["Path", "Buffers", "Area (um2)", *[f"from {stage}" for stage in stages]], rows))
    out.append(f"Hold buffers that reach more than one endpoint: {multiple}.\n")

    print("\n".join(out))
    print("PASS breakdown")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL breakdown: {error}")
        sys.exit(1)
