# ondatra_chest layout picture

# Kit views and the layout to draw
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Mark the cells of a name prefix, such as the spares
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::env(PICTURE_HIGHLIGHT)* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 0
            incr marked
        }
    }
    puts "picture: $marked cells of $::env(PICTURE_HIGHLIGHT) marked"
}

# Draw cells, SRAMs, pins and the supply straps, without the cell rails that would cover the cells,
# and without the signal wires where cells are marked
set hidden {M1 M2}
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    set hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7}
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
