#!/usr/bin/env bash
# Run a check on its bad input and pass only when it fails as expected
set -uo pipefail

name=$1
expected=$2
shift 2
mkdir -p build/cases
echo "expect_failure: $name, log in build/cases/$name.log"
"$@" > "build/cases/$name.log" 2>&1
status=$?
grep -E "$expected" "build/cases/$name.log" | head -5
if [ $status -eq 0 ]; then
  echo "expect_failure: FAIL, $name passed on its bad input"
  exit 1
fi
if ! grep -qE "$expected" "build/cases/$name.log"; then
  echo "expect_failure: FAIL, $name failed (exit $status) without printing: $expected"
  exit 1
fi
echo "expect_failure: PASS, $name failed on its bad input as expected (exit $status)"
