# ---------------------------------------------------------------------------
# ties.tcl    Shared tie cells at macro pin edges and loads
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set span [expr { round($::env(TIE_GROUP_SPAN) * $dbu) }]
set cell_limit $::env(TIE_GROUP_FANOUT)

# Each macro input gets a diode of its own on its net before global routing,
# so a macro group holds half the fanout limit. Its tie stands in the first
# row past the halo, as the diodes do.
set macro_limit [expr { $cell_limit / 2 }]
set clearance [expr { round(($::env(MACRO_HALO) + 1.0) * $dbu) }]

# Cells that the clock cluster move takes
set cluster_cells {^$}
if { [info exists ::env(CLOCK_CLUSTER_CELLS)] } {
  set cluster_cells $::env(CLOCK_CLUSTER_CELLS)
}

# One new tie and net for a group, centred on (x, y). The tie is set
# dont_touch, because every later repair_design otherwise gives each macro
# pin its own tie again and regroups the cell loads. It is named in the
# module of its first load, so that the clock cluster move before the tree
# takes the ties of the cluster along with their loads.
set ::berm_tie_count 0
proc berm_tie_group { master loads x y } {
  set block [ord::get_db_block]
  set load_name [[[lindex $loads 0] getInst] getName]
  set module [string range $load_name 0 [expr { [string last . $load_name] - 1 }]]

  # Verilog gives instances and nets one name space, so the net is named apart
  set taken 1
  while { $taken } {
    set name [string trimleft "$module.tie_[incr ::berm_tie_count]" .]
    set taken 0
    foreach candidate [list $name ${name}_net] {
      if { [$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL" } {
        set taken 1
      }
    }
  }
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  foreach load $loads {
    $load connect $net
  }
  $tie setLocation [expr { round($x - [$master getWidth] / 2.0) }] \
    [expr { round($y - [$master getHeight] / 2.0) }]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
}

foreach master_name $::env(TIE_CELLS) {
  set master [$db findMaster $master_name]

  # Loads of this constant, taken off their ties
  set old_ties 0
  set macro_loads [dict create]
  set cell_loads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch] } {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net ne "NULL" } {
      if { [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set pin [$iterm getBBox]
        set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
        set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
        if { [$load isBlock] } {
          set box [$load getBBox]
          set edge [lindex [lsort -integer -index 0 [list \
            [list [expr { $y - [$box yMin] }] south] \
            [list [expr { [$box yMax] - $y }] north] \
            [list [expr { $x - [$box xMin] }] west] \
            [list [expr { [$box xMax] - $x }] east]]] 0 1]
          set along [expr { $edge in {south north} ? $x : $y }]
          dict lappend macro_loads [list $load $edge] [list $along $iterm]
        } else {
          set cluster [regexp $cluster_cells [$load getName]]
          lappend cell_loads [list $x $y $iterm $cluster]
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr old_ties
  }

  # Macro pins, in runs along each pin edge
  set macro_ties 0
  set macro_pins 0
  dict for {key pins} $macro_loads {
    lassign $key macro edge
    set box [$macro getBBox]
    set pins [lsort -integer -index 0 $pins]
    set index 0
    while { $index < [llength $pins] } {
      set first [lindex $pins $index 0]
      set group {}
      set total 0
      while { $index < [llength $pins] && [llength $group] < $macro_limit } {
        lassign [lindex $pins $index] along iterm
        if { $along - $first > $span } {
          break
        }
        lappend group $iterm
        incr total $along
        incr index
      }
      set along [expr { $total / [llength $group] }]
      set half_height [expr { [$master getHeight] / 2 }]
      set half_width [expr { [$master getWidth] / 2 }]
      switch $edge {
        south { set position [list $along [expr { [$box yMin] - $clearance - $half_height }]] }
        north { set position [list $along [expr { [$box yMax] + $clearance + $half_height }]] }
        west  { set position [list [expr { [$box xMin] - $clearance - $half_width }] $along] }
        east  { set position [list [expr { [$box xMax] + $clearance + $half_width }] $along] }
      }
      berm_tie_group $master $group {*}$position
      incr macro_ties
      incr macro_pins [llength $group]
    }
  }

  # Cell loads, grown from the westmost free load by its nearest neighbours
  # of the same side of the clock cluster while the group stays inside a
  # square of the span
  set cell_loads [lsort -integer -index 0 [lsort -integer -index 1 $cell_loads]]
  set buckets [dict create]
  set index 0
  foreach load $cell_loads {
    lassign $load x y
    dict lappend buckets "[expr { $x / $span }] [expr { $y / $span }]" $index
    incr index
  }
  set taken [lrepeat [llength $cell_loads] 0]
  set cell_ties 0
  set index 0
  foreach seed $cell_loads {
    if { [lindex $taken $index] } {
      incr index
      continue
    }
    lassign $seed seed_x seed_y
    set seed_cluster [lindex $seed 3]
    set column [expr { $seed_x / $span }]
    set row [expr { $seed_y / $span }]
    set near {}
    foreach dx {0 1} {
      foreach dy {-1 0 1} {
        set bucket "[expr { $column + $dx }] [expr { $row + $dy }]"
        if { ![dict exists $buckets $bucket] } {
          continue
        }
        foreach other [dict get $buckets $bucket] {
          if { $other == $index || [lindex $taken $other] } {
            continue
          }
          lassign [lindex $cell_loads $other] x y
          if { [lindex $cell_loads $other 3] != $seed_cluster } {
            continue
          }
          lappend near [list [expr { abs($x - $seed_x) + abs($y - $seed_y) }] $other]
        }
      }
    }
    set members [list $index]
    lassign [list $seed_x $seed_x $seed_y $seed_y] min_x max_x min_y max_y
    foreach entry [lsort -integer -index 0 $near] {
      if { [llength $members] >= $cell_limit } {
        break
      }
      set other [lindex $entry 1]
      lassign [lindex $cell_loads $other] x y
      set low_x [expr { min($min_x, $x) }]
      set high_x [expr { max($max_x, $x) }]
      set low_y [expr { min($min_y, $y) }]
      set high_y [expr { max($max_y, $y) }]
      if { $high_x - $low_x > $span || $high_y - $low_y > $span } {
        continue
      }
      lassign [list $low_x $high_x $low_y $high_y] min_x max_x min_y max_y
      lappend members $other
    }
    set group {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lset taken $member 1
      lassign [lindex $cell_loads $member] x y iterm
      lappend group $iterm
      incr sum_x $x
      incr sum_y $y
    }
    berm_tie_group $master $group [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    incr cell_ties
    incr index
  }

  utl::info FLW 930 "$master_name: $macro_pins macro pins on $macro_ties ties and\
    [llength $cell_loads] cell inputs on $cell_ties ties, in place of $old_ties."
}

global_connect
