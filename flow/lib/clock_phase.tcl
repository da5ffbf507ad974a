# the forwarded clock's path and the rise and fall arrival of a clock at a
# pin, for make txclk-phase and the partition's ECO trim of that path

# clock pin or port to the Tcl pin object
proc pin_of {name} {
  if {[llength [get_ports -quiet $name]] == 1} {
    return [sta::get_port_pin [get_ports $name]]
  }
  return [get_pins $name]
}

# {corner rise fall}: late and early arrival of each edge of clock at a pin,
# taken from the source edge of that clock
proc arrivals {pin clock side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} {
          continue
        }
        if {$name ne $clock} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        dict set found $corner $edge $time
      }
      $paths finish
    }
  }
  return $found
}

# the pins of the clock path from the clock port to the driver of a port,
# source first; the port itself carries the generated clock
proc clock_path {port clock} {
  set pins {}
  # a port's net carries its name
  set net [get_nets $port]
  while {1} {
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $pin
    }
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set next ""
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[dict size [arrivals $input $clock max]] > 0} {
        set next $input
        break
      }
    }
    set pins [linsert $pins 0 $next $driver]
    set net [get_nets -of_objects $next]
    if {[llength [get_ports -quiet [get_full_name $net]]] > 0} {
      set pins [linsert $pins 0 [pin_of [get_full_name $net]]]
      break
    }
  }
  return $pins
}
