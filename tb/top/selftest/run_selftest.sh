#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."

run=tb/top/run_cases.sh
cases=tests/cases/selftest
passed=0
failed=0

# GOOD CASES
if "$run" --dut stub "$cases/loopback" "$cases/stops_and_resets"; then
  echo "PASS good cases"
  passed=$((passed + 1))
else
  echo "FAIL good cases"
  failed=$((failed + 1))
fi

# PLANTED FAULTS
# Every fault must fail the run with its own message.
expect_failure() {
  local pattern=$1 output status
  shift
  output=$("$run" --dut stub --variant hashed "$@" 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" <<< "$output"; then
    echo "PASS fault caught ($*): $(grep -m 1 -- "$pattern" <<< "$output" | cut -c 1-160)"
    passed=$((passed + 1))
  else
    echo "FAIL fault missed ($*), wanted '$pattern', got: $(tail -n 2 <<< "$output" | head -n 1)"
    failed=$((failed + 1))
  fi
}

expect_failure "unexpected frame" "$cases/bad_expected"
expect_failure "never arrived" "$cases/bad_missing"
expect_failure "parse: .*tx_4.txt line 3" "$cases/bad_parse"
expect_failure "outside 76 to 76" "$cases/bad_range"
expect_failure "parse: .*host.txt line 27" "$cases/bad_read_parse"
expect_failure "read 1b at 0002 word 1 gave a5a5f00f" "$cases/bad_read"
expect_failure "largest of the words kept as scratch" "$cases/bad_max"
expect_failure "host.txt line 27: AT_NS 60000.0 reached" "$cases/bad_at"
expect_failure "wall-clock time-out" --timeout 0.05 "$cases/loopback"
expect_failure "undriven data bits" --tag write_z --define STUB_FAULT_WRITE_Z "$cases/loopback"
expect_failure "read 00f1 gave" --tag early --define STUB_FAULT_EARLY_CAPTURE "$cases/loopback"
expect_failure "right after a read" --tag turnaround --define STUB_FAULT_TURNAROUND "$cases/loopback"
expect_failure "bad FCS" --tag fcs --define STUB_FAULT_FCS "$cases/loopback"
expect_failure "gap of 11 bytes" --tag gap --define STUB_FAULT_GAP "$cases/loopback"
expect_failure "bad preamble" --tag preamble --define STUB_FAULT_PREAMBLE "$cases/loopback"
expect_failure "MISO changed" --tag miso --define STUB_FAULT_MISO "$cases/loopback"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
