#!/usr/bin/env bash
# ==========================================================================
# mutant_proof.sh : model-check a mutant against the design
# ==========================================================================
# mutant_proof.sh NAME FOLDER [TASK]
#
# TASK prove (the default) runs an unbounded proof, bmc a bounded search.
# Exit 0 only when every assertion holds for the task.

set -euo pipefail

name=$1
folder=$2
task=${3:-prove}
cases=tests/cases/mutants

# ==========================================================================
# Mutants and scopes
# ==========================================================================
tx_rtl="rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_crc32.sv rtl/sre_ram_sp_256x128.sv"
tx_rtl="$tx_rtl rtl/sre_link_tx_queue.sv rtl/sre_retx.sv"
# Every flop outside the counts is cut out and held once by the proof top
count_probes="build_seq=build_seq send=u_retx.send oldest=u_retx.oldest next_new=u_retx.next_new"
count_probes="$count_probes apply_oldest=u_retx.apply_oldest apply_oldest_value=u_retx.apply_oldest_value"
count_probes="$count_probes apply_nak_replay=u_retx.apply_nak_replay apply_nak_seq=u_retx.apply_nak_seq"
count_probes="$count_probes record_counts=u_retx\\.record_counts\\[(\\d+)\\]"
count_probes="$count_probes state=~u_retx\\.record_counts\\[\\d+\\]"
case $name in
  record_counts_reset)
    patch=record_counts_reset.patch
    top=sre_link_tx_unit
    rtl="$tx_rtl rtl/sre_packer.sv $cases/sre_link_tx_unit.sv"
    ;;
  record_counts_retx)
    patch=record_counts_reset.patch
    top=sre_retx_unit
    rtl="$tx_rtl $cases/sre_retx_unit.sv"
    ;;
  record_counts_shifted)
    # Counts written one slot ahead, so the first message reads a stale count
    patch=record_counts_shifted.patch
    top=sre_retx_unit
    rtl="$tx_rtl $cases/sre_retx_unit.sv"
    ;;
  *)
    echo "mutant_proof.sh: no mutant named $name" >&2
    exit 2
    ;;
esac
free_init='*record_counts*'
proof=record_counts_proof.sv
probes=$count_probes

# ==========================================================================
# Design and mutated copies
# ==========================================================================
rm -rf "$folder"
mkdir -p "$folder/design" "$folder/mutant"
cp --parents $rtl $cases/formal_cells.sv "$folder/design"
cp --parents $rtl $cases/formal_cells.sv "$folder/mutant"
patch -s -p1 -d "$folder/mutant" < "$cases/$patch"
# Every register of the scope but the mutated ones is set by the reset, so
# those power up at zero; the mutated registers of the mutant power up free.
for side in design mutant; do
  init="setundef -zero -init"
  [[ $side == mutant ]] && init="$init w:* w:$free_init %d"
  { echo "--top $top"; for file in $rtl $cases/formal_cells.sv; do echo "$side/$file"; done; } > "$folder/$side.f"
  (cd "$folder" && yosys -q -l "$side.log" -p "read_slang -F $side.f; hierarchy -auto-top; proc; flatten; memory_map; $init;
     expose -evert t:fakeram_256x128; opt_clean; write_json $side.full.json") || { echo "mutant_proof.sh: $side could not be read" >&2; exit 1; }
  python3 scripts/ungate_clocks.py "$folder/$side.full.json" "$folder/$side.json" "unit_$side" $probes
done
python3 scripts/mutant_miter.py "$folder/design.json" "$folder/mutant_miter.sv"
cp $cases/mutant_proof.sby "$folder"
cp $cases/$proof "$folder/mutant_proof.sv"

# ==========================================================================
# Run
# ==========================================================================
echo "mutant_proof.sh: $name ($task) in $folder"
status=0
(cd "$folder" && timeout "${PROOF_WALL_S:-3600}" sby -f mutant_proof.sby "$task" > "$task.log" 2>&1) || status=$?
grep -h 'summary: \|DONE\|Assert failed' "$folder/$task.log" | sed 's/^SBY *[0-9:]* *//' | tail -n 6
if [[ $status -ne 0 ]]; then
  echo "mutant_proof.sh: $name: exit $status, not proved" >&2
  exit 1
fi
echo "mutant_proof.sh: $name: $task passed"
