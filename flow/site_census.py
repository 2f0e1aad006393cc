import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import REGIONS  # noqa: E402

# Only the device is counted, so any small design can be loaded to get the context.
COUNTED = ("DP16KD", "TRELLIS_COMB", "TRELLIS_FF")


def count(ctx):
    sites = {name: dict.fromkeys(COUNTED, 0) for name in REGIONS}
    device = dict.fromkeys(COUNTED, 0)
    for bel in ctx.getBels():
        bel_type = str(ctx.getBelType(bel))
        if bel_type not in device:
            continue
        device[bel_type] += 1
        location = ctx.getBelLocation(bel)
        for name, rectangles in REGIONS.items():
            if any(x0 <= location.x <= x1 and y0 <= location.y <= y1 for x0, y0, x1, y1 in rectangles):
                sites[name][bel_type] += 1
    return {"regions": REGIONS, "sites": sites, "device": device}


# WRITE
# The census goes to a temporary file first, so a failed run leaves no partial census behind.
if "ctx" in globals():
    out = os.environ["SITE_CENSUS_OUT"]
    census = count(ctx)
    with open(out + ".tmp", "w") as handle:
        json.dump(census, handle, indent=1, sort_keys=True)
    os.replace(out + ".tmp", out)
    print(f"Info: site census of {len(census['sites'])} regions written to {out}")
