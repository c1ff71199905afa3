# ----------------------------------------------------------------------------
# dp_bam_power.toml   sign-off configuration of the release 1.2 recovery
# ----------------------------------------------------------------------------

include = "signoff/dp_bam.limits.toml"
design  = "build/eco/design.json"

# The recovery changes no function, so the layout is proved against the
# synthesis of release 1.1's patched RTL.
[files]
synth = "build/eco/synth/dp_bam.synth.v"
def   = "build/power/pnr/dp_bam.final.def"
gds   = "build/power/pnr/dp_bam.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco/pnr/dp_bam.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the recovery removes hold buffers and changes masters in place, and the stage lists every cell that it removed, changed or moved"
# Begin of the list written by scripts/frozen_except.py
except = [
]
# End of the list

# ----------------------------------------------------------------------------
# Goals of the recovery
# ----------------------------------------------------------------------------

# Aims derived in the design specification, section 17.3, from the stage's
# selection and the workload power of release 1.1 before the ECO was run

# power at TT on the workload: 42.473 mW in release 1.1
[[goal]]
figure = "power_mw"
max    = 42.44

# leakage at TT: 1.0473 mW in release 1.1, of which the eight macros' views
# give 1.0312 mW
[[goal]]
figure = "leakage_power_mw"
max    = 1.0435

[[goal]]
figure = "standard_cell_leakage_mw"
value  = "leakage_power_mw - 1.0312"
max    = 0.0123

# standard-cell area: 5,751.56 um2 in release 1.1
[[goal]]
figure = "cell_area_um2"
max    = 5711.0

# hold buffers: 1,122 in release 1.1, and the stage removes no other cell
[[goal]]
figure = "hold_buffers"
value  = "1122 - cells_removed"
max    = 743

# Size of the ECO
[[goal]]
figure = "cells_removed"
max    = 379

[[goal]]
figure = "cells_resized"
max    = 1492

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 800

# Floors of the recovery. Release 1.1 stood 0.1 ps under the layout flow's
# 10 ps hold margin in both modes at FF, and the recovery keeps it there.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0099

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0099

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# ----------------------------------------------------------------------------
# Clock-domain crossings (design specification, clocks and resets)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core reset: asserted at once and released through a two-stage reset synchroniser in core_clk, dp0_clk and dp1_clk"

[[crossing]]
scheme = "reset"
from   = ["dp0_rst_n", "dp1_rst_n"]
modes  = ["func"]
reason = "link reset: a two-stage reset synchroniser in its own link clock, and a plain two-flop copy in core_clk so that core logic sees it only at a core_clk edge"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_clock_ctrl.u_domain_reset.first_stage"]
modes  = ["func"]
reason = "AHB reset, synchronous to hclk and timed there: a plain two-flop copy in core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["g_tunnel[*].u_link_fifo.write_gray", "g_tunnel[*].u_link_fifo.read_gray"]
reason = "link FIFO pointers in Gray code, one bit changing a clock; the bench's lane_drop and workload runs check every word in order"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.ahb_request", "u_ahb.ahb_link_ready", "u_regs.ahb_acknowledge", "u_regs.irq_level", "u_clock_ctrl.u_ahb_request.second_stage[1]"]
reason = "single-bit toggle request and acknowledge of the AHB handshake, link-ready flag and its echo, interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["g_tunnel[*].u_link_fifo.words"]
reason = "FIFO words are written a cycle before the write pointer moves and are read only when the synchronised write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.ahb_write", "u_ahb.ahb_address", "u_ahb.ahb_write_data"]
reason = "command held in hclk from the request toggle until its acknowledge; taken in core_clk only on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ahb_read_data", "u_regs.ahb_error"]
reason = "answer held in core_clk from the acknowledge toggle until the next request; taken in hclk only on the synchronised acknowledge toggle"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable register field is 12 bits (interface, register map), and SEQ is handled like NONSEQ, so htrans[0] is not needed"
