import dataclasses
import sys

import host
import tables
from casefile import SILENT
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

@case()
def port_enable(variant):
    case_, rng, labels = mixed_setup("port_enable", variant, (
        "Every port sends while network port 1 and attachment port 6 are disabled and enabled again through "
        "PORT_CONFIG. A frame is received under the enable in force at its start of frame, so a long frame "
        "that starts before the disabling write passes whole and one that starts before the enabling write "
        "is discarded. A disabled port discards its frames with no count and no lookup, and it still "
        "transmits the frames that ports 2 and 5 send to it. The other ports are not disturbed."), 200)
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

    # A long frame straddles each change of ports 1 and 6, starting and ending well away from it
    straddles = {port: [instant for instant, _ in timelines[port][1:]] for port in changed}
    for port in range(PORTS):
        k = 0
        pending = sorted(straddles.get(port, []))
        while case_.cursor_ns[port] < 240000:
            if pending and case_.cursor_ns[port] + 9000 > pending[0]:
                start = pending.pop(0) - 6000
                gap = case_.idle(port, start - case_.cursor_ns[port])
                length = LONG_FRAME
            else:
                gap, length = 150, 128
            begin = case_.cursor_ns[port] + gap * case_.byte_ns(port)
            states = state_at(timelines[port], begin)
            if length == LONG_FRAME and len(states) != 1:
                raise ValueError(f"{case_.name}: the long frame of port {port} starts too near a change")
            case_.send(port, mixed_frame(case_, rng, labels, port, length, k), gap=gap, states=states)
            k += 1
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

    for port in range(PORTS):
        k = 0
        while case_.cursor_ns[port] < last_enable + 60000:
            begin = case_.cursor_ns[port] + 150 * case_.byte_ns(port)
            near_reset = reset_at - 10000 <= begin <= reset_at + offset + CHANGE_MARGIN_NS
            states = [before] if near_reset else state_at(timelines[port], begin)
            case_.send(port, mixed_frame(case_, rng, labels, port, 128, k), gap=150, states=states,
                       losses={SILENT} if near_reset else ())
            k += 1
    case_.may_lose(range(PORTS), reset_at - 10000, reset_at + offset, {SILENT}, residence_ns=10000)
    case_.core_reset_windows.append((reset_at, reset_at + offset))
    for port in range(PORTS):
        case_.count_extra(("event", port, Event.CLOCK_LOSS), 0, 1)
    return case_
