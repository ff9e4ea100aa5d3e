import argparse

import klayout.db as db


# A small piece of the layout for the self-test of the whole-die DRC check: every cell and top-level shape
# that reaches into the box, kept whole as the sign-off's windows keep them, so that no cut edge makes a
# marker. It may be damaged with an M2 bar of 10 nm, below the deck's least M2 width of 18 nm.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--narrow-m2", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = db.DBox(*args.box).to_itype(layout.dbu)
    piece = layout.create_cell(top.name + "_piece")
    for instance in top.each_touching_inst(box):
        piece.insert(instance.cell_inst)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each_touching(box):
            piece.shapes(index).insert(shape)
    if args.narrow_m2:
        bar = db.DBox(0, 0, 0.010, 0.200).to_itype(layout.dbu).moved(box.center().x, box.center().y)
        piece.shapes(layout.layer(20, 0)).insert(bar)
    options = db.SaveLayoutOptions()
    options.select_cell(piece.cell_index())
    layout.write(args.out, options)
    print("piece %s of %s: %s%s" % (args.out, args.gds, db.DBox(*args.box),
                                   ", with a narrow M2 bar" if args.narrow_m2 else ""))


if __name__ == "__main__":
    main()
