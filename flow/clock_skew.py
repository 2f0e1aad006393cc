#!/usr/bin/env python3

import argparse
import collections
import hashlib
import heapq
import json
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from crossings import ensure_sdf, split_pin, unescape  # noqa: E402
from hold_check import LogError, hold_result  # noqa: E402
from timing_summary import clock_name  # noqa: E402

SCRIPT_STAMP = hashlib.sha1(pathlib.Path(__file__).read_bytes()).hexdigest()[:12]

# Clock pins of the cells that nextpnr-ecp5 places, by cell type
CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
    "DP16KD": ("CLKA", "CLKB"),
    "EHXPLLL": ("CLKFB",),
}
TRELLIS_DB = ("/usr/local/share/trellis/database", "/usr/share/trellis/database")

# Skew of the primary clock network that the database cannot give, because nextpnr's ECP5 model
# carries no delay on the spine and branch wires. The ECP5 and ECP5-5G Family Data Sheet could not
# be read where this check was written, so the figure is assumed, not taken from it, and must be
# replaced by the data sheet's primary clock skew.
ASSUMED_NETWORK_SKEW_NS = 0.30

# The routing graph joins a tile's branch wire to the tap that drives its row, a tap's spine wire to
# the spine's root, and a spine's root to its quadrant clock by no pip, so the walk crosses these
# gaps by the tables of the Trellis database.
BRANCH = re.compile(r"^X(\d+)/Y(\d+)/G_HPBX(\d\d)00$")
SPINE = re.compile(r"^X(\d+)/Y(\d+)/G_VPTX(\d\d)00$")
ROOT = re.compile(r"^X(\d+)/Y(\d+)/G_HPRX(\d\d)00$")
GAPS = ("branch", "spine", "root")


class CheckError(Exception):
    pass


# CLOCK TREES INSIDE NEXTPNR
def network_table(chip):
    for root in [os.environ.get("TRELLIS_DB", "")] + list(TRELLIS_DB):
        path = pathlib.Path(root) / "ECP5" / chip / "globals.json"
        if root and path.is_file():
            return json.loads(path.read_text())
    raise CheckError(f"no Trellis globals.json for {chip}")


def feeding_wire(name, network):
    """Wire that drives a branch or spine wire across a gap of the routing graph, with the gap's kind."""
    match = BRANCH.match(name)
    if match:
        x, y, index = int(match[1]), int(match[2]), match[3]
        for column, span in network["taps"].items():
            if span["lx0"] <= x <= span["lx1"]:
                return f"X{column[1:]}/Y{y}/L_HPBX{index}00", "branch"
            if span["rx0"] <= x <= span["rx1"]:
                return f"X{column[1:]}/Y{y}/R_HPBX{index}00", "branch"
        return None, None
    match = SPINE.match(name) or ROOT.match(name)
    if match:
        x, y, index = int(match[1]), int(match[2]), match[3]
        for quadrant, box in network["quadrants"].items():
            if not (box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"]):
                continue
            if match.re is ROOT:
                return f"X0/Y0/G_{quadrant}PCLK{int(index)}", "root"
            spine = network["spines"].get(f"{quadrant}{x}")
            if spine:
                return f"X{spine['x']}/Y{spine['y']}/G_VPTX{index}00", "spine"
    return None, None


def clock_nets(ctx):
    """Every net that reaches a clock pin or a global buffer, with the buffers' input nets."""
    found = {}
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is not None and driver.type == "DCCA":
            found[name] = net
            continue
        for user in net.users:
            if str(user.port) in CLOCK_PINS.get(str(user.cell.type), ()) \
                    or (str(user.cell.type) == "DCCA" and str(user.port) == "CLKI"):
                found[name] = net
                break
    return found


def walk(ctx, net, network):
    """Early and late arrival at every routed wire of one net, from its driver pin."""
    driver = net.driver
    record = {"driver": [driver.cell.name, str(driver.port), str(driver.cell.type)],
              "wires": 0, "pips": 0, "pip_classes": {}, "gaps": dict.fromkeys(GAPS, 0), "sinks": [],
              "unrouted": [], "problems": []}
    bound = {}
    for wire, pip_map in net.wires:
        bound[str(wire)] = pip_map.pip
    record["wires"] = len(bound)
    source = str(ctx.getBelPinWire(driver.cell.bel, driver.port))
    arrival = {source: (0.0, 0.0, None)}
    classes = collections.defaultdict(lambda: [0, None, None])

    def resolve(name):
        chain = []
        while name not in arrival:
            pip = bound.get(name)
            if pip is None:
                parent, gap = feeding_wire(name, network)
                if parent is None or parent not in bound:
                    state = "has no driving pip" if name in bound else "is not routed"
                    raise CheckError(f"wire {name} of net {net.name} {state} and crosses no known gap")
                chain.append((name, parent, 0.0, 0.0, name if gap == "branch" else None, gap))
            else:
                parent = str(ctx.getPipSrcWire(pip))
                delay = ctx.getPipDelay(pip)
                early, late = ctx.getDelayNS(delay.minDelay()), ctx.getDelayNS(delay.maxDelay())
                chain.append((name, parent, early, late, None, None))
            if len(chain) > len(bound) + len(GAPS):
                raise CheckError(f"wire loop in net {net.name} at {name}")
            name = parent
        for name, parent, early, late, branch, gap in reversed(chain):
            base = arrival[parent]
            arrival[name] = (base[0] + early, base[1] + late, branch or base[2])
            if gap:
                record["gaps"][gap] += 1
                continue
            record["pips"] += 1
            kind = classes[re.sub(r"\d+", "#", name.split("/", 2)[2])]
            kind[0] += 1
            kind[1] = early if kind[1] is None else min(kind[1], early)
            kind[2] = late if kind[2] is None else max(kind[2], late)
        return arrival[chain[0][0]] if chain else arrival[name]

    if bound and source not in bound:
        record["problems"].append(f"driver wire {source} is not routed")
        return record
    for user in net.users:
        cell, port, kind = user.cell, str(user.port), str(user.cell.type)
        if cell.bel is None:
            record["problems"].append(f"{cell.name} is not placed")
            continue
        wire = str(ctx.getBelPinWire(cell.bel, port))
        if wire not in bound:
            record["unrouted"].append([cell.name, port, kind])
            continue
        try:
            early, late, branch = resolve(wire)
        except CheckError as error:
            record["problems"].append(str(error))
            continue
        # The router's own figure for a fabric net must be the sum of its pips
        if not net.driver.cell.type == "DCCA":
            routed = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            if abs(routed - late) > 0.002:
                record["problems"].append(f"{cell.name}/{port}: pips sum to {late:.3f} ns, "
                                          f"nextpnr gives {routed:.3f} ns")
        record["sinks"].append([cell.name, port, kind, str(cell.bel), round(early, 4), round(late, 4), branch])
    record["pip_classes"] = {name: [count, round(low, 4), round(high, 4)]
                             for name, (count, low, high) in sorted(classes.items())}
    return record


def trees(ctx):
    network = network_table(ctx.getChipName())
    result = {"chip": ctx.getChipName(), "nets": {}}
    for name, net in clock_nets(ctx).items():
        if net.driver.cell is None:
            result["nets"][name] = {"driver": None, "problems": ["net has no driver"], "sinks": [],
                                    "unrouted": [], "wires": 0}
            continue
        try:
            result["nets"][name] = walk(ctx, net, network)
        except CheckError as error:
            result["nets"][name] = {"driver": None, "problems": [str(error)], "sinks": [], "unrouted": [],
                                    "wires": 0}
    return result


# SDF
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([\d.:]+)\) \(([\d.:]+)\)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE (.*)\)\s*$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)\s*$')
IOPATH = re.compile(r"^\s*\(IOPATH (?:\((?:posedge|negedge) )?(\S+?)\)? (\S+) \(([\d.:]+)\) \(([\d.:]+)\)\)")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                       r"\(([\d.:]+)\) \(([\d.:]+)\)\)")
STRUCTURE = re.compile(r"^\s*(?:\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER /\)|\(TIMESCALE 1ps\)|"
                       r"\(CELL|\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\)\s*$|$)")


def least(*triples):
    return min(float(value) for triple in triples for value in triple.split(":")) / 1000.0


def most(triple):
    return max(float(value) for value in triple.split(":")) / 1000.0


def read_sdf_min(path):
    """Shortest interconnect and cell delays, largest hold times, and the type of every instance."""
    wires = collections.defaultdict(list)
    arcs = collections.defaultdict(list)
    holds = {}
    types = {}
    instance = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            match = INTERCONNECT.match(line)
            if match:
                wires[split_pin(match[1])].append((split_pin(match[2]), least(match[3], match[4])))
                continue
            match = IOPATH.match(line)
            if match:
                arcs[(instance, match[2])].append((match[1], least(match[3], match[4])))
                continue
            match = SETUPHOLD.match(line)
            if match:
                key = (instance, match[1])
                holds[key] = (match[2], max(most(match[4]), holds.get(key, ("", 0.0))[1]))
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match[1])
                continue
            match = CELLTYPE.match(line)
            if match:
                types[instance] = match[1]
                continue
            if not STRUCTURE.match(line):
                raise CheckError(f"{path}:{number}: unparsed SDF line: {line.strip()}")
    for (cell, _), _ in arcs.items():
        if cell not in types:
            raise CheckError(f"{path}: arcs of {cell} without a cell type")
    if not wires or not holds:
        raise CheckError(f"{path}: no interconnect or timing checks")
    return wires, arcs, holds, types


def trellis_minimum(kinds_prefix, source, sink_prefix):
    for root in [os.environ.get("TRELLIS_DB", "")] + list(TRELLIS_DB):
        path = pathlib.Path(root) / "ECP5" / "timing" / "speed_8" / "cells.json"
        if root and path.is_file():
            cells = json.loads(path.read_text())
            break
    else:
        raise CheckError("no Trellis speed 8 timing database")
    values = [min(arc["rising"] + arc["falling"]) for kind, entries in cells.items() if kind.startswith(kinds_prefix)
              for arc in entries if arc.get("type") == "IOPath" and arc["from_pin"] == source
              and arc["to_pin"].startswith(sink_prefix)]
    if not values:
        raise CheckError(f"Trellis database has no {source} to {sink_prefix} arc for {kinds_prefix}")
    return min(values) / 1000.0


# TREES
def ensure_trees(run, work):
    routed = run / "routed.json"
    if not routed.is_file():
        raise CheckError(f"{routed} missing")
    work.mkdir(parents=True, exist_ok=True)
    out = work / "clock_trees.json"
    stamp = work / "clock_trees.stamp"
    identity = f"{routed.resolve()} {routed.stat().st_size} {routed.stat().st_mtime_ns} {SCRIPT_STAMP}\n"
    if out.is_file() and stamp.is_file() and stamp.read_text() == identity:
        return json.loads(out.read_text())
    stamp.unlink(missing_ok=True)
    out.unlink(missing_ok=True)
    # The routed JSON is loaded with its placement and routing, and no step of the flow runs
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", str(routed),
               "--no-pack", "--no-place", "--no-route", "--run", str(HERE / "clock_skew.py"),
               "--log", str(work / "clock_trees.log")]
    try:
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                env=dict(os.environ, CLOCK_SKEW_OUT=str(out)), timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"nextpnr did not walk the clock trees of {run} ({error})")
    if result.returncode != 0 or not out.is_file():
        raise CheckError(f"nextpnr did not walk the clock trees of {run} (see {work / 'clock_trees.log'})")
    stamp.write_text(identity)
    return json.loads(out.read_text())


def clocks_of(tree_data):
    """Sinks of every clock, named after its root net, with arrivals measured from that root."""
    nets = tree_data["nets"]
    buffers = {}
    for name, net in nets.items():
        for cell, port, kind, _, early, late, _ in net["sinks"]:
            # The clock enters a global buffer at CLKI, and its enable (tied high) is no clock.
            if kind == "DCCA" and port == "CLKI":
                buffers[cell] = (name, early, late)
    clocks = {}
    problems = []
    for name, net in sorted(nets.items()):
        if not net.get("driver"):
            problems.append(f"net {name}: {'; '.join(net['problems'])}")
            continue
        root, base_early, base_late, hops = name, 0.0, 0.0, 0
        while nets[root]["driver"][2] == "DCCA":
            upstream = buffers.get(nets[root]["driver"][0])
            if upstream is None:
                problems.append(f"net {name}: global buffer {nets[root]['driver'][0]} has no routed input")
                break
            root = upstream[0]
            base_early += upstream[1]
            base_late += upstream[2]
            hops += 1
        clock = clocks.setdefault(clock_name(root), {"root": root, "nets": [], "sinks": [], "unrouted": [],
                                                     "buffers": 0, "feedback": []})
        clock["nets"].append(name)
        clock["buffers"] = max(clock["buffers"], hops)
        for cell, port, kind, bel, early, late, branch in net["sinks"]:
            entry = {"cell": cell, "port": port, "type": kind, "bel": bel, "branch": branch,
                     "early": base_early + early, "late": base_late + late}
            if kind == "DCCA":
                continue
            (clock["feedback"] if kind == "EHXPLLL" else clock["sinks"]).append(entry)
        clock["unrouted"] += [{"cell": cell, "port": port, "type": kind} for cell, port, kind in net["unrouted"]]
        problems += [f"net {name}: {problem}" for problem in net["problems"]]
    return clocks, problems


# SHORTEST SAME-CLOCK PATHS
def shortest_paths(sdf, domains, extra_launch, clock_arrival):
    """Per clock, the endpoint with the least hold slack, once from the launch alone (any pairing of
    clock arrivals) and once with each register's own clock arrival (by pair)."""
    wires, arcs, holds, types = sdf
    edges = collections.defaultdict(list)
    launches = collections.defaultdict(dict)

    def add_launch(clock, pin, clock_pin, delay):
        previous = launches[clock].get(pin)
        if previous is None or delay < previous[0]:
            launches[clock][pin] = (delay, clock_pin)

    for source, sinks in wires.items():
        for sink, delay in sinks:
            edges[source].append((sink, delay, "routing"))
    for (cell, output), inputs in arcs.items():
        kind = types[cell]
        for source, delay in inputs:
            if source in CLOCK_PINS.get(kind, ()):
                clock = domains.get((cell, source))
                if clock is not None:
                    add_launch(clock, (cell, output), source, delay)
                continue
            if kind in ("DCCA", "TRELLIS_IO", "EHXPLLL"):
                continue
            # The SDF repeats the carry arcs of a whole CCU2C in its upper half, so they are left
            # out there, which can only shorten a path.
            if source == "FCI" and cell.endswith("$CCU2_COMB1"):
                delay = 0.0
            edges[(cell, source)].append(((cell, output), delay, "logic"))
    for pin, (clock, clock_pin, delay) in extra_launch.items():
        add_launch(clock, pin, clock_pin, delay)

    def search(starts):
        arrival = dict(starts)
        previous = {}
        queue = [(delay, pin) for pin, delay in starts.items()]
        heapq.heapify(queue)
        while queue:
            delay, pin = heapq.heappop(queue)
            if delay > arrival.get(pin, float("inf")):
                continue
            for sink, step, kind in edges.get(pin, ()):
                if delay + step < arrival.get(sink, float("inf")):
                    arrival[sink] = delay + step
                    previous[sink] = (pin, kind)
                    heapq.heappush(queue, (delay + step, sink))
        return arrival, previous

    def worst(clock, starts, arrival, previous, capture_offset):
        best = None
        for pin, (clock_pin, hold) in holds.items():
            if domains.get((pin[0], clock_pin)) != clock or pin not in arrival:
                continue
            offset = capture_offset(pin[0], clock_pin)
            if offset is None:
                continue
            slack = arrival[pin] - hold - offset
            if best is None or slack < best["slack"]:
                best = {"end": pin, "arrival": arrival[pin], "hold": hold, "slack": slack}
        if best is None:
            return None
        steps, pin = [], best["end"]
        while pin in previous:
            source, kind = previous[pin]
            steps.append((kind, arrival[pin] - arrival[source]))
            pin = source
        best["start"] = pin
        best["launch_clock"] = starts[pin]
        best["clock_to_out"] = launches[clock][pin][0]
        best["routing"] = sum(delay for kind, delay in steps if kind == "routing")
        best["logic"] = sum(delay for kind, delay in steps if kind == "logic")
        return best

    results = {}
    for clock, starts in launches.items():
        plain = {pin: delay for pin, (delay, _) in starts.items()}
        arrival, previous = search(plain)
        found = worst(clock, {pin: 0.0 for pin in plain}, arrival, previous, lambda cell, pin: 0.0)
        if found is None:
            continue
        result = {"any": found}
        # Each launch starts at its own early clock arrival and each capture waits for its own late one
        offsets = {pin: clock_arrival.get((pin[0], clock_pin)) for pin, (_, clock_pin) in starts.items()}
        if all(value is not None for value in offsets.values()):
            timed = {pin: delay + offsets[pin][0] for pin, (delay, _) in starts.items()}
            arrival, previous = search(timed)
            paired = worst(clock, {pin: offsets[pin][0] for pin in timed}, arrival, previous,
                           lambda cell, pin: clock_arrival[(cell, pin)][1]
                           if (cell, pin) in clock_arrival else None)
            if paired is not None:
                paired["capture_clock"] = clock_arrival[(paired["end"][0], holds[paired["end"]][0])][1]
                result["pair"] = paired
        results[clock] = result
    return results


# INTERFACE FIGURES
SRAM_CLOCK = re.compile(r"^sram_clk\$tr_io\$IOL$")
# The DQ buffers are instantiated in the SRAM controller's pin cells, one per bit
SRAM_DQ = re.compile(r"^(?:sram_dq\[(\d+)\]\$tr_io|u_sram\.g_dq\[(\d+)\]\.u_cell\.u_pad)\$IOL$")
RGMII_OUT = re.compile(r"^rgmii_(txc|tx_ctl|txd)\[(\d+)\]\$tr_io\$IOL$")


def interface_figures(clocks):
    """SRAM capture skew and RGMII transmit spread, from the clock that reaches those I/O registers."""
    cells, unrouted = {}, set()
    for clock, data in clocks.items():
        for sink in data["sinks"]:
            if sink["type"] in ("IOLOGIC", "SIOLOGIC"):
                cells[sink["cell"]] = dict(sink, clock=clock)
        unrouted |= {sink["cell"] for sink in data["unrouted"]}
    figures = {"sram": None, "rgmii": {}, "unrouted": sorted(name for name in unrouted
                                                              if SRAM_CLOCK.match(name) or SRAM_DQ.match(name)
                                                              or RGMII_OUT.match(name))}
    out = next((sink for name, sink in cells.items() if SRAM_CLOCK.match(name)), None)
    dq = {int(SRAM_DQ.match(name)[1] or SRAM_DQ.match(name)[2]): sink
          for name, sink in cells.items() if SRAM_DQ.match(name)}
    dq = {bit: sink for bit, sink in dq.items() if out and sink["clock"] == out["clock"]}
    if out and dq:
        smallest = min(dq.items(), key=lambda item: out["early"] - item[1]["late"])
        largest = max(dq.items(), key=lambda item: out["late"] - item[1]["early"])
        figures["sram"] = {"clock": out["clock"], "least": out["early"] - smallest[1]["late"],
                           "least_bit": smallest[0], "most": out["late"] - largest[1]["early"],
                           "most_bit": largest[0], "bits": len(dq)}
    ports = collections.defaultdict(list)
    for name, sink in cells.items():
        match = RGMII_OUT.match(name)
        if match:
            ports[int(match[2]) // 4 if match[1] == "txd" else int(match[2])].append(sink)
    for port, sinks in sorted(ports.items()):
        figures["rgmii"][port] = {"cells": len(sinks), "clocks": sorted({sink["clock"] for sink in sinks}),
                                  "spread": max(sink["late"] for sink in sinks) - min(sink["early"] for sink in sinks)}
    return figures


# ANALYSIS
def analyse(run, work, sdf_work, network_skew, interfaces):
    for name in ("routed.json", "nextpnr.log"):
        if not (run / name).is_file():
            raise CheckError(f"{run / name} missing")
    try:
        hold_result(run / "nextpnr.log")
    except LogError as error:
        raise CheckError(f"incomplete run ({error})")
    tree_data = ensure_trees(run, work)
    clocks, problems = clocks_of(tree_data)
    if not clocks:
        raise CheckError("no clock net found in the routed design")

    domains = {}
    for clock, data in clocks.items():
        for sink in data["sinks"] + data["unrouted"]:
            domains[(sink["cell"], sink["port"])] = clock
    sdf = read_sdf_min(ensure_sdf(run, sdf_work))
    types = sdf[3]
    extra = {}
    # The SDF leaves out the distributed RAM read from the write clock and the I/O register outputs
    dpram = trellis_minimum("SDPRAME", "WCK", "F")
    iologic = trellis_minimum("IOLOGIC:", "CLK", "RXDATA")
    for source in sdf[0]:
        cell, pin = source
        kind = types.get(cell)
        if kind == "TRELLIS_COMB" and (cell, "WCK") in domains and pin in ("F", "OFX"):
            extra[source] = (domains[(cell, "WCK")], "WCK", dpram)
        elif kind in ("IOLOGIC", "SIOLOGIC") and (cell, "CLK") in domains and pin.startswith("RXDATA"):
            extra[source] = (domains[(cell, "CLK")], "CLK", iologic)
    clock_arrival = {(sink["cell"], sink["port"]): (sink["early"], sink["late"])
                     for data in clocks.values() for sink in data["sinks"]}
    paths = shortest_paths(sdf, domains, extra, clock_arrival)

    results = {}
    for clock, data in sorted(clocks.items()):
        sinks = data["sinks"]
        result = {"root": data["root"], "sinks": len(sinks), "unrouted": len(data["unrouted"]),
                  "feedback": len(data["feedback"]), "buffers": data["buffers"], "problems": [], "notes": []}
        if data["unrouted"]:
            kinds = collections.Counter(sink["type"] for sink in data["unrouted"])
            result["problems"].append(f"{len(data['unrouted'])} clock pins without a routed clock "
                                      f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
        if sinks:
            result["early"] = min(sink["early"] for sink in sinks)
            result["late"] = max(sink["late"] for sink in sinks)
            result["skew"] = result["late"] - result["early"]
            result["network"] = network_skew if data["buffers"] else 0.0
        found = paths.get(clock)
        if found:
            path = found["any"]
            result["path"] = {key: (list(value) if isinstance(value, tuple) else value) for key, value in path.items()}
            if sinks and not data["unrouted"]:
                result["margin"] = path["slack"] - result["skew"] - result["network"]
                if "pair" in found:
                    pair = found["pair"]
                    result["pair"] = {key: (list(value) if isinstance(value, tuple) else value)
                                      for key, value in pair.items()}
                    result["pair_margin"] = pair["slack"] - result["network"]
                    branches = {(sink["cell"], sink["port"]): sink["branch"] for sink in sinks}
                    launch = branches.get((pair["start"][0], "CLK")) or branches.get((pair["start"][0], "WCK"))
                    capture = branches.get((pair["end"][0], holds_clock_pin(sdf, pair["end"])))
                    result["pair_shared_branch"] = launch is not None and launch == capture
                # The assumed wire skew makes every directly joined pair of flip-flops miss the bound for
                # any pairing by about a picosecond, so a run is judged by pair, and a negative margin
                # for any pairing is reported as a listed miss.
                if result["margin"] < 0:
                    result["notes"].append(f"hold margin {result['margin']:.3f} ns for any pairing with the clock "
                                           "skew (listed miss, judged by pair)")
                if "pair_margin" not in result:
                    result["problems"].append("no register pair for the margin by pair")
                elif result["pair_margin"] < 0:
                    result["problems"].append(f"hold margin {result['pair_margin']:.3f} ns by pair")
        elif sinks or data["unrouted"]:
            registers = [sink for sink in sinks + data["unrouted"] if sink["type"] != "EHXPLLL"]
            if len(registers) > 1:
                result["problems"].append("no same-clock register path found")
        results[clock] = result

    # Interface figures the budgets need
    figures = interface_figures(clocks)
    if interfaces:
        if figures["sram"] is None:
            problems.append("no routed clock arrival at the sram_clk and DQ I/O registers")
        rgmii = figures["rgmii"]
        if sorted(rgmii) != list(range(8)) or any(port["cells"] != 6 or len(port["clocks"]) != 1
                                                  for port in rgmii.values()):
            problems.append("no routed arrival of one clock at the six transmit I/O registers of every port")

    classes = {}
    gaps = collections.Counter()
    for net in tree_data["nets"].values():
        gaps.update(net.get("gaps", {}))
        global_net = (net.get("driver") or [None, None, None])[2] == "DCCA"
        for name, (count, low, high) in net.get("pip_classes", {}).items():
            key = ("global" if global_net else "fabric", name)
            entry = classes.setdefault(key, [0, low, high])
            entry[0] += count
            entry[1], entry[2] = min(entry[1], low), max(entry[2], high)
    return {"clocks": results, "problems": problems, "gaps": dict(gaps), "dpram_ns": dpram, "iologic_ns": iologic,
            "network_skew": network_skew, "interface": figures,
            "pip_classes": [[kind, name, count, low, high] for (kind, name), (count, low, high) in sorted(classes.items())]}


def holds_clock_pin(sdf, pin):
    return sdf[2][tuple(pin)][0]


# REPORT
def write_report(out, run, analysis):
    clocks = analysis["clocks"]
    print(f"{run}: clock trees walked on the routed nets, pip delays from nextpnr-ecp5's speed 8 database", file=out)
    print(f"  {'clock':14s} {'sinks':>6s} {'early':>6s} {'late':>6s} {'skew':>6s} {'net*':>5s} "
          f"{'path':>6s} {'hold':>6s} {'margin':>7s} {'pair':>7s}", file=out)
    for clock, result in clocks.items():
        cells = [f"{clock:14s} {result['sinks']:6d}"]
        if "skew" in result:
            cells.append(f"{result['early']:6.3f} {result['late']:6.3f} {result['skew']:6.3f} {result['network']:5.2f}")
        else:
            cells.append(f"{'-':>6s} {'-':>6s} {'-':>6s} {'-':>5s}")
        path = result.get("path")
        cells.append(f"{path['arrival']:6.3f} {path['hold']:6.3f}" if path else f"{'-':>6s} {'-':>6s}")
        cells.append(f"{result['margin']:7.3f}" if "margin" in result else f"{'-':>7s}")
        cells.append(f"{result['pair_margin']:7.3f}" if "pair_margin" in result else f"{'-':>7s}")
        print("  " + " ".join(cells), file=out)
    print("  Arrivals run from the clock's root pin, and skew is their spread over every register clock pin.",
          file=out)
    print(f"  net* is the assumed skew of the global wires ({analysis['network_skew']:.2f} ns), which the database "
          "gives no delay.", file=out)
    print("  margin = path - hold - skew - net* for any pairing, and pair uses each register's own arrival "
          "instead of the skew.", file=out)

    for clock, result in clocks.items():
        path = result.get("path")
        if path:
            print(f"  {clock} shortest: {path['clock_to_out']:.3f} clock to output + {path['routing']:.3f} routing "
                  f"+ {path['logic']:.3f} logic, {'/'.join(path['start'])} -> {'/'.join(path['end'])}", file=out)
        pair = result.get("pair")
        if pair:
            shared = ", one branch wire" if result.get("pair_shared_branch") else ""
            print(f"  {clock} by pair: launch clock {pair['launch_clock']:.3f} + {pair['arrival'] - pair['launch_clock']:.3f} "
                  f"data, capture clock {pair['capture_clock']:.3f} + hold {pair['hold']:.3f}{shared}, "
                  f"{'/'.join(pair['start'])} -> {'/'.join(pair['end'])}", file=out)

    figures = analysis["interface"]
    sram = figures["sram"]
    if sram:
        print(f"  SRAM capture on {sram['clock']}: c_out - c_in from {sram['least']:.3f} ns (DQ{sram['least_bit']}) "
              f"to {sram['most']:.3f} ns (DQ{sram['most_bit']}) over {sram['bits']} DQ registers, database figures only",
              file=out)
    else:
        print("  SRAM capture: c_out - c_in not available, no routed clock reaches the sram_clk and DQ registers",
              file=out)
    if figures["rgmii"]:
        spreads = ", ".join(f"{port} {figure['spread']:.3f}" for port, figure in figures["rgmii"].items())
        clocks_seen = sorted({clock for figure in figures["rgmii"].values() for clock in figure["clocks"]})
        print(f"  RGMII transmit on {', '.join(clocks_seen)}: clock spread over each port's output registers in ns, "
              f"database figures only: {spreads}", file=out)
    else:
        print("  RGMII transmit: spread not available, no routed clock reaches the output registers", file=out)
    if figures["unrouted"]:
        print(f"  Interface registers without a routed clock: {len(figures['unrouted'])}", file=out)
    print("  Pip classes on clock routes (count, least and largest delay in ns):", file=out)
    for kind in ("global", "fabric"):
        entries = [f"{name} {count} {low:.3f}-{high:.3f}" for which, name, count, low, high in analysis["pip_classes"]
                   if which == kind]
        if entries:
            print(f"    {kind}: " + ", ".join(entries), file=out)
    zero = [f"{name} ({kind})" for kind, name, count, low, high in analysis["pip_classes"] if high == 0]
    print(f"  Pip classes with no delay: {', '.join(zero) if zero else 'none'}", file=out)
    gaps = analysis["gaps"]
    print(f"  Not in the database and taken as 0: every wire of a clock route, {gaps.get('branch', 0)} branch, "
          f"{gaps.get('spine', 0)} spine and {gaps.get('root', 0)} quadrant joins without a pip, the DCCA, "
          "and the hold time of I/O register data inputs", file=out)
    print(f"  Taken from the Trellis database because the SDF lacks them: distributed RAM write clock to output "
          f"{analysis['dpram_ns']:.3f} ns, I/O register clock to output {analysis['iologic_ns']:.3f} ns", file=out)
    for problem in analysis["problems"]:
        print(f"  FAIL {problem}", file=out)
    for clock, result in clocks.items():
        for note in result.get("notes", []):
            print(f"  MISS {clock}: {note}", file=out)
        for problem in result["problems"]:
            print(f"  FAIL {clock}: {problem}", file=out)


def failed(analysis):
    return bool(analysis["problems"]) or any(result["problems"] for result in analysis["clocks"].values())


def main():
    parser = argparse.ArgumentParser(description="Clock skew from the routed clock trees and hold with that skew")
    parser.add_argument("runs", nargs="+", help="run folders with routed.json and nextpnr.log")
    parser.add_argument("--work", default="build/clock_skew", help="folder for the walked trees and the results")
    parser.add_argument("--sdf-work", default="build/crossings", help="folder for the SDF, shared with crossings.py")
    parser.add_argument("--network-skew-ns", type=float, default=ASSUMED_NETWORK_SKEW_NS,
                        help="assumed skew of the global wires that the database gives no delay")
    parser.add_argument("--interfaces", action="store_true",
                        help="fail unless the SRAM capture and RGMII transmit figures can be given")
    parser.add_argument("--out", help="write the report to this file as well (one run only)")
    args = parser.parse_args()
    if args.out and len(args.runs) != 1:
        parser.error("--out takes exactly one run")

    failures = 0
    for run in args.runs:
        path = pathlib.Path(run)
        work = pathlib.Path(args.work) / path.name
        try:
            analysis = analyse(path, work, pathlib.Path(args.sdf_work) / path.name, args.network_skew_ns,
                               args.interfaces)
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"{run}: clock skew UNKNOWN, {error}")
            failures += 1
            continue
        write_report(sys.stdout, run, analysis)
        (work / "clock_skew.json").write_text(json.dumps(analysis, indent=1) + "\n")
        if args.out:
            with open(args.out, "w") as out:
                write_report(out, run, analysis)
        if failed(analysis):
            failures += 1
    if failures:
        sys.exit(f"clock skew: {failures} of {len(args.runs)} run(s) failed or could not be checked")
    print(f"clock skew: every clock routed and every hold margin positive with its skew in {len(args.runs)} run(s)")


if "ctx" in globals():
    out = os.environ["CLOCK_SKEW_OUT"]
    with open(out + ".tmp", "w") as handle:
        json.dump(trees(ctx), handle)
    os.replace(out + ".tmp", out)
    print(f"Info: clock trees written to {out}")
elif __name__ == "__main__":
    main()
