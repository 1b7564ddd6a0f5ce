#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQN\w+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")
REPORT_LINE = re.compile(r"^(\d+)\s+(clk_core|clk_cfg)\s+(\d+)\s+(\S+)\s+/\s+(\S+)\s*$")


def fail(message):
    print(f"FAIL scan_capture: {message}")
    sys.exit(1)


def plain_name(text):
    """Name without the escape of a Verilog escaped identifier."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_instances(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for cell, name, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: plain_name(net) for pin, net in PIN.findall(body)}
        instances[plain_name(name)] = (cell, pins)
    if not instances:
        fail(f"no instance found in {path}")
    return instances


def report_name(text):
    return text.replace("\\", "")


def read_report(path, chain_count):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read chain report {path}: {error.strerror}")
    if not lines or not re.match(r"^chain\s+clock\s+length", lines[0]):
        fail(f"{path} does not start with the chain table's header")
    chains = {}
    for line in lines[1:]:
        match = REPORT_LINE.match(line)
        if not match:
            if re.match(r"^\d+\s", line):
                fail(f"line not understood in {path}: {line}")
            break
        chain, clock, length, first, last = match.groups()
        if int(chain) in chains:
            fail(f"chain {chain} listed twice in {path}")
        chains[int(chain)] = (clock, int(length), report_name(first), report_name(last))
    if sorted(chains) != list(range(chain_count)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {chain_count - 1}")
    return chains


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(cell, pin):
        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            return pin == "QN"
        if CLOCK_GATE.match(cell):
            return pin == "GCLK"
        if cell.startswith("fakeram"):
            return pin == "rd_out"
        return pin in ("Y", "CON", "SN", "H", "L")

    def follow(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters, with the inversions."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                reached.append(("port", current, parity))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(("flop", name, parity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((pins["Y"], parity))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins["Y"], parity ^ 1))
        return reached

    def clock_source(self, name):
        """Clock gate or port above a flop's clock pin, through buffers and inverters."""
        net = self.instances[name][1].get("CLK", "")
        for _ in range(64):
            if net not in self.drivers:
                return net
            driver, _pin = self.drivers[net]
            cell, pins = self.instances[driver]
            if CLOCK_GATE.match(cell):
                return driver
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return driver
            net = pins["A"]
        return net


def trace_chains(netlist, chain_count, report):
    chains = {}
    for chain in range(chain_count):
        flops = []
        parity_in = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            reached = netlist.follow(net)
            if len(reached) != 1:
                where = flops[-1][0] if flops else net
                fail(f"chain {chain}: {len(reached)} scan inputs or ports follow {where}, not one")
            kind, name, parity = reached[0]
            parity_in ^= parity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                chains[chain] = (flops, parity_in)
                break
            if name in visited:
                fail(f"chain {chain} runs in a loop at {name}")
            visited.add(name)
            flops.append((name, parity_in))
            # The flop's only output is QN, so every flop inverts.
            parity_in ^= 1
            net = netlist.instances[name][1].get("QN")
            if net is None:
                fail(f"chain {chain}: {name} has no QN connection")

        _clock, length, first, last = report[chain]
        if len(flops) != length or flops[0][0] != first or flops[-1][0] != last:
            fail(f"chain {chain} traces {len(flops)} flops from {flops[0][0] if flops else '-'} "
                 f"to {flops[-1][0] if flops else '-'}, the report gives {length} from {first} to {last}")
    return chains


def sv_name(name):
    return f"\\{name} "


def write_outputs(chains, netlist, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "chains.txt", "w") as table:
        table.write("# Written by scripts/scan_capture_chains.py: chain, position, parity from scan_in, flop, clock source.\n")
        for chain, (flops, parity_out) in sorted(chains.items()):
            table.write(f"chain {chain} {len(flops)} {parity_out}\n")
            for position, (name, parity) in enumerate(flops):
                table.write(f"{chain} {position} {parity} {name} {netlist.clock_source(name)}\n")

    # The reference's flops are loaded and read by name, in chain order.
    with open(out_dir / "reference_state.svh", "w") as include:
        include.write("// Written by scripts/scan_capture_chains.py: reference flops in chain order.\n")
        lengths = ", ".join(str(len(flops)) for _chain, (flops, _parity) in sorted(chains.items()))
        include.write(f"localparam int LENGTHS [CHAINS] = '{{{lengths}}};\n\n")
        include.write("task automatic deposit_state();\n")
        for chain, (flops, _parity) in sorted(chains.items()):
            for position, (name, _bit) in enumerate(flops):
                include.write(f"  reference.{sv_name(name)}.state = loaded[{chain}][{position}];\n")
        include.write("endtask\n\ntask automatic collect_state();\n")
        for chain, (flops, _parity) in sorted(chains.items()):
            for position, (name, _bit) in enumerate(flops):
                include.write(f"  captured[{chain}][{position}] = reference.{sv_name(name)}.state;\n")
        include.write("endtask\n")


def chains_command(arguments):
    report = read_report(arguments.report, arguments.chains)
    netlist = Netlist(read_instances(arguments.netlist))
    chains = trace_chains(netlist, arguments.chains, report)

    # Every scan flop sits in exactly one chain.
    scan_flops = {name for name, (cell, _pins) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    chained = [name for flops, _parity in chains.values() for name, _bit in flops]
    if len(chained) != len(set(chained)) or set(chained) != scan_flops:
        fail(f"{len(scan_flops)} scan flops in the netlist, {len(set(chained))} in the chains")

    # Every chained flop has a plain flop of its name in the reference.
    reference = read_instances(arguments.reference)
    reference_flops = {name for name, (cell, _pins) in reference.items() if PLAIN_FLOP.match(cell)}
    missing = sorted(set(chained) - reference_flops)
    if missing:
        fail(f"{len(missing)} chained flops have no flop in {arguments.reference}, first {missing[0]}")
    others = sorted(reference_flops - set(chained))
    write_outputs(chains, netlist, Path(arguments.out))

    inverted = sum(parity for _flops, parity in chains.values())
    print(f"chains {len(chains)}, scan flops {len(chained)}, chains inverting scan_in {inverted}, "
          f"reference flops outside the chains {len(others)}")
    for name in others:
        print(f"reference flop outside the chains: {name}")


def plant_command(arguments):
    """Tie one clock gate's test enable low in a copy of the netlist."""
    try:
        text = Path(arguments.netlist).read_text()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error.strerror}")
    pattern = re.compile(r"^(\s*ICGx\w+\s+(\\\S+|\w+)\s*\()(.*?)(\)\s*;)", re.M | re.S)
    for match in pattern.finditer(text):
        name = plain_name(match.group(2))
        if not re.search(arguments.gate, name):
            continue
        pins, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", match.group(3))
        if count != 1:
            fail(f"clock gate {name} has {count} SE connections")
        Path(arguments.out).write_text(text[:match.start(3)] + pins + text[match.end(3):])
        print(f"planted: SE of clock gate {name} tied low")
        return
    fail(f"no clock gate matches {arguments.gate} in {arguments.netlist}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("chains")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--report", required=True)
    trace.add_argument("--reference", required=True)
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--out", required=True)
    plant = commands.add_parser("plant")
    plant.add_argument("--netlist", required=True)
    plant.add_argument("--gate", required=True)
    plant.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "chains":
        chains_command(arguments)
    else:
        plant_command(arguments)


if __name__ == "__main__":
    main()
