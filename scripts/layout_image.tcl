set settings [open $::env(SETTINGS_FILE)]
while {[gets $settings line] >= 0} {
  if {[regexp {^([A-Z_]+)=(.*)$} $line -> name value]} {
    set setting($name) $value
  }
}
close $settings

foreach lef [concat $setting(TECH_LEF) $setting(SC_LEF) $setting(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# supply nets hidden, so the cells and macros show
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
