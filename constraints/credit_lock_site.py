# Credit lock synchronizer site
#
# Run by nextpnr-ecp5 before placement (--pre-place). Both flops of
# backend_tx.locked_sync are kept in a small box beside the back-end symbol
# sequencer, which reads the synchronized lock in five LUTs. Without the box
# the static placer put the pair toward the core, where the lock's other 35
# loads and its source sit, and the route from the second flop to the
# sequencer set the tx_left_clk margin on seeds 1 and 4. The lock's route into
# the first flop is a crossing bounded by one transmit period, not a timed path.
#
# The flops are found from the net between them, whose name comes from the RTL.
# Synthesis names the flops themselves after neighbouring nets.

SYNC_NET = "backend_tx.locked_sync.first"
REGION = "credit_lock_sync"

# Columns X4-X9 and rows Y67-Y76, around the sequencer of the release seeds.
# Row Y70 holds block RAM and takes no flops.
BOX = (4, 67, 9, 76)

# find both stages
if SYNC_NET not in ctx.nets:
    raise RuntimeError("credit_lock_site: no net " + SYNC_NET)
net = ctx.nets[SYNC_NET]
if net.driver.cell is None:
    raise RuntimeError("credit_lock_site: net " + SYNC_NET + " has no driver")
# The binding's user list can be read by a for loop but not by a comprehension
stages = [net.driver.cell]
for user in net.users:
    stages.append(user.cell)
if len(stages) != 2 or any(cell.type != "TRELLIS_FF" for cell in stages):
    raise RuntimeError("credit_lock_site: expected two flops on " + SYNC_NET + ", found "
                       + ", ".join(cell.name + " (" + cell.type + ")" for cell in stages))

# constrain them to the box
ctx.createRectangularRegion(REGION, *BOX)
for cell in stages:
    ctx.constrainCellToRegion(cell.name, REGION)
    print("credit_lock_site: %s in X%d-X%d, Y%d-Y%d" % (cell.name, BOX[0], BOX[2], BOX[1], BOX[3]))
