#!/usr/bin/env bash
# Doorbell coalescing cases
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/db_coalesce_probe.sh [SEED]
seed=${1:-1}
work=build/db_coalesce_probe
mkdir -p "$work"

# List the bench and RTL sources
grep -hv -e '^\s*#' -e '^\s*$' tb/files.f rtl/files.f > "$work/files.f"

# Run the test
log=$work/db_coalesce.log
echo "db_coalesce_probe: test=db_coalesce, seed $seed, log in $log"
status=0
tools/rtlsim.sh "$work/files.f" "$log" +test=db_coalesce +seed="$seed" || status=$?

# Report each case with its errors
failures=0
cases="a b ca cb head_a head_b head_ca head_cb full create_cq create_sq db_reset head_full"
for name in $cases; do
  result=$(sed -n "s/^\[[0-9]*\] db_coalesce: case $name \(pass\|fail\).*/\1/p" "$log" | tail -n 1)
  if [[ -z $result ]]; then
    result="fail (no result line)"
  fi
  [[ $result == pass ]] || failures=$((failures + 1))
  printf 'case %-8s %s\n' "$name" "$result"
  grep "ERROR db_coalesce case $name[ :,]" "$log" | sed 's/^/  /' || true
done

# Take the verdict of the whole run
verdict=$(grep -m 1 '^BENCH' "$log" || true)
echo "db_coalesce_probe: ${verdict:-no verdict in the log}, simulator exit $status"
echo "db_coalesce_probe: $failures of $(wc -w <<< "$cases") cases failing"
[[ $failures -eq 0 && $status -eq 0 && $verdict == "BENCH PASS" ]]
