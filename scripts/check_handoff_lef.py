"""The hand-off LEF against the hand-off GDS: outline, pins and antenna figures."""

import argparse
import os
import re
import sys

import klayout.db as db


class LefError(Exception):
    pass


def read_lef(path):
    """Reads the one macro of a block abstract. Any line it does not know is an error."""
    macro = {"pins": {}, "obstructions": {}, "origin": (0.0, 0.0)}
    pin = None
    layer = None
    section = "library"
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, text in enumerate(lines, 1):
        words = text.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue

        def fail():
            raise LefError(f"line {number} not understood in {section}: {text.strip()}")

        keyword = words[0]
        if section == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if words == ["UNITS"]:
                section = "units"
            elif keyword == "MACRO" and len(words) == 2 and "name" not in macro:
                macro["name"] = words[1]
                section = "macro"
            elif words == ["END", "LIBRARY"]:
                section = "done"
            else:
                fail()
        elif section == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                macro["units"] = int(words[2])
            elif words == ["END", "UNITS"]:
                section = "library"
            else:
                fail()
        elif section == "macro":
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                macro[keyword.lower()] = words[1:-1]
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "SIZE" and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "rects": [], "antenna": {}}
                if pin["name"] in macro["pins"]:
                    raise LefError(f"line {number}: pin {pin['name']} given twice")
                macro["pins"][pin["name"]] = pin
                section = "pin"
            elif words == ["OBS"]:
                section = "obstruction"
            elif words == ["END", macro["name"]]:
                section = "library"
            else:
                fail()
        elif section == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = words[1]
            elif keyword == "ANTENNAMODEL" and words[1] == "OXIDE1":
                continue
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                pin["antenna"][keyword] = float(words[1])
            elif words == ["PORT"]:
                section = "port"
            elif words == ["END", pin["name"]]:
                section = "macro"
            else:
                fail()
        elif section in ("port", "obstruction"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and layer:
                rect = db.DBox(*(float(word) for word in words[1:5]))
                if section == "port":
                    pin["rects"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
            elif words == ["END"]:
                section = "pin" if section == "port" else "macro"
                layer = None
            else:
                fail()
        else:
            fail()
    if section != "done" or "size" not in macro:
        raise LefError(f"ends in {section}, without END LIBRARY or SIZE")
    return macro


def kit_layers():
    """Pin, label and drawing datatypes of each metal, and the outline layer, from the kit's map."""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    layers = {}
    outline = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or not words[2].isdigit():
                continue
            name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and purposes[0].endswith("/PIN"):
                layers.setdefault(purposes[0][:-4], {})["label"] = (number, datatype)
            elif name == "DIEAREA":
                outline = (number, datatype)
            elif set(purposes) == {"PIN", "LEFPIN"}:
                layers.setdefault(name, {})["pin"] = (number, datatype)
            elif "NET" in purposes:
                layers.setdefault(name, {})["drawing"] = (number, datatype)
    metals = {name: kinds for name, kinds in layers.items() if len(kinds) == 3}
    if outline is None or not metals:
        raise LefError(f"{path} gives no outline layer or no metal with pin and label datatypes")
    return metals, outline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA the outline must equal")
    arguments = parser.parse_args()
    problems = []

    try:
        macro = read_lef(arguments.lef)
        metals, outline_layer = kit_layers()
    except (OSError, LefError, ValueError, IndexError, KeyError) as error:
        return verdict([f"cannot read the LEF or the kit's layer map: {error}"])

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        return verdict([f"cannot read {arguments.gds}: {error}"])
    tops = layout.top_cells()
    if len(tops) != 1:
        return verdict([f"the GDS has {len(tops)} top cells"])
    top = tops[0]
    if top.name != macro["name"] or macro.get("foreign", [None])[0] != macro["name"]:
        problems.append(f"GDS top cell {top.name}, LEF macro {macro['name']}, FOREIGN {macro.get('foreign')}")
    if macro.get("class") != ["BLOCK"]:
        problems.append(f"LEF class is {macro.get('class')}, not BLOCK")
    if macro.get("units") and macro["units"] * layout.dbu != 1:
        problems.append(f"LEF database unit 1/{macro['units']} um differs from the GDS unit {layout.dbu} um")

    # outline
    if macro["origin"] != (0.0, 0.0) or macro.get("foreign", [])[1:] not in ([], ["0", "0"]):
        problems.append(f"LEF ORIGIN {macro['origin']} or FOREIGN {macro.get('foreign')} is not at 0 0")

    def to_gds(box):
        return db.Box(round(box.left / layout.dbu), round(box.bottom / layout.dbu),
                      round(box.right / layout.dbu), round(box.top / layout.dbu))

    boundary = [shape.bbox() for shape in top.shapes(layout.layer(*outline_layer)).each()]
    if len(boundary) != 1:
        return verdict(problems + [f"the GDS top cell has {len(boundary)} outline shapes on {outline_layer}"])
    die = boundary[0]
    size = to_gds(db.DBox(0, 0, *macro["size"]))
    print(f"GDS outline {die.to_dtype(layout.dbu)} um, LEF SIZE {macro['size'][0]} BY {macro['size'][1]}")
    if die != size:
        problems.append(f"LEF SIZE {macro['size'][0]} BY {macro['size'][1]} is not the GDS outline "
                        f"{die.to_dtype(layout.dbu)}")
    if not top.bbox().inside(die):
        problems.append(f"GDS shapes reach {top.bbox().to_dtype(layout.dbu)}, beyond the outline")
    if arguments.def_file:
        def_units = None
        line = ""
        try:
            with open(arguments.def_file) as handle:
                for line in handle:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        def_units = int(line.split()[3])
                    if line.startswith("DIEAREA"):
                        break
                else:
                    line = ""
        except OSError as error:
            return verdict(problems + [f"cannot read {arguments.def_file}: {error}"])
        values = [int(word) for word in re.findall(r"-?\d+", line)]
        if def_units is None or len(values) != 4:
            problems.append(f"{arguments.def_file} has no UNITS or no rectangular DIEAREA before its components")
        elif db.Box(*(round(value / def_units / layout.dbu) for value in values)) != die:
            problems.append(f"DEF {line.strip()} is not the GDS outline {die.to_dtype(layout.dbu)}")

    # pins
    pin_shapes = {}
    labels = {}
    for name, kinds in metals.items():
        pin_shapes[name] = [shape.bbox() for shape in top.shapes(layout.layer(*kinds["pin"])).each()
                            if not shape.is_text()]
        labels[name] = [(shape.text.string, shape.text.trans.disp)
                        for shape in top.shapes(layout.layer(*kinds["label"])).each() if shape.is_text()]

    def overlaps(first, second):
        return first.left < second.right and second.left < first.right and \
            first.bottom < second.top and second.bottom < first.top

    if not macro["pins"]:
        problems.append("the LEF has no pin")
    signal_count = 0
    for pin in macro["pins"].values():
        name = pin["name"]
        if not pin["rects"]:
            problems.append(f"LEF pin {name} has no shape")
        for layer, rect in pin["rects"]:
            if layer not in metals:
                problems.append(f"LEF pin {name} is on {layer}, which has no pin layer in the kit's map")
                continue
            box = to_gds(rect)
            if not any(overlaps(box, shape) for shape in pin_shapes[layer]):
                problems.append(f"LEF pin {name} at {rect} on {layer} meets no GDS pin shape")
        placed = False
        for layer in {layer for layer, _ in pin["rects"] if layer in metals}:
            boxes = [to_gds(rect) for pin_layer, rect in pin["rects"] if pin_layer == layer]
            for text, point in labels[layer]:
                if text == name and any(box.contains(point) for box in boxes) and \
                        any(shape.contains(point) for shape in pin_shapes[layer]):
                    placed = True
        if not placed:
            problems.append(f"LEF pin {name} has no GDS label on its layer and within its shape")

        if pin.get("use") in ("POWER", "GROUND"):
            continue
        signal_count += 1
        direction = pin.get("direction")
        wanted = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"],
                  "INOUT": ["ANTENNAGATEAREA", "ANTENNADIFFAREA"]}.get(direction)
        if wanted is None:
            problems.append(f"LEF pin {name} has direction {direction}")
            continue
        for keyword in wanted:
            if pin["antenna"].get(keyword, 0.0) <= 0.0:
                problems.append(f"LEF {direction.lower()} {name} has no {keyword}")

    for layer in metals:
        lef_boxes = {}
        for pin in macro["pins"].values():
            lef_boxes[pin["name"]] = [to_gds(rect) for pin_layer, rect in pin["rects"] if pin_layer == layer]
        for text, point in labels[layer]:
            if not any(box.contains(point) for box in lef_boxes.get(text, [])):
                where = "not in the LEF" if text not in macro["pins"] else "not on its LEF shape"
                problems.append(f"GDS pin {text} on {layer} at {point.to_dtype(layout.dbu)} is {where}")
        for shape in pin_shapes[layer]:
            if not any(overlaps(shape, box) for boxes in lef_boxes.values() for box in boxes):
                problems.append(f"GDS pin shape {shape.to_dtype(layout.dbu)} on {layer} is in no LEF pin")

    # obstructions
    # Every metal that the layout uses must be obstructed wherever it has shapes.
    covered = []
    for layer, kinds in metals.items():
        extent = top.bbox(layout.layer(*kinds["drawing"]))
        if extent.empty():
            continue
        region = db.Region(extent) - db.Region([to_gds(rect) for rect in macro["obstructions"].get(layer, [])])
        if not region.is_empty():
            problems.append(f"{layer} has shapes in {extent.to_dtype(layout.dbu)} outside the LEF obstructions")
        covered.append(layer)

    label_count = sum(len(items) for items in labels.values())
    print(f"{len(macro['pins'])} LEF pins ({signal_count} signal), {label_count} GDS pin labels, "
          f"metals in the layout {' '.join(covered)}")
    return verdict(problems)


def verdict(problems):
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        more = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
        print(f"HANDOFF-LEF FAIL: {problems[0]}{more}")
        return 1
    print("HANDOFF-LEF PASS: outline, pins, labels, antenna figures and obstructions agree with the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
