#!/usr/bin/env python3
"""Judge the rates of the full-length cases against the specification's figures."""

import argparse
import pathlib
import re
import sys

LINE_USE = 99.9           # percent of the line, frames with preamble and minimum gap
FRAME_RATE = 11.905       # Mpps, eight ports of 84-byte slots
READS_HASHED = 71.0       # M reads/s, two per label at 11.9 Mpps with three labels
READS_DIRECT = 35.5       # M reads/s, one per label
PACE = 0.998              # the transmit total must keep up with the receive total
BUS_LAG_NS = 13000.0      # longest bus wait of a port (10.75 us) and a lookup, see the buffer depths
LOOKUP_MHZ = 93.75
SRAM_MHZ = 125.0

# Lookup overload, as model/cases_overload.py generates it. The forwarded rate is taken from 100 us into
# the overload to its end, and must reach the engine's limit for seven-label stacks: eight lookup_clk
# cycles a frame in the direct variant (seven decoded results and the cycle that takes the request) and
# fourteen SRAM reads in the hashed variant. The bins count frame starts, so 0.1 % is left for a frame
# at each end of the window.
OVERLOAD = dict(steady_ns=100000, end_ns=1008000, recovery_ns=50000,
                limit=dict(direct=LOOKUP_MHZ / 8, hashed=SRAM_MHZ / 14), share=0.999)

# Line rate beside a disabled port, as model/cases_tx_disable.py generates it. Each enabled egress port has
# one source sending minimum frames back to back, so time that the bus is held back is never made up and
# adds to the latency of every later frame of that port. The latency of its last frame, the end of that
# frame on the line less its own length, must stay within the idle limit.
BESIDE_DISABLED = dict(pairs=((4, 5), (5, 6), (6, 4)), frame_bytes=64, limit_ns=2000.0)

# Ports whose receive or transmit line must be full, and the extra figures each case must reach.
# With minimum frames the transmit total must keep pace with the receive total. With maximum
# frames a port can wait 10.75 us for the bus, which hides any pace figure in a run of 100 frames
# per port, so the bus window must instead end within BUS_LAG_NS of the last received frame.
TARGETS = {
    "full_line_rate_labels": dict(rx=range(8), tx=range(8), pace=True, total=FRAME_RATE,
                                  reads=dict(hashed=READS_HASHED, direct=READS_DIRECT)),
    "full_line_rate_entropy": dict(rx=range(8), tx=range(8), pace=True, total=FRAME_RATE,
                                   reads=dict(hashed=READS_HASHED, direct=READS_DIRECT)),
    "full_line_rate_imposed": dict(rx=range(4), tx=range(8), pace=True),
    "full_bus_worst": dict(rx=range(8), bus_lag=True),
    "full_max_length": dict(rx=range(8), bus_lag=True),
    "full_lookup_overload": dict(rx=range(8), overload=OVERLOAD),
    "tx_disable_line_rate": dict(rx=(4, 5, 6), tx=(4, 5, 6), lag=BESIDE_DISABLED),
}

LINE = re.compile(r"^(rx|tx) (\d) frames (\d+)(?: bytes \d+ from_ns (\S+) to_ns (\S+) mpps (\S+) use (\S+))?$")
TOTAL = re.compile(r"^(rx|tx) total frames (\d+)(?: from_ns (\S+) to_ns (\S+) mpps (\S+))?$")
READS = re.compile(r"^sram reads (\d+) from_ns \S+ to_ns \S+ per_us (\S+)$")
BUS = re.compile(r"^bus beats \d+ in a busy window of (\d+) cycles: utilization (\S+) %$")
GAPS = re.compile(r"^gaps tx (\d) above_minimum (\d+) last_ns (\S+)$")
BINS = re.compile(r"^bins (\w+) (\d+)((?: \d+)*)$")


def read_bins(text, bins):
    """One line of counts in bins of equal length from traffic start, or False."""
    if not (match := BINS.match(text)):
        return False
    bins[match[1]] = (int(match[2]), [int(v) for v in match[3].split()])
    return True


def read_rates(path):
    lines, totals, reads, gaps, bins = {}, {}, None, {}, {}
    for text in path.read_text().splitlines():
        if match := LINE.match(text):
            lines[(match[1], int(match[2]))] = (int(match[3]), float(match[6] or 0), float(match[7] or 0),
                                                float(match[4] or 0), float(match[5] or 0))
        elif match := TOTAL.match(text):
            totals[match[1]] = (int(match[2]), float(match[5] or 0), float(match[3] or 0), float(match[4] or 0))
        elif match := READS.match(text):
            reads = (int(match[1]), float(match[2]))
        elif match := GAPS.match(text):
            gaps[int(match[1])] = (int(match[2]), float(match[3]))
        elif not read_bins(text, bins):
            raise ValueError(f"{path}: cannot parse: {text}")
    if len(lines) != 16 or len(totals) != 2 or reads is None or len(gaps) != 8 or set(bins) != {"rx", "tx"}:
        raise ValueError(f"{path}: incomplete")
    return lines, totals, reads, gaps, bins


def read_lookup(path):
    bins = {}
    for text in path.read_text().splitlines():
        if not read_bins(text, bins):
            raise ValueError(f"{path}: cannot parse: {text}")
    names = {"cycles", "head", "taken", "decode", "decode_retire", "no_context", "after_take"}
    if set(bins) != names:
        raise ValueError(f"{path}: incomplete")
    return bins


def window_sum(bins, name, from_ns, to_ns):
    """Sum of the bins that lie wholly inside [from_ns, to_ns]."""
    width, counts = bins[name]
    first = -(-from_ns // width)
    last = to_ns // width
    if last > len(counts):
        raise ValueError(f"bins of {name} end before {to_ns} ns")
    return sum(counts[first:last]), (last - first) * width


def judge_overload(target, variant, bins, gaps, lookup_path):
    """Forwarded rate during the overload, time to line rate after it and the lookup admission figures."""
    misses = []
    steady, end = target["steady_ns"], target["end_ns"]
    tx, window_ns = window_sum(bins, "tx", steady, end)
    rx, _ = window_sum(bins, "rx", steady, end)
    forwarded = tx * 1000.0 / window_ns
    limit = target["limit"][variant]
    if forwarded < target["share"] * limit:
        misses.append(f"forwarded {forwarded:.4f} Mpps during the overload, below the limit of {limit:.4f} Mpps")
    last_gap = max(gap[1] for gap in gaps.values())
    recovered = max(0.0, last_gap - end)
    if recovered > target["recovery_ns"]:
        misses.append(f"a transmit gap above the minimum {recovered / 1000:.2f} us after the overload, "
                      f"above {target['recovery_ns'] / 1000:.0f} us")

    lookup = read_lookup(lookup_path)
    figures = {name: window_sum(lookup, name, steady, end)[0] for name in lookup}
    cycles = figures["cycles"]
    text = (f"forwarded {forwarded:.4f} Mpps of {rx * 1000.0 / window_ns:.4f} offered "
            f"({100.0 * tx / rx:.2f} %), limit {limit:.4f}, line rate again {recovered / 1000:.2f} us after the "
            f"overload; a request waited in {100.0 * (figures['head'] - figures['taken']) / cycles:.1f} % of "
            f"lookup_clk cycles, held by a decoded result alone in {100.0 * figures['decode'] / cycles:.1f} % "
            f"({100.0 * figures['decode_retire'] / cycles:.1f} % with the issue slot unused), by no free context "
            f"in {100.0 * figures['no_context'] / cycles:.1f} %, by the take before in "
            f"{100.0 * figures['after_take'] / cycles:.1f} %")
    return misses, text


def judge_lag(target, lines):
    """Latency of the last frame of each egress port against that of its source, from the line ends."""
    misses = []
    texts = []
    for source, egress in target["pairs"]:
        rx_frames, tx_frames = lines[("rx", source)][0], lines[("tx", egress)][0]
        if rx_frames == 0 or tx_frames != rx_frames:
            misses.append(f"tx {egress} sent {tx_frames} frames of the {rx_frames} that rx {source} received")
            continue
        latency = lines[("tx", egress)][4] - lines[("rx", source)][4] - 8.0 * target["frame_bytes"]
        texts.append(f"rx {source} to tx {egress} last frame {latency:.0f} ns")
        if latency > target["limit_ns"]:
            misses.append(f"the last frame from rx {source} left tx {egress} {latency:.0f} ns after it ended, "
                          f"above {target['limit_ns']:.0f} ns")
    return misses, ", ".join(texts)


def bus_figures(path):
    """Busy window in ns and utilization of the egress bus from the case report."""
    for text in path.read_text().splitlines():
        if match := BUS.match(text):
            return int(match[1]) * 8.0, float(match[2])
    return None, None


def judge(name, variant, folder):
    """Print the figures of one case run and return the number of missed targets."""
    report = folder / f"{name}_{variant}.report"
    rates = pathlib.Path(f"{report}.rates")
    target = TARGETS[name]
    if not rates.exists() or not report.exists():
        print(f"MISS {name} {variant}: no report or rates file in {folder}")
        return 1
    try:
        lines, totals, reads, gaps, bins = read_rates(rates)
        if "overload" in target:
            overload_misses, overload_text = judge_overload(target["overload"], variant, bins, gaps,
                                                            pathlib.Path(f"{report}.lookup"))
    except (ValueError, OSError) as error:
        print(f"MISS {name} {variant}: {error}")
        return 1

    misses = []
    for side in ("rx", "tx"):
        for port in target.get(side, ()):
            frames, mpps, use = lines[(side, port)][:3]
            if use < LINE_USE:
                misses.append(f"{side} {port} at {use:.3f} % of the line ({mpps:.4f} Mpps)")
    bus_window_ns, bus = bus_figures(report)
    rx_window_ns = totals["rx"][3] - totals["rx"][2]
    if target.get("pace") and totals["tx"][1] < PACE * totals["rx"][1]:
        misses.append(f"transmit {totals['tx'][1]:.4f} Mpps behind receive {totals['rx'][1]:.4f} Mpps")
    if target.get("bus_lag"):
        if bus_window_ns is None:
            misses.append("no bus figure in the report")
        elif bus_window_ns > rx_window_ns + BUS_LAG_NS:
            misses.append(f"bus busy for {bus_window_ns / 1000:.2f} us against {rx_window_ns / 1000:.2f} us of "
                          f"receive")
    if "total" in target and totals["tx"][1] < PACE * target["total"]:
        misses.append(f"total {totals['tx'][1]:.4f} Mpps below {target['total']} Mpps")
    if "reads" in target and reads[1] < target["reads"][variant]:
        misses.append(f"SRAM reads {reads[1]:.2f} M/s below {target['reads'][variant]} M/s")
    if "overload" in target:
        misses += overload_misses
    if "lag" in target:
        lag_misses, lag_text = judge_lag(target["lag"], lines)
        misses += lag_misses

    rx_use = min(lines[("rx", p)][2] for p in target["rx"])
    tx_use = min((lines[("tx", p)][2] for p in target.get("tx", ())), default=None)
    figures = (f"rx {totals['rx'][0]} frames {totals['rx'][1]:.4f} Mpps, tx {totals['tx'][0]} frames "
               f"{totals['tx'][1]:.4f} Mpps, lowest rx line {rx_use:.3f} %"
               + (f", lowest tx line {tx_use:.3f} %" if tx_use is not None else "")
               + f", SRAM reads {reads[1]:.2f} M/s"
               + (f", bus {bus:.2f} % over {bus_window_ns / 1000:.2f} us against {rx_window_ns / 1000:.2f} us "
                  f"of receive" if bus is not None else "")
               + (f", {overload_text}" if "overload" in target else "")
               + (f", {lag_text}" if "lag" in target else ""))
    if misses:
        print(f"MISS {name} {variant}: {'; '.join(misses)} ({figures})")
    else:
        print(f"MEETS {name} {variant}: {figures}")
    return len(misses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("cases", nargs="+", help="case folders; those without a rate target are skipped")
    args = parser.parse_args()

    missed = checked = 0
    for folder in args.cases:
        folder = pathlib.Path(folder)
        match = re.match(r"^(.*)_(direct|hashed)$", folder.name)
        name, variants = (match[1], [match[2]]) if match else (folder.name, ["direct", "hashed"])
        if name not in TARGETS:
            continue
        for variant in variants:
            checked += 1
            missed += judge(name, variant, args.build / f"tb_{variant}" / "cases") > 0
    if checked == 0:
        print("no case with a rate target was given")
        return 1
    print(f"rates: {checked - missed} of {checked} case runs meet their targets")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
