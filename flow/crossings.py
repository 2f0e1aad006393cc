#!/usr/bin/env python3

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from hold_check import LogError, hold_result  # noqa: E402
from timing_summary import LOG_CONSTRAINT, TARGETS, clock_name, match_expected  # noqa: E402

# CAPTURE AND LAUNCH RULES
# A crossing may only end in the first stage of a synchronizer (a register
# declared async_reg), or start at a register that its handshake holds stable
# while the receiving side reads it. Registers are matched by the last path
# component of their flip-flop cell or output net, so flat and instance-prefixed
# netlists match alike. A register of another unit with one of these names
# would match too, which review of the crossing list has to catch.
SYNCHRONIZERS = {
    "meta": "sync_bits",
    "chain": "reset_sync",
    "req_sync": "host request",
    "ack_sync": "host acknowledge",
    "fence_sync": "host fence toggle",
    "clock_sync": "host clock-loss toggle",
    "done_meta": "host SRAM done count",
}
HELD = {
    "memory": "cdc_fifo word",
    "xfer_write": "host request",
    "xfer_addr": "host request",
    "xfer_commit": "host request",
    "xfer_wdata": "host request",
    "core_rdata": "host read data",
    "status_held": "lookup context count",
}
# A sync_bits instance of more than one bit carries either a gray code, which
# gray_check follows in simulation, or bits that are independent levels. The
# instance is matched by name like the registers above, and a wider one that is
# in neither table fails, so that every new bus is put in one of them.
GRAY_CODES = {
    "sync_rd_ptr": "cdc_fifo read pointer",
    "sync_wr_ptr": "cdc_fifo write pointer",
    "sync_gray": "clock monitor count",
    "sync_skipped": "skipped-frame count",
    "sync_core_epoch": "core epoch",
    "sync_lookup_epoch": "lookup epoch",
    "sync_stale": "stale count",
}
LEVEL_BITS = {
    "sync_resets_seen": "reset-seen flags",
    "u_sync": "SPI or MDIO pins",
}
SYNC_BITS_INSTANCE = re.compile(r"([^./]+)[./]meta(?:\[\d+\])?$")
# Pins whose budget in the interface document assumes an I/O register beside the pad
IO_REGISTER_PINS = re.compile(r"^rgmii_(?:rxd|rx_ctl|txd|tx_ctl|txc)\[\d+\]$")
RESET_PINS = {"LSR"}
CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
    "DP16KD": ("CLKA", "CLKB"),
}
SDF_TOLERANCE_NS = 0.05
TRELLIS_DB = ("/usr/local/share/trellis/database", "/usr/share/trellis/database")


class CheckError(Exception):
    pass


# SDF
def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    # The divider is '/', and a '/' inside a name is escaped.
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return unescape(text[:index]), text[index + 1:]
    raise CheckError(f"SDF pin without instance: {text}")


def worst(triple):
    return max(float(value) for value in triple.split(":")) / 1000.0


INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([\d.:]+)\) \(([\d.:]+)\)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE (.*)\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH (?:\((?:posedge|negedge) )?(\S+?)\)? (\S+) \(([\d.:]+)\) \(([\d.:]+)\)\)")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) \(([\d.:]+)\) \(([\d.:]+)\)\)")


def read_sdf(path):
    wires = {}
    arcs = collections.defaultdict(list)
    checks = {}
    instance = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            if not any(keyword in line for keyword in ("(INTERCONNECT", "(INSTANCE", "(IOPATH", "(SETUP", "(HOLD")):
                continue
            match = INTERCONNECT.match(line)
            if match:
                source = split_pin(match.group(1))
                sink = split_pin(match.group(2))
                delay = max(worst(match.group(3)), worst(match.group(4)))
                wires[sink] = (source, delay)
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                continue
            match = IOPATH.match(line)
            if match:
                delay = max(worst(match.group(3)), worst(match.group(4)))
                arcs[(instance, match.group(2))].append((match.group(1), delay))
                continue
            match = SETUPHOLD.match(line)
            if match:
                key = (instance, match.group(1))
                setup = worst(match.group(3))
                if key not in checks or checks[key][1] < setup:
                    checks[key] = (match.group(2), setup)
                continue
            raise CheckError(f"{path}:{number}: unparsed SDF line: {line.strip()}")
    if not wires or not checks:
        raise CheckError(f"{path}: no interconnect or timing checks")
    return wires, arcs, checks


def ensure_sdf(run, work):
    routed = run / "routed.json"
    sdf = run / "routed.sdf"
    if sdf.is_file() and sdf.stat().st_mtime >= routed.stat().st_mtime:
        return sdf
    work.mkdir(parents=True, exist_ok=True)
    sdf = work / "routed.sdf"
    stamp = work / "routed.stamp"
    identity = f"{routed.resolve()} {routed.stat().st_size} {routed.stat().st_mtime_ns}\n"
    if sdf.is_file() and stamp.is_file() and stamp.read_text() == identity:
        return sdf
    stamp.unlink(missing_ok=True)
    # Loading the routed JSON again keeps every placement and route, so the SDF
    # carries the routed delays of the run itself.
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
               "--json", str(run / "routed.json"), "--no-pack", "--no-place", "--no-route",
               "--ignore-rel-clk", "--sdf", str(sdf), "--log", str(work / "sdf.log")]
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not sdf.is_file():
        raise CheckError(f"nextpnr could not write an SDF for {run} (see {work / 'sdf.log'})")
    stamp.write_text(identity)
    return sdf


def trellis_database():
    """Cell timing of the Trellis speed 8 database, by cell kind."""
    for root in [os.environ.get("TRELLIS_DB", "")] + list(TRELLIS_DB):
        path = pathlib.Path(root) / "ECP5" / "timing" / "speed_8" / "cells.json"
        if root and path.is_file():
            return json.loads(path.read_text())
    raise CheckError("no Trellis speed 8 timing database")


def trellis_arcs():
    cells = trellis_database()

    def longest(kinds, source, sink_prefix):
        values = [max(arc["rising"] + arc["falling"]) for kind in kinds for arc in cells[kind]
                  if arc.get("type") == "IOPath" and arc["from_pin"] == source
                  and arc["to_pin"].startswith(sink_prefix)]
        if not values:
            raise CheckError(f"Trellis database has no {source} arc for {kinds}")
        return max(values) / 1000.0

    iologic = [kind for kind in cells if kind.startswith("IOLOGIC:")]
    # nextpnr's SDF leaves out the distributed RAM write-clock-to-output arc and
    # the I/O register outputs, so those come from the database it was built from.
    return {
        "DPRAM": longest(["SDPRAME"], "WCK", "F"),
        "IOLOGIC": longest(iologic, "CLK", ""),
    }


# NETLIST
def load_netlist(path):
    design = json.loads(path.read_text())
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    top = tops[0] if tops else (list(modules.values())[0] if len(modules) == 1 else None)
    if top is None or "cells" not in top:
        raise CheckError(f"{path}: no top module with cells")
    names = collections.defaultdict(list)
    for name, net in top.get("netnames", {}).items():
        for index, bit in enumerate(net.get("bits", [])):
            if isinstance(bit, int):
                names[bit].append((net.get("hide_name", 0), len(name), name, index))
    drivers = {}
    for cell_name, cell in top["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, port)
    return top["cells"], names, drivers


GENERATED = re.compile(r"\$|_(?:LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|DPR16X4|TRELLIS_DPR16X4)_")


def best_name(names, bit):
    # Prefer a written name over one that synthesis built, then the deepest path
    candidates = sorted(names.get(bit, []), key=lambda item: (item[0], bool(GENERATED.search(item[2])), -item[2].count("."), item[1]))
    if not candidates:
        return None, None
    _, _, name, index = candidates[0]
    return name, index


def aliases(names, bit):
    return [last_component(name) for _, _, name, _ in names.get(bit, [])]


def last_component(name):
    name = re.sub(r"\[\d+\]$", "", name)
    return re.split(r"[./]", name)[-1]


def clock_domains(cells, names, drivers):
    """Map every clock-pin bit to its domain name, and list clocks made in fabric."""
    domains, fabric = {}, []
    for cell_name, cell in cells.items():
        for pin in CLOCK_PINS.get(cell["type"], ()):
            bits = cell["connections"].get(pin, [])
            if not bits or not isinstance(bits[0], int) or bits[0] in domains:
                continue
            bit = bits[0]
            label, _ = best_name(names, bit)
            trace = bit
            while trace in drivers and cells[drivers[trace][0]]["type"] == "DCCA":
                trace = cells[drivers[trace][0]]["connections"]["CLKI"][0]
            root = drivers.get(trace)
            if root is None or cells[root[0]]["type"] not in ("EHXPLLL", "TRELLIS_IO"):
                fabric.append((label, root[0] if root else "(undriven)", cell_name))
            root_label, _ = best_name(names, trace)
            domains[bit] = clock_name(label or root_label or f"bit{bit}")
    return domains, fabric


# CROSSINGS
def analyse(run, work, bounds_out):
    routed = run / "routed.json"
    report = run / "report.json"
    for path in (routed, report):
        if not path.is_file():
            raise CheckError(f"{path} missing")
    # A run whose log is being rewritten by a new place and route is not checked
    try:
        hold_result(run / "nextpnr.log")
    except LogError as error:
        raise CheckError(f"incomplete run ({error})")
    if (run / "nextpnr.log").stat().st_mtime > routed.stat().st_mtime + 600:
        raise CheckError(f"{run / 'nextpnr.log'} is newer than {routed.name}, so another run is under way")

    cells, names, drivers = load_netlist(routed)
    domains, fabric = clock_domains(cells, names, drivers)
    try:
        report_data = json.loads(report.read_text())
        fmax = report_data["fmax"]
        periods_mhz = {clock_name(net): float(figures["constraint"]) for net, figures in fmax.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{report}: no usable fmax section ({error})")
    # A clock with no path inside its own domain has no fmax entry, so the
    # constraints that nextpnr logged fill the gap.
    log = run / "nextpnr.log"
    if log.is_file():
        for match in LOG_CONSTRAINT.finditer(log.read_text(errors="replace")):
            periods_mhz.setdefault(clock_name(match.group(1) or match.group(3)), float(match.group(2)))

    def period(domain):
        clock = match_expected(domain, periods_mhz) or match_expected(domain, TARGETS)
        if clock is None:
            raise CheckError(f"no period known for clock {domain}")
        # The specification's target is used where it is tighter than the constraint
        target = TARGETS.get(match_expected(domain, TARGETS) or "", 0.0)
        return 1000.0 / max(periods_mhz.get(clock, 0.0), target)

    wires, arcs, checks = read_sdf(ensure_sdf(run, work))
    fallback = trellis_arcs()

    # The SDF must give the routed delay of every net on nextpnr's own critical paths
    compared = 0
    for entry in report_data.get("critical_paths", []):
        for step in entry.get("path", []):
            if step.get("type") != "routing":
                continue
            sink = (step["to"]["cell"], step["to"]["port"])
            if sink not in wires:
                raise CheckError(f"SDF has no route to {sink[0]}/{sink[1]}")
            # The reloaded design times a few routes up to about 20 ps apart from the run
            # (0.148 against 0.130 ns into a reset synchronizer), far inside every bound here.
            if abs(wires[sink][1] - step["delay"]) > SDF_TOLERANCE_NS:
                raise CheckError(f"SDF route to {sink[0]}/{sink[1]} is {wires[sink][1]:.3f} ns, "
                                 f"the report {step['delay']:.3f} ns")
            compared += 1
    if not compared:
        raise CheckError(f"{report} has no routed path to compare the SDF with")

    # Every register output with its clock and clock-to-output delay.
    def cell_clock(cell_name, pin):
        bits = cells[cell_name]["connections"].get(pin, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return domains.get(bits[0])

    launch = {}
    for (instance, output), inputs in arcs.items():
        if instance not in cells:
            raise CheckError(f"SDF instance {instance} is not in {routed.name}")
        kind = cells[instance]["type"]
        for source, delay in inputs:
            if source in CLOCK_PINS.get(kind, ()):
                launch[(instance, output)] = (cell_clock(instance, source), delay)
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            for output in ("F", "OFX"):
                if cell["connections"].get(output):
                    launch[(cell_name, output)] = (cell_clock(cell_name, "WCK"), fallback["DPRAM"])
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            for output, bits in cell["connections"].items():
                if output.startswith("RXDATA") and bits:
                    launch[(cell_name, output)] = (cell_clock(cell_name, "CLK"), fallback["IOLOGIC"])

    # A buffer that nextpnr made for a top-level port carries the port bit's name. One
    # instantiated inside a unit is named after the port bit of its pad.
    def pad_name(cell_name):
        if cell_name.endswith("$tr_io"):
            return cell_name[:-len("$tr_io")]
        bits = cells[cell_name]["connections"].get("B", [])
        ports = [name for _, _, name, _ in names.get(bits[0], []) if "." not in name] \
            if bits and isinstance(bits[0], int) else []
        return min(ports, key=len) if ports else cell_name

    # Pins launch too, so that the routes between pad and first register can be listed
    for cell_name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("O"):
            launch[(cell_name, "O")] = ("pin " + pad_name(cell_name), 0.0)

    # Longest arrival of each launching register at each pin, with the logic depth.
    sys.setrecursionlimit(100000)
    memo = {}

    def arrivals(pin):
        if pin in memo:
            return memo[pin]
        memo[pin] = {}
        result = {}
        instance, port = pin
        kind = cells.get(instance, {}).get("type")
        direction = cells.get(instance, {}).get("port_directions", {}).get(port)
        if direction == "output":
            if pin in launch:
                domain, delay = launch[pin]
                result[instance] = (domain, delay, 0)
            for source, delay in arcs.get(pin, []):
                if source in CLOCK_PINS.get(kind, ()):
                    continue
                for start, (domain, arrival, depth) in arrivals((instance, source)).items():
                    value = (domain, arrival + delay, depth + 1)
                    if start not in result or result[start][1] < value[1]:
                        result[start] = value
        elif pin in wires:
            source, delay = wires[pin]
            for start, (domain, arrival, depth) in arrivals(source).items():
                result[start] = (domain, arrival + delay, depth)
        memo[pin] = result
        return result

    widths = {}
    for bit, entries in names.items():
        for _, _, name, index in entries:
            widths[name] = max(widths.get(name, 0), index + 1)

    def register_name(cell_name, output):
        # Yosys names a flip-flop after its register (<register>_TRELLIS_FF_Q<_n>), which
        # survives where the register's own net was merged into a port name.
        register = re.sub(r"_TRELLIS_FF_Q(?:_\d+)?$", "", cell_name)
        found = {last_component(register)}
        source = cells[cell_name].get("attributes", {}).get("src", "")
        if "reset_sync.sv:" in source:
            found.add("chain")
        bits = cells[cell_name]["connections"].get(output, [])
        if bits and isinstance(bits[0], int):
            found |= set(aliases(names, bits[0]))
            name, index = best_name(names, bits[0])
            if name is not None and not GENERATED.search(name):
                return name + (f"[{index}]" if widths.get(name, 1) > 1 else ""), found
        return register, found

    def io_type(cell_name):
        cell = cells[cell_name]
        mode = cell.get("parameters", {}).get("MODE", "")
        return cell["type"] + (f" {mode}" if cell["type"] in ("IOLOGIC", "SIOLOGIC") else "")

    # The routed netlist names a bus bit by bit, so its width comes from the indexed names
    bus_widths = dict(widths)
    for name in widths:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bus_widths[match[1]] = max(bus_widths.get(match[1], 0), int(match[2]) + 1)

    def sync_bits_kind(capture_name):
        """Kind of a sync_bits capture, with a problem if a bus is in neither table."""
        match = SYNC_BITS_INSTANCE.search(capture_name)
        instance = match[1] if match else capture_name
        width = bus_widths.get(re.sub(r"\[\d+\]$", "", capture_name), 1)
        if instance in GRAY_CODES:
            return "synchronizer (sync_bits gray code)", None
        if instance in LEVEL_BITS:
            return "synchronizer (sync_bits level bits)", None
        if width > 1:
            return "synchronizer (sync_bits unlisted)", \
                f"{width}-bit sync_bits {instance} is listed neither as a gray code nor as level bits"
        return "synchronizer (sync_bits)", None

    crossings, failures, inputs = [], [], []
    for (instance, pin), (clock_pin, setup) in sorted(checks.items()):
        capture_domain = cell_clock(instance, clock_pin)
        if capture_domain is None:
            continue
        capture_sync_bits = cells[instance]["type"] == "TRELLIS_FF" and pin not in RESET_PINS \
            and "meta" in register_name(instance, "Q")[1]
        for start, (launch_domain, arrival, depth) in arrivals((instance, pin)).items():
            if launch_domain is None:
                continue
            # A sync_bits input from a pin or from its own clock is listed too, so that every
            # bus it carries is named. The reset-seen flags are of the second sort, because
            # a reset synchronizer output falls at once.
            if capture_sync_bits and (launch_domain == capture_domain or launch_domain.startswith("pin ")):
                capture_name = register_name(instance, "Q")[0]
                kind, problem = sync_bits_kind(capture_name)
                own_clock = launch_domain == capture_domain
                entry = {
                    "launch": register_name(start, "Q")[0] if own_clock else launch_domain[4:],
                    "launch_clock": launch_domain if own_clock else "pin",
                    "capture": capture_name,
                    "capture_pin": pin,
                    "capture_clock": capture_domain,
                    "delay": round(arrival + setup, 3),
                    "logic_levels": depth,
                    "kind": kind,
                    "bound": round(period(capture_domain), 3) if own_clock else None,
                }
                if problem:
                    entry["problem"] = problem
                    failures.append(entry)
                crossings.append(entry)
            if launch_domain == capture_domain:
                continue
            if launch_domain.startswith("pin "):
                inputs.append({"pin": launch_domain[4:], "register": instance, "register_pin": pin,
                               "type": io_type(instance), "clock": capture_domain,
                               "delay": round(arrival, 3), "setup": round(setup, 3), "logic_levels": depth})
                continue
            kind = cells[start]["type"]
            if kind == "TRELLIS_FF":
                launch_name, launch_regs = register_name(start, "Q")
            elif cells[start].get("parameters", {}).get("MODE") == "DPRAM":
                # Yosys names distributed RAM cells <memory>.<row>.<column>$DPRAM_COMB<n>
                launch_name = re.sub(r"\$DPRAM_COMB\d*$", "", start)
                launch_regs = {last_component(re.sub(r"(\.\d+)+$", "", launch_name))}
            else:
                launch_name, launch_regs = start, set()
            if cells[instance]["type"] == "TRELLIS_FF":
                capture_name, capture_regs = register_name(instance, "Q")
            else:
                capture_name, capture_regs = instance, set()
            delay = arrival + setup
            synchronizer = sorted(capture_regs & set(SYNCHRONIZERS))
            held = sorted(launch_regs & set(HELD))
            entry = {
                "launch": launch_name,
                "launch_clock": launch_domain,
                "capture": capture_name,
                "capture_pin": pin,
                "capture_clock": capture_domain,
                "delay": round(delay, 3),
                "logic_levels": depth,
            }
            if pin in RESET_PINS and "chain" in capture_regs:
                entry["kind"] = "reset synchronizer"
                entry["bound"] = min(period(launch_domain), period(capture_domain))
            elif synchronizer and pin not in RESET_PINS:
                entry["kind"] = f"synchronizer ({SYNCHRONIZERS[synchronizer[0]]})"
                entry["bound"] = min(period(launch_domain), period(capture_domain))
                if synchronizer[0] == "meta":
                    entry["kind"], problem = sync_bits_kind(capture_name)
                    if problem:
                        entry["problem"] = problem
                if depth:
                    entry["problem"] = f"{depth} logic level(s) before the synchronizer"
            elif held:
                entry["kind"] = f"held data ({HELD[held[0]]})"
                entry["bound"] = 2 * period(capture_domain)
            else:
                entry["kind"] = "UNSYNCHRONIZED"
                entry["bound"] = None
                entry["problem"] = "capture is no synchronizer and launch is no held register"
            if entry["bound"] is not None:
                entry["bound"] = round(entry["bound"], 3)
                if delay > entry["bound"]:
                    entry.setdefault("problem", f"{delay:.2f} ns exceeds the {entry['bound']:.2f} ns bound")
            crossings.append(entry)
            if "problem" in entry:
                failures.append(entry)

    # No crossing path that nextpnr itself timed may be longer than the worst one found here
    found = collections.defaultdict(float)
    for entry in crossings:
        key = (entry["launch_clock"], entry["capture_clock"])
        found[key] = max(found[key], entry["delay"])
    for entry in report_data.get("critical_paths", []):
        launch_clock = clock_name(entry.get("from", "").split(" ")[-1])
        capture_clock = clock_name(entry.get("to", "").split(" ")[-1])
        if "<async>" in (launch_clock, capture_clock) or launch_clock == capture_clock:
            continue
        # Clock offset steps are left out, because the SDF figures start at the launching clock pin
        total = sum(step.get("delay", 0.0) for step in entry.get("path", [])
                    if step.get("type") not in ("clk-to-clk", "clk-skew"))
        if not fabric and found[(launch_clock, capture_clock)] < total - 0.01:
            raise CheckError(f"nextpnr times a {launch_clock} to {capture_clock} path of {total:.2f} ns, "
                             f"longer than any crossing found ({found[(launch_clock, capture_clock)]:.2f} ns)")

    for label, root, cell_name in fabric:
        failures.append({"kind": "FABRIC CLOCK", "launch": root, "capture": cell_name, "launch_clock": label,
                         "capture_clock": label, "delay": 0.0, "problem": "clock pin driven from fabric logic"})

    outputs = []
    for cell_name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        for pin in ("I", "T"):
            if not cell["connections"].get(pin) or (cell_name, pin) not in wires:
                continue
            for start, (domain, arrival, depth) in arrivals((cell_name, pin)).items():
                if domain and not domain.startswith("pin "):
                    outputs.append({"pin": pad_name(cell_name), "cell": cell_name, "pad_input": pin,
                                    "register": start, "type": io_type(start), "clock": domain,
                                    "delay": round(arrival, 3), "logic_levels": depth})

    # I/O registers sit on dedicated wires beside their pad
    for cell_name, cell in cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        clock = cell_clock(cell_name, "CLK")
        if (cell_name, "PADDI") in wires:
            source, delay = wires[(cell_name, "PADDI")]
            inputs.append({"pin": pad_name(source[0]), "register": cell_name, "register_pin": "PADDI",
                           "type": io_type(cell_name), "clock": clock, "delay": round(delay, 3),
                           "setup": None, "logic_levels": 0})
        # The data output and the tristate register's enable (IOLTO)
        for sink, (source, delay) in wires.items():
            if source[0] == cell_name and source[1] in ("IOLDO", "IOLTO"):
                outputs.append({"pin": pad_name(sink[0]), "cell": sink[0], "pad_input": source[1],
                                "register": cell_name, "type": io_type(cell_name), "clock": clock,
                                "delay": round(delay, 3), "logic_levels": 0})

    registered = {entry["pin"] for entry in inputs + outputs if entry["type"].startswith(("IOLOGIC", "SIOLOGIC"))}
    for cell_name, cell in cells.items():
        pin = pad_name(cell_name) if cell["type"] == "TRELLIS_IO" else cell_name
        if cell["type"] == "TRELLIS_IO" and IO_REGISTER_PINS.match(pin) and pin not in registered:
            failures.append({"kind": "I/O REGISTER", "launch": pin, "capture": pin, "launch_clock": "pin",
                             "capture_clock": "pin", "delay": 0.0,
                             "problem": "no I/O register beside the pad, so its interface budget does not hold"})
    for entry in inputs + outputs:
        if IO_REGISTER_PINS.match(entry["pin"]) and not entry["type"].startswith("IOLOGIC"):
            failures.append({"kind": "I/O REGISTER", "launch": entry["pin"], "capture": entry["register"],
                             "launch_clock": "pin", "capture_clock": entry["clock"], "delay": entry["delay"],
                             "problem": "reaches a fabric register instead of its I/O register"})

    if bounds_out:
        bounds_out.parent.mkdir(parents=True, exist_ok=True)
        bounds_out.write_text(json.dumps(crossings, indent=1) + "\n")
        (bounds_out.parent / "io.json").write_text(json.dumps({"inputs": inputs, "outputs": outputs}, indent=1) + "\n")
    return crossings, failures


def summarize(run, crossings, failures):
    groups = collections.OrderedDict()
    for entry in sorted(crossings, key=lambda item: (item["launch_clock"], item["capture_clock"], item["kind"])):
        key = (entry["launch_clock"], entry["capture_clock"], entry["kind"])
        group = groups.setdefault(key, {"pairs": 0, "worst": None, "bound": entry["bound"]})
        group["pairs"] += 1
        if group["worst"] is None or entry["delay"] > group["worst"]["delay"]:
            group["worst"] = entry
    print(f"{run}: {len(crossings)} crossing register pairs")
    print(f"  {'launch clock':14s} {'capture clock':14s} {'kind':36s} {'pairs':>6s} {'worst ns':>9s} {'bound ns':>9s}")
    for (launch, capture, kind), group in groups.items():
        bound = f"{group['bound']:.2f}" if group["bound"] is not None else "-"
        print(f"  {launch:14s} {capture:14s} {kind:36s} {group['pairs']:6d} {group['worst']['delay']:9.2f} {bound:>9s}")
    for entry in failures:
        print(f"  FAIL {entry['kind']}: {entry['launch']} ({entry['launch_clock']}) -> "
              f"{entry['capture']} ({entry['capture_clock']}), {entry['delay']:.2f} ns, {entry['problem']}")


def summarize_io(work):
    listing = json.loads((work / "io.json").read_text())
    groups = collections.defaultdict(list)
    for entry in listing["inputs"]:
        groups[("in", re.sub(r"\[\d+\]", "[]", entry["pin"]), entry["type"], entry["clock"],
                entry["register_pin"])].append(entry["delay"])
    for entry in listing["outputs"]:
        groups[("out", re.sub(r"\[\d+\]", "[]", entry["pin"]), entry["type"], entry["clock"],
                entry["pad_input"])].append(entry["delay"])
    print(f"  {'dir':3s} {'pins':16s} {'register':24s} {'clock':13s} {'pin':6s} {'paths':>5s} {'min ns':>7s} {'max ns':>7s}")
    for (direction, pin, kind, clock, port), delays in sorted(groups.items()):
        print(f"  {direction:3s} {pin:16s} {kind:24s} {clock:13s} {port:6s} {len(delays):5d} "
              f"{min(delays):7.2f} {max(delays):7.2f}")


def write_list(path, run, crossings):
    groups = {}
    for entry in crossings:
        launch = re.sub(r"\[\d+\]$", "", entry["launch"])
        capture = re.sub(r"\[\d+\]$", "", entry["capture"])
        key = (entry["launch_clock"], entry["capture_clock"], entry["kind"], launch, capture)
        group = groups.setdefault(key, [0, 0.0, entry["bound"]])
        group[0] += 1
        group[1] = max(group[1], entry["delay"])
    lines = [f"# Generated by flow/crossings.py --list from {run}. Do not edit.",
             "# launch clock, capture clock, kind, launch register, capture register, pairs, worst ns, bound ns"]
    for key, (pairs, delay, bound) in sorted(groups.items()):
        bound_text = f"{bound:.2f}" if bound is not None else "-"
        lines.append("\t".join(list(key) + [str(pairs), f"{delay:.2f}", bound_text]))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="List and bound every clock crossing of routed runs")
    parser.add_argument("runs", nargs="+", help="run folders with routed.json and report.json")
    parser.add_argument("--work", default="build/crossings", help="folder for the SDF and the crossing lists")
    parser.add_argument("--list", help="write the crossings grouped by register to this file (one run only)")
    parser.add_argument("--io", action="store_true", help="also list the routes between pins and their first registers")
    args = parser.parse_args()
    if args.list and len(args.runs) != 1:
        parser.error("--list takes exactly one run")

    failed = 0
    for run in args.runs:
        path = pathlib.Path(run)
        work = pathlib.Path(args.work) / path.name
        try:
            crossings, failures = analyse(path, work, work / "crossings.json")
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"{run}: crossings UNKNOWN, {error}")
            failed += 1
            continue
        summarize(run, crossings, failures)
        if args.list:
            write_list(pathlib.Path(args.list), path.name, crossings)
        if args.io:
            summarize_io(work)
        if not crossings:
            print(f"{run}: no crossing found, which this design cannot have")
            failed += 1
        elif failures:
            failed += 1
    if failed:
        sys.exit(f"crossings: {failed} of {len(args.runs)} run(s) failed or could not be checked")
    print(f"crossings: every crossing synchronized or held and within its bound in {len(args.runs)} run(s)")


if __name__ == "__main__":
    main()
