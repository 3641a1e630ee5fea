# Credit lock synchronizer site
#
# Run by nextpnr-ecp5 before placement (--pre-place). Both flops of
# backend_tx.locked_sync are fixed in one slice beside the back-end symbol
# sequencer, which reads the synchronized lock in five LUTs. Without them the
# static placer put the pair toward the core, where the lock's other 35 loads
# and its source sit, and the route from the second flop to the sequencer set
# the tx_left_clk margin on seeds 1 and 4. The lock's route into the first flop
# is a crossing bounded by one transmit period, not a timed path.
#
# The flops are bound to their sites, not held in a region, because the static
# placer's strict legaliser did not finish with them in a region on one seed
# of four. Both share the transmit clock and the back-end link reset, so one
# slice takes them.
#
# The flops are found from the net between them, whose name comes from the RTL.
# Synthesis names the flops themselves after neighbouring nets.

SYNC_NET = "backend_tx.locked_sync.first"

# First and second stage. Column X7, row Y72 lies among the sequencer's loads
# of the release seeds (X4-X11, Y52-Y81).
SITES = ("X7/Y72/SLICEA.FF0", "X7/Y72/SLICEA.FF1")

# find both stages, first stage first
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

# bind them to their sites
for cell, bel in zip(stages, SITES):
    if not ctx.checkBelAvail(bel):
        raise RuntimeError("credit_lock_site: site " + bel + " is taken")
    ctx.bindBel(bel, cell, STRENGTH_USER)
    if not ctx.isBelLocationValid(bel, False):
        raise RuntimeError("credit_lock_site: " + cell.name + " is not legal at " + bel)
    print("credit_lock_site: %s at %s" % (cell.name, bel))
