#!/usr/bin/env bash
# ==========================================================================
# mutant_equiv.sh : prove a sign-off mutant equal to the design
# ==========================================================================
# mutant_equiv.sh NAME FOLDER
#
# MUTANT_SRC names the folder that holds rtl/ (default: the checkout), so
# that a later release's patched copy can be proved with the same scopes.
#
# The RTL with tests/cases/mutants/PATCH applied is the golden, and a
# netlist of the unchanged RTL is the candidate, so a pass says that the
# mutant and the design agree at every output of the scope, from reset on.
# A scope other than sre_top is synthesized here from its unit wrapper; for
# sre_top the netlist and stages of make synth are taken.

set -euo pipefail

name=$1
folder=$2
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
threads=${THREADS:-4}
cases=tests/cases/mutants

# ==========================================================================
# Mutants
# ==========================================================================
# patch, scope top, RTL files of the scope, clocks, reset, held inputs and
# any further job keys
extra=""
case $name in
  tap_reset_held)
    patch=tap_reset_held.patch
    top=sre_tap_unit
    rtl="rtl/sre_sync.sv rtl/sre_reset_sync.sv rtl/sre_tap.sv $cases/sre_tap_unit.sv"
    clocks="'tck'"
    reset="{trst_n: 0}"
    constants="{scan_en: 0, test_mode: 0}"
    ;;
  tap_reset_scan)
    # The same mutant with scan_en and test_mode free: one shift cycle after trst_n
    # takes the TAP to Capture-IR while the synchronized reset still holds
    patch=tap_reset_held.patch
    top=sre_tap_unit
    rtl="rtl/sre_sync.sv rtl/sre_reset_sync.sv rtl/sre_tap.sv $cases/sre_tap_unit.sv"
    clocks="'tck'"
    reset="{trst_n: 0}"
    constants=""
    ;;
  tap_reset_held_rev|tap_reset_scan_rev)
    # The same two cases on release 1.2 and later, whose TAP reads the
    # revision field: the scope takes it as a free input
    patch=tap_reset_held.patch
    top=sre_tap_unit
    rtl="rtl/sre_sync.sv rtl/sre_reset_sync.sv rtl/sre_tap.sv $cases/sre_tap_rev_unit.sv"
    clocks="'tck'"
    reset="{trst_n: 0}"
    constants="{scan_en: 0, test_mode: 0}"
    [[ $name == tap_reset_scan_rev ]] && constants=""
    ;;
  bridge_launch)
    patch=bridge_launch.patch
    top=sre_bridge_unit
    rtl="rtl/sre_sync.sv rtl/sre_reset_sync.sv rtl/sre_clock_gate.sv rtl/sre_ahb_bridge.sv"
    rtl="$rtl $cases/sre_bridge_unit.sv"
    clocks="'hclk', 'clk'"
    reset="{hresetn: 0, rst_n: 0}"
    constants="{scan_en: 0, test_mode: 0}"
    ;;
  collar_enable)
    patch=collar_enable.patch
    top=sre_collar_unit
    rtl="rtl/sre_sync.sv rtl/sre_clock_gate.sv rtl/sre_mbist_ctrl.sv rtl/sre_ram_sp_256x128.sv"
    rtl="$rtl $cases/sre_collar_unit.sv"
    clocks="'clk'"
    reset="{rst_n: 0}"
    constants=""
    ;;
  record_counts_reset)
    patch=record_counts_reset.patch
    top=sre_link_tx_unit
    rtl="rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_crc32.sv rtl/sre_ram_sp_256x128.sv"
    rtl="$rtl rtl/sre_link_tx_queue.sv rtl/sre_packer.sv rtl/sre_retx.sv $cases/sre_link_tx_unit.sv"
    clocks="'clk'"
    reset="{rst_n: 0, ram_rst_n: 0}"
    constants="{scan_en: 0}"
    # The mutant's counts have no reset, so their start values are left to
    # the checker; every later reset is still proved
    extra="unset_registers: chosen_after_reset"
    ;;
  record_counts_retx)
    # The window alone, with the packer's window side in the unit wrapper
    patch=record_counts_reset.patch
    top=sre_retx_unit
    rtl="rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_crc32.sv rtl/sre_ram_sp_256x128.sv"
    rtl="$rtl rtl/sre_link_tx_queue.sv rtl/sre_retx.sv $cases/sre_retx_unit.sv"
    clocks="'clk'"
    reset="{rst_n: 0, ram_rst_n: 0}"
    constants="{scan_en: 0}"
    extra="unset_registers: chosen_after_reset"
    ;;
  window_read_enable)
    # The read register of the first window macro loads in every cycle
    # outside the core reset. BIST and the datapath reset stay in the scope
    patch=window_read_enable.patch
    top=sre_window_unit
    rtl="rtl/sre_pkg.sv rtl/sre_sync.sv rtl/sre_reset_sync.sv rtl/sre_clock_gate.sv rtl/sre_mbist_ctrl.sv"
    rtl="$rtl rtl/sre_crc32.sv rtl/sre_ram_sp_256x128.sv rtl/sre_link_tx_queue.sv rtl/sre_retx.sv"
    rtl="$rtl $cases/sre_window_unit.sv"
    clocks="'clk'"
    reset="{rst_n: 0}"
    constants="{scan_en: 0, test_mode: 0}"
    ;;
  drain_fetch_reset)
    # fetch_valid of the drain without its reset
    patch=drain_fetch_reset.patch
    top=sre_drain_unit
    rtl="rtl/sre_pkg.sv rtl/sre_sync.sv rtl/sre_reset_sync.sv rtl/sre_clock_gate.sv rtl/sre_mbist_ctrl.sv"
    rtl="$rtl rtl/sre_drain_age.sv rtl/sre_drain_stage.sv rtl/sre_drain.sv $cases/sre_drain_unit.sv"
    clocks="'clk'"
    reset="{rst_n: 0}"
    constants="{scan_en: 0, test_mode: 0}"
    ;;
  window_read_bist_free)
    # The same mutant with the BIST broadcast free: a collar selected by BIST
    # during a functional read loads the mutant's read register alone
    patch=window_read_enable.patch
    top=sre_retx_unit
    rtl="rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_crc32.sv rtl/sre_ram_sp_256x128.sv"
    rtl="$rtl rtl/sre_link_tx_queue.sv rtl/sre_retx.sv $cases/sre_retx_unit.sv"
    clocks="'clk'"
    reset="{rst_n: 0, ram_rst_n: 0}"
    constants="{scan_en: 0}"
    ;;
  drain_fetch_scan)
    # The same mutant with test_mode free: test_mode rising during a core
    # reset leaves a datapath reset of one cycle
    patch=drain_fetch_reset.patch
    top=sre_drain_unit
    rtl="rtl/sre_pkg.sv rtl/sre_sync.sv rtl/sre_reset_sync.sv rtl/sre_clock_gate.sv rtl/sre_mbist_ctrl.sv"
    rtl="$rtl rtl/sre_drain_age.sv rtl/sre_drain_stage.sv rtl/sre_drain.sv $cases/sre_drain_unit.sv"
    clocks="'clk'"
    reset="{rst_n: 0}"
    constants="{scan_en: 0}"
    ;;
  record_counts_top)
    patch=record_counts_reset.patch
    top=sre_top
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    clocks="'clk', 'hclk', 'tck'"
    reset="{rst_n: 0, hresetn: 0, trst_n: 0}"
    constants="{scan_en: 0, test_mode: 0}"
    ;;
  *)
    echo "mutant_equiv.sh: no mutant named $name" >&2
    exit 2
    ;;
esac

mkdir -p "$folder"
folder=$(cd "$folder" && pwd -P)
rm -rf "$folder/mutant" "$folder/eq"
mkdir -p "$folder/mutant" "$folder/eq/in"

# ==========================================================================
# Design and mutated copies
# ==========================================================================
# The RTL files come from MUTANT_SRC (the checkout by default, or a patched
# release's copy), the scope wrappers from the checkout.
src=${MUTANT_SRC:-.}
copy_scope() {
  local file
  for file in $rtl; do
    mkdir -p "$1/$(dirname "$file")"
    case $file in
      rtl/*) cp "$src/$file" "$1/$file" ;;
      *)     cp "$file" "$1/$file" ;;
    esac
  done
}
rm -rf "$folder/design"
copy_scope "$folder/design"
copy_scope "$folder/mutant"
patch -s -p1 -d "$folder/mutant" < "$cases/$patch"
design_rtl=()
for file in $rtl; do design_rtl+=("$folder/design/$file"); done

# ==========================================================================
# Libraries, slow corner, as in synthesis
# ==========================================================================
libs=()
for vt in LVT SLVT; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeram_256x128 fakeram7_256x32 fakeregfile_128x64; do
  libs+=("$platform/lib/NLDM/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# ==========================================================================
# Candidate: the design
# ==========================================================================
if [[ $top == sre_top ]]; then
  cp "${SYNTH_NET:?SYNTH_NET is not set}" "$folder/eq/in/net.v"
  cp -r "${SYNTH_STAGES:?SYNTH_STAGES is not set}" "$folder/eq/in/stages"
else
  if ! gatesyn --top "$top" "${lib_flags[@]}" --same-polarity --registers keep \
       --dont-use 'SDF*' --dont-use 'ICG*' --threads "$threads" \
       --stages "$folder/eq/in/stages" -o "$folder/eq/in/net.v" "${design_rtl[@]}" > "$folder/synth.log" 2>&1; then
    tail -n 20 "$folder/synth.log"
    echo "mutant_equiv.sh: $name: the scope could not be synthesized" >&2
    exit 1
  fi
fi

# ==========================================================================
# Golden: the mutant
# ==========================================================================
mutant_rtl=()
for file in $rtl; do mutant_rtl+=("$folder/mutant/$file"); done
if ! gatesyn ref --top "$top" "${lib_flags[@]}" -o "$folder/eq/in/ref.v" \
     --findings "$folder/eq/in/findings.txt" "${mutant_rtl[@]}" > "$folder/ref.log" 2>&1; then
  tail -n 20 "$folder/ref.log"
  echo "mutant_equiv.sh: $name: the reference could not be written" >&2
  exit 1
fi

# ==========================================================================
# Job
# ==========================================================================
lib_list=$(printf "'%s', " "${libs[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${lib_list%, }]"
  echo "mode: reset"
  echo "reset: $reset"
  echo "reset_cycles: 4"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "control_rule: off"
  [[ -n $constants ]] && echo "constants: $constants"
  [[ -n $extra ]] && echo "$extra"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: ${MUTANT_BUDGET_S:-1800}"
  echo "trace_vcd: 'difference.vcd'"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/eq/job.yaml"

echo "mutant_equiv.sh: $name in $folder/eq"
status=0
(cd "$folder/eq" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Found difference\|Verdict' "$folder/eq/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /    /' | tail -n 2
if [[ $status -ne 0 ]]; then
  echo "mutant_equiv.sh: $name: exit $status, not proved equal" >&2
  exit 1
fi
echo "mutant_equiv.sh: $name: proved equal to the design"
