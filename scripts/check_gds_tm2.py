"""TopMetal2 belongs to the chip: the block's GDS must hold no shape on it."""

import sys

import klayout.db as db

TOP_METAL2 = 134
TOP_VIA2 = 133


def main():
    if len(sys.argv) != 2:
        print("usage: check_gds_tm2.py GDS")
        return 1
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        print(f"TM2 FAIL: cannot read {sys.argv[1]}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].bbox().empty():
        print(f"TM2 FAIL: expected one top cell with shapes, found {[cell.name for cell in tops]}")
        return 1
    top = tops[0]

    found = 0
    for info in layout.layer_infos():
        if info.layer not in (TOP_METAL2, TOP_VIA2):
            continue
        shapes = top.begin_shapes_rec(layout.find_layer(info))
        while not shapes.at_end():
            if found < 5:
                box = shapes.shape().bbox().transformed(shapes.trans())
                print(f"  {info} in {shapes.cell().name} at {box.to_dtype(layout.dbu)}")
            found += 1
            shapes.next()
    if found:
        print(f"TM2 FAIL: {top.name} has {found} shapes on TopMetal2 or TopVia2")
        return 1
    print(f"TM2 PASS: {top.name} has no shape on TopMetal2 or TopVia2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
