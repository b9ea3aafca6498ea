#!/bin/bash
# Trial: does the detailed router go on from wires that an earlier detailed_route saved?
# Builds the platform's gcd example to global routing with the stock flow in a scratch folder, routes it
# for one iteration and saves the database, then routes that database again to the router's end.
# usage: runs/trials/route_continue_trial.sh WORK_DIR
set -e
work=${1:?scratch folder}
mkdir -p "$work"
make -C "$FLOW_HOME" DESIGN_CONFIG=designs/asap7/gcd/config.mk WORK_HOME="$work" \
  "$work/results/asap7/gcd/base/5_1_grt.odb" > "$work/flow.log" 2>&1
cat > "$work/part1.tcl" <<TCL
read_db $work/results/asap7/gcd/base/5_1_grt.odb
set_thread_count 2
detailed_route -droute_end_iter 1 -or_seed 1 -verbose 1 -output_drc $work/part1_drc.rpt
write_db $work/part1.odb
TCL
cat > "$work/part2.tcl" <<TCL
read_db $work/part1.odb
set_thread_count 2
detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $work/part2_drc.rpt
write_db $work/part2.odb
TCL
for part in part1 part2; do
  openroad -no_init -exit "$work/$part.tcl" > "$work/$part.log" 2>&1
  echo "$part: $(grep -E 'Start .*iteration|Number of violations' "$work/$part.log" | tr -s ' ' | paste -sd ' ')"
done
