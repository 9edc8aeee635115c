source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY MASTER AND HIERARCHY
# A bank is found by its column's generate index, the vector store by its unit.
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {u_line_store\.gen_column\[([0-9]+)\]\.u_column\..*u_bank\.u_macro$} $name -> column]} {
    set key [list $master $column]
  } elseif {[regexp {u_vector_unit\..*u_store\.u_macro$} $name]} {
    set key [list $master {}]
  } else {
    error "macro $name has no place in the floorplan"
  }
  if {[dict exists $found $key]} {
    error "two macros for the place of $name"
  }
  dict set found $key $inst
}

# PLACEMENT AND KEEP-OUTS
foreach macro $::floorplan_macros {
  lassign $macro role master column x y orientation halo
  if {![dict exists $found [list $master $column]]} {
    error "no $master for $role (column $column)"
  }
  set inst [dict get $found [list $master $column]]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] as $role at $x $y $orientation"

  lassign $halo left bottom right top
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

# The channels between banks carry the video pad wires, so cells go there only to repair timing.
foreach box $::floorplan_channels {
  lassign $box left bottom right top
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}
