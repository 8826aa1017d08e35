# Block RAM floorplan

import collections
import os
import re

# nextpnr-ecp5 runs this file with --pre-place on the packed design (ctx),
# and it only gives block RAMs a BEL attribute, which the static placer
# keeps. Rectangular regions are not used, because the static placer
# spreads cells without them and its legaliser then stalls on every cell
# placed outside its region.

# Block RAM row of each face's band, beside the face's link pins
RAM_ROWS = {0: 46, 1: 46, 2: 70, 3: 70, 4: 82, 5: 82}

# Faces 0, 2 and 4 are on bank 6 (left), faces 1, 3 and 5 on bank 3 (right)
LEFT_FACES = (0, 2, 4)
MIDDLE = 64

UNIT_PATTERN = re.compile(r"^g_face\[(\d)\]\.(u_link|u_buffer)\.")
QUEUE_PATTERN = re.compile(r"^g_face\[(\d)\]\.u_filter\.queue\.")

# Each send queue sits beside its head register, which the placer puts with
# the send slice next to the link's transmit FIFO, some rows above the link
# pins. A y or z queue therefore goes between the link port and the receive
# buffer of the face one stage earlier on its side, on the row above its own
# link, and an x queue on the end of row 22 on its side.
LATER_QUEUE = {0: 2, 1: 3, 2: 4, 3: 5}
TOP_ROW = 22
X_QUEUE_COLUMNS = {0: [4, 6, 8], 1: [116, 118, 120]}

# The RGMII pins are on row 0 from column 54 (transmit) to 65 (receive
# clock), so the host group takes row 22 from column 42 to 62. The receive
# frame FIFO is nearest the receive pins, the transmit RAMs next to the
# transmit pins, and the snapshot buffer, written from core, furthest out.
HOST_GROUPS = [
    ("rx_fifo", re.compile(r"^u_host\.u_rx_fifo\."), [62]),
    ("reply_ram", re.compile(r"^u_host\.u_reply_ram\."), [60]),
    ("snapshot_datagrams", re.compile(r"^u_host\.u_snapshot\."), [58, 55]),
    ("snapshot_buffer", re.compile(r"^u_snapshot\.stream\.buffer\."), [53, 51, 49, 46, 44, 42]),
]

# The home store takes the rest of row 22, its cell index and slices 9 to 12
# of both step banks left of the host group and slices 0 to 8 right of it.
# Each slice of the even bank sits beside the same slice of the odd bank,
# because both take the same write data and their outputs meet in one
# multiplexer. The core registers' counter memory goes right of the home
# store, below the register logic.
HOME_SLICES = 13
HOME_LEFT = [13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40]
HOME_RIGHT = [64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105]
COUNTER_COLUMNS = [107, 109]


def report(line):
    print(f"floorplan: {line}", flush=True)


# Find the block RAM sites of each row
sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, str(bel)))

# Collect the block RAMs of each link port, receive buffer and filter queue, and of the host group
rams = {}
queue_rams = {}
host_rams = {}
cells = {}
for name, cell in ctx.cells:
    if str(cell.type) != "DP16KD":
        continue
    cells[name] = cell
    match = UNIT_PATTERN.match(name)
    if match:
        rams.setdefault((int(match.group(1)), match.group(2)), []).append(name)
    match = QUEUE_PATTERN.match(name)
    if match:
        queue_rams.setdefault(int(match.group(1)), []).append(name)
    for group, pattern, _ in HOST_GROUPS:
        if pattern.match(name):
            host_rams.setdefault(group, []).append(name)
if sorted({face for face, _ in rams}) != list(range(6)):
    raise RuntimeError(f"floorplan: expected block RAMs in the link ports and receive buffers of faces 0 to 5, "
                       f"found {sorted(rams)}")
if sorted(queue_rams) != list(range(6)):
    raise RuntimeError(f"floorplan: expected block RAMs in the filter queues of faces 0 to 5, found {sorted(queue_rams)}")

summary = []
taken = set()
fixed = set()


def place(name, bel):
    cells[name].setAttr("BEL", bel)
    taken.add(bel)
    fixed.add(name)


def place_run(label, names, row, free, side_left):
    """Put names on the first free sites of a row, in order, and note the run."""
    free = [site for site in free if site[1] not in taken]
    if len(names) > len(free):
        raise RuntimeError(f"floorplan: {label} has {len(names)} block RAMs, and row {row} has {len(free)} sites left")
    columns = []
    for name, (x, bel) in zip(names, free):
        place(name, bel)
        columns.append(x)
    summary.append(f"{label.replace(' ', '_')} {min(columns)} {row} {max(columns)} {row} {len(names)}")
    report(f"{label:22s} {len(names):2d} block RAMs on row {row}, x {min(columns)} to {max(columns)}")
    crossed = [x for x in columns if (x >= MIDDLE) == side_left]
    if crossed:
        report(f"{label} takes {len(crossed)} sites past the middle of row {row}")


# Put each face's RAMs on its row from its bank inward, the link port's
# nearest the bank, then the queue of the face one stage later, then the buffer
for face in range(6):
    row = RAM_ROWS[face]
    order = sorted(sites[row], reverse=face not in LEFT_FACES)
    place_run(f"face{face} link", sorted(rams.get((face, "u_link"), [])), row, order, face in LEFT_FACES)
    if face in LATER_QUEUE:
        later = LATER_QUEUE[face]
        place_run(f"face{later} queue", sorted(queue_rams[later]), row, order, face in LEFT_FACES)
    place_run(f"face{face} buffer", sorted(rams.get((face, "u_buffer"), [])), row, order, face in LEFT_FACES)


def place_columns(label, names, row, columns):
    """Put names on the given columns of a row, which must be free."""
    row_sites = {x: bel for x, bel in sites[row]}
    if len(names) != len(columns):
        raise RuntimeError(f"floorplan: {label} has {len(names)} block RAMs, and the plan has {len(columns)} sites for it")
    for name, x in zip(names, columns):
        bel = row_sites.get(x)
        if bel is None or bel in taken:
            raise RuntimeError(f"floorplan: {label} needs the block RAM site at x {x} on row {row}, which is missing or taken")
        place(name, bel)
    summary.append(f"{label.replace(' ', '_')} {min(columns)} {row} {max(columns)} {row} {len(names)}")
    report(f"{label:22s} {len(names):2d} block RAMs on row {row}, x {min(columns)} to {max(columns)}")


# Put the x queues on the ends of the top row
for face, columns in X_QUEUE_COLUMNS.items():
    place_columns(f"face{face} queue", sorted(queue_rams[face]), TOP_ROW, columns)

# Put the host group's RAMs on their columns of the top row
for group, _, columns in HOST_GROUPS:
    place_columns(f"host {group}", sorted(host_rams.get(group, [])), TOP_ROW, columns)

# Put the home store's slices in even and odd pairs on the rest of row 22
home = {}
for name in cells:
    match = re.match(r"^u_home\.(memory_even|memory_odd|cell_next|cell_table)\.0\.(\d+)$", name)
    if match:
        home[(match.group(1), int(match.group(2)))] = name
slices = [[home.get((bank, index)) for bank in ("memory_even", "memory_odd")] for index in range(HOME_SLICES)]
index_rams = sorted(name for (group, _), name in home.items() if group.startswith("cell_"))
if None in sum(slices, []) or len(index_rams) != 5:
    raise RuntimeError(f"floorplan: expected {HOME_SLICES} slices in each home store bank and five cell index "
                       f"block RAMs, found {sorted(home)}")
place_columns("home index", index_rams, TOP_ROW, HOME_LEFT[:5])
place_columns("home slices 9 to 12", sum(slices[9:], []), TOP_ROW, HOME_LEFT[5:])
place_columns("home slices 0 to 8", sum(slices[:9], []), TOP_ROW, HOME_RIGHT)

# Put the counter memory beside the home store
counters = sorted(name for name in cells if name.startswith("u_core_registers.counter_memory."))
place_columns("core counters", counters, TOP_ROW, COUNTER_COLUMNS)

# List what is left to the placer
free_groups = collections.Counter(re.sub(r"(\.\d+)+$", "", name) for name in cells if name not in fixed)
left = ", ".join(f"{group} {count}" for group, count in sorted(free_groups.items()))
report(f"{len(fixed)} block RAMs fixed, {sum(free_groups.values())} left to the placer" + (f": {left}" if left else ""))

# Keep the plan beside the run's reports
path = os.environ.get("FLOORPLAN_SUMMARY")
if path:
    with open(path, "w") as out:
        out.write("\n".join(summary) + "\n")
