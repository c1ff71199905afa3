# ----------------------------------------------------------------------------
# synth.tcl   flat synthesis of dp_bam at the slow corner
# ----------------------------------------------------------------------------

set out_dir [lindex $argv 0]
set parameters {}
set rtl_files {}
foreach word [lrange $argv 1 end] {
    if {[string match *=* $word]} {
        lappend parameters -parameter $word
    } else {
        lappend rtl_files $word
    }
}
file mkdir $out_dir/reports

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT goes first because the first file sets the units (ps, fF) and RVT holds
# the instantiated clock gates. The SRAM view is in ns and goes last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
set macro_lib fakeram_256x64
if {[info exists ::env(SYNTH_MACRO)]} {
    set macro_lib $::env(SYNTH_MACRO)
}
read_liberty $lib_dir/$macro_lib.lib

# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan
# twin. The small and fractional sizes are barred as in the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n dp0_rst_n dp1_rst_n hresetn}

read_rtl -top dp_bam {*}$parameters {*}$rtl_files

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The 1.2 GHz grade names its own functional constraints.
set sdc_file constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

# Cells are built 5% slower than the constraints say, to leave room for the
# wires and repair of placement.
set_timing_derate -late 1.10 -cell_delay

# The regional clock gates stay as instantiated in bam_clock_gate.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_netlist $out_dir/dp_bam.synth.v
write_register_record $out_dir/reports/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                                           > $out_dir/reports/results.txt
report_cell_usage                                        > $out_dir/reports/cells.txt
report_estimate -path_count 40                           > $out_dir/reports/estimate.txt
report_checks -path_count 200 -group_count 200           > $out_dir/reports/paths.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/electrical.txt

set summary [open $out_dir/reports/summary.txt w]

# cell counts, buffers and ties aside as signoff counts logic
set cells [get_cells *]
array set count {buffer 0 tie 0 macro 0 R 0 L 0 SL 0}
set area 0.0
set macro_area 0.0
foreach cell $cells {
    set ref [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr count(macro)
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    if {[get_property $cell is_buffer]} {
        incr count(buffer)
    } elseif {[string match TIE* $ref]} {
        incr count(tie)
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $ref -> vt
    incr count($vt)
}
set total [llength $cells]
set standard [expr {$total - $count(macro)}]
puts $summary [format "%-24s %8d" "cells" $total]
puts $summary [format "%-24s %8d" "logic cells" [expr {$standard - $count(buffer) - $count(tie)}]]
puts $summary [format "%-24s %8d" "buffers" $count(buffer)]
puts $summary [format "%-24s %8d" "ties" $count(tie)]
puts $summary [format "%-24s %8d" "macros" $count(macro)]
puts $summary [format "%-24s %8.1f um2" "area" $area]
puts $summary [format "%-24s %8.1f um2" "area without macros" [expr {$area - $macro_area}]]
foreach vt {R L SL} name {RVT LVT SLVT} {
    puts $summary [format "%-24s %8d %6.1f %%" $name $count($vt) [expr {100.0 * $count($vt) / $standard}]]
}

# flops by clock, gated branches counted with their root
foreach clock {core_clk dp0_clk dp1_clk hclk} {
    set flops 0
    foreach cell [all_registers -clock $clock -cells] {
        if {![get_property $cell is_macro]} {
            incr flops
        }
    }
    puts $summary [format "%-24s %8d" "flops $clock" $flops]
}

# worst setup slack by top-level instance
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack > 1e29} {
        continue
    }
    set name [get_full_name $pin]
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
        set unit dp_bam
    }
    if {![info exists worst($unit)] || $slack < $worst($unit)} {
        set worst($unit) $slack
        set endpoint($unit) $name
    }
}
foreach unit [lsort [array names worst]] {
    puts $summary [format "%-24s %8.1f ps  %s" "slack $unit" $worst($unit) $endpoint($unit)]
}
close $summary
