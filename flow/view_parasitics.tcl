# Parasitics of the hand-off views, extracted by OpenROAD from the hand-off DEF
foreach lef $::env(PARASITICS_LEFS) {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)

# Via resistances of the platform, which the extraction takes from the technology's cut layers.
# The technology LEF gives none, so without them every via would count 0 ohm.
set rc_file [open $::env(PARASITICS_RC)]
set vias 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  error "no via resistance in $::env(PARASITICS_RC)"
}
puts "view parasitics: $vias via resistances from $::env(PARASITICS_RC)"

# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
write_spef $::env(PARASITICS_SPEF)
