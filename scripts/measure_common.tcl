# Loading and verdicts for the measurement scripts

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "the setting $name is missing"
    }
    return [string trim $::env($name)]
}

proc optional_setting {name} {
    if {[info exists ::env($name)]} {
        return [string trim $::env($name)]
    }
    return ""
}

# Runs the measurement and ends the run. The body returns a verdict (PASS or FAIL) and its
# text, and an error inside it fails the run too.
proc measure {name body} {
    if {[catch {uplevel 1 $body} result]} {
        if {[regexp {^[A-Z]+-[0-9]+$} $result]} {
            append result ", the tool's error above"
        }
        puts "FAIL $name: could not run: $result"
        exit 1
    }
    lassign $result verdict text
    if {$verdict ne "PASS" && $verdict ne "FAIL"} {
        puts "FAIL $name: no verdict ($result)"
        exit 1
    }
    puts "$verdict $name: $text"
    exit [expr {$verdict ne "PASS"}]
}

# Standard cells first, because the first library read sets the time unit
proc read_libraries {args} {
    foreach name $args {
        foreach lib [setting $name] {
            if {![file readable $lib]} {
                error "no library at $lib"
            }
            read_liberty $lib
        }
    }
}

# A placed or routed DEF, or a Verilog netlist of the top
proc read_design {path} {
    if {![file readable $path]} {
        error "no design at $path"
    }
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
        read_lef $lef
    }
    switch -glob -- $path {
        *.def -
        *.def.gz {
            read_def $path
        }
        *.v -
        *.v.gz {
            read_verilog $path
            link_design khojak_pcg
        }
        default {
            error "$path is neither a DEF nor a Verilog netlist"
        }
    }
    if {[[ord::get_db_block] getInsts] eq ""} {
        error "$path holds no instances"
    }
}

# Picoseconds per user time unit of the libraries read
proc picoseconds {} {
    return [expr {[sta::unit_scale time] / 1e-12}]
}

proc percent {part whole} {
    expr {$whole ? 100.0 * $part / $whole : 0.0}
}
