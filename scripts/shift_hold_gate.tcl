# Hold of scan flops behind a clock gate in shift mode, on the small case, at FF
source flow/settings.tcl

proc input {name default} {
    set file [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
    if {![file readable $file]} {
        error "$name: $file cannot be read"
    }
    return $file
}
set netlist [input SHIFT_CASE_NETLIST tests/cases/shift_hold_gate.v]
set sdc [input SHIFT_CASE_SDC tests/cases/shift_hold_gate.sdc]

# Kit views at the fast corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib $fast_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design shift_hold_gate

set gate clock_gate
set flops {open_flop gated_flop last_flop}
foreach name [list $gate {*}$flops] {
    if {![llength [get_cells -quiet $name]]} {
        error "$netlist has no instance $name"
    }
}

# The gate as the timer reads it. GCLK has only a state_function over the statetable's
# internal node, so the timer sees no logic function there.
set gate_cell [get_lib_cells -of_objects [get_cells $gate]]
report_lib_cell $gate_cell
set gclk_function [get_property [get_lib_pins [get_full_name $gate_cell]/GCLK] function]
puts "GCLK function as read: '$gclk_function'"

# Variants, each a mode of its own over the same constraints
set variants {
    shift {}
    scan_en_free {
        unset_case_analysis [get_ports scan_en]
    }
    gate_se_only {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins clock_gate/SE]
    }
    scan_en_logic_one {
        unset_case_analysis [get_ports scan_en]
        set_logic_one [get_ports scan_en]
    }
    enable_low {
        set_case_analysis 0 [get_ports gate_en]
    }
    gate_off {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports gate_en]
    }
}
foreach {variant commands} $variants {
    set_mode $variant
    define_scene $variant -mode $variant -liberty $fast_libs
    read_sdc -mode $variant $sdc
    eval $commands
    set_propagated_clock [all_clocks]
}

# Unconstrained endpoints. A line of any other form stops the script.
proc unconstrained {variant} {
    set_mode $variant
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set names {}
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
            continue
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne ""} {
            error "$variant: cannot parse check_setup line '$line'"
        }
    }
    if {$count != [llength $names]} {
        error "$variant: check_setup counts $count unconstrained endpoints and lists [llength $names]"
    }
    return $names
}

proc hold {variant pin} {
    set paths [find_timing_paths -scenes $variant -path_delay min -to [get_pins $pin]]
    if {![llength $paths]} {
        return none
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
        error "$variant: no slack for hold at $pin"
    }
    format %.1f $slack
}

proc clocks_at {pin} {
    set clocks [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]
    expr {[llength $clocks] ? [join $clocks ,] : "none"}
}

# Constants at the gate, clock at the gated flop and hold at each flop, by variant
set header [format "%-18s %-4s %-3s %-4s %-9s" variant ENA SE GCLK gated_CLK]
foreach flop $flops {
    append header [format " %14s %14s" $flop/SI $flop/D]
}
puts $header
foreach {variant commands} $variants {
    set_mode $variant
    set line [format "%-18s %-4s %-3s %-4s %-9s" $variant \
        [sta::pin_sim_logic_value [get_pins $gate/ENA]] [sta::pin_sim_logic_value [get_pins $gate/SE]] \
        [sta::pin_sim_logic_value [get_pins $gate/GCLK]] \
        [clocks_at gated_flop/CLK]]
    foreach flop $flops {
        append line [format " %14s %14s" [hold $variant $flop/SI] [hold $variant $flop/D]]
    }
    puts $line
}
puts "Hold slacks in ps; none means no hold check."
foreach {variant commands} $variants {
    puts "Unconstrained endpoints, $variant: [join [unconstrained $variant] {, }]"
}

# Shift mode in full
set_mode shift
report_clock_properties
report_clock_min_period
report_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]
report_disabled_edges
report_checks -scenes shift -path_delay min -to [get_pins $gate/ENA] -format full_clock_expanded
report_checks -scenes shift -path_delay min -to [get_pins gated_flop/SI] -format full_clock_expanded
report_checks -scenes shift -path_delay min -to [get_pins last_flop/SI] -format full_clock_expanded

# Gate held shut, the one variant where the gated flop loses its clock
set_mode gate_off
report_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]
report_checks -scenes gate_off -path_delay min -to [get_pins gated_flop/SI] -unconstrained -format full_clock_expanded
