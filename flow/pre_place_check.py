# Placement constraints after packing
#
# Run by nextpnr-ecp5 in place of its flow (--run) from make pack. Packs the
# design and applies the pre-placement scripts, which fail when the cells that
# they constrain are no longer found.

ctx.pack()
exec(open("constraints/credit_lock_site.py").read())
exec(open("constraints/port_engine_regions.py").read())
