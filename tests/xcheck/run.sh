#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${1:-$root/build/xcheck}"
mkdir -p "$out"
cd "$root"
iverilog -g2012 -o "$out/xcheck.vvp" rtl/rge_pkg.sv $(ls rtl/*.sv | grep -v rge_pkg.sv) sim/*.sv tests/xcheck/rge_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q '^XCHECK PASS$' "$out/xcheck.log"
