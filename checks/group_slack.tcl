foreach key {GROUP_LIBS GROUP_ODB GROUP_SPEF GROUP_SDC GROUP_LABEL} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    puts "group slack: no $key given"
    exit 1
  }
}
foreach path [concat $::env(GROUP_LIBS) $::env(GROUP_ODB) $::env(GROUP_SPEF) $::env(GROUP_SDC)] {
  if {![file isfile $path]} {
    puts "group slack: cannot read $path"
    exit 1
  }
}

foreach lib $::env(GROUP_LIBS) {
  read_liberty $lib
}
read_db $::env(GROUP_ODB)
read_spef $::env(GROUP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]

# worst path of each group, late and early
proc clean {name} {
  regsub -all {\$_[A-Z0-9_]+_} $name {} name
  return $name
}
set groups [lsort [sta::path_group_names]]
if {[llength $groups] == 0} {
  puts "group slack: no path group"
  exit 1
}
foreach group $groups {
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "group %s %s %-12s %8s" $::env(GROUP_LABEL) $check "\"$group\"" untimed]
      continue
    }
    set path [lindex $paths 0]
    puts [format "group %s %s %-12s %+8.3f %s to %s" $::env(GROUP_LABEL) $check "\"$group\"" [get_property $path slack] \
      [clean [get_full_name [get_property $path startpoint]]] [clean [get_full_name [get_property $path endpoint]]]]
  }
}

# worst path from each named port
if {[info exists ::env(GROUP_PORTS)]} {
  foreach port $::env(GROUP_PORTS) {
    foreach side {max min} check {setup hold} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
      if {[llength $paths] == 0} {
        puts [format "port %s %s %-12s %8s" $::env(GROUP_LABEL) $check $port untimed]
        continue
      }
      set path [lindex $paths 0]
      puts [format "port %s %s %-12s %+8.3f to %s" $::env(GROUP_LABEL) $check $port [get_property $path slack] \
        [clean [get_full_name [get_property $path endpoint]]]]
    }
  }
}
