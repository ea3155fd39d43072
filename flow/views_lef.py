#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"views_lef.py: {message}")


def to_units(text, scale):
    value = float(text) * scale
    units = round(value)
    if abs(value - units) > 1e-6:
        fail(f"{text} um is off the {1 / scale} um grid")
    return units


def to_microns(units, scale):
    return f"{units / scale:.{len(str(scale)) - 1}f}".rstrip("0").rstrip(".")


# TECHNOLOGY SPACING
# The kit sets USEMINSPACING OBS OFF, so a router spaces its wires from an obstruction by the
# obstruction's own width. A cover obstruction is wide, and the widest row of the layer's spacing
# table applies next to it.
def wide_spacing(tech_path, scale):
    spacing = {}
    layer = None
    routing = False
    table = None
    with open(tech_path) as stream:
        for raw in stream:
            line = raw.split("#")[0].strip()
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, routing, table = words[1], False, None
            elif layer is None:
                continue
            elif words[:2] == ["END", layer]:
                layer = None
            elif words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif words[0] == "SPACING" and len(words) == 3 and routing:
                spacing.setdefault(layer, to_units(words[1], scale))
            elif words[0] == "SPACINGTABLE" and routing:
                table = []
            elif table is not None and words[0] == "WIDTH":
                table.append(to_units(words[-2] if words[-1] == ";" else words[-1], scale))
                if words[-1] == ";":
                    spacing[layer] = max(table)
                    table = None
    if not spacing:
        fail(f"no routing layer spacing found in {tech_path}")
    return spacing


# MACRO ABSTRACT
class Abstract:
    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.scale = None
        self.name = None
        self.size = None
        self.pins = {}
        self.obstruction = None
        self.parse()

    def parse(self):
        pin = None
        layer = None
        section = None
        for number, raw in enumerate(self.lines):
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "DATABASE" and words[1] == "MICRONS":
                self.scale = int(words[2])
            elif key == "MACRO":
                if self.name is not None:
                    fail("more than one MACRO in the abstract")
                self.name = words[1]
            elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                fail(f"line {number + 1}: the macro origin is not 0 0")
            elif key == "SIZE":
                self.size = (to_units(words[1], self.scale), to_units(words[3], self.scale))
            elif key == "PIN" and section is None:
                pin = {"name": words[1], "shapes": []}
                self.pins[words[1]] = pin
                section = "pin"
            elif key == "OBS" and section is None:
                if self.obstruction is not None:
                    fail("more than one OBS section")
                self.obstruction = {"first": number, "layers": {}}
                section = "obs"
            elif key == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif key == "RECT" and section in ("pin", "obs"):
                if len(words) != 6 or words[5] != ";":
                    fail(f"line {number + 1}: cannot read the rectangle: {raw.strip()}")
                box = tuple(to_units(word, self.scale) for word in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                else:
                    self.obstruction["layers"].setdefault(layer, []).append(box)
            elif key in ("POLYGON", "VIA", "PATH"):
                fail(f"line {number + 1}: {key} shapes are not handled: {raw.strip()}")
            elif key == "END" and section == "pin" and len(words) == 2 and words[1] == pin["name"]:
                section = None
            elif key == "END" and section == "obs" and len(words) == 1:
                self.obstruction["last"] = number
                section = None
        if self.scale is None or self.name is None or self.size is None:
            fail("the abstract has no UNITS, MACRO or SIZE")
        if self.obstruction is None or "last" not in self.obstruction:
            fail("the abstract has no complete OBS section")
        for name, pin in self.pins.items():
            if not pin["shapes"]:
                fail(f"pin {name} has no shape")


# REGION ARITHMETIC
# The outline less the openings, cut into vertical slabs at every x where an opening starts or
# ends, then slabs with the same free spans are merged.
def cover(width, height, openings):
    edges = sorted({0, width} | {x for box in openings for x in (box[0], box[2]) if 0 < x < width})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in openings if box[0] < right and box[2] > left)
        free = []
        bottom = 0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


# PIN ACCESS
# A signal pin on the die edge keeps its shape and a clearance on the sides that face the block
# free, and stays open toward the edge. A supply strap keeps its shape and clearance free, to be
# reached from the layer above.
def opening(box, clearance, width, height):
    left, bottom, right, top = box
    on_edge = left == 0 or bottom == 0 or right == width or top == height
    return (
        max(0, left - clearance),
        max(0, bottom - clearance),
        min(width, right + clearance),
        min(height, top + clearance),
    ), on_edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF written by write_abstract_lef")
    parser.add_argument("output", help="final LEF, may be the same file")
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    arguments = parser.parse_args()

    abstract = Abstract(arguments.abstract)
    scale = abstract.scale
    width, height = abstract.size
    spacing = wide_spacing(arguments.tech, scale)

    # Layers to cover
    layers = list(abstract.obstruction["layers"])
    for pin in abstract.pins.values():
        for layer, _ in pin["shapes"]:
            if layer not in layers:
                layers.append(layer)
    for layer in layers:
        if layer in ("M8", "M9"):
            fail(f"the block has shapes on {layer}, which the top keeps for its own grid")

    # Openings at the pins
    openings = {}
    for name, pin in abstract.pins.items():
        supply = name in ("VDD", "VSS")
        for layer, box in pin["shapes"]:
            if layer not in spacing:
                fail(f"pin {name} is on {layer}, which has no spacing in the technology LEF")
            hole, on_edge = opening(box, spacing[layer], width, height)
            if not supply and not on_edge:
                fail(f"pin {name} on {layer} does not reach the die edge, so it has no access from outside")
            openings.setdefault(layer, []).append(hole)

    # New obstruction section
    section = ["  OBS"]
    counts = []
    for layer in layers:
        boxes = cover(width, height, openings.get(layer, []))
        section.append(f"    LAYER {layer} ;")
        for box in boxes:
            section.append("     RECT  " + " ".join(to_microns(value, scale) for value in box) + " ;")
        counts.append(f"{layer} {len(boxes)}")
    section.append("  END")

    lines = abstract.lines
    first, last = abstract.obstruction["first"], abstract.obstruction["last"]
    lines = lines[:first] + section + lines[last + 1:]
    if not lines[0].startswith("# Generated"):
        lines.insert(0, "# Generated by flow/views.tcl (write_abstract_lef) and flow/views_lef.py from the final "
                        "database. Edits are lost when the views are built again.")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{arguments.output}: {abstract.name} {to_microns(width, scale)} x {to_microns(height, scale)} um "
          f"covered on {len(layers)} layers, openings at {sum(len(v) for v in openings.values())} pin shapes, "
          f"rectangles per layer: {', '.join(counts)}")


if __name__ == "__main__":
    main()
