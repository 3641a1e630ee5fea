# Transmitter regions
#
# Run by nextpnr-ecp5 before placement (--pre-place). The placer left some
# control and synchronizer flops of the 125 MHz transmitters half the die
# away from the logic that reads them, and those nets took 2.5 to 3.3 ns of
# the 8 ns tx_left_clk period. Each transmitter's logic is kept in a box
# beside its own pins, which sits inside the box that it fills unconstrained.

REGIONS = {
    "backend_tx.": ("backend_transmitter", 0, 56, 40, 94),
    "link_a_tx.": ("port_a_transmitter", 0, 0, 44, 30),
    "link_b_tx.": ("port_b_transmitter", 81, 0, 125, 30),
}

CONSTRAINED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

# create the regions
for prefix, (region, x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# constrain each transmitter's logic cells
counts = {region: 0 for region, *_ in REGIONS.values()}
for name, cell in ctx.cells:
    if cell.type not in CONSTRAINED_TYPES:
        continue
    for prefix, (region, *_) in REGIONS.items():
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
for region, count in counts.items():
    if count == 0:
        raise RuntimeError("floorplan: no cell for region " + region)
    print("floorplan: %d cells in %s" % (count, region))
