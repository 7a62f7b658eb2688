# ============================================================================
# floorplan.tcl  Outline, macro block, pins and rows
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_corner_libraries slow
read_verilog $build_dir/1_synth.v
link_design grouse_mle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Constant drivers
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell for all constants, which includes the reset pin
# of every flop without a reset. Each load gets its own tie cell instead.
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was frozen with the RTL, so that a netlist change moves neither
# the outline nor the macros. Run 6 sized it at 53% utilisation as placed.
set core_width  2287.68
set core_height 1523.34
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Flops are counted at the area of their scan twin, which replaces them before
# placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, utilisation %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Exactly one macro instance whose hierarchical name matches the expression
proc find_macro {expression} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [regexp $expression $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $expression"
    }
    return [lindex $found 0]
}

proc snap {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Way slices, 2 x 2 at the east edge
# The outer banks stand on the core's south and north edges, and the inner
# banks back to back about the middle. The rest of the height goes to the two
# channels. Each channel is the only way into the cells of its two ways, since
# only Metal5 crosses a bank and only east-west, so its mouth must carry every
# net of both ways on its horizontal tracks. That takes about 900 nets, and
# at 0.42 um a layer a mouth needs well over 300 um on Metal3 and Metal5.
set bank [[find_macro {u_way\[0\]\..*u_bank0\y}] getMaster]
set bank_width  [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set back_gap 20.0
set column_gap 40.0

set east_column [expr {floor(($core_x1 - $bank_width) / $site_width) * $site_width}]
set west_column [expr {floor(($east_column - $column_gap - $bank_width) / $site_width) * $site_width}]
set lower_bank0 $core_y0
set upper_bank1 [expr {$core_y0 + floor(($core_height - $bank_height) / $row_height) * $row_height}]
set lower_bank1 [snap [expr {$core_y0 + ($core_height - $back_gap) / 2 - $bank_height}] $row_height]
set upper_bank0 [snap [expr {$lower_bank1 + $bank_height + $back_gap}] $row_height]
set channel [expr {$lower_bank1 - $lower_bank0 - $bank_height}]
puts [format "channels %.2f um, block %.2f x %.2f um" $channel \
    [expr {$core_x1 - $west_column}] [expr {$upper_bank1 + $bank_height - $lower_bank0}]]

foreach {way column bank0_y bank1_y} [list \
        0 $west_column $lower_bank0 $lower_bank1 \
        1 $west_column $upper_bank0 $upper_bank1 \
        2 $east_column $lower_bank0 $lower_bank1 \
        3 $east_column $upper_bank0 $upper_bank1] {
    # Bank 0 is mirrored so that both banks face the channel between them
    place_macro -macro_name [[find_macro "u_way\\\[$way\\\]\\..*u_bank0\\y"] getName] \
        -location [list $column $bank0_y] -orientation MX -exact
    place_macro -macro_name [[find_macro "u_way\\\[$way\\\]\\..*u_bank1\\y"] getName] \
        -location [list $column $bank1_y] -orientation R0 -exact
}

# Port table in the middle of the west strip, below the clock pins, with its
# pins facing south towards the result logic and the result pins. It is not
# turned, so that the Metal5 straps cross its Metal4 supply pins.
set port_table [find_macro {u_forward\..*u_port_table\y}]
set port_width  [expr {[[$port_table getMaster] getWidth] / double($dbu)}]
set port_height [expr {[[$port_table getMaster] getHeight] / double($dbu)}]
set port_x [snap [expr {($core_x0 + $west_column - $port_width) / 2}] $site_width]
set port_y [snap [expr {$core_y0 + $core_height / 2 - 40.0 - $port_height}] $row_height]
place_macro -macro_name [$port_table getName] -location [list $port_x $port_y] -orientation R0 -exact

# Instance table in the south-west, pins up towards the count unit
set instance_table [find_macro {u_count\..*u_instance_table\y}]
set instance_x [snap [expr {$core_x0 + 160.0}] $site_width]
set instance_y [snap [expr {$core_y0 + 40.0}] $row_height]
place_macro -macro_name [$instance_table getName] -location [list $instance_x $instance_y] -orientation MX -exact

# ----------------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------------
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set extent [expr {round($halo * $dbu)}]
        odb::dbBox_create $inst $extent $extent $extent $extent
    }
}

# Rows east of the west strip are kept only in the channels, which stay open
# across the whole block. Beside the banks between the columns and behind the
# backs of the slices, a cell could reach its channel only across a bank,
# where no layer runs north-south. Rows are cut back rather than blocked,
# because the placer charges every placement blockage against the area of
# each fence.
set block_x0 [expr {round($west_column * $dbu)}]
set channel_rows [list \
    [expr {round(($lower_bank0 + $bank_height + $halo) * $dbu)}] [expr {round(($lower_bank1 - $halo) * $dbu)}] \
    [expr {round(($upper_bank0 + $bank_height + $halo) * $dbu)}] [expr {round(($upper_bank1 - $halo) * $dbu)}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $block_x0} {
        continue
    }
    set in_channel 0
    foreach {bottom top} $channel_rows {
        if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
            set in_channel 1
        }
    }
    if {$in_channel} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {($block_x0 - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set middle [expr {$die_height / 2}]

set_io_pin_constraint -region left:[expr {$middle - 20}]-[expr {$middle + 20}] \
    -pin_names {clk rst_n}
set_io_pin_constraint -region left:[expr {$middle + 30}]-[expr {$die_height - 20}] \
    -pin_names [get_ports req_*]
set_io_pin_constraint -region left:20-[expr {$middle - 30}] \
    -pin_names [get_ports res_*]
set_io_pin_constraint -region top:20-[expr {$west_column - 20}] \
    -pin_names [get_ports ring_*]
set_io_pin_constraint -region bottom:20-[expr {$west_column - 20}] \
    -pin_names [get_ports {scan_* test_mode}]

# A quick initial placement gives the pin placer its targets
global_placement -skip_io -skip_nesterov_place
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/2_1_floorplan.odb
