import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

# cells coloured by the unit they belong to; the rest (taps, port and repair buffers) stay grey
units = [
    ("u_engine.u_regfile", 0xd62728),
    ("u_engine.u_vectoring", 0x1f77b4),
    ("u_engine.u_rotation_real", 0x17becf),
    ("u_engine.u_rotation_imaginary", 0x2ca02c),
    ("u_engine.u_quantizer", 0x9467bd),
    ("u_engine", 0xe377c2),
    ("u_store", 0xff7f0e),
    ("u_feedback", 0x8c564b),
    ("u_feedthrough", 0xbcbd22),
    ("u_ingest", 0x7f7f7f),
    ("u_registers", 0x393b79),
]
other_colour = 0xe4e4e4
macro_colour = 0x404040
pin_colour = 0x000000

sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(units)}
other = layout.layer(100, 0)
macros = layout.layer(101, 0)
pins = layout.layer(102, 0)
outline = layout.layer(103, 0)

scale = 1.0
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_shape = re.compile(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pin_place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
section = None
pending_pin = None
supply = False
with open(definition) as handle:
    for line in handle:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = 1000.0 / float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [round(int(value) * scale) for value in re.findall(r"-?\d+", line)[:4]]
            die = db.Box(*numbers)
            for edge in (db.Box(die.left, die.bottom, die.right, die.bottom + 300), db.Box(die.left, die.top - 300, die.right, die.top),
                         db.Box(die.left, die.bottom, die.left + 300, die.top), db.Box(die.right - 300, die.bottom, die.right, die.top)):
                top.shapes(outline).insert(edge)
        elif words[:1] in (["COMPONENTS"], ["PINS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or match.group(2) not in sizes:
                continue
            name, master, x, y, orientation = match.groups()
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) * scale, int(y) * scale
            box = db.Box(round(left), round(bottom), round(left + width * 1000), round(bottom + height * 1000))
            if master.startswith("fakeram"):
                target = macros
            else:
                target = next((layers[unit] for unit, _ in units if name.startswith(unit + ".")), other)
            top.shapes(target).insert(box)
        elif section == "PINS":
            if words[:1] == ["-"]:
                supply = "SPECIAL" in words
                pending_pin = None
            shape = pin_shape.search(line)
            if shape and not supply:
                pending_pin = [int(value) for value in shape.groups()]
            place = pin_place.search(line)
            if place and pending_pin:
                x, y = int(place.group(1)), int(place.group(2))
                left, bottom, right, upper = pending_pin
                box = db.Box(round((x + left) * scale), round((y + bottom) * scale), round((x + right) * scale), round((y + upper) * scale))
                top.shapes(pins).insert(box.enlarged(600, 600))
                pending_pin = None

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def show(layer, colour):
    node = lay.LayerProperties()
    node.source_layer_index = layer
    node.source_cellview = 0
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


show(outline, 0x000000)
show(other, other_colour)
for unit, colour in units:
    show(layers[unit], colour)
show(macros, macro_colour)
show(pins, pin_colour)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
width = 1600
view.save_image(image, width, int(width * box.height() / max(box.width(), 1e-3)))
print(f"layout image: {image}")
