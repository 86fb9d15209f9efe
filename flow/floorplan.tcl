source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_thread_count $flow(threads)

# DESIGN
foreach lef [all_lefs] {
  read_lef $lef
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design marengo_tjd
read_sdc $::env(SDC)

# AREA
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Each flop counts at the area of its scan twin, since the swap follows the floorplan
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[info exists ::env(CELL_AREA_UM2)]} {
  puts "floorplan: cell area $::env(CELL_AREA_UM2) um2 given in place of the netlist's [format %.0f $cell_area]"
  set cell_area $::env(CELL_AREA_UM2)
}

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin_x [expr {$site_width * ceil($floorplan(core_margin) / $site_width)}]
set margin_y [expr {$row_height * ceil($floorplan(core_margin) / $row_height)}]

if {[llength $floorplan(die)]} {
  # A fixed die keeps its margins, so its core must still come to whole sites and rows
  lassign $floorplan(die) die_x1 die_y1
  foreach {size step} [list [expr {$die_x1 - 2 * $margin_x}] $site_width [expr {$die_y1 - 2 * $margin_y}] $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
      error "floorplan: the fixed die $floorplan(die) leaves a core of [format %.3f $size] um, not a whole number of $step um steps"
    }
  }
  set core_width [expr {$site_width * round(($die_x1 - 2 * $margin_x) / $site_width)}]
  set core_height [expr {$row_height * round(($die_y1 - 2 * $margin_y) / $row_height)}]
  puts [format "floorplan: die fixed at %.2f x %.2f um, cells and macros fill %.1f%% of its core" $die_x1 $die_y1 \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
} else {
  # The aspect ratio is the die's, as the chip sees the block: solve (aspect H - 2 mx) (H - 2 my) = core area
  # for the die height H, then round the core to whole rows and sites. Margins are whole sites and rows, so
  # the core starts on the placement grid.
  set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
  set a $floorplan(aspect)
  set b [expr {-(2 * $margin_x + 2 * $a * $margin_y)}]
  set c [expr {4 * $margin_x * $margin_y - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_height [expr {$row_height * round(($die_height - 2 * $margin_y) / $row_height)}]
  set core_width [expr {$site_width * round(($a * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site_width)}]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f:1), die %.2f x %.2f um (%.4f:1, %.0f um2)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] $die_x1 $die_y1 \
  [expr {$die_x1 / $die_y1}] [expr {$die_x1 * $die_y1}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Horizontal layers step 0.42 and vertical ones 0.48, the pitches of the cells' own pins
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Every SRAM is found by its unit's instance name, then placed by the slot rules below
proc macro_of {unit} {
  global macros
  foreach inst $macros {
    if {[string match "$unit.*" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro in $unit"
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value step origin} {
  expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}
}

lassign [size_of [macro_of u_bb0]] column_width bb_height
lassign [size_of [macro_of u_fwd_lo]] - fwd_height
lassign [size_of [macro_of u_dec1_win0]] - win_height
lassign [size_of [macro_of u_llr_apr0]] llr_width llr_height

# Columns: two 784 um columns split by the spine, the LLR column against the east edge
set column_x(west) $core_x0
set column_x(middle) [snap [expr {$core_x0 + $column_width + $floorplan(spine)}] $site_width $core_x0]
set column_x(east) [snap [expr {$core_x1 - $llr_width}] $site_width $core_x0]
set street [expr {$column_x(east) - $column_x(middle) - $column_width}]

# Rows of the two columns from north: burst buffers, band U, forward stores on decoder 1's window stores, band L, decoder 0's window stores
set corridor_y [expr {$core_y1 - $floorplan(corridor)}]
set slot_y(north) [snap [expr {$corridor_y - $bb_height}] $row_height $core_y0]
set slot_y(south) $core_y0
set bands [expr {$slot_y(north) - $core_y0 - $win_height - $fwd_height - $row_height - $win_height}]
set slot_y(fwd) [snap [expr {$slot_y(north) - $floorplan(band_u_share) * $bands - $fwd_height}] $row_height $core_y0]
# Back-to-back SRAMs keep one row between them: their layouts reach 0.225 um past the LEF outline, so
# abutted macros put Metal2 0.05 um apart (M2.b of the kit's deck)
set slot_y(win1) [expr {$slot_y(fwd) - $row_height - $win_height}]

# LLR stores from north: apr above det per user, each pair facing across its channel
set stack [expr {4 * $llr_height + 2 * $floorplan(llr_channel) + $row_height}]
set stack_top [snap [expr {$corridor_y - $floorplan(job_share) * ($corridor_y - $core_y0 - $stack)}] $row_height $core_y0]
set slot_y(apr0) [expr {$stack_top - $llr_height}]
set slot_y(det0) [expr {$slot_y(apr0) - $floorplan(llr_channel) - $llr_height}]
set slot_y(apr1) [expr {$slot_y(det0) - $row_height - $llr_height}]
set slot_y(det1) [expr {$slot_y(apr1) - $floorplan(llr_channel) - $llr_height}]

puts [format "floorplan: street %.1f um, band U %.1f um, band L %.1f um, job input %.1f um, results %.1f um" \
  $street [expr {$slot_y(north) - $slot_y(fwd) - $fwd_height}] [expr {$slot_y(win1) - $win_height - $core_y0}] \
  [expr {$corridor_y - $stack_top}] [expr {$slot_y(det1) - $core_y0}]]
if {$street < $floorplan(street_min)} {
  error "floorplan: the street between the columns and the LLR stores is [format %.1f $street] um, under $floorplan(street_min) um"
}
if {$slot_y(det1) < $core_y0} {
  error "floorplan: the LLR stores do not fit the core's height"
}

foreach {unit column slot orientation} $floorplan(slots) {
  set inst [macro_of $unit]
  lassign [size_of $inst] width height
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $slot_y($slot)] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
if {[llength $macros] != [llength $floorplan(slots)] / 4} {
  error "floorplan: [llength $macros] macros in the netlist, [expr {[llength $floorplan(slots)] / 4}] slots"
}

# HALOS
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $floorplan(halo))}]
  set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $floorplan(halo))}]
  set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $floorplan(halo))}]
  set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $floorplan(halo))}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# CHANNELS
# Logic placed in the spine, the LLR channels or the corridor over the columns pulls wires through the narrow
# mouths between macros, so global placement keeps out of them and only buffers of later steps go there
set spine_x0 [expr {$column_x(west) + $column_width}]
# An LLR channel whose stores hold their read registers at their pins is left to those strips, since a
# region under a soft blockage has no free rows for the placer
set keep_out [list [list $spine_x0 $core_y0 $column_x(middle) $corridor_y]]
foreach {apr det} {u_llr_apr0 u_llr_det0 u_llr_apr1 u_llr_det1} {
  if {$apr ni $floorplan(read_units) && $det ni $floorplan(read_units)} {
    set slot [string range $apr end-3 end]
    lappend keep_out [list $column_x(east) [expr {$slot_y($slot) - $floorplan(llr_channel)}] $core_x1 $slot_y($slot)]
  }
}

# The corridor over the two columns, less the bus stage regions
set x $core_x0
foreach share {0.3333 0.6667} {
  set stage_x0 [expr {$core_x0 + $share * $core_width - $floorplan(stage_width) / 2}]
  set x1 [expr {min($stage_x0, $column_x(middle) + $column_width)}]
  if {$x1 > $x} {
    lappend keep_out [list $x $corridor_y $x1 $core_y1]
  }
  set x [expr {max($x, $stage_x0 + $floorplan(stage_width))}]
}
if {$x < $column_x(middle) + $column_width} {
  lappend keep_out [list $x $corridor_y [expr {$column_x(middle) + $column_width}] $core_y1]
}
# Street corners: where a middle-column SRAM's pin edge meets the street, the wires between its pins and read
# registers and the logic in the street turn the macro's corner, which overflowed global routing by up to three
# tracks when cells filled the corner
lassign $floorplan(street_corner) corner_width corner_depth
foreach {unit column slot orientation} $floorplan(slots) {
  if {$column ne "middle"} {
    continue
  }
  set box [[macro_of $unit] getBBox]
  set x1 [expr {[$box xMax] / double($dbu) + $floorplan(halo)}]
  set x0 [expr {[$box xMax] / double($dbu) - $corner_width}]
  set near [expr {$floorplan(halo) + ($unit in $floorplan(read_units) ? $floorplan(read_depth) : 0)}]
  if {$orientation eq "R0"} {
    set y1 [expr {[$box yMin] / double($dbu) - $near}]
    lappend keep_out [list $x0 [expr {max($core_y0, $y1 - $corner_depth)}] $x1 $y1]
  } else {
    set y0 [expr {[$box yMax] / double($dbu) + $near}]
    lappend keep_out [list $x0 $y0 $x1 [expr {min($core_y1, $y0 + $corner_depth)}]]
  }
}

foreach box $keep_out {
  create_blockage -region $box -soft
}

# PINS
suppress_message PPL 70
source [file join [file dirname [info script]] pins.tcl]

# SCAN FLOPS
scan_swap $block

# BUS STAGES
# The two register stages of the front-end bus sit in the corridor at a third and two thirds of the width
set region_height [expr {$floorplan(corridor) - $floorplan(halo)}]
foreach {stage share} {stage1 0.3333 stage2 0.6667} {
  set center [expr {$core_x0 + $share * $core_width}]
  set x0 [expr {round(($center - $floorplan(stage_width) / 2) * $dbu)}]
  set x1 [expr {round(($center + $floorplan(stage_width) / 2) * $dbu)}]
  set region [odb::dbRegion_create $block bus_$stage]
  odb::dbBox_create $region $x0 [expr {round(($core_y1 - $region_height) * $dbu)}] $x1 [expr {round($core_y1 * $dbu)}]
  set group [odb::dbGroup_create $region bus_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_passthrough\\.$stage\\\\?\\\[" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no register of u_passthrough.$stage found"
  }
  puts "floorplan: $members registers of $stage held in bus_$stage"
}

# READ REGISTERS
# The burst buffers' read registers sit in a strip along the SRAM's pin edge, just outside its halo, since
# the 512-word SRAMs leave too little of the period for a wire to registers placed among their loads
foreach unit $floorplan(read_units) {
  set inst [macro_of $unit]
  set box [$inst getBBox]
  set halo [expr {round($floorplan(halo) * $dbu)}]
  set depth [expr {round($floorplan(read_depth) * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $depth}]
  }
  set region [odb::dbRegion_create $block read_$unit]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region read_$unit]
  set members 0
  foreach reg [$block getInsts] {
    if {[regexp "^$unit\\.rdata\\\\?\\\[" [$reg getName]]} {
      $group addInst $reg
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no read register of $unit found"
  }
  puts [format "floorplan: %d read registers of %s held in a %.1f um strip along its pins" $members $unit $floorplan(read_depth)]
}

# POWER GRID
source $::env(PDN_TCL)
if {[info exists ::env(TAPS_TCL)] && [file exists $::env(TAPS_TCL)]} {
  source $::env(TAPS_TCL)
}

# CHECKS
set faults 0
incr faults [report_faults "illegal macros" [check_macros $block]]
incr faults [report_faults "unconnected supplies" [check_supplies $block]]
if {$faults} {
  error "floorplan: $faults faults in the checks above"
}

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
