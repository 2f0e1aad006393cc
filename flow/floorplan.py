"""Floorplan regions and shell lock of the LFE5U-85F, applied as a nextpnr-ecp5 pre-place script."""

import json
import os
import re

# REGIONS
# Tile rectangles (x0, y0, x1, y1), both corners included. The logic tiles span X 2 to 124 and
# Y 2 to 93, with block RAM rows at Y 22, 46, 70 and 82. Y grows towards the bottom bank.
# Regions of different units may overlap. Only the lookup rectangle is kept free of the shell.
LOOKUP = [(50, 37, 76, 57)]
OUTSIDE = [(2, 2, 124, 36), (2, 58, 124, 93), (2, 37, 49, 57), (77, 37, 124, 57)]
REGIONS = {
    "lookup": LOOKUP,
    "mac3": [(2, 2, 30, 30)],
    "mac2": [(2, 31, 30, 47)],
    "mac0": [(2, 48, 30, 72)],
    "mac1": [(2, 73, 30, 93)],
    "mac5": [(96, 2, 124, 30)],
    "mac4": [(96, 31, 124, 47)],
    "mac6": [(96, 48, 124, 72)],
    "mac7": [(96, 73, 124, 93)],
    "left": [(2, 2, 62, 36), (2, 37, 49, 57), (2, 58, 62, 93)],
    "right": [(63, 2, 124, 36), (77, 37, 124, 57), (63, 58, 124, 93)],
    "sram": [(30, 2, 96, 24)],
    "host": [(20, 70, 100, 93)],
    "shared": OUTSIDE,
}

# Only logic cells are held to regions. The static placer of nextpnr-ecp5 0.11.1 never finishes
# legalising this design when flip-flops, block RAM or distributed RAM are held as well (see the
# floorplan run record), so those follow the logic they connect to.
FABRIC = {"TRELLIS_COMB"}

INSTANCES = {"u_ingress", "u_egress", "u_sram", "u_host", "u_lookup"}
PORT_UNIT = re.compile(r"^(g_port\[(\d)\]\.u_mac)\.")
BLOCK_PORT = re.compile(r"^(u_ingress|u_egress)\.g_port\[(\d)\]\.")
FEED_CELL = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB([01])$")


def unit_of(key):
    """Lock unit of a cell key: a top-level instance, one MAC, or 'top' for the glue and pins."""
    match = PORT_UNIT.match(key)
    if match:
        return match[1]
    instance = key.split(".", 1)[0]
    return instance if instance in INSTANCES else "top"


def region_of(key):
    match = PORT_UNIT.match(key)
    if match:
        return "mac" + match[2]
    match = BLOCK_PORT.match(key)
    if match:
        return "left" if int(match[2]) < 4 else "right"
    unit = unit_of(key)
    return {"u_lookup": "lookup", "u_ingress": "shared", "u_egress": "shared",
            "u_sram": "sram", "u_host": "host"}.get(unit)


def net_name(cell, port):
    for item in cell.ports:
        if item.first == port:
            net = item.second.net
            return None if net is None else net
    return None


def move_to_m(ctx, cell, net):
    """Feed a flop from its M input instead of DI, as the packer does for an unpaired flop."""
    has_m = False
    for item in cell.ports:
        if str(item.first) == "M":
            has_m = True
    if not has_m:
        cell.addInput("M")
    net_id = str(net.name)
    ctx.disconnectPort(str(cell.name), "DI")
    ctx.connectPort(net_id, str(cell.name), "M")
    cell.setParam("SD", "0")


def cell_keys(ctx):
    """Map every cell to a name that does not depend on the packer's own numbering.

    Carry feed cells that the packer inserts are numbered in packing order, which changes with
    the lookup engine. Each one is named after the chain cell it extends instead.
    """
    keys = {}
    feeds = {}
    for name, cell in ctx.cells:
        match = FEED_CELL.match(name)
        if match:
            feeds.setdefault(name[:name.index("$CCU2_COMB")], {})[int(match[1])] = cell
        else:
            keys[name] = name
    for group, halves in feeds.items():
        anchor = None
        if 0 in halves:
            net = net_name(halves[0], "FCI")
            if net is not None and net.driver.cell is not None and net.driver.cell.name in keys:
                anchor = "after:" + net.driver.cell.name
        if anchor is None and 1 in halves:
            net = net_name(halves[1], "FCO")
            if net is not None:
                for user in net.users:
                    if user.cell is not None and user.cell.name in keys:
                        anchor = "before:" + user.cell.name
                        break
        if anchor is None:
            raise RuntimeError(f"carry feed cell {group} has no named neighbour")
        for half, cell in halves.items():
            keys[cell.name] = f"{anchor}${half}"
    return keys


def carry_chains(ctx):
    """Cells joined by carry nets, as lists of cell names."""
    parent = {}

    def root(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB":
            continue
        net = net_name(cell, "FCO")
        if net is None:
            continue
        for user in net.users:
            if user.cell is not None and str(user.port) == "FCI":
                parent[root(user.cell.name)] = root(name)
    chains = {}
    for name in parent:
        chains.setdefault(root(name), []).append(name)
    return list(chains.values())


def key_unit(key):
    return unit_of(key.split(":", 1)[1] if key.startswith(("after:", "before:")) else key)


def key_region(key):
    return region_of(key.split(":", 1)[1] if key.startswith(("after:", "before:")) else key)


def fixed_site(cell):
    """Site given by the pin file, which the placer binds itself."""
    for item in cell.attrs:
        if item.first == "BEL":
            return str(item.second)
    return None


def read_lock(folder):
    sites = {}
    for file_name in sorted(os.listdir(folder)):
        if not file_name.endswith(".lock"):
            continue
        for line in open(os.path.join(folder, file_name)):
            if line.startswith("#") or not line.strip():
                continue
            key, bel = line.rstrip("\n").rsplit(" ", 1)
            sites[key] = (file_name[:-len(".lock")], bel)
    return sites


# Memory name of a block RAM cell, the same for a Yosys-mapped memory ("mem.0.1") and an
# ebr_ram instance ("u_mem.g_slice[1].ram" or "u_mem.g_deep_slice[1].ram").
MAPPED_RAM = re.compile(r"^(.*?)\.(\w+)\.0\.(\d+)$")
EBR_RAM = re.compile(r"^(.*?)\.u_(\w+)\.g_(?:deep_)?slice\[(\d+)\]\.ram$")


def memory_name(key):
    match = EBR_RAM.match(key) or MAPPED_RAM.match(key)
    return f"{match[1]}.{match[2]}.{match[3]}" if match else key


def ram_group(key):
    match = BLOCK_PORT.match(key)
    return match[0] if match else unit_of(key)


def assign_block_ram(ctx, keys, sites, free_unit):
    """Bind every block RAM of the free unit to a site its old lock gave the unit's block RAMs."""
    old = {memory_name(key): bel for key, (unit, bel) in sites.items()
           if unit == free_unit and "/EBR" in bel}
    cells = []
    for name, cell in ctx.cells:
        if cell.type == "DP16KD" and key_unit(keys[name]) == free_unit and cell.bel is None:
            cells.append((keys[name], cell))
    cells.sort(key=lambda item: item[0])
    assigned, waiting = {}, []
    for key, cell in cells:
        bel = old.pop(memory_name(key), None)
        if bel is None:
            waiting.append((key, cell))
        else:
            assigned[key] = (cell, bel)
    # Memories that changed name take the sites left in their port group, in name order
    left = sorted(old.items())
    for key, cell in waiting:
        group = [item for item in left if ram_group(item[0]) == ram_group(key)] or left
        if not group:
            raise RuntimeError(f"no block RAM site left in the old lock of {free_unit} for {key}")
        item = group[0]
        left.remove(item)
        assigned[key] = (cell, item[1])
    for key, (cell, bel) in assigned.items():
        cell.setAttr("BEL", bel)
    return {key: bel for key, (cell, bel) in assigned.items()}


def apply(ctx):
    # FLOORPLAN_FREE names a shell unit placed again, FLOORPLAN_VARIANT the units never locked
    out = os.environ["FLOORPLAN_OUT"]
    lock_folder = os.environ.get("FLOORPLAN_LOCK", "")
    free_unit = os.environ.get("FLOORPLAN_FREE", "")
    variant_units = set(os.environ.get("FLOORPLAN_VARIANT", "").split())
    os.makedirs(out, exist_ok=True)

    # REGION CREATION
    for name, rectangles in REGIONS.items():
        x0, y0, x1, y1 = rectangles[0]
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        if len(rectangles) > 1:
            for bel in ctx.getBels():
                location = ctx.getBelLocation(bel)
                if any(ax0 <= location.x <= ax1 and ay0 <= location.y <= ay1
                       for ax0, ay0, ax1, ay1 in rectangles[1:]):
                    ctx.addBelToRegion(name, bel)

    # LOCK
    keys = cell_keys(ctx)
    sites = read_lock(lock_folder) if lock_folder else {}
    bound = {}
    total = {}
    missing = []
    for name, cell in ctx.cells:
        key = keys[name]
        unit = key_unit(key)
        if unit in variant_units or unit == free_unit:
            continue
        total[unit] = total.get(unit, 0) + 1
        if not lock_folder:
            continue
        if key not in sites:
            missing.append(key)
            continue
        bel = sites[key][1]
        pinned = fixed_site(cell)
        if pinned is not None:
            if pinned != bel:
                missing.append(f"{key} (pin file gives {pinned})")
                continue
            bound[unit] = bound.get(unit, 0) + 1
            continue
        if cell.bel is not None:
            if str(cell.bel) == bel:
                bound[unit] = bound.get(unit, 0) + 1
            else:
                missing.append(f"{key} (packed at {cell.bel})")
            continue

        # The site is given as a BEL attribute, as the pin file does, and the placer binds it
        # at user strength. Binding it here instead crashed the annealing refinement of 0.11.1
        # on an occupied site.
        cell.setAttr("BEL", bel)
        bound[unit] = bound.get(unit, 0) + 1

    # BLOCK RAM OF THE UNIT PLACED AGAIN
    # The static placer of 0.11.1 did not legalise the egress block's block RAMs when that unit
    # alone was placed again (overlap stuck at 25 % after 1,000 iterations), so the block RAMs of
    # the free unit are given sites here: each takes the site its memory had in the unit's old
    # lock, matched by memory name, then by port group and name order.
    ebr_sites = assign_block_ram(ctx, keys, sites, free_unit) if lock_folder and free_unit else {}

    # PAIRED LUTS AND FLIP-FLOPS
    # The packer pairs a flip-flop with the LUT that drives its DI, and the placers move the pair
    # as one cluster. Where one half is locked and the other belongs to an unlocked unit, the
    # unlocked half gets the other site of the same slice half. Left free, it drags the locked
    # half away (HeAP) or aborts the static placer's annealing refinement on a bound site.
    in_chain = {name for chain in carry_chains(ctx) for name in chain}
    unlocked = variant_units | {free_unit}
    # Sites of the unit being placed again are free, so its old lock claims none
    claimed = {bel for unit, bel in sites.values() if unit not in unlocked}
    paired = {}
    pair_conflicts = []
    for name, cell in ctx.cells if lock_folder else []:
        net = net_name(cell, "DI") if cell.type == "TRELLIS_FF" else None
        # The constant drivers feed every flop with a tied input and are never paired with one
        if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB" \
                or str(net.driver.port) != "F" or net.driver.cell.name.startswith("$PACKER_"):
            continue
        driver = net.driver.cell
        flop_locked = key_unit(keys[name]) not in unlocked
        lut_locked = key_unit(keys[driver.name]) not in unlocked
        if flop_locked == lut_locked:
            continue
        if flop_locked:
            locked_cell, free_cell, site = cell, driver, sites.get(keys[name], (None, ""))[1]
            target = site.replace(".FF", ".K")
        else:
            locked_cell, free_cell, site = driver, cell, sites.get(keys[driver.name], (None, ""))[1]
            target = site.replace(".K", ".FF")
        if not site or target in claimed or free_cell.name in in_chain or "$DPRAM_COMB" in free_cell.name \
                or fixed_site(free_cell) is not None:
            pair_conflicts.append(f"{free_cell.name} beside {locked_cell.name} at {site or 'no site'}")
            continue
        free_cell.setAttr("BEL", target)
        claimed.add(target)
        paired[free_cell.name] = target

    # REGION CONSTRAINTS
    # Carry chains and distributed RAM are placed as clusters and stay unconstrained for the same
    # reason. They follow the rest of their logic.
    constrained = {}
    for name, cell in ctx.cells:
        region = key_region(keys[name])
        if region is None or cell.type not in FABRIC or cell.bel is not None or name in in_chain \
                or "$DPRAM_COMB" in name or name in paired:
            continue
        ctx.constrainCellToRegion(name, region)
        constrained[name] = region

    json.dump({"regions": REGIONS, "constrained": constrained, "keys": keys, "block_ram": ebr_sites,
               "lock": lock_folder, "free": free_unit, "variant_units": sorted(variant_units),
               "bound": bound, "total": total, "missing": missing, "paired": paired,
               "pair_conflicts": pair_conflicts},
              open(os.path.join(out, "floorplan.json"), "w"))
    if lock_folder:
        lines = [f"{unit}: {bound.get(unit, 0)} of {total[unit]} bound" for unit in sorted(total)]
        lines.append(f"shell: {sum(bound.values())} of {sum(total.values())} bound")
        lines += [f"variant unit {unit}: placed in its regions, not locked" for unit in sorted(variant_units)]
        if free_unit:
            lines.append(f"free unit {free_unit}: placed in its regions, not locked")
        if free_unit:
            lines.append(f"free unit {free_unit}: {len(ebr_sites)} block RAMs on the sites of its old lock")
        lines.append(f"unlocked cells held beside a locked pair half: {len(paired)}")
        lines.append(f"pairs that cannot be held: {len(pair_conflicts)}")
        lines += [f"pair conflict: {line}" for line in pair_conflicts[:20]]
        with open(os.path.join(out, "lock_bound.txt"), "w") as report:
            report.writelines(line + "\n" for line in lines)
        for line in lines:
            print("Info: lock " + line)
        if missing or sum(bound.values()) != sum(total.values()):
            shown = ", ".join(missing[:5])
            raise RuntimeError(f"{len(missing)} shell cells have no locked site (first: {shown}); "
                               "place the changed unit again with make replace-unit")
        if pair_conflicts:
            raise RuntimeError(f"{len(pair_conflicts)} LUT and flip-flop pairs cross the lock boundary "
                               f"and cannot be held (first: {pair_conflicts[0]})")
    print(f"Info: {len(constrained)} cells constrained to {len(REGIONS)} regions")


if __name__ == "__main__" or "ctx" in globals():
    apply(ctx)
