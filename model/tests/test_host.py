import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

import host
from engine import ImpositionEntry, PortConfig, RewriteEntry, ROLE_ATTACHMENT
from tables import TableDesc


class SpiTest(unittest.TestCase):
    def test_write(self):
        self.assertEqual(host.spi_write(0x0123, [0xDEADBEEF]).hex(), "020123deadbeef")
        self.assertEqual(host.spi_write(0x0012, [0xF, 0x12345678], fixed=True).hex(), "120012" "0000000f" "12345678")

    def test_read(self):
        self.assertEqual(host.spi_read(0x4001, 2).hex(), "0b400100" + "00" * 8)
        self.assertEqual(host.spi_read(0x0010, 1, fixed=True).hex(), "1b001000" "00000000")
        miso = bytes.fromhex("ffffffff" "4d504c53" "00000001")
        self.assertEqual(host.spi_read_words(miso, 2), [0x4D504C53, 1])

    def test_sram_burst(self):
        program = host.HostProgram()
        program.sram_writes([(0x10, 0xA12345678), (0x11, 0x5), (0x20, 0xFFFFFFFFF)])
        setup = program.phases["setup"]
        self.assertEqual([op[:2] for op in setup], [("SRAM_BURST", 0x10), ("SRAM_BURST", 0x20)])
        sent = host.transactions(setup)
        self.assertEqual([t.mosi.hex() for t in sent], [
            "020011" "00000010",
            "120012" "0000000a" "12345678" "00000000" "00000005",
            "020011" "00000020",
            "120012" "0000000f" "ffffffff",
        ])
        self.assertEqual(sent[1].sck_cycles, 8 * 19)

    def test_merge_and_fence(self):
        ops = [("W", 0x30, 1), ("W", 0x31, 2), ("W", 0x32, 3), ("W", 0x10, 1), ("FENCE",), ("R", 0x8, 5, 0xFFFFFFFF)]
        sent = host.transactions(ops)
        self.assertEqual([t.mosi.hex() for t in sent], [
            "020030" "00000001" "00000002" "00000003",
            "020010" "00000001",
            "020010" "00000001",
            "0b001000" "00000000",
            "0b000800" "00000000",
        ])
        self.assertEqual((sent[3].reads, sent[3].poll_mask), (1, 1))
        unmerged = host.transactions(ops[:3], merge=False)
        self.assertEqual(len(unmerged), 3)

    def test_read_lines(self):
        program = host.HostProgram()
        program.phase = "live"
        program.at_ns(20000)
        program.read_words(host.CMD_READ_FIXED, 0x680C, [(5, host.FULL)])
        program.read_words(host.CMD_READ, 0x0046, [(0, 0)] * 2, keep="peak")
        program.max_check("peak", 0x800, 0x3F00)
        self.assertEqual(program.lines()[2:6], [
            "AT_NS 20000", "READ 1b 680c 1 00000005 ffffffff", "READ 0b 0046 2 00000000 00000000 00000000 00000000 keep=peak",
            "MAX peak 00000800 00003f00",
        ])
        sent = host.transactions(program.phases["live"])
        self.assertEqual([t.mosi.hex() for t in sent], ["1b680c00" "00000000", "0b004600" + "00" * 8])
        self.assertEqual(host.testbench_ns(program.phases["live"]), 20000 + 300 + 6400 + 300 + 9600)
        with self.assertRaises(ValueError):
            program.max_check("nothing", 1, 1)
        with self.assertRaises(ValueError):
            program.read_words(0x03, 0x0050, [(0, 1)])
        program.phase = "setup"
        with self.assertRaises(ValueError):
            program.at_ns(5)

    def test_at_ns_late_is_refused(self):
        ops = [("WAIT_NS", 500), ("AT_NS", 1000), ("W", 0x2, 1), ("AT_NS", 12000)]
        self.assertEqual(host.testbench_ns(ops), 12000)
        late = ops[:3] + [("AT_NS", 6000)]
        with self.assertRaises(ValueError):
            host.testbench_ns(late)
        self.assertEqual(host.shortest_ns(late), 1000 + 56 * 100)

    def test_burst_rate(self):
        # 64 SCK cycles per SRAM word in a long burst, about 156 K words/s at 10 MHz
        words = 1000
        sent = host.spi_sram_words(0, [0] * words)
        cycles = sent[1].sck_cycles - 24
        self.assertEqual(cycles / words, 64)


class RegisterTest(unittest.TestCase):
    def test_entry_writes(self):
        program = host.HostProgram()
        program.port_config(5, PortConfig(role=ROLE_ATTACHMENT, top_table=3, mac=0x123456789ABC))
        program.descriptor(7, TableDesc(base=0x12345, size=0x800, seed=0xABCDE))
        program.rewrite(2, 0x1FF, RewriteEntry(dst_mac=0x0A0B0C0D0E0F, vlan_enable=True, vid=5))
        entry = ImpositionEntry(labels=(1, 2), egress_port=1, rewrite_index=2, counter_index=3)
        program.imposition(6, 0x7F, entry)
        self.assertEqual(program.lines()[1:], [
            "W 0150 00000303", "W 0151 56789abc", "W 0152 00001234", "W 0154 00000000",
            "W 0020 00000007", "W 0021 00012345", "W 0022 00000800", "W 0023 800abcde", "W 0024 00000001",
            "W 0030 000005ff", "W 0031 0c0d0e0f", "W 0032 05000a0b", "W 0033 000000f0", "W 0034 00000001",
            "W 0040 0000037f",
            f"W 0041 {entry.pack() & 0xFFFFFFFF:08x}", f"W 0042 {entry.pack() >> 32 & 0xFFFFFFFF:08x}",
            f"W 0043 {entry.pack() >> 64 & 0xFFFFFFFF:08x}", f"W 0044 {entry.pack() >> 96 & 0xFFFFFFFF:08x}",
            f"W 0045 {entry.pack() >> 128:08x}", "W 0046 00000001",
            "PHASE live", "PHASE final",
        ])

    def test_range_line(self):
        program = host.HostProgram()
        program.phase = "final"
        program.range([0x0201, 0x0210], 0x40, 0x40)
        program.range([0x4001], 7, 0x1234)
        self.assertEqual(program.lines()[-2:], ["RANGE 00000040 00000040 0201 0210", "RANGE 00000007 00001234 4001"])
        sent = host.transactions(program.phases["final"])
        self.assertEqual([t.mosi.hex() for t in sent], ["0b020100" "00000000", "0b021000" "00000000", "0b400100" "00000000"])
        with self.assertRaises(ValueError):
            program.range([0x0201], 5, 4)
        with self.assertRaises(ValueError):
            program.range([0x0201], 0, 1 << 32)


if __name__ == "__main__":
    unittest.main()
