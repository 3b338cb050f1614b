# ============================================================================
# layout_picture.tcl
# PNG pictures of a layout database for run records
# ============================================================================
# Usage: xvfb-run -a openroad -no_init -exit scripts/layout_picture.tcl
# with PICTURE_ODB, PICTURE_OUT (file stem) and optionally PICTURE_HEATMAP
# (a heat map such as "Routing Congestion" or "Estimated Congestion
# (RUDY)"), PICTURE_HIGHLIGHT (instance name patterns) and PICTURE_WIDTH
# (pixels, 1400 unless given) in the environment.

read_db $::env(PICTURE_ODB)

set ::picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]

# The pictures are drawn once the viewer has opened
proc draw_pictures {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # Cells and macros only
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width $::picture_width $::env(PICTURE_OUT)_placement.png

    # Routing, where there is any
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible true
    save_image -width $::picture_width $::env(PICTURE_OUT)_layout.png

    if {[info exists ::env(PICTURE_HEATMAP)]} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
        set stem [string tolower [lindex $::env(PICTURE_HEATMAP) 0]]
        save_image -width $::picture_width $::env(PICTURE_OUT)_$stem.png
        gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible false
    }

    # Cells whose names match PICTURE_HIGHLIGHT (glob patterns), over the
    # placement
    if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            select -type Inst -name $pattern -highlight 0
        }
        save_image -width $::picture_width $::env(PICTURE_OUT)_highlight.png
    }
}

gui::show draw_pictures false
