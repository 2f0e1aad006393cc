#!/usr/bin/env python3
"""Run the crossing FIFO testbench on broken copies of cdc_fifo, with a model that
holds nothing back and against a list that names a passing case, and fail unless
each is caught by the check it is aimed at."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SOURCE = ROOT / "rtl" / "common" / "cdc_fifo.sv"
OUT = ROOT / "build" / "cdc" / "bad_inputs"

READER_DROP = """    end else if (rd_up && !wr_up_at_rd) begin
      rd_up       <= 1'b0;
      rd_seen_low <= 1'b1;
      rd_bin      <= '0;
      rd_gray     <= '0;
"""

ZERO_WAIT = "localparam logic [7:0] ZERO_WAIT = LOW_CYCLES / 2;"
ZERO_STEP = """  always_ff @(posedge wr_clk)
    if (!wr_up && wr_wait == ZERO_WAIT) begin"""
ZERO_WITH_RESET = """  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n || !wr_up && wr_wait == ZERO_WAIT) begin"""

# name, original text, broken text, message expected in a case log, run.sh options, resets
BROKEN = [
    ("reader_gray_lags", "rd_gray <= to_gray(rd_bin + 1'b1);", "rd_gray <= to_gray(rd_bin);",
     "after word", [], 2000),
    ("data_bit_flipped", "if (wr_push) memory[wr_bin] <= wr_data;", "if (wr_push) memory[wr_bin] <= wr_data ^ 1'b1;",
     "was never written", [], 2000),
    ("writer_keeps_pointer", ZERO_STEP, ZERO_STEP.replace("!wr_up && wr_wait == ZERO_WAIT", "1'b0"),
     "first word", [], 2000),
    ("reader_keeps_pointer", READER_DROP, "\n".join(READER_DROP.splitlines()[:3]) + "\n",
     "first word", [], 2000),
    ("writer_stays_down", "wr_up   <= 1'b1;", "wr_up   <= 1'b0;",
     "no restart within", [], 2000),
    # The runs with the model on must catch it as well
    ("metastable_stays_down", "wr_up   <= 1'b1;", "wr_up   <= 1'b0;",
     "no restart within", ["--metastable"], 2000),
    ("ready_after_drop", "    else if (wr_started && !rd_up_at_wr) wr_ready <= 1'b0;\n", "",
     "while wr_running is low", [], 2000),
    # Zeroing while the reset is still asserted brings back the stale read, seen only with the model on
    ("pointer_zeroed_in_reset", ZERO_WAIT, ZERO_WAIT.replace("LOW_CYCLES / 2", "0"),
     "wrong read", ["--metastable"], 10000),
    # The pointer cleared with wr_up by the reset, as in release 1.1
    ("pointer_reset_with_up_flag", ZERO_STEP, ZERO_WITH_RESET,
     "wrong read", ["--metastable"], 10000),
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
        if source.count(original) != 1:
            print(f"FAIL {name}: the text to break is not found once in {SOURCE.relative_to(ROOT)}")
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

    # MODEL AND LIST
    # With a zero window the model holds nothing back, which a model-on run must report.
    folder = OUT / "window_zero"
    status, _ = run(["sh", "tb/unit/cdc/run.sh", "--metastable", "1"],
                    {"CDC_OUT": str(folder), "CDC_RESETS": "2000", "CDC_PLUSARGS": "+metastable_window=0"},
                    OUT / "window_zero.log")
    logs = "".join(path.read_text() for path in sorted((folder.parent / (folder.name + "_s1")).glob("cdc_*.log")))
    caught = [line for line in logs.splitlines() if line.startswith("ERROR") and "held back no" in line]
    if status == 0 or not caught:
        print(f"FAIL window_zero: a model that held nothing back was not reported (exit {status})")
        failures += 1
    else:
        print(f"caught window_zero: {caught[0][:160]}")

    # A listed case that passes must fail the judgement.
    misses = OUT / "listed_misses.txt"
    misses.write_text("cdc_same_rate_metastable unit listed here to check the judgement\n")
    status, text = run(["sh", "tb/unit/cdc/run.sh", "--metastable", "1"],
                       {"CDC_OUT": str(OUT / "listed_pass"), "CDC_RESETS": "2000", "CDC_MISSES": str(misses)},
                       OUT / "listed_pass.log")
    if status == 0 or "listed miss now passes" not in text:
        print(f"FAIL listed_pass: a listed miss that passes was not reported (exit {status})")
        failures += 1
    else:
        print("caught listed_pass: " + next(line for line in text.splitlines() if "listed miss now passes" in line))

    print(f"{len(BROKEN) + 2 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
