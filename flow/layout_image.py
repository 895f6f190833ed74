# Layout picture
import os

import pya

platform = os.environ["PLATFORM_DIR"]
layout_def = os.environ["IMAGE_DEF"]
image = os.environ["IMAGE_PNG"]
width = int(os.environ.get("IMAGE_WIDTH", "900"))

# Read the DEF with the platform's layer map and the kit's LEFs
technology = pya.Technology.create_technology("asap7")
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x64.lef",
    f"{platform}/lef/fakeram7_128x64.lef",
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (236/0)"
options.lefdef_config.produce_blockages = True
options.lefdef_config.macro_resolution_mode = 1

# With IMAGE_UNITS set, the registers are coloured by unit, which their
# instance names give, with the pins, the reserved M7 bands and a legend
units = bool(os.environ.get("IMAGE_UNITS"))
if units:
    options.lefdef_config.instance_property_name = 1
    options.lefdef_config.produce_pins = True

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

if units:
    import re

    # Units by instance name, first match wins
    unit_names = [
        ("Spare cells", r"^spare_c", 0x00e5ff),
        ("Clock input buffers", r"^clock_input_", 0xff00ff),
        ("Write-tap ingress", r"^u_mark\.u_ingress\[", 0xd1495b),
        ("Mark crossbar", r"^u_mark\.u_xbar\.", 0xedae49),
        ("Bitmap banks", r"^u_mark\.u_bank\[", 0x00798c),
        ("Commit tracker and ring path", r"^u_mark\.(u_commit|head_pair|epoch)", 0x8c4fb8),
        ("Harvest and stream", r"^(u_mark\.u_harvest|u_stream_mux)\.", 0x30a14e),
        ("Event log", r"^u_event_log\.", 0xe07b39),
        ("Quiesce", r"^u_quiesce\.", 0x6b8e23),
        ("Registers and status", r"^(u_regfile|u_core_status|axil_)", 0xc2185b),
        ("MBIST, TAP and resets", r"^(u_mbist|u_tap|mbist_|u_.*reset_sync|scan_lockup)", 0x3d5a80),
    ]
    compiled = [(name, re.compile(pattern), color) for name, pattern, color in unit_names]
    legend_width = 128.0

    picture = pya.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("layout")
    names = ["CELL", "MACRO", "M7.BLK"] + [name for name, _, _ in unit_names] + ["PIN", "TEXT"]
    layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(names, start=1)}

    # Sort every instance into a unit
    counts = {name: 0 for name, _, _ in unit_names}
    other = 0
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if cell_name.startswith("VIA") or cell_name.startswith(("FILLER", "TAPCELL")):
            continue
        if cell_name.startswith("fakeram"):
            canvas.shapes(layers["MACRO"]).insert(instance.bbox())
            continue
        label = str(instance.property(1) or "").replace("\\", "")
        unit = next((name for name, pattern, _ in compiled if pattern.search(label)), None)
        if unit is None:
            other += 1
            canvas.shapes(layers["CELL"]).insert(instance.bbox())
        else:
            counts[unit] += 1
            canvas.shapes(layers[unit]).insert(instance.bbox())
    for name, count in counts.items():
        print(f"{name}: {count} cells")
    print(f"no unit in the name: {other} cells")

    # Draw the bands and the signal pins, each as a 1.2 um square on its edge
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name == "M7.BLK":
            canvas.shapes(layers["M7.BLK"]).insert(top.shapes(index))
        elif name in ("M4.PIN", "M5.PIN", "M6.PIN"):
            for shape in top.shapes(index).each():
                if shape.is_box() or shape.is_polygon():
                    centre = shape.bbox().center()
                    half = int(0.6 / layout.dbu)
                    canvas.shapes(layers["PIN"]).insert(
                        pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Draw the legend beside the die
    die = top.bbox()
    scale = 1 / layout.dbu
    step = 9.0
    x0 = die.right + 8.0 * scale
    entries = ([("Reserved M7 bands", "M7.BLK"), ("SRAM macros", "MACRO"), ("Pins", "PIN")]
               + [(name, name) for name, _, _ in unit_names] + [("Other cells, no unit in the name", "CELL")])
    for row, (text, layer) in enumerate(entries):
        y = die.top - (row + 1) * step * scale
        canvas.shapes(layers[layer]).insert(pya.Box(x0, y, x0 + 6 * scale, y + 5 * scale))
        label = pya.Text(text, pya.Trans(int(x0 + 8 * scale), int(y + 0.5 * scale)))
        label.size = int(4.2 * scale)
        canvas.shapes(layers["TEXT"]).insert(label)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "4.2")
    view.show_layout(picture, False)
    view.max_hier()
    styles = {"CELL": (0xd9dde1, 0, False), "MACRO": (0x1f3b57, 0, False), "M7.BLK": (0x7fc97f, 9, True),
              "PIN": (0x000000, 0, False), "TEXT": (0x000000, 0, False)}
    styles.update({name: (color, 0, False) for name, _, color in unit_names})
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        color, pattern, transparent = styles[picture.get_info(node.layer_index()).name]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        node.transparent = transparent
        view.set_layer_properties(iterator, node)
        iterator.next()

    # Fit the die and the legend
    box = pya.DBox(die.left * layout.dbu - 2, die.bottom * layout.dbu - 2,
                   die.right * layout.dbu + legend_width, die.top * layout.dbu + 2)
    height = int(width * box.height() / box.width())
    view.save_image_with_options(image, width, height, 1, 2, 0, box, False)
    print(f"wrote {image}")
    raise SystemExit(0)

# Copy the picture's shapes into a flat layout: cells and macros as boxes,
# then the M7 bands and the M8 and M9 straps
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("layout")
# With IMAGE_WIRES set, the routed signal and clock wires on M2 to M7 are
# drawn over the cells as well
wires = ["M2", "M3", "M4", "M5", "M6", "M7"] if os.environ.get("IMAGE_WIRES") else []
names = ["CELL", "MACRO"] + wires + ["M7.BLK", "M8", "M9"]
layers = {name: picture.layer(pya.LayerInfo(number, 0, name))
          for number, name in enumerate(names, start=1)}
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    kind = "MACRO" if instance.cell.name.startswith("fakeram") else "CELL"
    canvas.shapes(layers[kind]).insert(instance.bbox())
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in ("M7.BLK", "M8", "M9") or name in wires:
        canvas.shapes(layers[name]).insert(top.shapes(index))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
styles = {
    "M2": (0x7fb8e6, 0, True),
    "M3": (0xe68a8a, 0, True),
    "M4": (0x85cc95, 0, True),
    "M5": (0xe0c060, 0, True),
    "M6": (0xbb93cc, 0, True),
    "M7": (0x70d0c0, 0, True),
    "CELL": (0x9fb3c2, 0, False),
    "MACRO": (0x2f5d8a, 0, False),
    "M7.BLK": (0x6fbf73, 9, True),
    "M8": (0xe08a2c, 5, True),
    "M9": (0x8e5cc2, 5, True),
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    color, pattern, transparent = styles[picture.get_info(node.layer_index()).name]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.transparent = transparent
    view.set_layer_properties(iterator, node)
    iterator.next()

# Fit the die
box = top.dbbox().enlarged(1.0, 1.0)
height = int(width * box.height() / box.width())
view.save_image_with_options(image, width, height, 1, 2, 0, box, False)
print(f"wrote {image}")
