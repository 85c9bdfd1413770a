# Abstract of one stage

set stage_input $::env(ABSTRACT_STAGE)
set abstract $::env(ABSTRACT_LEF)
source flow/lib/open.tcl

# Drop to the thread count of the checks
# The block settings ask for the thread count of the flow, which a check must not take.
set check_threads 3
if {[info exists ::env(CHECK_THREADS)]} {
    set check_threads $::env(CHECK_THREADS)
}
set_thread_count $check_threads

# Write the abstract
file mkdir [file dirname $abstract]
write_abstract_lef -bloat_occupied_layers $abstract
puts "Abstract: wrote $abstract from $build/$stage_input"
