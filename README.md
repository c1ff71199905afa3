# dp_bam

dp_bam is the DisplayPort tunnel bandwidth-allocation manager of a USB4 dock
router. It takes tunneled DP packets from the switch on a 128-bit credit-based
port, keeps each of its two tunnels in four 256x64 SRAMs, regenerates the
main-link stream for each DP OUT adapter through an asynchronous FIFO, follows
the lane adapter's generation and width to re-divide the link bandwidth, and
returns path credits to the switch. It is one flat level on ASAP7, timed at
SS (0.63 V, 100 C) with a 1.0 GHz core clock, behind a core clock trunk with
four regional clock gates.

![placed dp_bam](doc/img/dp_bam_place.png)

The picture shows the placed design of run 2 (commit a00d345): tunnel 0's
macros along the north edge, tunnel 1's along the south edge, the ingress and
manager logic in the west strip and the re-pacers and link FIFOs in the centre
band.

**Status: not signed off.** The design has not yet been through clock tree,
routing or a whole sign-off run. Open items stand in
[signoff/pending](signoff/pending).

## Targets and results

The table gives each target of the specification against the latest figure,
with the run and commit that made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk period at SS, mode func | 1.0 ns | placed setup WNS +57.5 ps, TNS 0 (ideal clocks) | run 2, a00d345 |
| cells | about 50,000 (estimate) | 32,396 at DEPTH 32 | run 1, 749eddb |
| starting utilization | 54% | 54.01% | run 2, a00d345 |
| link words per link clock (bench) | 100% | 100% | bench, 346f8a3 |
| credit return, uncontended | at most 5 core cycles | 3 | credit-latency, 346f8a3 |
| SLVT share | at most 35% | 0.8% (synthesis) | run 1, 749eddb |
| core_clk flops behind a regional gate | at least 85% | 99.7% (synthesis) | run 1, 749eddb |
| core_clk insertion to flops and SRAMs | 280 to 350 ps | not yet measured | |
| core_clk insertion to regional gates | at most 150 ps | not yet measured | |
| skew within each clock | 80 ps | not yet measured | |
| gate enables meet setup at the gate | both modes | not yet measured | |
| static IR drop | at most 3% | not yet measured | |
| scan shift through every chain | pass | pass, 10 chains | scan-shift, 346f8a3 |
| no control output unknown after reset | pass | pass | four-state, 346f8a3 |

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
| `make signoff` | every stage to GDS and the whole sign-off run |

The project needs these tools on the machine: the sign-off command `signoff`,
whose verdict alone signs the design off, the four implementation tools named
in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout
and rumur. The repository builds from its own checkout and the installed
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
| runs/ | table of runs and their records |
