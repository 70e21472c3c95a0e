import sys

import klayout.db as db


def main():
    if len(sys.argv) < 3:
        print("usage: handoff_gds.py GDS TOP_CELL [CHILD=COUNT ...]")
        return 2
    path, top_name = sys.argv[1], sys.argv[2]
    children = dict(item.split("=") for item in sys.argv[3:])
    failures = 0

    def verdict(passed, message):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + message)
        failures += not passed

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [top_name], f"{path}: top cell {', '.join(tops) or 'none'}, {top_name} expected")

    # SHAPES
    shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
    verdict(shapes > 0, f"{shapes} shapes on {layout.layers()} layers in {layout.cells()} cells")
    top = layout.cell(top_name)
    if top is None:
        return 1
    box = top.dbbox()
    verdict(not box.empty(), f"{top_name} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")

    # PLACED BLOCKS
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for name, count in children.items():
        verdict(placed.get(name, 0) == int(count), f"{placed.get(name, 0)} instances of {name}, {count} expected")

    # Macros that the kit gives no layout, such as its SRAMs, come in as empty cells.
    empty = [cell.name for cell in layout.each_cell()
             if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())]
    if empty:
        print(f"     cells without layout: {', '.join(sorted(empty))}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
