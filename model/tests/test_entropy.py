import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

import casefile
import frames
import host
import tables
from engine import (Engine, Event, RewriteEntry, PortConfig, parse, ENTRY_EL, ENTRY_ELI, ENTRY_REAL,
                    ET_IP_VERSION)
from frames import ELI, entropy_pair
from tables import TableDesc, result_drop, result_next, result_terminate

DST = 0x02005E100000
SRC = 0x02AA00000001
TAG = (0x123, 0)


def frame(entries, bottom=-1, vlan=None, length=96, tc=0, ttl=64):
    return frames.mpls_frame(DST, SRC, entries, length, vlan, tc=tc, ttl=ttl, bottom=bottom)


def parsed(entries, bottom=-1, vlan=None):
    return parse(frame(entries, bottom, vlan)[:-4])


# CLASSIFICATION

class ClassifyTest(unittest.TestCase):
    def test_plain_stack(self):
        result = parsed([10, 11, 12])
        self.assertEqual(result.kinds[:3], [ENTRY_REAL] * 3)
        self.assertEqual(result.kinds[3:], [None] * 4)
        self.assertFalse(result.malformed)

    def test_pair_at_top(self):
        result = parsed(entropy_pair(0x12345) + [10])
        self.assertEqual(result.kinds[:3], [ENTRY_ELI, ENTRY_EL, ENTRY_REAL])

    def test_entropy_label_of_value_seven(self):
        result = parsed([10] + entropy_pair(ELI) + [11])
        self.assertEqual(result.kinds[:4], [ENTRY_REAL, ENTRY_ELI, ENTRY_EL, ENTRY_REAL])
        self.assertEqual(result.request_labels[:2], [10, 11])

    def test_indicator_after_entropy_label_of_value_seven(self):
        result = parsed(entropy_pair(ELI) + entropy_pair(5) + [12])
        self.assertEqual(result.kinds[:5], [ENTRY_ELI, ENTRY_EL, ENTRY_ELI, ENTRY_EL, ENTRY_REAL])

    def test_payload_is_not_classified(self):
        # Entries below S = 1 are payload, even when they look like an ELI in the last entry
        result = parsed([10, 11, 12, 13, 14, 15, ELI], bottom=1)
        self.assertEqual(result.kinds[2:], [None] * 5)
        self.assertFalse(result.malformed)

    def test_other_reserved_labels_are_real(self):
        for value in (0, 1, 2, 3, 13, 15):
            result = parsed([value, 10])
            self.assertEqual(result.kinds[:2], [ENTRY_REAL, ENTRY_REAL], value)
            self.assertEqual(result.request_labels[:2], [value, 10])


# MALFORMED STACKS

class MalformedTest(unittest.TestCase):
    def test_indicator_with_bottom(self):
        self.assertTrue(parsed([10, ELI]).malformed)
        self.assertTrue(parsed([ELI]).malformed)

    def test_only_pairs(self):
        self.assertTrue(parsed(entropy_pair(5)).malformed)
        self.assertTrue(parsed(entropy_pair(5) + entropy_pair(6)).malformed)
        self.assertTrue(parsed(entropy_pair(5), vlan=TAG).malformed)

    def test_indicator_in_last_entry(self):
        for vlan in (None, TAG):
            result = parsed([1, 2, 3, 4, 5, 6] + entropy_pair(9), vlan=vlan)
            self.assertEqual(result.bottom, 7)
            self.assertTrue(result.malformed)

    def test_indicator_in_last_entry_when_bottom_is_there(self):
        self.assertTrue(parsed([1, 2, 3, 4, 5, 6, ELI]).malformed)

    def test_entropy_label_in_last_entry_is_well_formed(self):
        result = parsed([1, 2, 3, 4] + entropy_pair(9) + [20], bottom=None)
        self.assertEqual(result.bottom, 7)
        self.assertFalse(result.malformed)

    def test_bottom_entropy_label_is_well_formed(self):
        self.assertFalse(parsed([10] + entropy_pair(5)).malformed)


# COMPACTION

class CompactionTest(unittest.TestCase):
    def test_without_pairs_the_request_is_the_window(self):
        for entries, bottom in (([10, 11, 12], -1), (list(range(20, 29)), None), ([10, 11, 12, 13, 14, 15, 16], 6)):
            result = parsed(entries, bottom)
            self.assertEqual(result.request_labels, result.labels)
            self.assertEqual(result.request_bottom, result.bottom)
            self.assertFalse(result.open_stack)

    def test_pair_above_between_and_below(self):
        cases = [(entropy_pair(5) + [10, 11], [10, 11], 3),
                 ([10] + entropy_pair(5) + [11], [10, 11], 3),
                 ([10, 11] + entropy_pair(5), [10, 11], 3)]
        for entries, labels, bottom in cases:
            result = parsed(entries)
            self.assertEqual(result.request_labels[:2], labels)
            self.assertEqual(result.request_bottom, 1)
            self.assertEqual(result.bottom, bottom)
            self.assertFalse(result.open_stack)

    def test_open_stack(self):
        result = parsed([1] + entropy_pair(5) + [2, 3, 4, 5], bottom=None, vlan=TAG)
        self.assertEqual(result.bottom, 7)
        self.assertEqual(result.request_labels[:5], [1, 2, 3, 4, 5])
        self.assertEqual(result.request_bottom, 4)
        self.assertTrue(result.open_stack)

    def test_several_pairs(self):
        result = parsed(entropy_pair(1) + [10] + entropy_pair(2) + [11])
        self.assertEqual(result.request_labels[:2], [10, 11])
        self.assertEqual(result.request_bottom, 1)


# FRAMES THROUGH THE ENGINE

class EngineTest(unittest.TestCase):
    def setUp(self):
        self.build(hashed=False)

    def build(self, hashed):
        self.engine = Engine(hashed=hashed)
        self.tables = {}
        for index in range(8):
            desc = TableDesc(base=0x4000 * index, size=0x2000 if hashed else 0x8000, seed=index)
            self.engine.descriptors[index] = desc
            table = tables.HashedTable if hashed else tables.DirectTable
            self.tables[index] = table(desc, self.engine.sram)
        self.engine.rewrite[(3, 5)] = RewriteEntry(dst_mac=0x020000000033, ethertype=ET_IP_VERSION,
                                                  vlan_enable=True, vid=44)

    def chain(self, labels, last=None):
        """Table of each label is its level, the last one terminates to port 3 entry 5."""
        for level, label in enumerate(labels):
            if level < len(labels) - 1:
                self.tables[level].insert(label, result_next(level + 1))
            else:
                self.tables[level].insert(label, last if last is not None else result_terminate(3, 5))

    def test_strip_counts_every_entry(self):
        self.chain([100, 101])
        for entries in (entropy_pair(5) + [100, 101], [100] + entropy_pair(5) + [101], [100, 101] + entropy_pair(5)):
            for vlan, header in ((None, 14), (TAG, 18)):
                data = frame(entries, vlan=vlan)
                outcome = self.engine.process(0, data)
                self.assertTrue(outcome.forwarded, entries)
                payload = data[header + 16:-4]
                self.assertEqual(outcome.frame[18:18 + len(payload)], payload)
                self.assertEqual([label for _, label in outcome.walk], [100, 101])

    def test_review_pair_between_labels(self):
        # [L1, ELI, EL, L2(S=1)] strips the whole 30-byte header, so the payload nibble types the frame
        self.chain([100, 101])
        data = frame([100] + entropy_pair(5) + [101])
        outcome = self.engine.process(0, data)
        self.assertTrue(outcome.forwarded)
        self.assertEqual(outcome.bus_frame[30] >> 4, 4)
        self.assertEqual(outcome.frame[12:16], bytes.fromhex("8100002c"))
        self.assertEqual(outcome.frame[16:18], bytes.fromhex("0800"))
        self.assertEqual(outcome.frame[18:-4].rstrip(b"\0"), data[30:-4].rstrip(b"\0"))

    def test_malformed_drops(self):
        stacks = [(entropy_pair(5), None, -1), (entropy_pair(5) + entropy_pair(6), None, -1),
                  ([1, 2, 3, 4, 5, 6] + entropy_pair(9), None, -1), ([1, 2, 3, 4, 5, 6] + entropy_pair(9), TAG, -1),
                  ([10, ELI], None, -1)]
        for entries, vlan, bottom in stacks:
            outcome = self.engine.process(2, frame(entries, bottom, vlan))
            self.assertEqual(outcome.reason, Event.ENTROPY_MALFORMED, entries)
            self.assertEqual(outcome.events, [(2, Event.RX_OK), (2, Event.ENTROPY_MALFORMED)])
            self.assertEqual((outcome.walk, outcome.reads, outcome.tunnel), ([], [], None))
            self.assertEqual(self.engine.sram_reads(outcome), 0)

    def test_malformed_reads_nothing_with_bad_fcs(self):
        outcome = self.engine.process(2, frames.corrupt_fcs(frame(entropy_pair(5))))
        self.assertEqual(outcome.reason, Event.FCS_ERROR)
        self.assertEqual(outcome.reads, [])

    def test_drop_order(self):
        # NOT_MPLS before ENTROPY_MALFORMED before TTL_EXPIRED
        ip = frames.ip_frame(DST, SRC, 96)
        self.assertEqual(self.engine.process(0, ip).reason, Event.NOT_MPLS)
        expired = frame([(10, 0, 1), ELI])
        self.assertEqual(self.engine.process(0, expired).reason, Event.ENTROPY_MALFORMED)
        expired = frame([(ELI, 0, 1), (5, 0, 1)])
        self.assertEqual(self.engine.process(0, expired).reason, Event.ENTROPY_MALFORMED)

    def test_ttl_of_first_real_label(self):
        self.chain([100])
        passing = frame(entropy_pair(5, ttl=0) + [(100, 0, 64)])
        self.assertTrue(self.engine.process(0, passing).forwarded)
        expired = frame(entropy_pair(5, ttl=64) + [(100, 0, 1)] + [(101, 0, 64)])
        outcome = self.engine.process(0, expired)
        self.assertEqual(outcome.reason, Event.TTL_EXPIRED)
        self.assertEqual(outcome.reads, [])

    def test_class_of_first_real_label(self):
        self.chain([100, 101])
        data = frame(entropy_pair(5, tc=7) + [(100, 3, 64), (101, 6, 64)])
        outcome = self.engine.process(0, data)
        self.assertTrue(outcome.forwarded)
        self.assertEqual(outcome.frame[14] >> 5, 3)

    def test_open_stack_terminate(self):
        labels = [1, 2, 3, 4, 5]
        self.chain(labels)
        outcome = self.engine.process(0, frame([1] + entropy_pair(9) + [2, 3, 4, 5], bottom=None, vlan=TAG))
        self.assertEqual(outcome.reason, Event.TERM_NOT_BOTTOM)
        self.assertEqual(outcome.events, [(0, Event.RX_OK), (0, Event.TERM_NOT_BOTTOM)])
        self.assertIsNone(outcome.tunnel)
        self.assertEqual([label for _, label in outcome.reads], labels)

    def test_open_stack_next(self):
        labels = [1, 2, 3, 4, 5]
        self.chain(labels, last=result_next(7))
        outcome = self.engine.process(0, frame([1] + entropy_pair(9) + [2, 3, 4, 5], bottom=None, vlan=TAG))
        self.assertEqual(outcome.reason, Event.NEXT_AT_BOTTOM)
        self.assertEqual(len(outcome.reads), 5)

    def test_open_stack_drop_and_empty(self):
        self.chain([1, 2, 3, 4, 5], last=result_drop(0x0AB))
        outcome = self.engine.process(0, frame([1] + entropy_pair(9) + [2, 3, 4, 5], bottom=None, vlan=TAG))
        self.assertEqual((outcome.reason, outcome.tunnel[0]), (Event.DROP_RESULT, 0x0AB))
        self.chain([1, 2, 3, 4], last=result_next(4))
        outcome = self.engine.process(0, frame([1] + entropy_pair(9) + [2, 3, 4, 6], bottom=None, vlan=TAG))
        self.assertEqual(outcome.reason, Event.NO_ENTRY)
        self.assertEqual(len(outcome.reads), 5)

    def test_terminate_above_last_real_label(self):
        self.chain([1])
        outcome = self.engine.process(0, frame([1] + entropy_pair(9) + [2]))
        self.assertEqual(outcome.reason, Event.TERM_NOT_BOTTOM)
        self.assertEqual(len(outcome.reads), 1)

    def test_read_counts(self):
        for hashed in (False, True):
            self.build(hashed)
            self.chain([100, 101, 102])
            outcome = self.engine.process(0, frame([100] + entropy_pair(5) + [101, 102], length=64))
            self.assertTrue(outcome.forwarded)
            self.assertEqual(self.engine.sram_reads(outcome), 6 if hashed else 3)

    def test_attachment_ignores_entropy_labels(self):
        self.engine.ports[1] = PortConfig(role=1, mac=0x020000000001)
        outcome = self.engine.process(1, frame(entropy_pair(5)))
        self.assertEqual(outcome.reason, Event.IMPOSITION_INVALID)


# HOST VIEW

class HostTest(unittest.TestCase):
    def test_event_code(self):
        self.assertEqual(int(Event.ENTROPY_MALFORMED), 20)
        self.assertEqual(host.event_register(3, Event.ENTROPY_MALFORMED), 0x0200 + 3 * 32 + 20)

    def test_version(self):
        self.assertEqual(host.version_value(True), 0x0201)
        self.assertEqual(host.version_value(False), 0x0200)

    def test_package_code(self):
        text = (pathlib.Path(__file__).resolve().parents[2] / "rtl" / "common" / "mpls_pkg.sv").read_text()
        self.assertRegex(text, r"EV_ENTROPY_MALFORMED\s*=\s*5'd20\b")

    def test_malformed_count_read_only_with_indicators(self):
        plain = casefile.Case("plain", "direct", 1)
        plain.send(0, frame([10]))
        plain.final_reads()
        addresses = [op[1] for op in plain.host.phases["final"] if op[0] == "R"]
        self.assertNotIn(host.event_register(0, Event.ENTROPY_MALFORMED), addresses)

        entropy = casefile.Case("entropy", "direct", 1)
        entropy.send(0, frame(entropy_pair(5)))
        entropy.final_reads()
        reads = {op[1]: op[2] for op in entropy.host.phases["final"] if op[0] == "R"}
        self.assertEqual(reads[host.event_register(0, Event.ENTROPY_MALFORMED)], 1)


class FrameBuilderTest(unittest.TestCase):
    def test_entry_stack_bottom(self):
        stack = frames.entry_stack([10, ELI, 5, 11], bottom=3)
        self.assertEqual([frames.parse_label(stack[4 * i:4 * i + 4])[2] for i in range(4)], [0, 0, 0, 1])
        self.assertEqual(frames.entry_stack([10, 11]), frames.label_stack([10, 11]))
        open_stack = frames.entry_stack([10, 11], bottom=None)
        self.assertEqual([frames.parse_label(open_stack[4 * i:4 * i + 4])[2] for i in range(2)], [0, 0])

    def test_pair(self):
        self.assertEqual(entropy_pair(0xABCDE, tc=2, ttl=9), [(ELI, 2, 9), (0xABCDE, 2, 9)])


if __name__ == "__main__":
    unittest.main()
