# ------------------------------------------------------------------
# setup.tcl : libraries, corners and limits for every stage
# ------------------------------------------------------------------

set flow_dir  [file dirname [info script]]
set build     $::env(CFR_BUILD)
set platform  $::env(PLATFORM_DIR)
source $flow_dir/settings.tcl

set_thread_count $threads

# ==================================================================
# Corners
# ==================================================================

# SS 0.63 V 100 C for setup and hold, FF for hold. The ECO stages on
# the routed macro set ::cfr_corners to {ss tt ff} before sourcing this
# file, so that their hold repair sees TT as well, where the sign-off
# reads hold too. The SRAMs have one typical view, loaded at every
# corner and derated in the SDC.
if {![info exists ::cfr_corners]} {
  set ::cfr_corners {ss ff}
}
source $platform/liberty_suppressions.tcl
define_corners {*}$::cfr_corners

foreach vt {L R SL} {
  foreach corner $::cfr_corners {
    set tag [string toupper $corner]
    foreach file [list \
      asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/$file
    }
  }
}

foreach sram {fakeram7_64x28 fakeram7_128x64} {
  foreach corner $::cfr_corners {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}

# ==================================================================
# Database and constraints
# ==================================================================

# The layout flow's constraints leave scan_en free
proc read_constraints {} {
  global platform dont_use flow_dir
  set ::cfr_scan_free 1
  read_sdc $::env(CFR_ROOT)/constraints/cfr_func.sdc
  source $platform/setRC.tcl
  source $flow_dir/wire_rc.tcl
  set_dont_use $dont_use
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  read_constraints
}
