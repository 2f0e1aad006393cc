import copy
from dataclasses import dataclass, field
from enum import IntEnum

import frames
import tables

PORTS = 8
LABEL_WINDOW = 7
PARSE_BYTES = 48
IMPOSITION_ENTRIES = 128
REWRITE_ENTRIES = 512

ROLE_NETWORK = 0
ROLE_ATTACHMENT = 1

ET_IPV4 = 0
ET_IPV6 = 1
ET_MPLS = 2
ET_IP_VERSION = 3

ELI = 7

ENTRY_REAL = "real"
ENTRY_ELI = "eli"
ENTRY_EL = "el"


class Event(IntEnum):
    RX_OK = 0
    TX_OK = 1
    FCS_ERROR = 2
    RUNT = 3
    OVERSIZE = 4
    RX_ABORT = 5
    INGRESS_OVERFLOW = 6
    NOT_MPLS = 7
    TTL_EXPIRED = 8
    NO_ENTRY = 9
    DROP_RESULT = 10
    NEXT_AT_BOTTOM = 11
    TERM_NOT_BOTTOM = 12
    OUT_OF_RANGE = 13
    LOOKUP_RESET = 14
    IMPOSITION_INVALID = 15
    EGRESS_FULL = 16
    REWRITE_INVALID = 17
    CLOCK_LOSS = 18
    RX_FIFO_FULL = 19
    ENTROPY_MALFORMED = 20
    TX_DISABLED = 21


# CONFIGURATION ENTRIES

@dataclass(frozen=True)
class PortConfig:
    role: int = ROLE_NETWORK
    top_table: int = 0
    mac: int = 0
    enable: bool = True

    def pack(self):
        """port_cfg_t: enable, role, top_table, mac."""
        return int(self.enable) << 55 | self.role << 54 | (self.top_table & 0x3F) << 48 | self.mac & (1 << 48) - 1


@dataclass(frozen=True)
class RewriteEntry:
    dst_mac: int
    ethertype: int = ET_IP_VERSION
    vlan_enable: bool = False
    vid: int = 0
    valid: bool = True

    def pack(self):
        """rewrite_entry_t, 72 bits: valid, ethertype, vlan_enable, vid, spare, dst_mac."""
        return (int(self.valid) << 71 | self.ethertype << 69 | int(self.vlan_enable) << 68
                | (self.vid & 0xFFF) << 56 | self.dst_mac & (1 << 48) - 1)


@dataclass(frozen=True)
class ImpositionEntry:
    labels: tuple
    egress_port: int
    rewrite_index: int
    counter_index: int
    tc: int = 0
    ttl: int = 64
    vid_tagged: bool = False
    vid: int = 0
    valid: bool = True

    @property
    def count(self):
        return len(self.labels)

    def pack(self):
        """imposition_entry_t, 144 bits. Word 1 is bits 143:72, word 0 bits 71:0."""
        labels = list(self.labels) + [0] * (3 - len(self.labels))
        word1 = (int(self.vid_tagged) << 47 | (self.vid & 0xFFF) << 35 | (self.ttl & 0xFF) << 27
                 | (self.tc & 7) << 24 | (self.counter_index & 0xFFF) << 12
                 | (self.rewrite_index & 0x1FF) << 3 | self.egress_port & 7)
        word0 = (int(self.valid) << 71 | (self.count & 3) << 69 | (labels[2] & 0xFFFFF) << 40
                 | (labels[1] & 0xFFFFF) << 20 | labels[0] & 0xFFFFF)
        return word1 << 72 | word0


# OUTCOME OF ONE FRAME

@dataclass
class Outcome:
    ingress: int
    events: list = field(default_factory=list)     # (port, Event)
    tunnel: tuple = None                           # (counter index, bytes)
    egress_port: int = None
    frame: bytes = None                            # egress frame with FCS
    reason: Event = None                           # drop reason, None when forwarded
    walk: list = field(default_factory=list)       # (table, label) of every read
    reads: list = field(default_factory=list)      # the same, also when the receive status drops the frame
    bus_frame: bytes = None                        # frame on the egress bus, without FCS
    refused: bool = False                          # turned away at egress admission as TX_DISABLED

    @property
    def forwarded(self):
        return self.frame is not None


@dataclass
class Decision:
    forward: bool
    reason: Event = None
    egress_port: int = 0
    rewrite_index: int = 0
    counter_index: int = 0
    popped: int = 0


@dataclass
class Parsed:
    header_length: int
    ethertype: int
    vid: int = None           # None when untagged
    labels: list = None       # the seven window entries as received
    bottom: int = LABEL_WINDOW
    tc: int = 0               # of the first real label
    ttl: int = 0
    kinds: list = None        # ENTRY_* of entries 0 to bottom, None for payload
    malformed: bool = False
    request_labels: list = None
    request_bottom: int = LABEL_WINDOW
    open_stack: bool = False  # pairs in the window and no S = 1

    @property
    def pairs(self):
        return ENTRY_ELI in self.kinds


def classify(labels, bottom):
    """Kind of every window entry down to bottom. The entry after an ELI is an EL whatever its value."""
    kinds = []
    for i in range(LABEL_WINDOW):
        if i > bottom:
            kinds.append(None)
        elif i > 0 and kinds[i - 1] == ENTRY_ELI:
            kinds.append(ENTRY_EL)
        elif labels[i] == ELI:
            kinds.append(ENTRY_ELI)
        else:
            kinds.append(ENTRY_REAL)
    return kinds


def malformed(kinds, bottom):
    if bottom < LABEL_WINDOW and kinds[bottom] == ENTRY_ELI:
        return True
    if bottom == LABEL_WINDOW and kinds[LABEL_WINDOW - 1] == ENTRY_ELI:
        return True
    return bottom < LABEL_WINDOW and ENTRY_REAL not in kinds


def receive_status(frame, abort=False):
    if abort:
        return Event.RX_ABORT
    if len(frame) < frames.FRAME_MIN:
        return Event.RUNT
    if len(frame) > frames.FRAME_MAX:
        return Event.OVERSIZE
    if not frames.fcs_ok(frame):
        return Event.FCS_ERROR
    return None


def parse(data):
    """Header of a frame without FCS, with the label window when it is MPLS."""
    ethertype = int.from_bytes(data[12:14], "big")
    header_length = 14
    vid = None
    if ethertype == frames.ETH_VLAN:
        vid = int.from_bytes(data[14:16], "big") & 0xFFF
        ethertype = int.from_bytes(data[16:18], "big")
        header_length = 18
    parsed = Parsed(header_length, ethertype, vid)
    if ethertype != frames.ETH_MPLS:
        return parsed

    window = data[header_length:PARSE_BYTES]
    parsed.labels = []
    entries = []
    for i in range(LABEL_WINDOW):
        word = window[4 * i:4 * i + 4]
        if len(word) < 4:
            word = word + bytes(4 - len(word))
        label, tc, bottom, ttl = frames.parse_label(word)
        parsed.labels.append(label)
        entries.append((tc, ttl))
        if bottom and parsed.bottom == LABEL_WINDOW:
            parsed.bottom = i

    parsed.kinds = classify(parsed.labels, parsed.bottom)
    parsed.malformed = malformed(parsed.kinds, parsed.bottom)
    if parsed.malformed:
        return parsed
    real = [i for i, kind in enumerate(parsed.kinds) if kind == ENTRY_REAL]
    parsed.tc, parsed.ttl = entries[real[0]]

    # Compaction, done once in the shared request path
    if not parsed.pairs:
        parsed.request_labels = list(parsed.labels)
        parsed.request_bottom = parsed.bottom
        return parsed
    parsed.request_labels = [parsed.labels[i] for i in real] + [0] * (LABEL_WINDOW - len(real))
    parsed.request_bottom = len(real) - 1
    parsed.open_stack = parsed.bottom == LABEL_WINDOW
    return parsed


class Engine:
    """Bit-exact behaviour of one image, frame by frame, for a fixed table state."""

    def __init__(self, hashed):
        self.hashed = hashed
        self.ports = [PortConfig(mac=0x020000000000 | p) for p in range(PORTS)]
        self.descriptors = {}
        self.sram = tables.Sram()
        self.rewrite = {}
        self.imposition = {}

    def snapshot(self):
        return copy.deepcopy(self)

    def sram_reads(self, outcome):
        """SRAM reads that the frame's walk costs: one per label read, a pair in the hashed variant."""
        return len(outcome.reads) * (2 if self.hashed else 1)

    # TABLE WALK

    def read_result(self, table, label):
        """Result of one read, or None for OUT_OF_RANGE."""
        desc = self.descriptors.get(table)
        if desc is None or not desc.valid:
            return None
        if self.hashed:
            return tables.hashed_read(self.sram, desc, label)
        return tables.direct_read(self.sram, desc, label)

    def walk(self, table, labels, bottom, trace=None):
        index = 0
        while True:
            if trace is not None:
                trace.append((table, labels[index]))
            result = self.read_result(table, labels[index])
            if result is None:
                return Decision(False, Event.OUT_OF_RANGE)

            kind = tables.result_kind(result)
            if kind == tables.RES_EMPTY:
                return Decision(False, Event.NO_ENTRY)
            if kind == tables.RES_DROP:
                return Decision(False, Event.DROP_RESULT, counter_index=result & 0xFFF)
            if kind == tables.RES_TERMINATE:
                if index != bottom:
                    return Decision(False, Event.TERM_NOT_BOTTOM)
                port = result >> 9 & 7
                rewrite_index = result & 0x1FF
                return Decision(True, None, port, rewrite_index, port << 9 | rewrite_index, index + 1)
            if index == bottom or index == LABEL_WINDOW - 1:
                return Decision(False, Event.NEXT_AT_BOTTOM)
            index += 1
            table = result & 0x3F

    # FRAME

    def lookup_reads(self, port, frame):
        """(table, label) of every read of the frame's lookup.

        The parser issues the request at bus byte 48, before the receive status is known, so a frame
        with a bad FCS, an abort or an oversize cut still reads when it has more than 48 bus bytes.
        """
        config = self.ports[port]
        data = frame[:-4]
        if not config.enable or config.role != ROLE_NETWORK or len(data) <= PARSE_BYTES:
            return []
        parsed = parse(data)
        if parsed.ethertype != frames.ETH_MPLS or parsed.malformed or parsed.ttl <= 1:
            return []
        trace = []
        self.walk(config.top_table, parsed.request_labels, parsed.request_bottom, trace)
        return trace

    def process(self, port, frame, abort=False, fifo_full=False, transmit=None):
        """Outcome of one frame. With fifo_full the frame starts while the receive FIFO is full, so the MAC
        drops all of it and only RX_FIFO_FULL counts. A port disabled at the frame's start discards it
        with no count and no read, whatever its receive status.

        transmit gives the enable of the egress port at admission and at the head of its queue, for a
        frame that may meet a PORT_CONFIG write on its way. Without it both are this state's enable.
        """
        outcome = Outcome(port)
        if fifo_full:
            outcome.reason = Event.RX_FIFO_FULL
            outcome.events.append((port, Event.RX_FIFO_FULL))
            return outcome
        if not self.ports[port].enable:
            return outcome
        outcome.reads = self.lookup_reads(port, frame)
        status = receive_status(frame, abort)
        if status is not None:
            outcome.reason = status
            outcome.events.append((port, status))
            return outcome

        data = frame[:-4]
        parsed = parse(data)
        config = self.ports[port]
        if config.role == ROLE_NETWORK:
            bus = self._network(outcome, config, data, parsed)
        else:
            bus = self._attachment(outcome, data, parsed)
        outcome.events.insert(0, (port, Event.RX_OK))
        if bus is None:
            return outcome

        egress_port, strip, rewrite_index, tc, counter_index = bus
        outcome.egress_port = egress_port
        admitted, at_head = transmit or (self.ports[egress_port].enable,) * 2
        if not admitted:
            outcome.refused = True
            outcome.reason = Event.TX_DISABLED
            outcome.events.append((egress_port, Event.TX_DISABLED))
            return outcome
        outcome.tunnel = (counter_index, len(data))

        # A frame of a disabled port leaves the head of its queue before its rewrite entry is read
        if not at_head:
            outcome.reason = Event.TX_DISABLED
            outcome.events.append((egress_port, Event.TX_DISABLED))
            return outcome
        entry = self.rewrite.get((egress_port, rewrite_index))
        body = outcome.bus_frame[strip:]
        untyped = entry is not None and entry.ethertype == ET_IP_VERSION and body[:1] not in (b"", ) \
            and body[0] >> 4 not in (4, 6)
        if entry is None or not entry.valid or untyped or (entry.ethertype == ET_IP_VERSION and not body):
            outcome.reason = Event.REWRITE_INVALID
            outcome.events.append((egress_port, Event.REWRITE_INVALID))
            return outcome
        outcome.frame = self.egress_frame(egress_port, entry, tc, outcome.bus_frame[strip:])
        outcome.events.append((egress_port, Event.TX_OK))
        return outcome

    def _drop(self, outcome, reason):
        outcome.reason = reason
        outcome.events.append((outcome.ingress, reason))
        return None

    def _network(self, outcome, config, data, parsed):
        if parsed.ethertype != frames.ETH_MPLS:
            return self._drop(outcome, Event.NOT_MPLS)
        if parsed.malformed:
            return self._drop(outcome, Event.ENTROPY_MALFORMED)
        if parsed.ttl <= 1:
            return self._drop(outcome, Event.TTL_EXPIRED)

        decision = self.walk(config.top_table, parsed.request_labels, parsed.request_bottom, outcome.walk)
        if not decision.forward:
            if decision.reason == Event.DROP_RESULT:
                outcome.tunnel = (decision.counter_index, len(data))
            return self._drop(outcome, decision.reason)

        # A terminate on the last real label of an open stack is no bottom at all
        if parsed.open_stack:
            return self._drop(outcome, Event.TERM_NOT_BOTTOM)
        outcome.bus_frame = data
        strip = parsed.header_length + 4 * (parsed.bottom + 1)
        return decision.egress_port, strip, decision.rewrite_index, parsed.tc, decision.counter_index

    def _attachment(self, outcome, data, parsed):
        if parsed.vid:
            entry = self.imposition.get((outcome.ingress, parsed.vid & 0x7F))
            usable = entry is not None and entry.vid_tagged and entry.vid == parsed.vid
        else:
            entry = self.imposition.get((outcome.ingress, 0))
            usable = entry is not None and not entry.vid_tagged
        if not usable or not entry.valid or not 1 <= entry.count <= 3:
            return self._drop(outcome, Event.IMPOSITION_INVALID)

        stack = frames.label_stack(entry.labels, entry.tc, entry.ttl)
        start = parsed.header_length - len(stack)
        outcome.bus_frame = data[:start] + stack + data[parsed.header_length:]
        return entry.egress_port, start, entry.rewrite_index, entry.tc, entry.counter_index

    def egress_frame(self, port, entry, tc, body):
        if entry.ethertype == ET_IPV4:
            ethertype = frames.ETH_IPV4
        elif entry.ethertype == ET_IPV6:
            ethertype = frames.ETH_IPV6
        elif entry.ethertype == ET_MPLS:
            ethertype = frames.ETH_MPLS
        else:
            ethertype = frames.ETH_IPV6 if body[0] >> 4 == 6 else frames.ETH_IPV4
        vlan = (entry.vid, tc) if entry.vlan_enable else None
        header = frames.ethernet_header(entry.dst_mac, self.ports[port].mac, ethertype, vlan)
        return frames.with_fcs(frames.pad(header + body))
