"""Stream the final DEF to GDS with the kit's cell and SRAM layouts."""

import os
import sys

import klayout.db as db


def fail(message):
    print(f"STREAM FAIL: {message}")
    sys.exit(1)


design = "pic"
build_dir = os.environ.get("BUILD_DIR", "build/pic")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cell_dir = os.path.join(kit_dir, "libs.ref/sg13g2_stdcell")
sram_dir = os.path.join(kit_dir, "libs.ref/sg13g2_sram")
sram_cells = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
metals = (8, 10, 30, 50, 67, 126, 134)

# cell layouts
# Every path is absolute, because the reader takes a relative LEF path from
# the DEF's folder and would drop the vias with only a warning.
cell_gds = [os.path.join(cell_dir, "gds/sg13g2_stdcell.gds")]
cell_gds += [os.path.join(sram_dir, f"gds/{sram}.gds") for sram in sram_cells]
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(kit_dir, "libs.tech/klayout/tech/sg13g2.map")
config.lef_files = [
    os.path.join(cell_dir, "lef/sg13g2_tech.lef"),
    os.path.join(cell_dir, "lef/sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, f"lef/{sram}.lef") for sram in sram_cells]
config.macro_layouts = libraries
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.cell(design)
if top is None:
    fail(f"no top cell {design} in final.def")

# cell layouts in place of the LEF views
# A cell streamed from its LEF view would have obstructions (datatype 4) and
# no devices.
obstructions = [info for info in layout.layer_infos() if info.datatype == 4 and info.layer in metals]
for info in obstructions:
    index = layout.find_layer(info)
    if not top.begin_shapes_rec(index).at_end():
        fail(f"layer {info} holds LEF obstructions, so a cell has no layout")

# pins
# KLayout's DRC deck reads pins from datatype 2 of each metal. The kit's map
# draws every DEF pin on datatype 0 and 2, and each label is checked here to
# sit on such a pin shape.
labels = 0
unpinned = []
for number in metals:
    label = layout.find_layer(number, 25)
    pin = layout.find_layer(number, 2)
    if label is None:
        continue
    for text in top.shapes(label).each():
        if not text.is_text():
            continue
        labels += 1
        point = text.text.trans.disp
        probe = db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
        if pin is None or not any(True for _ in top.shapes(pin).each_overlapping(probe)):
            unpinned.append(text.text.string)
print(f"pin labels {labels}, without a pin shape {len(unpinned)}")
if labels == 0:
    fail("no pin label in the block")
if unpinned:
    fail(f"labels without a pin shape on datatype 2: {', '.join(unpinned[:5])}")

layout.write(os.path.join(build_dir, "final.gds"))
print(f"wrote {os.path.join(build_dir, 'final.gds')}, top cell {design}, {len(list(top.each_inst()))} instances")
