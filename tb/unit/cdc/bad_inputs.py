#!/usr/bin/env python3
"""Run the crossing FIFO testbench on broken copies of cdc_fifo and on a doctored
injection setting, and fail unless each is caught by the check it is aimed at."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SOURCE = ROOT / "rtl" / "common" / "cdc_fifo.sv"
OUT = ROOT / "build" / "cdc" / "bad_inputs"

WRITER_DROP = """      end else if (wr_started && !rd_up_at_wr) begin
        wr_up         <= 1'b0;
        wr_started    <= 1'b0;
        wr_wait       <= '0;
        wr_bin        <= '0;
        wr_gray       <= '0;
        wr_bin_ahead  <= (ADDR_WIDTH+1)'(1);
        wr_gray_ahead <= (ADDR_WIDTH+1)'(1);
"""
READER_DROP = """    end else if (rd_up && !wr_up_at_rd) begin
      rd_up       <= 1'b0;
      rd_seen_low <= 1'b1;
      rd_bin      <= '0;
      rd_gray     <= '0;
"""

ZERO_WAIT = "localparam logic [7:0] ZERO_WAIT = LOW_CYCLES / 2;"
ZERO_TEST = "if (!wr_up && wr_wait == ZERO_WAIT) begin"

# name, original text, broken text, message expected in a case log, run.sh options, resets
BROKEN = [
    ("reader_ignores_wr_up", "assign rd_running = rd_up && wr_up_at_rd;", "assign rd_running = rd_up;",
     "after word", [], 2000),
    ("data_bit_flipped", "if (wr_push) memory[wr_bin] <= wr_data;", "if (wr_push) memory[wr_bin] <= wr_data ^ 1'b1;",
     "was never written", [], 2000),
    ("writer_keeps_pointer", WRITER_DROP, "\n".join(WRITER_DROP.splitlines()[:4]) + "\n",
     "first word", [], 2000),
    ("reader_keeps_pointer", READER_DROP, "\n".join(READER_DROP.splitlines()[:3]) + "\n",
     "first word", [], 2000),
    ("writer_stays_down", "wr_up   <= 1'b1;", "wr_up   <= 1'b0;",
     "no restart within", [], 2000),
    # The listed misses must not hide another failure of the same cases
    ("listed_case_stays_down", "wr_up   <= 1'b1;", "wr_up   <= 1'b0;",
     "no restart within", ["--metastable"], 2000),
    ("ready_after_drop", "    else if (wr_started && !rd_up_at_wr) wr_ready <= 1'b0;\n", "",
     "while wr_running is low", [], 2000),
    ("held_pointer_never_zeroed", ZERO_TEST, "if (1'b0) begin",
     "first word", ["--hold"], 2000),
    # Zeroing while the reset is still asserted brings back the stale read, seen only with the model on
    ("held_pointer_zeroed_in_reset", ZERO_WAIT, ZERO_WAIT.replace("LOW_CYCLES / 2", "0"),
     "wrong read", ["--hold", "--metastable"], 10000),
]


def run(arguments, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(arguments, cwd=ROOT, env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    source = SOURCE.read_text()
    failures = 0

    # BROKEN DESIGNS
    for name, original, broken, message, options, resets in BROKEN:
        # Text found in both write side branches is broken in both, because only one is built
        if source.count(original) == 0:
            print(f"FAIL {name}: the text to break is not found in {SOURCE.relative_to(ROOT)}")
            failures += 1
            continue
        folder = OUT / name
        folder.mkdir(exist_ok=True)
        (folder / "cdc_fifo.sv").write_text(source.replace(original, broken))
        status, _ = run(["sh", "tb/unit/cdc/run.sh", *options, "1"],
                        {"CDC_RTL": str(folder / "cdc_fifo.sv"), "CDC_OUT": str(folder / "run"), "CDC_RESETS": str(resets)},
                        folder / "run.log")
        logs = "".join(path.read_text() for path in sorted((folder / "run_s1").glob("cdc_*.log")))
        caught = [line for line in logs.splitlines() if line.startswith("ERROR") and message in line]
        if status == 0 or not caught:
            print(f"FAIL {name}: not caught by '{message}' (run.sh exit {status}), see {folder}")
            failures += 1
        else:
            print(f"caught {name}: {caught[0][:160]}")

    # LIST KEPT TRUE
    # With a zero window nothing is held back, so the listed misses pass and the judgement must fail.
    folder = OUT / "window_zero"
    status, text = run(["sh", "tb/unit/cdc/run.sh", "--metastable", "1"],
                       {"CDC_OUT": str(folder), "CDC_RESETS": "2000", "CDC_PLUSARGS": "+metastable_window=0"},
                       OUT / "window_zero.log")
    if status == 0 or "listed miss now passes" not in text:
        print(f"FAIL window_zero: a listed miss that passes was not reported (exit {status})")
        failures += 1
    else:
        print("caught window_zero: " + next(line for line in text.splitlines() if "listed miss now passes" in line))

    print(f"{len(BROKEN) + 1 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
