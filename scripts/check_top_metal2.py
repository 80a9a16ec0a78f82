"""TopMetal2 check on the GDS"""

import sys
from pathlib import Path

import klayout.db as kdb

TOP_METAL2 = 134
TOP_METAL2_DRAWING = (134, 0)
INDUCTOR = (27, 0)

# TM2.bR: lines wider than 5 um that run side by side for more than 50 um keep 5 um apart
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LISTED = 10


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: check_top_metal2.py LAYOUT.gds [TOP_CELL]")
        return 2
    path = Path(sys.argv[1])
    if not path.exists():
        raise SystemExit(f"FAIL  {path} is missing")
    layout = kdb.Layout()
    layout.read(str(path))
    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
        if top is None:
            raise SystemExit(f"FAIL  {path} has no cell {sys.argv[2]}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"FAIL  {path} has {len(tops)} top cells: name one")
        top = tops[0]
    dbu = layout.dbu
    bounds = top.dbbox()
    print(f"{path}: top cell {top.name}, {bounds.width():.2f} x {bounds.height():.2f} um, "
          f"{layout.cells()} cells")
    failed = False

    # Every shape on TopMetal2, of any datatype, through the whole hierarchy
    shapes = kdb.Region()
    datatypes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOP_METAL2:
            region = kdb.Region(top.begin_shapes_rec(index))
            texts = kdb.Texts(top.begin_shapes_rec(index))
            if region.count() or texts.count():
                datatypes.append(f"{info.datatype}: {region.count()} shapes, {texts.count()} labels")
            shapes += region
    drawn = shapes.merged()
    if drawn.count() or datatypes:
        failed = True
        print(f"FAIL  TopMetal2 holds {drawn.count()} merged shapes ({'; '.join(datatypes)})")
        for polygon in list(drawn.each())[:LISTED]:
            box = polygon.bbox().to_dtype(dbu)
            print(f"        ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
    else:
        print("PASS  no shape on TopMetal2")

    # TM2.bR as the kit writes it, wide parts against every TopMetal2 line with inductors aside, but without
    # shielding, since a wide part would otherwise shield itself from its neighbour and hide every pair
    lines = kdb.Region(top.begin_shapes_rec(layout.layer(*TOP_METAL2_DRAWING))).merged()
    lines -= kdb.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
    half = int(round(WIDE_UM / 2 / dbu))
    wide = lines.sized(-half).sized(half)
    pairs = lines.separation_check(wide, int(round(SPACE_UM / dbu)), False, kdb.Region.Euclidian, None,
                                   int(round(RUN_UM / dbu)) + 1, None, False)
    places = {}
    for pair in pairs.each():
        places[str(pair.bbox())] = pair
    print(f"{'FAIL' if places else 'PASS'}  TM2.bR: {lines.count()} TopMetal2 lines, {wide.count()} parts wider "
          f"than {WIDE_UM} um, {len(places)} places under {SPACE_UM} um apart over a run of more than {RUN_UM} um")
    for pair in list(places.values())[:LISTED]:
        box = pair.bbox().to_dtype(dbu)
        print(f"        {pair.distance() * dbu:.2f} um apart at ({box.left:.2f}, {box.bottom:.2f}) to "
              f"({box.right:.2f}, {box.top:.2f})")
    failed |= len(places) > 0

    if failed:
        print("TopMetal2 check FAILED")
        return 1
    print("TopMetal2 check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
