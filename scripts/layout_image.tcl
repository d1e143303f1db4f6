read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

# About 1,300 pixels across, without the supply grid, which would hide the cells. save_image fails on a very large
# picture, so the resolution is always given.
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [format %.3f [expr {$width / 1300}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
