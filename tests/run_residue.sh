#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/residue}
mkdir -p "$build"
cd "$root"

rtl="rtl/rge_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rge_pkg.sv$') $(ls sim/*.sv sim/cells/*.sv 2>/dev/null || true)"
bench="model/rge_model.sv tb/rge_messages.sv tb/rge_scoreboard.sv tb/rge_bench.sv tests/rge_residue_tb.sv"
status=0

for entries in 8 12; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module rge_residue_tb -GENTRIES=$entries \
    --Mdir "$build/entries_$entries" -o Vrge_residue_tb \
    $rtl $bench > "$build/entries_$entries.build.log" 2>&1 || {
      echo "RESIDUE_ENTRIES=$entries: build failed, see $build/entries_$entries.build.log"
      status=1
      continue
    }
  "$build/entries_$entries/Vrge_residue_tb" +test=spill+closing_bursts+staging_full+staging_interleaved +period_ns=0.943 \
    > "$build/entries_$entries.log" 2>&1 || true
  grep -e '^closing_bursts: rx_tready low in .* of ' -e '^FIGURE staging_lines' "$build/entries_$entries.log" |
    sed "s/^/RESIDUE_ENTRIES=$entries: /" || true
  if grep -v '^- ' "$build/entries_$entries.log" | tail -n 1 | grep -qx 'BENCH PASS' &&
     ! grep -q 'BENCH FAIL' "$build/entries_$entries.log"; then
    echo "RESIDUE_ENTRIES=$entries: pass"
  else
    echo "RESIDUE_ENTRIES=$entries: FAIL"
    grep -m 1 'BENCH FAIL' "$build/entries_$entries.log" || tail -n 3 "$build/entries_$entries.log"
    status=1
  fi
done

exit $status
