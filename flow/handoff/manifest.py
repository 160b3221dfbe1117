#!/usr/bin/env python3
# Hand-off manifest
import argparse
import hashlib
import os
import re
import subprocess
import sys

FOLDERS = ("odb", "def", "gds", "lef", "lib", "verilog", "spef", "sdc", "reports")
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
RC_RULES = {"ss": "maximum", "tt": "nominal", "ff": "minimum"}

parser = argparse.ArgumentParser(description="Write the manifest of one revision's hand-off views.")
parser.add_argument("--views", required=True)
parser.add_argument("--revision", required=True)
parser.add_argument("--source", required=True, help="routed build the views were made from")
parser.add_argument("--constraints", required=True, help="folder of the revision's SDC files")
parser.add_argument("--top", default="dbd_top")
args = parser.parse_args()


def path(*parts):
    return os.path.join(args.views, *parts)


def digest(name):
    hasher = hashlib.sha256()
    with open(name, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def contents(name):
    kind, file = name.split("/", 1)
    if kind == "reports":
        stem = file[:-4]
        parts = stem.split("_")
        if len(parts) == 2:
            return f"{parts[0]} mode at {parts[1]}: worst and total slack, failing endpoints"
        return f"{parts[0]} mode at {parts[1]}: {parts[2]} paths, the worst {len(re.findall('slack [(]', open(path(name)).read()))}"
    if kind == "lib":
        return f"timing model at {file.rsplit('_', 1)[1][:-4]}, functional mode"
    if kind == "spef":
        corner = file.rsplit("_", 1)[1][:-5]
        return f"extracted wires at {corner}, the PDK's {RC_RULES.get(corner, 'unknown')} RC rules"
    if kind == "sdc":
        return f"{file.rsplit('_', 1)[1][:-4]} mode constraints, stand-alone"
    if kind == "verilog":
        return "netlist with VPWR and VGND" if file.endswith("_power.v") else "netlist without supplies"
    return {"odb": "routed database", "def": "routed DEF", "gds": "layout merged with the SRAM layouts",
            "lef": "abstract"}[kind]


# Collect the views
missing = [folder for folder in FOLDERS if not os.path.isdir(path(folder))]
if missing:
    sys.exit(f"manifest: no {', '.join(missing)} under {args.views}")
files = [f"{folder}/{name}" for folder in FOLDERS for name in sorted(os.listdir(path(folder)))]
print(f"manifest: {len(files)} files under {args.views}", flush=True)

# Read the figures of the constraints and reports
func_sdc = open(path("sdc", f"{args.top}_func.sdc")).read()
derates = sorted(set(re.findall(r"^set_timing_derate -cell_delay -(early|late) (\S+) \[get_lib_cells \{[^}]*sram", func_sdc, re.M)))
references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", func_sdc)))
commands = re.sub(r"\\\n", " ", func_sdc).splitlines()
exceptions = [line for line in commands if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b", line)]
dropped = [line for line in exceptions if re.search(r"-(to|through)\b", line)]
from_ports = sorted({name for line in dropped for name in re.findall(r"-from \[get_ports \{([^}]*)\}\]", line)})
summaries = {}
for mode in MODES:
    for corner in CORNERS:
        summary = path("reports", f"{mode}_{corner}.rpt")
        summaries[(mode, corner)] = dict(line.split() for line in open(summary) if len(line.split()) == 2)
libraries = {corner: summaries[("func", corner)]["corner_library"] for corner in CORNERS}
parasitics = {corner: summaries[("func", corner)]["corner_parasitics"] for corner in CORNERS}
commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()

# Write the manifest
lines = [
    f"{args.top} hand-off views, revision {args.revision.upper()}",
    "",
    f"The views were made from the routed design in {args.source} and the constraints in",
    f"{args.constraints}, by the flow at commit {commit or 'unknown'}.",
    "",
    "| File | Bytes | SHA-256 (first 16) | Contents |",
    "|---|---|---|---|",
]
for name in files:
    lines.append(f"| {name} | {os.path.getsize(path(name))} | {digest(path(name))} | {contents(name)} |")
lines += [
    "",
    "Corners: " + ", ".join(f"{corner} is {library} with spef/{parasitics[corner]}"
                            for corner, library in libraries.items()) + ".",
    "The SRAMs have a typical Liberty view only (TT, 1.8 V, 25 C). The ss and ff models and reports use it",
    "with the SDC's derate on the SRAM cells (" + ", ".join(f"{side} {float(value):.2f}" for side, value in derates) + ").",
    "Each corner has its own extraction, with the PDK's maximum RC rules at ss, nominal at tt and minimum",
    "at ff. The timing model and reports of a corner read only its own SPEF, and the SDC's session read",
    "the ss and ff ones.",
    "",
    "Each SDC was written from the routed design with propagated clocks and sources no other file. Every port",
    "budget counts from a fixed register clock pin that was nearest the mean clock arrival of this layout:",
] + [f"  {pin}" for pin in references] + [
    "The driving cells name the cell only, so that the file reads at every corner.",
    "",
    "Each timing model was written in a session of its own corner, from the func SDC without its",
    "set_driving_cell lines, so that no arc counts a driver. The models leave out the exceptions that have a",
    f"-to or -through point ({len(dropped)} of the SDC's {len(exceptions)}), so the paths under them are timed there as plain paths.",
    (f"Of those, the ones from {' and '.join(from_ports)} start at a port." if from_ports
     else "None of those starts at a port."),
    "",
    "The netlists leave out the fill and tap cells. The abstract blocks every layer that the block uses",
    "over the whole die, the keep-out's met1 to met3 blockage included, and has VPWR and VGND on met5.",
    "",
    "| Mode | Corner | Setup WNS (ns) | Setup TNS (ns) | Failing | Hold WNS (ns) | Hold TNS (ns) | Failing |",
    "|---|---|---|---|---|---|---|---|",
]
for (mode, corner), values in summaries.items():
    lines.append(f"| {mode} | {corner} | {values['setup_wns_ns']} | {values['setup_tns_ns']} | "
                 f"{values['setup_failing_endpoints']} | {values['hold_wns_ns']} | {values['hold_tns_ns']} | "
                 f"{values['hold_failing_endpoints']} |")
with open(path("MANIFEST"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"manifest: wrote {path('MANIFEST')}")
