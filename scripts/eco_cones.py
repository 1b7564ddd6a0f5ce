#!/usr/bin/env python3
"""Gate-level change of a functional ECO, from the patched RTL's netlist.

Registers keep their names through synthesis, so the change is found by
register: every register that is new in the patched netlist, and every one
that the ECO description names, gets the fan-in cone of its D pin copied
from the patched netlist. A cone ends at register and clock-gate outputs,
macro outputs and ports. New clock gates get the cone of their enable. The
result is a Tcl file that the ECO script reads on the routed database.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|[().,;]")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the port names."""
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"^\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement[len(head):], re.S)
            for name in match.group(3).split(","):
                name = net_name(name)
                if match.group(1) is None:
                    ports.add(name)
                    continue
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            continue
        if head == "wire":
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"eco_cones: cannot read statement: {statement[:120]}")
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins_text):
            pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    return instances, ports


def read_description(path):
    """Cones to copy, and small hand-written edits: a decode of a register
    against a value, a source ORed into a register's D where that decode is
    true, and a register's D cleared by another register."""
    targets, selects, merges, masks = [], {}, [], []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "cone" and len(words) == 2:
                targets.append(words[1])
            elif words[0] == "select" and len(words) == 5:
                selects[words[1]] = (words[2], int(words[3]), int(words[4], 0))
            elif words[0] == "or_in" and len(words) == 4:
                merges.append((words[1], words[2], words[3]))
            elif words[0] == "clear" and len(words) == 3:
                masks.append((words[1], words[2]))
            else:
                sys.exit(f"eco_cones: cannot read line of {path}: {line.rstrip()}")
    return targets, selects, merges, masks


def family(master):
    """A cell's function, without its drive and threshold voltage."""
    match = re.match(r"^([A-Za-z0-9]+?)(x[0-9p]+)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--description", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new logic cells")
    parser.add_argument("--routed", help="netlist of the routed design, whose gates the cones may reuse")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base, _ = read_netlist(args.base)
    patched, ports = read_netlist(args.patched)
    targets, selects, merges, masks = read_description(args.description)

    driver = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)

    def is_register(name):
        return bool(FLOP.match(patched[name][0]))

    new_registers = sorted(n for n in patched if is_register(n) and n not in base)
    new_gates = sorted(n for n in patched if CLOCK_GATE.match(patched[n][0]) and n not in base)
    gone = sorted(n for n in base if SEQUENTIAL.match(base[n][0]) and n not in patched)
    if gone:
        sys.exit(f"eco_cones: the patch removes registers or macros, which this script does not handle: {gone[:5]}")

    named = []
    for pattern in targets:
        found = sorted(n for n in patched if is_register(n) and n in base and re.fullmatch(pattern, n))
        if not found:
            sys.exit(f"eco_cones: cone {pattern} names no register of both netlists")
        named += found
    # LOGIC THAT STANDS ALREADY
    # A gate of the patched netlist whose cell and inputs are those of a gate
    # of the frozen netlist computes the same net, so the cone reuses that
    # gate where the routed design still has it under its name.
    base_driver = {}
    for name, (master, pins) in base.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                base_driver[net] = (name, pin)
    # Repair renames nothing, but it can put a gate behind an inverter and let
    # it drive the other polarity. A gate is reused only if each of its inputs
    # reaches the same driver as in the frozen netlist through buffers and an
    # even number of inverters, and that driver is itself such a gate.
    routed = set()
    if args.routed:
        routed_cells, _ = read_netlist(args.routed)
        routed_driver = {}
        for name, (master, pins) in routed_cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    routed_driver[net] = (name, pin)

        def source(net, drivers, netlist):
            """The driver of a net past inserted buffers and inverters, with the parity."""
            parity = 0
            for _ in range(64):
                if net not in drivers:
                    return ("port", net), parity
                name, pin = drivers[net]
                master = netlist[name][0]
                if name in base or not re.match(r"^(BUF|HB|INV)", master):
                    return (name, pin), parity
                if master.startswith("INV"):
                    parity ^= 1
                net = netlist[name][1]["A"]
            return None, parity

        verdict = {}

        def standing(name):
            if name in verdict:
                return verdict[name]
            verdict[name] = False
            master, pins = base[name]
            if SEQUENTIAL.match(master):
                verdict[name] = name in routed_cells
                return verdict[name]
            if name not in routed_cells or family(routed_cells[name][0]) != family(master):
                return False
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                want = base_driver.get(net, ("port", net))
                got, parity = source(routed_cells[name][1].get(pin, ""), routed_driver, routed_cells)
                if got != want or parity:
                    return False
                if want[0] != "port" and not standing(want[0]):
                    return False
            verdict[name] = True
            return True

        routed = {name for name in base if name in routed_cells and not SEQUENTIAL.match(base[name][0]) and standing(name)}

    def canonical(net, netlist, drivers, memo, ports_of):
        if net in memo:
            return memo[net]
        memo[net] = None
        if net in drivers:
            name, pin = drivers[net]
            master = netlist[name][0]
            if SEQUENTIAL.match(master):
                memo[net] = ("pin", name, pin)
            elif netlist is base:
                memo[net] = ("cell", name, pin)
            else:
                inputs = tuple(sorted((p, canonical(n, netlist, drivers, memo, ports_of))
                                      for p, n in netlist[name][1].items() if p not in OUTPUT_PINS))
                match = base_index.get((master, pin, inputs))
                if match and None not in (value for _, value in inputs):
                    memo[net] = match
        elif net in ports_of:
            memo[net] = ("port", net)
        return memo[net]

    base_memo = {}
    base_index = {}
    for name, (master, pins) in base.items():
        if SEQUENTIAL.match(master) or name not in routed:
            continue
        inputs = tuple(sorted((p, canonical(n, base, base_driver, base_memo, ports))
                              for p, n in pins.items() if p not in OUTPUT_PINS))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                base_index[(master, pin, inputs)] = ("cell", name, pin)
    patched_memo = {}

    # CONES
    cells = {}
    nets = {}
    reused = set()

    def reference(net):
        """How the ECO script finds a net: inside the copied logic or at a boundary."""
        if net in nets:
            return nets[net]
        standing = canonical(net, patched, driver, patched_memo, ports)
        if standing and standing[0] == "cell":
            reused.add(standing[1])
            nets[net] = standing
            return nets[net]
        if net in driver:
            name, pin = driver[net]
            master = patched[name][0]
            if SEQUENTIAL.match(master):
                nets[net] = ("pin", name, pin)
                return nets[net]
            nets[net] = ("new", f"{args.prefix}net_{len(nets)}")
            copy(name)
            return nets[net]
        if net in ports:
            nets[net] = ("port", net)
            return nets[net]
        sys.exit(f"eco_cones: net {net} has no driver and is no port")

    def copy(name):
        if name in cells:
            return
        master, pins = patched[name]
        cells[name] = (f"{args.prefix}{len(cells)}", master, {})
        for pin, net in pins.items():
            cells[name][2][pin] = reference(net)

    hookups = []
    for name in named + new_registers:
        pins = patched[name][1]
        hookups.append((name, "D", reference(pins["D"])))
    for name in new_gates:
        pins = patched[name][1]
        hookups.append((name, "ENA", reference(pins["ENA"])))

    # HAND-WRITTEN EDITS
    # Cells of the kit's RVT set; a register's value is the inverse of its QN.
    def cell(master, pins):
        name = f"{args.prefix}{len(cells)}"
        output = ("new", f"{args.prefix}net_{len(nets)}")
        nets[output[1]] = output
        cells[name] = (name, master, dict(pins, Y=output))
        return output

    def register_pin(name):
        if name not in patched or not is_register(name):
            sys.exit(f"eco_cones: {name} is no register of the patched netlist")
        return ("pin", name, "QN")

    def and_tree(literals):
        masters = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}
        while len(literals) > 1:
            grouped = []
            for start in range(0, len(literals), 4):
                part = literals[start:start + 4]
                if len(part) == 1:
                    grouped.append(part[0])
                else:
                    grouped.append(cell(masters[len(part)], dict(zip("ABCD", part))))
            literals = grouped
        return literals[0]

    decoded = {}
    for select, (register, width, value) in selects.items():
        literals = []
        for bit in range(width):
            names = [n for n in patched if is_register(n) and n.startswith(f"{register}[{bit}]$")]
            if len(names) != 1:
                sys.exit(f"eco_cones: select {select}: {register}[{bit}] matches {len(names)} registers")
            inverse = register_pin(names[0])
            literals.append(cell("INVx1_ASAP7_75t_R", {"A": inverse}) if (value >> bit) & 1 else inverse)
        decoded[select] = and_tree(literals)

    merged = []
    for pattern, select, template in merges:
        found = [n for n in patched if is_register(n) and n in base and re.fullmatch(pattern, n)]
        if not found or select not in decoded:
            sys.exit(f"eco_cones: or_in {pattern} by {select} names nothing")
        for name in sorted(found):
            source = template.replace("{}", re.fullmatch(pattern, name).group(1))
            value = cell("INVx1_ASAP7_75t_R", {"A": register_pin(source)})
            hookups.append((name, "D", cell("AO21x1_ASAP7_75t_R", {"A1": decoded[select], "A2": value, "B": ("old_d", name)})))
            merged.append(name)

    cleared = []
    for pattern, register in masks:
        found = [n for n in patched if is_register(n) and n in base and re.fullmatch(pattern, n)]
        if not found:
            sys.exit(f"eco_cones: clear {pattern} names no register")
        for name in sorted(found):
            hookups.append((name, "D", cell("AND2x2_ASAP7_75t_R", {"A": ("old_d", name), "B": register_pin(register)})))
            cleared.append(name)

    # CLOCKS OF THE NEW REGISTERS AND GATES
    clock_sources = {}
    for name in new_registers + new_gates:
        clock_net = patched[name][1]["CLK"]
        siblings = sorted(n for n, (master, pins) in patched.items()
                          if n != name and pins.get("CLK") == clock_net and n in base
                          and (FLOP.match(master) or CLOCK_GATE.match(master)))
        gates = [n for n in siblings if CLOCK_GATE.match(patched[n][0])]
        if name in new_gates and gates:
            siblings = gates
        gate = driver.get(clock_net, (None, None))[0]
        if gate in new_gates:
            clock_sources[name] = ("gate", gate)
        elif siblings:
            clock_sources[name] = ("siblings", siblings)
        else:
            sys.exit(f"eco_cones: {name} has no clock sibling in the routed design")

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the patched and the frozen netlist.\n")
        out.write(f"# {len(cells)} logic cells, {len(reused)} standing gates reused, {len(new_registers)} new registers,\n")
        out.write(f"# {len(new_gates)} new clock gates, {len(named)} registers with a new cone, {len(merged)} with a source ORed in,\n")
        out.write(f"# {len(cleared)} cleared.\n")
        out.write("set eco_logic {\n")
        for name, (new_name, master, pins) in sorted(cells.items(), key=lambda item: int(item[1][0][len(args.prefix):])):
            connections = " ".join(f"{pin} {tcl_word(' '.join(ref))}" for pin, ref in sorted(pins.items()))
            out.write(f"  {{{tcl_word(new_name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_cell_names {\n")
        for name, (new_name, _, _) in sorted(cells.items()):
            out.write(f"  {tcl_word(name)} {tcl_word(new_name)}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            out.write(f"  {{{tcl_word(name)} {patched[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_new_gates {\n")
        for name in new_gates:
            out.write(f"  {{{tcl_word(name)} {patched[name][0]} {tcl_word(patched[name][1].get('SE', ''))}}}\n")
        out.write("}\n")
        out.write("set eco_hookups {\n")
        for name, pin, ref in hookups:
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(' '.join(ref))}}}\n")
        out.write("}\n")
        out.write("set eco_clocks {\n")
        for name, (kind, source) in sorted(clock_sources.items()):
            value = source if kind == "gate" else " ".join(tcl_word(s) for s in source)
            out.write(f"  {{{tcl_word(name)} {kind} {{{value}}}}}\n")
        out.write("}\n")
    print(f"logic cells {len(cells)}")
    print(f"standing gates reused {len(reused)}")
    print(f"new registers {len(new_registers)}")
    print(f"new clock gates {len(new_gates)}")
    print(f"registers with a new cone {len(named)}")
    print(f"registers with a source ORed in {len(merged)}")
    print(f"registers cleared {len(cleared)}")


if __name__ == "__main__":
    main()
