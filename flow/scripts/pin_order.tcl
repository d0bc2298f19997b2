proc bus_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

# the ports of each named bus or signal in turn, bits in ascending order
proc ordered_pins {ports order} {
  set result {}
  foreach base $order {
    set members {}
    foreach name $ports {
      lassign [bus_key $name] name_base index
      if {$name_base eq $base} {
        lappend members [list $index $name]
      }
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend result [lindex $member 1]
    }
  }
  return $result
}
