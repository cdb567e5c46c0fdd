import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")

options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split(",")
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds_files.split(",")

layout = pya.Layout()
layout.read(input_def, options)
top = layout.top_cell()

# The database's routed segments, each as a rectangle on its metal (finish.tcl gives the reason).
# The platform's layer map: M1 19/0, M2 20/0, Mn n*10/0 above.
metal = {"M1": 19, "M2": 20, **{f"M{n}": 10 * n for n in range(3, 10)}}
added = 0
with open(wires_file) as handle:
    header = handle.readline().split()
    per_um = float(header[header.index("per") - 1].rstrip(","))
    for line in handle:
        name, *box = line.split()
        if name not in metal:
            raise SystemExit(f"gds: {wires_file}: no GDS layer for {name}")
        layer = layout.layer(pya.LayerInfo(metal[name], 0))
        x1, y1, x2, y2 = (float(value) / per_um for value in box)
        top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))
        added += 1
if added == 0:
    raise SystemExit(f"gds: {wires_file} holds no segment")
print(f"gds: {added} routed segments of the database added")

# The SRAM macros have no layout in the kit, so they stay as abstracts.
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
print(f"gds: {len(missing)} empty cells {sorted(set(missing))[:8]}")
layout.write(output_gds)
