# ----------------------------------------------------------------------------
# settings.tcl   layout settings of dp_bam by flow stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------

set design_name     dp_bam
set flow_dir        [file dirname [file normalize [info script]]]
set repo_dir        [file dirname $flow_dir]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir    [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set results_dir     [env_or RESULTS_DIR  $repo_dir/build/pnr]
set reports_dir     [env_or REPORTS_DIR  $results_dir/reports]
set netlist_file    [env_or SYNTH_NETLIST_FILES $repo_dir/build/synth/$design_name.synth.v]
set sdc_file        [env_or SDC_FILE     $repo_dir/constraints/func.sdc]

# Constraints of the grade built, by mode, for the views and reports
set constraints_dir [env_or CONSTRAINTS_DIR $repo_dir/constraints]
set thread_count    [env_or NUM_CORES    8]

file mkdir $results_dir $reports_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries (slow corner, every threshold voltage)
# ----------------------------------------------------------------------------

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
                      $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs      [list $platform_dir/lef/fakeram_256x64.lef]

set lib_dir         $platform_dir/lib/NLDM
set slow_libs       {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
# The SRAM view is typical only and comes last, since the first file sets the units.
set macro_libs      [list $lib_dir/fakeram_256x64.lib]

# Fast corner, read from the clock tree on for hold repair
set fast_libs       [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name       asap7sc7p5t
set utilization     0.54
set aspect_ratio    1.4

# Core outline fixed at RTL freeze, width and height in um, as computed from
# the frozen scan netlist at the utilization and aspect above
set frozen_core     {169.074 120.960}
set core_margin     1.08
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_master    fakeram_256x64
set macro_script    macros.tcl
set ingress_share   0.28
set east_share      0.095
set macro_channel   10.0
set macro_halo      1.08
set macro_row_halo  0.54

# ----------------------------------------------------------------------------
# Pins (fractions of the die edge, from its south-west end)
# ----------------------------------------------------------------------------

# LEF abstract whose signal pins a grade keeps in place of the pin placer's
set pin_abstract    [env_or PIN_ABSTRACT ""]

set pin_layer_hor   M4
set pin_layer_ver   M5
set pin_corner_gap  3.0

set pin_groups {
  {left   0.47 0.53  {core_clk core_rst_n}}
  {left   0.04 0.82  {sw_rx_* sw_crd_*}}
  {left   0.86 0.96  {la_*}}
  {right  0.52 0.97  {dp0_*}}
  {right  0.03 0.48  {dp1_*}}
  {top    0.02 0.26  {hclk hresetn ahb_*}}
  {bottom 0.02 0.26  {scan_*}}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.4
set m5_offset       0.300
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4
set m6_offset       0.513
set m7_width        0.544
set m7_spacing      2.16
set m7_offset       7.4
set mesh_width      1.6
set mesh_pitch      21.6
set m8_offset       2.75
set m9_offset       2.0
set via_cut_pitch_m6 0.078
set via_cut_pitch_m9 0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk dp0_clk dp1_clk hclk}

# Regions that each chain holds. The west regions share one chain, and each
# tunnel gets three, so that a shift hop stays within one balanced tree.
set scan_chain_regions {{ingress manager ungated} tunnel0 tunnel0 tunnel0 tunnel1 tunnel1 tunnel1 ungated ungated ungated}
set scan_chain_limit  1500
set scan_and_master   AND2x2_ASAP7_75t_R
set scan_inv_master   INVx2_ASAP7_75t_R

# Ports that a synchronizer's first stage may sample, by clock; others are asynchronous.
set port_clocks {
  core_clk {sw_rx_* la_*}
  hclk     {ahb_* hresetn}
}

# Plain flops and their scan twins. A twin with only QN needs an inverter behind it.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return [list SDFHx${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return [list SDFHx4_ASAP7_75t_$vt 1]
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return [list SDFLx${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFLQx4_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return [list SDFLx4_ASAP7_75t_$vt 1]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Placement and timing
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.62

# Link FIFO guides: none, fifo (each FIFO in an L from its half of the centre
# band to the east edge) or read (its read side alone, east of its macro row).
# FIFO_GUIDE in the environment overrides this for a trial run. Note that
# the placer keeps other cells out of an INCLUSIVE region as well.
set fifo_guide      [env_or FIFO_GUIDE none]
set fifo_guide_type INCLUSIVE

# ----------------------------------------------------------------------------
# Clock trunk and trees
# ----------------------------------------------------------------------------

set clock_wire_layer  M5
set trunk_layers      M6-M7

# Clock cells are LVT: at SS each RVT stage takes about 50 ps, and a tunnel
# tree four stages deep would miss the insertion window.
set trunk_buffer      BUFx12f_ASAP7_75t_L
set clock_gate_cell   ICGx4_ASAP7_75t_L
set tree_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer  BUFx12f_ASAP7_75t_L
set tree_max_skew     25
set pad_buffers       {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set macro_buffer      BUFx12f_ASAP7_75t_L

# Trunk buffers on the centre line, each with the buffer that drives it and
# its x in um. No trunk wire runs much over 40 um without a buffer, because
# the timers of the flow and of sign-off part ways on long clock wires.
set trunk_stops {
  root     {}      4.0
  west     root   20.0
  manager  west   25.0
  middle   west   62.0
  tunnel   middle 105.0
}

# Tap of each region: its trunk stop and the x of its gate. The manager gate
# sits north at the middle of its flops, the tunnel gates just north and south
# of the line on the side of theirs.
set clock_taps {
  ingress  {west     20.0}
  manager  {manager  25.0}
  ungated  {west     22.0}
  tunnel0  {tunnel  105.0}
  tunnel1  {tunnel  105.0}
}
set tunnel_gate_offset 2.16

# Regional gates with a planned clock arrival of their own, nominal at SS in
# ps, each reached through pads on a branch that feeds it alone (none here)
set planned_gate_insertion    {}

# Drive of the SRAM bank clock gates, which the RTL places at the wrapper's
# drive, with the clock cells' threshold voltage (dp_bam block specification,
# section 18.7)
set bank_gate_cell    ICGx8DC_ASAP7_75t_L

# Each clock port other than core_clk drives one buffer at its pin, so that
# the port net stays short and the hand-off model's clock arcs hold for the
# top's driver (dp_bam block specification, section 22.1)
set clock_port_buffer BUFx12f_ASAP7_75t_L

# Mean insertion at SS on the routed design as sign-off times it, ps. The
# SRAMs sit 12 ps before the flops, and the registers that drive them stay
# with the flops, as dp_bam block specification, section 12.4 derives. Every
# branch then keeps 15 ps from both ends of the window.
set flop_insertion        315
set macro_insertion       303

# The trees are balanced on estimated wires, which the flow's timer reads
# later than sign-off's timer reads the routed design. The estimate gives
# the trunk, gate, pad and tree cells more load than the routed wires
# present, so the offset grows with the number of stages in a branch. These
# offsets, estimate less routed insertion by branch, come from the clock
# report of the routed design and are redone when a tree changes depth.
set insertion_offsets {
  ingress      9
  manager      8
  ungated     12
  tunnel      14
  sram        13
  clock        7
}

# A branch is padded while each buffer brings it nearer, and its last pad
# then takes the threshold voltage that comes nearest, ps.
set pad_tolerance         4

# SRAM clock pins closer than this share one buffer, um
set sram_pair_distance    20.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin      10
set hold_margin       10

# Hold uncertainty at the SRAM clock pins while the flow repairs, ps
set sram_hold_uncertainty 18

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment  0.25

# Fill comes in every threshold voltage, since a gap takes the implant of the
# cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Worst slack after global routing beyond which the run stops, ps
set route_setup_limit 50
set route_hold_limit  20

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# A grade of the design (FLOW_GRADE) changes the settings above in a file of
# its own, flow/grade_NAME.tcl.
set flow_grade [env_or FLOW_GRADE ""]
if {$flow_grade ne ""} {
  source $flow_dir/grade_$flow_grade.tcl
}
