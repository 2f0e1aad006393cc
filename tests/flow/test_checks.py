#!/usr/bin/env python3

import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "flow_tests"
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--placer", "static", "--seed", "1"]


def run(command, **options):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **options)


def build_probe(name, top, sources, lpf, parameters="", extra=()):
    out = BUILD / name
    if (out / "routed.json").is_file():
        return out
    out.mkdir(parents=True, exist_ok=True)
    script = (f"read_slang -D SYNTHESIS {parameters} {' '.join(sources)} --top {top}; "
              f"hierarchy -top {top}; synth_ecp5 -top {top} -json {out}/probe.json")
    result = run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script])
    if result.returncode:
        raise RuntimeError(f"synthesis of {name} failed:\n{result.stderr}")
    run(NEXTPNR + ["--json", str(out / "probe.json"), "--lpf", lpf, "--ignore-rel-clk", *extra,
                   "--report", str(out / "report.json"), "--detailed-timing-report",
                   "--write", str(out / "routed.json"), "--log", str(out / "nextpnr.log")])
    if not (out / "routed.json").is_file():
        raise RuntimeError(f"place and route of {name} wrote no routed design")
    return out


def doctored(source, name, edit_report=None, edit_log=None):
    target = BUILD / name
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    if edit_report:
        path = target / "report.json"
        path.write_text(edit_report(path.read_text()))
    if edit_log:
        path = target / "nextpnr.log"
        path.write_text(edit_log(path.read_text()))
    return target


def script(name, *arguments):
    return run([sys.executable, f"flow/{name}", *map(str, arguments)])


class Probes(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        shutil.rmtree(BUILD, ignore_errors=True)
        cls.hold = build_probe("hold", "hold_probe", ["flow/probes/hold_probe.sv"], "flow/probes/hold_probe.lpf")
        cls.clean = build_probe("crossing_clean", "crossing_probe",
                                ["rtl/common/sync_bits.sv", "flow/probes/crossing_probe.sv"],
                                "flow/probes/crossing_probe.lpf", "-G PLANT=0")
        cls.planted = build_probe("crossing_planted", "crossing_probe",
                                  ["rtl/common/sync_bits.sv", "flow/probes/crossing_probe.sv"],
                                  "flow/probes/crossing_probe.lpf", "-G PLANT=1")

    # HOLD
    def test_hold_violation_is_reported(self):
        result = script("hold_check.py", self.hold)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("hold FAIL, 1 violation", result.stdout)

    def test_clean_log_passes(self):
        result = script("hold_check.py", self.clean)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_log_without_timing_section_fails(self):
        cut = doctored(self.clean, "cut_log", edit_log=lambda text: text[:text.index("Info: Routing complete.")])
        result = script("hold_check.py", cut)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("UNKNOWN", result.stdout)

    def test_hold_summary_without_paths_fails(self):
        faked = doctored(self.clean, "hold_count_only",
                         edit_log=lambda text: text.replace("Info: Slack histogram:",
                                                            "Info: 3 Hold/min time violations (showing 10 worst paths):\n"
                                                            "Info: Slack histogram:"))
        self.assertNotEqual(script("hold_check.py", faked).returncode, 0)

    def test_unparsed_hold_line_fails(self):
        odd = doctored(self.clean, "odd_hold_line",
                       edit_log=lambda text: text.replace("Info: Slack histogram:",
                                                          "Info: Hold/min time check skipped\nInfo: Slack histogram:"))
        result = script("hold_check.py", odd)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed hold line", result.stdout)

    # TIMING SUMMARY
    def test_summary_passes_on_clean_run(self):
        result = script("timing_summary.py", "--clocks", "clk_b=50", self.clean)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_summary_fails_on_missed_clock(self):
        def slower(text):
            report = json.loads(text)
            for figures in report["fmax"].values():
                figures["achieved"] = 40.0
            return json.dumps(report)

        slow = doctored(self.clean, "slow_clock", edit_report=slower)
        result = script("timing_summary.py", "--clocks", "clk_b=50", slow)
        self.assertNotEqual(result.returncode, 0)

    def test_summary_fails_on_relaxed_constraint(self):
        def relaxed(text):
            report = json.loads(text)
            for figures in report["fmax"].values():
                figures["constraint"] = 10.0
            return json.dumps(report)

        loose = doctored(self.clean, "relaxed", edit_report=relaxed)
        result = script("timing_summary.py", "--clocks", "clk_b=50", loose)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("below its target", result.stdout)

    def test_summary_fails_on_missing_clock(self):
        result = script("timing_summary.py", "--clocks", "clk_b=50,core_clk=125", self.clean)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("MISSING", result.stdout)

    def test_summary_fails_on_unreadable_report(self):
        for name, edit in (("broken_json", lambda text: text[: len(text) // 2]),
                           ("no_fmax", lambda text: json.dumps({k: v for k, v in json.loads(text).items() if k != "fmax"}))):
            bad = doctored(self.clean, name, edit_report=edit)
            result = script("timing_summary.py", "--clocks", "clk_b=50", bad)
            self.assertNotEqual(result.returncode, 0, name)
            self.assertIn(f"FAIL {name}:", result.stdout, name)
            self.assertIn("UNKNOWN", result.stdout, name)

    def test_summary_fails_on_hold_violation(self):
        result = script("timing_summary.py", "--clocks", "auto", self.hold)
        self.assertNotEqual(result.returncode, 0)

    # CROSSINGS
    def test_synchronized_crossing_passes(self):
        result = script("crossings.py", "--work", BUILD / "crossings", self.clean)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("synchronizer (sync_bits)", result.stdout)

    def test_sync_bits_buses_are_named(self):
        listing = BUILD / "crossings" / "clean_list.tsv"
        result = script("crossings.py", "--work", BUILD / "crossings", "--list", listing, self.clean)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        rows = [line.split("\t") for line in listing.read_text().splitlines() if not line.startswith("#")]
        kinds = {(row[0], row[2], row[3], re.sub(r"^.*[./]", "", row[4].removesuffix(".meta"))) for row in rows}
        self.assertIn(("clk_a", "synchronizer (sync_bits gray code)", "gray", "sync_gray"), kinds)
        self.assertIn(("pin", "synchronizer (sync_bits level bits)", "din", "u_sync"), kinds)
        self.assertIn(("clk_b", "synchronizer (sync_bits level bits)", "levels", "sync_resets_seen"), kinds)
        self.assertIn(("clk_a", "synchronizer (sync_bits)", "flag", "sync_flag"), kinds)

    def test_unlisted_sync_bits_bus_fails(self):
        result = script("crossings.py", "--work", BUILD / "crossings", self.planted)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL synchronizer (sync_bits unlisted): binary[0] (clk_a) -> g_plant.sync_binary.meta[0]",
                      result.stdout)
        self.assertIn("2-bit sync_bits sync_binary is listed neither as a gray code nor as level bits", result.stdout)

    def test_planted_crossing_fails(self):
        result = script("crossings.py", "--work", BUILD / "crossings", self.planted)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL UNSYNCHRONIZED: count[0] (clk_a) -> sampled[0] (clk_b)", result.stdout)

    def test_prefixed_names_are_classified(self):
        # Cells and nets get an instance path with '/' as in a hierarchical flow
        out = BUILD / "crossing_prefixed"
        out.mkdir(parents=True, exist_ok=True)
        design = json.loads((self.planted / "probe.json").read_text())
        top = design["modules"]["crossing_probe"]
        prefix = "u_wrap/g_port[3].u_inner/"
        top["cells"] = {(name if name.startswith("$") else prefix + name): cell for name, cell in top["cells"].items()}
        top["netnames"] = {(name if name in top["ports"] else prefix + name): net for name, net in top["netnames"].items()}
        (out / "probe.json").write_text(json.dumps(design))
        run(NEXTPNR + ["--json", str(out / "probe.json"), "--lpf", "flow/probes/crossing_probe.lpf", "--ignore-rel-clk",
                       "--report", str(out / "report.json"), "--detailed-timing-report",
                       "--write", str(out / "routed.json"), "--log", str(out / "nextpnr.log")])
        result = script("crossings.py", "--work", BUILD / "crossings", out)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(f"FAIL UNSYNCHRONIZED: {prefix}count[0] (clk_a) -> {prefix}sampled[0] (clk_b)", result.stdout)
        self.assertIn("synchronizer (sync_bits)                  1", result.stdout)

    def test_fabric_clock_fails(self):
        result = script("crossings.py", "--work", BUILD / "crossings", self.hold)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FABRIC CLOCK", result.stdout)

    def test_rgmii_pin_without_io_register_fails(self):
        renamed = doctored(self.clean, "fabric_rgmii")
        routed = renamed / "routed.json"
        routed.write_text(routed.read_text().replace("din[0]$tr_io", "rgmii_rxd[0]$tr_io"))
        result = script("crossings.py", "--work", BUILD / "crossings", renamed)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL I/O REGISTER: rgmii_rxd[0]", result.stdout)

    def test_unparsed_sdf_line_fails(self):
        broken = doctored(self.clean, "broken_sdf")
        sdf = (BUILD / "crossings" / "crossing_clean" / "routed.sdf").read_text()
        (broken / "routed.sdf").write_text(sdf.replace("(INTERCONNECT ", "(INTERCONNECT extra ", 1))
        result = script("crossings.py", "--work", BUILD / "crossings", broken)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed SDF line", result.stdout)

    def test_sdf_disagreeing_with_report_fails(self):
        def lengthen(text):
            report = json.loads(text)
            for entry in report["critical_paths"]:
                for step in entry["path"]:
                    if step["type"] == "routing":
                        step["delay"] += 0.1
                        return json.dumps(report)
            raise AssertionError("probe report has no routed step")
        broken = doctored(self.clean, "report_longer", edit_report=lengthen)
        result = script("crossings.py", "--work", BUILD / "crossings", broken)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the report", result.stdout)

    def test_missing_routed_design_fails(self):
        empty = BUILD / "empty_run"
        empty.mkdir(parents=True, exist_ok=True)
        result = script("crossings.py", "--work", BUILD / "crossings", empty)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("UNKNOWN", result.stdout)


class ClockSkew(unittest.TestCase):
    """Clock trees of probe designs, one of them on the engine's SRAM and RGMII transmit pins."""

    @classmethod
    def setUpClass(cls):
        cls.work = BUILD / "clock_skew"
        shutil.rmtree(cls.work, ignore_errors=True)
        for name in ("skew_probe", "skew_fabric", "skew_carry"):
            shutil.rmtree(BUILD / name, ignore_errors=True)
        # The probe takes its pins from the engine's own pin file, with its clock on an RXC pin
        BUILD.mkdir(parents=True, exist_ok=True)
        pins = re.compile(r'"(rgmii_tx(?:c|_ctl|d)\[\d+\]|sram_clk|sram_dq\[[01]\])"')
        lines = [line for line in (ROOT / "constraints/enping.lpf").read_text().splitlines() if pins.search(line)]
        lines += ['LOCATE COMP "clk" SITE "H2";', 'IOBUF PORT "clk" IO_TYPE=LVCMOS25;', 'FREQUENCY PORT "clk" 125 MHZ;']
        lpf = BUILD / "skew_probe.lpf"
        lpf.write_text("\n".join(lines) + "\n")
        cls.probe = build_probe("skew_probe", "skew_probe",
                                ["rtl/mac/ddr_in.sv", "rtl/mac/ddr_out.sv", "flow/probes/skew_probe.sv"], str(lpf))
        cls.fabric = build_probe("skew_fabric", "crossing_probe",
                                 ["rtl/common/sync_bits.sv", "flow/probes/crossing_probe.sv"],
                                 "flow/probes/crossing_probe.lpf", "-G PLANT=0")
        cls.carry = build_probe("skew_carry", "carry_probe", ["flow/probes/carry_probe.sv"],
                                "flow/probes/probe_clock.lpf", extra=("--lpf-allow-unconstrained",))

    def check(self, run, *options):
        return script("clock_skew.py", "--work", self.work, "--sdf-work", BUILD / "clock_skew_sdf", *options, run)

    def doctored_routing(self, name, edit):
        target = doctored(self.probe, name)
        routed = target / "routed.json"
        design = json.loads(routed.read_text())
        nets = next(iter(design["modules"].values()))["netnames"]
        edit(nets["$glbnet$clk$TRELLIS_IO_IN"]["attributes"])
        routed.write_text(json.dumps(design))
        return target

    def test_global_clock_passes_with_interface_figures(self):
        result = self.check(self.probe, "--interfaces")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"\n  clk +99 +0\.550 +0\.584 +0\.034 +0\.30 ")
        self.assertIn("SRAM capture on clk: c_out - c_in from 0.000 ns", result.stdout)
        self.assertIn("over 2 DQ registers", result.stdout)
        self.assertRegex(result.stdout, r"RGMII transmit on clk: .*: 0 0\.000, 1 0\.000, .* 7 0\.000")
        self.assertRegex(result.stdout, r"[1-9]\d* branch, [1-9]\d* spine and [1-9]\d* quadrant joins")
        self.assertIn("G_VPTX# ", result.stdout)

    def test_fabric_clock_skew_is_a_miss_for_any_pairing(self):
        # clk_a has three flops and stays on fabric routing, which arrives 0.42 ns apart. Its one
        # register path runs with the clock, so only the bound for any pairing is missed.
        result = self.check(self.fabric)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"\n  clk_a +3 +2\.501 +2\.923 +0\.422 +0\.00 ")
        self.assertIn("MISS clk_a: hold margin -0.059 ns for any pairing", result.stdout)
        self.assertNotIn("FAIL", result.stdout)

    def test_larger_network_skew_fails(self):
        result = self.check(self.probe, "--network-skew-ns", "0.4")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("MISS clk: hold margin -0.075 ns for any pairing", result.stdout)
        self.assertIn("FAIL clk: hold margin -0.051 ns by pair", result.stdout)

    def test_unrouted_global_clock_fails(self):
        # The same state as a global net that nextpnr's global router passed over
        target = self.doctored_routing("skew_unrouted", lambda attributes: attributes.update(ROUTING=" "))
        result = self.check(target, "--interfaces")
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL clk: 99 clock pins without a routed clock \(IOLOGIC 48, SIOLOGIC 3, "
                                        r"TRELLIS_FF \d+\)")
        self.assertIn("FAIL no routed clock arrival at the sram_clk and DQ I/O registers", result.stdout)

    def test_cut_spine_fails(self):
        def cut(attributes):
            fields = attributes["ROUTING"].split(";")
            kept = [fields[i:i + 3] for i in range(0, len(fields) - 2, 3)
                    if not re.fullmatch(r"X\d+/Y\d+/G_VPTX\d+", fields[i])]
            self.assertLess(len(kept), len(fields) // 3)
            attributes["ROUTING"] = ";".join(";".join(triple) for triple in kept)

        result = self.check(self.doctored_routing("skew_cut_spine", cut))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("is not routed and crosses no known gap", result.stdout)

    def test_missing_interface_registers_fail(self):
        result = self.check(self.carry, "--interfaces")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL no routed arrival of one clock at the six transmit I/O registers of every port",
                      result.stdout)

    def test_unparsed_sdf_line_fails(self):
        self.check(self.probe)
        target = doctored(self.probe, "skew_odd_sdf")
        sdf = (BUILD / "clock_skew_sdf" / "skew_probe" / "routed.sdf").read_text()
        (target / "routed.sdf").write_text(sdf.replace("(IOPATH ", "(IOPATH odd ", 1))
        result = self.check(target)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("UNKNOWN", result.stdout)
        self.assertIn("unparsed SDF line", result.stdout)

    def test_missing_routed_design_fails(self):
        empty = BUILD / "skew_empty"
        empty.mkdir(parents=True, exist_ok=True)
        result = self.check(empty)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("clock skew UNKNOWN", result.stdout)

    def test_cut_routed_design_fails(self):
        target = doctored(self.probe, "skew_cut_json")
        text = (target / "routed.json").read_text()
        (target / "routed.json").write_text(text[: len(text) // 2])
        result = self.check(target)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("nextpnr did not walk the clock trees", result.stdout)


class PathReport(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.work = BUILD / "path_report"
        shutil.rmtree(cls.work, ignore_errors=True)
        for name in ("carry", "dpram"):
            shutil.rmtree(BUILD / name, ignore_errors=True)
        cls.carry = build_probe("carry", "carry_probe", ["flow/probes/carry_probe.sv"], "flow/probes/probe_clock.lpf",
                                extra=("--lpf-allow-unconstrained",))
        cls.dpram = build_probe("dpram", "dpram_probe", ["flow/probes/dpram_probe.sv"], "flow/probes/probe_clock.lpf",
                                extra=("--lpf-allow-unconstrained",))
        cls.clean = cls.report(cls.carry)
        cls.sdf = (cls.work / "carry" / "routed.sdf").read_text()
        steps = [entry for entry in json.loads((cls.carry / "report.json").read_text())["critical_paths"]
                 if entry["from"] == entry["to"]][0]["path"]
        cls.end = (steps[-1]["to"]["cell"], steps[-1]["to"]["port"])
        cls.logic = next(step["to"]["cell"] for step in steps if step["type"] == "logic")

    @classmethod
    def report(cls, folder, *options):
        return script("path_report.py", "--work", cls.work, "--clock", "clk", "--period-ns", "2.0", *options, folder)

    def doctored_sdf(self, name, edit):
        # The SDF beside routed.json is newer than it, so the report reads it instead of writing its own
        target = doctored(self.carry, name)
        (target / "routed.sdf").write_text(edit(self.sdf))
        return target

    def test_worst_path_agrees_with_nextpnr(self):
        result = self.clean
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        figures = re.search(r"nextpnr critical path ([\d.]+) ns to (\S+), worst here ([\d.]+) ns", result.stdout)
        self.assertIsNotNone(figures, result.stdout)
        self.assertEqual(figures[1], figures[3])
        self.assertEqual(figures[2], "/".join(self.end))
        self.assertRegex(result.stdout, r"failing endpoints [1-9]\d*, total negative slack -")
        self.assertRegex(result.stdout, r"\n  top +top +[1-9]")
        self.assertIn("FCO", result.stdout)

    def test_write_through_is_listed_but_not_compared(self):
        result = self.report(self.dpram)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"[1-9]\d* failing endpoint\(s\) reached from a distributed RAM write clock")
        worst = re.search(r"Worst path, slack -[\d.]+ ns\n.*\n  clk-to-q +[\d.]+ +[\d.]+  (\S+)", result.stdout)
        self.assertIsNotNone(worst, result.stdout)
        self.assertIn("$DPRAM_COMB", worst[1])

    def test_changed_interconnect_fails(self):
        sink = re.escape("/".join(self.end))
        line = re.compile(r"(\(INTERCONNECT \S+ " + sink + r" )\(([\d:]+)\) \(([\d:]+)\)\)")

        def slower(text):
            self.assertIsNotNone(line.search(text), f"no route to {sink} in the SDF")
            return line.sub(lambda match: match[1] + "(300:300:300) (300:300:300))", text, count=1)

        result = self.report(self.doctored_sdf("path_slow_route", slower))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("path report FAIL", result.stderr)
        self.assertIn("SELF-CHECK FAIL", result.stdout)

    def test_changed_report_figure_fails(self):
        def longer(text):
            report = json.loads(text)
            for entry in report["critical_paths"]:
                if entry["from"] == entry["to"]:
                    entry["path"][-1]["delay"] += 0.2
            return json.dumps(report)

        result = self.report(doctored(self.carry, "path_long_report", edit_report=longer))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("and the log", result.stdout)
        self.assertIn("nextpnr's is", result.stdout)

    def test_unknown_clock_fails(self):
        result = script("path_report.py", "--work", self.work, "--clock", "core_clk", self.carry)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("UNKNOWN, clock core_clk not found", result.stderr)

    def test_missing_log_fails(self):
        target = doctored(self.carry, "path_no_log")
        (target / "nextpnr.log").unlink()
        result = self.report(target)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("nextpnr.log missing", result.stderr)

    def test_log_without_critical_path_fails(self):
        cut = doctored(self.carry, "path_cut_log", edit_log=lambda text: text[:text.index("Info: Critical path report")])
        result = self.report(cut)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no critical path report for clock clk", result.stderr)

    def test_unparsed_sdf_line_fails(self):
        result = self.report(self.doctored_sdf("path_odd_sdf", lambda text: text.replace("(IOPATH ", "(IOPATH odd ", 1)))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed SDF line", result.stderr)

    def test_input_without_setup_check_fails(self):
        def unchecked(text):
            lines = [line for line in text.splitlines(keepends=True) if "edge DI) (posedge CLK)" not in line]
            self.assertLess(len(lines), len(text.splitlines()))
            return "".join(lines)

        result = self.report(self.doctored_sdf("path_no_check", unchecked))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("has no timing arc and no setup check", result.stderr)

    def test_unknown_cell_type_fails(self):
        target = doctored(self.carry, "path_odd_cell")
        routed = target / "routed.json"
        design = json.loads(routed.read_text())
        cells = next(iter(design["modules"].values()))["cells"]
        cells[self.logic]["type"] = "MULT18X18D"
        routed.write_text(json.dumps(design))
        (target / "routed.sdf").write_text(self.sdf)
        result = self.report(target)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unknown cell type MULT18X18D", result.stderr)


class RegionReport(unittest.TestCase):
    """A two-tile region with made-up cells, so no place and route is needed."""

    def setUp(self):
        self.run_dir = BUILD / "region_report" / self.id().rsplit(".", 1)[-1]
        shutil.rmtree(self.run_dir, ignore_errors=True)
        self.run_dir.mkdir(parents=True)
        cells = {
            "u_lookup.a_LUT4_Z": ("TRELLIS_COMB", "X10/Y10/SLICEA.K0", {"MODE": "LOGIC"}),
            "u_lookup.a_TRELLIS_FF_Q": ("TRELLIS_FF", "X10/Y10/SLICEA.FF0", {}),
            "u_lookup.table.0.0": ("DP16KD", "X10/Y11/EBR2", {}),
            "u_ingress.b_TRELLIS_FF_Q": ("TRELLIS_FF", "X11/Y10/SLICEB.FF1", {}),
            "$nextpnr_CCU2C_7$CCU2_COMB0": ("TRELLIS_COMB", "X11/Y10/SLICEC.K0", {"MODE": "CCU2"}),
            "u_sram.c_LUT4_Z": ("TRELLIS_COMB", "X30/Y30/SLICEA.K1", {"MODE": "LOGIC"}),
            "u_lookup.far_TRELLIS_FF_Q": ("TRELLIS_FF", "X30/Y30/SLICEB.FF0", {}),
            "u_lookup.memory.0.0$RAMW_BLOCK0": ("TRELLIS_COMB", "X10/Y10/SLICEC.K0", {"MODE": "RAMW_BLOCK"}),
        }
        self.design = {"modules": {"enping_top": {"cells": {
            name: {"type": kind, "parameters": parameters, "attributes": {"NEXTPNR_BEL": bel}}
            for name, (kind, bel, parameters) in cells.items()}}}}
        self.plan = {"regions": {"lookup": [[10, 10, 11, 11]]},
                     "keys": {name: name for name in cells} | {"$nextpnr_CCU2C_7$CCU2_COMB0": "after:u_egress.d$0"},
                     "variant_units": ["u_lookup"]}
        self.census_path = self.run_dir / "site_census.json"
        self.census = {"regions": {"lookup": [[10, 10, 11, 11]]},
                       "sites": {"lookup": {"TRELLIS_COMB": 32, "TRELLIS_FF": 32, "DP16KD": 1}}}

    def report(self):
        (self.run_dir / "routed.json").write_text(json.dumps(self.design))
        (self.run_dir / "floorplan.json").write_text(json.dumps(self.plan))
        self.census_path.write_text(json.dumps(self.census))
        return script("region_report.py", "--census", self.census_path, self.run_dir)

    def test_sites_are_split_by_owner(self):
        result = self.report()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"LUT4 +32 +1 +2 +29 ")
        self.assertIn("engine distributed RAM 1, engine flip-flop 1, engine logic 1", result.stdout)
        self.assertRegex(result.stdout, r"flip-flop +32 +1 +1 +30 ")
        self.assertRegex(result.stdout, r"EBR +1 +0 +1 +0 ")
        self.assertIn("Shell unit u_egress: carry 1", result.stdout)
        self.assertIn("beside a shell flip-flop in the same slice: 1", result.stdout)
        self.assertIn("Engine cells outside the region: flip-flop 1", result.stdout)

    def test_missing_routed_design_fails(self):
        (self.run_dir / "floorplan.json").write_text(json.dumps(self.plan))
        self.census_path.write_text(json.dumps(self.census))
        result = script("region_report.py", "--census", self.census_path, self.run_dir)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no readable", result.stdout)

    def test_cut_routed_design_fails(self):
        self.report()
        text = (self.run_dir / "routed.json").read_text()
        (self.run_dir / "routed.json").write_text(text[: len(text) // 2])
        result = script("region_report.py", "--census", self.census_path, self.run_dir)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("is not JSON", result.stdout)

    def test_missing_census_fails(self):
        self.report()
        self.census_path.unlink()
        result = script("region_report.py", "--census", self.census_path, self.run_dir)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("site census: no readable", result.stdout)

    def test_cut_census_fails(self):
        self.report()
        text = self.census_path.read_text()
        self.census_path.write_text(text[: len(text) // 2])
        result = script("region_report.py", "--census", self.census_path, self.run_dir)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("site census:", result.stdout)
        self.assertIn("is not JSON", result.stdout)

    def test_census_without_region_fails(self):
        del self.census["sites"]["lookup"]
        result = self.report()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("has no site count for lookup", result.stdout)

    def test_census_of_other_rectangles_fails(self):
        self.census["regions"]["lookup"] = [[10, 10, 12, 11]]
        result = self.report()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the run places it at [[10, 10, 11, 11]]", result.stdout)

    def test_unplaced_cell_fails(self):
        del self.design["modules"]["enping_top"]["cells"]["u_sram.c_LUT4_Z"]["attributes"]["NEXTPNR_BEL"]
        result = self.report()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("u_sram.c_LUT4_Z is not placed", result.stdout)

    def test_unparsed_site_fails(self):
        self.design["modules"]["enping_top"]["cells"]["u_lookup.a_LUT4_Z"]["attributes"]["NEXTPNR_BEL"] = "X10/Y10/SLICEE.K0"
        result = self.report()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unexpected site X10/Y10/SLICEE.K0", result.stdout)

    def test_zero_site_count_fails(self):
        self.census["sites"]["lookup"]["DP16KD"] = 0
        result = self.report()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no DP16KD site count", result.stdout)

    def test_more_cells_than_sites_fails(self):
        self.census["sites"]["lookup"]["TRELLIS_FF"] = 1
        result = self.report()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("2 flip-flop cells in lookup, which has 1 sites", result.stdout)


class SiteCensus(unittest.TestCase):
    """The census script on the device itself, with the hold probe loaded but not placed."""

    def test_lookup_sites_are_counted(self):
        out = BUILD / "site_census"
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        result = run(["yosys", "-q", "-p", "read_slang -D SYNTHESIS flow/probes/hold_probe.sv --top hold_probe; "
                      f"hierarchy -top hold_probe; synth_ecp5 -top hold_probe -json {out}/probe.json"])
        self.assertEqual(result.returncode, 0, result.stderr)
        census_path = out / "site_census.json"
        command = NEXTPNR[:6] + ["--json", str(out / "probe.json"), "--lpf", "flow/probes/hold_probe.lpf",
                                 "--run", "flow/site_census.py", "--log", str(out / "nextpnr.log")]
        result = run(command, env=dict(os.environ, SITE_CENSUS_OUT=str(census_path)))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        census = json.loads(census_path.read_text())
        self.assertEqual(census["sites"]["lookup"], {"DP16KD": 11, "TRELLIS_COMB": 4320, "TRELLIS_FF": 4320})
        self.assertEqual(census["device"], {"DP16KD": 208, "TRELLIS_COMB": 83640, "TRELLIS_FF": 83640})

        result = run(command)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("SITE_CENSUS_OUT", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)
