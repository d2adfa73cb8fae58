#!/bin/sh
# TRB read latency: check_trb_latency.sh [--contention] LIMIT WORK rtl FILES.. | LIMIT WORK netlist NETLIST
# Walker 0 alone by default; with --contention every walker at once, with fills.
# SIMULATE holds the simulator's command (tools/tools.mk).
set -eu

mode=latency
if [ "${1:-}" = "--contention" ]; then
  mode=contention
  shift
fi
if [ $# -lt 4 ]; then
  echo "usage: $0 [--contention] LIMIT WORK rtl FILES.. | $0 [--contention] LIMIT WORK netlist NETLIST" >&2
  exit 2
fi
limit=$1
work=$2
kind=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIMULATE:?SIMULATE is not set}"

if [ "$mode" = contention ]; then
  verdict="TRB CONTENTION"
  plusargs=+contention
  summary='^(walker [0-9]+:|latency |requests at once|contended )'
else
  verdict="TRB LATENCY"
  plusargs=
  summary='^(read |reads |walker )'
fi

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "$verdict FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# The RTL's walker count comes from the top's parameter.
if [ "$kind" = netlist ]; then
  target=$1
  set -- "$1"
  python3 "$root/tests/trb_latency/trb_probes.py" "$target" "$work/trb_probes.svh" \
    || { echo "$verdict FAIL: no probes"; exit 1; }
else
  target=rtl
  top=
  for file in "$@"; do
    case "$file" in
      */xhc_engine.sv|xhc_engine.sv) top=$file ;;
    esac
  done
  python3 "$root/tests/trb_latency/trb_probes.py" rtl "$work/trb_probes.svh" --source "$top" \
    || { echo "$verdict FAIL: no probes"; exit 1; }
fi

{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$work"
  "$root/scripts/kit_models.sh" "$kind"
  for file in "$@"; do
    echo "$file"
  done
  echo "$root/tests/trb_latency/trb_latency_tb.sv"
} > "$work/files.f"

timeout 900 $SIMULATE -f "$work/files.f" --top trb_latency_tb "+limit=$limit" $plusargs > "$work/sim.log" 2>&1 || true
grep -E "$summary" "$work/sim.log" || true
grep -E '^error: ' "$work/sim.log" | head -n 20 || true
result=$(grep -E "^$verdict (PASS|FAIL)" "$work/sim.log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$work/sim.log"
  echo "$verdict FAIL: no verdict, see $work/sim.log"
  exit 1
fi
echo "$result ($target)"
case "$result" in
  "$verdict PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
