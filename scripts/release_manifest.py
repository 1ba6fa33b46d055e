#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

import klayout.db as db

LEVELS = ("hstx_lane_pair", "hstx_top")
PLATFORM = "ihp-sg13g2"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "mbist")

# The kit's layer properties (sg13g2.lyp) list the front end in process order, from
# Substrate to Cont, with Metal1 (8/0) right after it. These layers count with every
# datatype, fill included. The kit's bipolar and high-voltage layers, listed further
# down, are absent from this design's GDS and are left out.
BASE_LAYERS = {
    40: "Substrate", 1: "Activ", 5: "GatPoly", 128: "PolyRes", 31: "NWell", 32: "nBuLay",
    46: "PWell", 14: "pSD", 7: "nSD", 28: "SalBlock", 44: "ThickGateOx", 6: "Cont",
}

# OpenROAD writes the date and its own version into the SPEF header.
MASKED_HEADER_KEYS = {".spef": (b"*DATE", b"*VERSION")}

GDS_HEADER = 0x00
GDS_BGNLIB = 0x01
GDS_ENDLIB = 0x04
GDS_BGNSTR = 0x05
GDS_DATES = 24


class ManifestError(Exception):
    pass


def sha256(data):
    return hashlib.sha256(data).hexdigest()


# FILE DIGESTS


def file_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    keys = MASKED_HEADER_KEYS.get(os.path.splitext(path)[1])
    if not keys:
        return sha256(data)

    # Only the header up to its first blank line is masked, so a matching line in the
    # body still counts.
    end = data.find(b"\n\n")
    end = len(data) if end < 0 else end
    lines = data[:end].split(b"\n")
    for number, line in enumerate(lines):
        for key in keys:
            if line.startswith(key):
                lines[number] = key
    return sha256(b"\n".join(lines) + data[end:])


# The record stream is hashed with the modification and access dates of BGNLIB and
# BGNSTR set to zero. Everything after ENDLIB must be block padding.
def gds_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if len(data) < 4 or data[2] != GDS_HEADER:
        raise ManifestError(f"{path} does not start with a GDS HEADER record")

    digest = hashlib.sha256()
    zeros = bytes(GDS_DATES)
    size = len(data)
    offset = 0
    start = 0
    while offset + 4 <= size:
        length = (data[offset] << 8) | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or length & 1 or offset + length > size:
            raise ManifestError(f"{path} has a broken GDS record of length {length} at byte {offset}")
        if kind == GDS_BGNLIB or kind == GDS_BGNSTR:
            if length != 4 + GDS_DATES:
                raise ManifestError(f"{path} has a date record of length {length} at byte {offset}")
            digest.update(data[start:offset + 4])
            digest.update(zeros)
            start = offset + length
        offset += length
        if kind == GDS_ENDLIB:
            break
    else:
        raise ManifestError(f"{path} ends without a GDS ENDLIB record")

    if data[offset:].strip(b"\0"):
        raise ManifestError(f"{path} has data after its ENDLIB record")
    digest.update(data[start:offset])
    return digest.hexdigest()


# BASE LAYERS
# Shapes and placements are written as text and sorted, so the digests do not depend on
# the order of records, cells or shapes in the file. Boxes are written as polygons,
# because a rectangle may be stored either way.


def text_digest(lines):
    return sha256("\n".join(sorted(lines)).encode())


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_path():
        return f"path {shape.path}"
    return f"polygon {shape.polygon}"


def base_digests(path, level):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ManifestError(f"{path} cannot be read as a layout: {error}") from None
    if layout.cell(level) is None:
        raise ManifestError(f"{path} has no cell {level}")

    # Shapes and placements per cell
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    layers = [(index, info) for index, info in layers if info.layer in BASE_LAYERS]
    lines = {}
    placements = []
    for cell in layout.each_cell():
        for index, info in layers:
            texts = lines.setdefault(BASE_LAYERS[info.layer], [])
            prefix = f"{cell.name} {info.layer}/{info.datatype} "
            texts.extend(prefix + shape_text(shape) for shape in cell.shapes(index).each())

        for instance in cell.each_inst():
            text = f"{cell.name} {names[instance.cell_index]} {instance.cplx_trans}"
            if instance.is_regular_array():
                text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
            placements.append(text)

    # Layer and placement digests
    lines = {name: texts for name, texts in lines.items() if texts}
    if not lines:
        raise ManifestError(f"{path} has no shapes on the layers below Metal1")

    digests = {"base_layers.placements": text_digest([f"dbu {layout.dbu}"] + placements)}
    for name, texts in lines.items():
        digests[f"base_layers.{name}"] = text_digest(texts)
    digests["base_layers"] = text_digest(f"{item} {digest}" for item, digest in digests.items())
    return digests


# WRITE


def level_inputs(level):
    eco = f"{level}/results/{PLATFORM}/{level}/eco"
    handoff = f"handoff/{level}"
    inputs = {
        "netlist.eco": f"{eco}/6_final.v",
        "netlist.handoff": f"{handoff}/{level}.v",
        "netlist.handoff_pg": f"{handoff}/{level}.pg.v",
        "def": f"{eco}/6_final.def",
        "gds": f"{eco}/6_final_filled.gds",
        "handoff.gds": f"{handoff}/{level}.gds",
        "handoff.lef": f"{handoff}/{level}.lef",
    }
    for corner in CORNERS:
        inputs[f"handoff.lib_{corner}"] = f"{handoff}/{level}_{corner}.lib"
        inputs[f"handoff.spef_{corner}"] = f"{handoff}/{level}_{corner}.spef"
    for mode in MODES:
        inputs[f"handoff.sdc_{mode}"] = f"{handoff}/{level}_{mode}.sdc"
    return inputs


def write(build, output):
    inputs = {level: level_inputs(level) for level in LEVELS}
    paths = [path for items in inputs.values() for path in items.values()]
    missing = [path for path in paths if not os.path.isfile(os.path.join(build, path))]
    if missing:
        raise ManifestError(f"{build} lacks {len(missing)} of its {len(paths)} inputs: " + ", ".join(missing))

    # Digests per level
    lines = []
    for level, items in inputs.items():
        for item, relative in items.items():
            path = os.path.join(build, relative)
            digest = gds_digest(path) if path.endswith(".gds") else file_digest(path)
            lines.append(f"{level} {item} {digest} {relative}")

        gds = items["gds"]
        for item, digest in base_digests(os.path.join(build, gds), level).items():
            lines.append(f"{level} {item} {digest} {gds}")

    # Written aside first, so that a failed write leaves no manifest.
    partial = output + ".partial"
    with open(partial, "w") as stream:
        stream.write("\n".join(sorted(lines)) + "\n")
    os.replace(partial, output)
    print(f"release_manifest: {len(lines)} items of {build} written to {output}")


# COMPARE


def read_manifest(path):
    try:
        with open(path) as stream:
            rows = [line.split() for line in stream if line.strip()]
    except OSError as error:
        raise ManifestError(f"{path} cannot be read: {error.strerror}") from None
    if not rows:
        raise ManifestError(f"{path} is empty")
    bad = [" ".join(row) for row in rows if len(row) != 4]
    if bad:
        raise ManifestError(f"{path} has lines that are not level, item, digest and path: {bad[0]}")
    return {(level, item): (digest, relative) for level, item, digest, relative in rows}


def compare(first, second):
    old = read_manifest(first)
    new = read_manifest(second)
    differing = 0
    for key in sorted(old.keys() | new.keys()):
        level, item = key
        if key not in new:
            print(f"release_manifest: {level} {item} only in {first}")
        elif key not in old:
            print(f"release_manifest: {level} {item} only in {second}")
        elif old[key] != new[key]:
            print(f"release_manifest: {level} {item} differs ({old[key][1]})")
        else:
            continue
        differing += 1
    total = len(old.keys() | new.keys())
    if differing:
        print(f"release_manifest: {differing} of {total} items differ")
        return 1
    print(f"release_manifest: all {total} items match")
    return 0


# MAIN


def main():
    parser = argparse.ArgumentParser(prog="release_manifest.py")
    commands = parser.add_subparsers(dest="command", required=True)
    write_command = commands.add_parser("write")
    write_command.add_argument("build")
    write_command.add_argument("output")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("first")
    compare_command.add_argument("second")
    options = parser.parse_args()

    try:
        if options.command == "write":
            write(options.build, options.output)
            return 0
        return compare(options.first, options.second)
    except ManifestError as error:
        print(f"release_manifest: ERROR: {error}")
        return 2 if options.command == "compare" else 1


if __name__ == "__main__":
    sys.exit(main())
