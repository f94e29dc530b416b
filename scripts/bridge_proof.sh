#!/usr/bin/env bash
# ==========================================================================
# bridge_proof.sh : model-check bridge transfers against resets
# ==========================================================================
# bridge_proof.sh TASK SOURCE FOLDER
#
# TASK is a task of tests/cases/bridge/bridge_proof.sby, SOURCE the folder
# whose rtl/ holds the release's bridge. Exit 0 when every assertion holds,
# 2 when one fails (its trace is written as FOLDER/trace.txt), and 1 for
# anything else.

set -euo pipefail

task=$1
source=$2
folder=$3
cases=tests/cases/bridge
rtl="rtl/sre_sync.sv rtl/sre_reset_sync.sv rtl/sre_clock_gate.sv rtl/sre_ahb_bridge.sv"

# Release 1.2's bridge has no core_arst_n port
defines=""
[[ $task == release_1_2* ]] && defines="-D RELEASE_1_2"

# ==========================================================================
# Scope on the solver step
# ==========================================================================
rm -rf "$folder"
mkdir -p "$folder/rtl"
for file in $rtl; do
  cp "$source/$file" "$folder/rtl/" || { echo "bridge_proof.sh: no $source/$file" >&2; exit 1; }
done
cp $cases/sre_bridge_reset_unit.sv tests/cases/mutants/formal_cells.sv "$folder/rtl/"
files="$rtl rtl/sre_bridge_reset_unit.sv rtl/formal_cells.sv"

# Every flop of the scope powers up at zero
(cd "$folder" && yosys -q -l unit.log -p "read_slang $defines --top sre_bridge_reset_unit $files;
   hierarchy -top sre_bridge_reset_unit; proc; flatten; setundef -zero -init; opt_clean; write_json unit.full.json") ||
  { echo "bridge_proof.sh: the scope could not be read" >&2; exit 1; }
python3 scripts/ungate_clocks.py "$folder/unit.full.json" "$folder/unit.json" bridge_unit
python3 scripts/step_clocks.py "$folder/unit.json" "$folder/unit.json"
cp $cases/bridge_proof.sby $cases/bridge_proof.sv "$folder/"

# ==========================================================================
# Run
# ==========================================================================
echo "bridge_proof.sh: $task on $source in $folder"
status=0
(cd "$folder" && timeout "${PROOF_WALL_S:-3600}" sby -j 1 -f bridge_proof.sby "$task" > "$task.log" 2>&1) || status=$?
grep -h 'summary: \|DONE\|Assert failed\|failed assertion' "$folder/$task.log" | sed 's/^SBY *[0-9:]* *//' | tail -n 8
case $status in
  0)
    echo "bridge_proof.sh: $task: every assertion holds"
    ;;
  2)
    trace="$folder/bridge_proof_$task/engine_0/trace.vcd"
    [[ -s $trace ]] || { echo "bridge_proof.sh: $task: an assertion fails, but no trace was written" >&2; exit 1; }
    python3 scripts/bridge_trace.py "$trace" "$folder/trace.txt"
    echo "bridge_proof.sh: $task: an assertion fails, trace in $folder/trace.txt" >&2
    exit 2
    ;;
  124)
    echo "bridge_proof.sh: $task: stopped after ${PROOF_WALL_S:-3600} s, no answer" >&2
    exit 1
    ;;
  *)
    echo "bridge_proof.sh: $task: exit $status, no answer" >&2
    exit 1
    ;;
esac
