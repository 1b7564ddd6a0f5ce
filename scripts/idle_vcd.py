#!/usr/bin/env python3
import argparse
import os
import re
import sys


class Failure(Exception):
    pass


def escape_scope(line):
    # The simulator names a cell by its flat name as written, for example
    # u_fetch/beam_q[3]$_DFFE_PP_. The timing database holds that name with
    # escaped brackets, and only then does read_vcd find its pins.
    fields = line.split()
    if len(fields) == 4 and fields[0] == "$scope" and fields[3] == "$end" and ("[" in fields[2] or "]" in fields[2]):
        name = re.sub(r"(?<!\\)([\[\]])", r"\\\1", fields[2])
        return f"$scope {fields[1]} {name} $end\n"
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True)
    parser.add_argument("--x-nets", required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    scope = args.scope.split("/")
    try:
        source = open(args.source)
    except OSError as error:
        raise Failure(f"cannot read {args.source}: {error.strerror}")

    # HEADER
    # Variables directly in the block's scope are the nets and ports of the
    # netlist. Inside the cells they are pins, which share the nets' codes.
    nets = {}
    stack = []
    timescale = None
    ended = False
    with source, open(args.output + ".tmp", "w") as output:
        for line in source:
            fields = line.split()
            if fields[:1] == ["$scope"]:
                line = escape_scope(line)
                stack.append(fields[2])
            elif fields[:1] == ["$upscope"]:
                stack.pop()
            elif fields[:1] == ["$timescale"]:
                timescale = " ".join(fields[1:-1])
            elif fields[:1] == ["$var"] and stack == scope:
                if len(fields) not in (6, 7):
                    raise Failure(f"{args.source}: unparsed variable {line.strip()!r}")
                width = int(fields[2])
                if width == 1:
                    bits = [fields[4]]
                else:
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", fields[5]) if len(fields) == 7 else None
                    if not match:
                        raise Failure(f"{args.source}: no range on {line.strip()!r}")
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{fields[4]}[{index}]" for index in range(high, low + step, step)]
                nets.setdefault(fields[3], []).append(bits)
            output.write(line)
            if fields[:1] == ["$enddefinitions"]:
                ended = True
                break
        if not ended:
            raise Failure(f"{args.source}: no end of definitions")
        if not nets:
            raise Failure(f"{args.source}: no variable in scope {args.scope}")
        if timescale is None:
            raise Failure(f"{args.source}: no timescale")

        # VALUE CHANGES
        # A bit counts as unknown when it is x or z at any time in the file.
        unknown = {}
        first = None
        last = None
        for line in source:
            output.write(line)
            text = line.strip()
            if not text:
                continue
            kind = text[0]
            if kind == "#":
                last = int(text[1:])
                if first is None:
                    first = last
            elif kind in "01xXzZ":
                code = text[1:]
                if code in nets and kind in "xXzZ":
                    unknown.setdefault(code, set()).add(0)
            elif kind in "bB":
                value, code = text[1:].split()
                if code in nets:
                    value = value.lower()
                    fill = value[0] if value[0] in "xz" else "0"
                    for position, bit in enumerate(value.rjust(len(nets[code][0]), fill)):
                        if bit in "xz":
                            unknown.setdefault(code, set()).add(position)
            elif kind in "rR" or text.startswith("$"):
                continue
            else:
                raise Failure(f"{args.source}: unparsed line {text[:60]!r}")
    if first is None or last == first:
        raise Failure(f"{args.source}: no time span")

    names = set()
    for code, positions in unknown.items():
        for bits in nets[code]:
            names.update(bits[position] for position in positions)
    with open(args.x_nets, "w") as handle:
        for name in sorted(names):
            handle.write(name + "\n")
    count = len({bit for alias in nets.values() for bits in alias for bit in bits})
    os.replace(args.output + ".tmp", args.output)
    print(f"window {first} to {last}, timescale {timescale}")
    print(f"nets and port bits in {args.scope}: {count}, unknown (x or z) in the window: {len(names)}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL idle_power: {error}")
        sys.exit(1)
