# ==========================================================================
# views.tcl : Liberty and LEF views of a level, one corner
# ==========================================================================

# One corner a session: with several loaded, the fast model would take the
# slow clock-to-output. The SDC of the views has no set_driving_cell, which
# write_timing_model would count into every arc through the clock port.
set corner $::env(VIEW_CORNER)
set cell   [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "ilv_quadrant"}]

foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The model holds the tree's insertion delay but no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${cell}_$corner -cell_name $cell \
    $::env(VIEW_DIR)/${cell}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$cell.lef
}
