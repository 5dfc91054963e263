# ------------------------------------------------------------------
# clock_tree.tcl : leaf nets of the built clock tree
# ------------------------------------------------------------------

# Leaf nets below a net: nets of the tree that drive registers and
# no clock gate
proc tree_leaves {net} {
  set leaves {}
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach n $front {
      if {[dict exists $seen [$n getName]]} continue
      dict set seen [$n getName] 1
      set registers 0
      set gates 0
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next $out }
        } elseif {[string match ICG* $master]} {
          incr gates
        } else {
          incr registers
        }
      }
      if {$registers && !$gates} { lappend leaves $n }
    }
    set front $next
  }
  return $leaves
}

# The leaf net whose driver lies closest to a point
proc nearest_leaf {leaves x y} {
  set best ""
  set best_d 1e30
  foreach n $leaves {
    foreach iterm [$n getITerms] {
      if {![$iterm isOutputSignal]} continue
      set loc [$iterm getAvgXY]
      if {[lindex $loc 0] == 0} continue
      set d [expr {abs([lindex $loc 1] - $x) + abs([lindex $loc 2] - $y)}]
      if {$d < $best_d} { set best_d $d; set best $n }
    }
  }
  return [list $best $best_d]
}

# Nets that drive the leaf buffers, one level above the leaves
proc leaf_parents {leaves} {
  set parents {}
  foreach n $leaves {
    foreach iterm [$n getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL"} continue
      set parent [$input getNet]
      if {$parent ne "NULL" && [lsearch -exact $parents $parent] < 0} { lappend parents $parent }
    }
  }
  return $parents
}

# ==================================================================
# Leaf buffers back to their loads
# ==================================================================

# The tree builder places each buffer at a point of its H-tree, which
# covers the box of the net's sinks evenly. Where that box straddles
# an SRAM, points fall on the SRAM and are moved to its edge, and a
# leaf buffer may then stand 25 to 34 um from all of its registers,
# on the far side of the SRAM (run 7: six leaves of a histogram's
# gated clock, one with 89 ps of slew at TT). Every leaf buffer (one
# that drives no other tree buffer) whose loads' centre lies more
# than limit_um away is moved onto that centre. The long wire then
# lies on the parent net, which drives a few buffer inputs instead of
# up to 20 clock pins. Buffers above the leaves keep the places that
# the tree builder balanced. The caller legalises.
proc tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set y [$inst findITerm Y]
    if {$y eq "NULL"} continue
    set net [$y getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend buffers $inst
  }
  return $buffers
}

# Centre of the input pins on the net that a buffer drives, and
# whether any of them is a tree buffer that drives a clock net
proc load_centre {inst} {
  set net [[$inst findITerm Y] getNet]
  set sx 0.0; set sy 0.0; set n 0; set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set y [$load findITerm Y]
      if {$y ne "NULL" && [$y getNet] ne "NULL" && [[$y getNet] getSigType] eq "CLOCK"} { set drives_tree 1 }
    }
    set loc [$iterm getAvgXY]
    if {[lindex $loc 0] == 0} continue
    set sx [expr {$sx + [lindex $loc 1]}]
    set sy [expr {$sy + [lindex $loc 2]}]
    incr n
  }
  if {!$n} { return {} }
  return [list [expr {$sx / $n}] [expr {$sy / $n}] $n $drives_tree]
}

proc recentre_leaf_buffers {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set limit [expr {$limit_um * $dbu}]
  set buffers [tree_buffers]
  set moved 0
  set leaves 0
  set worst 0.0
  foreach inst $buffers {
    set centre [load_centre $inst]
    if {![llength $centre]} continue
    lassign $centre cx cy n drives_tree
    if {$drives_tree} continue
    incr leaves
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set by [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$distance <= $limit} continue
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    $inst setLocation [expr {int($cx - $w / 2.0)}] [expr {int($cy - $h / 2.0)}]
    $inst setPlacementStatus PLACED
    incr moved
    if {$distance > $worst} { set worst $distance }
    puts [format "recentre %s (%d loads) %.1f um: (%.1f, %.1f) to (%.1f, %.1f)" \
            [$inst getName] $n [expr {$distance / $dbu}] \
            [expr {$bx / $dbu}] [expr {$by / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  }
  puts [format "recentre: %d of %d leaf buffers moved, farthest %.1f um from its loads" \
          $moved $leaves [expr {$worst / $dbu}]]
  return $moved
}

# Farthest distance from a leaf buffer to the centre of its loads,
# in um
proc leaf_buffer_spread {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set worst 0.0
  set worst_name ""
  foreach inst [tree_buffers] {
    set centre [load_centre $inst]
    if {![llength $centre]} continue
    lassign $centre cx cy n drives_tree
    if {$drives_tree} continue
    set box [$inst getBBox]
    set d [expr {abs($cx - ([$box xMin] + [$box xMax]) / 2.0) + abs($cy - ([$box yMin] + [$box yMax]) / 2.0)}]
    if {$d > 10.0 * $dbu} {
      puts [format "leaf %s (%d loads) %.1f um from their centre (%.1f, %.1f)" [$inst getName] $n \
              [expr {$d / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    }
    if {$d > $worst} { set worst $d; set worst_name [$inst getName] }
  }
  puts [format "leaf_buffer_spread: farthest %.1f um, %s" [expr {$worst / $dbu}] $worst_name]
  return [expr {$worst / $dbu}]
}
