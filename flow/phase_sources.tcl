if {[info exists ::env(FLOW_PHASE_DB)] && $::env(FLOW_PHASE_DB) ne ""} {
  set database $::env(FLOW_PHASE_DB)
} else {
  set database $::env(FLOW_OUT)/eco.odb
}
read_db $database

# the layout's own folder keeps the feed points of its signed-off phase, so another phase is written elsewhere
set out $::env(FLOW_PHASE_OUT)
if {[file normalize $out] eq [file normalize [file dirname $database]]} {
  error "FLOW_PHASE_OUT $out is the layout's own folder"
}
file mkdir $out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the straps are those of the power grid stage, which no later stage changes
set phase "the symmetric phase"
if {$::env(FLOW_BUMP_SHIFT) ne ""} {
  set phase "the shift $::env(FLOW_BUMP_SHIFT) um"
}
set sources_generator "flow/phase_sources.tcl from $database at $phase"
source [file join [file dirname [info script]] bumps.tcl]
