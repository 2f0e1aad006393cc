"""Pre-place script that places several shell units again at once (nextpnr --pre-place script)."""

import os
import sys

sys.path.insert(0, "flow")
import floorplan  # noqa: E402

# SEVERAL FREE UNITS
# floorplan.py frees one shell unit. Units that change together, such as the eight MAC ports
# that share one netlist, cannot be placed one after another, because each run would find the
# others without a lock. The first unit named is freed as usual, so its block RAMs keep their old
# sites, and the others are passed as units that are never locked while the lock is applied.
# The environment is restored afterwards, so the lock is written for every named unit.
units = os.environ.get("FLOORPLAN_FREE", "").split()
variant = os.environ.get("FLOORPLAN_VARIANT", "")
out = os.environ["FLOORPLAN_OUT"]

os.environ["FLOORPLAN_FREE"] = units[0] if units else ""
os.environ["FLOORPLAN_VARIANT"] = " ".join(variant.split() + units[1:])
try:
    floorplan.apply(ctx)  # noqa: F821
finally:
    os.environ["FLOORPLAN_FREE"] = " ".join(units)
    os.environ["FLOORPLAN_VARIANT"] = variant

# The report names every placed-again unit as free, not as a variant unit.
report = os.path.join(out, "lock_bound.txt")
if os.path.exists(report):
    lines = open(report).read().splitlines()
    lines = [f"free unit {line.split()[2][:-1]}: placed in its regions, not locked"
             if line.startswith("variant unit ") and line.split()[2][:-1] in units else line
             for line in lines]
    with open(report, "w") as handle:
        handle.writelines(line + "\n" for line in lines)
