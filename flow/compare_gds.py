import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_gds.py A.gds B.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    # stream headers carry the time of writing, so two streams of one layout differ as files
    same = db.LayoutDiff().compare(layouts[0], layouts[1], 0)
    cells = " and ".join(str(layout.cells()) for layout in layouts)
    print(f"{'identical' if same else 'different'}: {sys.argv[1]} {sys.argv[2]} ({cells} cells)")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
