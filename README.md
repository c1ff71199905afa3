# dp_bam

dp_bam is the DisplayPort tunnel bandwidth-allocation manager of a USB4 dock
router. It takes tunneled DP packets from the switch on a 128-bit credit-based
port, keeps each of its two tunnels in four 256x64 SRAMs, regenerates the
main-link stream for each DP OUT adapter through an asynchronous FIFO, follows
the lane adapter's generation and width to re-divide the link bandwidth, and
returns path credits to the switch. It is one flat level on ASAP7, timed at
SS (0.63 V, 100 C) with a 1.0 GHz core clock, behind a core clock trunk with
four regional clock gates.

![routed dp_bam](doc/img/dp_bam_route.png)

The picture shows the routed design of release 1.2 from run 18 (commit
e09b993), drawn by `make power-picture` at tag v1.2: tunnel 0's four macros along the
north edge, tunnel 1's along the south edge, the ingress and manager logic in
the west strip and the re-pacers and link FIFOs in the centre band, with cell
density shaded. The cells by clock region of release 1.0, whose placement both
later releases keep, are drawn in
[doc/img/dp_bam_regions.png](doc/img/dp_bam_regions.png) (`make regions`).

**Status: release 1.1 is the last signed-off release (commit 7c4481c, tag
v1.1).** Release 1.3, which gates each SRAM bank's clock on its enable by an
ECO on release 1.1's routed database, is in progress.

Release history:

| release | tag | change | state |
|---|---|---|---|
| 1.0 | v1.0 (6ac3e85) | the design from RTL to GDS | signed off |
| 1.1 | v1.1 (7c4481c) | beats sent without credit are counted, by an ECO on 1.0 | signed off |
| 1.2 | v1.2 (bb5b573) | power and area recovery on 1.1 | not signed off, not carried forward |
| 1.3 | - | SRAM bank clock gating, by an ECO on 1.1 | in progress |

Release 1.2 removed 379 hold buffers and gave 1,273 cells a higher threshold
voltage and 215 a smaller drive on release 1.1's routed database. It saved
0.039 mW of 42.473 mW at TT and 4.5 uW of standard-cell leakage, spent 59 ps of
worst setup slack (+113.8 to +54.7 ps) and shortened dp0_tx_valid's
clock-to-output in the SS timing model by 15.0 ps. Its release run (run 19)
failed only on two of its own goals: the standard-cell area came out at
5,711.13 um2 against the aim of 5,711.0 um2, and 981 nets were rerouted against
the aim of 800, because the aim left out the 379 nets that went with the
removed buffers. No selection within its floors meets both aims. Its gain does
not pay for the setup slack and the port-model change that it spent, so its
stage, configuration, make targets and bounds report were taken out of the
working tree, and release 1.3 starts again from release 1.1. Its open items
and their figures are recorded in
[runs/r17_recovery.rst](runs/r17_recovery.rst), sections 4 to 8. Release 1.2
still builds from its own checkout: `git checkout v1.2`, then `make signoff`
for all three releases of that line, or `make power-gds` and `make
power-signoff` once release 1.1's layout stands in build/eco/pnr.

Release 1.1 (commit 7c4481c, tag v1.1) counts a beat that the switch sends
without credit while neither tunnel is enabled (dp_bam interface, section 2.1),
by an ECO on release 1.0's routed database: one OR gate at the ingress gate's
enable, its patch [eco/counted_beats.patch](eco/counted_beats.patch) and
[signoff/dp_bam_eco.toml](signoff/dp_bam_eco.toml). Release 1.0 is commit
6ac3e85, tag v1.0. `make gds` rebuilds release 1.0's routed database exactly
from this checkout into build/pnr, since its RTL, bench and layout scripts are
frozen, and `make eco-gds` applies the release 1.1 ECO on it in build/eco/pnr.
`make views` and `make eco-views` write their views.

Resting on estimates: the timing of paths that touch the SRAMs, whose model is
typical only, and the SRAM power in the power and IR-drop figures, which is
that model's own power plus an assumed 1.2 mW per macro. The notes for chip
integration are in
[doc/integration.rst](doc/integration.rst). The RTL is frozen at commit 346f8a3
with DEPTH 32, and the core outline at 169.074 x 120.960 um (die 171.234 x
123.120 um, 21,082 um2), as dp_bam block specification, section 11.1 gives it.

## Targets and results

The table gives each target of the requirements against the figure of release
1.2 in run 18 (`make signoff` from a clean checkout of commit e09b993), with its
margin, the distance from the bar. Release 1.1's figure, from run 15, is given
where the recovery moved it. Runs are recorded in [runs/](runs/README.rst).
Timing of paths that touch the SRAMs, the SRAM power and the IR drop rest on the
SRAM's typical-only model and assumed power, and are estimates.

| target | bar | measured, release 1.2, run 18 | margin |
|---|---|---|---|
| core_clk period at SS, mode func | 1.0 ns | setup WNS +54.7 ps (underrun counter of re-pacer 1), TNS 0; release 1.1 +113.8 ps | +54.7 ps |
| hold, every mode and corner | 0 | worst +10.0 ps (func FF, and shift FF); release 1.1 +9.9 ps (shift FF) | +10.0 ps |
| cells | about 50,000 estimated, 100,000 limit; 32,600 planned at DEPTH 32 | 32,534 logic cells in the patched RTL's synthesis; the layout holds 36,365 placed cells, release 1.1 36,744 | 67,466 under the limit |
| outline | die 21,081 to 21,083 um2, utilization 54% | 21,082.3 um2, 54.00% | 0.7 um2, 0.00 points |
| link words per link clock (bench) | 100% | 100% | 0 (met exactly) |
| Gen3 x2 to x1 lane drop on the routed netlist | no symbol lost or repeated | pass (gatesim) | - |
| beats sent without credit | counted (dp_bam interface, section 2.1) | pass (credit_fault run on RTL, synthesis and routed netlist) | - |
| credit return, uncontended | at most 5 core cycles | 3 | 2 cycles |
| SLVT share | at most 35% | 0.95%; release 1.1 2.09% | 34.1 points |
| core_clk flops behind a regional gate | at least 85% | 99.76% | 14.8 points |
| core_clk insertion to flops and SRAM clock pins | 280 to 350 ps | 298.9 to 321.9 ps; release 1.1 299.0 to 322.1 ps | 18.9 ps (SRAM pins, tunnel 1) |
| core_clk insertion to regional gates | at most 150 ps | 48.7 to 96.9 ps; release 1.1 48.7 to 97.2 ps | 53.1 ps |
| skew within each clock | 80 ps | 23.0 ps core_clk, 1.1 to 2.1 ps others; release 1.1 23.1 ps | 57.0 ps |
| gate enables meet setup at the gate, mode func | 0 | worst +112.5 ps (ingress gate, from u_credit.outstanding); release 1.1 +113.8 ps (from sw_rx_valid) | +112.5 ps |
| gate enables meet setup at the gate, mode shift | 0 | worst +8,842.5 ps (ingress gate); release 1.1 +8,906.7 ps | +8,842.5 ps |
| static IR drop | at most 3% | 1.14% (VSS), 0.95% (VDD) | 1.86 points |
| signals on M1 to M7 | none above M7 | none above M7 | - |
| scan shift through every chain | pass | pass, 10 chains, routed netlist of release 1.2 | - |
| no control output unknown after reset | pass | pass | - |
| line and branch coverage | 90% | 99.7%, 99.0% | 9.7, 9.0 points |
| mutants caught | 85%, 70% in control | 93.3%, 95% (release 1.1 draw) | 8.3, 25 points |

The recovery's own goals are listed in
[runs/r17_recovery.rst](runs/r17_recovery.rst), section 4. Run 18 met eleven
of them and missed the area aim (5,711.13 against at most 5,711.0 um2) and the
rerouted-net aim (981 against at most 800). Its other figures against release
1.1 are listed below.

| figure | release 1.2, run 18 | release 1.1, run 15 |
|---|---|---|
| power at TT on the workload | 42.434 mW | 42.473 mW |
| standard-cell leakage at TT | 11.6 uW | 16.1 uW |
| standard-cell area | 5,711.13 um2 | 5,751.56 um2 |
| hold buffers | 743, 61.94 um2 | 1,122, 96.32 um2 |
| setup endpoints within 25, 50 and 100 ps, func SS | 0, 0, 23 | 0, 0, 0 |
| routed wire | 218,203 um | 218,392 um |

The clock figures come from the project's clock report of the routed design
with extracted wires at SS (`build/power/views/dp_bam_clock_SS.rpt`), which
also gives TT and FF and every region. The gate-enable figures are the worst
setup slack of each regional gate's enable on the routed, extracted design at
SS. They are listed below with the gate's clock arrival and the enable's launch
point, from the same report. An input port launches at the arrival of the
register that its budget refers to.

| gate | func slack | shift slack | gate clock | launch clock | launch point |
|---|---|---|---|---|---|
| ingress | +112.5 ps | +8,842.5 ps | 44.5 ps | 343.6 ps | u_credit.outstanding[0][1] |
| manager | +215.3 ps | +8,951.7 ps | 67.2 ps | 341.2 ps | u_clock_ctrl.u_core_reset.second_stage (func); u_regs.decode_pending (shift) |
| tunnel 0 | +230.4 ps | +8,960.4 ps | 89.1 ps | 345.0 ps | u_regs.hopid0[1] |
| tunnel 1 | +222.0 ps | +8,952.0 ps | 89.1 ps | 343.8 ps | u_ingress.header_data[24] |
| tunnel 0 wake path | +237.9 ps | +8,967.9 ps | 89.1 ps | 343.5 ps | u_ingress.header_data[20] |

The enable from sw_rx_valid, the term that release 1.1 added, keeps the cells
of release 1.1, since the recovery leaves port paths alone, and its margin in
the SS timing model is 150.4 ps (release 1.1: 150.3 ps). The wake path of each
tunnel gate runs from the ingress header register through the hop-ID compare
to the gate's enable. Power on the workload run at TT is 42.43 mW in run 18, of
which the eight SRAMs take 29.1 mW. Of that, 19.5 mW is the internal power and
leakage that the SRAM's typical-only Liberty view gives at the workload's
activity, and 9.6 mW is the 1.2 mW per macro that the requirements assume and
the specification's limits add (dp_bam integration notes, section 10).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean
clone. It runs the reference model's tests, RTL lint, the sign-off command's
lock, design and bench checks of release 1.0 and of the release 1.1 patch,
synthesis, the floorplan and placement, the
equivalence proofs, the early sign-off of the placed design, the floorplan and
scan check, and the credit-latency, four-state and scan-shift simulations.

| command | result |
|---|---|
| `make ci` | the CI steps above, ending with a count of passed and failed steps |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching in build/pnr |
| `make model` | the Murphi models of the credit loop (outside CI) |
| `make signoff` | release 1.0 from synthesis to GDS and the release 1.1 ECO on it, each with its hand-off views, own checks, whole sign-off run recorded in runs/signoff.csv and check of the views |
| `make` | the hand-off views of release 1.1 in build/eco/views: GDS, abstract LEF, SS, TT and FF Liberty and SPEF, netlist, SDC of each mode and corner, clock report of each corner |
| `make eco-gds` | the release 1.1 ECO on release 1.0's routed database, in build/eco/pnr |
| `make eco-bench` | the sign-off command's lock, design and bench checks of the release 1.1 patch |
| `make views` | the same views of release 1.0 in build/views |
| `make check-views` | the views read back as a top level uses them |
| `make eco-picture`, `make regions` | the layout picture of release 1.1, and the cells by clock region with their tables |
| `make timing-classes` | hold buffers by endpoint class and the worst paths by group, on the sign-off run's parasitics |

The project needs these tools on the machine: the sign-off command `signoff`,
whose verdict alone signs the design off, the four implementation tools named
in [tools/README.rst](tools/README.rst), OpenROAD and its OpenSTA, Verilator,
Yosys, KLayout, ImageMagick (for the pictures) and rumur. `make signoff` took
55 minutes 49 seconds at 8 threads from a clean checkout in run 18, all three
releases together, and CI took 5 minutes 33 seconds on a clean clone of release
1.2 (commit bb5b573), beside the release run.
Release 1.0
needed no ECO stage of timing, since its routed design met every check. The
repository builds from its own checkout and the installed tools, and build
output goes to build/.

## Repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the SRAM model |
| eco/ | the release 1.1 patch of the RTL and testbench |
| model/ | Python reference model and Murphi models of the credit loop |
| constraints/ | SDC for modes func and shift |
| flow/ | floorplan, power grid, scan, placement, clock tree and routing scripts |
| tools/ | everything that names the implementation tools |
| scripts/ | the project's own checks and CI steps |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records, runs/signoff.csv with the recorded sign-off figures |
| tests/cases/ | bad inputs on which each of the project's own checks was seen to fail |
