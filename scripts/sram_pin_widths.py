#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Find the M4 edges of the kit's M4.W.3 rule (vertical width an even multiple of 24 nm, up to "
                "480 nm) in a GDS, and fail on any that does not lie on an M4 pin of an SRAM with no layout.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--lef", action="append", required=True, help="abstract of an SRAM whose GDS is empty")
parser.add_argument("--key", required=True, help="name printed with the verdict")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {arguments.key} {message}")
    sys.exit(1)


# SRAM PINS ON M4
# Pin rectangles only; the obstructions are no metal of the SRAM's own.
pins = {}
for path in arguments.lef:
    try:
        with open(path) as abstract:
            text = abstract.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        rectangles = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
            layer = None
            for line in pin.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "M4":
                    numbers = [word for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    if len(numbers) != 4:
                        fail(f"{path}: unread line '{line.strip()}'")
                    rectangles.append([float(number) for number in numbers])
        if not rectangles:
            fail(f"{path}: {macro.group(1)} has no M4 pin")
        pins[macro.group(1)] = rectangles
if not pins:
    fail("no SRAM abstract was read")

# LAYOUT
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
top = layout.cell(arguments.top)
if top is None:
    fail(f"{arguments.gds} has no cell {arguments.top}")
metal_layer = layout.find_layer(40, 0)
if metal_layer is None:
    fail(f"{arguments.gds} has no M4 (40/0)")


def dbu(microns):
    return int(round(microns / layout.dbu))


# PLACED SRAM PINS
# Every SRAM instance at any depth, each pin grown by one database unit.
pin_region = db.Region()
placed = 0
search = top.begin_instances_rec()
for found in search.each():
    cell = found.inst_cell()
    if cell.name not in pins:
        continue
    if not cell.is_empty():
        fail(f"{cell.name} has a layout of its own; this check is for SRAMs drawn as pins alone")
    transform = found.trans() * found.inst_trans()
    for left, bottom, right, top_edge in pins[cell.name]:
        box = db.Box(dbu(left), dbu(bottom), dbu(right), dbu(top_edge)).enlarged(1, 1)
        pin_region.insert(db.Polygon(box).transformed(transform))
    placed += 1
if placed == 0:
    fail(f"no SRAM of {', '.join(sorted(pins))} is placed in {arguments.top}")

# M4.W.3 EDGES
# The kit's deck: vertical edges of shapes under 481 nm wide, 48, 96 ... 480 nm long.
metal = db.Region(top.begin_shapes_rec(metal_layer))
metal.merged_semantics = True
narrow = metal.width_check(dbu(0.481), False, db.Metrics.Projection).edges().with_angle(90, False)
flagged = db.Edges()
for multiple in range(2, 21, 2):
    flagged += narrow.with_length(dbu(0.024 * multiple), False)
flagged.merged_semantics = False

elsewhere = flagged.outside_part(pin_region)
print(f"{arguments.key}: {flagged.count()} M4.W.3 edges, {placed} SRAMs, "
      f"{elsewhere.count()} edges off their pins")
for edge in list(elsewhere.each())[:10]:
    box = edge.bbox()
    print(f"  off the pins: {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
          f"to {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} um")
if elsewhere.count():
    fail(f"{elsewhere.count()} M4.W.3 edges lie off the SRAMs' M4 pins")
print(f"PASS {arguments.key} every M4.W.3 edge lies on an M4 pin of one of {placed} SRAMs")
