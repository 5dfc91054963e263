# ------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a placed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage   [expr {[info exists ::env(CFR_NETLIST_STAGE)] ? $::env(CFR_NETLIST_STAGE) : "4_place"}]
set netlist $::env(CFR_NETLIST)

load_stage $stage

# Tap and fill cells have no function, and the simulation models
# do not have them.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]] || [string match DECAP* [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "netlist: $stage written to $netlist"
