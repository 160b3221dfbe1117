# GDS merge

import argparse
import collections
import glob
import os
import re
import sys
import time

import klayout.db as db

kit_ref = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
kit_tech = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "klayout", "tech")
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
drawing, pin, label, cut = 20, 16, 5, 44

parser = argparse.ArgumentParser(description="Stream a DEF out to GDS with the cells' and SRAMs' layouts.")
parser.add_argument("--def", dest="def_file", default=os.environ.get("GDS_DEF", "build/dbd/final.def"))
parser.add_argument("--out", default=os.environ.get("GDS_OUT", "build/dbd/final.gds"))
parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit"), help="folder of the run-time SRAM LEFs")
parser.add_argument("--gds", nargs="+", help="layouts to merge (default: the cell library and the SRAMs of --kit)")
args = parser.parse_args()
started = time.time()


def progress(message):
    print(f"gds: {message} ({time.time() - started:.1f} s)", flush=True)


# Find the views
sram_lefs = sorted(glob.glob(os.path.join(args.kit, "*.lef")))
if not sram_lefs:
    sys.exit(f"gds: no SRAM LEF in {args.kit}")
lef_files = [
    os.path.join(kit_ref, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit_ref, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
] + [os.path.abspath(path) for path in sram_lefs]
gds_files = args.gds or [os.path.join(kit_ref, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")] + [
    os.path.join(kit_ref, "sky130_sram_macros", "gds", os.path.basename(path)[:-4] + ".gds") for path in sram_lefs
]
for path in lef_files + gds_files + [args.def_file]:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing input {path}")

# Count cells, vias, wires and pins in the DEF
with open(args.def_file) as stream:
    def_text = stream.read()


def section(name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", def_text, re.S | re.M)
    return found.group(1) if found else ""


top_name = re.search(r"^DESIGN (\S+) ;", def_text, re.M).group(1)
components = section("COMPONENTS")
def_masters = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
unplaced = len(re.findall(r"\+ UNPLACED", components))
def_pins = set(re.findall(r"^\s*- (\S+) \+ NET", section("PINS"), re.M))
routing = section("SPECIALNETS") + section("NETS")
def_vias = collections.Counter()
via_pattern = r"\)\s+(?!NEW\b|MASK\b|RECT\b|VIRTUAL\b|DO\b)([A-Za-z_][^\s;()]*)(?:\s+[NSEWF][SEW]?\b)?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?"
for via in re.finditer(via_pattern, routing):
    def_vias[via.group(1)] += int(via.group(2) or 1) * int(via.group(3) or 1)
wire_pattern = r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(?:\d+\s+)?(?:\+\s+\w+\s+\w+\s+)*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*(?:MASK\s+\d+\s*)?\("
def_wires = collections.Counter(re.findall(wire_pattern, routing))
del def_text, components, routing
progress(f"{args.def_file}: {sum(def_masters.values())} instances of {len(def_masters)} cells, "
         f"{sum(def_vias.values())} vias, {sum(def_wires.values())} wire segments, {len(def_pins)} pins")

# Read the DEF with the kit's layer map
# The LEF list is given by absolute paths, because the technology's own list is taken from the
# DEF's folder, and a LEF not found there drops its vias with no more than a warning.
technology = db.Technology()
technology.load(os.path.join(kit_tech, "sky130A.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(kit_tech, "sky130A.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(top_name)
progress(f"read {args.def_file}")

# Empty the cells made from LEF
# Marked as ghost cells, they take their layout from the GDS even though shared SRAM subcells are
# skipped on the second read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Merge the cell and SRAM layouts
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, merge_options)
    progress(f"merged {path}")
used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

# Copy pin shapes to the drawing layers
# The drc deck may read metal from the drawing datatype alone.
copied = 0
for layer in metals.values():
    pins = db.Region(top.shapes(layout.layer(layer, pin)))
    missing = pins.not_in(db.Region(top.shapes(layout.layer(layer, drawing))))
    top.shapes(layout.layer(layer, drawing)).insert(missing)
    copied += missing.count()
progress(f"copied {copied} pin shapes to the drawing layers")

# Write the layout
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
progress(f"wrote {args.out}")
del layout

# Check the written layout against the DEF
passed = failed = 0


def verdict(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


written = db.Layout()
written.read(args.out)
tops = [cell.name for cell in written.top_cells()]
verdict("top_cell", tops == [top_name], f"top cells {tops}")
top = written.cell(top_name)

empty = sorted(cell.name for cell in written.each_cell() if cell.is_empty())
verdict("empty_cells", not empty, f"{len(empty)} cells without layout {empty[:6]}")

placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
wrong = sorted(name for name, count in def_masters.items() if placed[name] != count)
verdict("instances", not wrong and unplaced == 0,
        f"{sum(def_masters.values())} in the DEF, {unplaced} unplaced, "
        f"{len(wrong)} cells placed a different number of times {wrong[:6]}")

wrong = sorted(name for name, count in def_vias.items() if placed["VIA_" + name] != count)
verdict("vias", not wrong, f"{sum(def_vias.values())} vias of {len(def_vias)} kinds in the DEF, "
        f"{sum(count for name, count in placed.items() if name.startswith('VIA_'))} in the layout, "
        f"{len(wrong)} kinds differ {[(name, def_vias[name], placed['VIA_' + name]) for name in wrong[:4]]}")
no_cuts = []
for cell in written.each_cell():
    if cell.name.startswith("VIA_"):
        cuts = sum(cell.shapes(written.layer(layer, cut)).size() for layer in metals.values())
        if cuts == 0:
            no_cuts.append(cell.name)
verdict("via_cuts", not no_cuts, f"{len(no_cuts)} via cells without cuts {no_cuts[:4]}")

bare = [name for name in def_wires if name not in metals
        or top.shapes(written.layer(metals[name], drawing)).is_empty()]
verdict("wires", not bare, f"wire segments by layer {dict(sorted(def_wires.items()))}, layers without shapes {bare}")

texts = set()
for layer in metals.values():
    for shape in top.shapes(written.layer(layer, label)).each(db.Shapes.STexts):
        texts.add(shape.text_string)
unlabelled = sorted(def_pins - texts)
verdict("pin_labels", not unlabelled, f"{len(def_pins)} pins, {len(unlabelled)} without a label {unlabelled[:6]}")

uncovered = []
for name, layer in metals.items():
    pins = db.Region(top.shapes(written.layer(layer, pin)))
    drawn = db.Region(top.shapes(written.layer(layer, drawing)))
    if not (pins.not_in(drawn) - drawn).is_empty():
        uncovered.append(name)
verdict("pins_drawn", not uncovered, f"layers with pin shapes off the drawing datatype {uncovered}")

progress(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
