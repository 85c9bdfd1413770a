# Memory views

# List the masters of the design's memories
set sram_masters [lsort -unique [list $memory_master(tx) $memory_master(fb)]]

# Take each master's LEF from the flow platform of the kit
set sram_lef [lmap master $sram_masters { string cat $kit/lef/$master.lef }]

# Take each master's timing views
# These come from the kit's own memory folder, because the platform's copies give the read
# data's capacitance limit in farads where the unit is pF. The fast view is characterized
# at -55 C and stands beside the cells' fast corner at -40 C.
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} {
    set sram_lib($corner) [lmap master $sram_masters { string cat $sram_views/${master}_$suffix.lib }]
}
