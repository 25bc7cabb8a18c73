# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

# Show cells and macros, without supply wires, rows and names
set options {}
foreach {control value} {
    Nets/Power false Nets/Ground false
    Misc/Instances/Names false
} {
    lappend options -display_option [list $control $value]
}
save_image -width 600 {*}$options $::env(IMAGE)
puts "picture: $::env(IMAGE)"
