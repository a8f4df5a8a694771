# GDS of dmap from the final DEF, merged with the kit's cell and SRAM layouts, and a picture
# run: klayout -zz -r flow/stream.py -rd build_dir=build/dmap_100mhz
import os
import re
import subprocess
import sys

import pya


def kit_settings(*commands):
    """The result of each Tcl command on the IHP kit settings (flow/kit.tcl)."""
    try:
        run = subprocess.run(["tclsh", "flow/kit.tcl", "ihp", *commands], capture_output=True, text=True, check=False)
    except FileNotFoundError:
        sys.exit("stream: tclsh not found")
    lines = run.stdout.splitlines()
    if run.returncode != 0 or len(lines) != len(commands):
        sys.exit(f"stream: the kit settings could not be read\n{run.stdout}{run.stderr}")
    return lines


platform, tech_lef, cell_lef, cell_gds, technology_path, allowed, kit_macros = kit_settings(
    "set kit(platform)", "platform_setting TECH_LEF", "platform_setting SC_LEF", "platform_setting GDS_FILES",
    "platform_setting KLAYOUT_TECH_FILE", "platform_setting GDS_ALLOW_EMPTY", "kit_macros")
build = os.path.realpath(build_dir)  # noqa: F821 (from -rd)
design = "dmap"
def_file = os.path.join(build, "6_final.def")
gds_file = os.path.join(build, "6_final.gds")
picture = os.path.join(build, "reports", "final.png")

with open(def_file) as handle:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\w+)", handle.read(), re.M))
macros = sorted(masters & set(kit_macros.split()))

# Run-time technology. KLayout finds the LEF files relative to the DEF's folder, and a GDS
# streamed with a LEF missing loses its vias with only a warning, so every path is checked.
lef_files = [tech_lef, cell_lef] + [os.path.join(platform, "lef", name + ".lef") for name in macros]
gds_files = cell_gds.split() + [os.path.join(platform, "gds", name + ".gds") for name in macros]
for path in lef_files + gds_files + [technology_path]:
    if not os.path.isfile(path):
        sys.exit(f"stream: missing {path}")
with open(technology_path) as handle:
    technology = handle.read()
technology_folder = os.path.dirname(technology_path)
map_file = os.path.join(technology_folder, re.search(r"<map-file>(.*?)</map-file>", technology).group(1))
properties_file = os.path.join(technology_folder,
                               re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", technology).group(1))
relative = "".join(f"<lef-files>{os.path.relpath(os.path.realpath(path), build)}</lef-files>" for path in lef_files)
technology = re.sub(r"<lef-files>.*?</lef-files>", relative, technology)
technology = re.sub(r"<map-file>.*?</map-file>", f"<map-file>{map_file}</map-file>", technology)
technology_file = os.path.join(build, "klayout.lyt")
with open(technology_file, "w") as handle:
    handle.write(technology)

tech = pya.Technology()
tech.load(technology_file)
layout = pya.Layout()
layout.read(def_file, tech.load_layout_options)

# Cells from the LEF abstracts are emptied and filled from the kit's GDS. Vias stay.
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM layouts hold a few placeholder cells that are empty on purpose (GDS_ALLOW_EMPTY).
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(allowed, cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)
merged.write(gds_file)

# picture, 800 pixels wide
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(properties_file)
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
box = merged.top_cell().dbbox()
os.makedirs(os.path.dirname(picture), exist_ok=True)
view.save_image(picture, 800, max(1, round(800 * box.height() / box.width())))
print(f"stream: {gds_file} and {picture}")
