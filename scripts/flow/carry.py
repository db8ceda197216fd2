# The last carry out of a chain is left connected by synthesis even when
# nothing reads it, and the packer then spends a whole carry cell to bring it
# out to the fabric. Such outputs are disconnected before packing.
unloaded = []
for name, cell in ctx.cells:
    if cell.type == "CCU2C" and "COUT" in cell.ports:
        net = cell.ports["COUT"].net
        if net is not None and len(net.users) == 0:
            unloaded.append(name)

for name in unloaded:
    ctx.disconnectPort(name, "COUT")

print(f"carry outputs without a load: {len(unloaded)}")
