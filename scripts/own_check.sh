#!/usr/bin/env bash
# Runs one of the project's own checks under its key in signoff/pending.
# Usage: own_check.sh KEY [--miss TEXT] COMMAND...
# A failing check passes here only while signoff/pending lists its key and its output shows
# TEXT, the listed figure, so that a crash, a build error or another figure is never taken
# for the listed miss. A listed key without --miss fails. A check that passes while listed
# fails, because its row must then go. OWN_CHECK_PENDING names another list, for self-tests.
set -uo pipefail
key="$1"
shift
miss_text=""
if [ "${1:-}" = "--miss" ]; then
  miss_text="$2"
  shift 2
fi
pending="${OWN_CHECK_PENDING:-$(dirname "$0")/../signoff/pending}"

listed=0
if [ -f "$pending" ] && grep -q "^${key}[[:space:]]" "$pending"; then
  listed=1
fi

output=$(mktemp)
"$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}

shown=0
if [ -n "$miss_text" ] && grep -qF -- "$miss_text" "$output"; then
  shown=1
fi
rm -f "$output"

if [ "$listed" -eq 1 ] && [ -z "$miss_text" ]; then
  echo "OWN CHECK $key: FAIL, listed in signoff/pending but called without the text of its figure (--miss)" >&2
  exit 1
fi
if [ "$status" -eq 0 ] && [ "$listed" -eq 1 ]; then
  echo "OWN CHECK $key: passed, but signoff/pending still lists it" >&2
  exit 1
fi
if [ "$status" -ne 0 ] && { [ "$listed" -eq 0 ] || [ "$shown" -eq 0 ]; }; then
  echo "OWN CHECK $key: FAIL (exit $status)" >&2
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "OWN CHECK $key: listed miss, kept open in signoff/pending"
else
  echo "OWN CHECK $key: pass"
fi
