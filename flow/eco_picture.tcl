source flow/settings.tcl

# The ECO's new cells on the final layout: every other standard cell and all
# wires stay out of the picture, the SRAMs stay for orientation. Nothing is
# saved, the edits live in this session only. Names are compared without
# their escapes, which the lists and the database write differently.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build/final/final.def

set block [ord::get_db_block]
set keep {}
set list [open $::env(CELL_LIST)]
while { [gets $list line] >= 0 } {
  dict set keep [string map {\\ {}} [lindex $line 0]] 1
}
close $list

set shown 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { continue }
  if { [dict exists $keep [string map {\\ {}} [$inst getName]]] } {
    incr shown
    continue
  }
  odb::dbInst_destroy $inst
}
if { $shown != [dict size $keep] } { error "$shown of [dict size $keep] listed cells found" }
puts "$shown new cells shown"

save_image -resolution 0.2 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} $::env(PICTURE_FILE)
