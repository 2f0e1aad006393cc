#!/usr/bin/env python3

import collections
import json
import pathlib
import re
import shutil
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from test_checks import BUILD, ROOT, build_probe, doctored, run  # noqa: E402

DATABASE = pathlib.Path("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
SOURCES = ["rtl/mac/ddr_in.sv", "rtl/mac/ddr_out.sv", "rtl/sram/sram_dq_cell.sv", "flow/probes/turnaround_probe.sv"]
PROBES = {"turnaround_cells": "-G FABRIC=0", "turnaround_fabric": "-G FABRIC=1",
          "turnaround_other_clock": "-G FABRIC=1 -G OTHER_CLOCK=1"}
BOUND_NS = 7.5          # interface document, Data bus turnaround
WORK = BUILD / "turnaround_work"
COLUMNS = {"bit": "bit", "kind": "kind", "clock_to_out": "clock to out ns", "route": "route ns",
           "buffer": "buffer ns", "t_oe": "t_oe ns"}


def database_arc(kind, source, sink):
    arcs = [value for arc in json.loads(DATABASE.read_text())[kind] if arc.get("type") == "IOPath"
            and arc["from_pin"] == source and arc["to_pin"] == sink for value in arc["rising"] + arc["falling"]]
    if not arcs:
        raise AssertionError(f"{DATABASE} has no {source} to {sink} arc for {kind}")
    return max(arcs)


# SDF READING
# The test walks the SDF on its own, so the check's figures are compared with a second reading.
WIRE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (\([\d.:]+\)) (\([\d.:]+\))\)\s*$")
ARC = re.compile(r"^\s*\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) (\([\d.:]+\)) (\([\d.:]+\))\)\s*$")


def pin(text):
    cell, port = re.sub(r"\\(.)", r"\1", text).rsplit("/", 1)
    return cell, port


def slowest_ps(*triples):
    return max(float(value) for triple in triples for value in re.findall(r"[\d.]+", triple))


def read_sdf(text):
    wires, arcs, instance = {}, collections.defaultdict(list), None
    for line in text.splitlines():
        match = re.match(r"^\s*\(INSTANCE (.*)\)\s*$", line)
        if match:
            instance = re.sub(r"\\(.)", r"\1", match[1])
            continue
        match = WIRE.match(line)
        if match:
            wires[pin(match[2])] = (pin(match[1]), slowest_ps(match[3], match[4]))
            continue
        match = ARC.match(line)
        if match:
            arcs[(instance, match[2])].append((match[1], slowest_ps(match[3], match[4])))
    return wires, arcs


def arrival_ps(wires, arcs, sink):
    """Latest arrival at an input pin from the clock pin of the register that launches it."""
    source, wire = wires[sink]
    inputs = arcs.get(source, [])
    clocked = [delay for start, delay in inputs if start.startswith("(") or start in ("CLK", "WCK")]
    if clocked:
        return wire + max(clocked)
    paths = [delay + arrival_ps(wires, arcs, (source[0], start)) for start, delay in inputs
             if (source[0], start) in wires]
    if not paths:
        raise AssertionError(f"no register found behind {sink[0]}/{sink[1]}")
    return wire + max(paths)


def set_wires(text, sinks, rise, fall=None):
    lines, found = [], set()
    for line in text.splitlines(keepends=True):
        match = WIRE.match(line)
        if match and pin(match[2]) in sinks:
            found.add(pin(match[2]))
            line = f"{line[: match.start(3)]}{rise} {fall or rise})\n"
        lines.append(line)
    if found != sinks:
        raise AssertionError(f"no route in the SDF to {sorted(sinks - found)}")
    return "".join(lines)


def read_rows(path):
    # Columns are found by the names in the file's own header line
    lines = path.read_text().splitlines()
    header = next(line[1:].strip().split(", ") for line in lines if line.startswith("# bit,"))
    columns = {key: header.index(title) for key, title in COLUMNS.items()}
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    return [{key: (row[index] if key == "kind" else int(row[index]) if key == "bit" else float(row[index]))
             for key, index in columns.items()} for row in rows]


def printed_t_oe(text):
    figures = re.findall(r"t_oe ([\d.]+) ns", text)
    if len(figures) != 1:
        raise AssertionError(f"expected one t_oe figure in:\n{text}")
    return float(figures[0])


class Turnaround(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        shutil.rmtree(WORK, ignore_errors=True)
        for name in PROBES:
            shutil.rmtree(BUILD / name, ignore_errors=True)

        # The probe takes its DQ pins from the engine's own pin file
        BUILD.mkdir(parents=True, exist_ok=True)
        dq_lines = [line for line in (ROOT / "constraints/enping.lpf").read_text().splitlines()
                    if re.search(r'"sram_dq\[\d+\]"', line)]
        if len(dq_lines) != 72:
            raise AssertionError(f"expected a site and an I/O type for each of 36 DQ pins, found {len(dq_lines)} lines")
        lpf = BUILD / "turnaround_probe.lpf"
        lpf.write_text("\n".join(dq_lines) + "\n" + (ROOT / "flow/probes/turnaround_probe.lpf").read_text())
        cls.runs = {name: build_probe(name, "turnaround_probe", SOURCES, str(lpf), parameters)
                    for name, parameters in PROBES.items()}

        cls.tsreg_ps = database_arc("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
        cls.buffer_ps = database_arc("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")

        cls.cells = cls.check_with_rows("turnaround_cells")
        cls.fabric = cls.check_with_rows("turnaround_fabric")

    @classmethod
    def check(cls, *runs):
        return run([sys.executable, "flow/turnaround.py", "--work", str(WORK), *map(str, runs)])

    @classmethod
    def check_with_rows(cls, name):
        out = BUILD / f"{name}.txt"
        out.unlink(missing_ok=True)
        result = run([sys.executable, "flow/turnaround.py", "--work", str(WORK), "--out", str(out),
                      str(cls.runs[name])])
        rows = read_rows(out) if out.is_file() else []
        sdf_path = WORK / name / "routed.sdf"
        sdf = sdf_path.read_text() if sdf_path.is_file() else ""
        return result, rows, sdf

    def pads(self, name):
        design = json.loads((self.runs[name] / "routed.json").read_text())
        module = next(iter(design["modules"].values()))
        bits = {}
        for net, entry in module["netnames"].items():
            match = re.fullmatch(r"sram_dq\[(\d+)\]", net)
            if match:
                bits[entry["bits"][0]] = int(match[1])
        return {bits[cell["connections"]["B"][0]]: cell_name for cell_name, cell in module["cells"].items()
                if cell["type"] == "TRELLIS_IO" and cell["connections"]["B"][0] in bits}

    def reported_sinks(self, name):
        report = json.loads((self.runs[name] / "report.json").read_text())
        return {(step["to"]["cell"], step["to"]["port"]) for entry in report["critical_paths"]
                for step in entry["path"] if step["type"] == "routing"}

    def with_sdf(self, source, name, edit):
        # The SDF in the run folder is newer than its routed.json, so the check reads it
        target = doctored(self.runs[source], name)
        sdf = {"turnaround_cells": self.cells, "turnaround_fabric": self.fabric}[source][2]
        self.assertTrue(sdf, f"the check wrote no SDF for {source}")
        edited = edit(sdf)
        self.assertNotEqual(edited, sdf)
        (target / "routed.sdf").write_text(edited)
        return target

    def with_netlist(self, source, name, edit):
        target = doctored(self.runs[source], name)
        design = json.loads((target / "routed.json").read_text())
        edit(next(iter(design["modules"].values())))
        (target / "routed.json").write_text(json.dumps(design))
        return target

    def assertCannotCheck(self, result, *words):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("UNKNOWN", result.stdout)
        self.assertNotRegex(result.stdout, r": met\b")
        for word in words:
            self.assertIn(word, result.stdout)

    # ENABLES FROM THE PIN CELLS
    def test_tristate_registers_pass_with_database_figures(self):
        result, rows, sdf = self.cells
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r": met\b")
        self.assertEqual(len(rows), 36)
        wires, _ = read_sdf(sdf)
        pads = self.pads("turnaround_cells")
        for row in rows:
            with self.subTest(bit=row["bit"]):
                route_ps = wires[(pads[row["bit"]], "IOLTO")][1]
                self.assertRegex(row["kind"], r"^S?IOLOGIC\b")
                self.assertLess(route_ps, 200)
                self.assertAlmostEqual(row["clock_to_out"], self.tsreg_ps / 1000, places=3)
                self.assertAlmostEqual(row["route"], route_ps / 1000, places=3)
                self.assertAlmostEqual(row["buffer"], self.buffer_ps / 1000, places=3)
                self.assertAlmostEqual(row["t_oe"], (self.tsreg_ps + route_ps + self.buffer_ps) / 1000, places=3)
        worst = max(row["t_oe"] for row in rows)
        self.assertAlmostEqual(printed_t_oe(result.stdout), worst, delta=0.005)

    def test_out_writes_every_bit_once(self):
        for name, (_, rows, _) in (("cells", self.cells), ("fabric", self.fabric)):
            with self.subTest(probe=name):
                self.assertEqual(sorted(row["bit"] for row in rows), list(range(36)))

    def test_bound_is_exclusive(self):
        # One enable route set so that t_oe of its bit is exactly the bound, then 1 ps below it
        sink = (self.pads("turnaround_cells")[17], "IOLTO")
        route_ps = round(BOUND_NS * 1000 - self.tsreg_ps - self.buffer_ps)
        for name, delay, verdict in (("turnaround_at_bound", route_ps, "MISSED"),
                                     ("turnaround_below_bound", route_ps - 1, "met")):
            with self.subTest(route_ps=delay):
                target = self.with_sdf("turnaround_cells", name,
                                       lambda text: set_wires(text, {sink}, f"({delay}:{delay}:{delay})"))
                result = self.check(target)
                self.assertIn("(sram_dq[17])", result.stdout)
                self.assertRegex(result.stdout, rf": {verdict}\b")
                self.assertEqual(result.returncode != 0, verdict == "MISSED", result.stdout + result.stderr)

    def test_buffer_figure_follows_io_type(self):
        pads = self.pads("turnaround_cells")
        target = self.with_netlist("turnaround_cells", "turnaround_lvcmos25",
                                   lambda module: module["cells"][pads[4]]["attributes"].update(IO_TYPE="LVCMOS25"))
        out = BUILD / "turnaround_lvcmos25.txt"
        result = run([sys.executable, "flow/turnaround.py", "--work", str(WORK), "--out", str(out), str(target)])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        buffers = {row["bit"]: row["buffer"] for row in read_rows(out)}
        self.assertAlmostEqual(buffers[4], database_arc("PIO:IOTYPE=LVCMOS25", "PADDT", "PAD") / 1000, places=3)
        self.assertAlmostEqual(buffers[5], self.buffer_ps / 1000, places=3)

    # ENABLES FROM A FABRIC FLOP
    def test_fabric_enable_is_timed_along_its_route(self):
        result, rows, sdf = self.fabric
        self.assertEqual(len(rows), 36)
        wires, arcs = read_sdf(sdf)
        pads = self.pads("turnaround_fabric")
        for row in rows:
            with self.subTest(bit=row["bit"]):
                self.assertEqual(row["kind"], "TRELLIS_FF")
                route_ps = arrival_ps(wires, arcs, (pads[row["bit"]], "T"))
                self.assertAlmostEqual(row["clock_to_out"] + row["route"], route_ps / 1000, places=3)
                self.assertAlmostEqual(row["buffer"], self.buffer_ps / 1000, places=3)
                self.assertAlmostEqual(row["t_oe"], (route_ps + self.buffer_ps) / 1000, places=3)
        worst = max(row["t_oe"] for row in rows)
        self.assertAlmostEqual(printed_t_oe(result.stdout), worst, delta=0.005)
        self.assertEqual(result.returncode != 0, worst >= BOUND_NS, result.stdout + result.stderr)

    def test_lengthened_enable_route_is_missed(self):
        # Every enable route that the run's report does not time is lengthened to 6 ns at the slow
        # corner, because the check compares the SDF with the routes in the report.
        reported = self.reported_sinks("turnaround_fabric")
        pads = self.pads("turnaround_fabric")
        lengthened = {bit for bit, pad in pads.items() if (pad, "T") not in reported}
        self.assertGreater(len(lengthened), 30)
        wires, _ = read_sdf(self.fabric[2])

        def lengthen(text):
            return set_wires(text, {(pads[bit], "T") for bit in lengthened}, "(1000:2000:6000)", "(1000:2000:5800)")

        target = self.with_sdf("turnaround_fabric", "turnaround_long_route", lengthen)
        out = BUILD / "turnaround_long_route.txt"
        result = run([sys.executable, "flow/turnaround.py", "--work", str(WORK), "--out", str(out), str(target)])
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("MISSED", result.stdout)
        self.assertGreaterEqual(printed_t_oe(result.stdout), (6000 + self.buffer_ps) / 1000 - 0.005)
        before = {row["bit"]: row["t_oe"] for row in self.fabric[1]}
        for row in read_rows(out):
            with self.subTest(bit=row["bit"]):
                added = (6000 - wires[(pads[row["bit"]], "T")][1]) / 1000 if row["bit"] in lengthened else 0.0
                self.assertAlmostEqual(row["t_oe"], before[row["bit"]] + added, places=3)

    def test_falling_edge_enable_is_not_passed(self):
        # The enable flop inverts its clock, as a flop on the falling edge of core_clk does, so it
        # releases DQ half a period after the rising edge that ends the write data cycle.
        def invert(module):
            flops = [name for name, cell in module["cells"].items()
                     if cell["type"] == "TRELLIS_FF" and name.startswith("g_fabric.drive")]
            self.assertEqual(len(flops), 1, flops)
            module["cells"][flops[0]]["parameters"]["CLKMUX"] = "INV"

        result = self.check(self.with_netlist("turnaround_fabric", "turnaround_falling_edge", invert))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertNotRegex(result.stdout, r": met\b")

    def test_missed_run_fails_beside_a_met_one(self):
        reported = self.reported_sinks("turnaround_fabric")
        bit, pad = next((bit, pad) for bit, pad in sorted(self.pads("turnaround_fabric").items())
                        if (pad, "T") not in reported)
        target = self.with_sdf("turnaround_fabric", "turnaround_long_bit",
                               lambda text: set_wires(text, {(pad, "T")}, "(9000:9000:9000)"))
        result = self.check(self.runs["turnaround_cells"], target)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"turnaround_cells: .*: met\b")
        self.assertRegex(result.stdout, rf"turnaround_long_bit: .*\(sram_dq\[{bit}\]\).*: MISSED")

    # RUNS THAT CANNOT BE CHECKED
    def test_missing_files_fail(self):
        for missing in ("routed.json", "report.json", "nextpnr.log"):
            with self.subTest(missing=missing):
                target = doctored(self.runs["turnaround_cells"], "turnaround_no_" + missing.split(".")[0])
                (target / missing).unlink()
                self.assertCannotCheck(self.check(target))
        self.assertCannotCheck(self.check(BUILD / "turnaround_no_such_run"))

    def test_cut_routed_design_fails(self):
        target = doctored(self.runs["turnaround_cells"], "turnaround_cut_json")
        text = (target / "routed.json").read_text()
        (target / "routed.json").write_text(text[: len(text) // 2])
        self.assertCannotCheck(self.check(target))

    def test_fewer_dq_buffers_fail(self):
        def rename(module):
            module["netnames"]["spare_dq[35]"] = module["netnames"].pop("sram_dq[35]")

        self.assertCannotCheck(self.check(self.with_netlist("turnaround_cells", "turnaround_35_bits", rename)),
                               "sram_dq")

    def test_more_dq_buffers_fail(self):
        def rename(module):
            module["netnames"]["sram_dq[36]"] = module["netnames"].pop("seen")

        self.assertCannotCheck(self.check(self.with_netlist("turnaround_cells", "turnaround_37_bits", rename)),
                               "sram_dq")

    def test_enable_from_another_clock_fails(self):
        self.assertCannotCheck(self.check(self.runs["turnaround_other_clock"]), "dq_clk")

    def test_enable_without_route_fails(self):
        sink = (self.pads("turnaround_cells")[9], "IOLTO")

        def cut(text):
            return "".join(line for line in text.splitlines(keepends=True)
                           if not (WIRE.match(line) and pin(WIRE.match(line)[2]) == sink))

        target = self.with_sdf("turnaround_cells", "turnaround_no_route", cut)
        self.assertCannotCheck(self.check(target), "sram_dq[9]")

    def test_buffer_without_io_type_fails(self):
        pads = self.pads("turnaround_cells")
        target = self.with_netlist("turnaround_cells", "turnaround_no_io_type",
                                   lambda module: module["cells"][pads[30]]["attributes"].pop("IO_TYPE"))
        self.assertCannotCheck(self.check(target))


# KNOWN MISSES
# A test listed under flow in tests/known_misses.txt runs as an expected failure, so the target
# fails as soon as it passes and the line must go.
for line in (ROOT / "tests/known_misses.txt").read_text().splitlines():
    fields = line.split(None, 2)
    if len(fields) == 3 and fields[1] == "flow" and hasattr(Turnaround, fields[0]):
        setattr(Turnaround, fields[0], unittest.expectedFailure(getattr(Turnaround, fields[0])))


if __name__ == "__main__":
    unittest.main(verbosity=2)
