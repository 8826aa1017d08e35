# Floorplan of the link ports and receive buffers
#
# nextpnr-ecp5 runs this file before placement (--pre-place), with the packed
# design in ctx. Each link port is kept in a rectangle beside its bank, and
# each receive buffer, with its block RAMs, in the rectangle between its link
# port and the middle of the die. The width of a link port's rectangle follows
# from its cell count, and the buffer takes the columns that remain.

import math
import os
import re

# Rows of each face's band, which holds its link I/O rows and one row of block RAM
BANDS = {0: (35, 57), 1: (35, 57), 2: (59, 77), 3: (59, 77), 4: (78, 93), 5: (78, 93)}

# Faces 0, 2 and 4 are on bank 6 (left), faces 1, 3 and 5 on bank 3 (right)
LEFT_FACES = (0, 2, 4)
EDGE_LEFT, EDGE_RIGHT = 2, 124
MIDDLE_LEFT, MIDDLE_RIGHT = 63, 64

# Fill of a rectangle, as the largest share of its LUT, flop or RAM write sites in use
LINK_FILL = 0.70
LINK_FILL_LIMIT = 0.80
BUFFER_FILL_LIMIT = 0.80

PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
UNIT_PATTERN = re.compile(r"^g_face\[(\d)\]\.(u_link|u_buffer)\.")


def report(line):
    print(f"floorplan: {line}", flush=True)


# Count the sites of each kind in every column and row
sites = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in PLACED_TYPES:
        location = ctx.getBelLocation(bel)
        key = (kind, location.x, location.y)
        sites[key] = sites.get(key, 0) + 1


def capacity(kind, x0, y0, x1, y1):
    return sum(count for (site, x, y), count in sites.items()
               if site == kind and x0 <= x <= x1 and y0 <= y <= y1)


# Collect the cells of each link port and receive buffer
units = {}
for name, cell in ctx.cells:
    match = UNIT_PATTERN.match(name)
    kind = str(cell.type)
    if not match or kind not in PLACED_TYPES or cell.bel is not None:
        continue
    key = (int(match.group(1)), match.group(2))
    units.setdefault(key, {"cells": [], "count": dict.fromkeys(PLACED_TYPES, 0)})
    units[key]["cells"].append(name)
    units[key]["count"][kind] += 1
faces = sorted({face for face, _ in units})
if faces != list(range(6)) or len(units) != 12:
    raise RuntimeError(f"floorplan: expected a link port and a receive buffer on faces 0 to 5, found {sorted(units)}")


def fill(count, x0, y0, x1, y1):
    shares = []
    for kind in PLACED_TYPES:
        if count[kind]:
            available = capacity(kind, x0, y0, x1, y1)
            if kind == "DP16KD":
                if count[kind] > available:
                    return None
                continue
            shares.append(count[kind] / available if available else math.inf)
    return max(shares)


def rectangles(face, width):
    top, bottom = BANDS[face]
    if face in LEFT_FACES:
        link = (EDGE_LEFT, top, EDGE_LEFT + width - 1, bottom)
        buffer = (EDGE_LEFT + width, top, MIDDLE_LEFT, bottom)
    else:
        link = (EDGE_RIGHT - width + 1, top, EDGE_RIGHT, bottom)
        buffer = (MIDDLE_RIGHT, top, EDGE_RIGHT - width, bottom)
    return link, buffer


# Size each face's rectangles
plan = {}
for face in faces:
    link_count = units[(face, "u_link")]["count"]
    buffer_count = units[(face, "u_buffer")]["count"]
    top, bottom = BANDS[face]

    # Start from the width at the planned fill, then narrow the link port while the buffer lacks block RAM
    luts_per_column = capacity("TRELLIS_COMB", EDGE_LEFT, top, EDGE_RIGHT, bottom) / (EDGE_RIGHT - EDGE_LEFT + 1)
    width = math.ceil(max(link_count["TRELLIS_COMB"], link_count["TRELLIS_FF"]) / (luts_per_column * LINK_FILL))
    while True:
        link, buffer = rectangles(face, width)
        link_fill = fill(link_count, *link)
        buffer_fill = fill(buffer_count, *buffer)
        if width < 1 or link_fill is None or link_fill > LINK_FILL_LIMIT:
            raise RuntimeError(f"floorplan: face {face} has no room for its link port and its receive buffer")
        if buffer_fill is not None and buffer_fill <= BUFFER_FILL_LIMIT:
            break
        width -= 1
    plan[face] = (link, link_fill, buffer, buffer_fill)

# Constrain the cells
for face in faces:
    link, link_fill, buffer, buffer_fill = plan[face]
    for unit, rectangle, share in (("u_link", link, link_fill), ("u_buffer", buffer, buffer_fill)):
        region = f"face{face}_{unit[2:]}"
        ctx.createRectangularRegion(region, *rectangle)
        entry = units[(face, unit)]
        for name in entry["cells"]:
            ctx.constrainCellToRegion(name, region)
        count = entry["count"]
        ebr = capacity("DP16KD", *rectangle)
        report(f"{region:15s} x {rectangle[0]:3d}-{rectangle[2]:3d} y {rectangle[1]:2d}-{rectangle[3]:2d}  "
               f"{count['TRELLIS_COMB']:5d} LUT {count['TRELLIS_FF']:5d} FF {count['TRELLIS_RAMW']:3d} RAMW "
               f"{count['DP16KD']:2d}/{ebr:2d} EBR  fill {share:.2f}")

# Keep the plan beside the run's reports
summary = os.environ.get("FLOORPLAN_SUMMARY")
if summary:
    with open(summary, "w") as out:
        for face in faces:
            link, link_fill, buffer, buffer_fill = plan[face]
            out.write(f"face{face}_link {' '.join(map(str, link))} {link_fill:.3f}\n")
            out.write(f"face{face}_buffer {' '.join(map(str, buffer))} {buffer_fill:.3f}\n")
