"""Report, not a check: which of the die's 10 um windows the drc check of signoff ran its deck on.

usage: $PYTHON_EXE scripts/drc_windows.py DIE_W DIE_H DRC_FOLDER [DRC_FOLDER ...]

signoff's drc check on ASAP7 clips the GDS into windows (drc/window*.gds in its output folder) and runs the deck
on a drawn share of them; --seed draws others. Each clip holds the shapes that touch its window, so the window is
taken from the centre of the clip's small layers (those under 20 um across; supply straps and the die boundary
are longer). The die is divided into ceil(width / 10) x ceil(height / 10) equal windows, as
signoff counts them (216 on a 113.94 x 170.91 um die). Prints each folder's windows,
their union, and a map of the die (north up): # for a window that some folder covered, . for one that none did,
with M where a memory of the DEF given by MACRO_DEF covers at least a quarter of the window.
"""
import glob
import math
import os
import re
import sys

import klayout.db as db


def window_of(path, width, height, nx, ny):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        bbox = region.bbox().to_dtype(layout.dbu)
        if bbox.width() < 20 and bbox.height() < 20:
            box += bbox
    if box.empty():
        raise SystemExit(f"{path}: no shape under 20 um across, so its window is unknown")
    cx, cy = (box.left + box.right) / 2, (box.bottom + box.top) / 2
    return min(nx - 1, int(cx / (width / nx))), min(ny - 1, int(cy / (height / ny)))


def memory_share(def_path, width, height, nx, ny):
    sizes = {}
    for name in ("fakeram7_128x64", "fakeregfile_128x64"):
        lef = open(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", name + ".lef")).read()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
        sizes[name] = (float(size.group(1)), float(size.group(2)))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    memories = [(m.group(1), int(m.group(2)) / units, int(m.group(3)) / units)
                for m in re.finditer(r"- \S+ (fakeram7_128x64|fakeregfile_128x64) \+ FIXED \( (-?\d+) (-?\d+) \)", text)]
    if not memories:
        raise SystemExit(f"{def_path}: no memory found")
    ww, wh = width / nx, height / ny
    share = {}
    for x in range(nx):
        for y in range(ny):
            area = 0.0
            for name, mx, my in memories:
                mw, mh = sizes[name]
                ox = max(0.0, min((x + 1) * ww, mx + mw) - max(x * ww, mx))
                oy = max(0.0, min((y + 1) * wh, my + mh) - max(y * wh, my))
                area += ox * oy
            share[x, y] = area / (ww * wh)
    return share


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    nx, ny = math.ceil(width / 10), math.ceil(height / 10)
    union = set()
    for folder in sys.argv[3:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"{folder}: no window GDS")
        got = {window_of(path, width, height, nx, ny) for path in files}
        union |= got
        print(f"{folder}: {len(files)} windows, union so far {len(union)}")
    share = memory_share(os.environ["MACRO_DEF"], width, height, nx, ny) if os.environ.get("MACRO_DEF") else {}
    print(f"covered {len(union)} of {nx * ny} windows")
    for y in reversed(range(ny)):
        row = ""
        for x in range(nx):
            mark = "#" if (x, y) in union else "."
            if share.get((x, y), 0) >= 0.25:
                mark = mark + "M"
            else:
                mark = mark + " "
            row += mark
        print(f"{y:3d} {row}")
    missing = [(x, y) for x in range(nx) for y in range(ny) if (x, y) not in union]
    over = [w for w in missing if share.get(w, 0) >= 0.25]
    edge = [w for w in missing if w not in over and (w[0] in (0, nx - 1) or w[1] in (0, ny - 1))]
    rest = [w for w in missing if w not in over and w not in edge]
    print(f"not covered: {len(missing)}; over a memory: {len(over)}; at the die's edge: {len(edge)}; other: {rest}")


if __name__ == "__main__":
    main()
