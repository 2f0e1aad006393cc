import itertools
import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

import occupancy
import tables


class SubTableTest(unittest.TestCase):
    def test_coset_meets_only_its_block(self):
        seed = 0x2265B
        count, half = occupancy.sub_tables(65536, seed)
        self.assertEqual((count, half), (4096, 16))
        basis = occupancy.kernel(0, seed, 16) + occupancy.kernel(1, seed, 16)
        coset = set()
        for bits in itertools.product((0, 1), repeat=len(basis)):
            label = 0x12345
            for bit, vector in zip(bits, basis):
                label ^= vector if bit else 0
            coset.add(label)
        first = {tables.linear_hash(0, x, seed) & 0xFFFF for x in coset}
        second = {tables.linear_hash(1, x, seed) & 0xFFFF for x in coset}
        self.assertEqual((len(coset), len(first), len(second)), (256, 16, 16))

        # The S-box spreads the same coset over 256 buckets in each half
        first = {tables.bucket_hash(0, x, seed) & 0xFFFF for x in coset}
        second = {tables.bucket_hash(1, x, seed) & 0xFFFF for x in coset}
        self.assertEqual((len(first), len(second)), (256, 256))

    def test_fill_stops_at_failure(self):
        placed, longest, _ = occupancy.fill(16, 7, occupancy.random_labels(3, 33))
        self.assertIsNotNone(placed)
        self.assertLessEqual(placed, 32)


if __name__ == "__main__":
    unittest.main()
