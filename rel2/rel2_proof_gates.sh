#!/usr/bin/env bash
# ==========================================================================
# rel2_proof_gates.sh : clock gate mutants of release 2.0 model-checked
# ==========================================================================
# rel2_proof_gates.sh NAME SOURCE FOLDER [TASK]
#
# NAME names a patch of tests/cases/rel2_gate_mutants, SOURCE the folder
# whose rtl/ holds release 2.0's RTL. TASK prove (the default) runs
# k-induction, bmc a bounded search. Exit 0 when every assertion holds, 2
# when one fails, and 1 for anything else.

set -euo pipefail

name=$1
source=$2
folder=$3
task=${4:-prove}
cases=tests/cases/rel2_gate_mutants

# ==========================================================================
# Scopes
# ==========================================================================
case $name in
  age_*)
    top=rel2_age_unit
    rtl="rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_drain_age.sv"
    proof=rel2/rel2_proof_gate_age.sv
    probes=('high=u_age\.state_high' 'low=u_age\.state_low' 'held=u_edge\.reset_held'
            'state=~u_age\.g_group\[7\]\..*')
    apart=""
    ;;
  window_apply_*)
    top=rel2_window_apply_unit
    rtl="rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_ord_window.sv rtl/sre_apply.sv"
    proof=rel2/rel2_proof_gate_window_apply.sv
    probes=('valid=u_window\.g_entry\[14\]\.valid' 'sid=u_window\.g_entry\[14\]\.sid'
            'check_match=u_apply\.check_match' 'port_match=u_apply\.port_match'
            'state=~u_window\.g_entry\[14\]\.sid|u_apply\.(check|port)_match')
    apart=""
    ;;
  window_*)
    top=rel2_window_unit
    rtl="rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_ord_window.sv"
    proof=rel2/rel2_proof_gate_window.sv
    probes=('state=~u_window\.g_entry\[14\]\.sid')
    apart="entry_sid entry_valid"
    ;;
  *)
    echo "rel2_proof_gates.sh: no mutant named $name" >&2
    exit 1
    ;;
esac
[[ -f $cases/$name.patch ]] || { echo "rel2_proof_gates.sh: no $cases/$name.patch" >&2; exit 1; }

# ==========================================================================
# Design and mutant netlists
# ==========================================================================
rm -rf "$folder"
for side in design mutant; do
  mkdir -p "$folder/$side/rtl"
  for file in $rtl; do
    cp "$source/$file" "$folder/$side/rtl/" || { echo "rel2_proof_gates.sh: no $source/$file" >&2; exit 1; }
  done
  cp tests/cases/mutants/formal_cells.sv rel2/rel2_proof_gate_units.sv "$folder/$side/"
done
patch -s -p1 -d "$folder/mutant" < "$cases/$name.patch"

# Every flop powers up at zero, as after the reset cycles of the proof top
for side in design mutant; do
  (cd "$folder/$side" && yosys -q -l ../$side.log -p "read_slang --top $top $rtl formal_cells.sv rel2_proof_gate_units.sv;
     hierarchy -top $top; proc; flatten; memory_map; setundef -zero -init; opt_clean; write_json ../$side.full.json") ||
    { echo "rel2_proof_gates.sh: the $side scope could not be read" >&2; exit 1; }
  python3 scripts/ungate_clocks.py "$folder/$side.full.json" "$folder/$side.json" "unit_$side" "${probes[@]}"
done

# A mutant that adds or drops a flop would shift the held state against the
# design's, which reads as a difference that neither netlist has, so stop.
python3 - "$folder/design.json" "$folder/mutant.json" <<'EOF' ||
import json
import sys

widths = []
for path in sys.argv[1:]:
    with open(path) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    widths.append({name: len(port["bits"]) for name, port in module["ports"].items()})
sys.exit(widths[0] != widths[1])
EOF
  { echo "rel2_proof_gates.sh: the mutant's ports or held state differ from the design's in width" >&2; exit 1; }

python3 scripts/mutant_miter.py "$folder/design.json" "$folder/mutant_miter.sv" $apart
cp rel2/rel2_proof_gates.sby "$folder/"
cp $proof "$folder/gate_proof.sv"

# ==========================================================================
# Run
# ==========================================================================
echo "rel2_proof_gates.sh: $name ($task) in $folder"
status=0
(cd "$folder" && timeout "${PROOF_WALL_S:-1200}" sby -f rel2_proof_gates.sby "$task" > "$task.log" 2>&1) || status=$?
grep -h 'summary: \|DONE' "$folder/$task.log" | sed 's/^SBY *[0-9:]* *//' | tail -n 4
case $status in
  0) echo "rel2_proof_gates.sh: $name: $task passed" ;;
  2) echo "rel2_proof_gates.sh: $name: an assertion fails" >&2; exit 2 ;;
  *) echo "rel2_proof_gates.sh: $name: exit $status, no answer" >&2; exit 1 ;;
esac
