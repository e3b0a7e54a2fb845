#!/usr/bin/env bash
# List rate over seeds
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/rate_probe.sh [FIRST [LAST]]
first=${1:-1}
last=${2:-20}
work=build/rate_probe
mkdir -p "$work"

# List the bench and RTL sources
grep -hv -e '^\s*#' -e '^\s*$' tb/files.f rtl/files.f > "$work/files.f"

# Run each seed
echo "rate_probe: test=list_rate, seeds $first to $last, logs in $work"
printf '%-6s %-10s %-10s %s\n' seed desc/cycle turn result
failures=0
for seed in $(seq "$first" "$last"); do
  log=$work/seed$seed.log
  status=0
  tools/rtlsim.sh "$work/files.f" "$log" +test=list_rate +seed="$seed" || status=$?
  rate=$(awk '/^FIGURE list_desc_per_cycle/ {print $3}' "$log")
  turn=$(awk '/^FIGURE list_turn_cycles/ {print $3}' "$log")
  result=fail
  if [[ $status -eq 0 ]] && grep -q '^BENCH PASS' "$log" && [[ -n $rate && -n $turn ]] &&
     awk -v rate="$rate" -v turn="$turn" 'BEGIN {exit !(rate >= 1.0 && turn <= 8)}'; then
    result=pass
  fi
  [[ $result == pass ]] || failures=$((failures + 1))
  printf '%-6s %-10s %-10s %s\n' "$seed" "${rate:-none}" "${turn:-none}" "$result"
done

# Summarize
echo "rate_probe: $failures of $((last - first + 1)) seeds below 1.000 descriptors per cycle, over 8 turn cycles or failing"
[[ $failures -eq 0 ]]
