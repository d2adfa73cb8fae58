#!/bin/sh
# The bench's reset_lite run with the register file's write hand-over checked at every write:
# check_lite_handover.sh WORK FILES.. SIMULATE holds the simulator's command (tools/tools.mk).
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 WORK FILES.." >&2
  exit 2
fi
work=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIMULATE:?SIMULATE is not set}"

fail() {
  echo "LITE HANDOVER FAIL: $*"
  exit 1
}

for file in "$@"; do
  [ -f "$file" ] || fail "$file is missing"
done

# the design's files, the bench as design.json lists it, and the bound check
mkdir -p "$work"
python3 - "$root" "$work" <<'PYTHON' || fail "design.json has no bench"
import json, os, sys

root, work = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
bench = design["bench"]
with open(os.path.join(work, "bench.f"), "w") as handle:
    for folder in bench.get("inc", []):
        handle.write(f"+incdir+{os.path.join(root, folder)}\n")
    for name in bench["files"]:
        handle.write(os.path.join(root, name) + "\n")
with open(os.path.join(work, "bench.txt"), "w") as handle:
    handle.write(f"{bench['top']} {design['clocks'][0]['period_ns']}\n")
PYTHON
{
  echo "+define+FUNCTIONAL"
  "$root/scripts/kit_models.sh" rtl
  for file in "$@"; do
    echo "$file"
  done
  cat "$work/bench.f"
  echo "$root/tests/lite_handover/reg_file_handover_check.sv"
} > "$work/files.f"

read -r top period < "$work/bench.txt"
log="$work/reset_lite.log"
status=0
# shellcheck disable=SC2086
timeout 600 $SIMULATE -f "$work/files.f" --top "$top" +test=reset_lite +period_ns="$period" < /dev/null > "$log" 2>&1 \
  || status=$?
grep -E 'BENCH MISS|BENCH FAIL' "$log" | head -n 5 || true

# The verdict is the hand-over check's own. The run must reach its end, where the bench reports
# every miss, so that the check saw all of the run's writes; the bench's other checks are sign-off's.
checked=$(sed -n 's/^write hand-overs checked \([0-9]*\), .*/\1/p' "$log" | tail -n 1)
moved=$(sed -n 's/^write hand-overs checked [0-9]*, moved with their address or data \([0-9]*\)$/\1/p' "$log" | tail -n 1)
[ -n "$checked" ] && [ -n "$moved" ] || fail "the hand-over check reported nothing, so it was not bound ($log)"
[ "$checked" -gt 0 ] || fail "the hand-over check saw no write ($log)"
grep -q -E '^BENCH PASS$|^BENCH FAIL [0-9]+ checks missed' "$log" \
  || fail "reset_lite run did not reach its end (exit $status, $log)"
[ "$moved" -eq 0 ] || fail "$moved of $checked writes handed over while their address or data changed ($log)"
echo "LITE HANDOVER PASS: $checked writes handed over, each with its address and data already held"
