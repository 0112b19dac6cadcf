# ECO STAGE
# Threshold swaps on the routed database: cells on the paths that miss setup
# are swapped for their SLVT twins, which have the same footprint and pins, so
# no wire is touched and the database needs no new routing. Buffering and
# resizing of the whole routed database were tried first and gave no routed
# database (run route4). Pins over the slew limit are first repaired with
# buffers that only their own nets are routed again for (step 2).
source flow/lib/setup.tcl
source flow/lib/vt.tcl
set work $build/6_eco
file delete -force $work
file mkdir $work

# Step 1: netlist and parasitics. Step 2: slews, repaired with buffers where
# any pin is over its limit, and step 3 the new netlist and parasitics.
# Step 4: the swaps, chosen in sta.
exec openroad -exit -no_init -threads 1 flow/lib/eco_extract.tcl > $work/extract.log 2>@1
exec openroad -exit -no_init -threads [ord::thread_count] flow/lib/eco_slew.tcl > $work/slew.log 2>@1
puts [exec grep -E {^ECO: } $work/slew.log]
set routed $build/6_route.odb
if {[file exists $work/repaired.odb]} {
  set routed $work/repaired.odb
  exec env ECO_DB=6_eco/repaired.odb openroad -exit -no_init -threads 1 flow/lib/eco_extract.tcl \
    > $work/extract_repaired.log 2>@1
}
exec sta -no_splash -exit flow/lib/eco_vt.tcl > $work/vt.log 2>@1
puts [exec grep -E {^(before|after|pass|slew|hold round)} $work/vt.log]

# Step 5: the swaps on the routed database.
# read_db keeps only the libraries stored in the database, so the SLVT LEF is
# read after it.
read_libraries
read_db $routed
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set file [open $work/swaps.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name master_name
  # sta and the database may escape the brackets of a name differently.
  set inst "NULL"
  foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} break
  }
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: no instance $name or master $master_name in the database"
  }
  if {![$inst swapMaster $master]} {
    error "ECO: $name could not take $master_name"
  }
  incr count
}
close $file
puts "ECO: $count cells swapped to SLVT"
write_db $build/6_eco.odb
