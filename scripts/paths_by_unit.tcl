# Worst setup paths of a placed layout by unit and by threshold voltage, for the run records.
# PATHS_DB, PATHS_SDC, PATHS_LIBS, PATHS_LEFS, PATHS_COUNT
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(PATHS_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

# Endpoints by unit
set units {}
set paths [sta::find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1]
foreach path $paths {
  set unit [unit_of [get_full_name [$path pin]]]
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
puts [format "%-18s %9s %10s" unit endpoints worst_ps]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count worst
  puts [format "%-18s %9d %10.1f" $unit $count $worst]
}

# Cells on the worst paths by threshold voltage
set kinds [dict create R 0 L 0 SL 0]
foreach path [lrange $paths 0 99] {
  foreach pin [[$path path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[[$iterm getInst] getMaster] getName] -> kind]} {
      dict incr kinds $kind
    }
  }
}
puts "cells on the 100 worst paths: RVT [dict get $kinds R], LVT [dict get $kinds L], SLVT [dict get $kinds SL]"
