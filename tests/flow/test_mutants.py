#!/usr/bin/env python3

import os
import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]

SOURCE = """\
module planted_probe (input logic clk, a, b, output logic first, quiet, hold, second);
  always_ff @(posedge clk) begin
    first  <= 1'b0;
    quiet  <= 1'b0;
    hold   <= 1'b1;
    hold   <= 1'b1;
    hold   <= 1'b1;
    second <= a && b;
  end
endmodule
"""

CONSTRAINTS = 'IOBUF PORT "probe_pin" IO_TYPE=LVCMOS33;\n'

ROWS = [
    ("1", "rtl", "rtl/mac/planted_probe.sv", "3", "1/1", "zero-to-one",
     "    first  <= 1'b0;", "    first  <= 1'b1;", ""),
    ("2", "rtl", "rtl/mac/planted_probe.sv", "4", "1/1", "zero-to-one",
     "    quiet  <= 1'b0;", "    quiet  <= 1'b1;", "equivalent: quiet is never read"),
    ("3", "rtl", "rtl/mac/planted_probe.sv", "8", "1/1", "and-to-or",
     "    second <= a && b;", "    second <= a || b;", ""),
    ("4", "rtl", "rtl/mac/planted_probe.sv", "6", "2/3", "one-to-zero",
     "    hold   <= 1'b1;", "    hold   <= 1'b0;", ""),
    ("5", "constraints", "constraints/enping.lpf", "1", "1/1", "swap-iotype",
     'IOBUF PORT "probe_pin" IO_TYPE=LVCMOS33;', 'IOBUF PORT "probe_pin" IO_TYPE=LVCMOS25;', ""),
]

# The testbench stand-in fails on every changed RTL line except those of the unread flop
CASES = """\
#!/bin/bash
changed=$(diff tests/pristine/planted_probe.sv rtl/mac/planted_probe.sv | grep '^>' | grep -v "${CATCH_ALL:-quiet}")
[ -z "$changed" ] || { echo "FAIL planted_probe hashed"; exit 1; }
echo "PASS planted_probe hashed"
"""

PINS = """\
import sys
sys.exit("FAIL probe_pin" if "LVCMOS25" in open(sys.argv[1]).read() else 0)
"""


class PlantedFaults(unittest.TestCase):
    """The fault runner on a scratch tree whose checks are stand-ins."""

    def setUp(self):
        self.tree = pathlib.Path(tempfile.mkdtemp(prefix="planted_"))
        self.addCleanup(shutil.rmtree, self.tree, ignore_errors=True)
        (self.tree / "flow").mkdir()
        shutil.copy(ROOT / "flow" / "mutants.py", self.tree / "flow")
        (self.tree / "flow" / "check_pins.py").write_text(PINS)
        self.write("tb/top/run_cases.sh", CASES).chmod(0o755)
        self.write("tests/known_misses.txt", "")
        (self.tree / "tests" / "cases" / "planted").mkdir(parents=True)
        self.write("tests/pristine/planted_probe.sv", SOURCE)
        self.write("rtl/mac/planted_probe.sv", SOURCE)
        for unit in ("ingress", "egress", "lookup", "sram", "host"):
            (self.tree / "rtl" / unit).mkdir()
        self.write("constraints/enping.lpf", CONSTRAINTS)
        header = "id kind file line occurrence operator original mutated note".split()
        table = ["# Planted faults of the scratch tree", "\t".join(header)] + ["\t".join(row) for row in ROWS]
        self.write("tests/mutants.tsv", "\n".join(table) + "\n")

    def write(self, name, text):
        path = self.tree / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        return path

    def edit_source(self, edit):
        lines = SOURCE.splitlines(keepends=True)
        edit(lines)
        self.write("rtl/mac/planted_probe.sv", "".join(lines))
        self.write("tests/pristine/planted_probe.sv", "".join(lines))

    def mutants(self, *arguments, **environment):
        env = {key: value for key, value in os.environ.items() if key != "MUTANTS_TABLE"}
        env.update(environment)
        return subprocess.run([sys.executable, "flow/mutants.py", *arguments], cwd=self.tree,
                              capture_output=True, text=True, env=env, timeout=300)

    def mutated_copy(self, row):
        return (self.tree / "build" / "mutants" / row / "rtl" / "mac" / "planted_probe.sv").read_text().splitlines()

    def table_line(self, row):
        for line in (self.tree / "tests" / "mutants.tsv").read_text().splitlines():
            if line.startswith(f"{row}\t"):
                return line.split("\t")[3]
        return None

    # PLACED ROWS
    def test_unmoved_table_passes(self):
        result = self.mutants("run", "--jobs", "2")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("faults: 4 passed, 0 failed", result.stdout)
        self.assertIn("zero-to-one: listed as equivalent, not run", result.stdout)

    def test_moved_row_follows_its_text(self):
        self.edit_source(lambda lines: lines.insert(7, "    // inserted above row 3\n"))
        result = self.mutants("run", "--jobs", "2")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("planted_probe.sv:9 (table 8) and-to-or: caught", result.stdout)
        self.assertIn("faults: 4 passed, 0 failed", result.stdout)
        copy = self.mutated_copy("3")
        self.assertEqual(copy[8], "    second <= a || b;")
        self.assertEqual(copy[7], "    // inserted above row 3")

        result = self.mutants("draw", "--kind", "rtl", "--count", "0", "--seed", "1")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("row 3 follows its text from line 8 to 9", result.stdout)
        self.assertEqual(self.table_line("3"), "9")

    def test_moved_copy_keeps_its_occurrence(self):
        self.edit_source(lambda lines: lines.insert(2, "    // inserted above every row\n"))
        result = self.mutants("run", "--jobs", "2", "--only", "1", "3", "4", "5")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("planted_probe.sv:7 (table 6) one-to-zero: caught", result.stdout)
        copy = self.mutated_copy("4")
        self.assertEqual(copy[5:8], ["    hold   <= 1'b1;", "    hold   <= 1'b0;", "    hold   <= 1'b1;"])

    # ROWS THAT CANNOT BE PLACED
    def test_removed_text_fails(self):
        self.edit_source(lambda lines: lines.pop(2))
        result = self.mutants("run", "--jobs", "2")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("fault   1 rtl         rtl/mac/planted_probe.sv:3 zero-to-one: FAILS, the row cannot be placed: "
                      "its text is no longer in rtl/mac/planted_probe.sv", result.stdout)
        self.assertIn("faults: 3 passed, 1 failed", result.stdout)

        before = (self.tree / "tests" / "mutants.tsv").read_text()
        result = self.mutants("draw", "--kind", "rtl", "--count", "1", "--seed", "1")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("row 1 (rtl/mac/planted_probe.sv:3): its text is no longer in", result.stderr)
        self.assertEqual((self.tree / "tests" / "mutants.tsv").read_text(), before)

    def test_added_copy_fails(self):
        self.edit_source(lambda lines: lines.insert(2, "    hold   <= 1'b1;\n"))
        result = self.mutants("run", "--jobs", "2")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("one-to-zero: FAILS, the row cannot be placed: its text is on 4 lines of "
                      "rtl/mac/planted_probe.sv (3, 6, 7, 8), the table counts 3", result.stdout)

    def test_table_without_occurrence_fails(self):
        path = self.tree / "tests" / "mutants.tsv"
        lines = [line.split("\t") for line in path.read_text().splitlines()[1:]]
        path.write_text("\n".join("\t".join(fields[:4] + fields[5:]) for fields in lines) + "\n")
        result = self.mutants("run", "--jobs", "2")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the header must be", result.stderr)

    # EQUIVALENT FAULTS
    def test_caught_equivalent_is_not_counted(self):
        result = self.mutants("run", "--jobs", "2", "--only", "1", "2", "3", "5", CATCH_ALL="no line is spared")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("zero-to-one: caught, although listed as equivalent", result.stdout)
        self.assertIn("faults: 3 passed, 0 failed", result.stdout)

    def test_left_ids_are_not_given_again(self):
        path = self.tree / "tests" / "mutants.tsv"
        text = path.read_text().replace("# Planted faults of the scratch tree\n",
                                        "# Planted faults of the scratch tree\n# Row 9 left at 0000000.\n")
        path.write_text(text)
        result = self.mutants("draw", "--kind", "rtl", "--count", "1", "--seed", "1")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("drew 10:", result.stdout)
        self.assertIn("# Row 9 left at 0000000.", path.read_text())


if __name__ == "__main__":
    unittest.main(verbosity=2)
