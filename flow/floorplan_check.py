"""Check after placement that every region and lock constraint held (nextpnr --pre-route script)."""

import json
import os
import re
import sys

sys.path.insert(0, "flow")
import floorplan  # noqa: E402
import lock_write  # noqa: E402

record = json.load(open(os.path.join(os.environ["FLOORPLAN_OUT"], "floorplan.json")))
sites = floorplan.read_lock(record["lock"]) if record["lock"] else {}
location = re.compile(r"^X(\d+)/Y(\d+)/")


def position(bel):
    match = location.match(str(bel)) if bel is not None else None
    return (int(match[1]), int(match[2])) if match else (-1, -1)


def within(region, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in record["regions"][region])


# REPAIR
# The static placer leaves a few held cells just outside their region. Each is moved to the
# nearest free and legal site of its region, and the count is reported with the result.
repaired = []
sites_by_type = {}
for name, region in record["constrained"].items():
    cell = ctx.cells[name]
    x, y = position(cell.bel)
    if within(region, x, y):
        continue
    if not sites_by_type:
        for bel in ctx.getBels():
            sites_by_type.setdefault(str(ctx.getBelType(bel)), []).append((bel, position(bel)))
    old_bel = cell.bel
    candidates = sorted((bel for bel, (bx, by) in sites_by_type.get(str(cell.type), [])
                         if within(region, bx, by) and ctx.checkBelAvail(bel)),
                        key=lambda bel: abs(position(bel)[0] - x) + abs(position(bel)[1] - y))
    ctx.unbindBel(old_bel)
    for bel in candidates[:200]:
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
            repaired.append(f"{name} from {old_bel} to {bel}")
            break
        ctx.unbindBel(bel)
    else:
        ctx.bindBel(old_bel, cell, STRENGTH_WEAK)

# UNPLACED CELLS
# A flop tied to a constant can be packed with the constant's LUT. When that LUT is locked
# beside another flop, the static placer leaves the tied flop unplaced without a message, so
# each such cell is bound to the free legal site nearest to the cells it drives. Logic cells
# are bound first, so that a flop can then be placed beside the LUT or carry that feeds it.
def describe(cell):
    ports = []
    for item in cell.ports:
        net = item.second.net
        driver = None if net is None or net.driver.cell is None else net.driver.cell
        ports.append(f"{item.first}={'-' if net is None else net.name}"
                     f"<{'-' if driver is None else driver.name}@{None if driver is None else driver.bel}>")
    return f"{cell.name} ({cell.type}): " + ", ".join(ports)


def bind_first_valid(cell, bels):
    for bel in bels:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False):
            return bel
        ctx.unbindBel(bel)
    return None


unplaced = []
waiting = []
for name, cell in ctx.cells:
    if cell.bel is None:
        waiting.append((str(cell.type) == "TRELLIS_FF", str(name)))
for _, name in sorted(waiting):
    cell = ctx.cells[name]
    if not sites_by_type:
        for bel in ctx.getBels():
            sites_by_type.setdefault(str(ctx.getBelType(bel)), []).append((bel, position(bel)))
    anchors = []
    for output in ("Q", "F", "OFX"):
        net = floorplan.net_name(cell, output)
        if net is None:
            continue
        for user in net.users:
            if user.cell is not None and user.cell.bel is not None:
                anchors.append(position(user.cell.bel))
    if str(cell.type) == "TRELLIS_FF":
        net = floorplan.net_name(cell, "DI")
        driver = None if net is None else net.driver.cell
        if driver is not None and driver.bel is not None and ".K" in str(driver.bel):
            # The flop site beside its driver, if that is free
            bel = bind_first_valid(cell, [b for b, _ in sites_by_type.get("TRELLIS_FF", [])
                                          if str(b) == str(driver.bel).replace(".K", ".FF")])
            if bel is not None:
                unplaced.append(f"{name} at {bel}, beside its driver")
                continue
        if driver is not None and driver.bel is not None and not driver.name.startswith("$PACKER_"):
            anchors.insert(0, position(driver.bel))
    x, y = anchors[0] if anchors else (64, 48)
    region = record["constrained"].get(name) or floorplan.key_region(record["keys"].get(name, name))

    def nearest(in_region):
        return sorted((bel for bel, (bx, by) in sites_by_type.get(str(cell.type), [])
                       if (not in_region or region is None or within(region, bx, by))),
                      key=lambda bel: abs(position(bel)[0] - x) + abs(position(bel)[1] - y))

    # A flop bound away from its DI driver is moved to its M input below (SPLIT PAIRS). If no
    # site takes it with DI, it is moved to M here and tried again.
    bel = bind_first_valid(cell, nearest(True)[:2000])
    if bel is None and str(cell.type) == "TRELLIS_FF" and floorplan.net_name(cell, "DI") is not None:
        floorplan.move_to_m(ctx, cell, floorplan.net_name(cell, "DI"))
        bel = bind_first_valid(cell, nearest(True)[:2000])
    bel = bel or bind_first_valid(cell, nearest(False)[:2000])
    if bel is None:
        print("Info: unplaced cell without a legal site: " + describe(cell))
        raise RuntimeError(f"{name} was left unplaced and no legal site was found for it")
    unplaced.append(f"{name} at {bel}")

# SPLIT PAIRS
# The packer connects DI of one flop per LUT, and only the LUT beside the flop reaches DI.
# Which flop it takes can differ between the two variants' netlists, so the lock can put
# that flop away from its LUT. Each such flop is moved to its M input, which the general
# routing reaches, as the packer does for every other flop.
rewired = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or cell.bel is None:
        continue
    net = floorplan.net_name(cell, "DI")
    if net is None or net.driver.cell is None or net.driver.cell.bel is None:
        continue
    if str(net.driver.cell.bel) == str(cell.bel).replace(".FF", ".K"):
        continue
    floorplan.move_to_m(ctx, cell, net)
    rewired.append(f"{name} at {cell.bel}, fed from {net.driver.cell.name} at {net.driver.cell.bel}")

# REGIONS
outside = {}
inside = {}
for name, region in record["constrained"].items():
    bel = ctx.cells[name].bel
    if within(region, *position(bel)):
        inside[region] = inside.get(region, 0) + 1
    else:
        outside.setdefault(region, []).append(f"{name} at {bel}")

# LOCK
moved = []
for name, cell in ctx.cells:
    key = record["keys"].get(name)
    if key in sites and floorplan.key_unit(key) != record["free"] \
            and floorplan.key_unit(key) not in record["variant_units"] and str(cell.bel) != sites[key][1]:
        moved.append(f"{name} at {cell.bel}, locked to {sites[key][1]}")

# PAIRS
for name, bel in record.get("paired", {}).items():
    if str(ctx.cells[name].bel) != bel:
        moved.append(f"{name} at {ctx.cells[name].bel}, held beside its locked pair half at {bel}")

with open(os.path.join(os.environ["FLOORPLAN_OUT"], "floorplan_check.txt"), "w") as report:
    for region in sorted(record["regions"]):
        line = f"region {region}: {inside.get(region, 0)} inside, {len(outside.get(region, []))} outside"
        report.write(line + "\n")
        print("Info: " + line)
    report.write(f"locked cells moved: {len(moved)}\n")
    report.write(f"held cells moved back into their region: {len(repaired)}\n")
    report.write(f"cells left unplaced and bound here: {len(unplaced)}\n")
    report.write(f"flops moved from DI to M, away from their LUT: {len(rewired)}\n")
    for line in rewired:
        report.write(f"rewired: {line}\n")
        print(f"Info: flop moved to its M input: {line}")
    for line in unplaced:
        report.write(f"unplaced: {line}\n")
        print(f"Info: unplaced cell bound: {line}")
    for line in repaired:
        report.write(f"repaired: {line}\n")
        print(f"Info: region repair: {line}")
    for region, cells in sorted(outside.items()):
        for cell in cells[:20]:
            report.write(f"outside {region}: {cell}\n")
    for cell in moved[:20]:
        report.write(f"moved: {cell}\n")

if outside or moved:
    raise RuntimeError(f"{sum(len(cells) for cells in outside.values())} cells outside their regions, "
                       f"{len(moved)} locked cells moved")

# LOCK OUTPUT
# The lock is written once the placement has passed the checks, so it never waits for routing.
if "LOCK_OUT" in os.environ:
    lock_write.write(ctx)
