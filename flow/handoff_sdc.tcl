# LIBRARIES AND LAYOUT
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
if {[format %.3g [sta::unit_scale time]] ne "1e-12" || [format %.3g [sta::unit_scale capacitance]] ne "1e-15"} {
    error "the libraries' units are not ps and fF"
}

# The report of a script, run in the caller's scope with its errors raised; with_output_to_variable
# runs it in a scope of its own and drops them.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# CONSTRAINTS
# Read as sign-off reads them, in its timer, one corner a session on the routed tree, so that the
# clock-arrival reference comes out at the register that sign-off timed against. In the router,
# sign-off's helper picks that register by a simpler rule. A constraint that matches nothing stops
# the session.
set ::clock_tree_built 1
set sdc $::env(SDC_FILE)
set messages [captured {read_sdc $sdc}]
puts -nonewline $messages
set missing [regexp -all -inline -line {^.*not found.*$} $messages]
if {$missing ne ""} {
    error "$sdc names [llength $missing] missing objects: [lindex $missing 0]"
}

# STAND-ALONE FILE
set out $::env(HANDOFF_SDC)
set raw $out.raw
write_sdc -no_timestamp -digits 4 $raw
set file [open $raw]
set body [read $file]
close $file
file delete $raw
if {[regexp -line {^\s*(source|read_sdc|include)\s.*$} $body line]} {
    error "the written constraints still read another file: $line"
}

# CLOCK-ARRIVAL REFERENCE
# The arrival of each clock's rising edge at its reference pin, early and late, and the mean over the
# clock's registers that the reference stands for.
proc rising_arrival {clock pin} {
    set text [captured {report_arrival -digits 4 [get_pins $pin]}]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at $pin: $text"
    }
    list $early $late
}

set references {}
foreach {-> clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
    dict set references $clock $pin 1
}
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNER)
set notes {}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "$clock has [dict size $pins] reference pins: [dict keys $pins]"
    }
    set pin [lindex [dict keys $pins] 0]
    lassign [rising_arrival $clock $pin] early late
    lappend notes [format "# %s %s early %.4f ps late %.4f ps, mean of the registers %.4f ps" \
        $clock $pin $early $late [mean_clock_arrival $clock]]
}

set header [list \
    "# Constraints of $::env(DESIGN_NAME) in mode $mode at corner $corner, written from $sdc on the routed" \
    "# layout with sign-off's parasitics of that corner. Times are in ps and loads in fF." \
    "set_units -time ps -capacitance fF"]
if {[llength $notes]} {
    lappend header \
        "# CLOCK-ARRIVAL REFERENCE" \
        "# Port delays count from the clock's arrival at the register clock pin that -reference_pin names," \
        "# the register nearest the clock's mean arrival, as sign-off chose it. The rising edge arrives" \
        "# there at $corner, with the derates of this file, at:" \
        {*}$notes
}
if {![regexp -line -indices {^current_design \S+$} $body line]} {
    error "the written constraints have no current_design line"
}
set end [lindex $line 1]
set file [open $out w]
puts $file [string range $body 0 $end]
puts -nonewline $file "[join $header \n][string range $body $end+1 end]"
close $file
puts "constraints: $out, [dict size $references] clock-arrival references"
