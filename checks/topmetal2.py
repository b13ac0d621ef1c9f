#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
DRAWING = 0
INDUCTOR = 27
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description="no shape on TopMetal2, and the kit's TM2.bR spacing where there is one")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL cannot read {args.gds}: {error}")
        return 1
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL {args.gds} has no cell {args.top}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL {args.gds} has {len(tops)} top cells; name one with --top")
            return 1
        top = tops[0]

    # SHAPES ON EVERY DATATYPE
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        count = db.Region(top.begin_shapes_rec(index)).count()
        count += db.Texts(top.begin_shapes_rec(index)).count()
        if count:
            found[info.datatype] = count
    print(f"{top.name}: " + (", ".join(f"{count} shapes on {TOPMETAL2}/{datatype}" for datatype, count in sorted(found.items()))
                             or f"no shape on layer {TOPMETAL2}"))

    # TM2.bR
    # As in the kit's deck: drawn TopMetal2 outside inductors, against the parts of it wider than 5 um. Shielding is
    # off, because the wide parts lie on the lines themselves and would shield every edge from its neighbour.
    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    lines = region(TOPMETAL2, DRAWING)
    dbu = layout.dbu
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.not_(region(INDUCTOR, DRAWING)).sized(-half).sized(half)
    near = lines.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Euclidian, None, round(RUN_UM / dbu) + 1, None, False)
    print(f"TM2.bR: {near.count()} places under {SPACE_UM:g} um")
    for pair in list(near.each())[:10]:
        box = pair.bbox()
        print(f"  ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}), {pair.distance() * dbu:.2f} um")

    if found or near.count():
        print("topmetal2: FAIL")
        return 1
    print("topmetal2: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
