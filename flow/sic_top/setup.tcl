# SETTINGS
proc setting {name} {
  set file [open flow/sic_top/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*=\\s*(.*\\S)\\s*$" $text -> value]} {
    error "flow/sic_top/config.mk sets no $name"
  }
  return $value
}

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2[12]*.lib*]] {
    read_liberty $lib
  }
}
# Without the partitions' timing views the top is timed with them as black boxes.
foreach lib [concat $::env(CLUSTER_LIB) $::env(HUB_LIB)] {
  read_liberty $lib
}
