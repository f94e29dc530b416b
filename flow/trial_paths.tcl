# ==========================================================================
# trial_paths.tcl : near-critical setup endpoints of a stage, by mode
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(TRIAL_STAGE)
set limit $::env(TRIAL_SLACK_PS)
read_db $out/$stage.odb

foreach mode {func bist capture} {
  if {$stage ne "place"} { set ::clock_tree_built 1 }
  read_sdc [string map [list flow $mode] $::env(FLOW_SDC)]
  if {$stage ne "place"} { set_propagated_clock [all_clocks] }
  estimate_parasitics -placement

  # One worst path to every endpoint under the limit
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit -format json > $out/trial_${stage}_${mode}.json
  puts "trial: $stage $mode done"
}
