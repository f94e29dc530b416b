#!/usr/bin/env bash
# ==========================================================================
# mutant_proof.sh : model-check a mutant against the design
# ==========================================================================
# mutant_proof.sh NAME FOLDER [TASK]
#
# TASK prove (the default) runs an unbounded proof, by k-induction or by
# property directed reachability as the mutant's scope needs, and bmc a
# bounded search. Exit 0 only when every assertion holds for the task.
# MUTANT_SRC names the folder that holds rtl/ (default: the checkout).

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
# The read register of the first window macro is the only flop left in both copies
window_probes="rdata=u_retx\\.u_win0\\.rdata datapath_rst_n=datapath_rst_n"
window_probes="$window_probes stage1_valid=u_retx.stage1_valid stage1_kind=u_retx.stage1_kind"
window_probes="$window_probes stage1_macro=u_retx.stage1_macro stage2_valid=u_retx.stage2_valid"
window_probes="$window_probes stage2_kind=u_retx.stage2_kind stage2_macro=u_retx.stage2_macro"
window_probes="$window_probes read_pending=u_retx\\.u_win0\\.read_pending sel_q=u_retx\\.u_win0\\.sel_q"
window_probes="$window_probes compare_1=u_retx\\.u_win0\\.compare_1 compare_2=u_retx\\.u_win0\\.compare_2"
window_probes="$window_probes bist_sel=bist_sel bist_active=bist_active"
window_probes="$window_probes run_state=u_mbist.state_q run_count=u_mbist.count_q"
window_probes="$window_probes state=~u_retx\\.u_win0\\.rdata"
# fetch_valid of the drain is the only flop left in both copies
drain_probes="fetch_valid=u_drain\\.fetch_valid fetch_way=u_drain\\.fetch_way issue=u_drain\\.issue"
drain_probes="$drain_probes datapath_rst_n=datapath_rst_n bist_active=bist_active run_state=u_mbist.state_q"
drain_probes="$drain_probes state=~u_drain\\.fetch_valid"
# The core reset synchronizer is replaced by a wire in both scopes, so the
# proof top decides which core resets are taken
drain_rtl="rtl/sre_pkg.sv rtl/sre_sync.sv $cases/formal_reset_free.sv rtl/sre_clock_gate.sv rtl/sre_mbist_ctrl.sv"
drain_rtl="$drain_rtl rtl/sre_drain_age.sv rtl/sre_drain_stage.sv rtl/sre_drain.sv $cases/sre_drain_unit.sv"
window_rtl="rtl/sre_pkg.sv rtl/sre_sync.sv $cases/formal_reset_free.sv rtl/sre_clock_gate.sv rtl/sre_mbist_ctrl.sv"
window_rtl="$window_rtl rtl/sre_crc32.sv rtl/sre_ram_sp_256x128.sv rtl/sre_link_tx_queue.sv rtl/sre_retx.sv"
bridge_rtl="rtl/sre_sync.sv rtl/sre_reset_sync.sv rtl/sre_clock_gate.sv rtl/sre_ahb_bridge.sv $cases/sre_bridge_unit.sv"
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
  window_read_enable)
    patch=window_read_enable.patch
    top=sre_window_unit
    rtl="$window_rtl $cases/sre_window_unit.sv"
    ;;
  window_read_skip)
    # The read register loads in every cycle but the one after a read, so
    # the record stage sends the data of the read before
    patch=window_read_skip.patch
    top=sre_window_unit
    rtl="$window_rtl $cases/sre_window_unit.sv"
    ;;
  drain_fetch_reset)
    patch=drain_fetch_reset.patch
    top=sre_drain_unit
    rtl=$drain_rtl
    ;;
  drain_fetch_short)
    # The same mutant with core resets of one cycle, which leave a
    # transaction, from any state
    patch=drain_fetch_reset.patch
    top=sre_drain_unit
    rtl=$drain_rtl
    zero_init='*u_drain.fetch_valid'
    ;;
  bridge_launch)
    patch=bridge_launch.patch
    top=sre_bridge_unit
    rtl=$bridge_rtl
    ;;
  bridge_launch_fast)
    # The same mutant with hclk at 1.0 ns, outside the specification
    patch=bridge_launch.patch
    top=sre_bridge_unit
    rtl=$bridge_rtl
    ;;
  *)
    echo "mutant_proof.sh: no mutant named $name" >&2
    exit 2
    ;;
esac
case $name in
  record_counts_*)
    free_init='*record_counts*'
    proof=record_counts_proof.sv
    probes=$count_probes
    proof_task=prove
    ;;
  drain_fetch_*)
    free_init=''
    proof=drain_fetch_proof.sv
    probes=$drain_probes
    proof_task=prove
    ;;
  window_read_*)
    # k-induction of depth 2 had not finished after 7 minutes
    free_init='*u_win0.rdata'
    proof=window_read_proof.sv
    probes=$window_probes
    proof_task=pdr
    ;;
  bridge_launch*)
    # Two clocks, so a solver step is an instant at which a clock rises.
    # The core half's outputs are compared where the registers read them.
    free_init=''
    proof=bridge_launch_proof.sv
    probes='core_rst_n=core_rst_n'
    apart='reg_valid reg_write reg_addr write_data'
    proof_task=pdr
    ;;
esac
[[ $task == prove ]] && task=$proof_task

# ==========================================================================
# Design and mutated copies
# ==========================================================================
# The RTL files come from MUTANT_SRC (the checkout by default, or a patched
# release's copy), the scope wrappers and proof cells from the checkout.
src=${MUTANT_SRC:-.}
copy_scope() {
  local file
  for file in $rtl $cases/formal_cells.sv; do
    mkdir -p "$1/$(dirname "$file")"
    case $file in
      rtl/*) cp "$src/$file" "$1/$file" ;;
      *)     cp "$file" "$1/$file" ;;
    esac
  done
}
rm -rf "$folder"
mkdir -p "$folder/design" "$folder/mutant"
copy_scope "$folder/design"
copy_scope "$folder/mutant"
patch -s -p1 -d "$folder/mutant" < "$cases/$patch"
# Every register of the scope but the mutated ones is set by the reset, so
# those power up at zero; the mutated registers of the mutant power up free.
# The zero start values stay on the nets of the flops that the proof top
# holds, so the held state starts at zero as well. A search that must start
# from any state names the flops to start at zero in zero_init.
for side in design mutant; do
  init="setundef -zero -init"
  [[ $side == mutant && -n $free_init ]] && init="$init w:* w:$free_init %d"
  [[ -n ${zero_init:-} ]] && init="setundef -zero -init w:$zero_init"
  { echo "--top $top"; for file in $rtl $cases/formal_cells.sv; do echo "$side/$file"; done; } > "$folder/$side.f"
  (cd "$folder" && yosys -q -l "$side.log" -p "read_slang -F $side.f; hierarchy -auto-top; proc; flatten; memory_map; $init;
     expose -evert t:fakeram_256x128; opt_clean; write_json $side.full.json") || { echo "mutant_proof.sh: $side could not be read" >&2; exit 1; }
  python3 scripts/ungate_clocks.py "$folder/$side.full.json" "$folder/$side.json" "unit_$side" $probes
  if [[ $name == bridge_launch* ]]; then
    python3 scripts/step_clocks.py "$folder/$side.json" "$folder/$side.json"
  fi
done
python3 scripts/mutant_miter.py "$folder/design.json" "$folder/mutant_miter.sv" ${apart:-}
cp $cases/mutant_proof.sby "$folder"
{ [[ $name == drain_fetch_short ]] && echo '`define SHORT_RESETS'
  [[ $name == bridge_launch_fast ]] && echo '`define FAST_FABRIC'
  cat $cases/$proof; } > "$folder/mutant_proof.sv"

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
