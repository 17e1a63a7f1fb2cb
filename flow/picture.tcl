source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# SPARE CLUSTERS
# Where asked, each cluster of spare cells is marked by an M5 obstruction
# drawn 2 um beyond the cluster's cells. It exists only in this session.
if {[info exists ::env(PICTURE_MARK_SPARES)]} {
  set block [ord::get_db_block]
  set margin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\[^_\]+)_" [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $cluster $bounds
  }
  if {[dict size $clusters] != [llength $spare_places]} {
    error "[dict size $clusters] spare clusters found, [llength $spare_places] planned"
  }
  set layer [[ord::get_db_tech] findLayer M5]
  dict for {cluster bounds} $clusters {
    lassign $bounds x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
}

# The supply grid is left out and the cells are shown by their density,
# since single cells are smaller than a pixel.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
