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

# The SRAM macros have no layout in the kit, so they stay as abstracts.
top = layout.top_cell()
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
print(f"gds: {len(missing)} empty cells {sorted(set(missing))[:8]}")
layout.write(output_gds)
