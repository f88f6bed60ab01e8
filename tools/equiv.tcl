source flow/config.tcl

proc quoted {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

# LIBRARIES
# Options of the reference writer, one --lib for each file.
proc libraries {} {
    global slow_libs
    puts [join [lmap lib $slow_libs {format {--lib %s} $lib}] " "]
}

# NETLIST WITHOUT PORTS
# The ports leave the module header and become wires, so the cells that drove them stay.
proc strip {source target ports} {
    set file [open $source]
    set text [read $file]
    close $file

    set start [string first "module " $text]
    set end [string first ";" $text $start]
    set header [string range $text $start $end]
    foreach port $ports {
        if {![regsub "\\m$port\\M\\s*,\\s*" $header {} header] && ![regsub ",\\s*\\m$port\\M" $header {} header]} {
            error "port $port is not in the header of $source"
        }
        if {![regsub -line "^(\\s*)output(\\s.*\\m$port\\M\\s*;)" $text {\1wire\2} text]} {
            error "port $port has no output declaration in $source"
        }
    }
    set end [string first ";" $text $start]
    set text [string replace $text $start $end $header]

    set file [open $target w]
    puts -nonewline $file $text
    close $file
}

# JOB FILES
# Against the RTL, the reference holds word cells and the synthesis stages guide the search.
proc job {reference netlist hints clocks constants budget threads} {
    set boxes $reference.boxes
    puts "input_paths:"
    puts "  - [quoted [list $reference $boxes]]"
    puts "  - [quoted [list $netlist $boxes]]"
    settings true $clocks $constants $budget $threads
    puts "hints: [quoted [list $hints]]"
}

proc settings {coarse clocks constants budget threads} {
    global design slow_libs
    puts "verilog_design1_top: '$design'"
    puts "verilog_design2_top: '$design'"
    puts "liberty_files: [quoted $slow_libs]"
    puts "mode: replace"
    puts "golden_x: free"
    puts "coarse_cells: $coarse"
    puts "clock: [quoted $clocks]"
    puts "control_rule: off"
    puts "constants: {[join [lmap constant $constants {string map {= {: }} $constant}] {, }]}"
    puts "budget_wall_s: $budget"
    puts "threads: $threads"
    puts "report_json: 'report.json'"
    puts "log_file: 'eqcheck.log'"
}

[lindex $argv 0] {*}[lrange $argv 1 end]
