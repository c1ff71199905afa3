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
  "hold3653",
  "hold3657",
  "hold3659",
  "hold3661",
  "hold3663",
  "hold3665",
  "hold3666",
  "hold3669",
  "hold3671",
  "hold3673",
  "hold3674",
  "hold3681",
  "hold3682",
  "hold3685",
  "hold3689",
  "hold3690",
  "hold3691",
  "hold3695",
  "hold3699",
  "hold3700",
  "hold3703",
  "hold3711",
  "hold3713",
  "hold3715",
  "hold3716",
  "hold3719",
  "hold3721",
  "hold3723",
  "hold3725",
  "hold3726",
  "hold3729",
  "hold3731",
  "hold3732",
  "hold3734",
  "hold3737",
  "hold3739",
  "hold3741",
  "hold3743",
  "hold3745",
  "hold3747",
  "hold3750",
  "hold3751",
  "hold3754",
  "hold3755",
  "hold3760",
  "hold3765",
  "hold3766",
  "hold3768",
  "hold3771",
  "hold3772",
  "hold3773",
  "hold3774",
  "hold3776",
  "hold3777",
  "hold3778",
  "hold3779",
  "hold3780",
  "hold3781",
  "hold3782",
  "hold3784",
  "hold3785",
  "hold3786",
  "hold3787",
  "hold3788",
  "hold3789",
  "hold3790",
  "hold3791",
  "hold3792",
  "hold3793",
  "hold3794",
  "hold3795",
  "hold3796",
  "hold3797",
  "hold3798",
  "hold3799",
  "hold3800",
  "hold3801",
  "hold3802",
  "hold3803",
  "hold3804",
  "hold3805",
  "hold3809",
  "hold3816",
  "hold3821",
  "hold3824",
  "hold3833",
  "hold3838",
  "hold3847",
  "hold3860",
  "hold3865",
  "hold3868",
  "hold3870",
  "hold3873",
  "hold3881",
  "hold3882",
  "hold3884",
  "hold3893",
  "hold3896",
  "hold3899",
  "hold3901",
  "hold3925",
  "hold3929",
  "hold3937",
  "hold3949",
  "hold3955",
  "hold3956",
  "hold3959",
  "hold3960",
  "hold3963",
  "hold3965",
  "hold3967",
  "hold3969",
  "hold3970",
  "hold3973",
  "hold3974",
  "hold3975",
  "hold3979",
  "hold3981",
  "hold3982",
  "hold3985",
  "hold3987",
  "hold3988",
  "hold3989",
  "hold3992",
  "hold3994",
  "hold3999",
  "hold4001",
  "hold4002",
  "hold4004",
  "hold4006",
  "hold4009",
  "hold4011",
  "hold4013",
  "hold4015",
  "hold4016",
  "hold4019",
  "hold4020",
  "hold4023",
  "hold4024",
  "hold4027",
  "hold4030",
  "hold4032",
  "hold4034",
  "hold4036",
  "hold4039",
  "hold4040",
  "hold4043",
  "hold4045",
  "hold4047",
  "hold4049",
  "hold4051",
  "hold4052",
  "hold4056",
  "hold4063",
  "hold4067",
  "hold4072",
  "hold4077",
  "hold4079",
  "hold4080",
  "hold4294",
  "hold4312",
  "hold4316",
  "hold4318",
  "hold4321",
  "hold4325",
  "hold4328",
  "hold4332",
  "hold4335",
  "hold4336",
  "hold4338",
  "hold4339",
  "hold4356",
  "hold4372",
  "hold4374",
  "hold4375",
  "hold4378",
  "hold4379",
  "hold4384",
  "hold4386",
  "hold4392",
  "hold4393",
  "hold4395",
  "hold4398",
  "hold4400",
  "hold4402",
  "hold4404",
  "hold4405",
  "hold4410",
  "hold4411",
  "hold4416",
  "hold4418",
  "hold4419",
  "hold4420",
  "hold4421",
  "hold4422",
  "hold4423",
  "hold4424",
  "hold4425",
  "hold4426",
  "hold4427",
  "hold4428",
  "hold4429",
  "hold4431",
  "hold4432",
  "hold4433",
  "hold4434",
  "hold4435",
  "hold4447",
  "hold4448",
  "hold4511",
  "hold4514",
  "hold4516",
  "hold4517",
  "hold4518",
  "hold4519",
  "hold4520",
  "hold4523",
  "hold4531",
  "hold4533",
  "hold4535",
  "hold4538",
  "hold4539",
  "hold4540",
  "hold4541",
  "hold4542",
  "hold4543",
  "hold4544",
  "hold4545",
  "hold4546",
  "hold4547",
  "hold4548",
  "hold4549",
  "hold4550",
  "hold4551",
  "hold4552",
  "hold4554",
  "hold4555",
  "hold4556",
  "hold4557",
  "hold4559",
  "hold4560",
  "hold4561",
  "hold4562",
  "hold4563",
  "hold4564",
  "hold4565",
  "hold4567",
  "hold4568",
  "hold4571",
  "hold4573",
  "hold4574",
  "hold4575",
  "hold4576",
  "hold4577",
  "hold4580",
  "hold4581",
  "hold4582",
  "hold4590",
  "hold4591",
  "hold4592",
  "hold4593",
  "hold4595",
  "hold4596",
  "hold4597",
  "hold4598",
  "hold4599",
  "hold4600",
  "hold4601",
  "hold4602",
  "hold4604",
  "hold4605",
  "hold4606",
  "hold4607",
  "hold4608",
  "hold4609",
  "hold4610",
  "hold4611",
  "hold4612",
  "hold4613",
  "hold4614",
  "hold4615",
  "hold4616",
  "hold4617",
  "hold4618",
  "hold4619",
  "hold4620",
  "hold4622",
  "hold4623",
  "hold4624",
  "hold4625",
  "hold4626",
  "hold4628",
  "hold4629",
  "hold4631",
  "hold4632",
  "hold4633",
  "hold4634",
  "hold4635",
  "hold4636",
  "hold4639",
  "hold4640",
  "hold4641",
  "hold4642",
  "hold4643",
  "hold4644",
  "hold4645",
  "hold4646",
  "hold4647",
  "hold4648",
  "hold4649",
  "hold4650",
  "hold4651",
  "hold4652",
  "hold4653",
  "hold4654",
  "hold4655",
  "hold4656",
  "hold4657",
  "hold4658",
  "hold4659",
  "hold4660",
  "hold4661",
  "hold4663",
  "hold4664",
  "hold4665",
  "hold4666",
  "hold4667",
  "hold4668",
  "hold4669",
  "hold4670",
  "hold4671",
  "hold4672",
  "hold4673",
  "hold4674",
  "hold4675",
  "hold4676",
  "hold4677",
  "hold4678",
  "hold4679",
  "hold4680",
  "hold4681",
  "hold4682",
  "hold4683",
  "hold4684",
  "hold4685",
  "hold4686",
  "hold4687",
  "hold4688",
  "hold4689",
  "hold4690",
  "hold4691",
  "hold4692",
  "hold4693",
  "hold4694",
  "hold4700",
  "hold4704",
  "hold4706",
  "hold4715",
  "hold4716",
  "hold4718",
  "hold4720",
  "hold4721",
  "hold4726",
  "hold4729",
  "hold4730",
  "hold4731",
  "hold4732",
  "hold4733",
  "hold4735",
  "hold4736",
  "hold4739",
  "hold4740",
  "hold4741",
  "hold4742",
  "hold4743",
  "hold4744",
  "hold4761",
  "hold4762",
  "hold4770",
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
