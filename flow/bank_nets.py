# ============================================================================
# bank_nets.py  Wire length of the cross-spectrum banks' nets
# ============================================================================
# Run as: openroad -python -exit -no_splash flow/bank_nets.py DATABASE.odb
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
for inst in block.getInsts():
    if not re.fullmatch(r"u_xspec\.u_bank[01]\.u_macro", inst.getName()):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() < 2:
            continue
        pin = iterm.getMTerm().getName()
        group = "data" if pin.startswith(("A_DIN", "A_DOUT")) else "other"
        box = net.getTermBBox()
        wire = net.getWire()
        rows.append((group, net.getName(), (box.dx() + box.dy()) / dbu, wire.getLength() / dbu if wire else 0.0))

# The read port to u_estimator, and the bank flag that selects it
for net in block.getNets():
    if net.getName().startswith("est_rd_data"):
        rows.append(("read", net.getName(), 0.0, 0.0))
flag = [inst for inst in block.getInsts() if inst.getName().startswith("u_xspec.bank_done")]
for inst in flag:
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            rows.append(("read", iterm.getNet().getName(), 0.0, 0.0))
for index, row in enumerate(rows):
    if row[0] == "read":
        net = block.findNet(row[1])
        box = net.getTermBBox()
        wire = net.getWire()
        rows[index] = ("read", row[1], (box.dx() + box.dy()) / dbu, wire.getLength() / dbu if wire else 0.0)

if not rows:
    sys.exit("bank_nets.py: no net on a cross-spectrum bank pin")
for group in ("data", "other", "read"):
    chosen = [row for row in rows if row[0] == group]
    if not chosen:
        sys.exit(f"bank_nets.py: no {group} net found")
    longest = max(chosen, key=lambda row: row[2])
    print(f"{group:5s} nets {len(chosen):4d}  hpwl {sum(r[2] for r in chosen):9.0f} um  "
          f"routed {sum(r[3] for r in chosen):9.0f} um  longest hpwl {longest[2]:6.0f} um ({longest[1]})")
