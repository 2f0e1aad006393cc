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
}

LINE = re.compile(r"^(rx|tx) (\d) frames (\d+)(?: bytes \d+ from_ns \S+ to_ns \S+ mpps (\S+) use (\S+))?$")
TOTAL = re.compile(r"^(rx|tx) total frames (\d+)(?: from_ns (\S+) to_ns (\S+) mpps (\S+))?$")
READS = re.compile(r"^sram reads (\d+) from_ns \S+ to_ns \S+ per_us (\S+)$")
BUS = re.compile(r"^bus beats \d+ in a busy window of (\d+) cycles: utilization (\S+) %$")


def read_rates(path):
    lines, totals, reads = {}, {}, None
    for text in path.read_text().splitlines():
        if match := LINE.match(text):
            lines[(match[1], int(match[2]))] = (int(match[3]), float(match[4] or 0), float(match[5] or 0))
        elif match := TOTAL.match(text):
            totals[match[1]] = (int(match[2]), float(match[5] or 0), float(match[3] or 0), float(match[4] or 0))
        elif match := READS.match(text):
            reads = (int(match[1]), float(match[2]))
        else:
            raise ValueError(f"{path}: cannot parse: {text}")
    if len(lines) != 16 or len(totals) != 2 or reads is None:
        raise ValueError(f"{path}: incomplete")
    return lines, totals, reads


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
        lines, totals, reads = read_rates(rates)
    except ValueError as error:
        print(f"MISS {name} {variant}: {error}")
        return 1

    misses = []
    for side in ("rx", "tx"):
        for port in target.get(side, ()):
            frames, mpps, use = lines[(side, port)]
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

    rx_use = min(lines[("rx", p)][2] for p in target["rx"])
    tx_use = min((lines[("tx", p)][2] for p in target.get("tx", ())), default=None)
    figures = (f"rx {totals['rx'][0]} frames {totals['rx'][1]:.4f} Mpps, tx {totals['tx'][0]} frames "
               f"{totals['tx'][1]:.4f} Mpps, lowest rx line {rx_use:.3f} %"
               + (f", lowest tx line {tx_use:.3f} %" if tx_use is not None else "")
               + f", SRAM reads {reads[1]:.2f} M/s"
               + (f", bus {bus:.2f} % over {bus_window_ns / 1000:.2f} us against {rx_window_ns / 1000:.2f} us "
                  f"of receive" if bus is not None else ""))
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
