source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The core takes the synthesized cells and the macros at the starting utilization of 52% in a strip four
# times as wide as it is tall, so its height is sqrt((cells + macros) / 0.52 / 4) and its width four
# heights: 0.55 mm2 of cells and 1.580 mm2 of macros give 1,012 x 4,048 um. The height is rounded up to
# whole rows and the width to whole sites. The die adds one row above and below and eight sites at each
# side, which keeps the core on the cells' track grid.
#
# The outline was frozen again when the block went to four line buffers: 561,000 um2 of synthesized cells gave
# 8,455 sites by 269 rows. Later netlists keep it, so that the pins that the neighbours face stay where they
# are; the utilization that the netlist at hand would have chosen is printed beside the one that it gets.
#
# The compact derivative keeps the width and takes the chip's 211 rows (FLOORPLAN_ROWS), so its utilization and
# aspect follow from the outline.
set utilization 0.52
set core_height [expr {sqrt(($cell_area + $macro_area) / $utilization / 4.0)}]
set computed_rows [expr {int(ceil($core_height / $row_height))}]
set computed_sites [expr {int(ceil(4.0 * $core_height / $site_width))}]
set rows 269
if {[info exists ::env(FLOORPLAN_ROWS)] && $::env(FLOORPLAN_ROWS) ne ""} {
    set rows $::env(FLOORPLAN_ROWS)
}
set sites 8455
puts [format "outline: frozen at %d sites by %d rows; this netlist at 52%% would give %d by %d, and gets %.1f%%" \
    $sites $rows $computed_sites $computed_rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height)}]]
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set core [list $margin_x $margin_y [expr {$margin_x + $sites * $site_width}] [expr {$margin_y + $rows * $row_height}]]
lassign $core core_lx core_ly core_ux core_uy
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] -core_area $core -site [$site getName]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $die_ux $die_uy]

# tracks
# Metal1 to Metal5 follow the cells' own grid, 0.48 um across and 0.42 um up, rather than the platform's
# tracks, which miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macros by kind and way
set found [find_macros $block]
set data_master [[dict get $found {data 0 0}] getMaster]
set check_master [[dict get $found {check 0}] getMaster]
set tag_master [[dict get $found {tag 0}] getMaster]

# pin edges from the LEF
# Every signal pin of the three SRAMs lies on the bottom edge of the cell, so R0 faces the pins south and MX
# north. The plan rests on that, so it is checked.
foreach master [list $data_master $check_master $tag_master] {
    set edge [signal_pin_edge $master]
    if {$edge ne "bottom"} {
        error "floorplan: the signal pins of [$master getName] lie on its $edge edge, not on the bottom one"
    }
}

set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set check_width [expr {[$check_master getWidth] / double($dbu)}]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]

# macro rows
# Ways 0 and 1 line the north edge and ways 2 and 3 the south edge, each as data, data and check macro from
# the end of the strip inwards, so that the check macro, which every code word needs, is nearest the centre.
# The gap left at the centre of each row takes the AXI pins.
set macro_space [expr {10 * $site_width}]
set row_length [expr {2 * $data_width + $check_width + 2 * $macro_space}]
set gap [expr {$core_ux - $core_lx - 2 * $row_length}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set north_y [expr {$core_uy - $data_height}]
set south_y $core_ly
set west_x $core_lx
set east_x [expr {$core_ux - $row_length}]
foreach {way side y orient} [list 0 west $north_y R0 1 east $north_y R0 2 west $south_y MX 3 east $south_y MX] {
    set cursor [expr {$side eq "west" ? $core_lx : $core_ux}]
    foreach key [list [list data $way 0] [list data $way 1] [list check $way]] {
        set inst [dict get $found $key]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$side eq "west"} {
            set x [expr {ceil($cursor / $site_width) * $site_width}]
            set cursor [expr {$x + $width + $macro_space}]
        } else {
            set x [expr {floor(($cursor - $width) / $site_width) * $site_width}]
            set cursor [expr {$x - $macro_space}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    }
}

# tag pairs
# Tag macros sit back to back at the quarter points of the channel between the rows, the one of a north way
# over the one of the south way below it, each with its pins towards its own way's row.
set channel_ly [expr {$core_ly + $data_height}]
set channel_uy [expr {$core_uy - $data_height}]
set channel_middle [snap [expr {($channel_ly + $channel_uy) / 2.0}] 0.005]
set tag_space [expr {$macro_space / 2.0}]
#
# FLOORPLAN_TAG_PAIRS=side puts each pair beside each other instead, the north way's tag on the west, both
# centred on the channel's middle, for a channel too low to pass the wires round a stacked pair.
set tag_pairs stacked
if {[info exists ::env(FLOORPLAN_TAG_PAIRS)] && $::env(FLOORPLAN_TAG_PAIRS) ne ""} {
    set tag_pairs $::env(FLOORPLAN_TAG_PAIRS)
}
set tag_x {}
set tag_places {}
foreach {north south quarter} {0 2 0.25 1 3 0.75} {
    set centre [expr {$core_lx + $quarter * ($core_ux - $core_lx)}]
    if {$tag_pairs eq "stacked"} {
        set x [snap [expr {$centre - $tag_width / 2.0}] $site_width]
        lappend tag_places [list $north north $x [expr {$channel_middle + $tag_space / 2.0}]]
        lappend tag_places [list $south south $x [expr {$channel_middle - $tag_space / 2.0 - $tag_height}]]
        lappend tag_x $x
    } elseif {$tag_pairs eq "side"} {
        set y [snap [expr {$channel_middle - $tag_height / 2.0}] 0.005]
        set west [snap [expr {$centre - $tag_space / 2.0 - $tag_width}] $site_width]
        set east [snap [expr {$centre + $tag_space / 2.0}] $site_width]
        lappend tag_places [list $north north $west $y] [list $south south $east $y]
        lappend tag_x $west
    } else {
        error "floorplan: tag pairs $tag_pairs are neither stacked nor side"
    }
}
foreach place $tag_places {
    lassign $place way row x y
    place_macro -macro_name [[dict get $found [list tag $way]] getName] -orientation [expr {$row eq "north" ? "MX" : "R0"}] \
        -exact -location [list $x $y]
}

foreach inst [dict values $found] {
    $inst setPlacementStatus FIRM
}
set faults [macro_faults $block $found]
if {[llength $faults]} {
    error "floorplan: [join $faults {; }]"
}

# rows under the macros
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Each edge takes its ports in a fixed order, on tracks, at an even pitch: the AXI ports in the gaps at the
# centre of the rows on Metal2 and Metal4 by turns, and the stash, ring and test ports on Metal3 at the
# middle of the channel. The order is written out for the neighbours.
set pin_order [open $results/pin_order.txt w]
set pin_copy doc/pin_order.txt
if {[info exists ::env(PIN_ORDER_COPY)] && $::env(PIN_ORDER_COPY) ne ""} {
    set pin_copy $::env(PIN_ORDER_COPY)
}
puts $pin_order "# pin order of vltava_l2c, written by flow/floorplan.tcl; $pin_copy is its committed copy"
puts $pin_order [format "%-6s %-6s %-10s %-10s %s" edge layer x_um y_um port]

set north_ports [port_bits $block {
    s_axi_awid s_axi_awaddr s_axi_awlen s_axi_awsize s_axi_awburst s_axi_awvalid s_axi_awready
    s_axi_wdata s_axi_wstrb s_axi_wlast s_axi_wvalid s_axi_wready
    s_axi_bid s_axi_bresp s_axi_bvalid s_axi_bready
    clk rst_n
    s_axi_arid s_axi_araddr s_axi_arlen s_axi_arsize s_axi_arburst s_axi_arvalid s_axi_arready
    s_axi_rid s_axi_rdata s_axi_rresp s_axi_rlast s_axi_rvalid s_axi_rready}]
set south_ports [port_bits $block {
    m_axi_awid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awvalid m_axi_awready
    m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_wvalid m_axi_wready
    m_axi_bid m_axi_bresp m_axi_bvalid m_axi_bready
    m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arvalid m_axi_arready
    m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready}]
set west_ports [port_bits $block {stash_valid stash_ready stash_lock stash_addr stash_data}]
set east_ports [port_bits $block {
    ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data
    test_mode scan_en scan_in scan_out}]
set placed [concat $north_ports $south_ports $west_ports $east_ports]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "floorplan: port [$bterm getName] has no edge in the plan"
    }
}

set gap_margin [expr {2 * $macro_halo}]
set pin_pitch 0.48
set north_span [expr {[llength $north_ports] * $pin_pitch}]
if {$north_span > $gap - 2 * $gap_margin} {
    error [format "floorplan: the row gap of %.1f um is too narrow for %d pins at %.2f um" $gap [llength $north_ports] $pin_pitch]
}
place_edge_pins $pin_order north {Metal2 Metal4} $north_ports $centre_x $die_uy $pin_pitch
place_edge_pins $pin_order south {Metal2 Metal4} $south_ports $centre_x 0 $pin_pitch
set side_pitch [expr {4 * 0.42}]
place_edge_pins $pin_order west Metal3 $west_ports $channel_middle 0 $side_pitch
place_edge_pins $pin_order east Metal3 $east_ports $channel_middle $die_ux $side_pitch
close $pin_order
write_pin_placement $results/pin_placement.tcl

# regions for standard cells
# Cells may stand only in the regions below. The rest of the channel is blocked, so that wires cross it
# but no cell, which keeps the area that spare cells must cover small.
# The array-output registers get a band along each row of macros and each tag macro, at the macro's pins.
set pin_halo $macro_halo
set array_band 50.0
set tag_band 40.0
set allowed {}
foreach x [list $west_x $east_x] {
    lappend allowed [list $x [expr {$north_y - $pin_halo - $array_band}] [expr {$x + $row_length}] [expr {$north_y - $pin_halo}]]
    lappend allowed [list $x [expr {$channel_ly + $pin_halo}] [expr {$x + $row_length}] [expr {$channel_ly + $pin_halo + $array_band}]]
}
foreach place $tag_places {
    lassign $place way row x y
    if {$row eq "north"} {
        set edge [expr {$y + $tag_height + $pin_halo}]
        lappend allowed [list $x $edge [expr {$x + $tag_width}] [expr {$edge + $tag_band}]]
    } else {
        set edge [expr {$y - $pin_halo}]
        lappend allowed [list $x [expr {$edge - $tag_band}] [expr {$x + $tag_width}] $edge]
    }
}

# The stash path runs at the middle of the channel from the west edge to the western tag pair, and the
# ring node has a patch of the same height at the east edge; both are as tall as their pins.
#
# In the compact derivative's lower channel the long stash path filled with logic of the centre, whose wires
# then crowded round the western tag pair, so FLOORPLAN_STASH_DEPTH (um) makes it a patch at the west edge
# instead, like the ring node's, and the central region takes the rest.
set west_tag_x [lindex $tag_x 0]
set stash_half [expr {([llength $west_ports] * $side_pitch) / 2.0 + $pin_halo}]
set stash_ux [expr {$west_tag_x - $macro_halo}]
if {[info exists ::env(FLOORPLAN_STASH_DEPTH)] && $::env(FLOORPLAN_STASH_DEPTH) ne ""} {
    set stash_ux [expr {$core_lx + $::env(FLOORPLAN_STASH_DEPTH)}]
}
lappend allowed [list $core_lx [expr {$channel_middle - $stash_half}] $stash_ux [expr {$channel_middle + $stash_half}]]
set ring_half [expr {([llength $east_ports] * $side_pitch) / 2.0 + $pin_halo}]
set ring_width 120.0
lappend allowed [list [expr {$core_ux - $ring_width}] [expr {$channel_middle - $ring_half}] $core_ux [expr {$channel_middle + $ring_half}]]

# The central region takes the rest. It spans the row gaps and as much of the channel as the cells need
# at the placement density once scan, clock tree and repair have added their share (about 38% on the
# synthesized area), less what the bands and gaps above already hold.
set growth 1.38
set needed [expr {$cell_area * $growth / $::env(PLACE_DENSITY)}]
set banded 0.0
foreach box $allowed {
    lassign $box lx ly ux uy
    set banded [expr {$banded + ($ux - $lx) * ($uy - $ly)}]
}
set gap_area [expr {2 * ($gap - 2 * $macro_halo) * ($data_height - $macro_halo)}]
set central_width [expr {max($gap, ($needed - $banded - $gap_area) / ($channel_uy - $channel_ly))}]
set central_lx [snap [expr {$centre_x - $central_width / 2.0}] $site_width]
set central_ux [snap [expr {$centre_x + $central_width / 2.0}] $site_width]
lappend allowed [list $central_lx $channel_ly $central_ux $channel_uy]
lappend allowed [list [expr {$west_x + $row_length + $macro_halo}] $core_ly [expr {$east_x - $macro_halo}] $core_uy]
puts [format "regions: %.0f um2 needed, %.0f um2 in bands, central region %.1f um wide" $needed $banded [expr {$central_ux - $central_lx}]]

set keepouts {}
foreach inst [dict values $found] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
foreach box [complement $core $allowed $keepouts] {
    lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
    odb::dbBlockage_create $block $lx $ly $ux $uy
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
