# Router check markers held to the GDS
# Usage: $PYTHON_EXE runs/marker_shapes.py GDS REPORT [CLIP_GDS]
# For each marker of a router check report, the merged metal of its layer in a
# window of 300 nm is checked for the shapes that would break the marker's
# rule within 30 nm of it. CLIP_GDS receives the metal and vias of 1 um windows
# around the markers, for the kit's deck.
import re
import sys

import klayout.db as kdb

layers = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}
# width, spacing, corner spacing, line end width and end-to-end spacing of the technology LEF, in nm
rules = {"M1": (18, 18, 18, 19, 31), "M2": (18, 18, 20, 25, 31), "M3": (18, 18, 20, 25, 31),
         "M4": (24, 24, 40, 25, 40), "M5": (24, 24, 40, 25, 40)}
clip_layers = [(19, 0), (21, 0), (20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (55, 0), (60, 0),
               (65, 0), (70, 0)]


# read the router's report
def markers(path):
    found = []
    kind = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*violation type:\s*(.+?)\s*$", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
            if match:
                box = [round(float(match.group(index)) * 1000) for index in range(1, 5)]
                found.append((kind, match.group(5), box))
            elif line.strip() and not re.match(r"\s*srcs:", line):
                sys.exit(f"marker_shapes: unread line in {path}: {line.rstrip()}")
    return found


# edges that face each other over a common run, not corner to corner
def facing(pair):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        return min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x)) > \
            max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
    if first.dx() == 0 and second.dx() == 0:
        return min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y)) > \
            max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
    return False


gds, report = sys.argv[1], sys.argv[2]
clip_path = sys.argv[3] if len(sys.argv) > 3 else None
layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
scale = round(0.001 / layout.dbu)
if abs(scale * layout.dbu - 0.001) > 1e-9:
    sys.exit(f"marker_shapes: the GDS unit {layout.dbu} um is no fraction of 1 nm")
print(f"marker_shapes: read {gds}, top cell {top.name}, {scale} units per nm", file=sys.stderr)


def flat(layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        sys.exit(f"marker_shapes: no layer {layer} in {gds}")
    return kdb.Region(top.begin_shapes_rec_touching(index, box)) & kdb.Region(box)


# look for the shapes that would break each marker's rule
# Edges on the window's border are cut by the window and left out.
rows = []
windows = kdb.Region()
for kind, layer, box in markers(report):
    width, space, corner, end_width, end_space = (value * scale for value in rules[layer])
    x1, y1, x2, y2 = (value * scale for value in box)
    window = kdb.Box(x1, y1, x2, y2).enlarged(300 * scale, 300 * scale)
    windows.insert(window.enlarged(700 * scale, 700 * scale))
    probe = kdb.Region(kdb.Box(x1, y1, x2, y2).enlarged(30 * scale, 30 * scale))
    metal = flat(layers[layer], window).merged()
    inside = kdb.Region(window.enlarged(-1, -1))
    ends = metal.edges().inside_part(inside).with_length(0, end_width + 1, False).interacting(probe)
    narrow = metal.width_check(width).interacting(probe).count()
    spaces = [pair for pair in metal.space_check(max(space, corner, end_space)).interacting(probe).each()]
    gaps = sum(1 for pair in spaces if facing(pair) and pair.distance() < space)
    corners = sum(1 for pair in spaces if not facing(pair) and pair.distance() < corner)
    end_gaps = sum(1 for pair in spaces if facing(pair) and pair.distance() < end_space
                   and not kdb.Edges([pair.first, pair.second]).interacting(ends).is_empty()
                   and min(pair.first.length(), pair.second.length()) <= end_width)
    rows.append((kind.replace(" ", "_"), layer, *box, metal.interacting(probe).count(), ends.count(),
                 narrow, gaps, corners, end_gaps))

print("rule layer x1 y1 x2 y2 polygons line_ends narrow gaps corners end_gaps")
for row in rows:
    print(" ".join(str(value) for value in row))
broken = sum(1 for row in rows if any(row[-4:]))
print(f"marker_shapes: {len(rows)} markers, {broken} with a shape that breaks the rule", file=sys.stderr)

# write the metal and vias of the windows for the kit's deck
if clip_path:
    clip = kdb.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(top.name)
    windows.merge()
    for layer in clip_layers:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        region = kdb.Region(top.begin_shapes_rec_touching(index, windows.bbox())) & windows
        cell.shapes(clip.layer(*layer)).insert(region)
    clip.write(clip_path)
    print(f"marker_shapes: {windows.count()} windows written to {clip_path}", file=sys.stderr)
