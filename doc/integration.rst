..
   ----------------------------------------------------------------------------
   integration.rst   dp_bam integration notes
   ----------------------------------------------------------------------------

========================
dp_bam integration notes
========================

dp_bam is placed once in a USB4 dock router. The switch and the lane adapter
connect on its west edge, the two DP OUT adapters on its east edge and the AHB
fabric on its north edge. It is one flat hard block on ASAP7 with signals on M1
to M7 and its supply on M8 and M9. The ports and registers are specified in
dp_bam interface.

--------
1 Clocks
--------

The block takes four clocks, listed below. In mode shift the tester drives all
four at 100 MHz.

========  ============  =============  ================  ==============================================
clock     source        frequency      pin               relation
========  ============  =============  ================  ==============================================
core_clk  router PLL    1.0 GHz        west, middle      synchronous to the switch and the lane adapter
dp0_clk   DP OUT 0 PHY  81 to 405 MHz  east, north half  asynchronous
dp1_clk   DP OUT 1 PHY  81 to 405 MHz  east, south half  asynchronous
hclk      AHB fabric    250 MHz        north, west part  asynchronous
========  ============  =============  ================  ==============================================

The switch and the lane adapter must be balanced to the block's core_clk
insertion delay of 280 to 350 ps. The insertion report of the hand-off gives the
measured figure for each region. In run 6 core_clk reached its flops and SRAM
clock pins at SS between 286 and 332 ps, with a mean near 304 ps at the flops. The link clocks come from their PHYs at the
link rate, and the block is timed at 405 MHz, the fastest rate.

--------
2 Resets
--------

The resets are active low and are listed below with their rules.

==========  ===================  =================================  ========================================================
reset       assertion            release                            asserted for at least
==========  ===================  =================================  ========================================================
core_rst_n  asynchronous         asynchronous, synchronized inside  4 cycles of the slowest clock running (about 50 ns at 81
                                                                    MHz)

dp0_rst_n   asynchronous         asynchronous, synchronized inside  one dp0_clk period plus three core_clk periods

dp1_rst_n   asynchronous         asynchronous, synchronized inside  one dp1_clk period plus three core_clk periods

hresetn     synchronous to hclk  synchronous to hclk                4 hclk cycles
==========  ===================  =================================  ========================================================

The clocks that a reset acts on must run while it is asserted, because all flops
outside the reset synchronizers take their reset synchronously. A link clock
that is stopped leaves dpN_tx_valid at its last value until the clock runs
again. The resets may assert and release alone and in any order. What each does
is given in dp_bam block specification, section 10. core_rst_n is shared with
the switch, which clears its credit counts with it. hresetn must be asserted and
released synchronously to hclk, because the AHB side takes it directly.

----------------------------
3 Switch and credit protocol
----------------------------

The switch port has no back-pressure, and the credit loop carries the flow
control. The switch has the duties listed below.

- Send a beat only when holding a credit for its path. Each beat takes one
  credit, the header beat included.
- Send a header only when holding a credit for every beat of the packet, or
  dropped packets can stall the port for both tunnels.
- Add the count of each credit beat to the count of its path.
- On a credit beat with count 0 (path clear), set the path's count to 0, so
  that the last beat on the path is taken no later than 16 core_clk edges after
  the edge that presents the clear beat.
- Clear all counts with core_rst_n.
- Frame each packet with sop and eop, with 1 to 16 payload beats after the
  header, and put the USB4 tunneled packet header with a correct HEC in bits
  [31:0] of the header beat.

The formats and the credit rules are given in dp_bam interface, sections 2 and
3. The switch ports have a budget of 450 ps each way, and the lane-state inputs
one of 550 ps.

-----------------
4 DP OUT adapters
-----------------

Each DP OUT adapter receives one 64-bit word with 8 K flags per link clock while
dpN_tx_valid is 1, and must take a word in each such cycle. The tunnel 0 ports
are on the north half of the east edge and the tunnel 1 ports on its south half,
each with its clock and reset. The outputs have a budget of 990 ps.

------------
5 AHB window
------------

The registers take a 4 KB window (ahb_haddr[11:0]) decoded by the fabric through
ahb_hsel. Only word transfers are legal, and others get an ERROR response.
Transfers take wait states while they cross into core_clk, 16 at most, and get
ERROR while the core is in reset. The crossing assumes a core_clk period of at
most half the hclk period. ahb_irq is an active-high level interrupt in hclk.
The AHB ports and hresetn have a budget of 1.8 ns.

------
6 Scan
------

The block has ten scan chains, listed below. Their ports sit at the west part of
the south edge.

======  ========
chain   clock
======  ========
0 to 6  core_clk
7       dp0_clk
8       dp1_clk
9       hclk
======  ========

In mode shift scan_en and scan_mode are 1 and all clocks run at 100 MHz. The
scan ports are budgeted at 40% of the shift period against their chain's clock.
scan_en also opens the clock gates, and scan_mode bypasses the reset
synchronizers. In mode func scan_en and scan_mode must be 0, and scan_out is
then constant at 0.

-------
7 Power
-------

The supply pins are the block's M9 straps. The block's grid keeps static IR drop
within 3% per rail, measured from those straps and assuming 1.2 mW per active
SRAM. The drop in the chip's grid above the straps adds to this and must be
budgeted at chip level. In sign-off run 6 the drop was 0.98% on VDD and 1.14%
on VSS, and the block drew 42.5 mW at TT on the sustained workload, of which
29.1 mW is the eight SRAMs at the assumed 1.2 mW each. Both figures are
estimates, since the SRAM model gives no power of its own.

----------------
8 Hand-off views
----------------

The Makefile builds the views listed below from the routed design.

==================  ==============================================================================
view                content
==================  ==============================================================================
GDS                 layout of the block, with the macros merged

LEF                 abstract with pins, routing obstructions on M1 to M7 and the M9 supply straps

Liberty, SS         timing model at SS, 0.63 V, 100 C, from the extracted routed design

Liberty, TT         timing model at TT, from the extracted routed design

Liberty, FF         timing model at FF, from the extracted routed design

netlist             routed Verilog netlist with the scan chains stitched

SPEF                parasitics extracted from the routed design

SDC, func           constraints of mode func

SDC, shift          constraints of mode shift

insertion and skew  core_clk insertion to each regional gate and to its sinks, and skew per region
                    and per clock
==================  ==============================================================================

The SRAM timing inside the Liberty views rests on the macros' typical-only
model, so the figures that depend on it are estimates. Each Liberty view is
written in a session that loads only its own corner, and without the SDC's
driving cells, so that a top level adds its own drivers. The block is one flat
level, so its sign-off timing is flat timing, and a top level times the block
through these views and its SPEF.
