#!/usr/bin/env python3
# ============================================================================
# gds_merge.py
# Routed DEF streamed to GDS with the kit's cells
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRE_ATTRIBUTES = {"SHAPE", "STYLE", "MASK"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class MergeError(Exception):
    pass


# ============================================================================
# LEF reading
# ============================================================================

def read_lefs(paths):
    layer_types, via_layers, macros = {}, {}, set()
    for path in paths:
        block = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] in NAMED_BLOCKS and len(words) > 1:
                        block = (words[0], words[1])
                        if words[0] == "VIA":
                            via_layers[words[1]] = []
                        elif words[0] == "MACRO":
                            macros.add(words[1])
                    elif words[0] in KEYWORD_BLOCKS:
                        block = (words[0], words[0])
                elif words[0] == "END" and len(words) > 1 and words[1] == block[1]:
                    block = None
                elif block[0] == "LAYER" and words[0] == "TYPE":
                    layer_types[block[1]] = words[1]
                elif block[0] == "VIA" and words[0] == "LAYER":
                    via_layers[block[1]].append(words[1])
    return layer_types, via_layers, macros


# ============================================================================
# DEF census
# ============================================================================

class Census:
    def __init__(self):
        self.design = None
        self.masters = collections.Counter()
        self.unplaced = 0
        self.pin_names = set()
        self.pin_shapes = collections.Counter()
        self.vias = collections.Counter()
        self.wires = collections.Counter()
        self.via_layers = {}


def statements(path, sections):
    """Yields (section, tokens) for each statement of the given sections."""
    section, tokens = None, []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                elif words[0] == "DESIGN":
                    yield "DESIGN", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section, tokens = None, []
                continue
            tokens += words
            if tokens[-1] == ";":
                if tokens[0] == "-":
                    yield section, tokens
                tokens = []


def count_pins(census, tokens):
    census.pin_names.add(tokens[1])
    for index, word in enumerate(tokens[:-1]):
        if word in ("LAYER", "POLYGON") and tokens[index - 1] == "+":
            census.pin_shapes[tokens[index + 1]] += 1


def via_definition_layers(tokens):
    layers = []
    for index, word in enumerate(tokens[:-1]):
        if word in ("RECT", "POLYGON"):
            layers.append(tokens[index + 1])
        elif word == "LAYERS":
            layers += tokens[index + 1:index + 4]
    return layers


def count_wiring(census, tokens, routing_layers, special):
    """Vias, wire segments and patches of one net.

    KLayout draws each segment between two points as a path of its own, each
    patch as a box and each via as an instance, so these counts must equal
    what the GDS holds. A via moves the wire to its other metal.
    """
    layer, has_point, routing = None, False, False
    index, end = 2, len(tokens)
    last_via = None

    def start(at):
        nonlocal layer, has_point
        layer, has_point = tokens[at], False
        at += 1
        if special and at < end and re.fullmatch(r"\d+", tokens[at]):
            at += 1
        return at

    while index < end:
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1]
            if key in ROUTE_STATUS:
                routing = True
                index = start(index + 2)
            elif key == "SHIELD":
                routing = True
                index = start(index + 3)
            elif routing and key in WIRE_ATTRIBUTES:
                index += 3
            elif key == "RECT" or key == "POLYGON":
                census.wires[tokens[index + 2]] += 1
                routing = False
                index += 3
            else:
                routing = False
                index += 2
        elif not routing:
            index += 1
        elif word == "NEW":
            index = start(index + 1)
        elif word == "(":
            if has_point:
                census.wires[layer] += 1
            has_point = True
            index = tokens.index(")", index) + 1
        elif word == "RECT":
            census.wires[layer] += 1
            index = tokens.index(")", index) + 1
        elif word == "VIRTUAL":
            has_point = False
            index += 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "DO":
            census.vias[last_via] += int(tokens[index + 1]) * int(tokens[index + 3]) - 1
            index += 7
        elif word == ";":
            index += 1
        elif word in ORIENTATIONS and tokens[index - 1] == last_via:
            index += 1
        else:
            last_via = word
            census.vias[word] += 1
            metals = list(dict.fromkeys(name for name in census.via_layers.get(word, ()) if name in routing_layers))
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            else:
                layer = f"after {word}"
            index += 1


def read_def(path, routing_layers, lef_vias):
    census = Census()
    census.via_layers = dict(lef_vias)
    for section, tokens in statements(path, {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"}):
        if section == "DESIGN":
            census.design = tokens[1]
        elif section == "VIAS":
            census.via_layers[tokens[1]] = via_definition_layers(tokens)
        elif section == "COMPONENTS":
            if any(tokens[index - 1] == "+" and word in ("PLACED", "FIXED", "COVER")
                   for index, word in enumerate(tokens)):
                census.masters[tokens[2]] += 1
            else:
                census.unplaced += 1
        elif section == "PINS":
            count_pins(census, tokens)
        else:
            count_wiring(census, tokens, routing_layers, section == "SPECIALNETS")
    if census.design is None:
        raise MergeError(f"{path} has no DESIGN statement")
    return census


# ============================================================================
# Streaming
# ============================================================================

def reader_options(technology_path, lefs):
    technology = db.Technology()
    technology.load(technology_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map.dup()
    if layer_map.to_string().strip() == "":
        raise MergeError(f"{technology_path} holds no LEF/DEF layer map")

    # The technology lists its LEFs relative to the DEF's folder, and a DEF read
    # from elsewhere then loses every via with only a warning. The LEFs are
    # given here by absolute path, and nothing beside the DEF is read.
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options, layer_map


def gds_layer(layer_map, name):
    info = db.LayerInfo(name)
    if not layer_map.is_mapped(info):
        raise MergeError(f"layer {name} has no entry in the layer map")
    target = layer_map.mapping(layer_map.logical(info))
    return target.layer, target.datatype


def read_libraries(paths, dbu):
    found = {}
    for path in paths:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - dbu) > 1e-9:
            raise MergeError(f"{path} has a unit of {library.dbu} um, the layout {dbu} um")
        for cell in library.each_cell():
            found.setdefault(cell.name, []).append((path, library))
    return found


def fill_masters(layout, census, libraries, black_box):
    drawn, boxes, missing = [], [], []
    for master in sorted(census.masters):
        cell = layout.cell(master)
        sources = libraries.get(master, [])
        if cell is None:
            missing.append(f"{master} (not drawn from the DEF)")
        elif len(sources) > 1:
            missing.append(f"{master} (in {' and '.join(path for path, _ in sources)})")
        elif sources:
            cell.clear()
            cell.copy_tree(sources[0][1].cell(master))
            cell.ghost_cell = False
            drawn.append(master)
        elif black_box and black_box.fullmatch(master):
            # A black box is written as an empty cell of the macro's name,
            # which sign-off reads as the macro's LEF pins.
            cell.clear()
            cell.ghost_cell = False
            boxes.append(master)
        else:
            missing.append(master)
    if missing:
        raise MergeError("cells in no GDS file and not allowed as black boxes: " + ", ".join(missing))
    return drawn, boxes


# ============================================================================
# Comparison with the DEF
# ============================================================================

def instance_counts(layout, top):
    counts = collections.Counter()
    for instance in top.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size()
    return counts


def shape_counts(layout, top):
    counts, labels = collections.Counter(), set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        counts[info.layer, info.datatype] += shapes.size()
        for text in shapes.each(db.Shapes.STexts):
            labels.add(text.text_string)
    return counts, labels


def compare(layout, top, census, layer_map):
    faults, rows = [], []
    placed = instance_counts(layout, top)

    cells = {master: placed[master] for master in census.masters}
    if cells != dict(census.masters):
        wrong = [f"{master} {placed[master]}/{count}" for master, count in census.masters.items()
                 if placed[master] != count]
        faults.append("cell instances differ from the DEF (GDS/DEF): " + ", ".join(wrong[:10]))
    rows.append(("cells", sum(cells.values()), sum(census.masters.values())))

    vias = {name: placed["VIA_" + name] for name in census.vias}
    if vias != dict(census.vias):
        wrong = [f"{name} {placed['VIA_' + name]}/{count}" for name, count in census.vias.items()
                 if placed["VIA_" + name] != count]
        faults.append("vias differ from the DEF (GDS/DEF): " + ", ".join(wrong[:10]))
    rows.append(("vias", sum(vias.values()), sum(census.vias.values())))

    shapes, labels = shape_counts(layout, top)
    unknown = sorted(layer for layer in census.wires if layer.startswith("after "))
    if unknown:
        faults.append("wires follow vias whose layers are unknown: " + ", ".join(unknown[:10]))
    for layer in sorted(layer for layer in census.wires if not layer.startswith("after ")):
        found = shapes[gds_layer(layer_map, layer)]
        rows.append((f"wires {layer}", found, census.wires[layer]))
        if found != census.wires[layer]:
            faults.append(f"{layer} has {found} wire shapes in the GDS, {census.wires[layer]} in the DEF")
    for layer in sorted(census.pin_shapes):
        found = shapes[gds_layer(layer_map, layer + ".PIN")]
        rows.append((f"pins {layer}", found, census.pin_shapes[layer]))
        if found != census.pin_shapes[layer]:
            faults.append(f"{layer} has {found} pin shapes in the GDS, {census.pin_shapes[layer]} in the DEF")
    unlabelled = sorted(census.pin_names - labels)
    rows.append(("pin labels", len(census.pin_names & labels), len(census.pin_names)))
    if unlabelled:
        faults.append("pins without a label: " + ", ".join(unlabelled[:10]))
    return rows, faults


# ============================================================================
# Main
# ============================================================================

def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS and merge the cells' GDS.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--layer-map", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--black-box", default="", help="macros that may stay empty cells (regular expression)")
    parser.add_argument("--top", help="name of the top cell (default: the DEF's design)")
    return parser.parse_args()


def merge(args):
    # Inputs
    for path in [args.def_path, args.layer_map, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            raise MergeError(f"missing input: {path}")
    try:
        black_box = re.compile(args.black_box) if args.black_box else None
    except re.error as error:
        raise MergeError(f"bad black-box pattern {args.black_box!r}: {error}")

    # LEF and DEF census
    layer_types, lef_vias, macros = read_lefs(args.lef)
    routing_layers = {name for name, kind in layer_types.items() if kind == "ROUTING"}
    if not routing_layers:
        raise MergeError("no LEF defines routing layers: give the technology LEF first")
    census = read_def(args.def_path, routing_layers, lef_vias)
    if census.unplaced:
        raise MergeError(f"{census.unplaced} components of the DEF are not placed")
    unknown = sorted(set(census.masters) - macros)
    if unknown:
        raise MergeError("cells in no LEF: " + ", ".join(unknown[:10]))

    # DEF stream
    options, layer_map = reader_options(args.layer_map, args.lef)
    layout = db.Layout()
    layout.read(args.def_path, options)
    tops = layout.top_cells()
    design = [cell for cell in tops if cell.name == census.design]
    if not design:
        raise MergeError(f"the DEF gave no top cell {census.design}")
    top = design[0]
    for cell in tops:
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Cell layouts and checks
    libraries = read_libraries(args.gds, layout.dbu)
    drawn, boxes = fill_masters(layout, census, libraries, black_box)
    rows, faults = compare(layout, top, census, layer_map)

    print(f"{'':<16}{'GDS':>10}{'DEF':>10}")
    for name, found, expected in rows:
        print(f"{name:<16}{found:>10}{expected:>10}")
    print(f"{len(drawn)} masters from GDS, {len(boxes)} black boxes: {', '.join(boxes) or 'none'}")
    if faults:
        raise MergeError("the GDS does not hold the DEF:\n  " + "\n  ".join(faults))

    # Output
    if args.top:
        top.name = args.top
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".partial"
    layout.write(partial, save)
    os.replace(partial, args.out)
    print(f"wrote {args.out} with top cell {top.name}")


def main():
    args = parse_arguments()
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        merge(args)
    except (MergeError, OSError, RuntimeError) as error:
        print(f"gds_merge: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
