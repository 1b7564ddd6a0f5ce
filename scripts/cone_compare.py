#!/usr/bin/env python3
"""Exhaustive comparison of registers' next-state cones in two netlists.

The named registers' D-pin cones are taken from a reference netlist and
from the netlist under check. A cone ends at register and macro outputs,
tie cells and ports; ends of the same instance and pin, or the same port,
are the same input in both. Every value of the inputs is applied, 64 at a
time, and each register's D in one netlist must equal its D in the other
for all of them. This is a complete proof for cones of up to --max-inputs
inputs, with cell functions read from the kit's Liberty.

Exit 0: every register equal for every input value. Exit 1: a difference
(the report gives one input value that shows it), or a cone that cannot be
compared (a cell without a function, a register missing from one netlist,
too many inputs).
"""

import argparse
import gzip
import re
import sys
import time

import numpy

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_cones import read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
STORES_D = re.compile(r"^(DFFHQN|DFFHQ|SDFH|SDFL|DFFLQN|DFFLQ)")


class Fail(Exception):
    pass


# LIBERTY
def read_functions(paths):
    """Cell -> (output pins, {output pin: function text}, input pins)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", body)]
            functions = {}
            inputs = []
            for pin_index, (pin_start, pin) in enumerate(pins):
                pin_end = pins[pin_index + 1][0] if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"\n\s*direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    functions[pin] = function.group(1)
                elif direction and direction.group(1) == "input":
                    inputs.append(pin)
            cells.setdefault(cell, (functions, inputs))
    return cells


TOKENS = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01])")


def compile_function(text):
    """A Liberty function as a Python expression over numpy words, with the
    Liberty precedence (! and ' first, then ^, then * & and juxtaposition,
    then + |) written out in brackets."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKENS.match(text, position)
        if not match:
            raise Fail(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise Fail(f"unbalanced function {text!r}")
            result = inner
        elif token == "1":
            result = "ONES"
        elif token == "0":
            result = "ZEROS"
        elif token and re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            raise Fail(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def xor():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = xor()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if peek() is not None:
        raise Fail(f"cannot read function {text!r}")
    return compile(expression, text, "eval")


# CONES
class Netlist:
    def __init__(self, path, functions):
        self.path = path
        self.instances, self.ports = read_netlist(path)
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in functions:
                continue
            outputs = functions[master][0]
            for pin, net in pins.items():
                if pin in outputs or (SEQUENTIAL.match(master) and pin in ("Q", "QN")):
                    self.driver[net] = (name, pin)

    def cone(self, registers):
        """Gates in evaluation order, input keys, and each register's D net."""
        order = []
        inputs = {}
        state = {}
        d_nets = {}
        for register in registers:
            if register not in self.instances:
                raise Fail(f"{self.path}: register {register} not found")
            master, pins = self.instances[register]
            if not STORES_D.match(master) or "D" not in pins:
                raise Fail(f"{self.path}: register {register} is a {master}, not a D flip-flop")
            d_nets[register] = pins["D"]
        for net in d_nets.values():
            self._visit(net, order, inputs, state)
        return order, inputs, d_nets

    def _visit(self, root, order, inputs, state):
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if net in ("1'b0", "1'b1"):
                continue
            driver = self.driver.get(net)
            if driver is None:
                if net in self.ports:
                    inputs[net] = ("port", net)
                    continue
                raise Fail(f"{self.path}: net {net} has no driver in the cone")
            name, pin = driver
            master, pins = self.instances[name]
            if SEQUENTIAL.match(master):
                inputs[net] = (name, pin)
                continue
            if done:
                if state.get(name) != "done":
                    state[name] = "done"
                    order.append(name)
                continue
            if state.get(name) == "done":
                continue
            if state.get(name) == "open":
                raise Fail(f"{self.path}: a loop through {name}")
            state[name] = "open"
            stack.append((net, True))
            for input_pin in self.functions[master][1]:
                if input_pin in pins:
                    stack.append((pins[input_pin], False))

    def evaluate(self, order, values, ones, zeros):
        """values: net -> words, filled in for the inputs; adds every gate output."""
        for name in order:
            master, pins = self.instances[name]
            functions, input_pins = self.functions[master]
            v = {}
            for pin in input_pins:
                net = pins.get(pin)
                if net is None:
                    raise Fail(f"{self.path}: {name}/{pin} is open")
                v[pin] = ones if net == "1'b1" else zeros if net == "1'b0" else values[net]
            for pin, code in functions.items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {"ONES": ones, "ZEROS": zeros}, {"v": v})


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", required=True, help="reference netlist (the synthesized one)")
    parser.add_argument("--netlist", required=True, help="netlist under check (the routed one)")
    parser.add_argument("--registers", required=True, help="regular expression of register instance names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--max-inputs", type=int, default=32)
    parser.add_argument("--chunk-words", type=int, default=1 << 18)
    parser.add_argument("--swap-master", default="",
                        help="OLD:NEW, give the first cone gate of master OLD in --netlist the master NEW "
                             "(a planted fault, for the check's own test)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = []
    started = time.time()
    try:
        liberty = read_functions(args.liberty)
        functions = {}
        for cell, (texts, inputs) in liberty.items():
            if texts:
                functions[cell] = ({pin: compile_function(text) for pin, text in texts.items()}, inputs)
            else:
                functions[cell] = ({}, inputs)
        reference = Netlist(args.reference, functions)
        netlist = Netlist(args.netlist, functions)
        pattern = re.compile(args.registers)
        registers = sorted(name for name, (master, _) in reference.instances.items()
                           if pattern.search(name) and SEQUENTIAL.match(master))
        if not registers:
            raise Fail(f"no register of {args.reference} matches {args.registers}")
        cones = [side.cone(registers) for side in (reference, netlist)]
        if args.swap_master:
            old, new = args.swap_master.split(":")
            for name in cones[1][0]:
                master, pins = netlist.instances[name]
                if master.startswith(old):
                    netlist.instances[name] = (new + master[len(old):], pins)
                    report.append(f"planted fault: {name} {master} -> {new + master[len(old):]}")
                    break
            else:
                raise Fail(f"no cone gate of master {old} to change")
        for side, (order, _, _) in zip((reference, netlist), cones):
            for name in order:
                master = side.instances[name][0]
                if master not in functions or not functions[master][0]:
                    raise Fail(f"{side.path}: cell {name} ({master}) has no Liberty function")
        keys = {}
        for side_index, (_, inputs, _) in enumerate(cones):
            for net, key in inputs.items():
                keys.setdefault(key, [None, None])[side_index] = net
        only = [key for key, nets in keys.items() if None in nets]
        keys = sorted(keys)
        count = len(keys)
        if count > args.max_inputs:
            raise Fail(f"the cones have {count} inputs, more than {args.max_inputs}")
        report.append(f"reference {args.reference}: {len(cones[0][0])} gates")
        report.append(f"netlist   {args.netlist}: {len(cones[1][0])} gates")
        report.append(f"registers {len(registers)}: {', '.join(registers)}")
        report.append(f"inputs    {count}, values {1 << count}")
        for key in only:
            report.append(f"input in one netlist only: {key[0]}/{key[1]}")

        # Inputs below 6 vary inside a word, the others across words.
        total_words = max(1, (1 << count) >> 6)
        chunk = min(args.chunk_words, total_words)
        inner = [numpy.uint64(int(sum(1 << bit for bit in range(64) if (bit >> i) & 1))) for i in range(min(count, 6))]
        differences = {}
        for first in range(0, total_words, chunk):
            word = numpy.arange(first, first + chunk, dtype=numpy.uint64)
            ones = numpy.full(chunk, numpy.uint64(0xFFFFFFFFFFFFFFFF))
            zeros = numpy.zeros(chunk, dtype=numpy.uint64)
            d_values = []
            for side_index, (side, (order, inputs, d_nets)) in enumerate(zip((reference, netlist), cones)):
                values = {}
                net_of = {key: net for net, key in inputs.items()}
                for index, key in enumerate(keys):
                    net = net_of.get(key)
                    if net is None:
                        continue
                    if index < 6:
                        values[net] = numpy.full(chunk, inner[index])
                    else:
                        bit = ((word >> numpy.uint64(index - 6)) & numpy.uint64(1)).astype(bool)
                        values[net] = numpy.where(bit, ones, zeros)
                side.evaluate(order, values, ones, zeros)
                d_values.append({register: values[net] if net not in ("1'b0", "1'b1") else
                                 (ones if net == "1'b1" else zeros) for register, net in d_nets.items()})
            for register in registers:
                diff = d_values[0][register] ^ d_values[1][register]
                if count < 6:
                    diff = diff & numpy.uint64((1 << (1 << count)) - 1)
                where = numpy.nonzero(diff)[0]
                if len(where) and register not in differences:
                    word_index = first + int(where[0])
                    bit = int(diff[where[0]]).bit_length() - 1
                    value = (word_index << 6) | bit
                    differences[register] = ", ".join(
                        f"{key[0]}/{key[1]}={(value >> i) & 1}" for i, key in enumerate(keys))
        seconds = time.time() - started
        if differences:
            for register, case in sorted(differences.items()):
                report.append(f"DIFFERS {register} at {case}")
            verdict = f"FAIL cone_compare: {len(differences)} of {len(registers)} registers differ ({seconds:.0f} s)"
        else:
            verdict = (f"PASS cone_compare: {len(registers)} registers equal for all {1 << count} values "
                       f"of {count} inputs ({seconds:.0f} s)")
    except Fail as error:
        verdict = f"FAIL cone_compare: {error}"
    report.append(verdict)
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
