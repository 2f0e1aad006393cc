#!/usr/bin/env python3
"""SRAM read after write: the routed DQ output enable of each run against its bound."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from crossings import CheckError, analyse, load_netlist, trellis_database  # noqa: E402

BOUND_NS = 7.5          # interface document, Data bus turnaround, at the SRAM pins

PORT = "sram_dq"
WIDTH = 36
CLOCK = "core_clk"


def largest_arc(database, kind, source, sink):
    arcs = [max(arc["rising"] + arc["falling"]) for arc in database.get(kind, [])
            if arc.get("type") == "IOPath" and arc.get("from_pin") == source and arc.get("to_pin") == sink]
    if not arcs:
        raise CheckError(f"Trellis database has no {source} to {sink} arc for {kind}")
    return max(arcs) / 1000.0


def pads_of_port(cells, names):
    """Every buffer cell whose pad is a bit of the port, by bit index."""
    pads = {}
    for cell_name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        bits = cell["connections"].get("B", [])
        if not bits or not isinstance(bits[0], int):
            continue
        for _, _, name, index in names.get(bits[0], []):
            if name == PORT or re.fullmatch(re.escape(PORT) + r"\[\d+\]", name):
                position = index if name == PORT else int(name[len(PORT) + 1:-1])
                pads[position] = cell_name
    return pads


def check_run(run, work, database):
    cells, names, _ = load_netlist(run / "routed.json")
    pads = pads_of_port(cells, names)
    if sorted(pads) != list(range(WIDTH)):
        raise CheckError(f"{len(pads)} buffers found on {PORT}, expected {WIDTH}")
    analyse(run, work, work / "crossings.json")
    outputs = json.loads((work / "io.json").read_text())["outputs"]

    # nextpnr's SDF has no clock to output arc for a register in the I/O logic, so the tristate
    # register's comes from the database, as does the buffer, which nextpnr does not time. No
    # clock skew is added against the SRAM clock's output register, which is in I/O logic too.
    tsreg = largest_arc(database, "IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
    rows = []
    for index in range(WIDTH):
        pad = pads[index]
        io_type = cells[pad].get("attributes", {}).get("IO_TYPE")
        if not io_type:
            raise CheckError(f"{pad} has no IO_TYPE")
        buffer = largest_arc(database, f"PIO:IOTYPE={io_type}", "PADDT", "PAD")
        enables = [entry for entry in outputs
                   if entry.get("cell") == pad and entry["pad_input"] in ("T", "IOLTO")]
        if not enables:
            raise CheckError(f"{PORT}[{index}]: no register reaches the enable of {pad}")
        for entry in enables:
            if entry["clock"] != CLOCK:
                raise CheckError(f"{PORT}[{index}]: enable launched in {entry['clock']}, not {CLOCK}")
            in_io = entry["type"].startswith(("IOLOGIC", "SIOLOGIC"))
            if in_io and entry["pad_input"] != "IOLTO":
                raise CheckError(f"{PORT}[{index}]: I/O logic {entry['register']} reaches {entry['pad_input']}")

            # A register on the falling edge releases DQ half a period later, which is not timed here
            register_cell = cells.get(entry["register"], {})
            kind = register_cell.get("type")
            if kind not in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
                raise CheckError(f"{PORT}[{index}]: enable launched from a {kind} ({entry['register']})")
            clock_mux = register_cell.get("parameters", {}).get("CLKOMUX" if in_io else "CLKMUX", "CLK")
            if clock_mux != "CLK":
                raise CheckError(f"{PORT}[{index}]: enable register {entry['register']} takes its clock "
                                 f"through {clock_mux}, not on the rising edge of {CLOCK}")
            register = tsreg if in_io else 0.0
            rows.append({"bit": index, "register": entry["register"], "kind": entry["type"],
                         "clock_to_out": register, "route": entry["delay"], "buffer": buffer,
                         "t_oe": round(register + entry["delay"] + buffer, 3)})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="run folders with routed.json and report.json")
    parser.add_argument("--work", default="build/crossings", help="folder for the SDF and the crossing lists")
    parser.add_argument("--out", help="write the figures of each DQ bit to this file (one run only)")
    args = parser.parse_args()
    if args.out and len(args.runs) != 1:
        parser.error("--out takes exactly one run")

    failed = 0
    try:
        database = trellis_database()
    except CheckError as error:
        sys.exit(f"turnaround: UNKNOWN, {error}")
    for run in args.runs:
        path = pathlib.Path(run)
        try:
            rows = check_run(path, pathlib.Path(args.work) / path.name, database)
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"{run}: turnaround UNKNOWN, {error}")
            failed += 1
            continue
        worst = max(rows, key=lambda row: row["t_oe"])
        routes = [row["route"] for row in rows]
        kinds = sorted({row["kind"] for row in rows})
        verdict = "met" if worst["t_oe"] < BOUND_NS else "MISSED"
        register = (f"register {worst['clock_to_out']:.2f} ns, route" if worst["clock_to_out"]
                    else "register and route")
        print(f"{run}: DQ enable from {', '.join(kinds)}; {register} {min(routes):.2f} to {max(routes):.2f} ns, "
              f"buffer {worst['buffer']:.2f} ns; "
              f"t_oe {worst['t_oe']:.3f} ns ({PORT}[{worst['bit']}]) against below {BOUND_NS:.2f} ns: {verdict}")
        if args.out:
            lines = [f"# Generated by flow/turnaround.py from {path.name}. Do not edit.",
                     "# A fabric register's clock to out is counted in its route.",
                     "# bit, enable register, kind, clock to out ns, route ns, buffer ns, t_oe ns"]
            lines += [f"{row['bit']}\t{row['register']}\t{row['kind']}\t{row['clock_to_out']:.3f}\t"
                      f"{row['route']:.3f}\t{row['buffer']:.3f}\t{row['t_oe']:.3f}" for row in rows]
            pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
        if verdict != "met":
            failed += 1
    if failed:
        sys.exit(f"turnaround: {failed} of {len(args.runs)} run(s) missed t_oe below {BOUND_NS} ns "
                 "or could not be checked")
    print(f"turnaround: t_oe below {BOUND_NS} ns in {len(args.runs)} run(s)")


if __name__ == "__main__":
    main()
