#!/usr/bin/env python3
"""Check the pin constraints against the top-level port list and the device database."""

import argparse
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 6: "left", 7: "left", 8: "bottom"}
STANDARD_BANKS = {"LVCMOS25": {2, 3, 6, 7}, "LVCMOS33": {0, 1, 8}}

# Bank 8 pins that the configuration flash keeps after configuration
CONFIG_FUNCTIONS = {"CSSPIN", "MOSI", "MISO", "D2", "D3"}

CLOCK_PORTS = {"clk_ref": 25.0, "rgmii_rxc": 125.0}

# Pins that must keep an output enable after synthesis
TRISTATE_PORTS = {"spi_miso", "mdio", "sram_dq"}


def fail(errors, message):
    errors.append(message)


def read_top_ports(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+enping_top\b.*?#\s*\(.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: port list of enping_top not found")

    ports = {}
    declaration = re.compile(r"^(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$")
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = declaration.match(item)
        if not match:
            sys.exit(f"{path}: cannot parse port '{item}'")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = (direction, None)
        else:
            ports[name] = (direction, range(int(lsb), int(msb) + 1))
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = (name, None, direction)
        else:
            for index in width:
                bits[f"{name}[{index}]"] = (name, index, direction)
    return bits


def read_lpf(path, errors):
    locate = {}
    iobuf = {}
    frequency = {}
    patterns = [
        ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+\d+)"\s*;$')),
        ("iobuf", re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')),
        ("frequency", re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;$')),
    ]
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            fail(errors, f"{path}:{number}: cannot parse '{line}'")
            continue

        name = match.group(1)
        if kind == "locate":
            locate.setdefault(name, []).append(match.group(2))
        elif kind == "iobuf":
            settings = dict(item.split("=") for item in match.group(2).split())
            iobuf.setdefault(name, []).append(settings)
        else:
            frequency.setdefault(name, []).append(float(match.group(2)))
    return locate, iobuf, frequency


def read_sites(path):
    database = json.load(open(path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    package = database["packages"][PACKAGE]
    max_row = max(location["row"] for location in package.values())
    max_col = max(location["col"] for location in package.values())

    sites = {}
    for site, location in package.items():
        entry = metadata[(location["row"], location["col"], location["pio"])]
        if location["row"] == 0:
            side = "top"
        elif location["row"] == max_row:
            side = "bottom"
        elif location["col"] == 0:
            side = "left"
        elif location["col"] == max_col:
            side = "right"
        else:
            side = None
        functions = set(entry.get("function", "").split("/")) - {""}
        sites[site] = {"bank": entry["bank"], "side": side, "functions": functions}
    return sites


def expected_side(port, index):
    if port.startswith("rgmii_"):
        width = 4 if port in ("rgmii_rxd", "rgmii_txd") else 1
        return "left" if index // width < 4 else "right"
    if port in ("mdc", "mdio", "phy_reset_n"):
        return "left" if index == 0 else "right"
    if port == "clk_ref":
        return "left"
    if port.startswith("sram_"):
        return "top"
    return "bottom"


def check_tristates(path, errors):
    module = json.load(open(path))["modules"].get("enping_top")
    if module is None:
        fail(errors, f"{path}: no enping_top module")
        return
    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "$_TBUF_":
            drivers[cell["connections"]["Y"][0]] = (name, cell["connections"]["E"][0])
        elif cell["type"] == "TRELLIS_IO":
            drivers[cell["connections"]["B"][0]] = (name, cell["connections"].get("T", ["0"])[0])
    for port in sorted(TRISTATE_PORTS):
        if port not in module["ports"]:
            fail(errors, f"{port}: not a port of the synthesized enping_top")
            continue
        for index, bit in enumerate(module["ports"][port]["bits"]):
            if bit not in drivers:
                fail(errors, f"{port}[{index}]: not driven by a tristate buffer in {path}")
            elif not isinstance(drivers[bit][1], int):
                fail(errors, f"{port}[{index}]: the enable of {drivers[bit][0]} is tied to {drivers[bit][1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("top")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--netlist", help="synthesized JSON, to check that tristate pins kept their enables")
    args = parser.parse_args()

    errors = []
    bits = port_bits(read_top_ports(args.top))
    locate, iobuf, frequency = read_lpf(args.lpf, errors)
    sites = read_sites(args.iodb)

    # CONSTRAINTS WITHOUT A PORT
    for name in sorted(set(locate) | set(iobuf)):
        if name not in bits:
            fail(errors, f"{name}: constrained but not a port bit of the top level")

    # ONE SITE AND ONE STANDARD PER BIT
    owner = {}
    for name, (port, index, _) in bits.items():
        placed = locate.get(name, [])
        buffers = iobuf.get(name, [])
        if len(placed) != 1:
            fail(errors, f"{name}: {len(placed)} LOCATE lines, expected 1")
            continue
        if len(buffers) != 1 or "IO_TYPE" not in buffers[0]:
            fail(errors, f"{name}: needs exactly one IOBUF line with IO_TYPE")
            continue

        site = placed[0]
        standard = buffers[0]["IO_TYPE"]
        if site not in sites:
            fail(errors, f"{name}: site {site} is not a {PACKAGE} I/O")
            continue
        if site in owner:
            fail(errors, f"{name}: site {site} already used by {owner[site]}")
        owner[site] = name

        # BANK AND SIDE
        info = sites[site]
        if standard not in STANDARD_BANKS:
            fail(errors, f"{name}: I/O standard {standard} has no bank rule")
        elif info["bank"] not in STANDARD_BANKS[standard]:
            fail(errors, f"{name}: {standard} not allowed in bank {info['bank']} ({site})")
        if BANK_SIDE.get(info["bank"]) != info["side"]:
            fail(errors, f"{name}: site {site} of bank {info['bank']} is not on the {BANK_SIDE.get(info['bank'])} side")
        side = expected_side(port, index)
        if info["side"] != side:
            fail(errors, f"{name}: on the {info['side']} side ({site}), expected {side}")
        if info["bank"] == 8 and info["functions"] & CONFIG_FUNCTIONS:
            fail(errors, f"{name}: site {site} is a configuration pin ({'/'.join(sorted(info['functions']))})")

        # CLOCK PINS
        if port == "rgmii_rxc" and not any(f.startswith("PCLKT") for f in info["functions"]):
            fail(errors, f"{name}: site {site} is not a PCLKT pin")
        if port == "clk_ref" and "ULC_GPLL0T_IN" not in info["functions"]:
            fail(errors, f"{name}: site {site} is not the upper-left PLL input")

    # CLOCK FREQUENCIES
    for name, (port, _, _) in bits.items():
        if port in CLOCK_PORTS and frequency.get(name) != [CLOCK_PORTS[port]]:
            fail(errors, f"{name}: needs one FREQUENCY of {CLOCK_PORTS[port]} MHz")

    # OUTPUT ENABLES
    if args.netlist:
        check_tristates(args.netlist, errors)

    for message in errors:
        print(f"check_pins: {message}")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors")
        return 1

    per_side = {}
    for site in owner:
        per_side[sites[site]["side"]] = per_side.get(sites[site]["side"], 0) + 1
    summary = ", ".join(f"{side} {count}" for side, count in sorted(per_side.items()))
    print(f"check_pins: PASS, {len(owner)} port bits placed ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
