# exclusion list from synthesis
proc scan_exclusions {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

proc under_prefix {name prefix} {
  return [expr {[string first "$prefix." $name] == 0}]
}

# a sync prefix stays out whole, a control prefix keeps its core clock flops,
# and a flag names one register
proc scan_excluded {inst exclusions core_flops} {
  set name [$inst getName]
  foreach line $exclusions {
    lassign $line kind prefix
    if {$kind eq "flag"} {
      if {$name eq $prefix || [string first "$prefix\$" $name] == 0} {
        return 1
      }
      continue
    }
    if {![under_prefix $name $prefix]} {
      continue
    }
    if {$kind eq "sync" || ![dict exists $core_flops $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# scan twins, test enables on scan_en
proc scan_swap {exclude_file core_clocks} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set exclusions [scan_exclusions $exclude_file]
  set core_flops [dict create]
  foreach inst [scan_domain_flops $core_clocks DFF*] {
    dict set core_flops [$inst getName] 1
  }
  set scan_en [port_net scan_en]
  set swapped 0
  set kept 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      if {[scan_excluded $inst $exclusions $core_flops]} {
        incr kept
        continue
      }
      # the twin has two more pins, so odb cannot swap it in place
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set nets {}
      foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $twin $name]
      foreach {pin net} $nets {
        if {$net ne "NULL"} {
          [$inst findITerm $pin] connect $net
        }
      }
      [$inst findITerm SE] connect $scan_en
      incr swapped
    } elseif {[string match ICG* $master]} {
      set enable [$inst findITerm SE]
      if {[$enable getNet] ne $scan_en} {
        $enable disconnect
        $enable connect $scan_en
      }
      incr gates
    } elseif {[string match DFF* $master] && ![scan_excluded $inst $exclusions $core_flops]} {
      error "flop $name ($master) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped, $kept synchronizer and clock control flops kept, $gates clock gates on scan_en"
}

# registers by capture clock
# sorted by name, because a handle's text is its address and differs from run
# to run
proc scan_domain_flops {clocks {pattern SDFH*}} {
  set flops [dict create]
  foreach clock $clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match $pattern [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
      }
    }
  }
  return [lmap name [lsort [dict keys $flops]] {dict get $flops $name}]
}

# serpentine in bands from the south; items are {x y name ...} and ties go
# by y, then name
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y name
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $y $name $item]
  }
  set keyed [lsort -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 4}]
}

# keep the flops of one clock net together, because a link between two gated
# branches sees their skew as hold and nearly every link would need a buffer
proc scan_order {flops band_um} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $net]
  }
  set ordered {}
  foreach centre [serpentine $centres $band] {
    set points [lmap inst [dict get $groups [lindex $centre 2]] {
      concat [$inst getLocation] [list [$inst getName] $inst]
    }]
    foreach point [serpentine $points $band] {
      lappend ordered [lindex $point 3]
    }
  }
  return $ordered
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# chain index from scan_in to scan_out
proc scan_link {index flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $inst]
  }

  # the port was tied low until now
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# each entry is a clock list and its chains, cut from one serpentine equally
proc scan_stitch {chains band_um report} {
  set handle [open $report w]
  puts $handle "chain\tclocks\tflops\tfirst\tlast"
  set total 0
  set taken [dict create]
  foreach entry $chains {
    lassign $entry clocks indices
    set flops [scan_domain_flops $clocks]
    foreach inst $flops {
      if {[dict exists $taken $inst]} {
        error "scan flop [$inst getName] is clocked by [dict get $taken $inst] and $clocks"
      }
      dict set taken $inst $clocks
    }
    set ordered [scan_order $flops $band_um]
    set parts [llength $indices]
    set length [expr {int(ceil([llength $ordered] / double($parts)))}]
    foreach index $indices {
      set part [lrange $ordered 0 [expr {$length - 1}]]
      set ordered [lrange $ordered $length end]
      if {[llength $part] == 0} {
        error "scan chain $index has no flops on $clocks"
      }
      scan_link $index $part
      puts $handle "$index\t[join $clocks ,]\t[llength $part]\t[[lindex $part 0] getName]\t[[lindex $part end] getName]"
      incr total [llength $part]
    }
  }
  close $handle

  # every scan flop must be on exactly one chain
  set block [ord::get_db_block]
  set unstitched {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend unstitched [$inst getName]
    }
  }
  if {[llength $unstitched] > 0} {
    error "[llength $unstitched] scan flops on no chain, such as [lindex $unstitched 0]"
  }
  puts "scan: $total flops on [llength [concat {*}[lmap entry $chains {lindex $entry 1}]]] chains"
}
