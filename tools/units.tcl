source flow/config.tcl

# Options of the unit synthesis: each cell library, and the cells to avoid.
set options {}
foreach lib $slow_libs {
    if {$lib ne $macro_lib} {
        lappend options --lib $lib
    }
}
foreach pattern $dont_use {
    lappend options --dont-use $pattern
}
puts [join $options " "]
