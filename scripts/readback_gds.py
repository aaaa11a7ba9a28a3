# A cell, layer or pin that the netlist or the kit expects and the layout
# lacks is a fault.
import re
import sys
import xml.etree.ElementTree

import pya

faults = []

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"readback_gds fail: {error}")
    sys.exit(1)

tops = layout.top_cells()
if [cell.name for cell in tops] != ["monywa_cluster"]:
    print(f"readback_gds fail: top cells {[cell.name for cell in tops]}, not monywa_cluster alone")
    sys.exit(1)
top = tops[0]

# outline
width, height = (float(value) for value in die.split())
box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    faults.append(f"top cell spans {box}, not the frozen 0,0 to {width},{height} um")

# cells
# The kit's SRAM layouts hold eight placeholder cells with no shapes, which
# the flow's merge allows too.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        faults.append(f"cell {cell.name} is used but not defined")
    elif cell.is_empty() and not placeholders.match(cell.name):
        faults.append(f"cell {cell.name} is empty")

masters = set()
ports = {}
module = False
with open(netlist) as text:
    for line in text:
        if line.startswith("module monywa_cluster"):
            module = True
            continue
        if not module:
            continue
        declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        instance = re.match(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
        if instance and instance.group(1) not in ("module", "wire", "input", "output", "inout", "assign"):
            masters.add(instance.group(1))
if not ports or not masters:
    faults.append(f"no ports or no cells of monywa_cluster in {netlist}")
for master in sorted(masters):
    cell = layout.cell(master)
    if cell is None:
        faults.append(f"cell {master} of the netlist has no layout")
    elif cell.is_empty():
        faults.append(f"cell {master} of the netlist has an empty layout")

# layers
kit_layers = set()
for source in xml.etree.ElementTree.parse(layers).getroot().iter("source"):
    found = re.match(r"(\d+)/(\d+)", source.text or "")
    if found:
        kit_layers.add((int(found.group(1)), int(found.group(2))))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in kit_layers:
        faults.append(f"layer {info.layer}/{info.datatype} is not a layer of the kit")

# labels over pin shapes
# Each metal's pins are drawn on its datatype 2 and labelled on datatype 25.
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 25:
        continue
    pin_index = layout.find_layer(info.layer, 2)
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        point = shape.text.trans.disp
        over = False
        if pin_index is not None:
            probe = pya.Box(point, point)
            for pin in top.shapes(pin_index).each_overlapping(probe):
                over = True
                break
        labels.setdefault(shape.text_string, []).append((info.layer, over))
for name in list(ports) + ["VDD", "VSS"]:
    if name not in labels:
        faults.append(f"port {name} has no label")
    elif not any(over for layer, over in labels[name]):
        faults.append(f"port {name} has a label but no pin shape under it")
for name in labels:
    if name not in ports and name not in ("VDD", "VSS"):
        faults.append(f"label {name} names no port")

print(f"readback_gds: {layout.cells()} cells, {len(masters)} of them used by the netlist, "
      f"{len(list(layout.layer_indexes()))} layers, {len(labels)} labels, top cell {box.width():.2f} by {box.height():.2f} um")
for fault in faults[:40]:
    print(f"  {fault}")
if faults:
    print(f"readback_gds fail: {len(faults)} faults")
    sys.exit(1)
print("readback_gds pass")
