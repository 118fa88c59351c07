source flow/settings/common.tcl
set kit $::env(PLATFORM_DIR)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/$bank_master.lef
read_lef $kit/lef/$regfile_master.lef
read_def $::env(LAYOUT)

# cells and macros, with the grid left out
set image [file rootname $::env(LAYOUT)]
set no_grid [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]
save_image -width 1600 {*}$no_grid $image.png

# power grid and placement density
save_image -width 1600 ${image}_grid.png
save_image -width 1600 {*}$no_grid -display_option {{Heat Maps/Placement Density} true} ${image}_density.png
