source flow/settings.tcl

foreach lib $libs(liberty) {
  read_liberty $lib
}
read_db $flow_dir/scan.odb
read_sdc constraints/func_6400.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells $libs(dont_use)]
set_routing_layers -signal $place(signal_layers)

# every port that switches gets its own buffer, so that the outside load and slew stop there
buffer_ports -inputs -outputs

# every cell into the region of its subchannel or of the shared units
set block [ord::get_db_block]
source flow/regions.tcl

# timing-driven placement at the slow corner, derates and uncertainty from the constraints
global_placement -timing_driven -density $place(density)

# The regions fence global placement only. The legalizer keeps every cell that is no member out of
# a region, and the buffers of repair, of the clock trees and of hold repair, which are no members,
# must stand beside their loads, so the groups are dissolved here and the cells then move only by
# legalization and repair. The regions stay in the database for the reports.
foreach name [dict keys $regions(members)] {
  set group [$block findGroup $name]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
estimate_parasitics -placement

# The scan enable is held by case analysis in this mode but must still get its buffer tree.
repair_design -case_ports
detailed_placement

repair_timing -setup -setup_margin $place(setup_margin)

# timing repair resizes drivers after the first pass, so slew and load are mended once more
repair_design -case_ports
detailed_placement
check_placement

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
