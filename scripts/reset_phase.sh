#!/usr/bin/env bash
# Doorbell reset phase sweep
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/reset_phase.sh [RTL_DIR [WORK_DIR]]
rtl=${1:-rtl}
work=${2:-build/reset_phase}
skew=0.040
mkdir -p "$work"

# Split the asynchronously asserted hold into two branches
# The copy of the doorbell FIFO gives the lost-words logic (every read of
# core_hold on a line that names lost_start) one delay and every other read
# the other, standing in for unequal wire and gate delay behind the reset
# synchronizer.
split=$work/nqe_db_rx.sv
python3 - "$rtl/nqe_db_rx.sv" "$split" <<'EOF'
import re, sys
source, target = sys.argv[1:]
lines = open(source).read().splitlines(keepends=True)
word = re.compile(r'\bcore_hold\b')
out, defined = [], False
for line in lines:
    if re.match(r'\s*logic\s+core_hold\s*;', line):
        out.append(line)
    elif re.match(r'\s*assign\s+core_hold\s*=', line):
        out.append(line)
        out.append('  logic core_hold_lost_branch;\n  logic core_hold_other_branch;\n'
                   '  assign #(`LOST_BRANCH_DELAY) core_hold_lost_branch = core_hold;\n'
                   '  assign #(`OTHER_BRANCH_DELAY) core_hold_other_branch = core_hold;\n')
        defined = True
    elif word.search(line):
        branch = 'core_hold_lost_branch' if 'lost_start' in line else 'core_hold_other_branch'
        out.append(word.sub(branch, line))
    else:
        out.append(line)
if not defined:
    sys.exit(f'reset_phase: no assign of core_hold in {source}')
open(target, 'w').writelines(out)
EOF

# List the sources
grep -hv -e '^\s*#' -e '^\s*$' "$rtl/files.f" |
  sed -e "s|^rtl/|$rtl/|" -e "s|^$rtl/nqe_db_rx.sv$|$split|" > "$work/files.f"
grep -q "^$split$" "$work/files.f" || { echo "reset_phase: nqe_db_rx.sv not in $rtl/files.f"; exit 2; }
echo tb/models/ICGx1_ASAP7_75t_R.sv >> "$work/files.f"
echo tests/bench/nqe_db_rx_reset_tb.sv >> "$work/files.f"

# Sweep once without skew and once with each branch late
echo "reset_phase: RTL in $rtl, 111 phases of db_rst_n against clk, logs in $work"
failed=0
for run in none:0:0 lost_late:$skew:0 other_late:0:$skew; do
  IFS=: read -r name lost_delay other_delay <<< "$run"
  log=$work/$name.log
  echo "reset_phase: $name, lost-words branch +${lost_delay} ns, other branches +${other_delay} ns"
  status=0
  SIM_TOP=nqe_db_rx_reset_tb tools/rtlsim.sh "$work/files.f" "$log" \
    +define+LOST_BRANCH_DELAY="$lost_delay" +define+OTHER_BRANCH_DELAY="$other_delay" || status=$?
  wrong=$(grep -c 'WRONG$' "$log" || true)
  grep 'WRONG$' "$log" | sed 's/^/  /' || true
  if [[ $status -ne 0 ]] || ! grep -q '^RESET PHASE PASS' "$log"; then
    verdict=$(grep -m1 '^RESET PHASE' "$log" || echo "no verdict, simulator exit $status")
    echo "reset_phase: $name failed: $verdict"
    failed=$((failed + 1))
  else
    echo "reset_phase: $name passed, $wrong phases wrong"
  fi
done

# Summarize
if [[ $failed -eq 0 ]]; then
  echo "RESET PHASE PASS: one lost-words event with the right count at every phase, with and without skew"
else
  echo "RESET PHASE FAIL: $failed of 3 sweeps wrong"
fi
[[ $failed -eq 0 ]]
