"""Full-length rate cases, run outside CI by make tb-full, and cases that reach RTL lines the others miss."""

import sys

import host
from engine import Event, ImpositionEntry, PORTS
from tables import result_next, result_terminate


def _generator():
    # The generator imports this module while it is itself being run as a script or imported
    main = sys.modules.get("__main__")
    if getattr(main, "__file__", "").endswith("generate_cases.py"):
        return main
    return sys.modules["generate_cases"]


generator = _generator()
case = generator.case

FRAMES_AT_LINE_RATE = 2000      # per port, 1.34 ms of minimum frames
UNUSED_REGION = 0xF0000         # above every table of both variants
HOST_WORDS = 160                # about 1 ms of SPI word writes at 10 MHz
PORT_STATUS = 3                 # port register offset: [0] clock good, [1] held in reset
REG_PHY_CONTROL = 0x0005
REG_MDIO_COMMAND = 0x0006
REG_MDIO_STATUS = 0x0007


def three_label_stacks(rng, shadows, used, egress, count):
    """Stacks of next, next and terminate on fresh labels, terminated on egress."""
    stacks = []
    for k in range(count):
        top = generator.fresh_label(rng, used[0])
        middle = generator.inner_label(rng, used[1])
        bottom = generator.inner_label(rng, used[2])
        shadows[0].insert(top, result_next(1))
        shadows[1].insert(middle, result_next(2))
        shadows[2].insert(bottom, result_terminate(egress, k))
        stacks.append([top, middle, bottom])
    return stacks


# LINE RATE

@case()
def full_line_rate_labels(variant):
    case_, rng, shadows = generator.network_case("full_line_rate_labels", variant, timeout_us=200, description=(
        "Minimum frames with three-label stacks back to back on all eight ports for 1.34 ms, each port "
        "terminating to its neighbour, so every port receives and sends at line rate (11.9 Mpps in all) "
        "while the host writes SRAM words at the SPI maximum into a region no lookup uses."))
    used = [set(), set(), set()]
    stacks = {port: three_label_stacks(rng, shadows, used, port ^ 1, 8) for port in range(PORTS)}
    case_.go_live()

    case_.host.sram_writes([(UNUSED_REGION + k, rng.getrandbits(36)) for k in range(HOST_WORDS)])
    for k in range(FRAMES_AT_LINE_RATE):
        for port in range(PORTS):
            case_.send(port, generator.labeled(port, stacks[port][k % 8], 64, rng, tc=k & 7, seed=k))
    return case_


@case()
def full_line_rate_imposed(variant):
    case_, rng = generator.new_case("full_line_rate_imposed", variant, timeout_us=200, description=(
        "Network ports 0 to 3 receive minimum frames with three-label stacks back to back and terminate "
        "them to ports 4 to 7. Attachment ports 4 to 7 receive 64-byte frames that three imposed labels "
        "lengthen to 76 bytes, spaced so that the labeled side, ports 0 to 3, sends back to back. Every "
        "port then sends at line rate for 1.34 ms."))
    generator.attachment_setup(case_, rng)
    shadows = {t: case_.table(t, generator.table_desc(case_, t, rng)) for t in (0, 1, 2)}
    generator.setup_rewrites(case_, range(4, 8), range(8))
    used = [set(), set(), set()]
    stacks = {port: three_label_stacks(rng, shadows, used, port + 4, 8) for port in range(4)}
    for port in range(4, 8):
        case_.imposition(port, 0, ImpositionEntry(labels=(0x10000 + port, 0x20000 + port, 0x30000 + port),
                                                  egress_port=port - 4, rewrite_index=20,
                                                  counter_index=0x600 + port, tc=5, ttl=64))
    case_.go_live()

    # A 64-byte frame leaves with 12 more bytes, so its ingress gap grows by 12 byte times
    for k in range(FRAMES_AT_LINE_RATE):
        for port in range(4):
            case_.send(port, generator.labeled(port, stacks[port][k % 8], 64, rng, tc=k & 7, seed=k))
        for port in range(4, 8):
            case_.send(port, generator.customer_frame(port, 64, seed=k), gap=24)
    return case_


# BUS WORST CASE

@case()
def full_bus_worst(variant):
    frames_per_port = 100
    case_, rng, shadows = generator.network_case("full_bus_worst", variant, timeout_us=400, description=(
        "1533-byte frames with three-label stacks back to back on all eight ports at +100 ppm, the "
        "largest bus load of the specification (192 beats each, 98.93 % of the bus)."))
    used = [set(), set(), set()]
    stacks = {port: three_label_stacks(rng, shadows, used, port ^ 1, 4) for port in range(PORTS)}
    for port in range(PORTS):
        case_.set_ppm(port, 100)
    case_.go_live()

    for k in range(frames_per_port):
        for port in range(PORTS):
            case_.send(port, generator.labeled(port, stacks[port][k % 4], 1533, rng, seed=k))
    return case_


# HOST PORT

@case("both")
def host_registers(variant):
    case_, rng = generator.new_case("host_registers", "both", timeout_us=100, description=(
        "Register paths that no traffic case reaches: an MDIO write on the left side and a read on the "
        "right side with its interrupt, the interrupt enable and clear, PHY control, port status, lookup "
        "status, the write-lost flag of SRAM_STATUS and the reset flags of RESET_SEEN, which read 1 after "
        "the board reset and 0 once cleared. Both PHY sides are held in reset during the MDIO frames, so "
        "no PHY answers, and every receive clock stops, counts one CLOCK_LOSS and is good again after "
        "the release."))
    program = case_.host
    case_.go_live()

    program.read(host.REG_RESET_SEEN, host.RESET_SEEN_BOTH, host.RESET_SEEN_BOTH)
    program.write(host.REG_RESET_SEEN, host.RESET_SEEN_CORE)
    program.read(host.REG_RESET_SEEN, host.RESET_SEEN_LOOKUP, host.RESET_SEEN_BOTH)
    program.write(host.REG_RESET_SEEN, host.RESET_SEEN_LOOKUP)
    program.read(host.REG_RESET_SEEN, 0, host.RESET_SEEN_BOTH)

    program.write(host.REG_IRQ_ENABLE, 0x08)
    program.write(REG_PHY_CONTROL, 0x3)
    program.read(REG_PHY_CONTROL, 0x3)
    program.write(REG_MDIO_COMMAND, 2 << 21 | 4 << 16 | 0x1234)
    program.read(REG_MDIO_STATUS, 1 << 16, 1 << 16)
    program.wait_ns(30000)
    program.read(host.REG_IRQ_STATUS, 0x08, 0x08)
    program.write(host.REG_IRQ_STATUS, 0x08)
    program.read(host.REG_IRQ_STATUS, 0x00, 0x08)

    program.write(REG_MDIO_COMMAND, 1 << 27 | 1 << 26 | 3 << 21 | 2 << 16)
    program.read(REG_MDIO_STATUS, 1 << 16, 1 << 16)
    program.wait_ns(30000)
    program.read(REG_MDIO_STATUS, 0xFFFF, 0x1FFFF)
    program.read(host.REG_IRQ_STATUS, 0x08, 0x08)
    program.write(host.REG_IRQ_STATUS, 0x1F)
    program.write(host.REG_IRQ_ENABLE, 0x00)
    program.write(REG_PHY_CONTROL, 0x0)

    # Every receive clock stopped with its PHY and is qualified again 131 us after the release
    program.wait_ns(160000)
    for port in (0, 7):
        program.read(host.port_register(port, PORT_STATUS), 0x1, 0x3)
    for port in range(PORTS):
        case_.extra_reads.append((host.event_register(port, Event.CLOCK_LOSS), 1, host.FULL))
    program.read(host.REG_LOOKUP_STATUS, 0x0000, 0x3F3F)
    program.write(host.REG_SRAM_STATUS, 0x1)
    return case_


# SHORT CASES

@case()
def smoke_short(variant):
    case_, rng = generator.new_case("smoke_short", variant, timeout_us=100, description=(
        "Ports 0 and 1 exchange three frames each with one-label stacks, untagged and tagged rewrites and "
        "both IP versions, with as few register accesses as a case allows. It is short enough for the "
        "synthesized netlist."))
    generator.setup_ports(case_, [generator.ROLE_NETWORK] * PORTS)
    shadow = case_.table(0, generator.table_desc(case_, 0, rng))
    generator.setup_rewrites(case_, (0, 1), (0, 1))
    used = set()
    stacks = {}
    for port in (0, 1):
        stacks[port] = []
        for k in range(3):
            label = generator.fresh_label(rng, used)
            shadow.insert(label, result_terminate(port ^ 1, k & 1))
            stacks[port].append(label)
    case_.go_live()

    for k in range(3):
        for port in (0, 1):
            frame = generator.labeled(port, [stacks[port][k]], (64, 100, 200)[k], rng, tagged=k == 1,
                                      tc=k, ip_version=6 if k == 2 else 4, seed=port * 16 + k)
            case_.send(port, frame, gap=40)
    return case_
