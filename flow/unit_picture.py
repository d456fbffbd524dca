import re

import pya

GROUPS = [
    ("host receiver", 0x1f77b4, ["u_host_rx", "u_host_fifo"]),
    ("ingress", 0x17becf, ["u_ingress"]),
    ("configuration", 0x393b79, ["u_cfg_ctrl"]),
    ("policer", 0x9467bd, ["u_policer"]),
    ("queue manager", 0xff7f0e, ["u_queue_mgr"]),
    ("frame buffer", 0x2ca02c, ["u_frame_buffer"]),
    ("eligibility array", 0xd62728, ["u_elig_array"]),
    ("integration, time base", 0x8c564b, ["u_tt_integration", "u_timebase"]),
    ("channel A transmit", 0xe377c2, ["u_tx_ctrl_a", "u_tx_fifo_a", "u_rmii_tx_a"]),
    ("channel B transmit", 0xe6c700, ["u_tx_ctrl_b", "u_tx_fifo_b", "u_rmii_tx_b"]),
    ("other units", 0x000000, []),
    ("clock tree, repair", 0xc0c0c0, []),
]
group_of = {unit: index for index, (_, _, units) in enumerate(GROUPS) for unit in units}
other_group = len(GROUPS) - 2
flow_group = len(GROUPS) - 1

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("egr_chip")
group_layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
die_layer = layout.layer(100, 0)
core_layer = layout.layer(101, 0)
pad_layer = layout.layer(102, 0)
macro_layer = layout.layer(103, 0)
keepout_layer = layout.layer(104, 0)
text_layer = layout.layer(105, 0)


def label(text, position, halign=pya.HAlign.HAlignCenter):
    shape = pya.DText(text, pya.DTrans(position))
    shape.halign = halign
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


# SHAPES FROM THE DATABASE
for line in open(boxes):
    kind, name, *corners = line.split()
    box = pya.DBox(*map(float, corners))
    if kind == "die":
        die = box
        top.shapes(die_layer).insert(box)
    elif kind == "core":
        top.shapes(core_layer).insert(box)
    elif kind == "pad":
        top.shapes(pad_layer).insert(box)
    elif kind == "keepout":
        top.shapes(keepout_layer).insert(box)
        label("keep-\nout", box.center())
    elif kind == "macro":
        top.shapes(macro_layer).insert(box)
        bank = re.search(r"g_bank\\?\[(\d+)", name)
        role = re.search(r"u_([a-z]+?)(\d?)_ram", name)
        if bank:
            text = f"bank {bank.group(1)}"
        elif role:
            text = " ".join(filter(None, role.groups()))
        else:
            text = name.split(".")[-2]
        label("\n".join(text) if box.height() > box.width() else text, box.center())
    elif kind == "cell":
        group = flow_group if name == "-" else group_of.get(name, other_group)
        top.shapes(group_layers[group]).insert(box)

# LEGEND
columns = 3
for index, (text, _, _) in enumerate(GROUPS):
    left = die.left + 60 + (index % columns) * die.width() / columns
    middle = die.bottom - 110 - (index // columns) * 100
    top.shapes(group_layers[index]).insert(pya.DBox(left, middle - 30, left + 60, middle + 30))
    label(text, pya.DVector(left + 90, middle), pya.HAlign.HAlignLeft)

# RENDERING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, color, frame=None, pattern=0, width=1):
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    props.fill_color = color
    props.frame_color = color if frame is None else frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


# The flow's own cells go first, so that unit colours cover them
show(group_layers[flow_group], GROUPS[flow_group][1])
for layer, (_, color, _) in zip(group_layers[:flow_group], GROUPS):
    show(layer, color)
show(die_layer, 0x000000, pattern=1, width=2)
show(core_layer, 0x808080, pattern=1)
show(pad_layer, 0xe0e0e0, frame=0x707070)
show(macro_layer, 0xffffff, frame=0x000000, width=2)
show(keepout_layer, 0xf0a0a0, frame=0xd00000, pattern=5, width=2)
show(text_layer, 0x000000, width=0)

area = top.dbbox().enlarged(40, 40)
width = 900
view.save_image_with_options(image, width, round(width * area.height() / area.width()), 0, 1, 0, area, False)
