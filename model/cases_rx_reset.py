import sys

from casefile import PREAMBLE_BYTES
from engine import Event, PORTS


def _generator():
    # The generator imports this module while it is itself being run as a script or imported
    main = sys.modules.get("__main__")
    if getattr(main, "__file__", "").endswith("generate_cases.py"):
        return main
    return sys.modules["generate_cases"]


generator = _generator()
case = generator.case

# CLOCK MONITOR AND RESTART
# The specification's clock monitor compares the advance of the receive clock over 1024 core_clk
# cycles with 1024 +/- 20 counts, and releases a port after 16 good windows.
WINDOW_NS = 1024 * 8.0
TOLERANCE_PPM = 20 / 1024 * 1e6
COUNT_MARGIN_PPM = 2000              # two counts of sampling error either way
RECEIVE_UP_NS = 155000               # 17 windows after the clock is good again, with margin
RESTART_NS = 1500                    # FIFO restart after a forced receive reset ends, with margin
CUT_AFTER_BYTES = 72                 # a reset cuts a frame after its lookup request
CUT_BEFORE_BYTES = 16                # and before its end beat

# METASTABILITY MODEL
# A first synchronizer stage may keep a bit that changed within the last quarter of the period for
# one more edge, with an even chance. Release 1.1's receive FIFO then pops a stale beat after about
# one forced reset in ten (clock and reset plan, Crossing FIFO restart under metastability).
LATE_CHANCE = 50
LATE_WINDOW = 25

FORCED_RESETS = 16                   # per port
BASE_PPM = [100, -100, 50, -50, 0, 100, -100, 25]
END_NS = 1080000


class Timeline:
    """Byte boundaries of one PHY model, whose offset follows its ppm line and its ramps."""

    def __init__(self, ppm):
        self.ppm = ppm
        self.ramps = []

    def offset(self, at_ns):
        value = self.ppm
        for start, length, change in self.ramps:
            if at_ns > start:
                value += change * min(1.0, (at_ns - start) / length)
        return value

    def byte_ns(self, at_ns):
        return 8.0 / (1.0 + self.offset(at_ns) * 1e-6)

    def after(self, at_ns, count):
        for _ in range(count):
            at_ns += self.byte_ns(at_ns)
        return at_ns

    def bytes_until(self, at_ns, target_ns):
        count = 0
        while at_ns < target_ns:
            at_ns += self.byte_ns(at_ns)
            count += 1
        return count

    def window_offset(self, end_ns):
        """Mean offset over the monitor window that ends at end_ns."""
        steps = 64
        return sum(self.offset(end_ns - WINDOW_NS * (k + 0.5) / steps) for k in range(steps)) / steps

    def detection(self, start_ns):
        """Earliest and latest end of the first window out of tolerance after start_ns, over every window
        phase. A window within the sampling error of the limit may go either way."""
        earliest, latest = None, None
        for phase in range(0, int(WINDOW_NS), 32):
            end = start_ns - start_ns % WINDOW_NS + phase
            maybe = surely = None
            while surely is None:
                error = abs(self.window_offset(end))
                if maybe is None and error > TOLERANCE_PPM - COUNT_MARGIN_PPM:
                    maybe = end
                if error > TOLERANCE_PPM + COUNT_MARGIN_PPM:
                    surely = end
                end += WINDOW_NS
            earliest = maybe if earliest is None else min(earliest, maybe)
            latest = max(latest or surely, surely)
        return earliest, latest


class Port:
    """Frames of one port, sent in time order."""

    def __init__(self, case_, rng, labels, port):
        self.case = case_
        self.rng = rng
        self.labels = labels
        self.port = port
        self.line = Timeline(BASE_PPM[port])
        self.count = 0

    def frame(self, length):
        self.count += 1
        seed = 1000 * self.port + self.count
        if self.port in self.labels:
            return generator.labeled(self.port, [self.labels[self.port]], length, self.rng, seed=seed)
        return generator.customer_frame(self.port, length, seed=seed)

    def send(self, length, gap, **options):
        frame = self.frame(length)
        start = self.line.after(self.case.cursor_ns[self.port], gap)
        end = self.line.after(start, PREAMBLE_BYTES + len(frame))
        if options.get("wait_up_ns") is not None:
            options["wait_up_ns"] = start
        record = self.case.send(self.port, frame, gap=gap, **options)
        record.start_ns, record.end_ns = start, end
        self.case.cursor_ns[self.port] = end
        return record

    def traffic(self, until_ns):
        """Frames of 64 to 512 bytes until the next one would reach until_ns."""
        while True:
            length, gap = self.rng.randrange(64, 513), self.rng.randrange(12, 80)
            start = self.line.after(self.case.cursor_ns[self.port], gap)
            if self.line.after(start, PREAMBLE_BYTES + length) >= until_ns:
                return
            self.send(length, gap)

    def cut(self, length, gap):
        """A frame that a reset cuts, and the window inside it in which the reset may land."""
        record = self.send(length, gap, cut=True)
        return record, (self.line.after(record.start_ns, CUT_AFTER_BYTES),
                        self.line.after(record.start_ns, PREAMBLE_BYTES + length - CUT_BEFORE_BYTES))

    def resume(self, up_ns):
        """The next frame waits for the receive side, which is up again by up_ns."""
        gap = max(12, self.line.bytes_until(self.case.cursor_ns[self.port], up_ns))
        self.send(self.rng.randrange(64, 513), gap, wait_up_ns=up_ns)

    def forced_reset(self, at_ns):
        self.traffic(at_ns)
        _, (first, last) = self.cut(self.rng.randrange(128, 513), self.rng.randrange(12, 80))
        at = self.rng.uniform(first, last)
        length = self.rng.randrange(20, 1001)
        self.case.params.append(f"rx_reset_at_ns {self.port} {at:.3f} {length}")
        self.resume(at + length + RESTART_NS)

    def clock_stop(self, at_ns, length_ns):
        self.traffic(at_ns)
        _, (first, last) = self.cut(self.rng.randrange(128, 513), self.rng.randrange(12, 80))
        at = int(self.rng.uniform(first, last))
        self.case.params.append(f"clock_stop {self.port} {at} {length_ns}")
        self.resume(at + length_ns + RECEIVE_UP_NS)

    def drift(self, at_ns, change_ppm, ramp_ns):
        """The clock leaves the tolerance over ramp_ns inside a long frame, holds there until the monitor
        has surely seen it, and returns. The frame must span every instant at which the reset can come."""
        self.traffic(at_ns)
        start = self.line.after(self.case.cursor_ns[self.port], 40)
        ramp_at = round(start + 500)
        self.line.ramps.append((ramp_at, ramp_ns, change_ppm))
        earliest, latest = self.line.detection(ramp_at)
        hold_ns = round(latest - ramp_at + 4000)
        self.line.ramps.append((ramp_at + hold_ns, ramp_ns, -change_ppm))
        length = next((n for n in range(256, 1537)
                       if self.line.after(start, PREAMBLE_BYTES + n - CUT_BEFORE_BYTES) > latest + 1000), None)
        record, (first, last) = self.cut(length or 1536, 40)
        if length is None or record.start_ns != start or not first < earliest - 1000:
            raise ValueError(f"rx_port_resets: no frame of port {self.port} spans the clock monitor's reaction")
        for ramp in self.line.ramps:
            self.case.params.append(f"ppm_ramp {self.port} {ramp[0]} {ramp[1]} {ramp[2]}")
        self.resume(ramp_at + hold_ns + ramp_ns + RECEIVE_UP_NS)


@case()
def rx_port_resets(variant):
    case_, rng, labels = generator.reset_case("rx_port_resets", variant, (
        "Single receive ports are reset in mid-frame while every port sends: each port once by a clock "
        "stop, once by a clock that drifts 10 % slow and back, and 16 times by a forced reset of its rx_clk "
        "domain, at any phase of core_clk. The testbench builds the metastability model of sync_bits, "
        "checks every beat leaving a receive FIFO against the beats written since its last restart, and "
        "the scoreboard every forwarded frame. Each cut frame counts one RX_ABORT, each clock event one "
        "CLOCK_LOSS, the next frame on the port waits for its receive side and passes, and no frame of "
        "another port is lost. RESET_SEEN, cleared in setup, still reads 0 at the end."))
    case_.params.append(f"metastable {LATE_CHANCE} {LATE_WINDOW}")
    for port in range(PORTS):
        case_.set_ppm(port, BASE_PPM[port])
    generator.final_reset_seen(case_, 0)

    # Clock stops from 30 us and drifts from 560 us, 45 us apart from port to port, with the forced
    # resets spread over the time each port is up
    for port in range(PORTS):
        sender = Port(case_, rng, labels, port)
        stop_at, stop_ns = 30000 + 45000 * port, 20000 + 2000 * port
        drift_at = 560000 + 45000 * port
        stop_up, drift_up = stop_at + stop_ns + 200000, drift_at + 200000
        spans = [(5000, stop_at - 5000), (stop_up, drift_at - 5000), (drift_up, END_NS - 5000)]
        events = [(stop_at, "stop"), (drift_at, "drift")]
        for _ in range(FORCED_RESETS):
            offset = rng.uniform(0, sum(end - begin for begin, end in spans))
            for begin, end in spans:
                if offset < end - begin:
                    events.append((begin + offset, "reset"))
                    break
                offset -= end - begin
        for at, kind in sorted(events):
            if kind == "reset":
                sender.forced_reset(at)
            elif kind == "stop":
                sender.clock_stop(at, stop_ns)
            else:
                sender.drift(at, -100000, 1000)
        sender.traffic(END_NS)
        cut = sum(1 for record in case_.records if record.port == port and record.outcomes[0].reason == Event.RX_ABORT)
        case_.count_extra(("event", port, Event.CLOCK_LOSS), 2, 2)
        case_.note(f"port {port}: {cut} frames cut by resets")
    return case_
