import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402
import lock_write  # noqa: E402


def tiles_of(ctx, bel_type):
    tiles = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == bel_type:
            location = ctx.getBelLocation(bel)
            tiles.setdefault((location.x, location.y), []).append(bel)
    return tiles


def try_site(ctx, cell, bel, strength, partner=None):
    """Move a placed cell to a free site and keep it there if the slice stays legal."""
    if not ctx.checkBelAvail(bel):
        return False
    if partner is not None and not partner(bel):
        return False
    old_bel = cell.bel
    ctx.unbindBel(old_bel)
    ctx.bindBel(bel, cell, strength)
    if ctx.isBelLocationValid(bel, False):
        return True
    ctx.unbindBel(bel)
    ctx.bindBel(old_bel, cell, strength)
    return False


def hold_flops(ctx, keys, lock_units, strength):
    """Bind every shell flop placed outside its unit's region to a free site inside it.

    The flop first tries the slice of the LUT that drives it, then the free flop sites of its
    region in rings around that LUT. A flop that leaves the LUT beside it is fed from M.
    """
    regions = {name: rectangles for name, rectangles in floorplan.REGIONS.items()}
    tiles = tiles_of(ctx, "TRELLIS_FF")
    logic_sites = {str(bel): bel for sites in tiles_of(ctx, "TRELLIS_COMB").values() for bel in sites}

    # A flop that the packer pairs with an engine LUT gets that LUT beside it in every variant
    # run, so the logic site of its slice half must stay clear of the shell.
    def engine_room(bel):
        holder = ctx.getBoundBelCell(logic_sites[str(bel).replace(".FF", ".K")])
        return holder is None or floorplan.key_unit(keys[holder.name]) not in lock_units

    moved, kept = [], []
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or cell.bel is None or floorplan.fixed_site(cell) is not None:
            continue
        key = keys[name]
        if floorplan.key_unit(key) not in lock_units:
            continue
        region = floorplan.key_region(key)
        if region is None:
            continue
        rectangles = regions[region]
        location = ctx.getBelLocation(cell.bel)
        if any(x0 <= location.x <= x1 and y0 <= location.y <= y1 for x0, y0, x1, y1 in rectangles):
            continue

        net = floorplan.net_name(cell, "DI")
        driver = None if net is None else net.driver.cell
        if driver is None or driver.bel is None or driver.name.startswith("$PACKER_"):
            net = floorplan.net_name(cell, "M")
            driver = None if net is None else net.driver.cell
        anchor = ctx.getBelLocation(driver.bel) if driver is not None and driver.bel is not None else location
        pair = floorplan.net_name(cell, "DI")
        partner = None
        if pair is not None and pair.driver.cell is not None and pair.driver.cell.type == "TRELLIS_COMB" \
                and floorplan.key_unit(keys[pair.driver.cell.name]) not in lock_units:
            partner = engine_room
        old_bel = str(cell.bel)

        # Beside the driving LUT, keeping DI
        placed = None
        if driver is not None and driver.bel is not None and ".K" in str(driver.bel) \
                and floorplan.net_name(cell, "DI") is not None \
                and any(x0 <= anchor.x <= x1 and y0 <= anchor.y <= y1 for x0, y0, x1, y1 in rectangles):
            beside = str(driver.bel).replace(".K", ".FF")
            for bel in tiles.get((anchor.x, anchor.y), []):
                if str(bel) == beside and try_site(ctx, cell, bel, strength):
                    placed = bel

        # Nearest free flop site of the region, fed from M
        if placed is None:
            if floorplan.net_name(cell, "DI") is not None:
                floorplan.move_to_m(ctx, cell, floorplan.net_name(cell, "DI"))
            for radius in range(0, 130):
                for dx in range(-radius, radius + 1):
                    for dy in {radius - abs(dx), abs(dx) - radius}:
                        x, y = anchor.x + dx, anchor.y + dy
                        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles):
                            continue
                        for bel in tiles.get((x, y), []):
                            if try_site(ctx, cell, bel, strength, partner):
                                placed = bel
                                break
                        if placed is not None:
                            break
                    if placed is not None:
                        break
                if placed is not None:
                    break
        if placed is None:
            kept.append(f"{name} at {old_bel}")
        else:
            moved.append(f"{name} from {old_bel} to {placed}")
    return moved, kept



# HOLD AND REWRITE
# Run after flow/floorplan_check.py as a second --pre-route script, with LOCK_OUT set. The
# flops are moved once the placement has passed the region checks, and the lock that the check
# wrote is written again from the moved placement. Not used by the default flow, because on the
# lock of 1019282 it cost both variants core_clk slack (run record "Lookup rectangle sites and a
# flop binding trial").
if "ctx" in globals():
    out = os.environ["LOCK_OUT"]
    only = set(os.environ.get("LOCK_UNITS", "").split())
    variant_units = set(os.environ.get("FLOORPLAN_VARIANT", "").split())
    os.makedirs(out, exist_ok=True)

    keys = floorplan.cell_keys(ctx)
    lock_units = set()
    for name, cell in ctx.cells:
        lock_units.add(floorplan.key_unit(keys[name]))
    lock_units -= variant_units
    if only:
        lock_units &= only
    moved, kept = hold_flops(ctx, keys, lock_units, STRENGTH_WEAK)
    with open(os.path.join(out, "flops_held.txt"), "w") as report:
        report.write(f"flops moved into their region: {len(moved)}\n")
        report.write(f"flops left outside their region: {len(kept)}\n")
        report.writelines(f"moved: {line}\n" for line in moved)
        report.writelines(f"kept: {line}\n" for line in kept)
    print(f"Info: lock flops moved into their region: {len(moved)}, left outside: {len(kept)}")

    lock_write.write(ctx)
