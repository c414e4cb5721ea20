#!/usr/bin/env python3
"""Abstract LEF of the block against its GDS.

Usage: $PYTHON_EXE scripts/check_lef_gds.py LEF GDS REPORT
"""
import re
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit (sg13g2.lyp: Metal1.drawing 8/0, Metal1.pin 8/2, Metal1.text 8/25, ...)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
CUTS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
DRAWING = 0
PIN = 2
PR_BOUNDARY = (189, 4)
SHOWN = 5

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class LefError(Exception):
    pass


# LEF reader

class LefReader:
    def __init__(self, path):
        self.words = []
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if '"' not in line:
                    line = line.split("#", 1)[0]
                self.words += [(number, word) for word in TOKEN.findall(line)]
        self.position = 0

    def line(self):
        if self.position < len(self.words):
            return self.words[self.position][0]
        return self.words[-1][0] if self.words else 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError("unexpected end of file")
        word = self.words[self.position][1]
        self.position += 1
        return word

    def at_end(self):
        return self.position >= len(self.words)

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise LefError(f"line {self.line()}: '{word}' is not a number")


MACRO_STATEMENTS = {"CLASS", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY", "FIXEDMASK", "LEQ"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}


def read_geometry(reader, owner):
    shapes = []
    layer = None
    while True:
        line = reader.line()
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement()
        if word == "LAYER":
            if not words:
                raise LefError(f"line {line}: LAYER without a name in {owner}")
            layer = words[0]
        elif word == "CLASS" and owner.startswith("PIN"):
            continue
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {line}: {word} before any LAYER in {owner}")
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [reader.number(value) for value in words]
            if word == "RECT" and len(values) != 4:
                raise LefError(f"line {line}: RECT needs four numbers in {owner}")
            if word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise LefError(f"line {line}: POLYGON needs at least three points in {owner}")
            shapes.append((layer, word, values, line))
        else:
            raise LefError(f"line {line}: cannot check '{word}' in {owner}")


def read_lef(path):
    reader = LefReader(path)
    lef = {"database": None, "macros": []}
    while not reader.at_end():
        line = reader.line()
        word = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            reader.statement()
        elif word == "UNITS":
            while True:
                unit = reader.next()
                if unit == "END":
                    if reader.next() != "UNITS":
                        raise LefError(f"line {line}: END does not close UNITS")
                    break
                words = reader.statement()
                if unit == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    lef["database"] = int(reader.number(words[1]))
        elif word == "MACRO":
            lef["macros"].append(read_macro(reader, reader.next()))
        elif word == "END":
            if reader.next() != "LIBRARY":
                raise LefError(f"line {line}: unexpected END")
            break
        else:
            raise LefError(f"line {line}: cannot read '{word}' outside a macro")
    return lef


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}, "obs": []}
    while True:
        line = reader.line()
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"line {line}: END does not close MACRO {name}")
            return macro
        if word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise LefError(f"line {line}: PIN {pin} given twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            macro["obs"] += read_geometry(reader, "OBS")
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {line}: cannot read SIZE")
            macro["size"] = (reader.number(words[0]), reader.number(words[2]))
        elif word == "ORIGIN":
            words = reader.statement()
            macro["origin"] = (reader.number(words[0]), reader.number(words[1]))
        elif word == "FOREIGN":
            words = reader.statement()
            offset = (reader.number(words[1]), reader.number(words[2])) if len(words) >= 3 else (0.0, 0.0)
            macro["foreign"] = (words[0], offset)
        elif word in MACRO_STATEMENTS:
            reader.statement()
        else:
            raise LefError(f"line {line}: cannot read '{word}' in MACRO {name}")


def read_pin(reader, name):
    ports = []
    while True:
        line = reader.line()
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"line {line}: END does not close PIN {name}")
            return ports
        if word == "PORT":
            ports.append(read_geometry(reader, f"PIN {name}"))
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            reader.statement()
        else:
            raise LefError(f"line {line}: cannot read '{word}' in PIN {name}")


# Geometry

def to_dbu(value, dbu, line):
    grid = value / dbu
    if abs(grid - round(grid)) > 1e-6:
        raise LefError(f"line {line}: {value} is off the GDS grid of {dbu} um")
    return int(round(grid))


def lef_polygon(shape, dbu):
    _, kind, values, line = shape
    points = [to_dbu(value, dbu, line) for value in values]
    if kind == "RECT":
        return db.Polygon(db.Box(min(points[0], points[2]), min(points[1], points[3]),
                                 max(points[0], points[2]), max(points[1], points[3])))
    return db.Polygon([db.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)])


def microns(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def examples(region, dbu):
    boxes = []
    for polygon in region.each():
        boxes.append(microns(polygon.bbox(), dbu))
        if len(boxes) == SHOWN:
            break
    return boxes


def fail(message, lines=None, report=None):
    lines = (lines or []) + ["LEF-GDS FAIL: " + message]
    if report:
        with open(report, "w") as file:
            file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: check_lef_gds.py LEF GDS REPORT")
    lef_path, gds_path, report = sys.argv[1:]
    start = time.time()
    lines = [f"LEF {lef_path}", f"GDS {gds_path}"]
    failures = []

    def check(label, problems, detail):
        lines.append(f"{'PASS' if not problems else 'FAIL'} {label}: {detail}")
        for problem in problems[:SHOWN * 2]:
            lines.append("    " + problem)
        if len(problems) > SHOWN * 2:
            lines.append(f"    ... {len(problems) - SHOWN * 2} more")
        if problems:
            failures.append(label)

    # LEF
    try:
        lef = read_lef(lef_path)
    except (OSError, LefError) as error:
        fail(f"cannot read {lef_path}: {error}", lines, report)
    if len(lef["macros"]) != 1:
        fail(f"{lef_path} holds {len(lef['macros'])} macros, not one", lines, report)
    macro = lef["macros"][0]
    if macro["size"] is None:
        fail(f"MACRO {macro['name']} has no SIZE", lines, report)

    # A non-zero ORIGIN or FOREIGN offset stops the check, because the LEF shapes would then need a shift
    # that is not applied here. The flow writes both as zero.
    foreign = macro["foreign"] or (macro["name"], (0.0, 0.0))
    if macro["origin"] != (0.0, 0.0) or foreign[1] != (0.0, 0.0):
        fail(f"MACRO {macro['name']} has ORIGIN {macro['origin']} and FOREIGN offset {foreign[1]}; "
             "only zero offsets are checked", lines, report)

    # GDS
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except Exception as error:
        fail(f"cannot read {gds_path}: {error}", lines, report)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells", lines, report)
    top = tops[0]
    if top.name != macro["name"] or foreign[0] != top.name:
        fail(f"top cell {top.name} against MACRO {macro['name']} and FOREIGN {foreign[0]}", lines, report)
    if lef["database"] is None:
        lines.append(f"LEF has no DATABASE MICRONS; coordinates are taken on the GDS grid of {dbu} um")
    elif round(1 / dbu) % lef["database"]:
        fail(f"GDS grid {dbu} um does not hold the LEF grid of 1/{lef['database']} um", lines, report)
    lines.append(f"top cell {top.name}, {top.child_instances()} instances, read in {time.time() - start:.0f} s")

    # Direct children of the top
    # The stream keeps every DEF via as a cell named VIA_<via> that the top places directly, so the metal
    # of those cells is block routing and belongs with the top's own shapes. Other children are the kit's
    # standard cells and SRAMs, whose metal and labels stay out of the comparison. Only direct children
    # count, because the kit's SRAM layouts carry a VIA_ cell of their own. A via cell that holds anything
    # but metal and cut drawing stops the check.
    via_cells = set()
    via_instances = 0
    cell_instances = 0
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("VIA_"):
            via_cells.add(instance.cell_index)
            via_instances += instance.size()
        else:
            cell_instances += instance.size()
    routing_layers = {(number, DRAWING) for number in list(METALS.values()) + list(CUTS.values())}
    for index in via_cells:
        cell = layout.cell(index)
        if cell.child_cells():
            fail(f"via cell {cell.name} holds cells of its own", lines, report)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if not cell.shapes(layer).is_empty() and (info.layer, info.datatype) not in routing_layers:
                fail(f"via cell {cell.name} holds shapes on {info.layer}/{info.datatype}", lines, report)
    lines.append(f"top cell places {len(via_cells)} via cells {via_instances} times (taken as routing) "
                 f"and other cells {cell_instances} times (left out)")

    def top_region(number, datatype, with_vias):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        region = db.Region(top.shapes(index))
        if with_vias and via_cells:
            shapes = top.begin_shapes_rec(index)
            shapes.max_depth = 1
            shapes.unselect_all_cells()
            shapes.select_cells(list(via_cells))
            region += db.Region(shapes)
        return region

    # Top-cell labels
    labels = {}
    label_count = 0
    other_texts = 0
    label_datatypes = set()
    metal_names = {number: name for name, number in METALS.items()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if info.layer in metal_names:
                labels.setdefault(shape.text_string, []).append((metal_names[info.layer], shape.text_pos))
                label_datatypes.add(f"{info.layer}/{info.datatype}")
                label_count += 1
            else:
                other_texts += 1
    lines.append(f"top-cell pin labels {label_count} on {', '.join(sorted(label_datatypes)) or 'no layer'}, "
                 f"other texts {other_texts}")

    # LEF shapes by layer
    port_count = 0
    for name, pin in macro["pins"].items():
        for port in pin:
            port_count += 1
            for shape in port:
                if shape[0] not in METALS:
                    fail(f"line {shape[3]}: PIN {name} has a port on {shape[0]}, which is no routing metal",
                         lines, report)
    try:
        ports = [(name, number, [(shape[0], lef_polygon(shape, dbu)) for shape in port])
                 for name, pin in macro["pins"].items() for number, port in enumerate(pin)]
        obs = {}
        obs_cut_count = 0
        for shape in macro["obs"]:
            if shape[0] in METALS:
                obs.setdefault(shape[0], db.Region()).insert(lef_polygon(shape, dbu))
            elif shape[0] in CUTS:
                obs_cut_count += 1
            else:
                raise LefError(f"line {shape[3]}: OBS on unknown layer {shape[0]}")
    except LefError as error:
        fail(str(error), lines, report)
    pin_shapes = {}
    for _, _, shapes in ports:
        for layer, polygon in shapes:
            pin_shapes.setdefault(layer, db.Region()).insert(polygon)
    shape_count = sum(len(shapes) for _, _, shapes in ports)
    lines.append(f"LEF MACRO {macro['name']}: {len(macro['pins'])} pins, {port_count} ports, {shape_count} port "
                 f"shapes, {len(macro['obs'])} OBS shapes ({obs_cut_count} on cut layers)")

    # Size and boundary
    width, height = (to_dbu(value, dbu, 0) for value in macro["size"])
    size_box = db.Box(0, 0, width, height)
    boundary = top_region(*PR_BOUNDARY, False)
    problems = []
    if boundary.count() != 1 or not next(boundary.each()).is_box():
        problems.append(f"PR boundary {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]} holds {boundary.count()} shapes, not one box")
    elif boundary.bbox() != size_box:
        problems.append(f"PR boundary {microns(boundary.bbox(), dbu)} differs from SIZE {microns(size_box, dbu)}")
    if not size_box.contains(top.bbox().p1) or not size_box.contains(top.bbox().p2):
        problems.append(f"top cell extent {microns(top.bbox(), dbu)} exceeds SIZE {microns(size_box, dbu)}")
    check("size", problems, f"SIZE {macro['size'][0]:g} x {macro['size'][1]:g} um, PR boundary "
          f"{microns(boundary.bbox(), dbu)}, top cell extent {microns(top.bbox(), dbu)}")

    # Routing and pin shapes of the block
    routing = {}
    gds_pins = {}
    for layer, number in METALS.items():
        routing[layer] = top_region(number, DRAWING, True)
        gds_pins[layer] = top_region(number, PIN, False)
    lines.append("routing shapes " + ", ".join(f"{layer} {routing[layer].count()}" for layer in METALS))

    # Pins on metal, on GDS pin shapes and under their labels
    # A label names a net once, so every PORT needs one label of its pin on one of its own shapes, not one
    # on each shape (the 16 VDD straps carry a single VDD label).
    off_metal = [f"{name} has no port shapes" for name, pin in macro["pins"].items() if not any(pin)]
    off_pin = []
    unlabelled = []
    misses = {}
    for layer in pin_shapes:
        misses[layer] = (pin_shapes[layer] - routing[layer], pin_shapes[layer] - gds_pins[layer])
    for name, number, shapes in ports:
        for layer, polygon in shapes:
            box = microns(polygon.bbox(), dbu)
            outside_metal, outside_pin = misses[layer]
            if not (outside_metal & db.Region(polygon)).is_empty():
                off_metal.append(f"{name} {layer} {box}")
            if not (outside_pin & db.Region(polygon)).is_empty():
                off_pin.append(f"{name} {layer} {box}")
        if not any(layer == label_layer and polygon.inside(point)
                   for label_layer, point in labels.get(name, []) for layer, polygon in shapes):
            unlabelled.append(f"{name} port {number + 1} has no {name} label on its shapes")
    check("pins on metal", off_metal, f"{shape_count - len(off_metal)} of {shape_count} port shapes lie on "
          "top-cell drawn metal")
    check("pins on pin shapes", off_pin, f"{shape_count - len(off_pin)} of {shape_count} port shapes lie on "
          "top-cell pin-datatype shapes")
    check("pins labelled", unlabelled, f"{port_count - len(unlabelled)} of {port_count} ports carry their "
          "pin label")

    # Labels and GDS pin shapes without a LEF pin
    stray_labels = []
    for name, places in labels.items():
        shapes = [shape for pin_name, _, port in ports if pin_name == name for shape in port]
        for layer, point in places:
            if not shapes:
                stray_labels.append(f"{name} on {layer} at ({point.x * dbu:.3f}, {point.y * dbu:.3f}) has no LEF pin")
            elif not any(layer == shape_layer and polygon.inside(point) for shape_layer, polygon in shapes):
                stray_labels.append(f"{name} on {layer} at ({point.x * dbu:.3f}, {point.y * dbu:.3f}) lies off "
                                    "its LEF pin")
    check("labels have pins", stray_labels, f"{label_count - len(stray_labels)} of {label_count} labels lie on "
          "a LEF port of their name")
    stray_pins = []
    gds_pin_count = 0
    spare_count = 0
    for layer in METALS:
        gds_pin_count += gds_pins[layer].count()
        spare = gds_pins[layer] - pin_shapes.get(layer, db.Region())
        spare_count += spare.count()
        stray_pins += [f"{layer} {box}" for box in examples(spare, dbu)]
    check("pin shapes have pins", stray_pins, f"{gds_pin_count} top-cell pin-datatype shapes, "
          f"{spare_count} pieces of them outside every LEF port")

    # Routing covered by OBS and pins
    problems = []
    summary = []
    for layer in METALS:
        if routing[layer].is_empty():
            # A layer that the LEF uses but the GDS lacks points at a lost stream layer, not a clean block.
            if layer in obs or layer in pin_shapes:
                problems.append(f"{layer}: OBS or pins in the LEF, but no top-cell metal in the GDS")
            summary.append(f"{layer} no routing")
            continue
        covered = obs.get(layer, db.Region()) + pin_shapes.get(layer, db.Region())
        uncovered = routing[layer] - covered
        if uncovered.is_empty():
            summary.append(f"{layer} covered")
            continue
        area = uncovered.area() * dbu * dbu
        summary.append(f"{layer} {area:.3f} um2 uncovered")
        problems.append(f"{layer}: {area:.3f} um2 in {uncovered.count()} pieces outside OBS and pins, e.g. "
                        + "; ".join(examples(uncovered, dbu)))
    check("routing under OBS", problems, ", ".join(summary))

    lines.append(f"run time {time.time() - start:.0f} s")
    if failures:
        fail(", ".join(failures), lines, report)
    lines.append("LEF-GDS PASS")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}", report=sys.argv[3] if len(sys.argv) == 4 else None)
