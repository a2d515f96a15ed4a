import os

# Rectangles (x0, y0, x1, y1), inclusive. Logic spans columns 2 to 124 and
# rows 2 to 93, block RAM is in rows 22, 46, 70 and 82. The lanes end where
# the WAN strip begins, because the egress realigner packs against it and XPN
# did not route while the two shared four columns there.
REGIONS = {
    "client":  (2, 2, 26, 93),     # left strip, client ports and buffers
    "pause":   (2, 2, 42, 93),     # PAUSE controllers, client strip and beyond
    "wan":     (104, 2, 124, 93),  # right strip, WAN ports and host frame path
    "top":     (40, 2, 86, 9),     # host and MDIO
    "egress":  (23, 2, 103, 47),   # upper half, EBR rows 22 and 46
    "ingress": (23, 48, 103, 93),  # lower half, EBR rows 70 and 82
    "centre":  (40, 32, 86, 63),   # SA table and statistics
}

# First component of the cell name, the kd_top instance, decides the region.
OWNERS = [
    ("client[", "client"),
    ("wan[", "wan"),
    ("host", "top"),
    ("host_frames", "wan"),
    ("mdio_client", "top"),
    ("mdio_wan", "top"),
    ("clocks", "top"),
    ("egress_lane", "egress"),
    ("ingress_lane", "ingress"),
    ("sa_table", "centre"),
    ("channel_state", "centre"),
    ("stats", "centre"),
]

# RESET COPIES
# Each copy of the reset block sits in the region of the unit that it
# resets. The rest of the block is left to the placer.
RESET_COPIES = {
    "path_copy[0]": "client",
    "path_copy[1]": "client",
    "path_copy[2]": "client",
    "path_copy[3]": "client",
    "path_copy[4]": "wan",
    "path_copy[5]": "wan",
    "path_copy[6]": "wan",
    "path_copy[7]": "wan",
    "path_copy[8]": "egress",
    "path_copy[9]": "ingress",
    "path_copy[10]": "wan",     # host frame registers
    "core_copies[0]": "centre",  # SA table
    "core_copies[1]": "centre",  # statistics
    "core_copies[2]": "top",     # host and MDIO
}

# Only fabric cells are placed by region. I/O cells, the PLL and the clock
# buffers have fixed or dedicated sites.
PLACEABLE = {
    "TRELLIS_COMB": "lut",
    "TRELLIS_FF": "ff",
    "TRELLIS_RAMW": "lut",
    "DP16KD": "ebr",
    "MULT18X18D": "dsp",
    "ALU54B": "dsp",
}
CAPACITY_BEL = {"lut": "TRELLIS_COMB", "ff": "TRELLIS_FF", "ebr": "DP16KD", "dsp": "MULT18X18D"}


# The PAUSE controllers outgrew the client strip with the lost pause rule, so
# they may use the client strip and 16 columns beyond it. A band of their own
# over the lanes' first columns alone left XPN placement unconverged.
def owner_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[0].startswith("client[") and parts[1] == "pause":
        return "pause"
    if len(parts) > 2 and parts[0] == "resets" and parts[1] in RESET_COPIES:
        return RESET_COPIES[parts[1]]
    instance = name.split(".", 1)[0] if "." in name else ""
    for prefix, region in OWNERS:
        if instance == prefix or (prefix.endswith("[") and instance.startswith(prefix)):
            return region
    return None


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# REGIONS
for region, box in REGIONS.items():
    ctx.createRectangularRegion(region, *box)

# CELLS
# The packer ties a flip-flop to the LUT that drives its DI input into one
# slice. Where that LUT belongs to another unit (a registered input fed by
# the neighbour's output logic), the flip-flop follows the LUT's region, or
# no pair could ever be placed.
# nextpnr's containers work in for statements only, not in comprehensions.
region_of = {}
for name, cell in ctx.cells:
    region_of[name] = owner_of(name)

# CARRY CHAINS
# The packer starts and ends carry chains with CCU2Cs of its own, named
# without an instance path. Each must sit in the slice next to its chain, so
# it takes the region of the chain cell on its carry input or output.
def carry_stub(name):
    return name.split("$CCU2_", 1)[0] if name.startswith("$nextpnr_CCU2C_") else None


stub_region = {}
for name, cell in ctx.cells:
    stub = carry_stub(name)
    if stub is None:
        continue
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        neighbours = []
        if port_name == "FCO":
            for user in port.net.users:
                neighbours.append(user.cell.name)
        elif port_name == "FCI" and port.net.driver.cell is not None:
            neighbours.append(port.net.driver.cell.name)
        for neighbour in neighbours:
            region = region_of.get(neighbour)
            if carry_stub(neighbour) is None and region is not None:
                stub_region[stub] = region

carried = 0
for name, cell in ctx.cells:
    stub = carry_stub(name)
    if stub is not None and stub in stub_region:
        region_of[name] = stub_region[stub]
        carried += 1

# FOLLOWERS
# Constant drivers belong to no unit and are not followed. A reset copy
# registers a LUT of its own, so it never has to follow.
def is_reset_copy(name):
    parts = name.split(".")
    return len(parts) > 2 and parts[0] == "resets" and parts[1] in RESET_COPIES


followers = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port_name, port in cell.ports:
        if port_name != "DI" or port.net is None or port.net.driver.cell is None:
            continue
        driver = port.net.driver.cell.name
        if driver.startswith("$PACKER"):
            continue
        if is_reset_copy(name) and region_of[driver] != region_of[name]:
            raise RuntimeError("floorplan: reset copy %s is packed with %s of region %s"
                               % (name, driver, region_of[driver] or "none"))
        if region_of[driver] != region_of[name]:
            region_of[name] = region_of[driver]
            followers += 1

demand = {region: {kind: 0 for kind in CAPACITY_BEL} for region in REGIONS}
free = {kind: 0 for kind in CAPACITY_BEL}
for name, cell in ctx.cells:
    kind = PLACEABLE.get(cell.type)
    if kind is None:
        continue
    region = region_of[name]
    if region is None:
        free[kind] += 1
        continue
    ctx.constrainCellToRegion(name, region)
    demand[region][kind] += 1

# CAPACITY
supply = {region: {kind: 0 for kind in CAPACITY_BEL} for region in REGIONS}
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    for kind, wanted in CAPACITY_BEL.items():
        if bel_type == wanted:
            location = ctx.getBelLocation(bel)
            for region, box in REGIONS.items():
                if inside(box, location.x, location.y):
                    supply[region][kind] += 1

lines = ["floorplan: region      LUT used/avail      FF used/avail    EBR used/avail  DSP used/avail"]
overfull = []
for region in REGIONS:
    cells = []
    for kind in ("lut", "ff", "ebr", "dsp"):
        used, available = demand[region][kind], supply[region][kind]
        cells.append("%6d/%-6d %3.0f%%" % (used, available, 100.0 * used / available if available else 0.0))
        if used > available:
            overfull.append("%s %s %d > %d" % (region, kind, used, available))
    lines.append("floorplan: %-8s %s" % (region, "  ".join(cells)))
lines.append("floorplan: unconstrained cells: %s" % ", ".join("%s %d" % item for item in free.items()))
lines.append("floorplan: %d flip-flops follow a LUT of another unit" % followers)
lines.append("floorplan: %d carry chain ends take the region of their chain" % carried)
copies = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and is_reset_copy(name):
        copies[name.split(".")[1]] = region_of[name]
lines.append("floorplan: reset copies: %s" % ", ".join("%s %s" % (copy, copies[copy]) for copy in sorted(copies)))
# A netlist with a reset block must hold every copy of the table.
has_resets = False
for name, cell in ctx.cells:
    if name.startswith("resets."):
        has_resets = True
missing = sorted(set(RESET_COPIES) - set(copies)) if has_resets else []
print("\n".join(lines))

# The release runs keep the table and every cell's region beside their
# reports, for the floorplan document and the shell comparison.
if os.environ.get("KD_FLOORPLAN_TABLE"):
    with open(os.environ["KD_FLOORPLAN_TABLE"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
if os.environ.get("KD_FLOORPLAN_CELLS"):
    with open(os.environ["KD_FLOORPLAN_CELLS"], "w") as handle:
        for name, cell in ctx.cells:
            if cell.type in PLACEABLE:
                handle.write("%s\t%s\t%s\n" % (name, cell.type, region_of[name] or "-"))
if overfull:
    raise RuntimeError("floorplan: region over capacity: " + "; ".join(overfull))
if missing:
    raise RuntimeError("floorplan: reset copies not in the netlist: " + ", ".join(missing))
