"""GDS of the block read back in KLayout against its LEF outline and pins.

Run as: klayout -b -r scripts/read_back_gds.py -rd gds=GDS -rd lef=LEF
"""
import re
import sys

import klayout.db as db


def lef_macro(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    if not size or not pins:
        raise SystemExit(f"read_back_gds: {path} has no SIZE or no PIN")
    return float(size[1]), float(size[2]), pins


def main():
    width, height, pins = lef_macro(lef)
    layout = db.Layout()
    layout.read(gds)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        raise SystemExit(f"read_back_gds: {len(tops)} top cells in {gds}")
    top = tops[0]
    box = top.dbbox()
    print(f"read_back_gds: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um "
          f"from ({box.left:.3f}, {box.bottom:.3f}); LEF {width:.3f} x {height:.3f} um")

    labels = set()
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in shapes.each(db.Shapes.STexts):
            labels.add(shape.text_string)
    missing = [pin for pin in pins if pin.replace("\\", "") not in labels]
    print(f"read_back_gds: {len(pins)} LEF pins, {len(pins) - len(missing)} with a label in the GDS top cell")
    for pin in missing[:10]:
        print(f"read_back_gds: no label for {pin}")
    same = abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3
    print(f"read_back_gds: outline {'matches' if same else 'DIFFERS FROM'} the LEF")
    return 0 if same and not missing else 1


sys.exit(main())
