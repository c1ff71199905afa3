// ----------------------------------------------------------------------------
// lint.vlt   lint waivers for the kit's cell models
// ----------------------------------------------------------------------------
`verilator_config

lint_off -file "*/platforms/asap7/verilog/stdcell/*"
