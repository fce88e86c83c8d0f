lassign $argv liberty pin_name timing_type delta out

set source [open $liberty]
set lines [split [read $source] \n]
close $source

set in_pin 0
set arc_type ""
set edited 0
set result {}
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group name]} {
    set in_pin [expr {$group eq "pin" && $name eq $pin_name}]
    set arc_type ""
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set arc_type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set arc_type $type
  } elseif {$in_pin && $arc_type eq $timing_type && [regexp {^(.*?")([-0-9.e,]+)(".*)$} $line -> head numbers tail]} {
    set numbers [lmap value [split $numbers ,] {format %.2f [expr {$value + $delta}]}]
    set line $head[join $numbers ,]$tail
    incr edited
  }
  lappend result $line
}
if {$edited == 0} {
  puts stderr "edit_arc: no $timing_type table of pin $pin_name in $liberty"
  exit 1
}

set target [open $out w]
puts -nonewline $target [join $result \n]
close $target
puts "edit_arc: $edited table rows of $pin_name $timing_type moved by $delta ps in $out"
