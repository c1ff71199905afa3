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

The picture shows the routed ECO design of release 1.1 from run 15 (commit
5c12aee), drawn by `make eco-picture`: tunnel 0's four macros along the
north edge, tunnel 1's along the south edge, the ingress and manager logic in
the west strip and the re-pacers and link FIFOs in the centre band, with cell
density shaded. The cells by clock
region of release 1.0, whose placement the ECO keeps, are drawn in
[doc/img/dp_bam_regions.png](doc/img/dp_bam_regions.png) (`make regions`).

**Status: release 1.1, signed off.** Release 1.1 is commit 7c4481c, tagged
v1.1, on which the sign-off command's release run of the ECO configuration
(run 16) gave SIGNOFF PASS with nothing open. The whole sign-off run of run 15
(`make signoff` from a clean checkout of commit 5c12aee) rebuilt release 1.0 to
GDS, applied the release 1.1 ECO on its routed design, gave SIGNOFF PASS on both
sign-off configurations in modes func and shift at SS, TT and FF, and every
project check passed on both. No item is open in
[signoff/pending](signoff/pending).

Changed since release 1.0: a beat that the switch sends without credit while
neither tunnel is enabled is now counted in DROP_PACKETS and LOST_BEATS, where
release 1.0 could lose it at a closed ingress gate (dp_bam interface, section
2.1). sw_rx_valid now opens the ingress gate for the edge that takes the beat.
This is an ECO on release 1.0's routed database: one OR gate at the gate's
enable, in a fill cell's place, with three nets routed again and no cell of
release 1.0 moved (dp_bam block specification, section 16, and
[runs/r14_eco.rst](runs/r14_eco.rst)). The RTL and bench changes are
[eco/counted_beats.patch](eco/counted_beats.patch), which make applies to a copy
of the sources, and the ECO has its own sign-off configuration,
[signoff/dp_bam_eco.toml](signoff/dp_bam_eco.toml). The ports, pins, outline and
clock tree are unchanged.

Release 1.0 is commit 6ac3e85, tagged v1.0. `make gds` rebuilds its routed
database exactly from this checkout into build/pnr, since its RTL, bench and
layout scripts are frozen, and `make views` writes its views.

Resting on estimates: the timing of paths that touch the SRAMs, whose model is
typical only, and the SRAM power in the power and IR-drop figures, which is
that model's own power plus an assumed 1.2 mW per macro. The notes for chip
integration are in
[doc/integration.rst](doc/integration.rst). The RTL is frozen at commit 346f8a3
with DEPTH 32, and the core outline at 169.074 x 120.960 um (die 171.234 x
123.120 um, 21,082 um2), as dp_bam block specification, section 11.1 gives it.

## Targets and results

The table gives each target of the requirements against the figure of release
1.1 in run 15 (`make signoff` from a clean checkout of commit 5c12aee), with its
margin, the distance from the bar. Release 1.0's figure, from the same run, is
given where the ECO changed it. Runs are recorded in [runs/](runs/README.rst).
Timing of paths that touch the SRAMs, the SRAM power and the IR drop rest on the
SRAM's typical-only model and assumed power, and are estimates.

| target | bar | measured, release 1.1, run 15 | margin |
|---|---|---|---|
| core_clk period at SS, mode func | 1.0 ns | setup WNS +113.8 ps (sw_rx_valid to the ingress gate), TNS 0; release 1.0 +166.3 ps | +113.8 ps |
| hold, every mode and corner | 0 | worst +9.9 ps (shift, FF); func FF +10.0 ps | +9.9 ps |
| cells | about 50,000 estimated, 100,000 limit; 32,600 planned at DEPTH 32 | 32,534 logic cells in the patched RTL's synthesis; the layout holds release 1.0's 32,552 and one OR gate | 67,466 under the limit |
| outline | die 21,081 to 21,083 um2, utilization 54% | 21,082.3 um2, 54.00% | 0.7 um2, 0.00 points |
| link words per link clock (bench) | 100% | 100% | 0 (met exactly) |
| Gen3 x2 to x1 lane drop on the routed netlist | no symbol lost or repeated | pass (gatesim) | - |
| beats sent without credit | counted (dp_bam interface, section 2.1) | pass (credit_fault run on RTL, synthesis and routed netlist); release 1.0 fails it | - |
| credit return, uncontended | at most 5 core cycles | 3 | 2 cycles |
| SLVT share | at most 35% | 2.09% | 32.9 points |
| core_clk flops behind a regional gate | at least 85% | 99.76% | 14.8 points |
| core_clk insertion to flops and SRAM clock pins | 280 to 350 ps | 299.0 to 322.1 ps | 19.0 ps (SRAM pins, tunnel 1) |
| core_clk insertion to regional gates | at most 150 ps | 48.7 to 97.2 ps | 52.8 ps |
| skew within each clock | 80 ps | 23.1 ps core_clk, 1.1 to 2.1 ps others | 56.9 ps |
| gate enables meet setup at the gate, mode func | 0 | worst +113.8 ps (ingress gate, from sw_rx_valid); release 1.0 +212.3 ps | +113.8 ps |
| gate enables meet setup at the gate, mode shift | 0 | worst +8,906.7 ps (ingress gate) | +8,906.7 ps |
| static IR drop | at most 3% | 1.14% (VSS), 0.95% (VDD) | 1.86 points |
| signals on M1 to M7 | none above M7 | none above M7 | - |
| scan shift through every chain | pass | pass, 10 chains, routed ECO netlist | - |
| no control output unknown after reset | pass | pass | - |
| line and branch coverage | 90% | 99.7%, 99.0% | 9.7, 9.0 points |
| mutants caught | 85%, 70% in control | 93.3%, 95% (release 1.1 draw) | 8.3, 25 points |
| ECO goals | 1 cell added, 0 moved, 3 nets rerouted | 1, 0, 3 | 0 |

The clock figures come from the project's clock report of the routed ECO design
with extracted wires at SS (`build/eco/views/dp_bam_clock_SS.rpt`), which also
gives TT and FF and every region. The gate-enable figures are the worst setup
slack of each regional gate's enable on the routed, extracted design at SS.
They are listed below with the gate's clock arrival and the enable's launch
point, from the same report. An input port launches at the arrival of the
register that its budget refers to.

| gate | func slack | shift slack | gate clock | launch clock | launch point |
|---|---|---|---|---|---|
| ingress | +113.8 ps | +8,906.7 ps | 44.6 ps | 341.7 ps | sw_rx_valid (port, func); u_credit.outstanding[1][1] (shift) |
| manager | +221.7 ps | +8,951.7 ps | 67.3 ps | 343.9 ps | u_regs.decode_pending |
| tunnel 0 | +230.3 ps | +8,960.3 ps | 89.4 ps | 345.1 ps | u_regs.hopid0[1] |
| tunnel 1 | +245.9 ps | +8,975.9 ps | 89.4 ps | 343.9 ps | u_ingress.header_data[24] |
| tunnel 0 wake path | +237.8 ps | +8,967.8 ps | 89.4 ps | 343.6 ps | u_ingress.header_data[20] |

The new enable from sw_rx_valid has a budget of 175.8 ps for the port, its
buffer, the wire and the OR gate at SS (dp_bam block specification, section
12.3), of which it takes 62.1 ps. The wake path of each tunnel gate runs from
the ingress header register through the hop-ID compare to the gate's enable.
Power on the workload run at TT is 42.5 mW in run 15, of which the eight SRAMs
take 29.1 mW. Of that, 19.5 mW is the internal power and leakage that the SRAM's
typical-only Liberty view gives at the workload's activity, and 9.6 mW is the
1.2 mW per macro that the requirements assume and the specification's limits
add (dp_bam integration notes, section 10).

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
| `make picture`, `make regions` | the layout picture above, and the cells by clock region with their tables |
| `make timing-classes` | hold buffers by endpoint class and the worst paths by group, on the sign-off run's parasitics |

The project needs these tools on the machine: the sign-off command `signoff`,
whose verdict alone signs the design off, the four implementation tools named
in [tools/README.rst](tools/README.rst), OpenROAD and its OpenSTA, Verilator,
Yosys, KLayout, ImageMagick (for the pictures) and rumur. `make signoff` took
37 minutes 23 seconds at 8 threads from a clean checkout in run 15, both releases
together, and CI took 6 minutes 35 seconds on a clean clone of release 1.1.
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
