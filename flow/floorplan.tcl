set db [ord::get_db]
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. tools opt_config.tcl]

# SITE
set site_name unithd
if { [info exists ::env(PLACE_SITE)] } {
  set site_name $::env(PLACE_SITE)
}
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if { $site != "NULL" } {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# REQUESTED OUTLINE
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) want_x0 want_y0 want_x1 want_y1

# MACRO EDGE GRID
# The global router's cells are 6.9 um tall from the die origin. SRAM top
# edges 0.8 to 1.5 um above a cell boundary routed, 2.5 and 3.6 um above did
# not. The floorplan snaps both core edges to whole rows, so where no row
# near the requested edge fits, the macros step back from the edge by under
# 7 um inside their halo instead.
proc edge_fits { y origin } {
  set offset [expr { fmod($y - $origin, 6.9) }]
  if { $offset < 0 } {
    set offset [expr { $offset + 6.9 }]
  }
  return [expr { $offset >= 0.8 - 1e-6 && $offset <= 1.5 + 1e-6 }]
}

set sram_height 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {^u_channel[01]\.u_(hg|lg)_buffer\.} [$inst getName]] } {
    set sram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    break
  }
}
if { $sram_height == 0 } {
  utl::error FLW 4 "No chirp-buffer macro found."
}

# CORE ROWS
set bottom_row [expr { round(($want_y0 - $die_y0) / $row_height) }]
set top_row [expr { round(($want_y1 - $die_y0) / $row_height) }]
foreach step {0 -1 1 -2 2} {
  set y0 [expr { $die_y0 + ($bottom_row + $step) * $row_height }]
  if { $y0 >= $die_y0 && [edge_fits [expr { $y0 + $sram_height }] $die_y0] } {
    incr bottom_row $step
    break
  }
}
foreach step {0 -1 1 -2 2} {
  set y1 [expr { $die_y0 + ($top_row + $step) * $row_height }]
  if { $y1 <= $die_y1 && [edge_fits $y1 $die_y0] } {
    incr top_row $step
    break
  }
}
set core_y0 [expr { $die_y0 + $bottom_row * $row_height }]
set core_y1 [expr { $die_y0 + $top_row * $row_height }]

# CORE COLUMNS
set core_x0 [expr { $die_x0 + round(($want_x0 - $die_x0) / $site_width) * $site_width }]
set core_x1 [expr { $die_x0 + round(($want_x1 - $die_x0) / $site_width) * $site_width }]

# OUTLINE
set core_x0 [format %.3f $core_x0]
set core_y0 [format %.3f $core_y0]
set core_x1 [format %.3f $core_x1]
set core_y1 [format %.3f $core_y1]
initialize_floorplan -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site_name

if { [info exists ::env(PLATFORM_DIR)] && [file exists $::env(PLATFORM_DIR)/make_tracks.tcl] } {
  source $::env(PLATFORM_DIR)/make_tracks.tcl
} else {
  make_tracks
}

set core_box [$block getCoreArea]
if { abs([ord::dbu_to_microns [$core_box yMin]] - $core_y0) > 0.001
     || abs([ord::dbu_to_microns [$core_box yMax]] - $core_y1) > 0.001 } {
  utl::error FLW 3 "The floorplan moved the core edges off $core_y0 .. $core_y1."
}
set core_w [ord::dbu_to_microns [$core_box dx]]
set core_h [ord::dbu_to_microns [$core_box dy]]
utl::info FLW 2 [format "Core %.2f x %.2f um at (%.2f, %.2f), %d rows, aspect %.3f." \
  $core_w $core_h [ord::dbu_to_microns [$core_box xMin]] [ord::dbu_to_microns [$core_box yMin]] \
  [llength [$block getRows]] [expr { $core_w / $core_h }]]

# DON'T-USE CELLS
# The stock floorplan step resizes cells before any later step reads the
# list, and sized one or2 down to or2_0 in run r10, so the list is set here.
set_dont_use $::env(DONT_USE_CELLS)
