source flow/lib/setup.tcl
load_stage 4_place.odb

save_image -resolution 0.1 $build/4_place.png
