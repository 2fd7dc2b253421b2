#!/usr/bin/env bash
# Judge a self-test's run of a check on a bad input, which must have failed
# for the expected reason: its log must hold a line matching PATTERN (a grep
# basic regular expression). The line found is quoted after a "selftest:"
# prefix, so that a self-test that passed prints no line of its own that
# reads as a failure of the check.
# Usage: tests/expect_refusal.sh LOG PATTERN WHAT
# Exit status 0 when the line is found, 1 when it is not or the log is missing.

set -u
if [ $# -ne 3 ]; then
  echo "selftest: FAIL, expect_refusal.sh takes LOG PATTERN WHAT, not: $*"
  exit 1
fi
log=$1
pattern=$2
what=$3

if [ ! -r "$log" ]; then
  echo "selftest: FAIL, $what: no log $log"
  exit 1
fi
found=$(grep -n -m 1 -e "$pattern" "$log")
if [ -z "$found" ]; then
  echo "selftest: FAIL, $what failed for another reason than the expected one; the end of $log:"
  tail -n 20 "$log" | sed 's/^/selftest:   /'
  exit 1
fi
echo "selftest: $what refused as expected, $log line ${found%%:*}: \"${found#*:}\""
