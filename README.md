# dp_bam

dp_bam is the DisplayPort tunnel bandwidth-allocation manager of a USB4 dock
router. It takes tunneled DP packets from the switch on a 128-bit credit-based
port, keeps each of its two tunnels in SRAM credit buffers, regenerates the
main-link stream for each DP OUT adapter through an asynchronous FIFO, follows
the lane adapter's generation and width to re-divide the link bandwidth, and
returns path credits to the switch. It is one flat level on ASAP7, timed at
SS (0.63 V, 100 C) with a 1.0 GHz core clock, behind a core clock trunk with
four regional clock gates.

Release 1.3 is the block as the requirements specify it: eight 256x64
single-port SRAMs, four per tunnel, in a 1.4:1 outline at 54% starting
utilization, with core_clk at 1.0 GHz; it adds SRAM bank clock gates to
releases 1.0 and 1.1. The 1.2 GHz grade (release 1.5) and the two
derivatives, wide-memory (release 1.6, four fakeram_256x128 in release 1.3's
outline) and compact (release 1.7, release 1.6's design at 65%), are
variants of it. The table below gives each of them a column of its own.

![routed dp_bam, release 1.3](doc/img/dp_bam_route.png)

*Release 1.3's routed layout, from run 21 (`make signoff` from a clean
checkout of commit 31a8d77), drawn by `make bank-picture`: tunnel 0's four
SRAMs in a row on the north edge, tunnel 1's on the south edge, the logic
between and west of them. Run 42 (commit 760777e) rebuilt the layout
byte-equal to run 21's (DEF d67dc24b...), and the picture drawn from run
42's layout is the same pixel for pixel. The
other configurations' pictures are in the release history.*

## Targets and results

The table gives each target of the requirements against the figures of each
configuration in use, from the run that its column names. The 1.2 GHz grade
is timed at a core period of 833 ps. Clock figures come from the project's
clock report of the routed design with extracted wires. Timing of paths that
touch the SRAMs, the SRAM power and the IR drop rest on the SRAM's
typical-only model and an assumed 1.2 mW per macro, and are estimates. The
worst setup path of each configuration runs from sw_rx_valid to the ingress
gate's enable.

| target | bar | release 1.3, run 21 | 1.2 GHz grade, run 30 | release 1.6, runs 36 and 37 | release 1.7, compact derivative, run 41 |
|---|---|---|---|---|---|
| core_clk period, setup at SS, mode func | 1.0 ns, 30 ps uncertainty (grade 833 ps, 25 ps) | WNS +112.6 ps, TNS 0 | WNS +35.1 ps, TNS 0 (TT +113.6, FF +144.0 ps) | WNS +73.3 ps, TNS 0 (TT +196.1, FF +263.8 ps) | WNS +81.1 ps, TNS 0 (TT +204.4, FF +270.4 ps) |
| hold, every mode and corner | 0, 8 ps uncertainty | +10.0 ps (func FF and shift FF) | +9.9 ps (shift FF), func FF +10.6 ps | +9.2 ps (func FF), shift FF +11.4 ps | +5.4 ps (shift FF), func FF +8.9 ps |
| cells | 100,000 limit | 33,266 after synthesis, 36,736 placed | 32,605 after synthesis, 37,014 placed | 32,605 after synthesis, 36,850 placed | 32,605 after synthesis, 36,833 placed |
| outline | die 21,081 to 21,083 um2, utilization 54% (compact derivative: die 17,300 to 17,650 um2, 65%) | 21,082.3 um2, 54.00% | 21,082.3 um2, 54.00% at the floorplan | 21,082.3 um2, 53.97% at the floorplan | 17,528.7 um2 (die 156.060 x 112.320 um), 65.00% at the floorplan |
| pins | release 1.3's (compact derivative: release 1.6's sides, layers and order) | - | 0 of 419 moved, 8 macros in place | 0 of 419 moved | release 1.6's sides, layers and order, 0 of 419 out of order |
| link words per link clock (bench) | 100% | 100% | 100% | 100% | 100% |
| Gen3 x2 to x1 lane drop, routed netlist | no symbol lost or repeated | pass | pass (gatesim, 24 items) | pass (gatesim, 24 items) | pass (gatesim, 24 items) |
| credit return, uncontended | at most 5 core cycles | 3 | 3, RTL and routed netlist | 3, RTL and routed netlist | 3, RTL and routed netlist |
| SLVT share | at most 35% | 2.09% | 2.59% | 1.23% | 1.27% |
| core_clk flops behind a regional gate | at least 85% | 99.76% | 99.76% | 99.76% | 99.76% |
| core_clk insertion to flops and SRAM clock pins | 280 to 350 ps | 302.4 to 322.4 ps | 299.1 to 321.0 ps | 301.1 to 319.7 ps (SRAM pins 302.8 to 306.8) | 297.4 to 322.8 ps (SRAM pins 296.3 to 301.7) |
| core_clk insertion to regional gates | at most 150 ps | 48.7 to 97.2 ps | 70.1 to 123.9 ps (ingress 123.9) | 48.6 to 98.4 ps | 46.8 to 91.7 ps |
| skew within each clock | 80 ps | 20.0 ps core_clk, 1.1 to 2.1 ps others | 21.9 ps core_clk (TT 22.1, FF 23.9), 1.0 to 2.2 ps others | 18.9 ps core_clk (sign-off 23.3), 0.6 to 4.6 ps others | 26.6 ps core_clk (sign-off 25.4), 1.2 to 2.3 ps others |
| gate enables at the gate's clock, mode func | 0 | ingress +112.6 ps, bank gates +205.6 ps or more | ingress +35.1 ps (FF +170.3 ps), manager and tunnels +170.0 ps or more, bank gates +162.9 ps or more | ingress +73.3 ps, manager and tunnels +183.0 ps or more, bank gates +198.1 ps or more | ingress +81.1 ps, manager and tunnels +187.6 ps or more, bank gates +237.7 ps or more |
| gate enables at the gate's clock, mode shift | 0 | ingress +8,906.7 ps, bank gates +8,935.6 ps or more | +9,004.9 ps or more | +8,889.3 ps or more | +8,868.9 ps or more |
| static IR drop | at most 3% per rail | 0.73% (VSS), 0.65% (VDD) | 1.38% (VSS), 1.20% (VDD) | 0.77% (VSS), 0.68% (VDD) | 0.93% (VSS), 0.85% (VDD) |
| power at TT on the workload | the plan's estimate | - | 29.29 mW at 1.2 GHz against 29.5 mW estimated (32.0 at most), macros 13.51 mW | 19.98 mW against 20.1 mW estimated, macros 6.77 mW | 19.96 mW against 19.7 mW estimated, macros 6.77 mW |
| signals on M1 to M7 | none above M7 | none above M7 | none above M7 | none above M7 | none above M7 |
| scan shift through every chain | pass | pass, 10 chains, routed netlist | pass, 10 chains, routed netlist | pass, 10 chains, routed netlist | pass, 10 chains, routed netlist |
| no control output unknown after reset | pass | pass, bank gate enables included | pass, bank gate enables included | pass, bank gate enables included | pass, bank gate enables included |
| equivalence, synthesized, scan and routed netlists | equivalent | - | equivalent, register by register for the layout netlists | equivalent, register by register for the layout netlists | equivalent, register by register for the layout netlists |
| line and branch coverage | 90% | 100%, 99.7% (run 26) | 100%, 99.7% (313 of 314) | 100%, 99.7% (313 of 314) | 100%, 99.7% (313 of 314) |
| mutants caught | 85%, 70% in control | 93.3%, 95% (run 26) | 93.3%, 95% (survivors 5, 11, 98) | 96.7%, 95% (survivors 5 and 98) | 96.7%, 95% (survivors 5 and 98) |

The compact derivative's bars for the outline, the pins and the power are
those of dp_bam block specification, section 21.7. Each configuration's
margins, its remaining figures and those of releases 1.0 and 1.1 are in the
release history.

## Status

The configurations are listed below with their tags.

| configuration | release | tag | state |
|---|---|---|---|
| the design from RTL to GDS | 1.0 | v1.0 (6ac3e85) | signed off |
| beats sent without credit are counted, by an ECO on 1.0 | 1.1 | v1.1 (7c4481c) | signed off |
| SRAM bank clock gating, by an ECO on 1.1 | 1.3 | v1.3 (e3d8ce5) | signed off |
| the 1.2 GHz grade, core_clk at 833 ps | 1.5 | v1.5 (106c789) | signed off |
| the wide-memory derivative, four fakeram_256x128 | 1.6 | v1.6 (d6cedb4) | signed off |
| the compact derivative, release 1.6 in a smaller outline | 1.7 | v1.7 (83a1dfa) | signed off |

Run 42 (`make signoff` from a clean checkout of commit 760777e) gave SIGNOFF
PASS for all six configurations, with every project check passing, in 142
minutes at 8 threads. The layouts of the first five came out byte-equal to
run 37's, and the compact derivative's to run 41's, whose figures the table
gives (commit ee7b712). The compact derivative meets every target of the
requirements, and the release run of its configuration on run 42's build at
the tag (run 43) gave SIGNOFF PASS with nothing open. Releases 1.4 and 1.4.1 changed the testbench alone
and are signed off. Release 1.2 is not signed off and is not carried forward.

The open items of releases 1.6 and 1.7 are their mutant survivors (5 and 98)
and one branch that the locked bench does not reach, as release 1.3's, and a
fault of the write enables that no bench run sees. Each stands in
signoff/pending with its figure.

## Building and signing off

The test command is `make ci`, which CI runs through `.ci/run` on a clean
clone. It runs the reference model's tests, RTL lint, synthesis, placement,
the equivalence proofs, the early sign-off, the floorplan and scan check and
the credit-latency, four-state and scan-shift simulations, and the sign-off
command's lock, design and bench checks of releases 1.0, 1.1 and 1.3, the
grade and the wide-memory derivative. It takes the grade and both derivatives
through placement, with their equivalence proofs, early sign-off and, for the
derivatives, the floorplan check. The bench runs go side by side, and so do
the four early sign-off runs, at four cores each. CI passed 26 of 26 steps in
10 minutes 6 seconds on a clean clone of commit 760777e, beside run 42, and
in 12 minutes 26 seconds on the tag v1.7, beside run 43.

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
| `make signoff` | release 1.0 from synthesis to GDS, the release 1.1 ECO on it and the release 1.3 bank gates on that, the grade and both derivatives from synthesis to GDS, each with its hand-off views, own checks and sign-off run |
| `make all` (or `make`) | the hand-off views of release 1.3, the grade and both derivatives: GDS, abstract LEF, Liberty, netlist, SPEF, SDC and clock reports |
| `make ci` | the CI steps above, ending with a count of passed and failed steps |
| `make model` | the Murphi models of the credit loop (outside CI) |
| `make gds`, `make eco-gds`, `make bank-gds` | release 1.0 in build/pnr, the release 1.1 ECO on it and the release 1.3 bank gates on that |
| `make fast-gds`, `make fast-signoff` | the 1.2 GHz grade to GDS in build/fast, and its sign-off |
| `make wide-gds`, `make wide-signoff` | the wide-memory derivative to GDS in build/wide, and its sign-off |
| `make compact-gds`, `make compact-signoff` | the compact derivative to GDS in build/compact, and its sign-off with every project check |
| `make bank-picture` | the picture above, from release 1.3's layout |
| `make compact-views`, `make compact-picture` | the compact derivative's hand-off views, and its picture in the release history |
| `make compact-abstract`, `make compact-models` | its pins' sides, layers and order against release 1.6's abstract, and its port arcs against release 1.6's models |
| `make compact-pin-list` | every pin's place along its edge against release 1.6's, in doc/compact_pins.txt |
| `make compact-check-floorplan`, `make compact-early` | its placed floorplan and scan chains, and its early sign-off on the placed design |

The other targets of each configuration are listed in the release history.

## Repository

The release history, with every release's changes and figures, is
[doc/history.rst](doc/history.rst).

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the models of both SRAMs |
| eco/ | the release 1.1 patch of the RTL and testbench, the release 1.3 patch of the RTL and the wide-memory derivative's, which the compact derivative shares |
| model/ | Python reference model and Murphi models of the credit loop |
| constraints/ | SDC for modes func and shift, and the grade's in constraints/fast |
| flow/ | floorplan, power grid, scan, placement, clock tree and routing scripts, the grade's and the derivatives' settings, and the wide-memory derivative's macro placement |
| tools/ | everything that names the implementation tools |
| scripts/ | the project's own checks and CI steps |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, interface, design review, integration notes, release history |
| runs/ | table of runs and their records, runs/signoff.csv with the recorded sign-off figures |
| tests/cases/ | bad inputs on which each of the project's own checks was seen to fail |
