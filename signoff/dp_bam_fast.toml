# ----------------------------------------------------------------------------
# dp_bam_fast.toml   sign-off configuration of the 1.2 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/dp_bam_fast.limits.toml"
design  = "build/fast/design.json"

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
