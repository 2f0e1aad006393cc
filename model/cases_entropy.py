import sys

import cases_full
import engine
import frames
from engine import PORTS, ROLE_NETWORK
from tables import TableDesc, result_drop, result_next, result_terminate


def _generator():
    # The generator imports this module while it is itself being run as a script or imported
    main = sys.modules.get("__main__")
    if getattr(main, "__file__", "").endswith("generate_cases.py"):
        return main
    return sys.modules["generate_cases"]


generator = _generator()
case = generator.case

ELI = frames.ELI
LEVELS = 7                  # tables 0 to 6, one per stack level
INVALID_TABLE = 40          # its descriptor is written invalid, so a read through it is OUT_OF_RANGE
OUT_OF_RANGE_PORT = 7       # network port whose top table is INVALID_TABLE
DROP_COUNTERS = 0x300

TERMINATE = "terminate"
NEXT = "next"
DROP = "drop"
EMPTY = "empty"
OUT_OF_RANGE = "out of range"
KINDS = (TERMINATE, NEXT, DROP, EMPTY, OUT_OF_RANGE)


# STACKS

class Chains:
    """Labels through tables 0 to LEVELS - 1, each chain of next results ending in one result kind."""

    def __init__(self, case_, rng):
        self.case = case_
        self.rng = rng
        self.shadows = {t: case_.table(t, generator.table_desc(case_, t, rng)) for t in range(LEVELS)}
        case_.descriptor(INVALID_TABLE, TableDesc(base=0x9F000, size=0x100, seed=0, valid=False))
        self.used = [set() for _ in range(LEVELS)]
        self.drops = 0

    def label(self, level):
        if level == 0:
            return generator.fresh_label(self.rng, self.used[0])
        return generator.inner_label(self.rng, self.used[level])

    def chain(self, count, kind, egress=0, rewrite=0):
        """count labels. A one-label chain reaches OUT_OF_RANGE only on OUT_OF_RANGE_PORT."""
        # Results are loaded with the SRAM image, so a chain drawn after setup would never reach the SRAM
        if self.case.host.phase != "setup":
            raise ValueError(f"{self.case.name}: label chains must be drawn before the case goes live")
        labels = [self.label(level) for level in range(count)]
        for level, label in enumerate(labels[:-1]):
            through = INVALID_TABLE if kind == OUT_OF_RANGE and level == count - 2 else level + 1
            self.shadows[level].insert(label, result_next(through))
        last = self.shadows[count - 1]
        if kind == TERMINATE:
            last.insert(labels[-1], result_terminate(egress, rewrite))
        elif kind == NEXT:
            last.insert(labels[-1], result_next(count % LEVELS))
        elif kind == DROP:
            last.insert(labels[-1], result_drop(DROP_COUNTERS + self.drops))
            self.drops += 1
        return labels


def pair(rng, value=None, tc=0, ttl=0):
    return frames.entropy_pair(rng.randrange(1 << 20) if value is None else value, tc, ttl)


def shaped(shape, labels, rng):
    """Stack entries for a shape such as "LPL": L takes the next label, P is a pair."""
    entries = []
    remaining = iter(labels)
    for token in shape:
        entries += pair(rng) if token == "P" else [next(remaining)]
    return entries


def stack_frame(port, entries, length=64, rng=None, tagged=False, bottom=-1, seed=0):
    vlan = (rng.randrange(1, 4095), rng.randrange(8)) if tagged else None
    return frames.mpls_frame(generator.port_mac(port), generator.peer_mac(port), entries, length, vlan,
                             seed=seed, bottom=bottom)


def entropy_case(name, variant, description, timeout_us=100):
    """Every port network with top table 0 but OUT_OF_RANGE_PORT, standard rewrites 0 to 7 on every port."""
    case_, rng = generator.new_case(name, variant, timeout_us, description)
    tops = [INVALID_TABLE if port == OUT_OF_RANGE_PORT else 0 for port in range(PORTS)]
    generator.setup_ports(case_, [ROLE_NETWORK] * PORTS, tops)
    generator.setup_rewrites(case_, range(PORTS), range(8))
    case_.count_pin_reads()
    return case_, rng, Chains(case_, rng)


# PAIR POSITIONS

POSITIONS = {
    "top": ("PL", "PLL"),
    "between": ("LPL",),
    "bottom": ("LP", "LLP"),
    "two pairs": ("PLPL", "LPLP"),
}


@case()
def entropy_positions(variant):
    case_, rng, chains = entropy_case("entropy_positions", variant, (
        "Entropy-label pairs at the top, between two labels, at the bottom and two pairs in one stack, "
        "tagged and untagged, with a terminate, next, drop, empty slot and out-of-range read on the last "
        "real label. Forwarded frames lose the whole stack, pairs included. One-label stacks reach "
        "OUT_OF_RANGE on port 7, whose top table descriptor is invalid. The testbench counts the SRAM "
        "reads at the pins."))
    plan = []
    for shapes in POSITIONS.values():
        for shape in shapes:
            for kind in KINDS:
                for tagged in (False, True):
                    number = len(plan)
                    real = shape.count("L")
                    port = OUT_OF_RANGE_PORT if kind == OUT_OF_RANGE and real == 1 else number % (PORTS - 1)
                    egress = (port + 1 + number % (PORTS - 1)) % PORTS
                    plan.append((port, shape, tagged, chains.chain(real, kind, egress, number % 8)))
    case_.go_live()

    for number, (port, shape, tagged, labels) in enumerate(plan):
        frame = stack_frame(port, shaped(shape, labels, rng), rng.choice([64, 64, 90, 128]), rng, tagged,
                            seed=number)
        case_.send(port, frame, gap=rng.choice([12, 40]))
    return case_


# STACKS THAT READ LITTLE OR NOTHING

def payload_eli_frame(port, label_pair, tagged, rng, seed):
    """[L1, L2(S=1)] whose IPv4 destination falls on window entry 6 and reads as an ELI there."""
    vlan = (rng.randrange(1, 4095), rng.randrange(8)) if tagged else None
    stack = frames.label_stack(label_pair)
    packet = frames.ipv4(0x0A000001, 0x00007140, frames.filler(30, seed))
    frame = frames.build_frame(generator.port_mac(port), generator.peer_mac(port), frames.ETH_MPLS, stack + packet,
                               vlan)
    parsed = engine.parse(frame[:-4])
    assert parsed.labels[6] == frames.ELI and parsed.bottom == 1, "entry 6 must read as an ELI below S = 1"
    return frame


OPEN_SHAPES = ("LPLLLL", "PLLLLL", "LLLLLP", "LPLPL")


@case()
def entropy_edges(variant):
    case_, rng, chains = entropy_case("entropy_edges", variant, (
        "Entropy labels of value 7, an ELI with S=1, an ELI in window entry 6 (tagged and untagged), stacks "
        "of pairs alone down to S=1, an ELI value in payload at entry 6, and stacks with pairs and no S=1 in "
        "the window with every result kind on the last real label. Malformed stacks carry labels that "
        "would forward, so a lookup of one shows. The testbench counts the SRAM reads at the pins, which "
        "rules out a read of a pair or of a slot that compaction leaves empty."))
    items = []

    def add(entries, tagged=False, bottom=-1):
        items.append((entries, tagged, bottom))

    def forwarding(count, number):
        return chains.chain(count, TERMINATE, number % PORTS, 2 * (number % 4) + 1)

    # ENTROPY LABEL OF VALUE 7
    for tagged in (False, True):
        first, second = forwarding(2, len(items))
        add([first] + pair(rng, ELI) + [second], tagged)
        first, second = forwarding(2, len(items))
        add([first] + pair(rng, ELI) + pair(rng, ELI) + [second], tagged)
        first, = forwarding(1, len(items))
        add(pair(rng, ELI) + [first], tagged)
        first, = forwarding(1, len(items))
        add(pair(rng, ELI) + pair(rng) + [first], tagged)

    # MALFORMED
    for tagged in (False, True):
        labels = forwarding(6, len(items))
        add([labels[0], (ELI, 0, 64)], tagged)
        add(labels[:2] + [(ELI, 0, 64)] + [(0x12345, 0, 64)], tagged, bottom=2)
        add([(ELI, 0, 64)], tagged)
        add([labels[0]] + pair(rng) + [(ELI, 0, 64)], tagged)
        add(labels + pair(rng), tagged)
        add(labels + [(ELI, 0, 64), (ELI, 0, 64), (0x54321, 0, 64)], tagged)
        add(pair(rng), tagged)
        add(pair(rng) + pair(rng), tagged)
        add(pair(rng) + pair(rng) + pair(rng), tagged)
        add(pair(rng) + pair(rng) + pair(rng) + pair(rng), tagged)

    # OPEN STACKS
    # S=1 sits on entry 7, just past the window
    for number, shape in enumerate(OPEN_SHAPES):
        for kind in KINDS:
            real = shape.count("L")
            tagged = (number + KINDS.index(kind)) % 2 == 1
            labels = chains.chain(real, kind, (number + 3) % PORTS, KINDS.index(kind))
            entries = shaped(shape, labels, rng)
            entries += [chains.label(0) for _ in range(8 - len(entries))]
            add(entries, tagged)
    payload_labels = [forwarding(2, 7 + tagged) for tagged in (0, 1)]
    case_.go_live()

    for number, (entries, tagged, bottom) in enumerate(items):
        port = number % (PORTS - 1)
        case_.send(port, stack_frame(port, entries, rng.choice([64, 100]), rng, tagged, bottom, seed=number), gap=40)

    # An ELI value below S = 1 is payload
    for tagged in (False, True):
        port = 2 + tagged
        case_.send(port, payload_eli_frame(port, payload_labels[tagged], tagged, rng, seed=100 + tagged), gap=40)
    return case_


# TTL AND CLASS

@case()
def entropy_ttl_class(variant):
    case_, rng, chains = entropy_case("entropy_ttl_class", variant, (
        "The TTL and TC of an ELI or EL are ignored. TTL 0 or 1 on the first real label below one or two "
        "top pairs drops the frame as TTL_EXPIRED with no read, while TTL 0 and 1 on pairs forward. "
        "Every forwarded frame leaves with a tag whose PCP is the TC of its first real label, never that "
        "of a pair, a lower label or the ingress tag."))
    plan = []
    for port in range(PORTS - 1):
        for shape in range(8):
            tc = rng.randrange(8)
            tc_eli, tc_el, tc_low, tc_more = [(tc + 1 + rng.randrange(7)) % 8 for _ in range(4)]
            number = len(plan)
            chain = chains.chain(1 if shape in (0, 2, 6) else 2, TERMINATE, (port + 1 + shape) % PORTS,
                                 2 * (number % 4) + 1)
            if shape == 0:
                entries = [(ELI, tc_eli, 0), (rng.randrange(1 << 20), tc_el, 1), (chain[0], tc, 64)]
            elif shape == 1:
                entries = [(chain[0], tc, 64), (ELI, tc_eli, 0), (rng.randrange(1 << 20), tc_el, 0),
                           (chain[1], tc_low, 0)]
            elif shape == 2:
                entries = pair(rng, tc=tc_eli, ttl=64) + [(chain[0], tc, 1)]
            elif shape == 3:
                entries = pair(rng, tc=tc_eli, ttl=255) + [(chain[0], tc, 0), (chain[1], tc_low, 64)]
            elif shape == 4:
                entries = pair(rng, ttl=64) + pair(rng, ttl=64) + [(chain[0], tc, 1), (chain[1], tc_low, 64)]
            elif shape == 5:
                entries = [(ELI, tc_eli, 1), (rng.randrange(1 << 20), tc_el, 0), (chain[0], tc, 2),
                           (chain[1], tc_low, 1)]
            elif shape == 6:
                entries = [(chain[0], tc, 64)] + pair(rng, tc=tc_eli, ttl=0)
            else:
                entries = (pair(rng, tc=tc_eli, ttl=0) + pair(rng, tc=tc_more, ttl=1)
                           + [(chain[0], tc, 2), (chain[1], tc_low, 0)])
            plan.append((port, entries))
    case_.go_live()

    for number, (port, entries) in enumerate(plan):
        frame = stack_frame(port, entries, rng.choice([64, 80]), rng, tagged=number % 2 == 1, seed=number)
        case_.send(port, frame, gap=40)
    return case_


# PARSER BURST AFTER A STALL

# At 0 ppm the parser takes beat 4 of a frame 468 ns and beat 5 532 ns after its preamble starts, and
# the end beat of a minimum frame 628 ns after, as the testbench probe of its receive port showed.
# A stall that starts between beats 4 and 5 and ends after the end beat has arrived gives beats 5, 6
# and 7 in three consecutive cycles. Starts within 8 ns of either edge are not counted as hits.
BEAT_4_NS = 468
BEAT_5_NS = 532
STALL_STARTS = range(460, 548, 8)
BURST_TRIALS = 13

BURST_SHAPES = ("LPL", "PLL", "LLP", "PL")


@case()
def entropy_stall(variant):
    case_, rng, chains = entropy_case("entropy_stall", variant, (
        "Every port holds the parser's rx_ready low while beats 5 to 7 of a minimum frame with an entropy-label "
        "pair arrive, so they are taken in three consecutive cycles once it is released, and three frames with "
        "other results follow at once on the same port. The stall start sweeps from 8 ns before beat 4 to "
        "8 ns after beat 5 in steps of 8 ns, and two trials hold the whole frame. A frame that took the decision of another "
        "leaves on a wrong port or with a wrong header. The testbench counts the frames whose parser beats "
        "5 to 7 were consecutive and fails the case below the number of starts that lie inside the window."))
    trials = []
    for port in range(PORTS - 1):
        for trial in range(BURST_TRIALS):
            shape = BURST_SHAPES[(trial + port) % len(BURST_SHAPES)]
            egress = [(port + 1 + k + trial) % PORTS for k in range(3)]
            first = chains.chain(shape.count("L"), TERMINATE, egress[0], trial % 8)
            second = chains.chain(1, TERMINATE, egress[1], (trial + 3) % 8)
            third = chains.chain(1, DROP)
            fourth = chains.chain(2, TERMINATE, egress[2], (trial + 5) % 8)
            trials.append((port, trial, shape, [first, second, third, fourth]))
    case_.go_live()

    hits = [0] * PORTS
    for port, trial, shape, (first, second, third, fourth) in trials:
        tagged = trial % 2 == 1
        record = case_.send(port, stack_frame(port, shaped(shape, first, rng), 64, rng, tagged, seed=trial),
                            gap=case_.idle(port, 1500))
        start = int(round(record.start_ns))
        if trial < len(STALL_STARTS):
            offset = STALL_STARTS[trial] + 2 * (port % 4)
            length = 200 + 16 * (trial % 6)
            if BEAT_4_NS + 8 <= offset <= BEAT_5_NS - 8:
                hits[port] += 1
        else:
            offset, length = 100, 900
            hits[port] += 1
        case_.params.append(f"rx_stall {port} {start + offset} {length}")
        case_.send(port, stack_frame(port, second, 64, rng, not tagged, seed=100 + trial))
        case_.send(port, stack_frame(port, shaped("PL", third, rng), 64, rng, tagged, seed=200 + trial))
        case_.send(port, stack_frame(port, shaped("LLP", fourth, rng), 64, rng, not tagged, seed=300 + trial))
    for port in range(PORTS - 1):
        case_.params.append(f"burst_frames {port} {hits[port]}")
    return case_


# IDLE LATENCY

LATENCY_SHAPES = ("PPPL", "LPLPL", "PPLLL", "LLLLLP", "LLLLLLL")


@case()
def latency_idle_entropy(variant):
    case_, rng, chains = entropy_case("latency_idle_entropy", variant, (
        "Minimum frames on port 0, one at a time with 5 us of idle between them, each held to 2 us of "
        "latency: three pairs above one label, two pairs with three labels (between and on top), one pair "
        "below five labels, the most labels looked up in a stack with a pair, and seven labels. "
        "Port 0 runs at +100 ppm and the gaps step by one byte time."))
    case_.params.append("max_latency_ns 2000")
    case_.set_ppm(0, 100)
    stacks = []
    for shape in LATENCY_SHAPES:
        for k in range(4):
            stacks.append(shaped(shape, chains.chain(shape.count("L"), TERMINATE, 1, k), rng))
    case_.go_live()

    # Seven entries leave room for only 18 bytes of the IPv4 packet in a 64-byte frame
    idle_bytes = case_.idle(0, 5000)
    for index, entries in enumerate(stacks):
        packet = frames.ip_packet(4, 20, seed=index)
        frame = frames.build_frame(generator.port_mac(0), generator.peer_mac(0), frames.ETH_MPLS,
                                   frames.entry_stack(entries) + packet, length=64)
        case_.send(0, frame, gap=idle_bytes + index % 4)
    return case_


# LINE RATE

FRAMES_AT_LINE_RATE = 2000      # per port, 1.34 ms of minimum frames


@case()
def full_line_rate_entropy(variant):
    case_, rng, shadows = generator.network_case("full_line_rate_entropy", variant, timeout_us=200, description=(
        "Minimum frames with three looked-up labels and one entropy-label pair (five entries) back to back on "
        "all eight ports for 1.34 ms, the pair on top, between labels and at the bottom in turn, each port "
        "terminating to its neighbour. Every port receives and sends at line rate (11.9 Mpps in all) and "
        "the three labels cost the reads of a three-label frame."))
    case_.count_pin_reads()
    used = [set(), set(), set()]
    stacks = {port: cases_full.three_label_stacks(rng, shadows, used, port ^ 1, 8) for port in range(PORTS)}
    case_.go_live()

    for k in range(FRAMES_AT_LINE_RATE):
        for port in range(PORTS):
            labels = stacks[port][k % 8]
            place = k // 8 % 4
            entries = labels[:place] + pair(rng) + labels[place:]
            case_.send(port, frames.mpls_frame(generator.port_mac(port), generator.peer_mac(port), entries, 64,
                                               tc=k & 7, seed=k))
    return case_
