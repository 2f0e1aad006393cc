import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

import hash_constants
import tables
from tables import TableDesc


class ResultTest(unittest.TestCase):
    def test_codes(self):
        self.assertEqual(tables.result_next(5), 0x4005)
        self.assertEqual(tables.result_terminate(3, 0x1FF), 0x87FF)
        self.assertEqual(tables.result_drop(0xABC), 0xCABC)

    def test_descriptor_layout(self):
        desc = TableDesc(base=0xFFFFF, size=0x100000, seed=0x12345, valid=True)
        self.assertEqual(desc.pack(), 1 << 61 | 0x12345 << 41 | 0x100000 << 20 | 0xFFFFF)


class DirectTest(unittest.TestCase):
    def test_slots(self):
        sram = tables.Sram()
        table = tables.DirectTable(TableDesc(base=0xFFFFE, size=100), sram)
        self.assertEqual(table.set(4, 0x8001), [(0x00000, 0x8001)])
        self.assertEqual(table.set(5, 0x4002), [(0x00000, 0x4002 << 18 | 0x8001)])
        self.assertEqual(table.set(1, 0xC003), [(0xFFFFE, 0xC003 << 18)])
        self.assertEqual(table.lookup(4), 0x8001)
        self.assertEqual(table.lookup(5), 0x4002)
        self.assertEqual(table.lookup(0), 0)
        self.assertIsNone(table.lookup(100))
        with self.assertRaises(ValueError):
            table.set(100, 0x8000)


class HashTest(unittest.TestCase):
    def test_seed_zero_is_a_bijection(self):
        for which in range(2):
            values = {hash_constants.bucket_hash(which, x, 0) for x in range(0, 1 << 20, 997)}
            self.assertEqual(len(values), len(range(0, 1 << 20, 997)))

    def test_every_seed_gives_full_rank(self):
        rng = random.Random(3)
        seeds = [0, 0xFFFFF] + [1 << bit for bit in range(20)] + [rng.getrandbits(20) for _ in range(3000)]
        for seed in seeds:
            for which in range(2):
                self.assertEqual(hash_constants.rank(hash_constants.row_masks(which, seed)), 20,
                                 f"seed {seed:05x}, hash {which}")

    def test_rank_check_catches_the_old_construction(self):
        # Before, SEEDED was drawn at random like BASE, and most seeds lost rank
        old = [hash_constants._matrix(0x2545F491 + 0x6C8E9CF5 * k) for k in range(2)]
        rng = random.Random(3)
        short = 0
        for seed in [rng.getrandbits(20) for _ in range(200)]:
            masks = [[hash_constants.BASE[k][j] ^ (seed & old[k][j]) for j in range(20)] for k in range(2)]
            short += min(hash_constants.rank(m) for m in masks) < 20
        self.assertGreater(short, 100)

    def test_every_seed_bit_changes_a_hash(self):
        for bit in range(20):
            changed = [hash_constants.row_masks(k, 0) != hash_constants.row_masks(k, 1 << bit) for k in range(2)]
            self.assertTrue(any(changed), f"seed bit {bit} changes neither hash")

    def test_seeded_stage_is_linear(self):
        rng = random.Random(1)
        for _ in range(50):
            a, b, seed = rng.getrandbits(20), rng.getrandbits(20), rng.getrandbits(20)
            for which in range(2):
                self.assertEqual(hash_constants.seeded_stage(which, a ^ b, seed),
                                 hash_constants.seeded_stage(which, a, seed) ^ hash_constants.seeded_stage(which, b, seed))

    def test_bucket_hash_is_not_linear(self):
        rng = random.Random(1)
        broken = 0
        for _ in range(50):
            a, b, seed = rng.getrandbits(20), rng.getrandbits(20), rng.getrandbits(20)
            for which in range(2):
                broken += (hash_constants.bucket_hash(which, a ^ b, seed)
                           != hash_constants.bucket_hash(which, a, seed) ^ hash_constants.bucket_hash(which, b, seed)
                           ^ hash_constants.bucket_hash(which, 0, seed))
        self.assertGreater(broken, 90)

    def test_fast_hash_matches_constants(self):
        rng = random.Random(2)
        for _ in range(12):
            seed = rng.getrandbits(20)
            for _ in range(250):
                label, which = rng.getrandbits(20), rng.randrange(2)
                self.assertEqual(tables.bucket_hash(which, label, seed), hash_constants.bucket_hash(which, label, seed))
                self.assertEqual(tables.linear_hash(which, label, seed), hash_constants.seeded_stage(which, label, seed))

    def test_fast_hash_matches_constants_at_corners(self):
        for seed in (0, 0xFFFFF, 0x80001):
            for which in range(2):
                for label in [0, 0xFFFFF] + [1 << bit for bit in range(20)] + [0xFFFFF ^ 1 << bit for bit in range(20)]:
                    self.assertEqual(tables.bucket_hash(which, label, seed),
                                     hash_constants.bucket_hash(which, label, seed))

    def test_buckets_in_own_halves(self):
        desc = TableDesc(base=0xFFF00, size=0x80, seed=0x5A5A5)
        for label in range(0, 1 << 20, 4099):
            first, second = tables.bucket_addresses(desc, label)
            self.assertTrue((first - desc.base) % (1 << 20) < 0x80)
            self.assertTrue(0x80 <= (second - desc.base) % (1 << 20) < 0x100)


class CuckooTest(unittest.TestCase):
    def fill(self, size, seed, labels_seed, max_moves=None):
        sram = tables.Sram()
        desc = TableDesc(base=0x300, size=size, seed=seed)
        table = tables.HashedTable(desc, sram)
        rng = random.Random(labels_seed)
        return table, sram, desc, rng

    def test_invariant_after_every_write(self):
        """Replay every insertion word by word on a copy and look every key up after each write."""
        longest = 0
        for trial in range(6):
            table, sram, desc, rng = self.fill(16, 0x1000 * trial + 7, trial)
            observed = tables.Sram()
            present = {}
            for _ in range(200):
                label = rng.getrandbits(20)
                result = tables.result_terminate(rng.randrange(8), rng.randrange(512))
                try:
                    writes = table.insert(label, result)
                except tables.TableFull:
                    break
                longest = max(longest, table.last_moves)
                for address, word in writes:
                    observed.write(address, word)
                    for key, value in present.items():
                        self.assertEqual(tables.hashed_read(observed, desc, key), value,
                                         f"key {key:#x} lost after write to {address:#x}")
                present[label] = result
                self.assertEqual(observed.words, sram.words)
                self.assertEqual(tables.hashed_read(observed, desc, label), result)
        self.assertGreater(longest, 1, "no insertion moved a chain, so the test proved little")

    def test_update_in_place_and_delete(self):
        table, sram, desc, rng = self.fill(8, 3, 3)
        writes = table.insert(0x12345, 0x8001)
        self.assertEqual(len(writes), 1)
        again = table.insert(0x12345, 0x8002)
        self.assertEqual(again, [(writes[0][0], 0x12345 << 16 | 0x8002)])
        self.assertEqual(table.lookup(0x12345), 0x8002)
        self.assertEqual(table.delete(0x12345), [(writes[0][0], 0)])
        self.assertEqual(table.lookup(0x12345), 0)

    def test_bucket_zero_wins(self):
        sram = tables.Sram()
        desc = TableDesc(base=0, size=4, seed=0)
        first, second = tables.bucket_addresses(desc, 9)
        sram.write(first, 9 << 16 | 0x8001)
        sram.write(second, 9 << 16 | 0x8002)
        self.assertEqual(tables.hashed_read(sram, desc, 9), 0x8001)
        sram.write(first, 9 << 16)
        self.assertEqual(tables.hashed_read(sram, desc, 9), 0x8002)

    def test_full_table_raises(self):
        table, sram, desc, rng = self.fill(4, 11, 5)
        with self.assertRaises(tables.TableFull):
            for _ in range(9):
                table.insert(rng.getrandbits(20), 0x8000)


if __name__ == "__main__":
    unittest.main()


class SeedTest(unittest.TestCase):
    """Three labels that share both buckets under one seed must fit under another."""

    SIZE = 256

    def crowded_labels(self, seed):
        desc = TableDesc(base=0, size=self.SIZE, seed=seed)
        groups = {}
        for label in range(1 << 20):
            groups.setdefault(tables.bucket_addresses(desc, label), []).append(label)
            if len(groups[tables.bucket_addresses(desc, label)]) == 3:
                return groups[tables.bucket_addresses(desc, label)]
        self.fail("no three labels share both buckets")

    def insert_all(self, seed, labels):
        table = tables.HashedTable(TableDesc(base=0, size=self.SIZE, seed=seed), tables.Sram())
        try:
            for label in labels:
                table.insert(label, tables.result_terminate(1, 2))
        except tables.TableFull:
            return False
        return all(table.lookup(label) == tables.result_terminate(1, 2) for label in labels)

    def test_new_seed_separates_a_crowded_triple(self):
        first = 0x2A5C3
        labels = self.crowded_labels(first)
        self.assertFalse(self.insert_all(first, labels))
        second = 0x5B1E7
        self.assertTrue(self.insert_all(second, labels))

    def test_constant_seed_would_keep_the_collision(self):
        # A seed that only XORs a constant into each index moves both buckets of
        # every label by the same amount, so the three still share two buckets.
        first = 0x2A5C3
        labels = self.crowded_labels(first)
        desc = TableDesc(base=0, size=self.SIZE, seed=first)
        mask = self.SIZE - 1
        for offset in (0x11, 0x7E, 0xC3):
            moved = {((a + offset) & mask, (b - self.SIZE + offset) & mask)
                     for a, b in (tables.bucket_addresses(desc, label) for label in labels)}
            self.assertEqual(len(moved), 1)
