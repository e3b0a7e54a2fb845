#!/usr/bin/env bash
# RTL simulation of the bench
set -euo pipefail

# Usage: tools/rtlsim.sh FILE_LIST LOG [+PLUSARG...]
# SIM_TOP names another top than the bench's nqe_tb.
files=$1
log=$2
shift 2

# Run one test on one thread, so that a seed gives the same run on any host
poppy sim -f "$files" --top "${SIM_TOP:-nqe_tb}" -timescale 1ns/1ps --threads 1 --seed 1 "$@" > "$log" 2>&1
