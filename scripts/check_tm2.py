#!/usr/bin/env python3
# TopMetal2 spacing of wide lines (TM2.bR): check_tm2.py GDS, or check_tm2.py --bad-copy GDS OUT
import os
import re
import sys

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def fail(message):
    print(message)
    print("TM2 CHECK FAIL")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"no KLayout Python module ({error}), run with $PYTHON_EXE")


def sources():
    if not os.path.isfile(PROPERTIES):
        fail(f"no layer properties '{PROPERTIES}'")
    with open(PROPERTIES) as file:
        properties = file.read()
    layers = {}
    for name in ("TopMetal2.drawing", "IND.drawing"):
        match = re.search(r"<name>%s</name>\s*<source>(\d+)/(\d+)</source>" % re.escape(name), properties)
        if not match:
            fail(f"no {name} in '{PROPERTIES}'")
        layers[name] = int(match.group(1)), int(match.group(2))
    return layers


def load(path):
    layers = sources()
    if not os.path.isfile(path):
        fail(f"no GDS '{path}'")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read '{path}': {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"'{path}' has {len(tops)} top cells")
    return layout, tops[0], layers


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def check(path):
    layout, top, layers = load(path)
    dbu = layout.dbu
    topmetal2 = region(layout, top, layers["TopMetal2.drawing"])
    shapes = topmetal2.count()
    topmetal2.merge()

    # Wide parts
    # Opening by half the width keeps only parts wider than 5 um, and inductor
    # areas are left out as in the PDK's deck.
    half = round(WIDE_UM / 2 / dbu)
    wide = (topmetal2 - region(layout, top, layers["IND.drawing"])).sized(-half).sized(half)
    print(f"TopMetal2 in {top.name}: {shapes} shapes, {topmetal2.count()} after merging, {wide.count()} wider than {WIDE_UM:g} um")

    # Space to the wide parts over a parallel run above 50 um
    # Shielding is off because a wide part lies on its own line, and that
    # coincident edge would otherwise hide the neighbour.
    pairs = topmetal2.separation_check(wide, round(SPACE_UM / dbu), metrics=db.Region.Projection,
                                       min_projection=round(RUN_UM / dbu) + 1, shielded=False)
    # Each pair comes back once from either side, so markers are kept by their box
    markers = {}
    for pair in pairs.each():
        box = pair.bbox()
        markers.setdefault((box.left, box.bottom, box.right, box.top), pair)
    for key, pair in sorted(markers.items()):
        run = min(pair.first.length(), pair.second.length()) * dbu
        center = pair.bbox().center()
        print(f"TM2.bR: {pair.distance() * dbu:.3f} um over {run:.3f} um at ({center.x * dbu:.3f}, {center.y * dbu:.3f})")
    if markers:
        fail(f"{len(markers)} TopMetal2 pairs under {SPACE_UM:g} um")
    print("TM2 CHECK PASS")


# Bad input
# Two 6 um lines, 100 um long and 3 um apart, go just above the layout, so
# that the check must fail on them alone.
def bad_copy(path, out):
    if os.path.isfile(path):
        layout, top, layers = load(path)
    else:
        layers = sources()
        layout = db.Layout()
        top = layout.create_cell("tm2_bad")
    index = layout.layer(*layers["TopMetal2.drawing"])
    box = top.dbbox()
    left = box.left if not box.empty() else 0.0
    bottom = box.top + 20.0 if not box.empty() else 0.0
    for offset in (0.0, 9.0):
        top.shapes(index).insert(db.DBox(left, bottom + offset, left + 100.0, bottom + offset + 6.0))
    layout.write(out)
    print(f"wrote {out} with two TopMetal2 lines at ({left:.3f}, {bottom:.3f})")


if len(sys.argv) == 2:
    check(sys.argv[1])
elif len(sys.argv) == 4 and sys.argv[1] == "--bad-copy":
    bad_copy(sys.argv[2], sys.argv[3])
else:
    fail("usage: check_tm2.py GDS, or check_tm2.py --bad-copy GDS OUT")
