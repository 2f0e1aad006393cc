import pathlib
import re
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

import frames
import tables
from engine import (Engine, Event, ImpositionEntry, PortConfig, RewriteEntry, parse, receive_status,
                    ROLE_ATTACHMENT, ET_IPV4, ET_IPV6, ET_MPLS, ET_IP_VERSION)
from tables import TableDesc, result_next, result_terminate, result_drop

PACKAGE = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "common" / "mpls_pkg.sv"


# PACKED STRUCTS FROM THE PACKAGE

def package_fields(name):
    text = PACKAGE.read_text()
    enums = {m.group(3): (int(m.group(1)) - int(m.group(2)) + 1) if m.group(1) else 1
             for m in re.finditer(r"typedef enum logic\s*(?:\[(\d+):(\d+)\])?\s*\{.*?\}\s*(\w+);", text, re.S)}
    body = re.search(r"typedef struct packed \{([^{}]*)\}\s*" + name + r";", text).group(1)
    fields = []
    for line in body.splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", line)
        kind, msb, lsb, field = match.groups()
        width = int(msb) - int(lsb) + 1 if msb else enums.get(kind, 1)
        fields.append((field, width))
    return fields


def pack(name, values):
    word = 0
    for field, width in package_fields(name):
        value = values.get(field, 0)
        assert value < 1 << width, field
        word = word << width | value
    return word


class LayoutTest(unittest.TestCase):
    def test_widths(self):
        self.assertEqual(sum(w for _, w in package_fields("table_desc_t")), 62)
        self.assertEqual(sum(w for _, w in package_fields("rewrite_entry_t")), 72)
        self.assertEqual(sum(w for _, w in package_fields("imposition_entry_t")), 144)

    def test_descriptor(self):
        desc = TableDesc(base=0xABCDE, size=0x1F00F, seed=0x98765, valid=True)
        self.assertEqual(desc.pack(), pack("table_desc_t", dict(valid=1, seed=0x98765, size=0x1F00F, base=0xABCDE)))

    def test_rewrite(self):
        entry = RewriteEntry(dst_mac=0x123456789ABC, ethertype=ET_IP_VERSION, vlan_enable=True, vid=0xFED)
        self.assertEqual(entry.pack(), pack("rewrite_entry_t", dict(
            valid=1, ethertype=3, vlan_enable=1, vid=0xFED, dst_mac=0x123456789ABC)))

    def test_imposition(self):
        entry = ImpositionEntry(labels=(0xAAAAA, 0x12345, 0xFFFFF), egress_port=5, rewrite_index=0x1AB,
                                counter_index=0xC0D, tc=6, ttl=0x81, vid_tagged=True, vid=0x7E5)
        self.assertEqual(entry.pack(), pack("imposition_entry_t", dict(
            vid_tagged=1, vid=0x7E5, ttl=0x81, tc=6, counter_index=0xC0D, rewrite_index=0x1AB,
            egress_port=5, valid=1, count=3, label2=0xFFFFF, label1=0x12345, label0=0xAAAAA)))

    def test_port(self):
        config = PortConfig(role=ROLE_ATTACHMENT, top_table=0x2A, mac=0x0200DEADBEEF)
        self.assertEqual(config.pack(), pack("port_cfg_t", dict(enable=1, role=1, top_table=0x2A, mac=0x0200DEADBEEF)))


# PARSER

def mpls(labels, vlan=None, length=64, ttl=64, tc=0):
    return frames.mpls_frame(0x02005E100000, 0x02AA00000001, labels, length, vlan, tc=tc, ttl=ttl)


class ParserTest(unittest.TestCase):
    def test_untagged(self):
        parsed = parse(mpls([1, 2, 3], tc=5, ttl=7)[:-4])
        self.assertEqual((parsed.header_length, parsed.ethertype, parsed.vid), (14, 0x8847, None))
        self.assertEqual(parsed.labels[:3], [1, 2, 3])
        self.assertEqual((parsed.bottom, parsed.tc, parsed.ttl), (2, 5, 7))

    def test_tagged_window(self):
        parsed = parse(mpls(list(range(100, 109)), vlan=(0x123, 0), length=100)[:-4])
        self.assertEqual((parsed.header_length, parsed.vid), (18, 0x123))
        self.assertEqual(parsed.labels, list(range(100, 107)))
        self.assertEqual(parsed.bottom, 7)

    def test_bottom_at_seventh(self):
        self.assertEqual(parse(mpls(list(range(7)), vlan=(1, 0))[:-4]).bottom, 6)

    def test_receive_status_order(self):
        good = mpls([1])
        self.assertIsNone(receive_status(good))
        self.assertEqual(receive_status(frames.corrupt_fcs(good)), Event.FCS_ERROR)
        self.assertEqual(receive_status(frames.corrupt_fcs(frames.with_fcs(good[:40]))), Event.RUNT)
        self.assertEqual(receive_status(mpls([1], length=1537)), Event.OVERSIZE)
        self.assertIsNone(receive_status(mpls([1], length=1536)))
        self.assertEqual(receive_status(good, abort=True), Event.RX_ABORT)


# WALK

class WalkTest(unittest.TestCase):
    def setUp(self):
        self.engine = Engine(hashed=False)
        self.tables = {}
        for index in range(8):
            desc = TableDesc(base=0x1000 * index, size=0x2000)
            self.engine.descriptors[index] = desc
            self.tables[index] = tables.DirectTable(desc, self.engine.sram)
        self.engine.descriptors[9] = TableDesc(base=0x20000, size=16, valid=False)

    def decide(self, labels, bottom=None):
        bottom = len(labels) - 1 if bottom is None else bottom
        return self.engine.walk(0, labels + [0] * (7 - len(labels)), bottom)

    def test_terminate_at_bottom(self):
        self.tables[0].set(10, result_next(1))
        self.tables[1].set(11, result_terminate(6, 0x155))
        decision = self.decide([10, 11])
        self.assertTrue(decision.forward)
        self.assertEqual((decision.egress_port, decision.rewrite_index, decision.popped), (6, 0x155, 2))
        self.assertEqual(decision.counter_index, 6 << 9 | 0x155)

    def test_next_at_bottom(self):
        self.tables[0].set(10, result_next(1))
        self.assertEqual(self.decide([10]).reason, Event.NEXT_AT_BOTTOM)

    def test_next_at_window_end(self):
        for level in range(7):
            self.tables[level].set(20 + level, result_next(level + 1))
        decision = self.engine.walk(0, list(range(20, 27)), 7)
        self.assertEqual(decision.reason, Event.NEXT_AT_BOTTOM)

    def test_terminate_above_bottom(self):
        self.tables[0].set(10, result_terminate(1, 1))
        self.assertEqual(self.decide([10, 11]).reason, Event.TERM_NOT_BOTTOM)
        self.assertEqual(self.engine.walk(0, [10] * 7, 7).reason, Event.TERM_NOT_BOTTOM)

    def test_drop_and_empty(self):
        self.tables[0].set(10, result_drop(0x321))
        decision = self.decide([10])
        self.assertEqual((decision.reason, decision.counter_index), (Event.DROP_RESULT, 0x321))
        self.assertEqual(self.decide([12]).reason, Event.NO_ENTRY)

    def test_out_of_range(self):
        self.tables[0].set(10, result_next(9))
        self.assertEqual(self.decide([10, 3]).reason, Event.OUT_OF_RANGE)
        self.assertEqual(self.decide([0x2000]).reason, Event.OUT_OF_RANGE)
        self.assertEqual(self.engine.walk(33, [1] * 7, 0).reason, Event.OUT_OF_RANGE)

    def test_unused_payload_ignored(self):
        self.tables[0].set(10, 0x4000 | 0x3FC0 | 2)
        self.tables[2].set(11, 0x8000 | 0x3000 | 2 << 9 | 7)
        decision = self.decide([10, 11])
        self.assertEqual((decision.egress_port, decision.rewrite_index), (2, 7))

    def test_hashed_walk(self):
        engine = Engine(hashed=True)
        desc = TableDesc(base=0x400, size=0x40, seed=0x31337)
        engine.descriptors[0] = desc
        table = tables.HashedTable(desc, engine.sram)
        table.insert(0xBEEF, result_terminate(3, 4))
        self.assertTrue(engine.walk(0, [0xBEEF] + [0] * 6, 0).forward)
        self.assertEqual(engine.walk(0, [0xBEEE] + [0] * 6, 0).reason, Event.NO_ENTRY)


class LookupReadTest(unittest.TestCase):
    def setUp(self):
        self.engine = Engine(hashed=False)
        self.engine.ports[4] = PortConfig(role=ROLE_ATTACHMENT)
        self.engine.ports[5] = PortConfig(enable=False)
        self.tables = {}
        for index in range(2):
            desc = TableDesc(base=0x1000 * index, size=0x2000)
            self.engine.descriptors[index] = desc
            self.tables[index] = tables.DirectTable(desc, self.engine.sram)
        self.engine.descriptors[9] = TableDesc(base=0x20000, size=16, valid=False)
        self.tables[0].set(10, result_next(1))
        self.tables[0].set(11, result_next(9))
        self.tables[1].set(20, result_terminate(2, 0))

    def count(self, labels, port=0, length=64, **options):
        return len(self.engine.lookup_reads(port, frames.mpls_frame(1, 2, labels, length, **options)))

    def test_one_read_per_label(self):
        self.assertEqual(self.count([10, 20]), 2)
        self.assertEqual(self.count([10, 20, 30]), 2)
        self.assertEqual(self.count([12]), 1)

    def test_out_of_range_still_reads(self):
        self.assertEqual(self.count([10, 0x2000]), 2)
        self.assertEqual(self.count([11, 1]), 2)
        self.engine.ports[0] = PortConfig(top_table=33)
        self.assertEqual(self.count([10]), 1)

    def test_window_limits_reads(self):
        self.tables[0].set(40, result_next(1))
        self.tables[1].set(41, result_next(0))
        self.assertEqual(self.count([40, 41] * 4 + [40], length=100), 7)

    def test_no_lookup(self):
        self.assertEqual(self.count([10], ttl=1), 0)
        self.assertEqual(self.count([10], port=4), 0)
        self.assertEqual(self.count([10], port=5), 0)
        self.assertEqual(len(self.engine.lookup_reads(0, frames.ip_frame(1, 2, 64))), 0)

    def test_bad_status_still_reads(self):
        frame = frames.mpls_frame(1, 2, [10, 20], 64)
        self.assertEqual(len(self.engine.process(0, frames.corrupt_fcs(frame)).reads), 2)
        self.assertEqual(len(self.engine.process(0, frame, abort=True).reads), 2)
        self.assertEqual(len(self.engine.process(0, frames.mpls_frame(1, 2, [10, 20], 2000)).reads), 2)
        self.assertEqual(len(self.engine.process(0, frames.with_fcs(frame[:49])).reads), 2)
        self.assertEqual(len(self.engine.process(0, frames.with_fcs(frame[:48])).reads), 0)

    def test_reads_match_walk(self):
        outcome = self.engine.process(0, frames.mpls_frame(1, 2, [10, 20], 64))
        self.assertEqual(outcome.reads, outcome.walk)
        self.assertEqual(outcome.reads, [(0, 10), (1, 20)])


# FRAMES THROUGH THE ENGINE

class FrameTest(unittest.TestCase):
    def setUp(self):
        self.engine = Engine(hashed=False)
        self.engine.ports[3] = PortConfig(mac=0x02005E100003)
        self.engine.ports[4] = PortConfig(role=ROLE_ATTACHMENT, mac=0x02005E100004)
        desc = TableDesc(base=0, size=0x1000)
        self.engine.descriptors[0] = desc
        tables.DirectTable(desc, self.engine.sram).set(0x100, result_terminate(3, 7))
        self.engine.rewrite[(3, 7)] = RewriteEntry(dst_mac=0x0A0B0C0D0E0F, ethertype=ET_IPV4,
                                                   vlan_enable=True, vid=0x123)

    def test_terminated_frame(self):
        payload = bytes(range(42))
        frame = frames.with_fcs(bytes.fromhex("02005e10000002aa000000018847" "00100740") + payload)
        outcome = self.engine.process(0, frame)
        expected = bytes.fromhex("0a0b0c0d0e0f02005e100003" "81006123" "0800") + payload
        self.assertEqual(outcome.frame, frames.with_fcs(expected))
        self.assertEqual(outcome.egress_port, 3)
        self.assertEqual(outcome.tunnel, (3 << 9 | 7, 60))
        self.assertEqual(outcome.events, [(0, Event.RX_OK), (3, Event.TX_OK)])

    def test_padding(self):
        frame = frames.with_fcs(bytes.fromhex("02005e10000002aa000000018847" "00100740") + bytes(42))
        self.engine.rewrite[(3, 7)] = RewriteEntry(dst_mac=1, ethertype=ET_MPLS)
        tagged = frames.with_fcs(bytes.fromhex("02005e10000002aa00000001" "81000005" "8847" "00100740") + bytes(38))
        for source in (frame, tagged):
            outcome = self.engine.process(0, source)
            self.assertEqual(len(outcome.frame), 64)
            self.assertEqual(outcome.frame[12:14], b"\x88\x47")
            self.assertTrue(frames.fcs_ok(outcome.frame))

    def test_ethertype_from_ip_version(self):
        self.engine.rewrite[(3, 7)] = RewriteEntry(dst_mac=1, ethertype=ET_IP_VERSION)
        for version, ethertype in ((4, "0800"), (6, "86dd")):
            frame = frames.mpls_frame(0x02005E100000, 2, [0x100], 90, ip_version=version)
            self.assertEqual(self.engine.process(1, frame).frame[12:14].hex(), ethertype)
        self.engine.rewrite[(3, 7)] = RewriteEntry(dst_mac=1, ethertype=ET_IPV6)
        frame = frames.mpls_frame(0x02005E100000, 2, [0x100], 90, ip_version=4)
        self.assertEqual(self.engine.process(1, frame).frame[12:14].hex(), "86dd")

    def test_unknown_ip_version_is_rewrite_invalid(self):
        self.engine.rewrite[(3, 7)] = RewriteEntry(dst_mac=1, ethertype=ET_IP_VERSION)
        frame = bytearray(frames.mpls_frame(0x02005E100000, 2, [0x100], 90, ip_version=4))
        frame[18] = 0x55
        outcome = self.engine.process(1, frames.with_fcs(bytes(frame[:-4])))
        self.assertIsNone(outcome.frame)
        self.assertEqual(outcome.reason, Event.REWRITE_INVALID)

    def test_rewrite_invalid_still_counts_tunnel(self):
        self.engine.rewrite[(3, 7)] = RewriteEntry(dst_mac=1, valid=False)
        outcome = self.engine.process(0, frames.mpls_frame(1, 2, [0x100], 64))
        self.assertIsNone(outcome.frame)
        self.assertEqual(outcome.tunnel, (3 << 9 | 7, 60))
        self.assertEqual(outcome.events, [(0, Event.RX_OK), (3, Event.REWRITE_INVALID)])

    def test_imposed_in_place(self):
        self.engine.imposition[(4, 0)] = ImpositionEntry(labels=(0xAAAAA, 0x55555), egress_port=3,
                                                         rewrite_index=8, counter_index=0x77, tc=1, ttl=9)
        self.engine.rewrite[(3, 8)] = RewriteEntry(dst_mac=0x0A0B0C0D0E0F, ethertype=ET_MPLS)
        payload = bytes(range(46))
        frame = frames.with_fcs(bytes.fromhex("ffffffffffff02cc000000040800") + payload)
        outcome = self.engine.process(4, frame)
        self.assertEqual(outcome.bus_frame, bytes.fromhex("ffffffffffff" "aaaaa209" "55555309") + payload)
        expected = bytes.fromhex("0a0b0c0d0e0f02005e1000038847" "aaaaa209" "55555309") + payload
        self.assertEqual(outcome.frame, frames.with_fcs(expected))
        self.assertEqual(outcome.tunnel, (0x77, 60))

    def test_imposition_selection(self):
        self.engine.imposition[(4, 0)] = ImpositionEntry(labels=(1,), egress_port=3, rewrite_index=7, counter_index=1)
        self.engine.imposition[(4, 10)] = ImpositionEntry(labels=(2, 3, 4), egress_port=3, rewrite_index=7,
                                                          counter_index=2, vid_tagged=True, vid=10)
        untagged = frames.ip_frame(1, 2, 64)
        priority = frames.ip_frame(1, 2, 64, vlan=(0, 6))
        tagged = frames.ip_frame(1, 2, 64, vlan=(10, 0))
        aliased = frames.ip_frame(1, 2, 64, vlan=(138, 0))
        mpls = frames.mpls_frame(1, 2, [9], 64)
        self.assertEqual(self.engine.process(4, untagged).tunnel[0], 1)
        self.assertEqual(self.engine.process(4, priority).tunnel[0], 1)
        self.assertEqual(self.engine.process(4, tagged).tunnel[0], 2)
        self.assertEqual(self.engine.process(4, aliased).reason, Event.IMPOSITION_INVALID)
        self.assertEqual(self.engine.process(4, mpls).tunnel[0], 1)
        self.assertEqual(self.engine.process(4, mpls).walk, [])

        outcome = self.engine.process(4, tagged)
        self.assertEqual(outcome.bus_frame[:6], tagged[:6])
        self.assertEqual(frames.parse_label(outcome.bus_frame[6:10]), (2, 0, 0, 64))
        self.assertEqual(frames.parse_label(outcome.bus_frame[14:18]), (4, 0, 1, 64))

    def test_network_drops(self):
        self.assertEqual(self.engine.process(0, frames.ip_frame(1, 2, 64)).reason, Event.NOT_MPLS)
        self.assertEqual(self.engine.process(0, frames.mpls_frame(1, 2, [0x100], 64, ttl=1)).reason, Event.TTL_EXPIRED)
        self.assertEqual(self.engine.process(0, frames.mpls_frame(1, 2, [0x100], 64, ttl=0)).walk, [])
        self.assertTrue(self.engine.process(0, frames.mpls_frame(1, 2, [0x100], 64, ttl=2)).forwarded)

    def test_disabled_port_receives_nothing(self):
        frame = frames.mpls_frame(1, 2, [0x100], 64)
        self.engine.ports[0] = PortConfig(enable=False)
        for outcome in (self.engine.process(0, frame), self.engine.process(0, frame, abort=True),
                        self.engine.process(0, frames.ip_frame(1, 2, 40))):
            self.assertFalse(outcome.forwarded)
            self.assertEqual((outcome.events, outcome.walk, outcome.reads, outcome.tunnel), ([], [], [], None))
        self.assertEqual(self.engine.process(0, frame, fifo_full=True).events, [(0, Event.RX_FIFO_FULL)])

    # DISABLED EGRESS PORT

    def test_disabled_port_refuses_at_admission(self):
        self.engine.ports[3] = PortConfig(mac=0x02005E100003, enable=False)
        outcome = self.engine.process(0, frames.mpls_frame(1, 2, [0x100], 64))
        self.assertFalse(outcome.forwarded)
        self.assertTrue(outcome.refused)
        self.assertEqual(outcome.reason, Event.TX_DISABLED)
        self.assertEqual(outcome.events, [(0, Event.RX_OK), (3, Event.TX_DISABLED)])
        self.assertIsNone(outcome.tunnel)
        self.assertEqual((outcome.egress_port, outcome.walk), (3, [(0, 0x100)]))

    def test_imposed_frame_refused_as_well(self):
        self.engine.ports[3] = PortConfig(mac=0x02005E100003, enable=False)
        self.engine.imposition[(4, 0)] = ImpositionEntry(labels=(1,), egress_port=3, rewrite_index=7, counter_index=9)
        outcome = self.engine.process(4, frames.ip_frame(1, 2, 64))
        self.assertEqual(outcome.events, [(4, Event.RX_OK), (3, Event.TX_DISABLED)])
        self.assertIsNone(outcome.tunnel)

    def test_head_discard_keeps_tunnel_count(self):
        outcome = self.engine.process(0, frames.mpls_frame(1, 2, [0x100], 64), transmit=(True, False))
        self.assertFalse(outcome.forwarded)
        self.assertFalse(outcome.refused)
        self.assertEqual(outcome.events, [(0, Event.RX_OK), (3, Event.TX_DISABLED)])
        self.assertEqual(outcome.tunnel, (3 << 9 | 7, 60))

    def test_head_discard_before_rewrite_check(self):
        self.engine.rewrite[(3, 7)] = RewriteEntry(dst_mac=1, valid=False)
        outcome = self.engine.process(0, frames.mpls_frame(1, 2, [0x100], 64), transmit=(True, False))
        self.assertEqual(outcome.reason, Event.TX_DISABLED)
        self.assertEqual(outcome.events, [(0, Event.RX_OK), (3, Event.TX_DISABLED)])

    def test_transmit_overrides_state(self):
        self.engine.ports[3] = PortConfig(mac=0x02005E100003, enable=False)
        frame = frames.mpls_frame(1, 2, [0x100], 64)
        self.assertTrue(self.engine.process(0, frame, transmit=(True, True)).forwarded)
        self.assertEqual(self.engine.process(0, frame, transmit=(False, True)).events,
                         [(0, Event.RX_OK), (3, Event.TX_DISABLED)])

    def test_other_drops_unchanged(self):
        self.engine.ports[3] = PortConfig(mac=0x02005E100003, enable=False)
        self.assertEqual(self.engine.process(0, frames.mpls_frame(1, 2, [0x200], 64)).reason, Event.NO_ENTRY)
        self.assertEqual(self.engine.process(0, frames.ip_frame(1, 2, 64)).reason, Event.NOT_MPLS)

    def test_event_code(self):
        self.assertEqual(int(Event.TX_DISABLED), 21)
        self.assertRegex(PACKAGE.read_text(), r"EV_TX_DISABLED\s*=\s*5'd21\b")


if __name__ == "__main__":
    unittest.main()
