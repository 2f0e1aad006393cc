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

RESET_SOURCE = """\
module planted_reset (input logic clk, rst, start, output logic [3:0] count, flags, output logic busy, idle, ready);
  localparam logic BUSY_AT_RESET = 1'b0;
  // busy is 1'b0 after reset
  always_ff @(posedge clk)
    if (rst) begin
      count <= '0;
      busy <= 1'b0;
      flags[3] <= '0;
      idle <= '0; // low until start
    end else if (start) begin
      count <= '0;
      busy <= 1'b1;
    end else begin
      count <= count + 1'b1;
    end

  always_comb begin
    ready = '0;
  end
endmodule
"""

SPARE_PIN = 'IOBUF PORT "spare_pin" IO_TYPE=LVCMOS33;\n'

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


class ScratchTree(unittest.TestCase):
    """A scratch tree with the fault runner, its table and stand-in checks."""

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


class PlantedFaults(ScratchTree):
    """The fault runner on a scratch tree whose checks are stand-ins."""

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


class AddedFaults(ScratchTree):
    """Rows named by file, line and operator."""

    def setUp(self):
        super().setUp()
        self.write("rtl/mac/planted_reset.sv", RESET_SOURCE)
        self.write("constraints/enping.lpf", CONSTRAINTS + SPARE_PIN)

    def table(self):
        return (self.tree / "tests" / "mutants.tsv").read_bytes()

    def add(self, kind, name, line, operator, *extra):
        return self.mutants("add", "--kind", kind, "--file", name, "--line", str(line), "--operator", operator, *extra)

    # The runner writes its own title line over the scratch table's, as draw does
    def assertAdded(self, result, before, row):
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        after = self.table().decode()
        self.assertTrue(after.startswith("# Planted faults"), after)
        self.assertEqual(after.split("\n", 1)[1], before.split("\n", 1)[1] + "\t".join(row) + "\n")

    def assertRefused(self, *arguments):
        before = self.table()
        result = self.add(*arguments)
        output = result.stdout + result.stderr
        self.assertNotEqual(result.returncode, 0, output)
        self.assertTrue(output.strip(), "refused without a reason")
        self.assertNotIn("Traceback", output)
        self.assertEqual(self.table(), before)
        return output

    def edit_table(self, edit):
        path = self.tree / "tests" / "mutants.tsv"
        lines = path.read_text().splitlines(keepends=True)
        edit(lines)
        path.write_text("".join(lines))

    # NEW ROWS
    def test_row_is_appended(self):
        before = self.table().decode()
        result = self.add("rtl", "rtl/mac/planted_reset.sv", 7, "zero-to-one", "--note", "busy at reset")
        self.assertAdded(result, before, ["6", "rtl", "rtl/mac/planted_reset.sv", "7", "1/1", "zero-to-one",
                                          "      busy <= 1'b0;", "      busy <= 1'b1;", "busy at reset"])

    def test_constraints_row(self):
        before = self.table().decode()
        result = self.add("constraints", "constraints/enping.lpf", 2, "swap-iotype")
        self.assertAdded(result, before, ["6", "constraints", "constraints/enping.lpf", "2", "1/1", "swap-iotype",
                                          SPARE_PIN.strip(), SPARE_PIN.strip().replace("LVCMOS33", "LVCMOS25"), ""])

    def test_occurrence_counts_identical_lines(self):
        before = self.table().decode()
        result = self.add("rtl", "rtl/mac/planted_probe.sv", 7, "one-to-zero")
        self.assertAdded(result, before, ["6", "rtl", "rtl/mac/planted_probe.sv", "7", "3/3", "one-to-zero",
                                          "    hold   <= 1'b1;", "    hold   <= 1'b0;", ""])

        before = self.table().decode()
        result = self.add("rtl", "rtl/mac/planted_probe.sv", 5, "one-to-zero")
        self.assertAdded(result, before, ["7", "rtl", "rtl/mac/planted_probe.sv", "5", "1/3", "one-to-zero",
                                          "    hold   <= 1'b1;", "    hold   <= 1'b0;", ""])

    def test_remove_reset(self):
        before = self.table().decode()
        result = self.add("rtl", "rtl/mac/planted_reset.sv", 11, "remove-reset")
        self.assertAdded(result, before, ["6", "rtl", "rtl/mac/planted_reset.sv", "11", "2/2", "remove-reset",
                                          "      count <= '0;", "      ;", ""])

        before = self.table().decode()
        result = self.add("rtl", "rtl/mac/planted_reset.sv", 6, "remove-reset")
        self.assertAdded(result, before, ["7", "rtl", "rtl/mac/planted_reset.sv", "6", "1/2", "remove-reset",
                                          "      count <= '0;", "      ;", ""])

    # IDS
    def test_id_is_above_left_rows(self):
        self.edit_table(lambda lines: lines.insert(1, "# Row 9 left at 0000000.\n"))
        result = self.add("rtl", "rtl/mac/planted_reset.sv", 6, "remove-reset")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.table().decode().splitlines()[-1].split("\t")[0], "10")

    def test_id_is_above_every_row(self):
        # Row 3 leaves, so four rows remain and the highest is 5
        def drop_row(lines):
            lines[:] = [line for line in lines if not line.startswith("3\t")]
            lines.insert(1, "# Row 3 left at 0000000.\n")

        self.edit_table(drop_row)
        result = self.add("rtl", "rtl/mac/planted_reset.sv", 6, "remove-reset")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.table().decode().splitlines()[-1].split("\t")[0], "6")

    # PLACED ROWS
    def test_moved_row_follows_its_text(self):
        self.edit_source(lambda lines: lines.insert(7, "    // inserted above row 3\n"))
        result = self.add("rtl", "rtl/mac/planted_probe.sv", 5, "one-to-zero")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual([self.table_line(row) for row in "123456"], ["3", "4", "9", "6", "1", "5"])
        self.assertEqual(self.table().decode().splitlines()[-1].split("\t")[4], "1/3")

    def test_unplaced_row_stops_the_add(self):
        self.edit_source(lambda lines: lines.pop(2))
        output = self.assertRefused("rtl", "rtl/mac/planted_probe.sv", 4, "one-to-zero")
        self.assertIn("row 1", output)

    def test_refused_add_keeps_the_table_lines(self):
        self.edit_source(lambda lines: lines.insert(7, "    // inserted above row 3\n"))
        self.assertRefused("rtl", "rtl/mac/planted_probe.sv", 3, "zero-to-one")
        self.assertEqual(self.table_line("3"), "8")

    # REFUSED ROWS
    def test_missing_file(self):
        for name in ("rtl/mac/planted_absent.sv", "rtl/mac"):
            with self.subTest(name=name):
                self.assertRefused("rtl", name, 1, "zero-to-one")

    def test_line_outside_file(self):
        # Line 0 and -1 would index the last lines, which the operator does change
        for line in ("0", "-1", "3", "three"):
            with self.subTest(line=line):
                self.assertRefused("constraints", "constraints/enping.lpf", line, "swap-iotype")
        self.assertRefused("rtl", "rtl/mac/planted_reset.sv", 21, "remove-reset")

    def test_operator_of_other_kind(self):
        cases = [("constraints", "rtl/mac/planted_reset.sv", 6, "remove-reset"),
                 ("constraints", "rtl/mac/planted_reset.sv", 7, "zero-to-one"),
                 ("rtl", "constraints/enping.lpf", 2, "swap-iotype"),
                 ("rtl", "rtl/mac/planted_reset.sv", 6, "no-such-operator"),
                 ("flow", "rtl/mac/planted_reset.sv", 6, "remove-reset")]
        for case in cases:
            with self.subTest(case=case):
                self.assertRefused(*case)

    def test_unchanged_line(self):
        cases = [("rtl/mac/planted_reset.sv", 3, "zero-to-one"),
                 ("rtl/mac/planted_reset.sv", 2, "zero-to-one"),
                 ("rtl/mac/planted_reset.sv", 16, "remove-reset"),
                 ("rtl/mac/planted_probe.sv", 8, "zero-to-one")]
        for case in cases:
            with self.subTest(case=case):
                self.assertRefused("rtl", *case)

    def test_remove_reset_needs_a_bare_name(self):
        for line in (7, 8, 9, 12, 14, 18):
            with self.subTest(line=RESET_SOURCE.splitlines()[line - 1]):
                self.assertRefused("rtl", "rtl/mac/planted_reset.sv", line, "remove-reset")

    def test_row_already_listed(self):
        self.assertRefused("rtl", "rtl/mac/planted_probe.sv", 3, "zero-to-one")
        self.assertRefused("rtl", "rtl/mac/planted_probe.sv", 6, "one-to-zero")
        self.assertRefused("constraints", "constraints/enping.lpf", 1, "swap-iotype")

        result = self.add("rtl", "rtl/mac/planted_reset.sv", 6, "remove-reset")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRefused("rtl", "rtl/mac/planted_reset.sv", 6, "remove-reset", "--note", "again")

    def test_row_listed_under_another_path(self):
        for name in ("./rtl/mac/planted_probe.sv", "rtl/mac/../mac/planted_probe.sv"):
            with self.subTest(name=name):
                self.assertRefused("rtl", name, 3, "zero-to-one")

    def test_moved_row_already_listed(self):
        self.edit_source(lambda lines: lines.insert(7, "    // inserted above row 3\n"))
        self.assertRefused("rtl", "rtl/mac/planted_probe.sv", 9, "and-to-or")

    # RUNS
    def test_added_row_runs(self):
        self.edit_source(lambda lines: lines.insert(8, "    clear <= '0;\n"))
        result = self.add("rtl", "rtl/mac/planted_probe.sv", 9, "remove-reset")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

        # A run needs three caught faults, one of them in the constraints
        result = self.mutants("run", "--jobs", "2", "--only", "1", "5", "6")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("planted_probe.sv:9 remove-reset: caught", result.stdout)
        self.assertIn("faults: 3 passed, 0 failed", result.stdout)
        self.assertEqual(self.mutated_copy("6")[7:10], ["    second <= a && b;", "    ;", "  end"])

        def insert_above(lines):
            lines.insert(8, "    clear <= '0;\n")
            lines.insert(2, "    // inserted above every row\n")

        self.edit_source(insert_above)
        result = self.mutants("run", "--jobs", "2", "--only", "1", "5", "6")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("planted_probe.sv:10 (table 9) remove-reset: caught", result.stdout)
        self.assertEqual(self.mutated_copy("6")[9], "    ;")

    def test_absolute_path_is_planted_in_the_copy(self):
        self.edit_source(lambda lines: lines.insert(8, "    clear <= '0;\n"))
        source = self.tree / "rtl" / "mac" / "planted_probe.sv"
        before = source.read_text()
        self.add("rtl", str(source), 9, "remove-reset")
        self.mutants("run", "--jobs", "2", "--only", "1", "5", "6")
        self.assertEqual(source.read_text(), before)
        if self.table_line("6") is not None:
            self.assertIn("\trtl/mac/planted_probe.sv\t", self.table().decode())


# KNOWN MISSES
# A test listed under flow in tests/known_misses.txt runs as an expected failure, so the target
# fails once it passes and its line must be removed. A function keeps the loop's class out of
# the module, where the test loader would run it a second time.
def expect_known_misses(*groups):
    for line in (ROOT / "tests" / "known_misses.txt").read_text().splitlines():
        fields = line.split(None, 2)
        for group in groups:
            if len(fields) == 3 and fields[1] == "flow" and hasattr(group, fields[0]):
                setattr(group, fields[0], unittest.expectedFailure(getattr(group, fields[0])))


expect_known_misses(PlantedFaults, AddedFaults)


if __name__ == "__main__":
    unittest.main(verbosity=2)
