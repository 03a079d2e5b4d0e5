# ondatra_chest layout picture

# Kit views and the layout to draw
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, SRAMs, pins and the supply straps, without the cell rails that would cover the cells
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    $::env(PICTURE_PNG)
