# dp_bam

dp_bam is the DisplayPort tunnel bandwidth-allocation manager of a USB4 dock
router. It takes tunneled DP packets from the switch on a 128-bit credit-based
port, keeps each of its two tunnels in SRAM credit buffers, regenerates the
main-link stream for each DP OUT adapter through an asynchronous FIFO, follows
the lane adapter's generation and width to re-divide the link bandwidth, and
returns path credits to the switch. It is one flat level on ASAP7, timed at
SS (0.63 V, 100 C) with a 1.0 GHz core clock, behind a core clock trunk with
four regional clock gates and a clock gate for each SRAM bank.

Release 1.8 is the block as the requirements specify it: eight 256x64
single-port SRAMs, four per tunnel, in a 1.4:1 outline at 54% starting
utilization, with core_clk at 1.0 GHz, built from its RTL from synthesis to
GDS. It mends three faults that releases 1.0 to 1.7 share: two tunnels
enabled on one HopID could overflow a buffer, the link could go without a word
while the re-pacer waited for a data word, and sign-off did not time the
shift hold of the flops behind the clock gates. The 1.2 GHz grade, the
wide-memory derivative (four fakeram_256x128 in the same outline) and the
compact derivative (the wide-memory design at 65%) are built from the same
RTL, and the table below gives each of them a column of its own.

![routed dp_bam, release 1.8](doc/img/dp_bam_route.png)

*Release 1.8's routed layout, from run 44 (`make signoff` from a clean
checkout of commit d61aa86), drawn by `make picture`: tunnel 0's four SRAMs
in a row on the north edge, tunnel 1's on the south edge, the logic between
and west of them. The other configurations' pictures are in the release
history.*

## Targets and results

The table gives each target of the requirements against the figures of each
configuration from run 44 (`make signoff` from a clean checkout of commit
d61aa86). The 1.2 GHz grade is timed at a core period of 833 ps. Clock
figures come from the project's clock report of the routed design with
extracted wires. Timing of paths that touch the SRAMs, the SRAM power and
the IR drop rest on the SRAM's typical-only model and an assumed 1.2 mW per
macro, and are estimates. The worst setup path of the block, the grade and
the wide-memory derivative runs from sw_rx_valid to the ingress gate's
enable, and the compact derivative's through the bandwidth manager's
multiplier. The worst hold path of the block is a shift path at FF, which
the constraints of mode shift now time behind the clock gates.

| target | bar | release 1.8, block, run 44 | 1.2 GHz grade, run 44 | wide-memory derivative, run 44 | compact derivative, run 44 |
|---|---|---|---|---|---|
| core_clk period, setup at SS, mode func | 1.0 ns, 30 ps uncertainty (grade 833 ps, 25 ps) | WNS +62.4 ps, TNS 0 (TT +188.8, FF +257.4 ps) | WNS +40.4 ps, TNS 0 (TT +123.8, FF +152.5 ps) | WNS +60.1 ps, TNS 0 (TT +189.1, FF +258.2 ps) | WNS +65.5 ps, TNS 0 (TT +217.8, FF +280.1 ps) |
| hold, every mode and corner | 0, 8 ps uncertainty | +9.8 ps (shift FF), func FF +10.7 ps | +10.4 ps (func FF and shift FF) | +9.9 ps (func FF and shift FF) | +9.0 ps (shift FF), func FF +10.5 ps |
| cells | 100,000 limit | 32,731 after synthesis, 36,847 placed | 32,903 after synthesis, 37,184 placed | 32,730 after synthesis, 36,790 placed | 32,730 after synthesis, 37,175 placed |
| outline | die 21,081 to 21,083 um2, utilization 54% (compact derivative: die 17,300 to 17,650 um2, 65%) | 21,082.3 um2, 54.12% at the floorplan | 21,082.3 um2, 54.18% at the floorplan | 21,082.3 um2, 54.06% at the floorplan | 17,528.7 um2 (die 156.060 x 112.320 um), 65.10% at the floorplan |
| pins | release 1.3's (compact derivative: release 1.6's sides, layers and order) | release 1.3's edges, layers and groups, placed anew along the edges (open item) | the block's, 0 of 419 moved, 8 macros in place | the block's, 0 of 419 moved | the wide-memory derivative's sides, layers and order, 0 of 419 out of order |
| link words per link clock (bench) | 100% | 100% | 100% | 100% | 100% |
| Gen3 x2 to x1 lane drop, routed netlist | no symbol lost or repeated | pass (gatesim, 24 items) | pass (gatesim, 24 items) | pass (gatesim, 24 items) | pass (gatesim, 24 items) |
| credit return, uncontended | at most 5 core cycles | 3, RTL and routed netlist | 3, RTL and routed netlist | 3, RTL and routed netlist | 3, RTL and routed netlist |
| SLVT share | at most 35% | 1.44% | 1.35% | 1.00% | 1.10% |
| core_clk flops behind a regional gate | at least 85% | 99.76% | 99.76% | 99.76% | 99.76% |
| core_clk insertion to flops and SRAM clock pins | 280 to 350 ps | 298.8 to 323.5 ps (SRAM pins 298.8 to 307.9) | 296.6 to 321.4 ps (SRAM pins 296.6 to 304.5) | 307.2 to 322.5 ps (SRAM pins 307.2 to 310.1) | 304.4 to 325.8 ps (SRAM pins 304.4 to 312.3) |
| core_clk insertion to regional gates | at most 150 ps | 48.4 to 97.5 ps | 72.2 to 124.6 ps (ingress 124.6) | 48.4 to 99.2 ps | 46.7 to 92.7 ps |
| skew within each clock | 80 ps | 24.7 ps core_clk (sign-off 23.2), 0.9 to 2.1 ps others | 24.8 ps core_clk (sign-off 16.4), 1.0 to 1.9 ps others | 15.3 ps core_clk (sign-off 19.9), 0.9 to 1.9 ps others | 21.3 ps core_clk (sign-off 18.9), 1.2 to 8.7 ps others |
| gate enables at the gate's clock, mode func | 0 | ingress +62.4 ps, manager and tunnels +218.2 ps or more, bank gates +212.1 ps or more | ingress +40.4 ps, manager and tunnels +155.9 ps or more, bank gates +136.5 ps or more | ingress +60.1 ps, manager and tunnels +165.9 ps or more, bank gates +150.1 ps or more | ingress +97.5 ps, manager and tunnels +159.9 ps or more, bank gates +205.0 ps or more |
| gate enables at the gate's clock, mode shift | 0 | +8,890.0 ps or more | +9,025.3 ps or more | +8,854.4 ps or more | +8,862.7 ps or more |
| static IR drop | at most 3% per rail | 0.89% (VSS), 0.66% (VDD) | 1.05% (VSS), 0.92% (VDD) | 0.80% (VSS), 0.69% (VDD) | 0.96% (VSS), 0.74% (VDD) |
| power at TT on the workload | the plan's estimate | 26.91 mW against 26.82 mW estimated, macros 13.54 mW | 29.04 mW at 1.2 GHz against 29.5 mW estimated, macros 13.52 mW | 20.20 mW against 20.1 mW estimated, macros 6.78 mW | 20.10 mW against 19.7 mW estimated, macros 6.77 mW |
| signals on M1 to M7 | none above M7 | none above M7 | none above M7 | none above M7 | none above M7 |
| scan shift through every chain | pass | pass, 10 chains, routed netlist | pass, 10 chains, routed netlist | pass, 10 chains, routed netlist | pass, 10 chains, routed netlist |
| no control output unknown after reset | pass | pass, bank gate enables included | pass, bank gate enables included | pass, bank gate enables included | pass, bank gate enables included |
| equivalence, synthesized, scan and routed netlists | equivalent | equivalent, register by register for the layout netlists | equivalent, register by register for the layout netlists | equivalent, register by register for the layout netlists | equivalent, register by register for the layout netlists |
| line and branch coverage | 90% | 100%, 99.7% (323 of 324) | 100%, 99.7% (323 of 324) | 100%, 99.7% (323 of 324) | 100%, 99.7% (323 of 324) |
| mutants caught | 85%, 70% in control | 86.7%, 95% (survivors 5, 11, 20, 28, 98) | 86.7%, 95% (survivors 5, 11, 20, 28, 98) | 90.0%, 95% (survivors 5, 20, 28, 98) | 90.0%, 95% (survivors 5, 20, 28, 98) |


The compact derivative's bars for the outline, the pins and the power are
those of dp_bam block specification, section 21.7. Each configuration's margins
and the figures of earlier releases are in the release history.

## Status

The configurations are listed below with their tags. Releases 1.0 to 1.7
carry the three faults that release 1.8 mends.

| configuration | release | tag | state |
|---|---|---|---|
| the design from RTL to GDS | 1.0 | v1.0 (6ac3e85) | signed off, carries the faults |
| beats sent without credit are counted, by an ECO on 1.0 | 1.1 | v1.1 (7c4481c) | signed off, carries the faults |
| SRAM bank clock gating, by an ECO on 1.1 | 1.3 | v1.3 (e3d8ce5) | signed off, carries the faults |
| the 1.2 GHz grade, core_clk at 833 ps | 1.5 | v1.5 (106c789) | signed off, carries the faults |
| the wide-memory derivative, four fakeram_256x128 | 1.6 | v1.6 (d6cedb4) | signed off, carries the faults |
| the compact derivative, release 1.6 in a smaller outline | 1.7 | v1.7 (83a1dfa) | signed off, carries the faults |
| the block, the grade and both derivatives with the three faults mended | 1.8 | v1.8 | signed off |

Run 44 (`make signoff` from a clean checkout of commit d61aa86) built the
four configurations of release 1.8 from synthesis to GDS and gave SIGNOFF PASS
for each, with every project check passing, in 104 minutes at 7 threads in
two streams side by side. Each of the three faults has a bench check that
fails on the RTL before the mends and passes on release 1.8 (runs/r44_mends.rst).
The release run of the block's configuration on run 44's build (run 45) gave
SIGNOFF PASS with nothing open.

Releases 1.4 and 1.4.1 changed the testbench alone. Release 1.2 is not signed
off and is not carried forward. The ECO stages of releases 1.1 and 1.3, their
patches and their configurations stay in the tree outside the build and CI,
and run at commit 51193ab.

The open items stand in signoff/pending, each with its figure: the mutant survivors of each configuration (5, 20, 28
and 98, and 11 in the block and the grade), the scan_mode branch that a
bench in mode func does not reach, the block's pins, which moved along their
edges from release 1.3's places, the link FIFO reserve, which rests on
analysis, a check that the bench does not make after a HopID write, and the
link_first_access run, which fails in the four-state simulator.

## Building and signing off

The test command is `make ci`, which CI runs through `.ci/run` on a clean
clone. It runs the reference model's tests, RTL lint, the bench at link FIFO
depth 8, synthesis, placement, the equivalence proofs, the early sign-off,
the floorplan and scan check and the credit-latency, four-state and
scan-shift simulations, and the sign-off command's lock, design and bench
checks of the block, the grade and the wide-memory derivative. It takes the
grade and both derivatives through placement, with their equivalence proofs,
early sign-off and, for the derivatives, the floorplan check. The bench runs
go side by side, and so do the four early sign-off runs, at four cores each.
CI passed 25 of 25 steps in 20 minutes 22 seconds on a clean clone of commit
7d8d9c7 with an empty home folder, beside run 44's build; its placed layouts of
the grade and both derivatives came out byte-equal to run 44's.

`make signoff` runs the machine's sign-off command `signoff` on every
configuration beside the project's own checks. A configuration is signed off
only when the command gives SIGNOFF PASS and those checks pass. The project
needs these tools on the machine: the sign-off command `signoff`, whose
verdict alone signs the design off, the four implementation tools for
synthesis, the router, the simulator and equivalence, named with their
versions in [tools/README.rst](tools/README.rst), OpenROAD and its OpenSTA,
Verilator, Yosys, KLayout, ImageMagick (for the pictures) and rumur. The
repository builds from its own checkout and the installed tools, and build
output goes to build/.

| command | result |
|---|---|
| `make signoff` | the block, the 1.2 GHz grade and both derivatives from synthesis to GDS, each with its hand-off views, own checks and sign-off run |
| `make all` (or `make`) | the hand-off views of the block, the grade and both derivatives: GDS, abstract LEF, Liberty, netlist, SPEF, SDC and clock reports |
| `make ci` | the CI steps above, ending with a count of passed and failed steps |
| `make model` | the Murphi models of the credit loop (outside CI) |
| `make gds`, `make block-signoff` | the block to GDS in build/pnr, and its sign-off with every project check |
| `make sim`, `make sim SIM_DEPTH=8` | the bench in Verilator, at the design's link FIFO depth or at 8 |
| `make fast-gds`, `make fast-signoff` | the 1.2 GHz grade to GDS in build/fast, and its sign-off |
| `make wide-gds`, `make wide-signoff` | the wide-memory derivative to GDS in build/wide, and its sign-off |
| `make compact-gds`, `make compact-signoff` | the compact derivative to GDS in build/compact, and its sign-off |
| `make picture` | the picture above, from the block's layout |
| `make compact-abstract`, `make compact-models` | the compact derivative's pins' sides, layers and order against the wide-memory derivative's abstract, and its port arcs against its models |
| `make compact-pin-list` | every pin's place along its edge against the wide-memory derivative's, in doc/compact_pins.txt |

The other targets of each configuration are listed in the release history.

## Repository

The release history, with every release's changes and figures, is
[doc/history.rst](doc/history.rst).

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the models of both SRAMs |
| eco/ | the wide-memory derivative's patch of the RTL, which the compact derivative shares, and the release 1.1 and 1.3 patches, which the RTL now carries |
| model/ | Python reference model and Murphi models of the credit loop |
| constraints/ | SDC for modes func and shift, and the grade's in constraints/fast |
| flow/ | floorplan, power grid, scan, placement, clock tree and routing scripts, the grade's and the derivatives' settings, and the wide-memory derivative's macro placement |
| tools/ | everything that names the implementation tools |
| scripts/ | the project's own checks and CI steps |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface, design review, integration notes, release history |
| runs/ | table of runs and their records, runs/signoff.csv with the recorded sign-off figures |
| tests/cases/ | bad inputs on which each of the project's own checks was seen to fail |
