# The worst paths into the registers that the change rewires, timed with the
# parasitics of the session. A negative slack stops the change before the
# detailed route, because routing cannot win back what the spares' places
# have lost.
proc check_new_paths {registers} {
  set pins {}
  foreach register $registers {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $register]/D]
    if {$pin eq ""} {
      error "eco: no data pin on $register"
    }
    lappend pins $pin
  }
  foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -to $pins] 0]
    if {$path eq ""} {
      error "eco: no $delay path into the rewired registers at the $corner corner"
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "eco: worst new path, %s delay at the %s corner, %+.3f ns into %s" $delay $corner $slack $endpoint]
    if {$slack < 0} {
      report_checks -path_delay $delay -scenes $corner -to $pins -fields {slew cap fanout} -digits 3
      error [format "eco: the worst new path misses its %s delay at the %s corner by %.3f ns (into %s), so the change stops before the detailed route" \
        $delay $corner [expr {-$slack}] $endpoint]
    }
  }
}
