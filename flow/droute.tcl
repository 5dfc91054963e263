# ------------------------------------------------------------------
# droute.tcl : detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_2_groute

if {![grt::have_routes]} { error "the database carries no global route" }

# Decap and filler cells go in before the wires, since cells added
# after routing can break spacing to them. Each gap takes cells of
# its neighbours' implant, so every flavour is offered.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set_thread_count $route_threads
detailed_route \
  -output_drc $build/logs/droute_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas
if {![design_is_routed]} { error "unrouted nets remain" }

# Violations left by the router fail the stage
set drc_count 0
if {[file exists $build/logs/droute_drc.rpt]} {
  set fh [open $build/logs/droute_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $fh]]
  close $fh
}
puts "detailed route: $drc_count violations"

write_db $build/5_3_route.odb
if {$drc_count} { error "detailed route left $drc_count violations" }
