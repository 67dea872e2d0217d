# Register cloning by placed location

# List the functional sinks behind a register output, looking through
# buffers and inverters: {iterm polarity x y}, where polarity 1 means the
# sink sees the register's Q rather than QN. Scan inputs do not count.
proc register_sinks {net polarity through} {
  upvar $through passed
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      continue
    }
    if {[string match BUFx* $master_name] || [string match INVx* $master_name]} {
      lappend passed $inst
      set flip [string match INVx* $master_name]
      lappend sinks {*}[register_sinks [[$inst findITerm Y] getNet] [expr {$polarity ^ $flip}] passed]
    } else {
      lassign [centre $inst] x y
      lappend sinks [list $iterm $polarity $x $y]
    }
  }
  return $sinks
}

# Split sinks into groups of neighbours, cutting across the longer spread
proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 2}]
  set ys [lmap sink $sinks {lindex $sink 3}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 2 : 3}] $sinks]
  set first [expr {$groups / 2}]
  set count [expr {round([llength $sinks] * $first / double($groups))}]
  concat [split_sinks [lrange $sorted 0 [expr {$count - 1}]] $first] \
    [split_sinks [lrange $sorted $count end] [expr {$groups - $first}]]
}

# Copy every register that matches a pattern and drives more than limit
# sinks, so that each copy drives one group of neighbouring sinks. A group
# that needs the true value gets an inverter of its own.
proc clone_registers {patterns limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set inverter [$db findMaster INVx2_ASAP7_75t_L]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend candidates $inst
        break
      }
    }
  }

  set copies 0
  foreach inst $candidates {
    set name [$inst getName]
    set output [[$inst findITerm QN] getNet]
    set passed {}
    set sinks [register_sinks $output 0 passed]
    if {[llength $sinks] <= $limit} {
      continue
    }

    # Free the sinks and drop the buffers and inverters between them
    foreach sink $sinks {
      [lindex $sink 0] disconnect
    }
    foreach cell $passed {
      set net [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }

    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    set index 0
    foreach group [split_sinks $sinks $groups] {
      if {$index == 0} {
        set copy $inst
      } else {
        set copy [odb::dbInst_create $block [$inst getMaster] "${name}_clone$index"]
        foreach pin {D CLK SE} {
          [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block "${name}_clone${index}_qn"]
        [$copy findITerm QN] connect $output
        incr copies
      }

      # Place the copy among its sinks
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 3}]] / double([llength $group]))}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED

      set true_net ""
      foreach sink $group {
        lassign $sink iterm polarity
        if {$polarity} {
          if {$true_net eq ""} {
            set cell [odb::dbInst_create $block $inverter "${name}_clone${index}_inv"]
            [$cell findITerm A] connect $output
            set true_net [odb::dbNet_create $block "${name}_clone${index}_q"]
            [$cell findITerm Y] connect $true_net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
          }
          $iterm connect $true_net
        } else {
          $iterm connect $output
        }
      }
      incr index
    }
  }
  puts "clone: added $copies register copies"
}

