import pya

layout = pya.Layout()
layout.read(gds)
names = [cell.name for cell in layout.top_cells()]
if names != [top]:
    raise RuntimeError(f"handoff_readback: {gds} has top cells {names}, expected {top}")

counts = {}
for instance in layout.cell(top).each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + instance.size()
for pair in blocks.split():
    name, expected = pair.split("=")
    if counts.get(name, 0) != int(expected):
        raise RuntimeError(f"handoff_readback: {gds} places {counts.get(name, 0)} {name}, expected {expected}")

print(f"handoff_readback: {gds} top cell {top}, {len(counts)} cell masters placed, blocks {blocks}")
