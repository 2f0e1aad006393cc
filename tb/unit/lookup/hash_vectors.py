import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import hash_constants  # noqa: E402

rng = random.Random(7)
cases = [(0, 0), (0xFFFFF, 0), (0, 0xFFFFF), (0xFFFFF, 0xFFFFF)]
cases += [(1 << bit, rng.randrange(1 << 20)) for bit in range(20)]
cases += [(rng.randrange(1 << 20), 1 << bit) for bit in range(20)]
cases += [(rng.randrange(1 << 20), rng.choice([0, rng.randrange(1 << 20)])) for _ in range(256)]

with open(sys.argv[1], "w") as out:
    for label, seed in cases:
        hashes = [hash_constants.bucket_hash(which, label, seed) for which in range(2)]
        out.write(f"{label:05x} {seed:05x} {hashes[0]:05x} {hashes[1]:05x}\n")
