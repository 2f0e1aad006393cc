import dataclasses

import casefile
import host
from cases_port_board import ADMISSION_NS, generator
from engine import Event, ImpositionEntry, ROLE_ATTACHMENT, ROLE_NETWORK, PORTS
from tables import result_terminate

case = generator.case

DISABLED = 7
FLOODING = (0, 1, 2, 3)              # 0 and 1 by terminate results, 2 and 3 by imposition entries
NEIGHBOURS = {4: 5, 5: 6, 6: 4}      # their own traffic, one source for each enabled egress port
FLOOD_FROM_NS = 10000
FLOOD_UNTIL_NS = 70000
OTHERS_UNTIL_NS = 80000
FENCE_AT_NS = 20000                  # the host writes FENCE at about this time
FENCE_LIMIT_NS = 20000               # the fence must complete within this time while the flood goes on
COUNT_DELAY_NS = 1000                # from admission to the event count, with the event buffer


# LINE RATE TO A DISABLED PORT

@case()
def tx_disable_line_rate(variant):
    case_, rng = generator.new_case("tx_disable_line_rate", variant, timeout_us=100, description=(
        "Port 7 is disabled while ports 0 and 1 (terminate results) and ports 2 and 3 (imposition "
        "entries) send minimum frames to it back to back for 60 us, four times its line rate. Ports 4, 5 "
        "and 6 meanwhile send minimum frames back to back to each other, one source for each egress port. "
        "Every frame to port 7 is refused at admission and counts TX_DISABLED, with no tunnel count and "
        "no EGRESS_FULL, and port 7 sends nothing. The other ports lose nothing and send at line rate, and "
        "the rate check holds the latency of their last frames to the idle limit of 2 us, so no bus time "
        "was lost. A drain fence written during the flood completes while the flood goes on, which a "
        "TX_DISABLED count read right after the fence shows."))
    roles = [ROLE_ATTACHMENT if port in (2, 3) else ROLE_NETWORK for port in range(PORTS)]
    generator.setup_ports(case_, roles)
    case_.port(DISABLED, dataclasses.replace(case_.engine.ports[DISABLED], enable=False))
    shadow = case_.table(0, generator.table_desc(case_, 0, rng))
    generator.setup_rewrites(case_, (4, 5, 6, DISABLED), range(2))
    used = set()
    labels = {}
    for port in (0, 1, 4, 5, 6):
        labels[port] = generator.fresh_label(rng, used)
        shadow.insert(labels[port], result_terminate(NEIGHBOURS.get(port, DISABLED), 0))
    for port in (2, 3):
        case_.imposition(port, 0, ImpositionEntry(labels=(0x71000 + port,), egress_port=DISABLED, rewrite_index=1,
                                                  counter_index=0x700 + port))
    case_.count_pin_reads()
    case_.go_live()

    # FENCE DURING THE FLOOD
    program = case_.host
    program.wait_ns(FENCE_AT_NS)
    program.fence()
    sample_ns = generator.live_ns(case_) + generator.READ_SAMPLE_NS

    # TRAFFIC
    def frame_of(port, k):
        if port in (2, 3):
            return generator.customer_frame(port, 64, seed=k)
        return generator.labeled(port, [labels[port]], 64, rng, seed=k)

    for port in NEIGHBOURS:
        k = 0
        while case_.cursor_ns[port] < OTHERS_UNTIL_NS:
            case_.send(port, frame_of(port, k))
            k += 1
    flood = []
    for port in FLOODING:
        k = 0
        start = case_.idle(port, FLOOD_FROM_NS)
        while case_.cursor_ns[port] < FLOOD_UNTIL_NS:
            flood.append(case_.send(port, frame_of(port, k), gap=start if k == 0 else casefile.IPG_MIN))
            k += 1

    # A count below the flood total shows that the fence completed and the read was taken while it went on
    if max(r.end_ns for r in flood) < sample_ns + FENCE_LIMIT_NS + 10000:
        raise ValueError(f"{case_.name}: the flood ends too soon after the fence")
    counted = sum(r.end_ns + ADMISSION_NS + COUNT_DELAY_NS < sample_ns for r in flood)
    possible = sum(r.end_ns < sample_ns + FENCE_LIMIT_NS for r in flood)
    program.comment(f"port {DISABLED} TX_DISABLED between {counted} and {possible} after the fence")
    program.range([host.event_register(DISABLED, Event.TX_DISABLED)], counted, possible)

    # Refused frames leave their tunnel counters at zero
    counters = {case_.engine.process(r.port, r.frame, transmit=(True, True)).tunnel[0] for r in flood}
    for counter in sorted(counters):
        case_.extra_reads += [(host.tunnel_register(counter, word), 0, host.FULL) for word in (0, 1, 2)]
    return case_
