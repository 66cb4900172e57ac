import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

TOP = "vpr"
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
TECH = KIT + "/libs.tech/klayout/tech"
LIBS = KIT + "/libs.ref"
MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
]
LEF_FILES = [LIBS + "/sg13g2_stdcell/lef/sg13g2_tech.lef", LIBS + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    LIBS + "/sg13g2_sram/lef/" + macro + ".lef" for macro in MACROS
]
GDS_FILES = [LIBS + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [LIBS + "/sg13g2_sram/gds/" + macro + ".gds" for macro in MACROS]


# LAYER MAP
def read_layer_map(path):
    """{(layer name, purpose): {(number, datatype)}} from the kit's stream map."""
    found = collections.defaultdict(set)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                sys.exit(f"{path}:{number}: unread line: {line.rstrip()}")
            name, purposes, layer, datatype = fields
            if name == "NAME":
                name, purposes = purposes.split("/", 1)[0], "LABEL"
            for purpose in purposes.split(","):
                found[name, purpose].add((int(layer), int(datatype)))
    return found


# STREAM
def stream(def_path, gds_path, map_path):
    technology = db.Technology()
    technology.load(TECH + "/sg13g2.lyt")
    options = technology.load_layout_options
    config = options.lefdef_config
    # Every path is absolute. The technology's relative LEF paths would be
    # taken from the DEF's folder, and a DEF elsewhere then loses its vias
    # with only a warning.
    config.map_file = map_path
    config.lef_files = LEF_FILES
    config.read_lef_with_def = False
    # Cells and macros stay empty placeholders, filled below from the kit.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    if layout.cell(TOP) is None:
        sys.exit(f"{def_path}: no design {TOP}")

    # The SRAM files share about 90 subcell names. A clash renames the newcomer,
    # so every macro keeps its own file's content and nothing is merged.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.RenameCell
    for path in GDS_FILES:
        layout.read(path, merge)

    top_index = layout.cell(TOP).cell_index()
    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index != top_index:
            layout.prune_cell(index, -1)
    layout.write(gds_path)


# DEF CONTENT
def lef_vias(paths):
    """{via name: {layer names}} from LEF VIA blocks."""
    vias = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    return vias


def def_sections(path):
    """{section name: [statements as token lists]} for the sections that the check reads."""
    wanted = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"}
    sections = {name: [] for name in wanted}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if current is None:
                if tokens[0] in wanted:
                    current = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == current:
                current = None
                continue
            for token in tokens:
                if token == ";":
                    sections[current].append(statement)
                    statement = []
                else:
                    statement.append(token)
    return sections


ROUTE_WORDS = {"(", "+", "-", "NEW", "RECT", "VIRTUAL", "MASK", "POLYGON"}


def def_usage(path, metal_names, cut_names):
    """Masters with their instance counts, layers and vias that the routing uses, pin names by layer, fill layers."""
    sections = def_sections(path)
    vias = lef_vias(LEF_FILES)
    for statement in sections["VIAS"]:
        layers = set()
        for position, token in enumerate(statement):
            if token == "LAYERS":
                layers.update(statement[position + 1:position + 4])
            elif token in ("RECT", "POLYGON"):
                layers.add(statement[position + 1])
        vias[statement[1]] = layers

    masters = collections.Counter(statement[2] for statement in sections["COMPONENTS"] if statement[0] == "-")

    layers = set()
    unknown = set()
    for statement in sections["SPECIALNETS"] + sections["NETS"]:
        for position, token in enumerate(statement):
            if token in metal_names or token in cut_names:
                layers.add(token)
            elif token in vias:
                layers.update(vias[token])
            elif position and statement[position - 1] == ")" and token not in ROUTE_WORDS:
                unknown.add(token)
    if unknown:
        sys.exit(f"{path}: routing names that are no known via: {sorted(unknown)[:10]}")

    pins = collections.defaultdict(set)
    for statement in sections["PINS"]:
        for position, token in enumerate(statement):
            if token == "LAYER":
                pins[statement[position + 1]].add(statement[1])

    fills = {statement[2] for statement in sections["FILLS"] if statement[:2] == ["-", "LAYER"]}
    return masters, layers, pins, fills


# CHECK
def has_content(cell):
    for index in cell.layout().layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        if not shapes.at_end():
            return True
    return False


def check(def_path, gds_path, map_path):
    layer_map = read_layer_map(map_path)
    metal_names = {name for name, purpose in layer_map if purpose == "NET"}
    cut_names = {name for name, purpose in layer_map if purpose == "VIA"} - metal_names
    masters, used_layers, pins, fills = def_usage(def_path, metal_names, cut_names)

    layout = db.Layout()
    layout.read(gds_path)
    failures = []

    # Top cell
    top_names = [cell.name for cell in layout.top_cells()]
    if top_names != [TOP]:
        failures.append(f"top cells are {top_names[:5]}, not exactly {TOP}")
    top = layout.cell(TOP)
    if top is None:
        print("FAIL  " + failures[0])
        sys.exit(1)

    # Instances and their cells
    placed = collections.Counter()
    routing_cells = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in masters:
            placed[name] += instance.size()
        else:
            routing_cells[instance.cell_index] += instance.size()
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            failures.append(f"{master}: instances differ, {count} in the DEF and {placed[master]} in the GDS")
        cell = layout.cell(master)
        if cell is None or cell.is_ghost_cell() or not has_content(cell):
            failures.append(f"{master}: no GDS cell with content")

    # Wires, vias, pins and fill of the top cell, whose vias and fill lie in
    # subcells of its own
    def shapes_on(numbers):
        total = 0
        for layer, datatype in numbers:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            total += top.shapes(index).size()
            for cell_index, count in routing_cells.items():
                total += count * layout.cell(cell_index).shapes(index).size()
        return total

    print(f"{'layer':<10} {'in DEF':>6} {'wires and vias':>15} {'pins':>6} {'labels':>7} {'fill':>8}")
    drawing = {name: "NET" for name in metal_names} | {name: "VIA" for name in cut_names}
    for name in sorted(drawing, key=lambda name: min(layer_map[name, drawing[name]])):
        purpose = drawing[name]
        drawn = shapes_on(layer_map[name, purpose])
        pin_shapes = shapes_on(layer_map.get((name, "PIN"), set()) - layer_map[name, purpose])
        label_layers = layer_map.get((name, "LABEL"), set())
        labels = set()
        for layer, datatype in label_layers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                labels.update(text.text_string for text in top.shapes(index).each(db.Shapes.STexts))
        fill = shapes_on(layer_map.get((name, "FILL"), set()))
        print(f"{name:<10} {'yes' if name in used_layers else 'no':>6} {drawn:>15} {pin_shapes:>6} {len(labels):>7} {fill:>8}")
        if name in used_layers and drawn == 0:
            failures.append(f"{name}: used by the DEF, no shapes in the GDS")
        if name in pins:
            if pin_shapes == 0:
                failures.append(f"{name}: no pin shapes in the GDS for {len(pins[name])} pins")
            missing = pins[name] - labels
            if missing:
                failures.append(f"{name}: pins without a label: {len(missing)}, first {sorted(missing)[0]}")
        if name in fills and fill == 0:
            failures.append(f"{name}: fill in the DEF, none in the GDS")

    print(f"{sum(masters.values())} instances of {len(masters)} cells, {layout.cells()} cells in the GDS")
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        sys.exit(1)
    print(f"{gds_path}: top cell {TOP}, every cell filled, every layer of the DEF present")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("--map", default=TECH + "/sg13g2.map")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    arguments = parser.parse_args()
    if not arguments.check_only:
        start = time.time()
        stream(arguments.def_file, arguments.gds_file, arguments.map)
        print(f"streamed {arguments.gds_file} in {time.time() - start:.0f} s")
    check(arguments.def_file, arguments.gds_file, arguments.map)


main()
