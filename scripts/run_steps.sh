#!/usr/bin/env bash
# Run make targets one after another, report each, and count them
set -uo pipefail

passed=0
failed=0
for target in "$@"; do
  echo "=== $target"
  start=$SECONDS
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $target FAILED in $((SECONDS - start)) s"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
