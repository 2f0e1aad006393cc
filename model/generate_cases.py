import argparse
import pathlib
import random
import shutil
import sys
import zlib

import engine
import frames
import host
import tables
from casefile import (Case, read_case, HEADER, SILENT, ABORT, LOOKUP_RESET, INGRESS_OVERFLOW, EGRESS_FULL,
                      FIFO_FULL, PREAMBLE_BYTES, IPG_MIN, LOOKUP_NS)
from engine import (Event, PortConfig, RewriteEntry, ImpositionEntry, ROLE_NETWORK, ROLE_ATTACHMENT,
                    ET_IPV4, ET_MPLS, ET_IP_VERSION, PORTS)
from tables import TableDesc, result_next, result_terminate, result_drop

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
VARIANTS = ("direct", "hashed")

CASE_BUILDERS = {}


def case(*variants):
    def register(function):
        CASE_BUILDERS[function.__name__] = (function, variants or VARIANTS)
        return function
    return register


# ADDRESSES AND ENTRIES

def port_mac(port):
    return 0x02005E100000 | port


def peer_mac(port):
    return 0x02AA00000000 | port << 8 | 1


def customer_mac(port, index):
    return 0x0200C0000000 | port << 12 | index


def standard_rewrite(port, index):
    return RewriteEntry(dst_mac=customer_mac(port, index), ethertype=ET_IP_VERSION,
                        vlan_enable=bool(index & 1), vid=100 + index)


def new_case(name, variant, timeout_us=100, description=None):
    seed = zlib.crc32(name.encode()) & 0x7FFFFFFF
    full = f"{name}_{variant}" if variant != "both" else name
    return Case(full, variant, seed, timeout_us, description), random.Random(seed)


def table_desc(case, index, rng, half=0x800):
    if case.engine.hashed:
        return TableDesc(base=index * 2 * half % (1 << 20), size=half, seed=rng.getrandbits(20))
    if index == 0:
        return TableDesc(base=0, size=1 << 20)
    return TableDesc(base=0x80000 + (index - 1) * 0x1000, size=0x2000)


def setup_ports(case, roles, top_tables=None):
    for port in range(PORTS):
        top = top_tables[port] if top_tables else 0
        case.port(port, PortConfig(role=roles[port], top_table=top, mac=port_mac(port)))


def setup_rewrites(case, ports, indices):
    for port in ports:
        for index in indices:
            case.rewrite(port, index, standard_rewrite(port, index))


def fresh_label(rng, used, limit=1 << 20):
    while True:
        label = rng.randrange(16, limit)
        if label not in used:
            used.add(label)
            return label


def labeled(ingress, labels, length=64, rng=None, tagged=False, tc=0, ttl=64, ip_version=4, seed=0):
    vlan = (rng.randrange(1, 4095), rng.randrange(8)) if tagged else None
    return frames.mpls_frame(port_mac(ingress), peer_mac(ingress), labels, length, vlan,
                             tc=tc, ttl=ttl, ip_version=ip_version, seed=seed)


def network_case(name, variant, timeout_us=100, description=None, tables_used=(0, 1, 2), rewrite_indices=range(8)):
    """All ports network, every top label in table 0, standard rewrites on every port."""
    case, rng = new_case(name, variant, timeout_us, description)
    setup_ports(case, [ROLE_NETWORK] * PORTS)
    shadows = {t: case.table(t, table_desc(case, t, rng)) for t in tables_used}
    setup_rewrites(case, range(PORTS), rewrite_indices)
    return case, rng, shadows


def inner_label(rng, used):
    return fresh_label(rng, used, 0x2000)


# LABEL STACKS

@case()
def labels_one(variant):
    case, rng, shadows = network_case("labels_one", variant,
                                      description="One-label stacks on every port, terminated to every port.")
    used = set()
    plan = []
    for port in range(PORTS):
        for k in range(4):
            label = fresh_label(rng, used)
            egress = (port + k + 1) % PORTS
            shadows[0].insert(label, result_terminate(egress, k))
            plan.append((port, label, k))
    case.go_live()

    for k in range(4):
        for port, label, index in [p for p in plan if p[2] == k]:
            length = rng.choice([64, 65, 71, 72, 100, 128, 200, 333])
            frame = labeled(port, [label], length, rng, tagged=bool(k & 1), tc=rng.randrange(8),
                            ip_version=4 if k < 2 else 6, seed=port * 16 + k)
            case.send(port, frame, gap=rng.choice([12, 12, 20, 100]))
    return case


@case()
def labels_three(variant):
    case, rng, shadows = network_case("labels_three", variant,
                                      description="Three-label stacks on every port: next, next, terminate.")
    used_top, used_inner = set(), set()
    stacks = []
    for port in range(PORTS):
        for k in range(3):
            top = fresh_label(rng, used_top)
            middle = inner_label(rng, used_inner)
            bottom = inner_label(rng, used_inner)
            egress = (port + 3 + k) % PORTS
            shadows[0].insert(top, result_next(1))
            shadows[1].insert(middle, result_next(2))
            shadows[2].insert(bottom, result_terminate(egress, 4 + k))
            stacks.append((port, [top, middle, bottom]))
    case.go_live()

    for port, labels in stacks:
        tagged = rng.random() < 0.5
        frame = labeled(port, labels, rng.choice([64, 66, 90, 256]), rng, tagged=tagged,
                        tc=rng.randrange(8), ip_version=rng.choice([4, 6]), seed=labels[0])
        case.send(port, frame, gap=rng.choice([12, 40]))
    return case


@case()
def results(variant):
    """Each result code and each way a walk ends, on every port."""
    case, rng, shadows = network_case("results", variant, tables_used=(0, 1, 2, 3),
                                      description="Terminate, next and drop results, empty slots, invalid descriptor and rewrite.")
    case.descriptor(5, TableDesc(base=0x9F000, size=0x100, seed=0, valid=False))
    used_top, used_inner = set(), set()
    kinds = []
    for port in range(PORTS):
        terminate = fresh_label(rng, used_top)
        shadows[0].insert(terminate, result_terminate((port + 1) % PORTS, 2))

        chain_top, chain_bottom = fresh_label(rng, used_top), inner_label(rng, used_inner)
        shadows[0].insert(chain_top, result_next(3))
        shadows[3].insert(chain_bottom, result_terminate((port + 2) % PORTS, 3))

        dropped = fresh_label(rng, used_top)
        shadows[0].insert(dropped, result_drop(0x100 + port))

        missing = fresh_label(rng, used_top)

        to_invalid = fresh_label(rng, used_top)
        shadows[0].insert(to_invalid, result_next(5))

        bad_rewrite = fresh_label(rng, used_top)
        shadows[0].insert(bad_rewrite, result_terminate(port, 300))

        kinds.append((port, [
            [terminate], [chain_top, chain_bottom], [dropped], [missing],
            [to_invalid, inner_label(rng, used_inner)], [bad_rewrite],
        ]))

        if not case.engine.hashed:
            above = fresh_label(rng, used_top)
            shadows[0].insert(above, result_next(1))
            kinds[-1][1].append([above, 0x2000 + rng.randrange(0x1000)])

    case.go_live()
    for port, stacks in kinds:
        for labels in stacks:
            frame = labeled(port, labels, rng.choice([64, 80, 120]), rng, tagged=rng.random() < 0.3,
                            tc=rng.randrange(8), seed=labels[0])
            case.send(port, frame, gap=rng.choice([12, 30]))
    return case


@case()
def term_above_bottom(variant):
    case, rng, shadows = network_case("term_above_bottom", variant, tables_used=(0, 1),
                                      description="Terminate results above the bottom label, all dropped as TERM_NOT_BOTTOM.")
    used_top, used_inner = set(), set()
    stacks = []
    for port in range(PORTS):
        top = fresh_label(rng, used_top)
        shadows[0].insert(top, result_terminate((port + 1) % PORTS, 1))
        second = inner_label(rng, used_inner)
        middle = fresh_label(rng, used_top)
        shadows[0].insert(middle, result_next(1))
        shadows[1].insert(second, result_terminate((port + 2) % PORTS, 1))
        stacks += [(port, [top, 17, 18]), (port, [middle, second, 19])]
    case.go_live()

    for port, labels in stacks:
        case.send(port, labeled(port, labels, 80, rng, seed=labels[0]), gap=20)
    return case


@case()
def next_at_bottom(variant):
    case, rng, shadows = network_case("next_at_bottom", variant, tables_used=tuple(range(8)),
                                      description=("'next' on the bottom label at depths 1 to 7, and 8- and "
                                                   "9-label stacks of 'next' results."))
    used = [set() for _ in range(8)]
    stacks = []
    for depth in range(1, 10):
        for port in range(PORTS):
            labels = []
            for level in range(min(depth, 7)):
                label = fresh_label(rng, used[level]) if level == 0 else inner_label(rng, used[level])
                shadows[level].insert(label, result_next(level + 1))
                labels.append(label)
            labels += [inner_label(rng, used[7]) for _ in range(depth - len(labels))]
            stacks.append((port, labels))
    case.go_live()

    for port, labels in stacks:
        length = max(64, 14 + 4 * len(labels) + 24)
        case.send(port, labeled(port, labels, length, rng, tagged=rng.random() < 0.5, seed=labels[0]),
                  gap=rng.choice([12, 16]))
    return case


# IDLE LATENCY

@case()
def latency_idle(variant):
    case, rng = new_case("latency_idle", variant, description=(
        "Minimum frames with 1, 3 and 7 labels on network port 0 and imposed minimum frames from "
        "attachment port 4, one at a time with 5 us of idle between them, each held to 2 us of latency. "
        "Port 0 runs at +100 ppm and the gaps step by one byte time, so the frames meet the clocks at "
        "different phases."))
    attachment_setup(case, rng, attachment_ports=(4,))
    setup_rewrites(case, (1,), range(4))
    shadows = {t: case.table(t, table_desc(case, t, rng)) for t in range(7)}
    case.imposition(4, 0, ImpositionEntry(labels=(0x21004,), egress_port=2, rewrite_index=20,
                                          counter_index=0x500))
    case.params.append("max_latency_ns 2000")
    case.set_ppm(0, 100)

    used = [set() for _ in range(7)]
    stacks = []
    for depth in (1, 3, 7):
        for k in range(8):
            labels = [fresh_label(rng, used[0])] + [inner_label(rng, used[level]) for level in range(1, depth)]
            for level, label in enumerate(labels[:-1]):
                shadows[level].insert(label, result_next(level + 1))
            shadows[depth - 1].insert(labels[-1], result_terminate(1, k % 4))
            stacks.append(labels)
    case.go_live()

    # A 64-byte frame with seven labels has room for only 18 bytes of its IPv4 packet
    idle_bytes = case.idle(0, 5000)
    for index, labels in enumerate(stacks):
        packet = frames.ip_packet(4, 20, seed=index)
        frame = frames.build_frame(port_mac(0), peer_mac(0), frames.ETH_MPLS,
                                   frames.label_stack(labels, 0, 64) + packet, length=64)
        case.send(0, frame, gap=idle_bytes + index % 4)

    case.send(4, customer_frame(4, 64, seed=0), gap=case.idle(4, case.cursor_ns[0] + 5000))
    for seed in range(1, 4):
        case.send(4, customer_frame(4, 64, seed=seed), gap=idle_bytes + seed)
    return case


# RECEIVE ERRORS AND PORT ROLES

def attachment_setup(case, rng, attachment_ports=range(4, 8)):
    roles = [ROLE_ATTACHMENT if p in attachment_ports else ROLE_NETWORK for p in range(PORTS)]
    setup_ports(case, roles)
    for port in range(PORTS):
        case.rewrite(port, 20, RewriteEntry(dst_mac=customer_mac(port, 20), ethertype=ET_MPLS))
        case.rewrite(port, 21, RewriteEntry(dst_mac=customer_mac(port, 21), ethertype=ET_MPLS,
                                            vlan_enable=True, vid=3000 + port))


def customer_frame(ingress, length, vid=None, pcp=0, ethertype=None, rng=None, seed=0, ip_version=4):
    vlan = None if vid is None else (vid, pcp)
    return frames.ip_frame(0x0200C0FF0000 | seed & 0xFFFF, 0x02CC00000000 | ingress, length, vlan,
                           ip_version, seed, ethertype)


@case("both")
def rx_errors(variant):
    case, rng = new_case("rx_errors", variant, description=(
        "Bad FCS, runts, over-length frames and RX_ER on every port. Good frames at the length limits "
        "are imposed on attachment ports, so no SRAM table is used."))
    attachment_setup(case, rng)
    for port in range(4, 8):
        case.imposition(port, 0, ImpositionEntry(labels=(0x1000 + port,), egress_port=port - 4,
                                                 rewrite_index=20, counter_index=0x800 + port))
    case.go_live()

    for port in range(PORTS):
        good = customer_frame(port, 64, seed=port) if port >= 4 else labeled(port, [0x55], 64, rng, seed=port)
        case.send(port, frames.corrupt_fcs(good))
        case.send(port, frames.with_fcs(good[:56]))
        case.send(port, frames.with_fcs(good[:36]))
        case.send(port, frames.corrupt_fcs(frames.with_fcs(good[:50])))
        for length in (1537, 1540, 2000):
            source = customer_frame(port, length, seed=length) if port >= 4 else labeled(port, [0x55], length, rng, seed=length)
            case.send(port, source)
        case.send(port, good, abort_at=30)
        if port >= 4:
            for length in (64, 1536, 65, 1535):
                case.send(port, customer_frame(port, length, seed=length + port))
    return case


@case("both")
def imposition(variant):
    case, rng = new_case("imposition", variant, description=(
        "Imposition on attachment ports 4 to 7: untagged, priority-tagged and tagged frames, one to three "
        "labels, a customer frame with EtherType 0x8847, and invalid or mismatched entries."))
    attachment_setup(case, rng)
    entries = {}
    for port in range(4, 8):
        egress = port - 4
        count = 1 + port % 3
        untagged = ImpositionEntry(labels=tuple(0x20000 + 16 * port + k for k in range(count)),
                                   egress_port=egress, rewrite_index=20, counter_index=0x400 + port,
                                   tc=port - 4, ttl=255 - port)
        tagged = ImpositionEntry(labels=(0xFFFFF - port, 0x12345, 0x00010)[:1 + (port + 1) % 3],
                                 egress_port=(egress + 1) % 4, rewrite_index=21, counter_index=0x410 + port,
                                 tc=7, ttl=2, vid_tagged=True, vid=10)
        high = ImpositionEntry(labels=(0x30000 + port, 0x30100 + port, 0x30200 + port),
                               egress_port=(egress + 2) % 4, rewrite_index=20, counter_index=0x420 + port,
                               tc=3, ttl=64, vid_tagged=True, vid=200)
        case.imposition(port, 0, untagged)
        case.imposition(port, 10, tagged)
        case.imposition(port, 200 & 0x7F, high)
        case.imposition(port, 5, ImpositionEntry(labels=(0x40000,), egress_port=egress, rewrite_index=20,
                                                 counter_index=0x430, vid_tagged=True, vid=5, valid=False))
        entries[port] = (untagged, tagged, high)
    case.go_live()

    for port in range(4, 8):
        sends = [
            customer_frame(port, 64, seed=1),
            customer_frame(port, 64, vid=0, pcp=5, seed=2),
            customer_frame(port, 100, vid=10, pcp=1, seed=3),
            customer_frame(port, 300, vid=200, seed=4, ip_version=6),
            customer_frame(port, 72, ethertype=frames.ETH_MPLS, seed=5),
            frames.mpls_frame(0x0200C0FF0001, 0x02CC00000000 | port, [0x77, 0x78], 90, (10, 0), ttl=1),
            customer_frame(port, 64, vid=10 + 128, seed=6),
            customer_frame(port, 64, vid=5, seed=7),
            customer_frame(port, 64, vid=99, seed=8),
            customer_frame(port, 1000, ethertype=0x88B5, seed=9),
        ]
        for frame in sends:
            case.send(port, frame, gap=rng.choice([12, 24]))
    return case


@case("both")
def network_not_mpls(variant):
    case, rng = new_case("network_not_mpls", variant, description=(
        "IPv4, IPv6 and other EtherTypes on network ports, all dropped as NOT_MPLS."))
    setup_ports(case, [ROLE_NETWORK] * PORTS)
    case.go_live()
    for port in range(PORTS):
        case.send(port, customer_frame(port, 64, seed=port))
        case.send(port, customer_frame(port, 128, vid=7, seed=port, ip_version=6))
        case.send(port, customer_frame(port, 64, ethertype=0x8848, seed=port))
        case.send(port, customer_frame(port, 64, vid=8, ethertype=0x8100, seed=port))
    return case


@case()
def ttl_expiry(variant):
    case, rng, shadows = network_case("ttl_expiry", variant, tables_used=(0, 1), description=(
        "Top labels with TTL 0 and 1 are dropped as TTL_EXPIRED without a lookup. TTL 2 passes, and "
        "the TTL of lower labels is not checked."))
    used, used_inner = set(), set()
    plan = []
    for port in range(PORTS):
        label = fresh_label(rng, used)
        shadows[0].insert(label, result_terminate((port + 5) % PORTS, 0))
        top, bottom = fresh_label(rng, used), inner_label(rng, used_inner)
        shadows[0].insert(top, result_next(1))
        shadows[1].insert(bottom, result_terminate((port + 6) % PORTS, 1))
        plan.append((port, label, top, bottom))
    case.go_live()

    for port, label, top, bottom in plan:
        for ttl in (0, 1, 2, 255):
            case.send(port, labeled(port, [(label, 1, ttl)], 64, rng, seed=ttl))
        case.send(port, labeled(port, [(top, 2, 1), (bottom, 0, 0)], 64, rng, tagged=True, seed=3))
        case.send(port, labeled(port, [(top, 2, 64), (bottom, 0, 0)], 64, rng, seed=4))
    return case


# LOAD AND FAN-IN

EGRESS_QUEUE_WORDS = 1536


def egress_admissions(frames_in, start_latency_ns, read_ahead_ns, word_granular, jitter_ns=0):
    """Frames that one egress queue admits, for frames (ready_ns, bus bytes, wire bytes) headed to it.

    The bus carries one beat per 8 ns with no gap between frames. Transmission starts start_latency_ns
    after a frame's first beat is queued, or at the end of the previous frame's slot. The queue frees a
    frame's words as they are read (word_granular) or all at once after its last word.
    """
    admitted = []
    queue = []
    bus_free = 0.0
    line_free = float("-inf")
    for number, (ready, bus_bytes, wire_bytes) in enumerate(sorted(frames_in)):
        words = (bus_bytes + 7) // 8
        ready += jitter_ns * ((number * 7919) % 3 - 1)
        start = max(ready, bus_free)
        bus_free = start + 8 * words

        used = 0
        for first_read, queued_words in queue:
            read = min(queued_words, max(0, int((start - first_read) // 64) + 1))
            if word_granular:
                used += queued_words - read
            elif read < queued_words:
                used += queued_words
        if EGRESS_QUEUE_WORDS - used < words:
            continue

        transmit = max(start + start_latency_ns, line_free)
        line_free = transmit + 8 * (PREAMBLE_BYTES + max(wire_bytes, 64) + IPG_MIN)
        queue.append((transmit + 8 * PREAMBLE_BYTES - read_ahead_ns, words))
        admitted.append(number)
    return len(admitted)


@case()
def egress_congestion(variant):
    frames_per_port = 8
    case, rng, shadows = network_case("egress_congestion", variant, timeout_us=300, description=(
        "Eight ports send back-to-back 1536-byte frames into port 0, eight times what it drains. "
        "Each frame is admitted whole or dropped as EGRESS_FULL."))
    labels = {}
    used = set()
    for port in range(PORTS):
        labels[port] = fresh_label(rng, used)
        shadows[0].insert(labels[port], result_terminate(0, 0))
    case.go_live()

    for k in range(frames_per_port):
        for port in range(PORTS):
            frame = labeled(port, [labels[port]], 1536, rng, seed=port * 64 + k)
            case.send(port, frame, losses={EGRESS_FULL})

    # Every frame has the same size and tunnel counter, so only the number admitted matters. It is taken
    # exactly when every latency and freeing rule below gives the same number.
    frames_in = [(r.end_ns, len(r.outcomes[0].bus_frame), len(r.outcomes[0].frame)) for r in case.records]
    counts = {egress_admissions(frames_in, latency, ahead, granular, jitter)
              for latency in (16, 100, 400, 1000, 1500)
              for ahead in (0, 256, 1024)
              for granular in (False, True)
              for jitter in (0, 24)}
    total = len(frames_in)
    key_sent, key_full = ("event", 0, Event.TX_OK), ("event", 0, Event.EGRESS_FULL)
    if len(counts) == 1:
        sent, = counts
        case.note(f"{sent} frames admitted for every start latency up to 1.5 us, read-ahead up to 1 us "
                  "and either freeing rule")
        case.bound(key_sent, sent, sent)
        case.bound(key_full, total - sent, total - sent)
        case.bound(("packets", 0), sent, sent)
        case.bound(("bytes", 0), sent * frames_in[0][1], sent * frames_in[0][1])
    else:
        case.note(f"The number admitted depends on latencies the design does not fix ({sorted(counts)}), "
                  "so only the sum of TX_OK and EGRESS_FULL is exact")
        case.sum_check([key_sent, key_full], "port 0 TX_OK and EGRESS_FULL together")
    return case


def fanin(sources, variant):
    name = f"fanin_{sources}"
    case, rng, shadows = network_case(name, variant, timeout_us=200, description=(
        f"Ports 0 to {sources - 1} send aligned 1536-byte frames at 1/{sources} of line rate into port 7. "
        "The egress queue must take every frame."))
    used = set()
    labels = {}
    for port in range(sources):
        labels[port] = fresh_label(rng, used)
        shadows[0].insert(labels[port], result_terminate(7, port & 1))
    case.go_live()

    gap = sources * (1536 + 20) - (1536 + 8)
    for k in range(4):
        for port in range(sources):
            frame = labeled(port, [labels[port]], 1536, rng, seed=port * 16 + k)
            case.send(port, frame, gap=12 if k == 0 else gap)
    return case


for _sources in range(2, 9):
    def _builder(variant, sources=_sources):
        return fanin(sources, variant)
    _builder.__name__ = f"fanin_{_sources}"
    case()(_builder)


@case("hashed")
def sram_writes_line_rate(variant):
    frames_per_port = 400
    case, rng, shadows = network_case("sram_writes_line_rate", variant, timeout_us=100, description=(
        "Minimum frames with three-label stacks on all eight ports at line rate (11.9 Mpps) while the "
        "host writes SRAM words at the SPI maximum into a region no lookup uses."))
    used = [set(), set(), set()]
    stacks = {}
    for port in range(PORTS):
        stacks[port] = []
        for k in range(8):
            top, middle, bottom = (fresh_label(rng, used[0]), inner_label(rng, used[1]), inner_label(rng, used[2]))
            shadows[0].insert(top, result_next(1))
            shadows[1].insert(middle, result_next(2))
            shadows[2].insert(bottom, result_terminate(port ^ 1, k))
            stacks[port].append([top, middle, bottom])
    case.go_live()

    case.host.sram_writes([(0x40000 + k, rng.getrandbits(36)) for k in range(32)])
    for k in range(frames_per_port):
        for port in range(PORTS):
            labels = stacks[port][k % 8]
            case.send(port, labeled(port, labels, 64, rng, tc=k & 7, seed=k))
    return case


@case()
def full_max_length(variant):
    frames_per_port = 100
    case, rng = new_case("full_max_length", variant, timeout_us=400, description=(
        "Back-to-back maximum frames from all eight ports at +100 ppm: 1529-byte labeled frames on "
        "network ports 0 to 3, terminated to ports 4 to 7, and 1533-byte frames on attachment ports "
        "4 to 7, imposed with three labels to ports 0 to 3."))
    attachment_setup(case, rng)
    shadow = case.table(0, table_desc(case, 0, rng))
    setup_rewrites(case, range(4, 8), range(2))
    used = set()
    labels = {}
    for port in range(4):
        labels[port] = fresh_label(rng, used)
        shadow.insert(labels[port], result_terminate(port + 4, port & 1))
        case.imposition(port + 4, 0, ImpositionEntry(labels=(0x10000 + port, 0x20000 + port, 0x30000 + port),
                                                     egress_port=port, rewrite_index=20, counter_index=0x600 + port,
                                                     tc=2, ttl=64))
    for port in range(PORTS):
        case.set_ppm(port, 100)
    case.go_live()

    for k in range(frames_per_port):
        for port in range(4):
            case.send(port, labeled(port, [labels[port]], 1529, rng, seed=k))
            case.send(port + 4, customer_frame(port + 4, 1533, seed=k))
    return case


@case()
def bus_wait_line_rate(variant):
    rounds = 30
    case, rng, shadows = network_case("bus_wait_line_rate", variant, timeout_us=200, description=(
        "Port 0 sends minimum frames with three-label stacks back to back at +100 ppm while ports 1 to 7 send "
        "1536-byte frames that start and end together. Each time the seven long frames finish, port 0 waits "
        "about 10.75 us for its bus turn while 16 or more minimum frames arrive behind it. The gap before "
        "each round of long frames grows by three byte times, so their release sweeps across every phase "
        "of port 0's frames. No frame may be lost."))
    used = [set(), set(), set()]
    stacks = []
    for k in range(8):
        labels = [fresh_label(rng, used[0]), inner_label(rng, used[1]), inner_label(rng, used[2])]
        shadows[0].insert(labels[0], result_next(1))
        shadows[1].insert(labels[1], result_next(2))
        shadows[2].insert(labels[2], result_terminate(1, k % 4))
        stacks.append(labels)
    long_labels = {}
    for port in range(1, PORTS):
        long_labels[port] = fresh_label(rng, used[0])
        shadows[0].insert(long_labels[port], result_terminate((port + 1) % PORTS, port & 1))
    case.set_ppm(0, 100)
    case.go_live()

    # Every egress port takes exactly one source at line rate, so no egress queue fills
    for k in range(rounds):
        for port in range(1, PORTS):
            case.send(port, labeled(port, [long_labels[port]], 1536, rng, seed=k * PORTS + port), gap=12 + 3 * k)
    until = max(case.cursor_ns[1:])
    k = 0
    while case.cursor_ns[0] < until:
        case.send(0, labeled(0, stacks[k % 8], 64, rng, tc=k & 7, seed=k))
        k += 1
    return case


# LIVE TABLE CHANGES

@case("both")
def imposition_rewrite(variant):
    toggles = 20
    case, rng = new_case("imposition_rewrite", variant, timeout_us=100, description=(
        "The untagged imposition entry of port 4 is rewritten between two versions that differ in both "
        "72-bit words while port 4 sends at line rate. Every frame carries the whole old or the whole new header."))
    attachment_setup(case, rng)
    case.rewrite(0, 22, RewriteEntry(dst_mac=customer_mac(0, 22), ethertype=ET_MPLS, vlan_enable=True, vid=2222))
    first = ImpositionEntry(labels=(0xA1111, 0xA2222, 0xA3333), egress_port=0, rewrite_index=20,
                            counter_index=0x500, tc=1, ttl=10)
    second = ImpositionEntry(labels=(0x5EEEE, 0x5DDDD), egress_port=0, rewrite_index=22,
                             counter_index=0x500, tc=6, ttl=200)
    words = [(first.pack() >> 32 * k ^ second.pack() >> 32 * k) & 0xFFFFFFFF for k in range(4)]
    assert all(words), "the versions must differ in every register word but the spare one"
    case.imposition(4, 0, first)
    before = case.engine.snapshot()
    case.go_live()

    for k in range(toggles):
        case.imposition(4, 0, second if k % 2 == 0 else first)
        case.host.wait_ns(8 * (k % 12) + 4 * (k // 12))
    after = case.engine.snapshot()
    after.imposition[(4, 0)] = second
    states = [before, after]

    for k in range(700):
        length = 64 if k % 5 else rng.choice([65, 128, 300])
        case.send(4, customer_frame(4, length, seed=k), states=states)
    return case


@case()
def retarget_fence(variant):
    case, rng, shadows = network_case("retarget_fence", variant, timeout_us=200, tables_used=(0,), description=(
        "Label L is retargeted from rewrite index 7 to 8 on port 4 while maximum frames queue there, "
        "the host waits for the drain fence, and then reuses index 7 for label M of another customer. "
        "L frames carry the header of index 7 or 8, never the new customer's."))
    used = set()
    label_l, label_m = fresh_label(rng, used), fresh_label(rng, used)
    old = RewriteEntry(dst_mac=0x02000A000007, ethertype=ET_IP_VERSION, vlan_enable=True, vid=100)
    new = RewriteEntry(dst_mac=0x02000B000008, ethertype=ET_IP_VERSION, vlan_enable=True, vid=200)
    other = RewriteEntry(dst_mac=0x02000C000007, ethertype=ET_IP_VERSION, vlan_enable=True, vid=300)
    case.rewrite(4, 7, old)
    shadows[0].insert(label_l, result_terminate(4, 7))
    before = case.engine.snapshot()
    case.go_live()

    case.host.wait_ns(40000)
    case.rewrite(4, 8, new)
    case.host.sram_writes(shadows[0].insert(label_l, result_terminate(4, 8)))
    retargeted = case.engine.snapshot()
    switch_ns = host.shortest_ns(case.host.phases["live"])
    case.host.fence()
    case.rewrite(4, 7, other)
    case.host.sram_writes(shadows[0].insert(label_m, result_terminate(4, 7)))

    # A frame whose lookup ends before the switch word can possibly be written sees only the old result.
    # The lookup is taken to end within 2 us of byte 48.
    gap = 4 * (1536 + 20) - (1536 + 8)
    for k in range(8):
        for port in range(4):
            lookup_ns = case.cursor_ns[port] + (gap if k else 12) * case.byte_ns(port) + (PREAMBLE_BYTES + 48) * 8 + 2000
            states = [before] if lookup_ns < switch_ns else [before, retargeted]
            case.send(port, labeled(port, [label_l], 1536, rng, seed=k * PORTS + port), gap=12 if k == 0 else gap,
                      states=states)

    # M frames start long after the host sequence, which takes about 100 us at 10 MHz
    start = case.idle(5, 450000)
    for k in range(4):
        case.send(5, labeled(5, [label_m], rng.choice([64, 500, 1536]), rng, seed=k), gap=start if k == 0 else 12)

    # An L frame counts on index 7 or 8 depending on when its lookup meets the switch
    counters = [4 << 9 | 7, 4 << 9 | 8]
    case.sum_check([("packets", c) for c in counters], "tunnels 2055 and 2056 packets together")
    case.sum_check([("bytes", c) for c in counters], "tunnels 2055 and 2056 bytes together")
    return case


@case("hashed")
def cuckoo_move_live(variant):
    case, rng = new_case("cuckoo_move_live", variant, timeout_us=100, description=(
        "A label is inserted into a small hashed region under live traffic, and the insertion moves a "
        "chain of entries. Frames to every moved label keep their result after every single word write."))
    setup_ports(case, [ROLE_NETWORK] * PORTS)
    setup_rewrites(case, range(PORTS), range(4))

    def result_for(label):
        return result_terminate(label % PORTS, label >> 3 & 3)

    # draw seeds and labels until an insertion needs a chain of at least three moves
    while True:
        desc = TableDesc(base=0x20000, size=32, seed=rng.getrandbits(20))
        sram = tables.Sram()
        trial = tables.HashedTable(desc, sram)
        chosen = []
        used = set()
        while trial.load() < 0.45:
            candidate = fresh_label(rng, used)
            try:
                trial.insert(candidate, result_for(candidate))
            except tables.TableFull:
                continue
            if trial.last_moves >= 3:
                break
            chosen.append(candidate)
        else:
            continue
        break

    shadow = case.table(0, desc)
    for label in chosen:
        shadow.insert(label, result_for(label))
    case.go_live()

    states = [case.engine.snapshot()]
    writes = shadow.insert(candidate, result_for(candidate))
    moved = [word >> 16 for _, word in writes[:-1]]
    for write in writes:
        case.host.sram_writes([write])
        state = states[-1].snapshot()
        state.sram.write(*write)
        states.append(state)

    # every old label resolves the same in every intermediate state, so one expectation holds
    keys = sorted(shadow.entries)
    for label in keys:
        if label == candidate:
            continue
        results = {tables.hashed_read(state.sram, desc, label) for state in states}
        assert results == {shadow.entries[label]}, f"label {label:#x} changes during the move"

    hot = moved + [k for k in keys if k != candidate]
    rounds = [[hot[(k + port) % len(hot)] if k % 2 else moved[(k + port) % len(moved)] for port in range(PORTS)]
              for k in range(120)]

    # The moved labels may all terminate on one port, so the rounds are spaced to keep every egress
    # port below 90 % of line rate, and no frame is lost to a full egress queue.
    busiest = max(max(sum(1 for label in labels if label % PORTS == port) for port in range(PORTS))
                  for labels in rounds)
    gap = max(40, -(-busiest * (64 + 20) * 10 // 9) - (64 + PREAMBLE_BYTES))
    for k, labels in enumerate(rounds):
        for port, label in enumerate(labels):
            case.send(port, labeled(port, [label], 64, rng, seed=k * PORTS + port), gap=gap)

    # the new label is used only well after the writes, about 20 us each at 10 MHz
    start = case.idle(0, 300000 - case.cursor_ns[0])
    for k in range(4):
        case.send(0, labeled(0, [candidate], 64, rng, seed=k), gap=start if k == 0 else 12)
    case.description += f" Moves: {len(moved)}."
    return case


# CLOCKS AND RESETS

def attachment_stream(case, rng, port, until_ns, length=200, load=0.5, losses=()):
    while case.cursor_ns[port] < until_ns:
        gap = max(12, int((length + 20) * (1 / load - 1)))
        case.send(port, customer_frame(port, length, seed=len(case.records)), gap=gap, losses=losses)


def all_attachment(case, rng):
    setup_ports(case, [ROLE_ATTACHMENT] * PORTS)
    for port in range(PORTS):
        case.rewrite(port, 20, RewriteEntry(dst_mac=customer_mac(port, 20), ethertype=ET_MPLS))
        case.imposition(port, 0, ImpositionEntry(labels=(0x7000 + port, 0x7100 + port), egress_port=(port + 1) % PORTS,
                                                 rewrite_index=20, counter_index=0x700 + port, tc=port & 7))


def clock_stop_case(name, parity):
    case, rng = new_case(name, "both", timeout_us=200, description=(
        f"Every receive clock runs at +100 ppm and stops in mid-frame with the receive FIFO write pointer "
        f"at offset {parity}, {parity + 2}, ... {parity + 14} on ports 0 to 7, and later stops again. "
        "Frames near a stop may be lost, later ones must pass, and each stop counts one CLOCK_LOSS."))
    all_attachment(case, rng)
    for port in range(PORTS):
        case.set_ppm(port, 100)
    case.go_live()

    length = 200
    beats = (length - 4 + 7) // 8
    for port in range(PORTS):
        attachment_stream(case, rng, port, 900000, length)
        records = [r for r in case.records if r.port == port]

        # first stop at an exact pointer offset, counting beats since the end of setup
        index = next(i for i, r in enumerate(records) if r.start_ns >= 40000 + port * 3000)
        beat = (2 * port + parity - index * beats) % 16
        first = int(records[index].start_ns + (8 + 8 * beat + 4) * case.byte_ns(port))
        second = int(records[index].start_ns) + 450000 + 8 * beats * port
        for at, length_ns in ((first, 20000), (second, 30000)):
            case.params.append(f"clock_stop {port} {at} {length_ns}")
            case.may_lose([port], at, at + length_ns + 152000, {SILENT, ABORT})
        case.count_extra(("event", port, Event.CLOCK_LOSS), 2, 2)
    return case


@case("both")
def rx_clock_stop_even(variant):
    return clock_stop_case("rx_clock_stop_even", 0)


@case("both")
def rx_clock_stop_odd(variant):
    return clock_stop_case("rx_clock_stop_odd", 1)


def ppm_case(name, duration_us, offsets, drifts, load):
    case, rng = new_case(name, "both", timeout_us=100, description=(
        "Receive clocks at fixed offsets up to +/-1 % and drifting. No port may report a clock loss "
        "and every frame must pass."))
    all_attachment(case, rng)
    for port, ppm in enumerate(offsets):
        case.set_ppm(port, ppm)
    for port, drift in drifts.items():
        case.params.append(f"drift {port} {drift}")
    case.go_live()
    for port in range(PORTS):
        attachment_stream(case, rng, port, duration_us * 1000, 128 + 64 * (port % 3), load)
        case.count_extra(("event", port, Event.CLOCK_LOSS), 0, 0)
    return case


@case("both")
def rx_clock_ppm(variant):
    return ppm_case("rx_clock_ppm", 400, [0, 100, -100, 10000, -10000, 50, -50, 0], {6: 40, 7: -40}, 0.5)


@case("both")
def full_rx_clock_ppm(variant):
    return ppm_case("full_rx_clock_ppm", 10000, [0, 100, -100, 10000, -10000, 50, -50, 0], {6: 10, 7: -10}, 0.05)


def reset_case(name, variant, description):
    case, rng = new_case(name, variant, timeout_us=200, description=description)
    attachment_setup(case, rng)
    shadow = case.table(0, table_desc(case, 0, rng))
    setup_rewrites(case, range(PORTS), range(2))
    used = set()
    labels = {}
    for port in range(4):
        labels[port] = fresh_label(rng, used)
        shadow.insert(labels[port], result_terminate(port + 4, port & 1))
        case.imposition(port + 4, 0, ImpositionEntry(labels=(0x10000 + port,), egress_port=port,
                                                     rewrite_index=20, counter_index=0x600 + port))
    clear_reset_seen(case)
    case.go_live()
    return case, rng, labels


def mixed_stream(case, rng, labels, until_ns):
    for port in range(PORTS):
        k = 0
        while case.cursor_ns[port] < until_ns:
            if port < 4:
                frame = labeled(port, [labels[port]], 128, rng, seed=k)
            else:
                frame = customer_frame(port, 128, seed=k)
            case.send(port, frame, gap=150)
            k += 1


@case()
def reset_core(variant):
    case, rng, labels = reset_case("reset_core", variant, (
        "core_clk is reset alone at 100 us with every port at half load. Frames near the reset may be lost "
        "without counting, and every port forwards again afterwards. RESET_SEEN reads 1 (core_clk only) "
        "when sampled 60 ns after the reset ends and at the end."))
    at = 100000
    case.params.append(f"core_reset_at_ns {at}")
    read_reset_seen_at(case, at + 200 + 60, host.RESET_SEEN_CORE)
    final_reset_seen(case, host.RESET_SEEN_CORE)
    mixed_stream(case, rng, labels, 500000)
    case.may_lose(range(PORTS), at - 10000, at + 160000, {SILENT}, residence_ns=10000)
    for port in range(PORTS):
        case.count_extra(("event", port, Event.CLOCK_LOSS), 0, 1)
    return case


@case()
def reset_lookup(variant):
    case, rng, labels = reset_case("reset_lookup", variant, (
        "lookup_clk is reset alone at 100 us. Frames waiting for a decision are dropped as LOOKUP_RESET, "
        "imposed traffic is unaffected, and lookups resume afterwards. RESET_SEEN reads 2 (lookup_clk "
        "only) when sampled 60 ns after the reset ends and at the end."))
    at = 100000
    case.params.append(f"lookup_reset_at_ns {at}")
    read_reset_seen_at(case, at + 200 + 60, host.RESET_SEEN_LOOKUP)
    final_reset_seen(case, host.RESET_SEEN_LOOKUP)
    mixed_stream(case, rng, labels, 400000)
    case.may_lose(range(4), at - 5000, at + 20000, {LOOKUP_RESET, INGRESS_OVERFLOW}, residence_ns=5000)

    # Every labeled frame leaves, or is dropped as LOOKUP_RESET or INGRESS_OVERFLOW, so the sums are exact
    for port in range(4):
        drops = [("event", port, Event.LOOKUP_RESET), ("event", port, Event.INGRESS_OVERFLOW)]
        counter = (port + 4) << 9 | port & 1
        case.sum_check([("event", port + 4, Event.TX_OK)] + drops, f"port {port + 4} TX_OK and port {port} lookup drops")
        case.sum_check([("packets", counter)] + drops, f"tunnel {counter} packets and port {port} lookup drops")
    return case


@case()
def reset_reg(variant):
    case, rng, labels = reset_case("reset_reg", variant, (
        "reg_clk is reset alone at 60 us while the host rewrites a rewrite entry between two versions. "
        "Each commit is whole or lost, so every frame carries one of the two headers. PHY_CONTROL keeps "
        "its value through the reset, so the host does not write it again and it reads 0 after the reset. "
        "Traffic carries on, so no frame may be lost, every count is exact and no port counts CLOCK_LOSS. "
        "RESET_SEEN reads 3 at the end, as after every reg_clk reset."))
    first = case.engine.rewrite[(4, 0)]
    second = RewriteEntry(dst_mac=0x02000D0000D0, ethertype=ET_IPV4, vlan_enable=True, vid=0xABC)
    before = case.engine.snapshot()
    after = case.engine.snapshot()
    after.rewrite[(4, 0)] = second
    at = 60000
    checked = False
    for k in range(24):
        case.rewrite(4, 0, second if k % 2 == 0 else first)
        case.host.wait_ns(1000 + 40 * k)
        if not checked and live_ns(case) > at + 1000:
            case.host.read(host.REG_PHY_CONTROL, 0)
            checked = True
    case.params.append(f"reg_reset_at_ns {at}")
    final_reset_seen(case, host.RESET_SEEN_BOTH)
    for k in range(600):
        case.send(0, labeled(0, [labels[0]], 64 + (k % 7) * 8, rng, seed=k), gap=40, states=[before, after])

    # Ports 1 to 7 send nothing here, so their event counters are not read otherwise
    case.sum_check([("event", port, Event.CLOCK_LOSS) for port in range(PORTS)], "CLOCK_LOSS of every port")
    case.host.phase = "final"
    case.host.write(0x0002, 0x5A5AA5A5)
    case.extra_reads.append((0x0002, 0x5A5AA5A5, 0xFFFFFFFF))
    case.extra_reads.append((host.REG_PHY_CONTROL, 0, 0xFFFFFFFF))
    return case


# RECEIVE FIFO

@case("both")
def rx_fifo_full(variant):
    case, rng = new_case("rx_fifo_full", "both", timeout_us=100, description=(
        "The receive stream consumer of port 2 (minimum frames) and port 5 (200-byte frames) is held for "
        "10 us while both send at line rate, so the receive FIFO fills. Every frame that starts while it "
        "is full is dropped and counted once as RX_FIFO_FULL, frames around the fill may also be cut, and "
        "no frame is lost without a count. Port 0 is held for 1.0 us at a time, which the FIFO absorbs "
        "without loss."))
    all_attachment(case, rng)
    case.go_live()

    held = {2: (20000, 10000, 64), 5: (30000, 10000, 200)}
    for port, (at, length, size) in held.items():
        case.params.append(f"rx_stall {port} {at} {length}")
        full_from = at + 2500                  # 17 beats absorbed, then the frame that filled it
        full_until = at + length - 200
        k = 0
        while case.cursor_ns[port] < at + length + 15000:
            start = case.cursor_ns[port] + IPG_MIN * case.byte_ns(port)
            first_byte = start + PREAMBLE_BYTES * case.byte_ns(port)
            end = first_byte + size * case.byte_ns(port)
            frame = customer_frame(port, size, seed=k)
            if full_from <= start and first_byte <= full_until:
                case.send(port, frame, fifo_full=True)
            elif end > at and start < full_from:
                case.send(port, frame, losses={FIFO_FULL, ABORT})
            elif full_until < first_byte and start < at + length + 1000:
                case.send(port, frame, losses={FIFO_FULL})
            else:
                case.send(port, frame)
            k += 1
        egress = (port + 1) % PORTS
        case.sum_check([("event", egress, Event.TX_OK), ("event", port, Event.RX_FIFO_FULL),
                        ("event", port, Event.RX_ABORT)],
                       f"port {egress} TX_OK and port {port} RX_FIFO_FULL and RX_ABORT, one per frame")

    for k in range(4):
        case.params.append(f"rx_stall 0 {15000 + 8000 * k} 1000")
    k = 0
    while case.cursor_ns[0] < 50000:
        case.send(0, customer_frame(0, 64, seed=k))
        k += 1
    return case


# PHY MANAGEMENT

def mdio_reset_value(port, register):
    """Register value of a PHY model after reset, the same as tb/top/mdio_phy.sv."""
    return port << 13 | register << 8 | 0x5A


@case("both")
def mdio(variant):
    case, rng = new_case("mdio", "both", timeout_us=100, description=(
        "Clause 22 reads and writes on the left and the right PHY buses. A command written while a frame "
        "is busy is ignored, and a read command ignored that way leaves the last read data in place."))
    program = case.host
    registers = {}

    def value(side, address, register):
        port = 4 * side + address - 1
        if not 1 <= address <= 4:
            return 0xFFFF
        return registers.get((port, register), mdio_reset_value(port, register))

    def complete():
        program.wait_ns(host.MDIO_FRAME_NS + 2000)
        program.read(host.REG_MDIO_STATUS, 0, host.MDIO_BUSY)

    case.go_live()
    program.write(host.REG_IRQ_STATUS, 0xFF)
    for side in (0, 1):
        # a write, and a second write while it is busy
        program.mdio(side, 2, 4, data=0x1234 + side)
        program.read(host.REG_MDIO_STATUS, host.MDIO_BUSY, host.MDIO_BUSY)
        program.mdio(side, 2, 5, data=0xBEEF)
        registers[(4 * side + 1, 4)] = 0x1234 + side
        complete()
        program.read(host.REG_IRQ_STATUS, host.IRQ_MDIO_DONE, host.IRQ_MDIO_DONE)
        program.write(host.REG_IRQ_STATUS, host.IRQ_MDIO_DONE)
        program.read(host.REG_IRQ_STATUS, 0, host.IRQ_MDIO_DONE)

        # reads, one of them with a second read written while it is busy
        for address, register, busy_read in ((2, 4, (4, 7)), (2, 5, None), (3, 2, None), (9, 1, None),
                                             (1, 31, None)):
            program.mdio(side, address, register, read=True)
            if busy_read:
                program.mdio(side, busy_read[0], busy_read[1], read=True)
            complete()
            program.read(host.REG_MDIO_STATUS, value(side, address, register), 0x1FFFF)

        # a write to every PHY of the side, read back
        for address in range(1, 5):
            data = rng.getrandbits(16)
            program.mdio(side, address, 0x10 + address, data=data)
            registers[(4 * side + address - 1, 0x10 + address)] = data
            complete()
        for address in range(1, 5):
            program.mdio(side, address, 0x10 + address, read=True)
            complete()
            program.read(host.REG_MDIO_STATUS, value(side, address, 0x10 + address), 0x1FFFF)

    # the left write must not have reached the right PHY at the same address, nor the reverse
    for side in (0, 1):
        program.mdio(side, 2, 4, read=True)
        complete()
        program.read(host.REG_MDIO_STATUS, value(side, 2, 4), 0x1FFFF)
    return case


# FIRST ACCESS AFTER A RESET

def stage_descriptor(case, index, desc):
    """Descriptor registers without the commit, which the caller writes."""
    program = case.host
    program.write(host.REG_DESC_INDEX, index)
    program.write(host.REG_DESC_BASE, desc.base)
    program.write(host.REG_DESC_SIZE, desc.size)
    program.write(host.REG_DESC_SEED, int(desc.valid) << 31 | desc.seed)


def stage_imposition(case, port, index, entry):
    value = entry.pack()
    case.host.write(host.REG_IMP_SELECT, port << 7 | index)
    for k in range(5):
        case.host.write(host.REG_IMP_DATA0 + k, value >> (32 * k) & host.FULL)


def live_ns(case):
    """Time from traffic start at which the live host program written so far ends in the testbench."""
    return host.testbench_ns(case.host.phases["live"])


def request_ns(case, record):
    return record.start_ns + (PREAMBLE_BYTES + engine.PARSE_BYTES) * case.byte_ns(record.port)


# RESET FLAGS
# The host block samples a register for a read three or four reg_clk edges after the SCK edge of the
# last address bit, 2400 ns after CS# falls.
READ_SAMPLE_NS = 2470


def clear_reset_seen(case):
    """Both RESET_SEEN bits cleared and read back in setup, so later reads show only the resets of the case."""
    case.host.write(host.REG_RESET_SEEN, host.RESET_SEEN_BOTH)
    case.host.read(host.REG_RESET_SEEN, 0, host.RESET_SEEN_BOTH)


def read_reset_seen_at(case, sample_ns, expect):
    """A live RESET_SEEN read that the host block samples about sample_ns after traffic start."""
    wait = round(sample_ns - READ_SAMPLE_NS - live_ns(case))
    if wait < 0:
        raise ValueError(f"{case.name}: RESET_SEEN read at {sample_ns} ns is {-wait} ns too late")
    if wait:
        case.host.wait_ns(wait)
    case.host.read(host.REG_RESET_SEEN, expect, host.RESET_SEEN_BOTH)


def final_reset_seen(case, expect):
    case.extra_reads.append((host.REG_RESET_SEEN, expect, host.RESET_SEEN_BOTH))


@case("both")
def first_access_rx(variant):
    case, rng = new_case("first_access_rx", "both", timeout_us=100, description=(
        "The receive side of each port is reset alone in the middle of a frame while every port sends. "
        "The cut frame counts RX_ABORT, the next frame starts in the first rx_clk cycle in which the "
        "receive FIFO runs again and must pass, and the other ports are not disturbed. RESET_SEEN, "
        "cleared in setup, still reads 0 at the end."))
    all_attachment(case, rng)
    clear_reset_seen(case)
    final_reset_seen(case, 0)
    case.go_live()

    size = 200
    for port in range(PORTS):
        k = 0
        while case.cursor_ns[port] < 20000 + 10000 * port:
            case.send(port, customer_frame(port, size, seed=k), gap=40)
            k += 1
        cut = case.send(port, customer_frame(port, size, seed=k), gap=40, cut=True)
        at = int((cut.start_ns + cut.end_ns) / 2)
        case.params.append(f"rx_reset_at_ns {port} {at}")
        case.send(port, customer_frame(port, size, seed=k + 1), wait_up_ns=at + 200)
        k += 2
        while case.cursor_ns[port] < 110000:
            case.send(port, customer_frame(port, size, seed=k), gap=40)
            k += 1
    return case


def first_access_setup(name, variant, description, timeout_us=200):
    case, rng = new_case(name, variant, timeout_us=timeout_us, description=description)
    attachment_setup(case, rng)
    shadows = {t: case.table(t, table_desc(case, t, rng)) for t in (0,)}
    setup_rewrites(case, range(PORTS), range(2))
    for port in range(4, 8):
        case.imposition(port, 0, ImpositionEntry(labels=(0x10000 + port,), egress_port=port - 4, rewrite_index=20,
                                                 counter_index=0x600 + port))
    clear_reset_seen(case)
    return case, rng, shadows


@case()
def first_access_core(variant):
    case, rng, shadows = first_access_setup("first_access_core", variant, (
        "Three core_clk resets alone, each with one host access held across it: an imposition commit, a "
        "descriptor commit and the second half of an SRAM word. Each must be served after the reset. Every "
        "port then sends its first frame in the first cycle in which its receive side runs again, and "
        "the frames show the new imposition entry, the new descriptor and the new SRAM word. RESET_SEEN, "
        "cleared before the third reset, reads 1 (core_clk only) 60 ns after it ends and at the end."),
        timeout_us=400)
    used = set()
    late_table = 5
    late_desc = table_desc(case, late_table, rng)
    late_shadow = (tables.HashedTable if case.engine.hashed else tables.DirectTable)(late_desc, case.engine.sram)
    through, late_label, switched = fresh_label(rng, used), inner_label(rng, set()), fresh_label(rng, used)
    shadows[0].insert(through, result_next(late_table))
    late_shadow.insert(late_label, result_terminate(5, 1))
    shadows[0].insert(switched, result_terminate(6, 0))
    plain = fresh_label(rng, used)
    shadows[0].insert(plain, result_terminate(7, 1))
    case.go_live()

    program = case.host
    program.wait_ns(5000)
    new_entry = ImpositionEntry(labels=(0x2A000, 0x2B000), egress_port=0, rewrite_index=21, counter_index=0x640,
                                tc=5, ttl=33)
    stage_imposition(case, 4, 0, new_entry)
    program.reset("core", 10000, later=["imp_commit"])
    program.write(host.REG_IMP_COMMIT, 1)
    case.engine.imposition[(4, 0)] = new_entry

    program.wait_ns(20000)
    stage_descriptor(case, late_table, late_desc)
    program.reset("core", 10000, later=["desc_write"])
    program.write(host.REG_DESC_COMMIT, 1)
    case.engine.descriptors[late_table] = late_desc

    # RESET_SEEN cleared before the third reset, and read 60 ns after its end
    quiet_until = live_ns(case) + 20000
    program.write(host.REG_RESET_SEEN, host.RESET_SEEN_BOTH)
    program.read(host.REG_RESET_SEEN, 0, host.RESET_SEEN_BOTH)
    program.wait_ns(quiet_until - live_ns(case))
    (address, word), = shadows[0].insert(switched, result_terminate(6, 1))
    program.write(host.REG_SRAM_ADDR, address)
    program.write(host.REG_SRAM_WDATA, word >> 32)
    reset_at = live_ns(case)
    program.reset("core", 10000, later=["sram_write"])
    program.write(host.REG_SRAM_WDATA, word & host.FULL)
    last_reset = live_ns(case)
    read_reset_seen_at(case, reset_at + 10000 + 60, host.RESET_SEEN_CORE)
    program.wait_ns(max(0, last_reset + 20000 - live_ns(case)))
    final_reset_seen(case, host.RESET_SEEN_CORE)

    # Receive sides run again 131 us after the last reset at the earliest
    up = last_reset + 131000
    first = {0: [through, late_label], 1: [switched], 2: [plain], 3: [through, late_label]}
    for port in range(PORTS):
        frame = labeled(port, first[port], 64, rng, seed=port) if port < 4 else customer_frame(port, 64, seed=port)
        case.send(port, frame, wait_up_ns=up)
        for k in range(6):
            if port < 4:
                frame = labeled(port, first[port] if k % 2 else [plain], 100, rng, seed=PORTS * (16 + k) + port)
            else:
                frame = customer_frame(port, 100, seed=PORTS * (16 + k) + port)
            case.send(port, frame, gap=40)
    return case


@case()
def first_access_lookup(variant):
    case, rng, shadows = first_access_setup("first_access_lookup", variant, (
        "Two lookup_clk resets alone while ports 0 to 3 send labeled frames. Requests that wait through a "
        "reset are taken in the first cycle in which lk_ready is high again and must be resolved, and a "
        "descriptor commit held through the second reset is taken in its first ready cycle and lands. "
        "RESET_SEEN reads 2 (lookup_clk only) 60 ns after the first reset ends, 0 once cleared, and 2 "
        "again at the end."))
    used = set()
    late_table = 6
    late_desc = table_desc(case, late_table, rng)
    late_shadow = (tables.HashedTable if case.engine.hashed else tables.DirectTable)(late_desc, case.engine.sram)
    labels = {}
    for port in range(4):
        labels[port] = fresh_label(rng, used)
        shadows[0].insert(labels[port], result_terminate(port + 4, port & 1))
    through, late_label = fresh_label(rng, used), inner_label(rng, set())
    shadows[0].insert(through, result_next(late_table))
    late_shadow.insert(late_label, result_terminate(7, 0))
    case.go_live()

    program = case.host
    program.wait_ns(20000)
    resets = [(live_ns(case), 3000)]
    program.reset("lookup", 3000, first=["lookup_request"])
    quiet_until = live_ns(case) + 20000
    read_reset_seen_at(case, resets[0][0] + 3000 + 60, host.RESET_SEEN_LOOKUP)
    program.write(host.REG_RESET_SEEN, host.RESET_SEEN_LOOKUP)
    program.read(host.REG_RESET_SEEN, 0, host.RESET_SEEN_BOTH)
    program.wait_ns(max(0, quiet_until - live_ns(case)))
    final_reset_seen(case, host.RESET_SEEN_LOOKUP)
    stage_descriptor(case, late_table, late_desc)
    resets.append((live_ns(case), 8000))
    program.reset("lookup", 8000, first=["desc_write", "lookup_request"])
    program.write(host.REG_DESC_COMMIT, 1)
    committed = live_ns(case)
    case.engine.descriptors[late_table] = late_desc
    before = case.engine.snapshot()
    del before.descriptors[late_table]

    # Requests issued while the engine is in reset wait and are resolved. Those outstanding when it
    # asserts may be dropped as LOOKUP_RESET.
    for port in range(4):
        k = 0
        while case.cursor_ns[port] < committed + 30000:
            record = case.send(port, labeled(port, [labels[port]], 128, rng, seed=k), gap=150)
            at = request_ns(case, record)
            if any(start - LOOKUP_NS <= at <= start + 200 for start, _ in resets):
                record.losses.add(LOOKUP_RESET)
            k += 1
        drops = [("event", port, Event.LOOKUP_RESET)]
        case.sum_check([("event", port + 4, Event.TX_OK)] + drops, f"port {port + 4} TX_OK and port {port} LOOKUP_RESET")
    for k in range(4):
        case.send(3, labeled(3, [through, late_label], 100, rng, seed=100 + k), gap=40)
    return case


@case()
def first_access_reg(variant):
    case, rng, shadows = first_access_setup("first_access_reg", variant, (
        "Three reg_clk resets alone while every port sends. After each, the host starts an SPI access in "
        "the first reg_clk cycle out of reset: a SCRATCH write read back at once, a rewrite entry commit, "
        "and an SRAM word that changes a result. Frames show the new rewrite entry and the new result. "
        "SCRATCH is not read at the end, because the later resets clear it. RESET_SEEN, cleared in setup, "
        "reads 3 after the first reset and 0 once cleared, and 3 again at the end. PHY_CONTROL keeps its "
        "value through each reset and reads 0 after each first access without being written again, so "
        "every port carries on with no frame lost, exact counts and no CLOCK_LOSS."))
    used = set()
    labels = {}
    for port in range(4):
        labels[port] = fresh_label(rng, used)
        shadows[0].insert(labels[port], result_terminate(port + 4, 0))
    case.go_live()
    before = case.engine.snapshot()

    program = case.host
    program.wait_ns(10000)
    program.reset("reg", 200)
    program.wait_reset("reg")
    program.write(host.REG_SCRATCH, 0x13579BDF)
    program.read(host.REG_SCRATCH, 0x13579BDF)
    program.read(host.REG_RESET_SEEN, host.RESET_SEEN_BOTH, host.RESET_SEEN_BOTH)
    program.write(host.REG_RESET_SEEN, host.RESET_SEEN_BOTH)
    program.read(host.REG_RESET_SEEN, 0, host.RESET_SEEN_BOTH)
    program.read(host.REG_PHY_CONTROL, 0)

    program.wait_ns(5000)
    program.reset("reg", 200)
    program.wait_reset("reg")
    changed = RewriteEntry(dst_mac=0x02000E0000E0, ethertype=ET_IP_VERSION, vlan_enable=True, vid=0x321)
    case.rewrite(4, 0, changed)
    program.read(host.REG_PHY_CONTROL, 0)

    program.wait_ns(5000)
    program.reset("reg", 200)
    program.wait_reset("reg")
    case.host.sram_writes(shadows[0].insert(labels[1], result_terminate(5, 1)))
    program.read(host.REG_PHY_CONTROL, 0)
    done = live_ns(case) + 3 * 1000
    after = case.engine.snapshot()
    final_reset_seen(case, host.RESET_SEEN_BOTH)

    # Every port sends from the start to well past the last reset
    for port in range(PORTS):
        k = 0
        while case.cursor_ns[port] < done + 180000:
            frame = (labeled(port, [labels[port]], 128, rng, seed=PORTS * k + port) if port < 4
                     else customer_frame(port, 128, seed=PORTS * k + port))
            ending = case.cursor_ns[port] + (150 + PREAMBLE_BYTES + 48) * case.byte_ns(port) + LOOKUP_NS
            case.send(port, frame, gap=150, states=[after] if ending > done + 5000 else [before, after])
            k += 1

    # Frames of port 1 near the SRAM word count on the old or the new tunnel counter, so the pair is exact
    moved = [5 << 9 | 0, 5 << 9 | 1]
    case.sum_check([("packets", index) for index in moved], "tunnels 2560 and 2561 packets, old and new result of port 1")
    case.sum_check([("bytes", index) for index in moved], "tunnels 2560 and 2561 bytes")
    return case


# RESETS INSIDE WRITES

@case()
def reset_in_writes(variant):
    points = 8
    case, rng, shadows = first_access_setup("reset_in_writes", variant, (
        "core_clk resets alone with traffic running, each fired a set time after the SRAM controller takes a "
        "host word write (0.5 to 35.5 ns, design review R7) or after the ingress takes an imposition commit "
        "(0.5 to 28.5 ns, R25). An accepted write completes through the reset, so after the receive sides "
        "have come back every changed label and entry resolves to its new value, and in the direct variant "
        "the other label of each written word keeps its result."))
    used = set()
    pairs = []
    for i in range(points):
        while True:
            label = rng.randrange(16, 1 << 20) & ~1
            if label not in used and label | 1 not in used:
                break
        used |= {label, label | 1}
        shadows[0].insert(label, result_terminate(i % 4 + 4, 0))
        shadows[0].insert(label | 1, result_terminate((i + 1) % 4 + 4, 1))
        pairs.append(label)
    entries = []
    for i in range(points):
        port, index = 4 + i % 4, 0 if i < 4 else 10
        old = ImpositionEntry(labels=(0x31000 + i,), egress_port=i % 4, rewrite_index=20, counter_index=0x680 + i,
                              vid_tagged=index != 0, vid=index)
        case.imposition(port, index, old)
        entries.append((port, index, old))
    case.go_live()
    before = case.engine.snapshot()

    program = case.host
    program.wait_ns(10000)
    windows = []
    for i in range(points):
        armed = live_ns(case)
        writes = shadows[0].insert(pairs[i], result_terminate(i % 4 + 4, 1))
        program.sram_writes(writes)
        case.params.append(f"reset_on core sram_write {armed} {0.5 + 5 * i:.1f}")
        windows.append((armed, live_ns(case) + 1000))
        program.wait_ns(12000)

        port, index, old = entries[i]
        new = ImpositionEntry(labels=(0x32000 + i, 0x33000 + i), egress_port=i % 4, rewrite_index=21,
                              counter_index=0x690 + i, tc=3, ttl=99, vid_tagged=index != 0, vid=index)
        armed = live_ns(case)
        case.imposition(port, index, new)
        case.params.append(f"reset_on core imp_commit {armed} {0.5 + 4 * i:.1f}")
        windows.append((armed, live_ns(case) + 1000))
        program.wait_ns(12000)
    case.core_reset_windows.append((windows[0][0], windows[-1][1]))
    final_reset_seen(case, host.RESET_SEEN_CORE)
    after = case.engine.snapshot()
    quiet_from, quiet_until = windows[0][0] - 10000, windows[-1][1] + 160000

    def frame_for(port, k):
        if port < 4:
            label = pairs[(k + port) % points] | (k // points) % 2
            return labeled(port, [label], 128, rng, seed=PORTS * k + port)
        vid = 10 if k % 2 else None
        return customer_frame(port, 128, vid=vid, seed=PORTS * k + port)

    for port in range(PORTS):
        k = 0
        while case.cursor_ns[port] < quiet_until + 40000:
            start = case.cursor_ns[port] + 150 * case.byte_ns(port)
            if start + 5000 < quiet_from:
                case.send(port, frame_for(port, k), gap=150, states=[before])
            elif start < quiet_until:
                case.send(port, frame_for(port, k), gap=150, states=[before, after], losses={SILENT})
            else:
                case.send(port, frame_for(port, k), gap=150, states=[after])
            k += 1
        case.count_extra(("event", port, Event.CLOCK_LOSS), 0, 2 * points)
    return case


@case()
def reset_lookup_sweep(variant):
    points = 16
    case, rng, shadows = first_access_setup("reset_lookup_sweep", variant, (
        "lookup_clk resets alone, fired 0.5 to 15.5 ns after a core_clk edge that offers a lookup request or "
        "a descriptor write, while ports 0 to 3 send labeled frames at line rate to ports 4 to 7. Every "
        "request taken is answered or counted, and every descriptor write lands: each commit makes a new "
        "table valid, and frames from port 0 through every such table reach ports 1 to 3 afterwards."))
    used = set()
    labels = {}
    for port in range(4):
        labels[port] = fresh_label(rng, used)
        shadows[0].insert(labels[port], result_terminate(port + 4, port & 1))
    late = []
    for i in range(points):
        table = 10 + i
        desc = table_desc(case, table, rng)
        late_shadow = (tables.HashedTable if case.engine.hashed else tables.DirectTable)(desc, case.engine.sram)
        through, inner = fresh_label(rng, used), inner_label(rng, set())
        shadows[0].insert(through, result_next(table))
        late_shadow.insert(inner, result_terminate(1 + i % 3, i & 1))
        late.append((table, desc, through, inner))
    case.go_live()

    program = case.host
    program.wait_ns(10000)
    for i, (table, desc, _, _) in enumerate(late):
        stage_descriptor(case, table, desc)
        armed = live_ns(case)
        program.write(host.REG_DESC_COMMIT, 1)
        case.engine.descriptors[table] = desc
        case.params.append(f"reset_on lookup desc_write {armed} {0.5 + i:.1f}")
        program.wait_ns(3000)
        case.params.append(f"reset_on lookup lookup_request {live_ns(case)} {0.5 + i:.1f}")
        program.wait_ns(3000)
    sweep_end = live_ns(case) + 5000
    final_reset_seen(case, host.RESET_SEEN_LOOKUP)

    for port in range(4):
        k = 0
        while case.cursor_ns[port] < sweep_end + 10000:
            case.send(port, labeled(port, [labels[port]], 64, rng, seed=k), losses={LOOKUP_RESET, INGRESS_OVERFLOW})
            k += 1
        drops = [("event", port, Event.LOOKUP_RESET), ("event", port, Event.INGRESS_OVERFLOW)]
        case.sum_check([("event", port + 4, Event.TX_OK)] + drops,
                       f"port {port + 4} TX_OK and port {port} LOOKUP_RESET and INGRESS_OVERFLOW")
    start = case.idle(0, sweep_end + 20000 - case.cursor_ns[0])
    for i, (_, _, through, inner) in enumerate(late):
        case.send(0, labeled(0, [through, inner], 100, rng, seed=1000 + i), gap=start if i == 0 else 40)
    return case

import cases_full  # noqa: E402,F401  registers the full-length cases
import cases_overload  # noqa: E402,F401
import cases_port_board  # noqa: E402,F401  registers the port enable and board reset cases
import cases_resets  # noqa: E402,F401  registers the PHY reset and descriptor commit cases
import cases_entropy  # noqa: E402,F401  registers the entropy-label cases
import cases_tx_disable  # noqa: E402,F401  registers the disabled transmit cases
import cases_rx_reset  # noqa: E402,F401  registers the receive port reset cases
import cases_host_reads  # noqa: E402,F401  registers the host read side effect cases


# WRITING

def build_all(selected=None):
    cases = []
    for name, (function, variants) in CASE_BUILDERS.items():
        for variant in variants:
            if selected and name not in selected:
                continue
            cases.append(function(variant))
    return cases


def write_cases(cases, folder):
    for case in cases:
        target = folder / case.name
        if target.exists():
            shutil.rmtree(target)
        target.mkdir(parents=True)
        for name, text in case.files().items():
            (target / name).write_text(text)


def generated_folders(folder):
    out = []
    for path in sorted(folder.iterdir()) if folder.is_dir() else []:
        params = path / "params.txt"
        if params.is_file() and params.read_text().startswith(HEADER):
            out.append(path)
    return out


def check(folder):
    """Compare the committed cases with a fresh generation and parse every file."""
    fresh = {case.name: case.files() for case in build_all()}
    errors = []
    present = {path.name for path in generated_folders(folder)}
    for name in sorted(set(fresh) - present):
        errors.append(f"{name}: missing")
    for name in sorted(present - set(fresh)):
        errors.append(f"{name}: no longer generated")
    for name in sorted(set(fresh) & present):
        for file_name, text in fresh[name].items():
            path = folder / name / file_name
            if not path.is_file() or path.read_text() != text:
                errors.append(f"{name}/{file_name}: differs from the generator")
        try:
            read_case(folder / name)
        except Exception as error:
            errors.append(f"{name}: {error}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="fail if the cases differ from a fresh generation")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    if args.check:
        errors = check(args.out)
        for error in errors:
            print(error)
        print(f"{len(errors)} problems in {args.out}")
        return 1 if errors else 0

    cases = build_all(args.names)
    if not args.names:
        for path in generated_folders(args.out):
            shutil.rmtree(path)
    write_cases(cases, args.out)
    for case in cases:
        forwarded = sum(1 for r in case.records if any(o.forwarded for o in r.outcomes))
        print(f"{case.name}: {len(case.records)} frames in, {forwarded} forwarded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
