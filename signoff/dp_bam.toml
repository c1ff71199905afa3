# ----------------------------------------------------------------------------
# dp_bam.toml   sign-off configuration of dp_bam
# ----------------------------------------------------------------------------

include = "signoff/dp_bam.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/dp_bam.synth.v"
def   = "build/pnr/dp_bam.final.def"
gds   = "build/pnr/dp_bam.gds"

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
scheme = "other"
from   = ["core_rst_n", "dp0_rst_n", "dp1_rst_n", "hresetn", "sw_rx_*", "la_*", "ahb_*"]
modes  = ["shift"]
reason = "functional inputs and resets, held still by the tester through the shift; mode shift leaves scan_en free, so their paths into the flops stay in the netlist, bounded to one shift period without a hold check"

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
