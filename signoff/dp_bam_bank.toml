# ----------------------------------------------------------------------------
# dp_bam_bank.toml   sign-off configuration of release 1.3, bank clock gates
# ----------------------------------------------------------------------------

include = "signoff/dp_bam.limits.toml"
design  = "build/bank/design.json"

[files]
synth = "build/bank/synth/dp_bam.synth.v"
def   = "build/bank/pnr/dp_bam.final.def"
gds   = "build/bank/pnr/dp_bam.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco/pnr/dp_bam.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the stage replaces each SRAM branch buffer with a bank clock gate and may take out up to two pads ahead of it, and lists every cell that it added or removed"
# Begin of the list written by scripts/frozen_except.py
except = [
  "clock_tunnel0_sram0",
  "clock_tunnel0_sram0_pad03405",
  "clock_tunnel0_sram0_pad33334",
  "clock_tunnel0_sram1",
  "clock_tunnel0_sram1_pad03406",
  "clock_tunnel0_sram1_pad33338",
  "clock_tunnel1_sram0",
  "clock_tunnel1_sram0_pad03407",
  "clock_tunnel1_sram0_pad33343",
  "clock_tunnel1_sram1",
  "clock_tunnel1_sram1_pad33347",
  "clock_tunnel1_sram1_pad43348",
  "g_tunnel[0].u_buffer.u_even_gate.u_icg",
  "g_tunnel[0].u_buffer.u_even_high.u_macro",
  "g_tunnel[0].u_buffer.u_even_low.u_macro",
  "g_tunnel[0].u_buffer.u_odd_gate.u_icg",
  "g_tunnel[0].u_buffer.u_odd_high.u_macro",
  "g_tunnel[0].u_buffer.u_odd_low.u_macro",
  "g_tunnel[1].u_buffer.u_even_gate.u_icg",
  "g_tunnel[1].u_buffer.u_even_high.u_macro",
  "g_tunnel[1].u_buffer.u_even_low.u_macro",
  "g_tunnel[1].u_buffer.u_odd_gate.u_icg",
  "g_tunnel[1].u_buffer.u_odd_high.u_macro",
  "g_tunnel[1].u_buffer.u_odd_low.u_macro",
]
# End of the list

# ----------------------------------------------------------------------------
# Goals of release 1.3
# ----------------------------------------------------------------------------

# Aims derived in the design specification, sections 18.5 and 18.6, from the
# workload run and the power of release 1.1 before the stage was run

# power at TT on the workload: 42.473 mW in release 1.1, 26.82 mW estimated
[[goal]]
figure = "power_mw"
min    = 26.72
max    = 26.92

# the eight macros: 29.106 mW in release 1.1, 13.530 mW estimated
[[goal]]
figure = "macro_power_mw"
min    = 13.48
max    = 13.58

# Size of the ECO
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 12

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 32

# Floors. Release 1.1 stood 0.1 ps under the layout flow's 10 ps hold margin
# at FF, and the change keeps it there.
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
reason = "FIFO words are written on the edge that moves the write pointer and are read one link clock after the synchronised pointer shows them, at least two link periods later"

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
