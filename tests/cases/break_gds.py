import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()[0]

# one port's label taken off
removed = 0
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(pya.Shapes.STexts)):
        if shape.text_string == label:
            top.shapes(index).erase(shape)
            removed += 1
if not removed:
    raise RuntimeError(f"no label {label} in {gds}")

# one cell's layout emptied
layout.cell(cell).clear()

layout.write(output)
print(f"{output}: label {label} removed, cell {cell} emptied")
