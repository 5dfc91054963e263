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
