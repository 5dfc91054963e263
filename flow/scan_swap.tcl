# ------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "port scan_en drives no net" }

# DFFHQN (and the falling-edge DFFLQN) become SDFH (SDFL) of the
# same drive and threshold. Both have only QN, so the chains invert.
# Flops with asynchronous set or reset have no scan twin.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} continue
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> edge drive vt]} {
    error "[$inst getName]: $name has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "[$inst getName]: no SDF${edge}x${drive}_ASAP7_75t_$vt" }

  # swapMaster refuses masters with other pins, so the flop is
  # rebuilt under its own name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

write_db $build/4_1_scan.odb
