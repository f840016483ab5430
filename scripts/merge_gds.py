#!/usr/bin/env python3
# ==============================================================================
#  merge_gds.py  routed DEF to GDS with the cells' layouts
# ==============================================================================

import argparse
import collections
import ctypes
import os
import re
import resource
import sys
import tempfile
import time

import klayout.db as db

flow_home = os.environ.get("FLOW_HOME", "")
pdk_root = os.environ.get("PDK_ROOT", "")
platform_dir = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_cell = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Metal layers of the kit as (layer, drawing, pin, text) numbers.
metals = {
    "Metal1":    (8, 0, 2, 25),
    "Metal2":    (10, 0, 2, 25),
    "Metal3":    (30, 0, 2, 25),
    "Metal4":    (50, 0, 2, 25),
    "Metal5":    (67, 0, 2, 25),
    "TopMetal1": (126, 0, 2, 25),
    "TopMetal2": (134, 0, 2, 25),
}
cuts = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
routed_cuts = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
device_layers = [(1, 0), (5, 0)]
physical_classes = {"SPACER", "WELLTAP", "ENDCAP", "COVER"}

# Placement blockages have no layer in the kit's map, and are not drawn.
harmless_warnings = [re.compile(r"No mapping for purpose 'BLOCKAGE'")]

problems = []


def problem(text):
    problems.append(text)
    print(f"ERROR {text}")


# ------------------------------------------------------------------------------
#  Command line
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the cells' layouts.")
parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
parser.add_argument("--out", default="build/flow/final.gds")
parser.add_argument("--top", default="msp")
parser.add_argument("--lyt", default=os.path.join(platform_dir, "sg13g2.lyt"))
parser.add_argument("--map", default=os.path.join(platform_dir, "sg13g2.map"))
parser.add_argument("--lef", action="append", help="technology LEF first; default: the kit's three")
parser.add_argument("--gds", action="append", help="cell layouts; default: standard cells and SRAM")
parser.add_argument("--unrouted", action="store_true", help="allow a DEF without signal vias")
args = parser.parse_args()

lef_files = args.lef or [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram_cell + ".lef"),
]
gds_files = args.gds or [
    os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram_dir, "gds", sram_cell + ".gds"),
]

# The reader resolves relative LEF and map paths from the DEF's folder, and a
# LEF it does not find costs the vias with only a warning, so every path is
# made absolute here.
inputs = [args.def_file, args.lyt, args.map] + lef_files + gds_files
absent = [path for path in inputs if not os.path.isfile(path)]
if absent:
    for path in absent:
        print(f"ERROR input not found: {path}")
    print("MERGE_GDS FAIL")
    sys.exit(1)
lef_files = [os.path.abspath(path) for path in lef_files]
gds_files = [os.path.abspath(path) for path in gds_files]

start = time.time()

# ------------------------------------------------------------------------------
#  LEF macros and vias
# ------------------------------------------------------------------------------

macro_class = {}
via_names = set()
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "MACRO":
                macro = words[1]
                macro_class[macro] = ""
            elif keyword == "CLASS" and macro and not macro_class[macro]:
                macro_class[macro] = " ".join(word.upper() for word in words[1:] if word != ";")
            elif keyword == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif keyword == "VIA" and len(words) > 1 and macro is None:
                via_names.add(words[1])

# ------------------------------------------------------------------------------
#  DEF components and via references
# ------------------------------------------------------------------------------

design_name = None
masters = collections.Counter()
via_uses = collections.Counter()
signal_via_uses = 0
via_reference = re.compile(r"\)\s+([^\s()*;+]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
section = None
with open(args.def_file) as def_stream:
    for line in def_stream:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if head == "DESIGN":
                design_name = words[1]
            elif head in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = head
            elif head == "VIAS":
                section = head
            continue
        if section == "VIAS":
            if head == "-":
                via_names.add(words[1])
        elif section == "COMPONENTS":
            if head == "-":
                masters[words[2]] += 1
        else:
            for match in via_reference.finditer(line):
                name = match.group(1)
                if name in via_names:
                    count = int(match.group(2) or 1) * int(match.group(3) or 1)
                    via_uses[name] += count
                    if section == "NETS":
                        signal_via_uses += count

if not masters:
    problem(f"{args.def_file} has no components")

# ------------------------------------------------------------------------------
#  Cell layouts
# ------------------------------------------------------------------------------

libraries = []
library_cells = {}
for path in gds_files:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        library_cells.setdefault(cell.name, (library, cell))

no_layout = []
for master in sorted(masters):
    if master in library_cells:
        continue
    kind = macro_class.get(master)
    if kind is None:
        problem(f"master {master} has neither LEF nor GDS")
    elif set(kind.split()) & physical_classes:
        no_layout.append(master)
    else:
        problem(f"master {master} ({kind or 'no class'}) has no GDS layout in {', '.join(gds_files)}")

# ------------------------------------------------------------------------------
#  Read the DEF
# ------------------------------------------------------------------------------

technology = db.Technology.create_technology("merge_gds")
technology.load(os.path.abspath(args.lyt))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Mode 2 takes every macro from the given layouts and never draws the LEF
# abstract, so a missing layout shows as an empty cell.
config.macro_resolution_mode = 2
config.macro_layouts = libraries
options.lefdef_config = config

# The reader reports a LEF it could not find, an unknown macro or a lost via
# only as a warning on standard output, so that output is caught and judged.
layout = db.Layout()
libc = ctypes.CDLL(None)
sys.stdout.flush()
saved_stdout = os.dup(1)
with tempfile.TemporaryFile(mode="w+") as capture:
    os.dup2(capture.fileno(), 1)
    try:
        layout.read(os.path.abspath(args.def_file), options)
    finally:
        libc.fflush(None)
        os.dup2(saved_stdout, 1)
        os.close(saved_stdout)
    capture.seek(0)
    reader_messages = [line.rstrip() for line in capture if line.strip()]

benign = collections.Counter()
unexpected = []
for message in reader_messages:
    rule = next((rule for rule in harmless_warnings if rule.search(message)), None)
    if rule:
        benign[rule.pattern] += 1
    else:
        unexpected.append(message)
for message in unexpected[:10]:
    problem(f"reader: {message}")
if len(unexpected) > 10:
    problem(f"reader: {len(unexpected) - 10} more messages")
read_time = time.time() - start

tops = layout.top_cells()
if len(tops) != 1:
    problem(f"{len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}")
top = tops[0]
if top.name != design_name:
    problem(f"top cell {top.name} is not the DEF's design {design_name}")
top.name = args.top

# ------------------------------------------------------------------------------
#  Instances and their layouts
# ------------------------------------------------------------------------------

via_cells = {}
for name in via_names:
    if layout.has_cell("VIA_" + name):
        via_cells[layout.cell_by_name("VIA_" + name)] = name

instance_counts = collections.Counter()
via_counts = collections.Counter()
for instance in top.each_inst():
    index = instance.cell_index
    if index in via_cells:
        via_counts[via_cells[index]] += instance.size()
    else:
        instance_counts[layout.cell(index).name] += instance.size()

for master, count in sorted(masters.items()):
    if instance_counts[master] != count:
        problem(f"master {master}: {count} components in the DEF, {instance_counts[master]} instances in the layout")
for name in sorted(set(instance_counts) - set(masters)):
    problem(f"cell {name} is placed {instance_counts[name]} times but is no DEF master")


def layer_counts(source_layout, cell):
    weights = collections.Counter({cell.cell_index(): 1})
    for index in source_layout.each_cell_top_down():
        weight = weights[index]
        if weight:
            for instance in source_layout.cell(index).each_inst():
                weights[instance.cell_index] += weight * instance.size()
    counts = collections.Counter()
    for layer_index in source_layout.layer_indexes():
        info = source_layout.get_info(layer_index)
        total = sum(source_layout.cell(index).shapes(layer_index).size() * weight
                    for index, weight in weights.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


for master in sorted(masters):
    if master in no_layout:
        continue
    if not layout.has_cell(master) or master not in library_cells:
        continue
    cell = layout.cell(master)
    library, library_cell = library_cells[master]
    merged = layer_counts(layout, cell)
    original = layer_counts(library, library_cell)
    if cell.is_ghost_cell() or merged != original:
        problem(f"cell {master} differs from its GDS layout")
    elif not any(key in original for key in device_layers) and macro_class.get(master, "") != "CORE SPACER":
        problem(f"cell {master} has no Activ or GatPoly shapes")

# ------------------------------------------------------------------------------
#  Vias
# ------------------------------------------------------------------------------

for name in sorted(set(via_uses) | set(via_counts)):
    if via_uses[name] != via_counts[name]:
        problem(f"via {name}: {via_uses[name]} in the DEF, {via_counts[name]} in the layout")
if not args.unrouted and signal_via_uses == 0:
    problem("the DEF has no signal vias (use --unrouted for a DEF before routing)")

# ------------------------------------------------------------------------------
#  Pins and labels
# ------------------------------------------------------------------------------

# The kit's DRC wants every pin shape (datatype 2) inside drawn metal
# (datatype 0), and its cells carry the pin names as text on datatype 25.
# Top-level pins missing either get them here, and each cell below the top is
# checked on its own, which is enough because metal above can only add cover.
added_drawing = 0
unlabelled = 0
uncovered = 0
top_pins = 0
for name, (number, drawing, pin, text) in metals.items():
    pin_index = layout.find_layer(number, pin)
    if pin_index is None:
        continue
    drawing_index = layout.layer(number, drawing)
    text_index = layout.layer(number, text)
    pins = db.Region(top.shapes(pin_index))
    top_pins += pins.count()
    nearby = db.RecursiveShapeIterator(layout, top, drawing_index, pins.sized(1), True)
    missing = pins - db.Region(nearby)
    if not missing.is_empty():
        top.shapes(drawing_index).insert(missing)
        added_drawing += missing.count()
    labels = db.Texts(top.shapes(text_index))
    unlabelled += pins.not_interacting(labels).count()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.cell_index() in via_cells:
            continue
        bare = db.Region(cell.begin_shapes_rec(pin_index)) - db.Region(cell.begin_shapes_rec(drawing_index))
        if not bare.is_empty():
            uncovered += bare.count()
            problem(f"{name}: {bare.count()} pin shapes outside drawn metal in {cell.name}")
if unlabelled:
    problem(f"{unlabelled} top-level pin shapes without a label")

# ------------------------------------------------------------------------------
#  Empty cells and layers
# ------------------------------------------------------------------------------

# Some SRAM subcells are empty in the kit's own layout too.
for cell in layout.each_cell():
    if cell.name in no_layout or not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    source = library_cells.get(cell.name)
    if cell.is_ghost_cell() or source is None or not source[1].is_empty():
        problem(f"cell {cell.name} is empty")

flat = layer_counts(layout, top)

present = set(flat)
for name in routed_cuts if not args.unrouted else []:
    if (cuts[name], 0) not in present:
        problem(f"no shapes on {name} ({cuts[name]}/0)")

# ------------------------------------------------------------------------------
#  Write and summarise
# ------------------------------------------------------------------------------

if not problems:
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No time stamps, so that a rebuild gives the same bytes and checksums.
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)

layer_names = {(number, kind): f"{name}.{label}"
               for name, (number, drawing, pin, text) in metals.items()
               for kind, label in ((drawing, "drawing"), (pin, "pin"), (text, "text"))}
layer_names.update({(number, 0): name for name, number in cuts.items()})
layer_names.update({(1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (189, 4): "prBoundary"})

box = top.dbbox()
print(f"design      {design_name} -> top cell {top.name}")
print(f"cells       {layout.cells()} ({len(masters)} masters, {len(via_counts)} via cells)")
print(f"instances   {sum(instance_counts.values())} cells, {sum(via_counts.values())} vias "
      f"({signal_via_uses} in signal nets)")
print(f"bbox        ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
print(f"pins        {top_pins} top-level pin shapes, {added_drawing} given drawn metal, "
      f"{unlabelled} unlabelled, {uncovered} uncovered in cells")
print(f"no layout   {', '.join(no_layout) if no_layout else 'none'}")
for pattern, count in benign.items():
    print(f"ignored     {count} x reader warning /{pattern}/")
print("layers      flat shape counts")
for key in sorted(flat):
    print(f"  {key[0]:>3}/{key[1]:<3} {layer_names.get(key, ''):<18} {flat[key]:>12}")
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print(f"time        {read_time:.1f} s read, {time.time() - start:.1f} s total, peak {memory:.0f} MB")

if problems:
    print(f"MERGE_GDS FAIL ({len(problems)} problems)")
    sys.exit(1)
print(f"MERGE_GDS PASS {args.out}")
