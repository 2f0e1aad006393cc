import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

import frames


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(frames.fcs(b"123456789"), (0xCBF43926).to_bytes(4, "little"))

    def test_residue(self):
        # CRC over a frame and its FCS leaves the fixed Ethernet residue
        frame = frames.with_fcs(bytes(range(60)))
        state = 0xFFFFFFFF
        for byte in frame:
            state ^= byte
            for _ in range(8):
                state = state >> 1 ^ (0xEDB88320 if state & 1 else 0)
        self.assertEqual(state, 0xDEBB20E3)

    def test_fcs_check(self):
        frame = frames.with_fcs(bytes(60))
        self.assertTrue(frames.fcs_ok(frame))
        self.assertFalse(frames.fcs_ok(frames.corrupt_fcs(frame)))


class BuilderTest(unittest.TestCase):
    def test_label_entry(self):
        self.assertEqual(frames.label_entry(0xABCDE, tc=5, bottom=True, ttl=0x40).hex(), "abcdeb40")
        self.assertEqual(frames.parse_label(bytes.fromhex("abcdeb40")), (0xABCDE, 5, 1, 0x40))

    def test_stack_sets_bottom_on_last(self):
        stack = frames.label_stack([1, 2, (3, 7, 9)], tc=2, ttl=64)
        bits = [frames.parse_label(stack[i:i + 4]) for i in range(0, 12, 4)]
        self.assertEqual(bits, [(1, 2, 0, 64), (2, 2, 0, 64), (3, 7, 1, 9)])

    def test_lengths(self):
        for length in (64, 65, 100, 1536, 1600):
            self.assertEqual(len(frames.mpls_frame(1, 2, [5, 6], length)), length)
            self.assertEqual(len(frames.ip_frame(1, 2, length, vlan=(5, 1))), length)
        self.assertEqual(len(frames.build_frame(1, 2, 0x0800, b"", length=40)), 40)

    def test_vlan_header(self):
        header = frames.ethernet_header(0x010203040506, 0x0A0B0C0D0E0F, 0x8847, (100, 5))
        self.assertEqual(header.hex(), "0102030405060a0b0c0d0e0f8100a0648847")

    def test_ipv4_checksum(self):
        packet = frames.ipv4(0x0A000001, 0x0A000002, bytes(8))
        self.assertEqual(frames.ipv4_checksum(packet[:20]), 0)


if __name__ == "__main__":
    unittest.main()
