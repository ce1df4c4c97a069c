set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
source [file join [file dirname [info script]] procs.tcl]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Layer colours, highlights and labels exist only in the viewer, so the picture is drawn by a script that
# gui::show runs in a viewer without a window.
gui::show {
    # no supply straps, vias, pin shapes or names; macros without their obstructions
    foreach control {Nets/Power Nets/Ground {Shape Types/Routing/Vias} {Shape Types/Pins} Blockages/Placement
                     Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Tracks/Pref {Tracks/Non Pref}} {
        gui::set_display_controls $control visible false
    }

    # signal wires
    # Every signal layer is drawn in one yellow at 4% opacity over the cells, so that the brightness follows
    # the number of wires crossing a pixel.
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls Layers/$layer color "#ffd8100a"
    }

    # macros by kind, filled in blue (data), teal (check) and magenta (tag)
    set highlight_groups {data 7 check 2 tag 3}
    dict for {key inst} [find_macros [ord::get_db_block]] {
        lassign $key kind way half
        gui::highlight_inst [$inst getName] [dict get $highlight_groups $kind]
        set label [dict get [list data "way $way data $half" check "check $way" tag "way $way tag"] $kind]
        set box [$inst getBBox]
        gui::add_label [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $label center white
    }

    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
