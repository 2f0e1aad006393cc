#!/usr/bin/env python3
"""Planted faults: draw or add them into tests/mutants.tsv, and run the checks that must catch each."""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = pathlib.Path(os.environ.get("MUTANTS_TABLE", ROOT / "tests" / "mutants.tsv"))
WORK = ROOT / "build" / "mutants"
FIELDS = ["id", "kind", "file", "line", "occurrence", "operator", "original", "mutated", "note"]
TITLE = ("Planted faults, drawn by flow/mutants.py draw or named by flow/mutants.py add; rows are only added, "
         "and a row leaves only as noted here.")
TSV = dict(delimiter="\t", quoting=csv.QUOTE_NONE, quotechar=None, escapechar="\\")

# OPERATORS
# Each operator rewrites one line. The first pattern that matches is replaced once.
RTL_OPERATORS = {
    "negate-if": (re.compile(r"\bif \((.*)\)(\s*(begin)?\s*)$"), r"if (!(\1))\2"),
    "eq-to-ne": (re.compile(r"(?<=[^=!<>])==(?=[^=])"), "!="),
    "ne-to-eq": (re.compile(r"!=(?=[^=])"), "=="),
    "and-to-or": (re.compile(r"&&"), "||"),
    "or-to-and": (re.compile(r"\|\|"), "&&"),
    "one-to-zero": (re.compile(r"1'b1"), "1'b0"),
    "zero-to-one": (re.compile(r"1'b0"), "1'b1"),
    "plus-to-minus": (re.compile(r" \+ 1'b1"), " - 1'b1"),
    "remove-reset": (re.compile(r"^(\s*)\w+\s*<=\s*'0;$"), r"\1;"),
}
CONSTRAINT_OPERATORS = {
    "swap-iotype": (re.compile(r"IO_TYPE=LVCMOS(25|33)"), None),
    "halve-frequency": (re.compile(r"FREQUENCY (PORT|NET) (\S+) (\d+(\.\d+)?) (MHz)", re.IGNORECASE), None),
}
RTL_DOMAIN = ["rtl/ingress", "rtl/egress", "rtl/lookup", "rtl/mac", "rtl/sram", "rtl/host"]
CONSTRAINT_DOMAIN = ["constraints/enping.lpf"]


def mutate(kind, operator, line):
    if kind == "constraints":
        pattern, _ = CONSTRAINT_OPERATORS[operator]
        match = pattern.search(line)
        if not match:
            return None
        if operator == "swap-iotype":
            other = "33" if match[1] == "25" else "25"
            return line[: match.start()] + f"IO_TYPE=LVCMOS{other}" + line[match.end():]
        value = float(match[3]) / 2
        return line[: match.start()] + f"FREQUENCY {match[1]} {match[2]} {value:g} {match[5]}" + line[match.end():]
    pattern, replacement = RTL_OPERATORS[operator]
    if line.lstrip().startswith("//") or "localparam" in line or "parameter" in line:
        return None
    mutated, count = pattern.subn(replacement, line, count=1)
    return mutated if count else None


def candidates(kind):
    operators = CONSTRAINT_OPERATORS if kind == "constraints" else RTL_OPERATORS
    domain = CONSTRAINT_DOMAIN if kind == "constraints" else RTL_DOMAIN
    files = []
    for entry in domain:
        path = ROOT / entry
        files += sorted(path.glob("*.sv")) if path.is_dir() else [path]
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            for operator in operators:
                mutated = mutate(kind, operator, line)
                if mutated is not None and mutated != line:
                    yield path.relative_to(ROOT).as_posix(), number, operator, line, mutated


def read_table():
    """Rows, and the comment lines below the title, which record the rows that left."""
    if not TABLE.exists():
        return [], []
    with open(TABLE, newline="") as handle:
        text = handle.read().splitlines(keepends=True)
    notes = [line[1:].strip() for line in text if line.startswith("#")]
    notes = [note for note in notes if not note.startswith("Planted faults")]
    reader = csv.DictReader((line for line in text if not line.startswith("#")), **TSV)
    rows = list(reader)
    if reader.fieldnames != FIELDS:
        sys.exit(f"{TABLE}: the header must be {' '.join(FIELDS)}, not {' '.join(reader.fieldnames or [])}")
    for row in rows:
        if None in row or None in row.values() or not (row["id"].isdigit() and row["line"].isdigit()):
            sys.exit(f"{TABLE}: unparsed row {row.get('id')!r}, {len(row)} fields")
    return rows, notes


def write_table(rows, notes):
    with open(TABLE, "w", newline="") as handle:
        handle.write(f"# {TITLE}\n")
        handle.writelines(f"# {note}\n" for note in notes)
        writer = csv.DictWriter(handle, FIELDS, lineterminator="\n", **TSV)
        writer.writeheader()
        writer.writerows(rows)


def copies(path, text):
    return [number for number, line in enumerate(path.read_text().splitlines(), 1) if line == text]


def locate(row):
    """The line that holds the row's text today, or None and the reason it cannot be placed.

    A row follows its text wherever edits move it. Where the text occurs more than once in
    the file, the occurrence field (k/n) names the row's own copy, and the row is placed only
    while the file holds exactly n copies, because a copy added or removed could otherwise
    shift it onto another line without notice. A row that cannot be placed is set by hand.
    """
    path = ROOT / row["file"]
    if not path.is_file():
        return None, f"{row['file']} is gone"
    found = copies(path, row["original"])
    if not found:
        return None, f"its text is no longer in {row['file']}"
    field = re.fullmatch(r"(\d+)/(\d+)", row.get("occurrence") or "")
    if not field or not 1 <= int(field[1]) <= int(field[2]):
        return None, f"unreadable occurrence field {row.get('occurrence')!r}"
    if len(found) != int(field[2]):
        where = ", ".join(map(str, found))
        return None, f"its text is on {len(found)} lines of {row['file']} ({where}), the table counts {field[2]}"
    return found[int(field[1]) - 1], ""


def left_ids(notes):
    matches = (re.match(r"Row (\d+) left\b", note) for note in notes)
    return [int(match[1]) for match in matches if match]


def changed_lines(revision, within):
    """Lines of the working tree added or changed since revision, as (file, line number)."""
    command = ["git", "diff", "--unified=0", revision, "--"] + (within or RTL_DOMAIN)
    diff = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if diff.returncode != 0:
        sys.exit(f"git diff against {revision} failed: {diff.stderr.strip()}")
    lines, file = set(), None
    for text in diff.stdout.splitlines():
        if text.startswith("+++ "):
            file = None if text == "+++ /dev/null" else text[6:]
        elif text.startswith("@@") and file:
            added = re.match(r"@@ -\S+ \+(\d+)(?:,(\d+))? @@", text)
            start, count = int(added[1]), int(added[2] or 1)
            lines.update((file, number) for number in range(start, start + count))
    return lines


def placed_rows():
    """Every row of the table placed by its text, the table's notes and its rows as read."""
    table, notes = read_table()
    rows, lost = [], []
    for row in table:
        if row["note"].startswith("no-build"):
            notes.append(f"Row {row['id']} left: it does not build ({row['note']}).")
            print(f"row {row['id']} leaves the table: it does not build")
            continue
        number, reason = locate(row)
        if number is None:
            lost.append(f"row {row['id']} ({row['file']}:{row['line']}): {reason}")
            continue
        if number != int(row["line"]):
            print(f"row {row['id']} follows its text from line {row['line']} to {number}")
            row["line"] = str(number)
        rows.append(row)

    # A row leaves only by hand, with a note of the commit and the reason
    if lost:
        sys.exit("the table is left unchanged, because these rows cannot be placed:\n  " + "\n  ".join(lost))
    return rows, notes, table


def next_id(table, notes):
    # Ids of rows that left are not given again
    return max([int(row["id"]) for row in table] + left_ids(notes), default=0) + 1


def new_row(row_id, kind, file, number, operator, original, mutated, note=""):
    found = copies(ROOT / file, original)
    return dict(id=str(row_id), kind=kind, file=file, line=str(number),
                occurrence=f"{found.index(number) + 1}/{len(found)}", operator=operator,
                original=original, mutated=mutated, note=note)


def draw(args):
    rows, notes, table = placed_rows()
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    pool = [c for c in candidates(args.kind) if (c[0], str(c[1]), c[2]) not in taken]
    if args.changed_since:
        fresh = changed_lines(args.changed_since, args.within)
        pool = [c for c in pool if (c[0], c[1]) in fresh]
    elif args.within:
        pool = [c for c in pool if c[0] in args.within]
    if len(pool) < args.count:
        sys.exit(f"only {len(pool)} {args.kind} candidates left")
    rng = random.Random(args.seed)
    row_id = next_id(table, notes)
    for file, number, operator, original, mutated in rng.sample(pool, args.count):
        rows.append(new_row(row_id, args.kind, file, number, operator, original, mutated))
        print(f"drew {row_id}: {file}:{number} {operator}")
        row_id += 1
    write_table(rows, notes)


def add(args):
    """A fault named by its file, line and operator, such as one reported from outside the draw."""
    rows, notes, table = placed_rows()

    # The row names its file relative to the tree, because run applies it inside a copy
    path = (ROOT / args.file).resolve()
    domain = CONSTRAINT_DOMAIN if args.kind == "constraints" else RTL_DOMAIN
    if not any(path == ROOT / entry or (ROOT / entry) in path.parents for entry in domain):
        sys.exit(f"{args.file} is outside the tree's {args.kind} files ({' '.join(domain)})")
    if not path.is_file():
        sys.exit(f"{args.file} is not a file")
    args.file = path.relative_to(ROOT).as_posix()
    lines = path.read_text().splitlines()
    if not 1 <= args.line <= len(lines):
        sys.exit(f"{args.file} has no line {args.line}")
    original = lines[args.line - 1]
    operators = CONSTRAINT_OPERATORS if args.kind == "constraints" else RTL_OPERATORS
    if args.operator not in operators:
        sys.exit(f"no {args.kind} operator {args.operator}; known: {' '.join(operators)}")
    mutated = mutate(args.kind, args.operator, original)
    if mutated is None or mutated == original:
        sys.exit(f"{args.operator} does not change {args.file}:{args.line}: {original.strip()}")
    if any(row["file"] == args.file and row["line"] == str(args.line) and row["operator"] == args.operator
           for row in rows):
        sys.exit(f"{args.file}:{args.line} {args.operator} is in the table already")
    row_id = next_id(table, notes)
    rows.append(new_row(row_id, args.kind, args.file, args.line, args.operator, original, mutated, args.note))
    print(f"added {row_id}: {args.file}:{args.line} {args.operator}")
    write_table(rows, notes)


def fault_cases():
    # Listed known misses fail on the unmodified design too, so they cannot tell a fault apart
    misses = {line.split()[0] for line in (ROOT / "tests" / "known_misses.txt").read_text().splitlines()
              if line.strip() and not line.startswith("#")}
    return sorted(str(p) for p in (ROOT / "tests" / "cases").iterdir()
                  if p.is_dir() and not p.name.startswith("full_") and p.name != "selftest"
                  and p.name not in misses)


def checks_for(row):
    if row["kind"] == "constraints":
        return [["python3", "flow/check_pins.py", "constraints/enping.lpf", "rtl/top/enping_top.sv"]]
    # A file whose logic depends on the variant is tested in both
    variant = "both" if not row["file"] or "HASHED" in (ROOT / row["file"]).read_text() else "hashed"
    return [["tb/top/run_cases.sh", "--variant", variant, "--jobs", "4", "--stop-on-fail"] + fault_cases()]


def baseline_from_ci(folder, wait_s):
    """Judge the unmodified RTL from the testbench stages of the same CI run, which run the same
    case folders on the same tree. Waits for both stages to finish."""
    folder = ROOT / folder
    deadline = time.time() + wait_s
    stages = [folder / f"tb-{variant}.status" for variant in ("direct", "hashed")]
    while not all(path.exists() for path in stages):
        if time.time() > deadline:
            return "time-out", f"the testbench stages did not finish within {wait_s} s"
        time.sleep(5)

    results = {}
    for variant in ("direct", "hashed"):
        log = ROOT / "build" / f"tb_{variant}.log"
        if not log.exists():
            return "no-log", f"{log} is missing"
        text = log.read_text()
        if not re.search(r"^\d+ passed, \d+ failed$", text, re.MULTILINE):
            return "no-log", f"{log} has no closing count"
        for match in re.finditer(r"^(PASS|FAIL) (\S+) (direct|hashed)\b", text, re.MULTILINE):
            results[(match[2], match[3])] = match[1]

    # Every fault case that applies to a variant must have passed there
    needed = [pathlib.Path(case).name for case in fault_cases()]
    failed = sorted(f"{name} {variant}" for (name, variant), outcome in results.items()
                    if name in needed and outcome != "PASS")
    absent = [name for name in needed if not any((name, variant) in results for variant in ("direct", "hashed"))]
    if failed or absent:
        return "fails", f"failed: {' '.join(failed) or 'none'}; not run: {' '.join(absent) or 'none'}"
    return "missed", f"{len(results)} case runs of the testbench stages passed"


def run_one(row):
    copy = WORK / row["id"]
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for entry in ("rtl", "tb", "tests", "constraints", "flow", "model", "Makefile"):
        source = ROOT / entry
        if source.is_dir():
            shutil.copytree(source, copy / entry)
        elif source.exists():
            shutil.copy(source, copy / entry)
    (copy / "build").mkdir()

    if row["file"]:
        target = copy / row["file"]
        lines = target.read_text().splitlines(keepends=True)
        number = row["placed"]
        if number > len(lines) or lines[number - 1].rstrip("\n") != row["original"]:
            return row, "gone", f"line {number} of the copy no longer holds the row's text"
        lines[number - 1] = row["mutated"] + "\n"
        target.write_text("".join(lines))

    for command in checks_for(row):
        try:
            result = subprocess.run(command, cwd=copy, capture_output=True, text=True, timeout=3600)
        except subprocess.TimeoutExpired:
            return row, "time-out", "the check ran past 3600 s"
        log = result.stdout + result.stderr
        (copy / "check.log").write_text(log)
        if result.returncode != 0:
            if re.search(r"^build of \w+ failed", log, re.MULTILINE):
                return row, "no-build", log.strip().splitlines()[0]
            return row, "caught", log.strip().splitlines()[-1] if log.strip() else ""
    return row, "missed", "every check passed"


def run(args):
    table, _ = read_table()
    rows = [row for row in table if not args.only or row["id"] in args.only]
    if not rows:
        sys.exit("no planted faults in " + str(TABLE))
    missed = 0
    caught = {"rtl": 0, "constraints": 0}

    # Every row is placed by its text before any copy is made
    placed = []
    for row in rows:
        number, reason = locate(row)
        where = f"{row['file']}:{number or row['line']}"
        if number is not None and number != int(row["line"]):
            where += f" (table {row['line']})"
        label = f"fault {row['id']:>3} {row['kind']:11s} {where} {row['operator']}:"
        if number is None:
            print(f"{label} FAILS, the row cannot be placed: {reason}")
            missed += 1
        elif row["note"].startswith("equivalent") and not args.only:
            print(f"{label} listed as equivalent, not run")
        else:
            placed.append(dict(row, placed=number, label=label))
    if missed:
        print("A row that cannot be placed stays failing until the table is set by hand: its line and "
              "occurrence, or its removal with a note of the commit at which its line went.")

    # Unmodified copies must pass every check, or each fault would look caught
    # With --baseline-from the RTL baseline is taken from the testbench stages of the same CI run
    kinds = ("constraints",) if args.baseline_from else ("rtl", "constraints")
    baselines = [dict(id=f"unmodified-{kind}", kind=kind, file="", line="0", operator="none",
                      original="", mutated="", note="") for kind in kinds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, outcome, detail in pool.map(run_one, baselines + placed):
            if not row["file"]:
                print(f"{row['id']}: {'passes' if outcome == 'missed' else 'FAILS ' + outcome} {detail}")
                missed += outcome != "missed"
                continue

            # An equivalent fault is run only when named, and never counts either way
            if row["note"].startswith("equivalent"):
                if outcome == "caught":
                    print(f"{row['label']} caught, although listed as equivalent, so its note must be checked; "
                          f"not counted {detail}")
                else:
                    print(f"{row['label']} {outcome} (listed as equivalent, not counted) {detail}")
                continue
            print(f"{row['label']} {outcome} {detail}")
            if outcome == "caught":
                caught[row["kind"]] += 1
            elif outcome in ("missed", "time-out", "gone"):
                missed += 1
            elif outcome == "no-build":
                print(f"  row {row['id']} leaves the table at the next draw once its note says no-build")

    if args.baseline_from:
        outcome, detail = baseline_from_ci(args.baseline_from, args.baseline_wait)
        print(f"unmodified-rtl (testbench stages in {args.baseline_from}): "
              f"{'passes' if outcome == 'missed' else 'FAILS ' + outcome} {detail}")
        missed += outcome != "missed"

    # At least three caught, one of them in the constraints
    short = 0 if sum(caught.values()) >= 3 and caught["constraints"] >= 1 else 1
    if short:
        print(f"fewer than three caught faults with one in the constraints: {caught}")
    print(f"faults: {sum(caught.values())} passed, {missed + short} failed")
    sys.exit(1 if missed or short else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--kind", choices=["rtl", "constraints"], required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--changed-since", metavar="REVISION",
                         help="draw only from lines added or changed since this commit")
    drawing.add_argument("--within", nargs="*", metavar="FILE", help="draw only from these files")
    adding = sub.add_parser("add")
    adding.add_argument("--kind", choices=["rtl", "constraints"], required=True)
    adding.add_argument("--file", required=True)
    adding.add_argument("--line", type=int, required=True)
    adding.add_argument("--operator", required=True)
    adding.add_argument("--note", default="")
    running = sub.add_parser("run")
    running.add_argument("--jobs", type=int, default=8)
    running.add_argument("--only", nargs="*")
    running.add_argument("--baseline-from", metavar="FOLDER",
                         help="CI stage folder whose tb-direct and tb-hashed results stand for the RTL baseline")
    running.add_argument("--baseline-wait", type=int, default=3600, help="seconds to wait for those stages")
    args = parser.parse_args()
    {"draw": draw, "add": add, "run": run}[args.command](args)


if __name__ == "__main__":
    main()
