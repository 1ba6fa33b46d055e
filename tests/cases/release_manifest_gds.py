import argparse
import sys

import klayout.db as db

SITE = 480
ROW = 3780
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)


def box(left, bottom, right, top):
    return db.Box(left, bottom, right, top)


# LAYOUTS
# Two small cells with Activ, GatPoly and Metal1, placed on sites in two rows of a top
# cell, the second row flipped. Without the base layers the cells carry Metal1 alone.


def write(path, top_name, base):
    layout = db.Layout()
    layout.dbu = 0.001
    activ = layout.layer(*ACTIV)
    gatpoly = layout.layer(*GATPOLY)
    metal1 = layout.layer(*METAL1)

    cells = []
    for name, sites in (("rm_inv", 3), ("rm_nand", 5)):
        cell = layout.create_cell(name)
        width = sites * SITE
        cell.shapes(metal1).insert(box(0, 0, width, 300))
        cell.shapes(metal1).insert(box(0, ROW - 300, width, ROW))
        if base:
            cell.shapes(activ).insert(box(200, 600, width - 200, 1400))
            cell.shapes(activ).insert(box(200, 2400, width - 200, 3200))
            cell.shapes(gatpoly).insert(box(width // 2 - 65, 400, width // 2 + 65, 3400))
        cells.append((cell, width))

    top = layout.create_cell(top_name)
    for row, rotation in ((0, db.Trans.R0), (1, db.Trans.M0)):
        x = 0
        for cell, width in cells * 3:
            y = row * ROW + (ROW if rotation == db.Trans.M0 else 0)
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(rotation, x, y)))
            x += width + SITE
    top.shapes(metal1).insert(box(0, 1800, x, 2000))
    layout.write(path)


# The instance nearest the origin moves right by one site.
def move(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    instance = min(top.each_inst(), key=lambda each: (each.trans.disp.y, each.trans.disp.x))
    instance.transform(db.Trans(SITE, 0))
    layout.write(path)


# Every BGNLIB and BGNSTR date moves one year on, and nothing else in the file changes.
def redate(path, output):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    offset = 0
    stamped = 0
    while offset < len(data):
        length = (data[offset] << 8) | data[offset + 1]
        if data[offset + 2] in (0x01, 0x05):
            for year in (offset + 4, offset + 16):
                data[year:year + 2] = (int.from_bytes(data[year:year + 2], "big") + 1).to_bytes(2, "big")
            stamped += 1
        if data[offset + 2] == 0x04 or length == 0:
            break
        offset += length
    with open(output, "wb") as stream:
        stream.write(data)
    print(f"release_manifest_gds: {stamped} dates moved in {output}")


def resave(path, output):
    layout = db.Layout()
    layout.read(path)
    layout.write(output)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write_command = commands.add_parser("write")
    write_command.add_argument("gds")
    write_command.add_argument("top")
    write_command.add_argument("--no-base", action="store_true")
    move_command = commands.add_parser("move")
    move_command.add_argument("gds")
    redate_command = commands.add_parser("redate")
    redate_command.add_argument("gds")
    redate_command.add_argument("output")
    resave_command = commands.add_parser("resave")
    resave_command.add_argument("gds")
    resave_command.add_argument("output")
    options = parser.parse_args()

    if options.command == "write":
        write(options.gds, options.top, not options.no_base)
    elif options.command == "move":
        move(options.gds)
    elif options.command == "redate":
        redate(options.gds, options.output)
    else:
        resave(options.gds, options.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
