# SESSION
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set reports [file join $results reports]
file mkdir $reports
set_thread_count $::env(LAYOUT_THREADS)
# A level's settings are named by its level, which is its module's name unless a speed grade names it.
set level_name $::env(DESIGN_NAME)
if {[info exists ::env(LEVEL_NAME)] && $::env(LEVEL_NAME) ne ""} {
    set level_name $::env(LEVEL_NAME)
}
source [file join $flow_dir ${level_name}_settings.tcl]

# LIBRARIES
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

# CONSTRAINTS
# The constraints leave scan_en free in the layout, so that shift paths keep their hold checks.
# A constraint whose object matches nothing stops the stage.
set ::sdc_purpose layout
proc read_constraints {} {
    with_output_to_variable messages {
        read_sdc $::env(SDC_FILE)
    }
    puts -nonewline $messages
    set missing [regexp -all -inline -line {^.*not found.*$} $messages]
    if {$missing ne ""} {
        error "the constraints name [llength $missing] missing objects: [lindex $missing 0]"
    }
}
