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

The picture shows the routed design of run 6 (commit 2069ea2), drawn by
`make picture`: tunnel 0's four macros along the north edge, tunnel 1's along
the south edge, the ingress and manager logic in the west strip and the
re-pacers and link FIFOs in the centre band, with cell density shaded.

**Status: signed off.** The whole sign-off run of run 6 gave SIGNOFF PASS in
modes func and shift at SS, TT and FF, and the project's own checks passed.
No item is open in [signoff/pending](signoff/pending). The RTL is
frozen at commit 346f8a3 with DEPTH 32, and the core outline at 169.074 x
120.960 um (die 171.234 x 123.120 um, 21,082 um2), as dp_bam block
specification, section 11.1 gives it.

## Targets and results

The table gives each target of the specification against the latest figure,
with the run and commit that made it. Runs are recorded in [runs/](runs/README.rst).
Timing figures of paths that touch the SRAMs are estimates, since the SRAM
model has typical timing only.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk period at SS, mode func | 1.0 ns | setup WNS +153.0 ps, TNS 0 (sign-off, extracted) | run 6, 2069ea2 |
| hold, every mode and corner | 0 | worst +9.5 ps (shift, FF) | run 6, 2069ea2 |
| cells | about 32,600 at DEPTH 32 planned (requirements estimate about 50,000, ceiling 100,000) | 32,552 logic cells | run 6, 2069ea2 |
| starting utilization | 54% | 54.00% | run 6, 2069ea2 |
| link words per link clock (bench) | 100% | 100% | run 6, 2069ea2 |
| Gen3 x2 to x1 lane drop on the routed netlist | no symbol lost or repeated | pass (gatesim) | run 6, 2069ea2 |
| credit return, uncontended | at most 5 core cycles | 3 | run 6, 2069ea2 |
| SLVT share | at most 35% | 2.49% | run 6, 2069ea2 |
| core_clk flops behind a regional gate | at least 85% | 99.76% | run 6, 2069ea2 |
| core_clk insertion to flops and SRAMs | 280 to 350 ps | 286.1 to 331.9 ps | run 6, 2069ea2 |
| core_clk insertion to regional gates | at most 150 ps | 48.6 to 97.2 ps | run 6, 2069ea2 |
| skew within each clock | 80 ps | 45.9 ps (core_clk) | run 6, 2069ea2 |
| gate enables meet setup at the gate | both modes | met (sign-off slack) | run 6, 2069ea2 |
| static IR drop | at most 3% | 1.14% (VSS), 0.98% (VDD) | run 6, 2069ea2 |
| signals on M1 to M7 | none above M7 | none above M7 | run 6, 2069ea2 |
| scan shift through every chain | pass | pass, 10 chains, routed netlist | run 6, 2069ea2 |
| no control output unknown after reset | pass | pass | run 6, 2069ea2 |
| line and branch coverage | 90% | 99.7%, 99.0% | run 6, 2069ea2 |
| mutants caught | 85%, 70% in control | 90%, 90% | run 6, 2069ea2 |

The clock figures come from the project's clock report on the routed design
with extracted wires at SS. Power on the workload run at TT is 42.5 mW, of which
29.1 mW is the SRAMs' 1.2 mW each as the requirements assume it.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run` on a clean
clone. It runs the reference model's tests, RTL lint, the sign-off command's
lock, design and bench checks, synthesis, the floorplan and placement, the
equivalence proofs, the early sign-off of the placed design, the floorplan and
scan check, and the credit-latency, four-state and scan-shift simulations.

| command | result |
|---|---|
| `make ci` | the CI steps above, ending with a count of passed and failed steps |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching in build/pnr |
| `make model` | the Murphi models of the credit loop (outside CI) |
| `make signoff` | synthesis to GDS, the hand-off views, the own checks and the whole sign-off run, recorded in runs/signoff.csv |
| `make` | the hand-off views in build/views: GDS, abstract LEF, SS, TT and FF Liberty and SPEF, netlist, SDC of each mode, clock report |
| `make picture` | the layout picture above |

The project needs these tools on the machine: the sign-off command `signoff`,
whose verdict alone signs the design off, the four implementation tools named
in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout,
ImageMagick (for the picture) and rumur. `make signoff` took 11 minutes 44 seconds
at 8 threads from a fresh clone in run 8, with the same figures as run 6. No ECO stage was needed, since the routed design met
every check. The repository builds from its own checkout and the installed
tools; build output goes to build/.

## Repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the SRAM model |
| model/ | Python reference model and Murphi models of the credit loop |
| constraints/ | SDC for modes func and shift |
| flow/ | floorplan, power grid, scan, placement, clock tree and routing scripts |
| tools/ | everything that names the implementation tools |
| scripts/ | the project's own checks and CI steps |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records, runs/signoff.csv with the recorded sign-off figures |
| tests/cases/ | bad inputs on which each of the project's own checks was seen to fail |
