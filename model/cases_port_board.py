import dataclasses
import sys

import casefile
import frames
import host
import tables
from casefile import IPG_MIN, PREAMBLE_BYTES, SILENT
from engine import Event, ImpositionEntry, PORTS
from tables import result_terminate


def _generator():
    # The generator imports this module while it is itself being run as a script or imported
    main = sys.modules.get("__main__")
    if getattr(main, "__file__", "").endswith("generate_cases.py"):
        return main
    return sys.modules["generate_cases"]


generator = _generator()
case = generator.case

VERSION_NUMBER = 3
CHANGE_MARGIN_NS = 2000              # a register write lands within this time of the end of its transaction
RESET_MARGIN_NS = 500                # from the end of a board reset pulse to every domain running
RECEIVE_UP_NS = 160000               # clock qualification after the receive clock returns, with margin
LONG_FRAME = 1500


def config_word(config):
    return int(config.enable) | config.role << 1 | (config.top_table & 0x3F) << 8


def with_ports(state, enabled):
    """Copy of a table state whose ports are enabled exactly as listed."""
    copy = state.snapshot()
    copy.ports = [dataclasses.replace(config, enable=port in enabled) for port, config in enumerate(copy.ports)]
    return copy


def state_at(timeline, at_ns):
    """Table states a frame starting at at_ns may meet, from (instant, state) pairs in time order."""
    current = timeline[0][1]
    before = after = None
    for instant, state in timeline[1:]:
        if at_ns >= instant + CHANGE_MARGIN_NS:
            current = state
        elif at_ns > instant - CHANGE_MARGIN_NS:
            before, after = current, state
            break
    return [before, after] if before is not None else [current]


# TRANSMIT SIDE
# A frame reaches egress admission within ADMISSION_NS of its end at ingress. That covers its lookup and a
# bus wait behind one maximum frame and one short frame of every other port, so a case that relies on it
# keeps its long frames apart. The queue may read a frame up to READ_AHEAD_NS before its first byte leaves,
# so the next frame can reach the head that much before the line is free.
ADMISSION_NS = casefile.LOOKUP_NS + 3000
READ_AHEAD_NS = 1000


def enable_changes(timeline, port):
    """Enable of a port at the start and its changes, as (instant, enable), from (instant, state) pairs."""
    first = timeline[0][1].ports[port].enable
    changes = []
    for instant, state in timeline[1:]:
        if state.ports[port].enable != (changes[-1][1] if changes else first):
            changes.append((instant, state.ports[port].enable))
    return first, changes


class EgressLine:
    """Enables that the frames of one egress port meet at admission and at the head of its queue.

    Frames must be offered in the order in which they end at ingress. Each PORT_CONFIG write lands within
    CHANGE_MARGIN_NS of its instant, and a frame may meet at most one write between its admission and the
    time it reaches the head.
    """

    def __init__(self, first, changes):
        self.first = first
        self.changes = changes
        self.sent_until = float("-inf")    # earliest end on the line of the latest frame surely sent
        self.busy_until = float("-inf")    # latest end on the line of any frame that may be sent

    def value_before(self, at_ns):
        enable = self.first
        for instant, value in self.changes:
            if instant + CHANGE_MARGIN_NS <= at_ns:
                enable = value
        return enable

    def meet(self, end_ns, wire_bytes):
        """(admission, head) pairs for a frame that ends at ingress at end_ns and takes wire_bytes on the
        line with preamble and gap."""
        admission = (end_ns, end_ns + ADMISSION_NS)
        head = (max(admission[0], self.sent_until - READ_AHEAD_NS), max(admission[1], self.busy_until))
        near = [(instant, value) for instant, value in self.changes
                if instant + CHANGE_MARGIN_NS > admission[0] and instant - CHANGE_MARGIN_NS < head[1]]
        old = self.value_before(admission[0])
        if not near:
            pairs = {(old, old)}
        elif len(near) == 1:
            (instant, new), = near
            early, late = instant - CHANGE_MARGIN_NS, instant + CHANGE_MARGIN_NS
            pairs = set()
            if head[0] < late:
                pairs.add((old, old))
            if admission[1] > early:
                pairs.add((new, new))
            if admission[0] < late and head[1] > early:
                pairs.add((old, new))
        else:
            raise ValueError(f"a frame ending at {end_ns:.0f} ns may meet {len(near)} PORT_CONFIG writes")

        wire_ns = wire_bytes * 8.0
        if (True, True) in pairs:
            self.busy_until = head[1] + wire_ns
            if pairs == {(True, True)}:
                self.sent_until = head[0] + wire_ns
        return sorted(pairs)


def wire_bytes(frame):
    """Line bytes of an egress frame (FCS included) with its preamble and the minimum gap."""
    return PREAMBLE_BYTES + len(frame) + IPG_MIN


def mixed_frame(case, rng, labels, port, length, seed):
    if port in labels:
        return generator.labeled(port, [labels[port]], length, rng, seed=seed)
    return generator.customer_frame(port, length, seed=seed)


def mixed_setup(name, variant, description, timeout_us):
    """Ports 0 to 3 look up one label each, terminated to port + 4, ports 4 to 7 impose to port - 4."""
    case_, rng, labels = generator.reset_case(name, variant, description)
    case_.timeout_us = timeout_us
    return case_, rng, labels


# PORT ENABLE

QUEUED = 2                           # minimum frames queued behind the long frame on the line at a disabling write
LONG_APART_NS = 3000                 # between the ends of two long frames, so no frame waits for both on the bus
SLOT_NS = 8 * (PREAMBLE_BYTES + frames.FRAME_MIN + IPG_MIN)
KEEP_CLEAR_NS = 200


def transmit_straddle_end(change_ns, wire_ns):
    """End at ingress of a long frame that is on the line when a disabling write lands, with QUEUED minimum
    frames admitted behind it before the write, all of which reach the head after it."""
    earliest = change_ns + CHANGE_MARGIN_NS + READ_AHEAD_NS - wire_ns
    latest = change_ns - CHANGE_MARGIN_NS - ADMISSION_NS - QUEUED * SLOT_NS
    if latest - earliest < 1000:
        raise ValueError("the long frame is too short to hold the queued frames across a disabling write")
    return (earliest + latest) / 2


def clear_end(changes, end_ns):
    """Earliest end at ingress, at or after end_ns, whose admission meets none of the changes in doubt."""
    for instant, _ in changes:
        if instant - CHANGE_MARGIN_NS - ADMISSION_NS < end_ns < instant + CHANGE_MARGIN_NS:
            end_ns = instant + CHANGE_MARGIN_NS + KEEP_CLEAR_NS
    return end_ns


@case()
def port_enable(variant):
    case_, rng, labels = mixed_setup("port_enable", variant, (
        "Every port sends while network port 1 and attachment port 6 are disabled and enabled again through "
        "PORT_CONFIG. A frame is received under the enable in force at its start of frame, so a long frame "
        "that starts before the disabling write passes whole and one that starts before the enabling write "
        "is discarded. A disabled port discards its frames with no count and no lookup. Port 5 sends to "
        "port 1 by imposition and port 2 to port 6 by a terminate result. A long frame of each is on the "
        "line when its egress port is disabled and leaves whole, the two minimum frames queued behind it "
        "are discarded at the head of the queue with their tunnel counts, later frames are refused at "
        "admission, each counting TX_DISABLED, and the first frame after the enabling write is sent. No "
        "frame meets a write in doubt. The other ports are not disturbed."), 200)
    program = case_.host
    changed = (1, 6)
    enabled = case_.engine
    timelines = {port: [(0.0, enabled)] for port in range(PORTS)}

    program.wait_ns(40000)
    for turn, enable in enumerate((False, True)):
        for port in changed:
            config = dataclasses.replace(enabled.ports[port], enable=enable)
            program.write(host.port_register(port, host.PORT_CONFIG), config_word(config))
            landed = generator.live_ns(case_)
            state = enabled if enable else with_ports(enabled, set(range(PORTS)) - {port})
            timelines[port].append((landed, state))
            program.read(host.port_register(port, host.PORT_CONFIG), config_word(config))
        if turn == 0:
            program.wait_ns(60000)
    lines = {port: EgressLine(*enable_changes(timelines[port], port)) for port in changed}

    # A long frame straddles each change of ports 1 and 6 on receive, starting and ending well away from it.
    # Another straddles each disabling write on the line of port 1 or 6, from the port that sends there.
    straddles = {port: [instant for instant, _ in timelines[port][1:]] for port in changed}
    long_ends = []
    for port in range(PORTS):
        k = 0
        pending = sorted(straddles.get(port, []))
        egress = enabled.process(port, mixed_frame(case_, rng, labels, port, 128, 0)).egress_port
        line = lines.get(egress)
        changes = line.changes if line else []
        disabling = [instant for instant, value in changes if not value]
        queued = 0
        while case_.cursor_ns[port] < 240000:
            gap, length = 150, 128
            if queued:
                gap, length = IPG_MIN, frames.FRAME_MIN
                queued -= 1
            elif pending and case_.cursor_ns[port] + 9000 > pending[0]:
                start = pending.pop(0) - 4000
                gap = case_.idle(port, start - case_.cursor_ns[port])
                length = LONG_FRAME
            elif disabling:
                probe = mixed_frame(case_, rng, labels, port, frames.FRAME_MAX, k)
                end = transmit_straddle_end(disabling[0], 8.0 * wire_bytes(enabled.process(port, probe).frame))
                start = end - (PREAMBLE_BYTES + frames.FRAME_MAX) * case_.byte_ns(port)
                if case_.cursor_ns[port] + 3000 > start:
                    gap = case_.idle(port, start - case_.cursor_ns[port])
                    length = frames.FRAME_MAX
                    disabling.pop(0)
                    queued = QUEUED

            # A frame to port 1 or 6 other than the straddle and its queue keeps clear of every write
            begin = case_.cursor_ns[port] + gap * case_.byte_ns(port)
            end = begin + (PREAMBLE_BYTES + length) * case_.byte_ns(port)
            if line and length == 128 and clear_end(changes, end) > end:
                gap += int((clear_end(changes, end) - end) / case_.byte_ns(port)) + 1
                begin = case_.cursor_ns[port] + gap * case_.byte_ns(port)
                end = begin + (PREAMBLE_BYTES + length) * case_.byte_ns(port)
            states = state_at(timelines[port], begin)
            if length == LONG_FRAME and len(states) != 1:
                raise ValueError(f"{case_.name}: the long frame of port {port} starts too near a change")

            frame = mixed_frame(case_, rng, labels, port, length, k)
            transmit = None
            if line:
                pairs = line.meet(end, wire_bytes(enabled.process(port, frame).frame))
                if len(pairs) != 1:
                    raise ValueError(f"{case_.name}: frame {k} of port {port} meets a write of port {egress} in doubt")
                transmit = {egress: pairs}
            if length > 128:
                long_ends.append(end)
            case_.send(port, frame, gap=gap, states=states, transmit=transmit)
            k += 1

    long_ends.sort()
    if any(later - earlier < LONG_APART_NS for earlier, later in zip(long_ends, long_ends[1:])):
        raise ValueError(f"{case_.name}: two long frames end less than {LONG_APART_NS} ns apart")
    return case_


# BOARD RESET

@case()
def board_reset(variant):
    case_, rng, labels = mixed_setup("board_reset", variant, (
        "The board is reset through reset_n for 2 us with every port at half load and registers staged. "
        "Every register then reads its reset value, all ports disabled, and the host follows the driver "
        "sequence of the interface document: it releases the PHYs, rewrites the descriptor, one SRAM word, "
        "the rewrite and imposition entries it uses and enables ports 0, 1, 4 and 5 last, with a new result "
        "for port 0 and a new imposition entry on port 4. Frames near the reset may be lost without "
        "counting, ports 2, 3, 6 and 7 stay disabled and discard every later frame uncounted, and counters "
        "keep their contents through the reset."), 300)
    program = case_.host
    before = case_.engine.snapshot()

    # Registers staged before the reset, each with a value other than its reset value
    program.wait_ns(20000)
    program.write(host.REG_SCRATCH, 0x0BAD5EED)
    program.write(host.REG_IRQ_ENABLE, 0x1F)
    program.write(host.REG_PHY_CONTROL, 0)
    program.write(host.port_register(0, host.PORT_MAC_LOW), 0x12345678)
    program.write(host.port_register(0, host.PORT_MAC_HIGH), 0x9ABC)
    program.write(host.REG_SRAM_ADDR, 0x5A5A5)
    program.write(host.REG_DESC_INDEX, 0)
    program.write(host.REG_DESC_BASE, 0xFFFFF)

    reset_at = generator.live_ns(case_)
    reset_length = 2000
    program.reset("board", reset_length)
    program.wait_reset("board")
    offset = reset_length + RESET_MARGIN_NS

    # READ RESET VALUES
    program.read(host.REG_ID, host.ID_VALUE)
    program.read(host.REG_VERSION, VERSION_NUMBER << 8 | int(variant == "hashed"), 0xFF01)
    program.read(host.REG_PHY_CONTROL, 3)
    program.write(host.REG_PHY_CONTROL, 0)
    phy_release = generator.live_ns(case_) + offset
    program.read(host.REG_RESET_SEEN, host.RESET_SEEN_BOTH)
    program.write(host.REG_RESET_SEEN, host.RESET_SEEN_BOTH)
    program.range([host.port_register(p, host.PORT_CONFIG) for p in range(PORTS)], 0, 0)
    program.range([host.port_register(0, host.PORT_MAC_LOW), host.port_register(0, host.PORT_MAC_HIGH),
                   host.REG_SCRATCH, host.REG_IRQ_ENABLE, host.REG_SRAM_ADDR, host.REG_SRAM_DONE], 0, 0)

    # DRIVER SEQUENCE
    # Table 0 is the only table, so its descriptor is the only one written.
    used_ports = (0, 1, 4, 5)
    case_.descriptor(0, case_.engine.descriptors[0])
    table = tables.HashedTable if case_.engine.hashed else tables.DirectTable
    writes = table(case_.engine.descriptors[0], case_.engine.sram).insert(labels[0], result_terminate(4, 1))
    program.sram_writes(writes)
    for egress, index in ((4, 1), (5, 1), (0, 20), (1, 20)):
        case_.rewrite(egress, index, case_.engine.rewrite[(egress, index)])
    case_.imposition(4, 0, ImpositionEntry(labels=(0x4A4A4, 0x5B5B5), egress_port=0, rewrite_index=20,
                                           counter_index=0x604, tc=3, ttl=17))
    case_.imposition(5, 0, case_.engine.imposition[(5, 0)])

    after = with_ports(case_.engine, set(used_ports))
    cleared = with_ports(case_.engine, set())
    timelines = {port: [(0.0, before), (reset_at, cleared)] for port in range(PORTS)}
    # Every transmitting port gets its source MAC before any port is enabled
    for port in used_ports:
        config = case_.engine.ports[port]
        program.write(host.port_register(port, host.PORT_MAC_LOW), config.mac & host.FULL)
        program.write(host.port_register(port, host.PORT_MAC_HIGH), config.mac >> 32)
        program.write(host.port_register(port, host.PORT_MAC_COMMIT), 0)
    for port in used_ports:
        program.write(host.port_register(port, host.PORT_CONFIG), config_word(case_.engine.ports[port]))
        landed = generator.live_ns(case_) + offset
        if landed < phy_release + RECEIVE_UP_NS:
            raise ValueError(f"{case_.name}: port {port} is enabled before its receive side can run again")
        timelines[port].append((landed, after))
    case_.engine = after
    last_enable = max(timelines[port][-1][0] for port in used_ports)

    # A port enabled before the port it sends to has its first frames refused there
    lines = {port: EgressLine(*enable_changes(timelines[port], port)) for port in range(PORTS)}
    for port in range(PORTS):
        k = 0
        while case_.cursor_ns[port] < last_enable + 60000:
            begin = case_.cursor_ns[port] + 150 * case_.byte_ns(port)
            near_reset = reset_at - 10000 <= begin <= reset_at + offset + CHANGE_MARGIN_NS
            states = [before] if near_reset else state_at(timelines[port], begin)
            frame = mixed_frame(case_, rng, labels, port, 128, k)
            sent = [o for o in (state.process(port, frame) for state in states) if o.forwarded]
            transmit = None
            if sent and not near_reset:
                end = begin + (PREAMBLE_BYTES + len(frame)) * case_.byte_ns(port)
                egress = sent[0].egress_port
                transmit = {egress: lines[egress].meet(end, wire_bytes(sent[0].frame))}
            case_.send(port, frame, gap=150, states=states, losses={SILENT} if near_reset else (), transmit=transmit)
            k += 1
    case_.may_lose(range(PORTS), reset_at - 10000, reset_at + offset, {SILENT}, residence_ns=10000)
    case_.core_reset_windows.append((reset_at, reset_at + offset))
    for port in range(PORTS):
        case_.count_extra(("event", port, Event.CLOCK_LOSS), 0, 1)
    return case_
