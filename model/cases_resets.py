import math
import sys

import frames
import host
import tables
from casefile import SILENT, TX_PHY_RESET, PREAMBLE_BYTES, IPG_MIN
from cases_port_board import CHANGE_MARGIN_NS, RECEIVE_UP_NS, RESET_MARGIN_NS, config_word
from engine import Event, PORTS
from tables import TableDesc, result_next, result_terminate


def _generator():
    # The generator imports this module while it is itself being run as a script or imported
    main = sys.modules.get("__main__")
    if getattr(main, "__file__", "").endswith("generate_cases.py"):
        return main
    return sys.modules["generate_cases"]


generator = _generator()
case = generator.case

# A one-word register write takes effect three or four reg_clk edges after the SCK edge of its
# last bit, 5600 ns after CS# falls.
WRITE_EFFECT_NS = (5640, 5700)
PORT_STATUS = 3                 # port register offset: [0] clock good, [1] held in reset
LEFT, RIGHT = 1, 2              # PHY_CONTROL bits


def write_effect(case_, address, data):
    """Write a register in the live phase and give the window in which the write takes effect."""
    start = generator.live_ns(case_)
    case_.host.write(address, data)
    return start + WRITE_EFFECT_NS[0], start + WRITE_EFFECT_NS[1]


def wait_until(case_, at_ns):
    wait = round(at_ns - generator.live_ns(case_))
    if wait < 0:
        raise ValueError(f"{case_.name}: host program {-wait} ns behind")
    if wait:
        case_.host.wait_ns(wait)


def mdio_read(program, side, address, register, expect):
    program.mdio(side, address, register, read=True)
    program.wait_ns(host.MDIO_FRAME_NS + 2000)
    program.read(host.REG_MDIO_STATUS, expect, 0x1FFFF)


# PHY RESET

@case("both")
def phy_reset(variant):
    case_, rng = generator.new_case("phy_reset", "both", timeout_us=1000, description=(
        "The right PHY side (ports 4 to 7) is put in reset through PHY_CONTROL for 40 us in the middle of "
        "a frame on each of its ports, while every port sends to the next one. The cut frames count "
        "RX_ABORT and each right port one CLOCK_LOSS. The next frame on each right port waits until its "
        "receive side is up again, which must be within 1 ms of the clock's return, and must pass. Frames "
        "sent to a right port while its PHY is in reset are lost on the line but counted. The left side "
        "is not disturbed, its PHY keeps a register written over MDIO, the right PHY's returns to its "
        "reset value, and RESET_SEEN stays 0."))
    program = case_.host
    generator.all_attachment(case_, rng)
    left_value = 0xA5A5
    for side, data in ((0, left_value), (1, 0x5A5A)):
        program.mdio(side, 1, 0x10, data=data)
        program.wait_ns(host.MDIO_FRAME_NS + 2000)
    generator.clear_reset_seen(case_)
    generator.final_reset_seen(case_, 0)
    case_.go_live()

    # Reset placed 4.5 us into the sixth frame of port 4, and 1 us earlier on each later port
    right = range(4, 8)
    length = 1000
    period_ns = (IPG_MIN + PREAMBLE_BYTES + length) * 8.0
    target = IPG_MIN * 8.0 + 5 * period_ns + 4500
    wait_until(case_, target - sum(WRITE_EFFECT_NS) / 2)
    asserted = write_effect(case_, host.REG_PHY_CONTROL, RIGHT)
    wait_until(case_, asserted[1] + 25000)
    program.read(host.port_register(4, PORT_STATUS), 0x2, 0x3)
    program.read(host.port_register(0, PORT_STATUS), 0x1, 0x3)
    wait_until(case_, asserted[1] + 40000)
    released = write_effect(case_, host.REG_PHY_CONTROL, 0)
    mdio_read(program, 0, 1, 0x10, left_value)
    mdio_read(program, 1, 1, 0x10, generator.mdio_reset_value(4, 0x10))
    wait_until(case_, released[1] + 160000)
    program.read(host.port_register(4, PORT_STATUS), 0x1, 0x3)
    end_ns = released[1] + 200000

    # Right ports: whole frames up to the reset, the cut one, then a frame that waits for the receive side
    for port in right:
        k = 0
        gap = IPG_MIN + 125 * (port - 4)
        while True:
            start = case_.cursor_ns[port] + gap * case_.byte_ns(port)
            end = start + (PREAMBLE_BYTES + length) * case_.byte_ns(port)
            if end + 300 < asserted[0]:
                case_.send(port, generator.customer_frame(port, length, seed=k), gap=gap)
                gap = IPG_MIN
                k += 1
                continue
            if not start + 1000 < asserted[0] < asserted[1] + 300 < end:
                raise ValueError(f"phy_reset: the reset does not fall inside a frame of port {port}")
            case_.send(port, generator.customer_frame(port, length, seed=k), gap=gap, cut=True)
            k += 1
            break
        gap = case_.idle(port, released[1] + 1000 - case_.cursor_ns[port])
        case_.send(port, generator.customer_frame(port, 200, seed=k), gap=gap,
                   wait_up_ns=released[0] + 131000)
        k += 1
        while case_.cursor_ns[port] < end_ns:
            case_.send(port, generator.customer_frame(port, 200, seed=k), gap=IPG_MIN)
            k += 1
        case_.count_extra(("event", port, Event.CLOCK_LOSS), 1, 1)

    for port in range(4):
        k = 0
        while case_.cursor_ns[port] < end_ns:
            case_.send(port, generator.customer_frame(port, 200, seed=k), gap=200)
            k += 1

    # A frame whose transmission can meet the right PHY reset may be lost on the line
    for record in case_.records:
        egress = (record.port + 1) % PORTS
        if egress in right and record.end_ns - 1000 < released[1] and asserted[0] < record.end_ns + 3000 + 8 * len(record.frame):
            record.losses.add(TX_PHY_RESET)
    return case_


# DESCRIPTOR COMMIT AGAINST A CORE_CLK RESET

def mixed_descriptors(old, new, hashed):
    """Descriptors that take some fields from old and the others from new."""
    fields = ("base", "size", "seed") if hashed else ("base", "size")
    out = []
    for mask in range(1, (1 << len(fields)) - 1):
        values = {name: getattr(new if mask >> bit & 1 else old, name) for bit, name in enumerate(fields)}
        out.append(TableDesc(valid=True, **{"seed": old.seed, **values}))
    return out


def walk_results(state, frames_in):
    return [(o.reason, o.egress_port, o.frame) for o in (state.process(0, frame) for frame in frames_in)]


@case()
def reset_desc_sweep(variant):
    points = 16
    case_, rng, shadows = generator.first_access_setup("reset_desc_sweep", variant, (
        "core_clk resets alone, fired 0.5 to 128 ns after the core_clk edge that offers a descriptor commit, "
        "while ports 0 to 3 send labeled frames through every table of the sweep. Each commit changes every "
        "field of its descriptor, and two labels per table tell the old descriptor, the new one and any mix "
        "of their fields apart. The first label leaves on one port with the old or the new rewrite index, and "
        "the second is out of range in the old descriptor. An accepted commit is kept through the reset and one not yet accepted is "
        "served after it, so once the receive sides are back every frame through a table sees its new "
        "descriptor, and before its commit the old one."), timeout_us=300)
    hashed = case_.engine.hashed
    used = set()
    plain = {}
    for port in range(4):
        plain[port] = generator.fresh_label(rng, used)
        shadows[0].insert(plain[port], result_terminate(port + 4, port & 1))

    sweep = []
    for i in range(points):
        table = 10 + i
        inner = sorted(rng.sample(range(16, 0x1000), 1)) + [rng.randrange(0x1000, 0x2000)]
        through = generator.fresh_label(rng, used)
        shadows[0].insert(through, result_next(table))
        probes = [generator.labeled(0, [through, label], 100, rng, seed=5000 + 2 * i + k) for k, label in enumerate(inner)]
        while True:
            if hashed:
                old = TableDesc(base=table * 0x1000, size=0x800, seed=rng.getrandbits(20))
                new = TableDesc(base=(table + 30) * 0x1000, size=0x400, seed=rng.getrandbits(20))
            else:
                old = TableDesc(base=0x80000 + (table - 1) * 0x1000, size=0x1000)
                new = TableDesc(base=0x80000 + (table + 29) * 0x1000, size=0x2000)
            trial = case_.engine.snapshot()
            make = tables.HashedTable if hashed else tables.DirectTable
            old_shadow, new_shadow = make(old, trial.sram), make(new, trial.sram)
            trial.descriptors[table] = old
            old_shadow.insert(inner[0], result_terminate(4 + i % 4, 0))
            new_shadow.insert(inner[0], result_terminate(4 + i % 4, 1))
            new_shadow.insert(inner[1], result_terminate(4 + (i + 1) % 4, 0))
            results = []
            for desc in [old, new] + mixed_descriptors(old, new, hashed):
                trial.descriptors[table] = desc
                results.append(walk_results(trial, probes))
            if all(results[k] != results[0] and results[k] != results[1] for k in range(2, len(results))) \
                    and results[0] != results[1]:
                break
            if not hashed:
                raise ValueError("reset_desc_sweep: a mixed descriptor cannot be told from a whole one")
        case_.table(table, old).insert(inner[0], result_terminate(4 + i % 4, 0))
        new_shadow = make(new, case_.engine.sram)
        new_shadow.insert(inner[0], result_terminate(4 + i % 4, 1))
        new_shadow.insert(inner[1], result_terminate(4 + (i + 1) % 4, 0))
        sweep.append((table, old, new, through, inner))
    case_.go_live()

    # One commit every 200 us, each met by a core_clk reset. The receive sides are back within 148 us.
    program = case_.host
    program.wait_ns(20000)
    states = [case_.engine.snapshot()]
    windows = []
    for i, (table, _, new, _, _) in enumerate(sweep):
        generator.stage_descriptor(case_, table, new)
        armed = generator.live_ns(case_)
        program.write(host.REG_DESC_COMMIT, 1)
        case_.engine.descriptors[table] = new
        states.append(case_.engine.snapshot())
        case_.params.append(f"reset_on core desc_write {armed} {0.5 + 8.5 * i:.1f}")
        windows.append((armed - 10000, armed + 6000 + 160000))
        wait_until(case_, armed + 200000)
    case_.core_reset_windows.append((windows[0][0], windows[-1][1]))
    generator.final_reset_seen(case_, host.RESET_SEEN_CORE)
    end_ns = generator.live_ns(case_)

    def frame_for(port, k):
        if k % 3 == 0:
            return generator.labeled(port, [plain[port]], 128, rng, seed=PORTS * k + port)
        _, _, _, through, inner = sweep[(k // 3 + port) % points]
        return generator.labeled(port, [through, inner[k % 3 - 1]], 128, rng, seed=PORTS * k + port)

    for port in range(4):
        k = 0
        while case_.cursor_ns[port] < end_ns:
            start = case_.cursor_ns[port] + 150 * case_.byte_ns(port)
            done = sum(1 for quiet_from, _ in windows if quiet_from <= start + 5000)
            quiet = [j for j, (quiet_from, quiet_until) in enumerate(windows) if quiet_from <= start + 5000 and start < quiet_until]
            if quiet:
                j = quiet[0]
                case_.send(port, frame_for(port, k), gap=150, states=[states[j], states[j + 1]], losses={SILENT})
            else:
                case_.send(port, frame_for(port, k), gap=150, states=[states[done]])
            k += 1
        case_.count_extra(("event", port, Event.CLOCK_LOSS), 0, points)
    for port in range(4, PORTS):
        case_.count_extra(("event", port, Event.CLOCK_LOSS), 0, points)
    return case_


# FIRST FRAME AFTER A RESET DROPPED BY THE PARSER
# The parser gives the buffer words of a frame it drops back before the next frame writes, so a port whose
# first frame after a reset is such a drop shows at its egress port where its ingress buffer restarted.

PARSER_DROPS = (Event.NOT_MPLS, Event.ENTROPY_MALFORMED, Event.TTL_EXPIRED, Event.FCS_ERROR, Event.RUNT,
                Event.OVERSIZE, Event.RX_ABORT)
FIRST_CORE_DROPS = ("not_mpls", "ttl", "malformed", "fcs", "runt", "fragment", "abort", "oversize")
FIRST_BOARD_DROPS = ("ttl", "malformed", "fcs", "not_mpls", "fragment", "abort", "oversize", "runt")
KEPT_LENGTHS = (64, 150, 72, 300)
CORE_RESET_NS = 30000
BOARD_RESET_LENGTH_NS = 2000
QUALIFY_SPREAD_NS = 20000           # a receive side runs again 131 to 148 us after a core_clk reset


def parser_drop(kind, port, good, seed):
    """A frame that the parser of the port drops, made from the port's good frame, and its RX_ER byte."""
    if kind == "not_mpls":
        return generator.customer_frame(port, 64, seed=seed), None
    if kind in ("ttl", "malformed"):
        return good(64, seed, kind), None
    if kind == "fcs":
        return frames.corrupt_fcs(good(96, seed)), None
    if kind == "runt":
        return frames.with_fcs(good(64, seed)[:40]), None
    if kind == "fragment":
        return b"", None
    if kind == "abort":
        return good(128, seed), 30
    if kind == "oversize":
        return good(1600, seed), None
    raise ValueError(f"no parser drop named {kind}")


def drop_then_kept(case_, port, kind, good, seed, gap=IPG_MIN, wait_up_ns=None):
    frame, abort_at = parser_drop(kind, port, good, seed)
    record = case_.send(port, frame, gap=gap, abort_at=abort_at, wait_up_ns=wait_up_ns)
    if record.outcomes[0].reason not in PARSER_DROPS:
        raise ValueError(f"{case_.name}: the {kind} frame of port {port} is not dropped by its parser")
    for k, length in enumerate(KEPT_LENGTHS):
        record = case_.send(port, good(length, seed + 1 + k), gap=40)
        if not record.outcomes[0].forwarded:
            raise ValueError(f"{case_.name}: a frame of port {port} after its {kind} drop is not forwarded")


@case()
def reset_first_drop(variant):
    case_, rng, labels = generator.reset_case("reset_first_drop", variant, (
        "Every port sends a few frames before core_clk is reset alone at 30 us, and again before the board is "
        "reset through reset_n. The first frame that each port receives after each reset is dropped by its "
        "parser, as NOT_MPLS, TTL_EXPIRED, ENTROPY_MALFORMED, FCS_ERROR, RUNT, a one-beat fragment, RX_ABORT "
        "or OVERSIZE, a different kind on every port. The four frames after it must leave whole, because "
        "every reset empties the ingress buffers. After the board reset the tables keep their contents, so "
        "the host only releases the PHYs and writes the source MAC and PORT_CONFIG of every port. No frame "
        "meets a reset, so every count is exact, CLOCK_LOSS at 0 included."))
    case_.timeout_us = 300
    program = case_.host

    def good_for(port):
        def good(length, seed, kind=None):
            if port not in labels:
                return generator.customer_frame(port, length, seed=seed)
            if kind == "ttl":
                return generator.labeled(port, [(labels[port], 0, 1)], length, rng, seed=seed)
            if kind == "malformed":
                return generator.labeled(port, [labels[port], frames.ELI], length, rng, seed=seed)
            return generator.labeled(port, [labels[port]], length, rng, seed=seed)
        return good

    # Traffic before the core_clk reset, long gone when it comes
    for port in range(PORTS):
        for k, length in enumerate((100, 150 + 8 * port, 90)):
            case_.send(port, good_for(port)(length, k), gap=40)
    if max(r.end_ns for r in case_.records) + 10000 > CORE_RESET_NS:
        raise ValueError(f"{case_.name}: a frame ends too near the core_clk reset")
    case_.params.append(f"core_reset_at_ns {CORE_RESET_NS}")

    # First frames after the core_clk reset
    up = CORE_RESET_NS + 200 + 131000
    for port in range(PORTS):
        drop_then_kept(case_, port, FIRST_CORE_DROPS[port], good_for(port), 100, wait_up_ns=up)

    # Board reset once every frame has left, even from a receive side that came up last
    reset_ns = 1000 * math.ceil((max(r.end_ns for r in case_.records) + QUALIFY_SPREAD_NS + 10000) / 1000)
    program.at_ns(reset_ns)
    program.reset("board", BOARD_RESET_LENGTH_NS)
    program.wait_reset("board")
    program.at_ns(reset_ns + BOARD_RESET_LENGTH_NS + 1000)
    case_.core_reset_windows.append((reset_ns, reset_ns + BOARD_RESET_LENGTH_NS + RESET_MARGIN_NS))

    # Driver sequence, with the tables as they were
    program.write(host.REG_PHY_CONTROL, 0)
    phy_release = generator.live_ns(case_)
    for port in range(PORTS):
        mac = case_.engine.ports[port].mac
        program.write(host.port_register(port, host.PORT_MAC_LOW), mac & host.FULL)
        program.write(host.port_register(port, host.PORT_MAC_HIGH), mac >> 32)
        program.write(host.port_register(port, host.PORT_MAC_COMMIT), 0)
    for port in range(PORTS):
        program.write(host.port_register(port, host.PORT_CONFIG), config_word(case_.engine.ports[port]))
    start = max(phy_release + RECEIVE_UP_NS, generator.live_ns(case_) + CHANGE_MARGIN_NS) + 1000

    # First frames after the board reset
    for port in range(PORTS):
        gap = case_.idle(port, start - case_.cursor_ns[port])
        drop_then_kept(case_, port, FIRST_BOARD_DROPS[port], good_for(port), 200, gap=gap)

    generator.final_reset_seen(case_, host.RESET_SEEN_BOTH)
    low, high = case_.counter_ranges()
    if any(low[key] != high[key] for key in high) or any(r.losses for r in case_.records):
        raise ValueError(f"{case_.name}: a count or a frame is left open")
    return case_
