# SLVT VIEWS
# The ECO stage swaps cells on the worst setup paths for their SLVT twins. In
# the kit's LEFs an SLVT cell has the same size, pins and obstructions as its
# LVT and RVT twins; only the threshold implant layer differs. So a swap moves
# no wire. Every stage that loads a database after the ECO sources this file
# after flow/lib/setup.tcl, so that the SLVT masters and their timing are read
# too.
if {![llength [info procs read_libraries_lvt_rvt]]} {
  rename read_libraries read_libraries_lvt_rvt
  proc read_libraries {{corners {}}} {
    global platform
    read_libraries_lvt_rvt $corners
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach corner $corners {
      set tag [dict get {slow SS typical TT fast FF} $corner]
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_nldm_2[12]*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
  }
}
