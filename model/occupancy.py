import argparse
import random
import sys
from collections import Counter
from itertools import combinations

import hash_constants
import tables
from tables import TableDesc

LABELS = 1 << 20


def fill(size, seed, labels, max_moves=None, hash_function=tables.bucket_hash):
    """Insert labels in order until one fails. Returns (placed, longest chain, moves per placed label)."""
    desc = TableDesc(base=0, size=size, seed=seed)
    table = tables.HashedTable(desc, tables.Sram(), hash_function)
    longest = 0
    moves = 0
    for count, label in enumerate(labels):
        try:
            table.insert(label, tables.result_terminate(0, 1), max_moves)
        except tables.TableFull:
            return count, longest, moves / max(count, 1)
        longest = max(longest, table.last_moves)
        moves += table.last_moves
    return None, longest, moves / max(len(labels), 1)


def random_labels(seed, count):
    return random.Random(seed).sample(range(LABELS), count)


def plan(name, size, seed):
    if name == "random":
        return random_labels(seed * 7919 + size, min(LABELS, 2 * size + 1))
    if name == "consecutive":
        return list(range(16, 16 + min(LABELS - 16, 2 * size + 1)))
    if name == "low_bits":
        # every label ends in 0x2A, as when the low bits name a service
        return [i << 8 | 0x2A for i in range(LABELS >> 8)][:2 * size + 1]
    raise ValueError(name)


def occupancy(sizes, seeds, plans, max_moves, hash_function=tables.bucket_hash):
    rows = []
    for size in sizes:
        for name in plans:
            loads = []
            exhausted = []
            longest = 0
            moves = []
            unfilled = 0
            for seed in seeds:
                labels = plan(name, size, seed)
                placed, chain, average = fill(size, seed, labels, max_moves, hash_function)
                longest = max(longest, chain)
                moves.append(average)
                if placed is None:
                    unfilled += 1
                    exhausted.append(len(labels))
                else:
                    loads.append(placed / (2 * size))
            summary = (min(loads), sum(loads) / len(loads), max(loads)) if loads else None
            rows.append((size, name, summary, longest, sum(moves) / len(moves), unfilled, exhausted))
    return rows


def rank(vectors):
    basis = []
    for vector in vectors:
        for row in basis:
            vector = min(vector, vector ^ row)
        if vector:
            basis.append(vector)
    return len(basis)


def kernel(which, seed, bits):
    """Basis of the labels that hash to zero in the low bits, by Gaussian elimination."""
    mask = (1 << bits) - 1
    rows = [(tables.linear_hash(which, 1 << i, seed) & mask, 1 << i) for i in range(20)]
    basis = []
    out = []
    for image, label in rows:
        for row_image, row_label in basis:
            if image ^ row_image < image:
                image ^= row_image
                label ^= row_label
        if image:
            basis.append((image, label))
        else:
            out.append(label)
    return out


def sub_tables(size, seed):
    """Labels split into cosets of ker(h0) + ker(h1) under the linear hashes. Each coset only meets its own block of buckets."""
    bits = size.bit_length() - 1
    joint = rank(kernel(0, seed, bits) + kernel(1, seed, bits))
    first = rank(kernel(0, seed, bits))
    return 1 << (20 - joint), 1 << (joint - first)


def colliding_pairs(labels, size, hash_of):
    buckets = {}
    for label in labels:
        buckets.setdefault(hash_of(label) & (size - 1), []).append(label)
    return {pair for group in buckets.values() for pair in combinations(sorted(group), 2)}


def seed_effect(size, count, seeds, constant, hash_function=tables.bucket_hash):
    """Pairs of labels that share a first-half bucket under two seeds, and under a seed that only XORs a constant."""
    labels = random_labels(12345, count)
    first = colliding_pairs(labels, size, lambda x: hash_function(0, x, seeds[0]))
    second = colliding_pairs(labels, size, lambda x: hash_function(0, x, seeds[1]))
    shifted = colliding_pairs(labels, size, lambda x: hash_function(0, x, seeds[0]) ^ constant)
    return len(first), len(second), len(first & second), len(shifted), len(first & shifted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sizes", type=int, nargs="+", default=[256, 4096, 65536], help="words per half")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--plans", nargs="+", default=["random", "consecutive", "low_bits"])
    parser.add_argument("--max-moves", type=int, default=None)
    parser.add_argument("--linear", action="store_true", help="seeded XOR stage only, without the S-box and MIX")
    parser.add_argument("--rank-survey", type=int, metavar="COUNT", help="only count seeded-stage ranks over random seeds")
    args = parser.parse_args()

    if args.rank_survey:
        rng = random.Random(9)
        lowest = Counter()
        for _ in range(args.rank_survey):
            seed = rng.getrandbits(20)
            lowest[min(rank(hash_constants.row_masks(which, seed)) for which in range(2))] += 1
        for value, count in sorted(lowest.items()):
            print(f"lower rank {value}: {count} of {args.rank_survey} seeds")
        return 0
    hash_function = tables.linear_hash if args.linear else tables.bucket_hash

    table_seeds = [random.Random(s).getrandbits(20) for s in args.seeds]
    if args.linear:
        for size in args.sizes:
            blocks = sorted({sub_tables(size, seed) for seed in table_seeds})
            text = ", ".join(f"{count} of 2 x {half}" for count, half in blocks)
            print(f"half {size}: independent sub-tables {text}")
    print(f"{'linear' if args.linear else 'S-box'} hashes, move limit {args.max_moves}")
    for seed in table_seeds:
        ranks = [rank(hash_constants.row_masks(which, seed)) for which in range(2)]
        print(f"seed {seed:05x}: seeded stage rank {ranks[0]} and {ranks[1]}")
    print("| Half (words) | Labels | Load at first failure (min / mean / max) | Longest chain | Moves per insertion | Runs that placed every label |")
    print("|---|---|---|---|---|---|")
    rows = occupancy(args.sizes, table_seeds, args.plans, args.max_moves, hash_function)
    for size, name, summary, longest, moves, unfilled, exhausted in rows:
        loads = "no failure" if summary is None else " / ".join(f"{x:.3f}" for x in summary)
        placed = f"{unfilled} of {len(table_seeds)}" + (f" ({max(exhausted)} labels)" if exhausted else "")
        print(f"| {size} | {name} | {loads} | {longest} | {moves:.2f} | {placed} |")

    print()
    first, second, common, shifted, kept = seed_effect(256, 200, table_seeds[:2], 0x5A, hash_function)
    print(f"200 random labels, half of 256 words, hash 0: seed {table_seeds[0]:05x} gives {first} colliding pairs, "
          f"seed {table_seeds[1]:05x} gives {second}, {common} in common. "
          f"XOR of a constant into the index gives {shifted}, {kept} in common.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
