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
