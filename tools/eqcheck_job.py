import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--top", default="gre")
parser.add_argument("--drop-port", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
parser.add_argument("--budget", type=int, default=3600)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

folder = pathlib.Path(args.folder)
text = pathlib.Path(args.netlist).read_text()

# SCAN OUTPUTS
# Each dropped output becomes a wire of the top, so its drivers stay and the port list loses it.
header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
if not header:
    raise SystemExit(f"{args.netlist}: no module {args.top}")
for port in args.drop_port:
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"{args.netlist}: {port} is not a port of {args.top}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"{args.netlist}: no output declaration of {port}")
    duplicate = re.compile(rf"^\s*wire\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;\n", re.M)
    matches = list(duplicate.finditer(text))
    for match in reversed(matches[1:]):
        text = text[:match.start()] + text[match.end():]
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
(folder / "in" / "net.v").write_text(text)

# JOB
def listing(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"

lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {listing(args.lib)}",
    "mode: replace",
    f"golden_x: {args.golden_x}",
    "coarse_cells: true",
    f"clock: {listing(args.clock)}",
    "hints: ['in/stages']",
    f"budget_wall_s: {args.budget}",
    f"threads: {args.threads}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if len(args.clock) > 1:
    lines.append("control_rule: off")
if args.constant:
    lines.append("constants: {" + ", ".join(args.constant) + "}")
(folder / "job.yaml").write_text("\n".join(lines) + "\n")
