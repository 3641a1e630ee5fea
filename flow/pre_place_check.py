# Placement constraints after packing
#
# Run by nextpnr-ecp5 in place of its flow (--run) from make pack. Packs the
# design and applies the pre-placement script, which fails when the cells that
# it constrains are no longer found.

ctx.pack()
exec(open("constraints/credit_lock_site.py").read())
