import math
import sys

import host
from casefile import IPG_MIN, PREAMBLE_BYTES, SILENT
from cases_port_board import ADMISSION_NS, CHANGE_MARGIN_NS, RECEIVE_UP_NS, RESET_MARGIN_NS, config_word
from engine import Event, LABEL_WINDOW, PORTS, ROLE_NETWORK
from tables import result_drop, result_next, result_terminate


def _generator():
    # The generator imports this module while it is itself being run as a script or imported
    main = sys.modules.get("__main__")
    if getattr(main, "__file__", "").endswith("generate_cases.py"):
        return main
    return sys.modules["generate_cases"]


generator = _generator()
case = generator.case

# SPI TIMES
# The testbench's SPI master lowers CS#, and the host samples bit i of the transaction 100 * (i + 1) ns
# later. The first read word is fetched during the dummy byte (bits 24 to 31), and its side effect acts
# when the host samples bit 32. The current value of a TUNNEL +0 or LOOKUP_STATUS read is taken no
# earlier than the last address bit and, counting the register crossing, no later than 3.5 us.
FETCH_EARLIEST_NS = 2400
FETCH_LATEST_NS = 3500
LAST_BIT_NS = 6400                   # host samples the last bit of a one-word read

# A frame counts on its tunnel counter at egress admission, which comes after it has ended at ingress
# and within ADMISSION_NS of that end. Only the frames meant to count after a word was fetched and before
# the host samples the last bit of the transaction need a closer figure. They counted 0.3 to 0.6 us after
# their end in the runs, and 1 us is allowed.
COUNT_AFTER_END_NS = ADMISSION_NS
SEEN_COUNT_NS = 1000

TUNNEL = 2563                        # counter index, terminate to port 5 with rewrite index 3
TUNNEL_PORT = 5
LOOKUP_STATUS_FIELDS = 0x3F3F        # [13:8] peak, [5:0] contexts in use
PEAK_FIELD = 0x3F00

# Eight seven-label walks whose frames start in the same byte time all hold a context at once in both
# variants. The eight requests are taken within about 0.2 us, and a seven-label walk holds its context
# for more than 1.2 us, as the testbench's probe of ctx_in_use shows with frames started 0.2 to 0.3 us
# apart (peaks of 7 to 5).
PEAK_OF_EIGHT = 8


def tunnel_word(counter, word):
    return host.tunnel_register(counter, word)


def start_at(case_, port, frame, end_ns):
    """Gap that makes the frame end at ingress no earlier than end_ns, on the port's byte grid."""
    length_ns = (PREAMBLE_BYTES + len(frame)) * case_.byte_ns(port)
    return case_.idle(port, end_ns - length_ns - case_.cursor_ns[port])


def counted(case_, counter, from_ns, until_ns=None):
    """Packets and bytes on a counter at any instant from from_ns to until_ns. A frame must count
    surely before from_ns or surely after until_ns."""
    until_ns = from_ns if until_ns is None else until_ns
    packets = size = 0
    for record in case_.records:
        tunnel = record.outcomes[0].tunnel
        if tunnel is None or tunnel[0] != counter or record.end_ns > until_ns:
            continue
        if record.end_ns + COUNT_AFTER_END_NS >= from_ns:
            raise ValueError(f"{case_.name}: a frame of port {record.port} may count on {counter} near "
                             f"{from_ns:.0f} ns")
        packets += 1
        size += tunnel[1]
    return packets, size


def tunnel_setup(name, variant, description, counters):
    """Network ports, with one label per source port and counter, terminated to port 5 so that it counts
    on that counter (index 512 x port + rewrite index)."""
    case_, rng, shadows = generator.network_case(name, variant, description=description, tables_used=(0,))
    used = set()
    labels = {}
    for counter in counters:
        if counter >> 9 != TUNNEL_PORT:
            raise ValueError(f"{name}: counter {counter} is not one of port {TUNNEL_PORT}")
        for port in range(PORTS):
            if port == TUNNEL_PORT:
                continue
            labels[(port, counter)] = generator.fresh_label(rng, used)
            shadows[0].insert(labels[(port, counter)], result_terminate(TUNNEL_PORT, counter & 0x1FF))
    case_.go_live()
    return case_, rng, labels


def send_on_counter(case_, rng, labels, port, counter, length, end_ns=None):
    frame = generator.labeled(port, [labels[(port, counter)]], length, rng, seed=length)
    gap = start_at(case_, port, frame, end_ns) if end_ns is not None else 40
    record = case_.send(port, frame, gap=gap)
    if record.outcomes[0].tunnel != (counter, length - 4):
        raise ValueError(f"{case_.name}: a frame of {length} bytes does not count {length - 4} bytes on {counter}")
    return record


def bytes_checks(size):
    return [(size & host.FULL, host.FULL)], [(size >> 32, host.FULL)]


# TUNNEL +0 READ AT ONE ADDRESS

@case()
def read_tunnel_fixed(variant):
    case_, rng, labels = tunnel_setup("read_tunnel_fixed", variant, (
        "Frames of distinct lengths count on tunnel counter 2563 (+0 at 0x680C) from every port but 5, "
        "to which they are terminated. In each round the host reads +0 with a one-word 0x1B transaction, "
        "and frames that count after the word was fetched but before CS# rises follow. It then reads +1 and "
        "+2, each with a one-word 0x1B transaction, and they must give the bytes of the instant of the "
        "packet count it received. A word the host never clocks out must latch nothing."), [TUNNEL])
    program = case_.host
    sources = [port for port in range(PORTS) if port != TUNNEL_PORT]
    lengths = iter(range(64, 400))
    ends = (3700, 3900, 4100, 4300, 3800, 4000)

    for round_index, end_after_ns in enumerate(ends):
        read_ns = 20000 + 30000 * round_index

        # Frames counted before the read
        for k in range(1 + round_index % 2):
            port = sources[(round_index + k) % len(sources)]
            send_on_counter(case_, rng, labels, port, TUNNEL, next(lengths), read_ns - 6000 + 1000 * k)

        # Frames counted after the fetch and before the host samples the last data bit
        for k in range(3):
            port = sources[(round_index + 3 + k) % len(sources)]
            send_on_counter(case_, rng, labels, port, TUNNEL, next(lengths), read_ns + end_after_ns)
        later = [r for r in case_.records if r.end_ns > read_ns]
        if any(r.end_ns + SEEN_COUNT_NS >= read_ns + LAST_BIT_NS for r in later):
            raise ValueError(f"{case_.name}: a frame may count after the host samples the last bit")

        packets, size = counted(case_, TUNNEL, read_ns + FETCH_EARLIEST_NS, read_ns + FETCH_LATEST_NS)
        low, high = bytes_checks(size)
        program.at_ns(read_ns)
        program.read_words(host.CMD_READ_FIXED, tunnel_word(TUNNEL, 0), [(packets, host.FULL)])
        program.read_words(host.CMD_READ_FIXED, tunnel_word(TUNNEL, 1), low)
        program.read_words(host.CMD_READ_FIXED, tunnel_word(TUNNEL, 2), high)
    return case_


# TUNNEL BURSTS THAT END ON +2

@case()
def read_tunnel_burst(variant):
    counters = (TUNNEL - 2, TUNNEL - 1, TUNNEL, TUNNEL + 1)
    case_, rng, labels = tunnel_setup("read_tunnel_burst", variant, (
        "Tunnel counters 2561 to 2564 count frames of distinct lengths, and then the host reads with "
        "incrementing 0x0B bursts of 1, 2, 3, 7 and 11 words that end on counter 2563's +2 word (0x680E). "
        "The word fetched after each burst is counter 2564's +0, which the host never clocks out, so it "
        "must latch nothing. Separate 0x0B and 0x1B reads of +1 and +2 after each burst must still give "
        "the bytes latched by the last +0 word the host received, counter 2563's."), counters)
    program = case_.host
    sources = [port for port in range(PORTS) if port != TUNNEL_PORT]
    length = 64
    for counter in counters:
        for k in range(2 + counter % 3):
            send_on_counter(case_, rng, labels, sources[(counter + k) % len(sources)], counter, length)
            length += 7
    quiet_ns = max(r.end_ns for r in case_.records) + COUNT_AFTER_END_NS + 1
    totals = {counter: counted(case_, counter, quiet_ns) for counter in counters}
    if len({size for _, size in totals.values()}) != len(counters):
        raise ValueError(f"{case_.name}: two counters hold the same byte count")

    def words(counter):
        packets, size = totals[counter]
        return [(packets, host.FULL), (size & host.FULL, host.FULL), (size >> 32, host.FULL), (0, 0)]

    def separate(fixed):
        command = host.CMD_READ_FIXED if fixed else host.CMD_READ
        low, high = bytes_checks(totals[TUNNEL][1])
        program.read_words(command, tunnel_word(TUNNEL, 1), low)
        program.read_words(command, tunnel_word(TUNNEL, 2), high)

    program.at_ns(quiet_ns)
    for count, fixed in ((3, True), (2, False), (1, True), (7, False), (11, True), (3, False)):
        first = tunnel_word(TUNNEL, 0) + 3 - count
        if count < 3:
            # The burst starts past +0, so +0 is read on its own first
            program.read_words(host.CMD_READ, tunnel_word(TUNNEL, 0), words(TUNNEL)[:1])
        checks = []
        for address in range(first, tunnel_word(TUNNEL, 3)):
            counter, word = divmod(address - host.REG_TUNNEL_BASE, 4)
            checks.append(words(counter)[word])
        program.read_words(host.CMD_READ, first, checks)
        separate(fixed)
    return case_


# LOOKUP_STATUS

def seven_label_setup(name, variant, description, timeout_us=100):
    """Every port looks up a seven-label stack: the top label in table 0 and the rest in table 1, the
    bottom one terminated to the next port."""
    case_, rng, shadows = generator.network_case(name, variant, timeout_us=timeout_us, description=description,
                                                 tables_used=(0, 1))
    used_top, used_inner = set(), set()
    stacks = {}
    for port in range(PORTS):
        stack = [generator.fresh_label(rng, used_top)]
        shadows[0].insert(stack[0], result_next(1))
        for depth in range(1, LABEL_WINDOW):
            stack.append(generator.inner_label(rng, used_inner))
            if depth < LABEL_WINDOW - 1:
                shadows[1].insert(stack[-1], result_next(1))
            else:
                shadows[1].insert(stack[-1], result_terminate((port + 1) % PORTS, 1))
        stacks[port] = stack
    case_.go_live()
    return case_, rng, stacks


def eight_walks(case_, rng, stacks, start_ns, seed):
    """One seven-label frame on every port, each starting at start_ns."""
    for port in range(PORTS):
        frame = generator.labeled(port, stacks[port], 64, rng, seed=seed)
        gap = case_.idle(port, start_ns - case_.cursor_ns[port])
        record = case_.send(port, frame, gap=gap)
        if len(record.outcomes[0].walk) != LABEL_WINDOW or not record.outcomes[0].forwarded:
            raise ValueError(f"{case_.name}: the frame of port {port} is not a forwarded seven-label walk")


def status_word(peak):
    return peak << 8


@case()
def read_peak_fixed(variant):
    peak = PEAK_OF_EIGHT
    case_, rng, stacks = seven_label_setup("read_peak_fixed", variant, (
        f"Nine bursts of eight seven-label walks, one per port, whose peak of contexts in use is {peak}. "
        "Before each burst the host reads LOOKUP_STATUS at idle with a one-word 0x1B transaction, and the "
        "frames start 2.6 to 4.2 us after CS# falls, 0.2 us later in each burst. After the burst has drained "
        "the host reads LOOKUP_STATUS again. One of the two reads must deliver the peak, because only the "
        "read of a word the host clocks out restarts it."), timeout_us=100)
    program = case_.host
    for burst in range(9):
        read_ns = 20000 + 40000 * burst
        offset_ns = 2600 + 200 * burst
        name = f"burst{burst}"
        program.at_ns(read_ns)
        program.read_words(host.CMD_READ_FIXED, host.REG_LOOKUP_STATUS, [(0, 0)], keep=name)
        eight_walks(case_, rng, stacks, read_ns + offset_ns, seed=burst)
        program.at_ns(read_ns + 25000)
        program.read_words(host.CMD_READ_FIXED, host.REG_LOOKUP_STATUS, [(0, 0x3F)], keep=name)
        program.max_check(name, status_word(peak), PEAK_FIELD)
    return case_


@case()
def read_peak_burst(variant):
    peak = PEAK_OF_EIGHT
    case_, rng, stacks = seven_label_setup("read_peak_burst", variant, (
        f"Bursts of eight seven-label walks, one per port, raise the peak of contexts in use to {peak}. After "
        "each has drained, the host reads with an incrementing 0x0B burst that ends at 0x004E or 0x004F, "
        "one to ten words long, and then reads LOOKUP_STATUS (0x0050) with 0x0B or 0x1B. The burst never "
        "clocks out LOOKUP_STATUS, so it must not restart the peak, and the read after it gives the peak."),
        timeout_us=100)
    program = case_.host
    forms = ((0x004E, 1), (0x004F, 1), (0x004D, 2), (0x004D, 3), (0x004C, 4), (0x0047, 8), (0x0046, 10))
    for index, (first, count) in enumerate(forms):
        start_ns = 1000 * (generator.live_ns(case_) // 1000 + 10)
        eight_walks(case_, rng, stacks, start_ns, seed=index)
        program.at_ns(start_ns + 20000)
        program.read_words(host.CMD_READ, first, [(0, 0)] * count)
        command = host.CMD_READ_FIXED if index % 2 else host.CMD_READ
        program.read_words(command, host.REG_LOOKUP_STATUS, [(status_word(peak), LOOKUP_STATUS_FIELDS)])
    return case_


@case()
def peak_board_reset(variant):
    peak = PEAK_OF_EIGHT
    case_, rng, stacks = seven_label_setup("peak_board_reset", variant, (
        f"Eight seven-label walks, one per port, raise the peak of contexts in use to {peak}, and LOOKUP_STATUS "
        "is not read. RESET# is then held low for 500 ns, and LOOKUP_STATUS read 1 us after RESET# rises "
        "must give its reset value, 0, peak included."), timeout_us=100)
    program = case_.host
    eight_walks(case_, rng, stacks, 10000, seed=0)
    reset_ns = 30000
    reset_length = 500
    program.at_ns(reset_ns)
    program.reset("board", reset_length)
    program.wait_reset("board")
    program.at_ns(reset_ns + reset_length + 1000)
    program.read(host.REG_LOOKUP_STATUS, 0)

    # The board reset holds the PHYs in reset again and restarts SRAM_READS
    case_.core_reset_windows.append((reset_ns, reset_ns + reset_length))
    for port in range(PORTS):
        case_.count_extra(("event", port, Event.CLOCK_LOSS), 0, 1)
    return case_


# RESET# WITH LOOKUPS IN FLIGHT
# The context count crossing is in the state that matters, a count sent towards core_clk and not yet
# acknowledged, at about one RESET# in five, so each case resets sixteen times. Each port starts its
# frames an eighth of a frame after its neighbour, so contexts are in use at every instant. The resets
# fall 10 to 19.2 us after the traffic starts, at a step that is no multiple of the frame period (672 ns).
IN_FLIGHT_RESETS = 16
IN_FLIGHT_FIRST_NS = 10000
IN_FLIGHT_STEP_NS = 613
IN_FLIGHT_STAGGER_NS = 84
IN_FLIGHT_TAIL_NS = 20000            # traffic after the last reset
CONTEXTS = 32
BOARD_LOSS_NS = 10000                # frames lost near a board reset, as in board_reset


@case()
def peak_reset_in_flight(variant):
    case_, rng = generator.new_case("peak_reset_in_flight", variant, description=(
        "Every port is a network port on table 1, whose labels are all drop results, and receives "
        f"minimum frames with one label back to back, each port {IN_FLIGHT_STAGGER_NS} ns after the one "
        f"before, so lookups are always in flight. RESET# is held low for 500 ns {IN_FLIGHT_RESETS} times, "
        f"{IN_FLIGHT_FIRST_NS / 1000:.1f} to "
        f"{(IN_FLIGHT_FIRST_NS + (IN_FLIGHT_RESETS - 1) * IN_FLIGHT_STEP_NS) / 1000:.3f} us after the traffic "
        "starts, and a one-word 0x0B read of LOOKUP_STATUS 1 us after RESET# rises must give 0, peak and "
        "contexts in use, every time. A LOOKUP_STATUS read before each reset must show a peak of 1 or more. "
        "After each reset the host releases the PHYs, waits for the receive clocks to be qualified and "
        "enables the ports again, and the traffic restarts."))
    generator.setup_ports(case_, [ROLE_NETWORK] * PORTS, [1] * PORTS)
    shadow = case_.table(1, generator.table_desc(case_, 1, rng))
    used = set()
    labels = {}
    for port in range(PORTS):
        labels[port] = generator.inner_label(rng, used)
        shadow.insert(labels[port], result_drop(0x100 + port))
    case_.go_live()

    program = case_.host
    reset_length = 500
    start_ns = 0
    for turn in range(IN_FLIGHT_RESETS + 1):
        last = turn == IN_FLIGHT_RESETS
        reset_ns = start_ns + IN_FLIGHT_FIRST_NS + IN_FLIGHT_STEP_NS * turn
        until_ns = start_ns + IN_FLIGHT_TAIL_NS if last else reset_ns + reset_length

        # Traffic
        for port in range(PORTS):
            gap = case_.idle(port, start_ns + port * IN_FLIGHT_STAGGER_NS - case_.cursor_ns[port])
            while case_.cursor_ns[port] < until_ns:
                frame = generator.labeled(port, [labels[port]], 64, rng, seed=len(case_.rx[port]))
                record = case_.send(port, frame, gap=gap)
                if record.outcomes[0].reason != Event.DROP_RESULT:
                    raise ValueError(f"{case_.name}: a frame of port {port} is not dropped by its result")
                gap = IPG_MIN
        program.at_ns(start_ns + 1000)
        program.comment(f"LOOKUP_STATUS between 256 and {CONTEXTS << 8 | CONTEXTS}, a peak of 1 or more")
        program.range([host.REG_LOOKUP_STATUS], 1 << 8, CONTEXTS << 8 | CONTEXTS)
        if last:
            break

        # Board reset
        program.at_ns(reset_ns)
        program.reset("board", reset_length)
        program.wait_reset("board")
        program.at_ns(reset_ns + reset_length + 1000)
        program.read(host.REG_LOOKUP_STATUS, 0)
        case_.core_reset_windows.append((reset_ns, reset_ns + reset_length + RESET_MARGIN_NS))
        case_.may_lose(range(PORTS), reset_ns - BOARD_LOSS_NS, reset_ns + reset_length + RESET_MARGIN_NS, {SILENT},
                       residence_ns=BOARD_LOSS_NS)

        # Driver sequence
        program.write(host.REG_PHY_CONTROL, 0)
        program.at_ns(generator.live_ns(case_) + RECEIVE_UP_NS)
        for port in range(PORTS):
            program.write(host.port_register(port, host.PORT_CONFIG), config_word(case_.engine.ports[port]))
        start_ns = 1000 * math.ceil((generator.live_ns(case_) + CHANGE_MARGIN_NS) / 1000)

    # Each board reset holds the PHYs in reset again
    for port in range(PORTS):
        case_.count_extra(("event", port, Event.CLOCK_LOSS), 0, IN_FLIGHT_RESETS)
    return case_


# ONE-BEAT FRAGMENT AFTER A LOOKUP

@case()
def fragment_after_request(variant):
    case_, rng, shadows = generator.network_case("fragment_after_request", variant, tables_used=(0,), description=(
        "Port 2, and port 5 in fewer combinations, receive 64-byte labeled frames whose lookup request is "
        "pushed, each followed after 12 to 32 idle byte times by a fragment: preamble, start delimiter, 0 to "
        "5 bytes (8 and 12 in some), and RX_DV low. Each fragment gives the parser a single beat with sof "
        "and eof and counts one RUNT, the labeled frames around it keep their own decisions, and the "
        "parser's record check must hold."))
    used = set()
    label = {}
    for port, egress in ((2, 6), (5, 1)):
        label[port] = generator.fresh_label(rng, used)
        shadows[0].insert(label[port], result_terminate(egress, 2))
    case_.go_live()

    plans = {2: [(gap, size) for gap in (12, 16, 20, 24, 28, 32) for size in range(6)]
                + [(12, 8), (20, 12), (32, 8)],
             5: [(gap, size) for gap in (12, 32) for size in (0, 1, 4, 5)]}
    for port, plan in plans.items():
        for index, (gap, size) in enumerate(plan):
            frame = generator.labeled(port, [label[port]], 64, rng, seed=index)
            record = case_.send(port, frame, gap=40)
            if not record.outcomes[0].reads or not record.outcomes[0].forwarded:
                raise ValueError(f"{case_.name}: a labeled frame of port {port} is not looked up and forwarded")
            fragment = bytes(rng.randrange(256) for _ in range(size))
            record = case_.send(port, fragment, gap=gap)
            if record.outcomes[0].events != [(port, Event.RUNT)]:
                raise ValueError(f"{case_.name}: a fragment of {size} bytes does not count one RUNT")
        case_.send(port, generator.labeled(port, [label[port]], 64, rng, seed=len(plan)), gap=40)
    return case_
