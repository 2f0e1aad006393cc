"""Full-length case that loads the lookup engine past its rate, run outside CI by make tb-full."""

import host
from casefile import INGRESS_OVERFLOW
from cases_full import generator
from engine import Event, PORTS
from tables import result_next, result_terminate

case = generator.case

DEPTH = 7
OVERLOAD_FRAMES = 1500      # per port, 1.008 ms of minimum frames
AFTER_FRAMES = 450          # per port, 302 us of three-label frames
STACKS = 8                  # per port and phase
SLOT_NS = (12 + 8 + 64) * 8
OVERLOAD_END_NS = OVERLOAD_FRAMES * SLOT_NS
RECOVERY_NS = 50000         # the specification's bound for line rate after an overload


def stacks_of(rng, shadows, used, egress, depth):
    """Stacks of next results down to a terminate on egress, one per rewrite index."""
    stacks = []
    for k in range(STACKS):
        labels = [generator.fresh_label(rng, used[0])]
        labels += [generator.inner_label(rng, used[level]) for level in range(1, depth)]
        for level, label in enumerate(labels[:-1]):
            shadows[level].insert(label, result_next(level + 1))
        shadows[depth - 1].insert(labels[-1], result_terminate(egress, k))
        stacks.append(labels)
    return stacks


@case()
def full_lookup_overload(variant):
    case_, rng, shadows = generator.network_case(
        "full_lookup_overload", variant, timeout_us=200, tables_used=range(DEPTH), description=(
            "Minimum frames with seven-label stacks back to back on all eight ports for 1.008 ms, each port "
            "terminating to its neighbour, so the engine is offered 83.3 M labels/s (166.7 M SRAM reads/s in "
            "the hashed variant). Three-label minimum frames follow at line rate for 302 us. A frame that "
            "starts before 50 us after the overload may be dropped as INGRESS_OVERFLOW, and every later one "
            "must leave. Every frame is forwarded or counted once, and all contexts are free at the end."))
    used = [set() for _ in range(DEPTH)]
    deep = {port: stacks_of(rng, shadows, used, port ^ 1, DEPTH) for port in range(PORTS)}
    short = {port: stacks_of(rng, shadows, used, port ^ 1, 3) for port in range(PORTS)}
    case_.go_live()

    for k in range(OVERLOAD_FRAMES + AFTER_FRAMES):
        for port in range(PORTS):
            stack = deep[port][k % STACKS] if k < OVERLOAD_FRAMES else short[port][k % STACKS]
            frame = generator.labeled(port, stack, 64, rng, tc=k & 7, seed=k)
            start_ns = case_.cursor_ns[port] + 12 * case_.byte_ns(port)
            losses = {INGRESS_OVERFLOW} if start_ns < OVERLOAD_END_NS + RECOVERY_NS else ()
            case_.send(port, frame, losses=losses)

    # Every frame leaves or is dropped as INGRESS_OVERFLOW, so the sums are exact
    for port in range(PORTS):
        drop = ("event", port, Event.INGRESS_OVERFLOW)
        counters = [(port ^ 1) << 9 | k for k in range(STACKS)]
        case_.sum_check([("event", port ^ 1, Event.TX_OK), drop], f"port {port ^ 1} TX_OK and port {port} "
                        "INGRESS_OVERFLOW, one per frame")
        case_.sum_check([("packets", c) for c in counters] + [drop], f"tunnels of port {port ^ 1} packets and "
                        f"port {port} INGRESS_OVERFLOW, one per frame")

    # The first read returns the count and restarts the peak, so the second shows none held since
    case_.extra_reads.append((host.REG_LOOKUP_STATUS, 0x0000, 0x003F))
    case_.extra_reads.append((host.REG_LOOKUP_STATUS, 0x0000, 0x3F3F))
    return case_
