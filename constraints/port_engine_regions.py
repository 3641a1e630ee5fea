# Port engine regions
#
# Run by nextpnr-ecp5 before placement (--pre-place), after the credit lock
# site. Each port engine is held on its own half of the die, port A's beside
# its link on the left and port B's on the right, so that no path inside one
# engine crosses the die. The drain arbiter, the back-end transmitter and the
# credit receiver share the lower left beside bank 6. The SDRAM controller and
# the trace ring, which feeds it in its own clock, are held on the top edge
# between the SDRAM pins in banks 0 and 1, which span the whole edge and would
# otherwise spread them. The packer's output-enable LUTs of the USB data pads
# end no timed path, so they are held beside their pads, where the I/O budget
# assumes them. The left edge stays free for port A's
# link and the upper right for port B's link and the rest of the trace unit.
#
# A region takes its cells by name, and synthesis names some cells after a
# neighbouring unit's nets. A cell that must share a slice with a cell held
# by the other region (a LUT and the flop on its output, a carry chain, a LUT
# RAM and its write port) would have no legal site, so every such group is
# left free.

REGIONS = {
    "core.port_a.": ("port_a_engine", 18, 11, 67, 68),
    "core.port_b.": ("port_b_engine", 68, 42, 124, 93),
    "core.drain.": ("back_end", 2, 69, 67, 93),
    "backend_tx.": ("back_end", 2, 69, 67, 93),
    "credit.": ("back_end", 2, 69, 67, 93),
    "trace.controller.": ("sdram_side", 44, 2, 91, 10),
    "trace.ring.": ("sdram_side", 44, 2, 91, 10),
    "usb_data[": ("usb_enables", 66, 1, 82, 3),
}

CONSTRAINED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

# ports that tie two cells into one slice, as (cell type, port)
SLICE_TIES = {
    ("TRELLIS_FF", "DI"),
    ("TRELLIS_COMB", "FCI"),
    ("TRELLIS_COMB", "WCK"),
    ("TRELLIS_COMB", "WRE"),
    ("TRELLIS_COMB", "WD0"),
    ("TRELLIS_COMB", "WD1"),
    ("TRELLIS_COMB", "WAD0"),
    ("TRELLIS_COMB", "WAD1"),
    ("TRELLIS_COMB", "WAD2"),
    ("TRELLIS_COMB", "WAD3"),
    ("TRELLIS_COMB", "M"),
}


def region_of(name):
    for prefix, (region, *_) in REGIONS.items():
        if name.startswith(prefix):
            return region
    return None


# join cells that share a slice
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[first] = second


names = []
for name, cell in ctx.cells:
    if cell.type not in CONSTRAINED_TYPES or cell.bel is not None:
        continue
    names.append(name)
    for port_name, port in cell.ports:
        if (cell.type, port_name) not in SLICE_TIES or port.net is None:
            continue
        driver = port.net.driver.cell
        if driver is not None and driver.type in CONSTRAINED_TYPES and driver.type != "TRELLIS_FF":
            join(name, driver.name)

# give each group the one region that its names ask for
groups = {}
for name in names:
    region = region_of(name)
    if region is not None:
        groups.setdefault(find(name), set()).add(region)

# create the regions and constrain the cells
for region, x0, y0, x1, y1 in sorted(set(REGIONS.values())):
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
counts = {region: 0 for region, *_ in REGIONS.values()}
freed = 0
for name in names:
    wanted = groups.get(find(name))
    if not wanted:
        continue
    if len(wanted) > 1:
        freed += 1
        continue
    region = next(iter(wanted))
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

for region, count in counts.items():
    if count == 0:
        raise RuntimeError("port_engine_regions: no cell for region " + region)
    print("port_engine_regions: %d cells in %s" % (count, region))
print("port_engine_regions: %d cells left free, their slice shared with the other region" % freed)
