# Scan insertion by database edits

# Swap every plain flop for its scan twin, with SE on scan_en. The kit's
# scan flops have QN only, like the DFFHQN flops that synthesis maps to.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFFHQNx*_ASAP7_75t_* $master_name]} {
      continue
    }
    set scan_master [$db findMaster [string map {DFFHQN SDFH} $master_name]]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin of $master_name"
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    if {[$inst isPlaced]} {
      $twin setOrient [$inst getOrient]
      $twin setLocation {*}[$inst getLocation]
      $twin setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  puts "scan: swapped $swapped flops"
}

# Name the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name] || [string match CKINV* $master_name] || [string match INV* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in bands of one height, alternating in x, upward or downward
proc serpentine {flops band direction} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend banded [list [expr {int($y / $band)}] $x $flop]
  }
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  set result {}
  set previous ""
  set eastward 1
  foreach entry [lsort $order -integer -index 0 $banded] {
    set row [lindex $entry 0]
    if {$row ne $previous} {
      if {$previous ne ""} {
        lappend result [lsort [expr {$eastward ? "-increasing" : "-decreasing"}] -integer -index 0 $rowed]
        set eastward [expr {!$eastward}]
      }
      set rowed {}
      set previous $row
    }
    lappend rowed [lrange $entry 1 2]
  }
  if {$previous ne ""} {
    lappend result [lsort [expr {$eastward ? "-increasing" : "-decreasing"}] -integer -index 0 $rowed]
  }
  set ordered {}
  foreach rowed $result {
    foreach entry $rowed {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# Connect a driving net to the SI pin of a flop, through a lockup latch if
# the flop lies in another clock domain than the driver.
proc link_scan {block from to latch_name} {
  lassign $from from_inst from_x from_y from_root
  lassign $to to_inst to_x to_y to_root
  set net [[$from_inst findITerm QN] getNet]
  if {$from_root ne $to_root} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $latch_name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
    set net [odb::dbNet_create $block "${latch_name}_q"]
    [$latch findITerm Q] connect $net
    $latch setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
    $latch setPlacementStatus PLACED
    incr ::scan_lockups
  }
  [$to_inst findITerm SI] connect $net
}

# Stitch the scan flops into balanced chains by placed location. Each chain
# takes a vertical slice of the die, runs north in its west half and back
# south in its east half, and keeps the flops of a second clock together.
proc stitch_scan_chains {chain_count first_stages} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set band [expr {round(1.08 * $dbu)}]
  set ::scan_lockups 0

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[centre $inst] [clock_root [$inst findITerm CLK]]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  puts "scan: stitching $total flops into $chain_count chains"

  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set slice [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Walk the slice north, then south
    set half [expr {$length / 2}]
    set order [concat \
      [serpentine [lrange $slice 0 [expr {$half - 1}]] $band up] \
      [serpentine [lrange $slice $half end] $band down]]

    # Gather the flops of the less common clock into one run
    set roots {}
    foreach flop $order {
      dict incr roots [lindex $flop 3]
    }
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
    set mains {}
    set others {}
    set insert -1
    foreach flop $order {
      if {[lindex $flop 3] eq $main} {
        lappend mains $flop
      } else {
        if {$insert < 0} {
          set insert [llength $mains]
        }
        lappend others $flop
      }
    }
    if {[llength $others]} {
      set insert [expr {max(1, min($insert, [llength $mains] - 1))}]
      set order [concat [lrange $mains 0 [expr {$insert - 1}]] $others [lrange $mains $insert end]]
    }

    # Keep synchronizer first stages off the chain end
    set last [expr {[llength $order] - 1}]
    foreach pattern $first_stages {
      if {[string match $pattern [[lindex $order $last 0] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
      }
    }

    # Connect scan_in, the flops and scan_out
    [[lindex $order 0 0] findITerm SI] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set i 1} {$i < [llength $order]} {incr i} {
      link_scan $block [lindex $order [expr {$i - 1}]] [lindex $order $i] "scan_lockup_${chain}_$i"
    }
    set tail [[[lindex $order end 0] findITerm QN] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [[$driver getMaster] getName], not a buffer"
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $tail
    lassign [centre [lindex $order end 0]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $order] flops, [llength $others] on a second clock"
  }

  # Remove the tie cell that held scan_out low
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: $::scan_lockups lockup latches"
}
