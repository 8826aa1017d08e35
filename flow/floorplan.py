# Floorplan of the link ports, receive buffers and host port
#
# nextpnr-ecp5 runs this file before placement (--pre-place), with the packed
# design in ctx. It puts the block RAMs of each link port on the sites of its
# band's block RAM row nearest its bank, and those of the face's receive
# buffer on the next sites inward, in one run. The host port's block RAMs and
# the snapshot buffer go on the top row below the RGMII pins. The static
# placer then pulls the logic of each unit to its RAMs. Region constraints
# are not used, because the static placer spreads cells without them and its
# legaliser then stalls on every cell placed outside its region.

import os
import re

# Block RAM row of each face's band, beside the face's link pins
RAM_ROWS = {0: 46, 1: 46, 2: 70, 3: 70, 4: 82, 5: 82}

# Faces 0, 2 and 4 are on bank 6 (left), faces 1, 3 and 5 on bank 3 (right)
LEFT_FACES = (0, 2, 4)
MIDDLE = 64

UNIT_PATTERN = re.compile(r"^g_face\[(\d)\]\.(u_link|u_buffer)\.")

# The RGMII pins are on row 0 from column 54 (transmit) to 65 (receive
# clock), so the host group takes row 22 from column 42 to 62. The receive
# frame FIFO is nearest the receive pins, the transmit RAMs next to the
# transmit pins, and the snapshot buffer, written from core, furthest out.
HOST_ROW = 22
HOST_GROUPS = [
    ("rx_fifo", re.compile(r"^u_host\.u_rx_fifo\."), [62]),
    ("reply_ram", re.compile(r"^u_host\.u_reply_ram\."), [60]),
    ("snapshot_datagrams", re.compile(r"^u_host\.u_snapshot\."), [58, 55]),
    ("snapshot_buffer", re.compile(r"^u_snapshot\.stream\.buffer\."), [53, 51, 49, 46, 44, 42]),
]


def report(line):
    print(f"floorplan: {line}", flush=True)


# Find the block RAM sites of each row
sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, str(bel)))

# Collect the block RAMs of each link port and receive buffer, and of the host group
rams = {}
host_rams = {}
cells = {}
for name, cell in ctx.cells:
    if str(cell.type) != "DP16KD":
        continue
    match = UNIT_PATTERN.match(name)
    if match:
        rams.setdefault((int(match.group(1)), match.group(2)), []).append(name)
        cells[name] = cell
    for group, pattern, _ in HOST_GROUPS:
        if pattern.match(name):
            host_rams.setdefault(group, []).append(name)
            cells[name] = cell
if sorted({face for face, _ in rams}) != list(range(6)):
    raise RuntimeError(f"floorplan: expected block RAMs in the link ports and receive buffers of faces 0 to 5, "
                       f"found {sorted(rams)}")

# Put each face's RAMs on its row from its bank inward, the link port's nearest the bank
summary = []
taken = set()
for face in range(6):
    row = RAM_ROWS[face]
    free = sorted(sites[row], reverse=face not in LEFT_FACES)
    for unit in ("u_link", "u_buffer"):
        names = sorted(rams.get((face, unit), []))
        free = [site for site in free if site[1] not in taken]
        if len(names) > len(free):
            raise RuntimeError(f"floorplan: face {face} {unit} has {len(names)} block RAMs, "
                               f"and row {row} has {len(free)} sites left")
        columns = []
        for name, (x, bel) in zip(names, free):
            cells[name].setAttr("BEL", bel)
            taken.add(bel)
            columns.append(x)
        if columns:
            summary.append(f"face{face}_{unit[2:]} {min(columns)} {row} {max(columns)} {row} {len(names)}")
            report(f"face {face} {unit:8s} {len(names):2d} block RAMs on row {row}, x {min(columns)} to {max(columns)}")
        crossed = [x for x in columns if (x >= MIDDLE) == (face in LEFT_FACES)]
        if crossed:
            report(f"face {face} {unit} takes {len(crossed)} sites past the middle of row {row}")

# Put the host group's RAMs on their columns of the top row
host_sites = {location_x: bel for location_x, bel in sites[HOST_ROW]}
for group, _, columns in HOST_GROUPS:
    names = sorted(host_rams.get(group, []))
    if len(names) != len(columns):
        raise RuntimeError(f"floorplan: {group} has {len(names)} block RAMs, and the plan has {len(columns)} sites for it")
    for name, x in zip(names, columns):
        bel = host_sites.get(x)
        if bel is None or bel in taken:
            raise RuntimeError(f"floorplan: {group} needs the block RAM site at x {x} on row {HOST_ROW}, which is missing or taken")
        cells[name].setAttr("BEL", bel)
        taken.add(bel)
    summary.append(f"host_{group} {min(columns)} {HOST_ROW} {max(columns)} {HOST_ROW} {len(names)}")
    report(f"host {group:18s} {len(names):2d} block RAMs on row {HOST_ROW}, x {min(columns)} to {max(columns)}")

# Keep the plan beside the run's reports
path = os.environ.get("FLOORPLAN_SUMMARY")
if path:
    with open(path, "w") as out:
        out.write("\n".join(summary) + "\n")
