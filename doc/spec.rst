..
   ----------------------------------------------------------------------------
   spec.rst   dp_bam block specification
   ----------------------------------------------------------------------------

==========================
dp_bam block specification
==========================

--------
1 Design
--------

dp_bam manages the bandwidth of the two DisplayPort tunnels of a USB4 dock
router. It takes tunneled DP packets from the router's switch on a 128-bit
credit-based port, one beat per core cycle, and steers them by HopID into two
tunnels. Each tunnel stores its traffic in SRAM credit buffers, and a re-pacer
regenerates the DP main-link stream for its DP OUT adapter. A bandwidth manager
follows the lane adapter's generation and width, recomputes the estimated
bandwidth of each tunnel and changes its pacing and credit limit without
dropping or repeating a symbol. A credit unit returns path credits to the
switch.

The block is one flat level on ASAP7, timed at the SS corner (0.63 V, 100 C)
with a 1.0 GHz core clock. At DEPTH 32 its synthesis holds 32,564 standard
cells, 32,552 of them logic cells beside 10 buffers and 2 ties, as the
sign-off record of run 12 gives them, and eight fakeram_256x64 macros. The clock trunk and its
four regional gates span the whole block, which is why it is not split into
partitions.

The names below are fixed because the sign-off limits use them.

===================================  ==========================================================
item                                 name
===================================  ==========================================================
level and top module                 dp_bam
sign-off configuration               signoff/dp_bam.toml, signoff/dp_bam.limits.toml
modes                                func, shift
clocks (SDC names equal port names)  core_clk, dp0_clk, dp1_clk, hclk
resets (active low)                  core_rst_n, dp0_rst_n, dp1_rst_n, hresetn
port prefixes                        sw_rx_*, sw_crd_*, la_*, dp0_tx_*, dp1_tx_*, ahb_*, scan_*
regions of core_clk                  ingress, tunnel0, tunnel1, manager
===================================  ==========================================================

--------------------
2 Units and pipeline
--------------------

Each unit is one module in one file. SRAMs, clock gates and synchronizers are
used only through their wrappers (bam_sram_256x64, bam_clock_gate, bam_sync and
bam_reset_sync). The units are listed below.

==================  ============================  =========================================================
unit                clock, region                 function
==================  ============================  =========================================================
bam_ingress         core_clk, ingress             input register, header register, HEC check, hop-ID
                                                  compare, steering, tunnel wake, drop and lost-beat
                                                  counters

bam_credit          core_clk, ingress             credit counters and limits per path, HopID of each path,
                                                  advertisement, path clear, return arbitration, credit
                                                  beat register

bam_buffer (x2)     core_clk, tunnelN             write register, even and odd bank scheduling, four SRAMs,
                                                  header flags, two-slot read register, occupancy

bam_repacer (x2)    core_clk, tunnelN             header strip, clock-sync decode, 128 to 64 bit gearbox,
                                                  transfer units (TU) with fill, pacing limit, underrun
                                                  counter

bam_link_fifo (x2)  core_clk in tunnelN, dpN_clk  asynchronous FIFO of DEPTH entries (64 data bits, 8 K
                                                  flags), Gray pointers, output register

bam_bwmgr           core_clk, manager             lane-state tracking, estimated bandwidth, credit and
                                                  pacing limits, update handshakes

bam_regs            core_clk, manager             register file, core side of the AHB handshake, IRQ status
                                                  clears into other regions

bam_ahb             hclk                          AHB-Lite slave, hclk side of the access handshake and
                                                  its link state, interrupt output

bam_clock_ctrl      core_clk, ungated             regional gates and their enables, reset and request
                                                  synchronizers, lane-state sampling
==================  ============================  =========================================================

2.1 Write pipeline
~~~~~~~~~~~~~~~~~~

A beat takes four core_clk edges from the switch port to the SRAM, as listed
below.

====  ===============  ======================  =======================================================
edge  register         place                   action
====  ===============  ======================  =======================================================
C0    input register   ingress                 sw_rx_* captured

C1    header register  ingress                 beat captured with an HEC-good bit computed from the
                                               input register. The hop-ID compare selects the tunnel
                                               and opens its gate for the next edge (one-cycle wake).

C2    write register   tunnelN, macro channel  beat captured beside its macros

C3    SRAM             tunnelN                 entry n written to bank n[0], row n[8:1]
====  ===============  ======================  =======================================================

Each bit of a write register drives two macro pins, the even and the odd bank of
its half. No ingress register drives the eight macros directly.

2.2 Read and credit pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer read and the credit it frees follow the edges below.

====  ====================================  ================  =======================================================
edge  register                              place             action
====  ====================================  ================  =======================================================
R0    SRAM read command                     tunnelN           read issued, read-issued flag captured
R1    read slot, credit input register      tunnelN, ingress  entry offered to the re-pacer, flag taken by bam_credit
R2    path counter                          ingress           credit counted as pending or withheld
R3    credit beat register                  ingress           sw_crd_* presented
====  ====================================  ================  =======================================================

2.3 Bank conflicts
~~~~~~~~~~~~~~~~~~

Single-port macros cannot read and write in one cycle. Consecutive entries
alternate between the even and the odd bank. When a write and a read address the
same bank, the write wins and the read is retried in the next cycle, when the
write has moved to the other bank. A read therefore waits one cycle at most, and
a buffer can read 0.5 entries per cycle while the switch writes a beat in each
cycle, the rate that its read slots allow (section 3.2). A re-pacer needs at
most 0.2025 entries per cycle, since a 405 MHz link takes 405 million words a
second and an entry holds two words.

--------------------
3 Memories and sizes
--------------------

3.1 SRAM macros
~~~~~~~~~~~~~~~

Each tunnel holds four fakeram_256x64 macros. Their figures below come from the
macro's abstract and its typical-only timing view, and figures in this document
that depend on them are estimates.

=====================  ==========================================================
item                   value
=====================  ==========================================================
size                   16.72 x 42.0 um (702 um2), 5,618 um2 for the eight macros
pins                   west edge on M4, clock and control at the top of that edge
organization           256 words of 64 bits, single port
read, clock to rd_out  218 ps, 240 ps with a 10% derate
input setup and hold   50 ps each, hold 55 ps with a 10% derate
clock pin energy       1.345 pJ for each edge, 128.9 uW leakage, from the view
assumed power          1.2 mW, added to the view's power (section 13)
=====================  ==========================================================

3.2 Credit buffer
~~~~~~~~~~~~~~~~~

Each tunnel has 512 entries of 128 bits. Two macros side by side (low and high
64 bits) form a bank of 256 entries, and the even bank (u_even_low, u_even_high)
and the odd bank (u_odd_low, u_odd_high) together hold the 512. Entry n lives in
bank n[0] at row n[8:1]. The buffer is a FIFO, written and read in order. One
entry is one credit, and the credit limit is at most 512. A flag per entry, 512
flops per tunnel beside the macros, marks header entries.

The read register is a queue of two slots in front of the re-pacer. A read is
issued only when a slot is sure to be free when its data arrives, and at most
one read is in flight. There is no bypass from write to read, so an entry can be
read from the edge after its SRAM write.

The occupancy counts the entries written to the SRAM that have not yet had their
read command. The beat in the write register and the up to two entries in the
read slots are not counted, nor the up to two video entries in the re-pacer's
gearbox, with the headers and other packets that it has discarded, which it
takes also while no data word is due. None of them is shown in TUNn_CREDITS.
The counter
runs from 0 to 512 and takes 10 bits.

3.3 Link FIFO depth
~~~~~~~~~~~~~~~~~~~

The link FIFO must offer a word in each dpN_clk cycle while its pointers cross
between the clocks. A word written in core_clk is seen by the reader after at
most three dpN_clk edges, and a freed entry is seen by the writer after at most
three core_clk edges. At 405 MHz that round trip spans about 3 + 3 x 0.405 = 4.2
link cycles. Eight entries therefore keep a word ready in each link cycle, and
throughput does not depend on DEPTH between 8 and 32.

Once a stream has started, a due data word waits for its entry only while the
FIFO holds more than a reserve of R = 6 words (dp_bam interface, section 4.2).
bam_link_fifo registers its level in core_clk from the write pointer and the
synchronized read pointer, and the re-pacer adds the word in its output
register. The reserve must cover the link reads that the level does not yet
show, up to the edge at which a fill decided now can be read. The terms of that
window at 405 MHz (T_L = 2.469 ns) and 1.0 GHz (T_C = 1.0 ns) are listed below.

========================================================  ========  =======
term                                                      count     time
========================================================  ========  =======
read pointer capture, second stage and level register     3 T_C     3.0 ns
output register into the FIFO                             1 T_C     1.0 ns
write pointer capture, second stage and output register   3 T_L     7.4 ns
window                                                              11.4 ns
========================================================  ========  =======

A synchronizer stage that resolves late moves its capture to the next edge,
which the capture terms already allow for. In 11.4 ns the link reads at most
four words (11.4 / 2.469 = 4.6). Five words keep one for the link, and R = 6
leaves one word, 2.5 ns, of margin. At the 1.2 GHz grade the window is 10.7 ns
and holds the same four reads, and slower link clocks read fewer.

Below the reserve every due slot is written in the core cycle it is decided,
with data or fill, so the FIFO cannot run empty at any DEPTH from 8 to 32. At
DEPTH 8 a due word can wait only while 7 or 8 words are counted, so a stall of
the buffer longer than about two link words, such as a run of other packets at
P = 64, turns data slots into fill where a deeper FIFO would have waited.
Steady video does not stall the buffer, and its throughput does not depend on
DEPTH.

DEPTH is a power of two, for the Gray pointers, and is the size lever of the
block. Each entry holds 72 bits, so going from 16 to 32 entries adds
2 x 16 x 72 = 2,304 flops. The first synthesis (run 1) gave 22,150 cells at DEPTH 16 and
32,262 at DEPTH 32. DEPTH is set to 32, the accepted value nearest the
requirements' estimate of about 50,000 cells, and the floorplan follows the
measured cell area.

The planned size of the block is therefore about 32,600 cells at DEPTH 32
(32,552 logic cells in the sign-off size check of run 6), beside the
requirements' estimate of about 50,000. That estimate is not a target. Nothing
is added to reach it and nothing is cut below it. The specification's limits
give 100,000 cells, twice the estimate, as a bound and not as a size, because
synthesis settings alone can move a count by about half. The sign-off size check
reads that figure as the planned count and fails a design above 150,000.

------------
4 Interfaces
------------

The ports are placed by edge as listed below, following the data flow from west
to east. Their budgets and meanings are given in dp_bam interface, section 1.

================  ============================================================
edge              ports
================  ============================================================
west, middle      core_clk, core_rst_n

west              sw_rx_valid, sw_rx_sop, sw_rx_eop, sw_rx_data, sw_crd_valid,
                  sw_crd_hopid, sw_crd_count

west, north part  la_gen, la_width, la_up

east, north half  dp0_clk, dp0_rst_n, dp0_tx_data, dp0_tx_k, dp0_tx_valid

east, south half  dp1_clk, dp1_rst_n, dp1_tx_data, dp1_tx_k, dp1_tx_valid

north, west part  hclk, hresetn, ahb_*

south, west part  scan_en, scan_mode, scan_in, scan_out
================  ============================================================

Port delays count from the mean clock arrival at the registers. The time left
inside the block is the period less the outside delay, the setup uncertainty and
the distance of the port register from the mean arrival. For core_clk that
distance is at most 35 ps, half of the 280 to 350 ps insertion window. For the
other clocks it is taken as half of the 80 ps skew target. The margins are
derived below in ps.

======================  ======  =======  ===========  ======  ======
interface               period  outside  uncertainty  offset  inside
======================  ======  =======  ===========  ======  ======
sw_rx inputs            1,000   450      30           35      485
sw_crd outputs          1,000   450      30           35      485
la inputs               1,000   550      30           35      385
dpN_tx outputs          2,469   990      74           40      1,365
AHB inputs and outputs  4,000   1,800    120          40      2,040
scan ports, mode shift  10,000  4,000    300          40      5,660
======================  ======  =======  ===========  ======  ======

The inside figure covers the register's setup or clock-to-Q and the wire to the
pin. The lane-state inputs have the least, and their sampling register sits in
the ungated group close to their pins.

-----------------
5 Credit protocol
-----------------

The credit loop is the link protocol of the block. The switch sends a beat only
when it holds a credit for the beat's path, one credit per buffer entry, and the
block returns a credit for each entry that it frees. Its rules at the port, with
the credit limit L and the outstanding credits O of each path, are given in
dp_bam interface, section 3. This section gives the timing of the loop, the path
restart and the invariants.

5.1 Return latency
~~~~~~~~~~~~~~~~~~

A credit follows the read pipeline of section 2.2. The flag captured at R0
travels up to about 150 um from the tunnel row to the ingress strip, and
bam_credit takes it in an input register at R1 rather than using it in the same
cycle. The counter updates at R2 and the beat register presents sw_crd_valid at
R3. An uncontended return therefore takes 3 cycles against the limit of 5. When
both paths have credits pending, their beats alternate and each carries all
credits pending for its path. A return then waits one more cycle at most and
takes 4. A path clear takes its turn in the round robin like any credit beat.
When the credit unit sees a raised limit, the beat that grants the difference is
presented two edges later.

5.2 Path clear and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits that the switch still holds when a tunnel is disabled must be cleared
before the tunnel advertises again, or a disable and enable could grant them
twice. For example, with a limit of 512 and an empty buffer the switch holds 512
credits. A 17-beat packet with a bad HEC is dropped and its credits are not
returned, which leaves the switch 495. An enable that advertised 512 again would
give the switch 1,007 credits for 512 entries. The restart is therefore the
sequence below.

==============  ====================================================  ==============================
step            block                                                 switch
==============  ====================================================  ==============================
1 disable       CTRL bit n written 0, or TUNn_HOPID changed while     receives the clear beat
                the path is open. The path closes and the ingress
                takes no new packet for the tunnel. An open packet
                of the tunnel is closed at once, and its later
                beats count as lost beats. One beat with count 0
                (path clear) is presented from edge t with the
                HopID that the path opened on, and credits pending
                for the path are discarded.

2 guard         Edges t + 1 to t + 17. Beats of the path are          sets its count for the path to
                dropped, because the path is closed. O follows the    0. Its last beat on the path
                buffer occupancy.                                     reaches the input register no
                                                                      later than edge t + 16.

3 end of guard  No beat of the path is left in the input or header    holds no credit for the path
                register, and the switch holds no credit for it.

4 enable        CTRL bit n at 1. The path opens no earlier than edge  adds the advertised credits
                t + 18, and only while the other path is idle or
                holds a different HopID. On opening, the path takes
                the HopID in TUNn_HOPID, O is the buffer occupancy,
                and L - O is advertised if positive.
==============  ====================================================  ==============================

The guard is the 16 edges that the switch is given plus one edge each for the
input and header registers. The ingress accepts a packet for the tunnel only
while its path is open, not from the CTRL write. While the path is closed, O
follows the buffer occupancy, paired with the read flags still in flight so that
each read is counted once, and TUNn_CREDITS[9:0] shows it. No credit is returned
while the path is closed.

The switch keeps one count for each HopID, so two paths on one HopID would add
both grants into one count for the one buffer that takes its packets. Each
path therefore holds the HopID that it opened on in a register of the credit
unit, from the opening edge until it opens again. Its credit beats, the clear
beat included, carry that HopID, and the ingress compares headers against it
rather than against TUNn_HOPID. A path opens only while the other path is idle,
that is closed with its guard ended, or holds a different HopID. When both could
open on one HopID on the same edge, path 0 opens. The other stays idle until the
condition clears and reads as a closed path. A TUNn_HOPID write to an open path
is seen on the next edge and closes the path as in step 1, so the clear beat
goes to the old HopID, and the path opens on the new HopID after the guard by
the same rule. The change is compared against the held HopID, so the path never
takes a header or sends a beat on the new HopID before it has closed and
opened again.

After step 4 the credits held by the switch plus the entries in the buffer equal
L. The enable's write also starts a recomputation, so L may still be 0 at step
4, and the credits then follow as soon as the new L arrives, by the rule for a
raised limit.

5.3 Invariants
~~~~~~~~~~~~~~

The protocol keeps the invariants below, which the models of section 15.2 check.

- O stays within 512, and the credits held by the switch plus the entries in the
  buffer stay within O. The buffer therefore cannot overflow.
- O exceeds L only after L has been lowered, and then falls by one at each read
  until it reaches L. Credits already granted are never revoked.
- Credits of dropped beats stay counted in O and are not returned. Only a path
  restart recovers them.
- Once the guard of a disabled tunnel has ended, the switch holds no credit for
  its path.

The opening rule of section 5.2 adds one invariant, which the models take as
given. At most one path holds any HopID from its opening to the end of its
guard, so the switch's count for a HopID covers the buffer of one tunnel only,
and the switch holds no credit for a HopID that no path holds.

The switch must hold a credit for every beat of a packet before it sends the
header. A switch that starts a packet short of credits waits inside it for
credits of that path. When earlier beats of the path were dropped, those credits
never return, and the port stalls for both tunnels.

-------------------
6 Bandwidth manager
-------------------

6.1 Formulas
~~~~~~~~~~~~

Bandwidth is counted in units of 10 Mb/s. The manager computes the quantities
below for each tunnel n.

================  ===============================================================
quantity          value
================  ===============================================================
link              0 while la_up is 0, else 1,000 x (1 + la_gen) x (1 + la_width)
available A       max(0, link - BW_RESERVED)
request R_n       TUNn_BW_REQ while tunnel n is enabled, else 0
estimate E_n      R_n if R_0 + R_1 <= A, else floor(A x R_n / (R_0 + R_1))
credit limit L_n  min(512, 32 + floor(E_n / 8)) while tunnel n is enabled, else 0
pacing limit P_n  min(64, ceil(E_n x 64 / 2,592))
================  ===============================================================

The link bandwidth of each lane state is listed below.

======  ========  ==========  ===============
la_gen  la_width  lane state  link
======  ========  ==========  ===============
0       0         Gen2 x1     1,000 (10 Gb/s)
0       1         Gen2 x2     2,000 (20 Gb/s)
1       0         Gen3 x1     2,000 (20 Gb/s)
1       1         Gen3 x2     4,000 (40 Gb/s)
======  ========  ==========  ===============

When the requests exceed A, the link is shared in proportion to them, and
rounding down keeps E_0 + E_1 within A.

6.2 Recomputation and updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A recomputation starts when core reset is released, when la_gen, la_width or
la_up changes, and on any write to CTRL, TUN0_BW_REQ, TUN1_BW_REQ or
BW_RESERVED. A trigger during a recomputation restarts it, and the results
follow the latest inputs. A trigger on the completion edge discards that result
and restarts as well. The manager computes with one adder step per cycle and
must finish within 64 core cycles. It takes 35 core cycles from the last
trigger, and LINK_STATUS.BUSY is 1 meanwhile.

On completion E, L and P are updated together. The credit unit uses the new L
from the next edge. P reaches the re-pacer through a toggle handshake, which
toggles only when P differs from the value last offered. The re-pacer takes it
as dp_bam interface, section 4.2 describes.

6.3 Credit limit and pacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry holds 128 bits, and a tunnel with estimate E drains E x 10 Mb/s, that
is E / 12,800 entries per core cycle. The variable part of the credit limit, E /
8 entries, therefore holds 1.6 us of the tunnel's stream at any estimate. The
fixed 32 entries cover one packet of 17 entries plus about 15 entries in flight
around the credit loop at one beat per cycle. A tunnel can use at most 2,592,
one 64-bit word per 405 MHz cycle, which gives L = 356 and leaves 156 entries of
the buffer unused. The cap of 512 is reached only for an estimate of 3,840 or
more.

The pacing limit is the number of data words in a TU of 64. A word per cycle at
405 MHz is 2,592, so E x 64 / 2,592 is the share of word slots that the estimate
needs. It is rounded up so that pacing does not fall below the estimate.

-----------
7 Lane drop
-----------

A lane drop from Gen3 x2 to x1 halves the link while both tunnels stream. The
example below has both tunnels enabled, each requesting 1,296 (12.96 Gb/s), and
no reserved bandwidth.

==========  =======  =======
quantity    Gen3 x2  Gen3 x1
==========  =======  =======
link and A  4,000    2,000
E_0, E_1    1,296    1,000
L_0, L_1    194      157
P_0, P_1    32       25
==========  =======  =======

The drop proceeds as listed below, from the core_clk edge t on which la_width is
first sampled at 0.

====  ================  ==================================================================
step  when              what happens
====  ================  ==================================================================
1     edge t            la_width sampled at 0 in the ungated group

2     by t + 2          the change opens the manager gate, starts a recomputation and sets
                        BUSY and IRQ_STATUS.LANE

3     35 cycles         the manager computes E, L and P for the new state. A further
                        change restarts it.

4     completion        E, L and P update together, BUSY falls, the pacing handshake
                        starts

5     next edge         the credit unit uses L = 157. With O = 194 the next 37 reads of
                        the tunnel are withheld, and returns resume one for one when O
                        reaches 157.

6     next TU boundary  the re-pacer takes P = 25, TUNn_LIMITS shows it and the handshake
                        completes. This is at most 64 words after step 4.

7     steps 1 to 6      the re-pacer still sends 32 data words per TU while the narrower
                        link delivers about 25. The buffer absorbs the difference, a few
                        entries per TU. If it runs empty, a fill word takes the data
                        word's place once the link FIFO is down to its reserve, and an
                        underrun is counted.
====  ================  ==================================================================

Data words leave the buffer once and in order throughout. The credit limit falls
at once without revoking a credit. The pacing changes only at a TU boundary, and
the link sees whole TUs. No symbol is dropped or repeated.

--------
8 Clocks
--------

The clocks of mode func are listed below. Setup uncertainty is 3% of the period
and hold uncertainty 8 ps. In mode shift all clocks run at 100 MHz with 300 ps
setup and 8 ps hold uncertainty.

========  ===========================  ================  ========  =======  ====
clock     source                       pin               period    setup    hold
========  ===========================  ================  ========  =======  ====
core_clk  router PLL                   west, middle      1.000 ns  30 ps    8 ps
dp0_clk   DP OUT 0 PHY, 81 to 405 MHz  east, north half  2.469 ns  74.1 ps  8 ps
dp1_clk   DP OUT 1 PHY, 81 to 405 MHz  east, south half  2.469 ns  74.1 ps  8 ps
hclk      fabric, 250 MHz              north, west part  4.000 ns  120 ps   8 ps
========  ===========================  ================  ========  =======  ====

The link clocks are timed at 405 MHz, the fastest link rate. core_clk is
synchronous to the switch and the lane adapter. The other clocks are
asynchronous to core_clk and to each other, and no path joins dp0_clk and
dp1_clk. The crossings are listed below.

===========================  =================  =================  ==============================================
signal                       from               to                 method
===========================  =================  =================  ==============================================
link FIFO pointers           core_clk, dpN_clk  dpN_clk, core_clk  Gray code through bam_sync

AHB request and acknowledge  hclk, core_clk     core_clk, hclk     toggles through bam_sync. Address, write flag
                                                                   and write data are held under the request,
                                                                   read data and ERROR under the acknowledge.

AHB link ready and its echo  hclk, core_clk     core_clk, hclk     level through bam_sync. The core's
                                                                   synchronized flop is sent back through
                                                                   bam_sync as the echo.

interrupt                    core_clk           hclk               bam_sync on the OR of enabled status bits,
                                                                   then an hclk flop that drives ahb_irq

resets                                                             section 9.1
===========================  =================  =================  ==============================================

Each crossing is constrained by a maximum delay that ignores clock latency and
is excluded from hold, with its reason written in the constraints.

An access crosses as a toggle handshake. The AHB side sends a request only while
the link is open and its request toggle equals the synchronized acknowledge, and
it changes the fields on the edge that flips the toggle. The core takes a
request when the toggle differs from its acknowledge, the synchronized link
ready is 1 and its sampled core reset is 0. It answers by setting the
acknowledge equal to the toggle. A W1C write is answered only after every
region has taken its clear.

---------------------------
9 Resets and regional gates
---------------------------

9.1 Resets
~~~~~~~~~~

Every flop outside bam_reset_sync has a synchronous reset, because the ASAP7
scan flops have no asynchronous reset pin. A reset that clears a whole domain
asserts at once at its reset synchronizer and is released after two edges of the
domain's clock. A reset that must leave running logic intact reaches that logic
only through a plain two-flop synchronizer (bam_sync) without asynchronous pins,
and only the synchronizer's output drives synchronous resets, stalls and gate
enables. This keeps an asynchronous edge away from the D pins of flops that go
on running, where it could land inside their setup window and be taken by some
flops and not by others. The resulting structure is listed below.

==========  ========  =======================  ===================================================
reset       into      synchronizer             acts on
==========  ========  =======================  ===================================================
core_rst_n  core_clk  bam_reset_sync           all core_clk flops

core_rst_n  dpN_clk   bam_reset_sync           read side of link FIFO N

dpN_rst_n   dpN_clk   bam_reset_sync           read side of link FIFO N

dpN_rst_n   core_clk  bam_sync                 write side of link FIFO N, re-pacer N, tunnelN gate
                                               enable

hresetn     hclk      none, synchronous input  bam_ahb

hresetn     core_clk  bam_sync                 manager gate enable
==========  ========  =======================  ===================================================

Each link clock thus has two bam_reset_sync, one on dpN_rst_n and one on
core_rst_n, and their outputs are combined after synchronization. No reset of
the core reaches hclk. The core side of the AHB handshake follows the link
state that bam_ahb sends, as section 10.3 describes. In mode shift scan_mode
bypasses the reset synchronizers.

9.2 Regional gates
~~~~~~~~~~~~~~~~~~

core_clk reaches four regions, each through one bam_clock_gate
(ICGx2_ASAP7_75t_R) at a tap of the trunk. The test enable of each gate is
scan_en, which opens all gates during shift. A gate is open while any of the
terms listed below holds.

=======  =======================  ==============================================================
region   units                    gate is open while
=======  =======================  ==============================================================
ingress  bam_ingress, bam_credit  core reset, a beat at the switch port (sw_rx_valid, from
                                  release 1.1), either tunnel enabled, credits outstanding on
                                  either path, a credit return or credit beat pending, or an IRQ
                                  clear pending for the region

tunnelN  bam_buffer N,            core reset, synchronized dpN reset, the header register
         bam_repacer N, write     holding the first beat of an accepted packet for tunnel N
         side of bam_link_fifo N  (wake), a packet for tunnel N open, the write register or an
                                  SRAM write pending, buffer not empty, re-pacer streaming, a
                                  pacing update handshake incomplete, or an IRQ clear pending
                                  for the region

manager  bam_bwmgr, bam_regs      core reset, synchronized hresetn, an AHB request not yet
                                  acknowledged, a lane-state change, a recomputation in
                                  progress, an update handshake incomplete, or an IRQ clear
                                  pending for the region
=======  =======================  ==============================================================

The core reset term holds every gate open for one more edge after the reset
ends.

Every beat taken at the switch port is stored or counted, in every state of
the gate. sw_rx_valid opens the ingress gate for the edge that takes the beat
into the input register (C0). The input register then holds the gate open
for the edge that loads the header register (C1), the header register for
the edge that loads the drop and lost-beat events, and those events for the
edge that updates DROP_PACKETS, LOST_BEATS and IRQ_STATUS.DROP. The table
below gives the edges, counted from the edge t that takes the beat.

======  =====================  ==========================================
edge    gate held open by      register loaded
======  =====================  ==========================================
t       sw_rx_valid            input register
t + 1   input_valid            header register
t + 2   header_valid           drop and lost-beat events
t + 3   drop or lost event     DROP_PACKETS, LOST_BEATS, IRQ_STATUS.DROP
======  =====================  ==========================================

Release 1.0 had no sw_rx_valid term. Under the credit rule the switch sends a
beat only while a tunnel is enabled or credits are outstanding, and both hold
the gate open, but a beat sent against that rule could meet a closed gate and
was then neither taken nor counted. Release 1.1 adds the term as an ECO on the
routed design of release 1.0 (section 16). Its timing budget is derived in
section 12.3.

bam_clock_ctrl stays on the trunk with the reset and request synchronizers, the
lane-state sampling and the gate-enable logic. This ungated group must hold
under 15% of the core_clk flops, leaving at least 85% behind a regional gate.

The wake is the tightest enable. The hop-ID compare, the HEC-good bit and the
path-open test of the header register open the gate of the tunnel for the edge
that loads the write register (C2). Its timing budget is derived in section
12.3. Because the re-pacer's idle timer restarts on each wake and each write,
the gate stays open until the stream has ended after 256 idle cycles.

Event counters and their interrupt status bits sit in the region that produces
the events. DROP_PACKETS, LOST_BEATS and DROP are in ingress, TUNn_UNDERRUNS and
UNDERRUNn in tunnelN, and LANE in manager. No event then depends on another
region's clock. bam_regs reads them directly, because the flops of a closed
region hold still on the same clock. The only writes into another region are IRQ
status clears. Each is held as a pending level, which keeps the target region's
gate open until the region answers with a one-cycle done pulse.

----------------------------------
10 Reset of one clock domain alone
----------------------------------

Each reset can assert and release alone, at any time and in mid-traffic. The
widths and release rules are given in dp_bam integration notes, section 2, and
the outcomes of port accesses during and after each reset in dp_bam interface,
section 7.

10.1 Core reset
~~~~~~~~~~~~~~~

A core reset returns all core_clk flops to their reset values. Both buffers are
emptied, O is cleared on both paths, no tunnel is enabled and the registers take
their reset values. Both link FIFOs are held in reset on both sides, and
dp0_tx_valid and dp1_tx_valid fall. The switch shares core_rst_n and clears its
credit counts. Beats on sw_rx are ignored until the internal reset ends, two to
three core_clk cycles after core_rst_n rises, and the bandwidth manager then
recomputes once.

The AHB side keeps running through a core reset, and the link between the two
sides stays up. A transfer answered ERROR has no effect, no request held across
the reset runs after it, and no stale acknowledge completes a later transfer.

The core samples its reset once, into one flop, so that each request gets one
decision even when the reset asserts between two edges. While that flop is set
the core performs nothing and answers each request at once with ERROR, by
letting the acknowledge follow the request toggle. Neither toggle is forced to a
constant, so the two agree when the reset ends. A request is answered OKAY if
and only if the core completes it out of reset, and the outcome is decided at
the core_clk edge that answers it. A request taken just before the reset is
answered ERROR, and a write answered OKAY just before it is cleared by the
reset. The first transfer after the release is served.

10.2 Link reset (dpN_rst_n)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dpN reset acts on the link output of tunnel N only. The buffer, the credits
and the registers go on working.

- The dpN_clk side of link FIFO N enters reset through its reset synchronizer,
  and dpN_tx_valid is 0 from the first dpN_clk edge after dpN_rst_n falls.
  dpN_tx_data and dpN_tx_k are cleared.
- The core side of the FIFO enters reset when the synchronized copy of dpN_rst_n
  reaches the core, two to three core_clk cycles later. The words then held in
  the FIFO are discarded, and the FIFO reads full while its write side is in
  reset.
- On that same edge re-pacer N stops, and the FIFO write is held low. A word
  counts as taken by the FIFO only on an edge where it is written, the FIFO is
  not full and the synchronized reset is low. The word not taken is kept, with
  the rest of its entry. The TU count, the idle timer and underrun counting stop
  while the re-pacer is stopped.
- No SRAM read is issued while the re-pacer is stopped, so no credit is freed.
  The switch may go on sending for tunnel N, and buffer N stores the beats
  against the credits that the switch holds.
- After release the re-pacer starts the next TU with the kept word at position
  0, followed by the next words of buffer N in order. If that TU has D = 0, the
  word waits for the next TU. The kept word is the first word of the restarted
  stream, so the FIFO reserve applies from the word after it. Settings that wait for a TU boundary apply from
  this TU.
- The tunnelN gate is open while the synchronized dpN reset is asserted, and the
  write side of the FIFO resets even when the tunnel was idle.

The link therefore loses the words that were in the FIFO and repeats none.

10.3 AHB reset (hresetn)
~~~~~~~~~~~~~~~~~~~~~~~~

bam_ahb takes hresetn directly as a synchronous reset, because the fabric
asserts and releases it synchronously to hclk. ahb_link_ready falls at once, and
the request toggle and its fields are not reset. The core sees the link down
within about 3 core_clk cycles. From then it takes no new request and holds its
acknowledge at 0 once idle, and an access that it had already taken runs to its
end and is done whole. The registers in core_clk keep their values, and the
manager gate is open while the synchronized hresetn is asserted.

The AHB side trusts the echo and the acknowledge only after 5 hclk edges with
the link down. Once both read 0 it clears its toggle and fields, and it raises
ahb_link_ready one edge later, so the cleared toggle reaches the core first. The
link opens when the echo reads 1. A transfer accepted in the first hclk cycle
after release is held with wait states until then and served. The sequence
assumes a core_clk period of at most half the hclk period.

------------
11 Floorplan
------------

11.1 Outline
~~~~~~~~~~~~

The core is a rectangle of 1.4:1 with its long sides north and south, sized for
a starting utilization of 54% (standard cells, tap cells and macros over the
core area). For a cell area C and the macro area M of 5,618 um2, the core area
is (C + M) / 0.54, its width sqrt(1.4 x area) and its height the width divided
by 1.4. The height is rounded to whole 0.27 um rows and the width to the 0.054
um site.

Until RTL freeze the outline was recomputed from each synthesis, after DEPTH was
set and with the area of the SDFH scan flops that replace the plain flops. At
RTL freeze it is fixed. The two macro rows are 42.0 um tall, flush with the
north and south core edges, and the center band between them takes the rest of
the height. The first column is the first estimate, the second the estimate
for DEPTH 32 with scan flops, and the last the frozen outline, computed by the
floorplan script from the frozen scan netlist (DEPTH 32) and read from its
report.

========================  ==============  ==============  =================
item                      first estimate  DEPTH 32, scan  frozen
========================  ==============  ==============  =================
cell area (um2)           6,500           8,200           5,310 + 116 taps
macro area (um2)          5,618           5,618           5,618
core area (um2)           22,440          25,590          20,451
core width x height (um)  177.3 x 126.6   189.3 x 135.2   169.074 x 120.960
die width x height (um)   -               -               171.234 x 123.120
die area (um2)            -               -               21,082
center band height (um)   42.6            51.2            36.96
utilization               54%             54%             54.00%
========================  ==============  ==============  =================

The die adds a 1.08 um margin on each side of the core. The scan netlist came
out smaller than the DEPTH 32 estimate.

11.1.1 RTL freeze
^^^^^^^^^^^^^^^^^

The RTL is frozen at commit 346f8a3 with DEPTH 32 (bam_link_fifo, 32 words per
tunnel): the first full pass to a routed GDS and the whole sign-off run in both
modes called for no further RTL change. From freeze on, an RTL change needs a
reason from a report, a review finding or a failing test, and the outline above
stands unless such a change moves the scan netlist's area.

11.2 Regions
~~~~~~~~~~~~

The data flows from west to east. The ingress logic and the credit unit sit in
the west strip beside the switch pins, and the manager, the registers and
bam_ahb in the north-west corner under the AHB pins. Tunnel 0's four macros form
a row flush with the north edge and tunnel 1's a mirrored row flush with the
south edge, both between x = 50 and 160 um. The center band between the rows
holds the re-pacers and the link FIFOs, and the FIFO outputs run to their pins
on the east edge. The regional gates stand at their trunk taps (section 12.1).
Signals are routed on M1 to M7.

Placement has no region constraint. The placed design of run 9 differs from the
first plan of this section in the ways listed below, each with its cause.

======================  ============================  ==============================  ===================================
item                    first plan                    as placed                       cause
======================  ============================  ==============================  ===================================
link FIFOs              tunnel 0 north of the trunk,  FIFO 0 in the west half of the  half the band (18.5 x 122 um) cannot
                        tunnel 1 south of it          band, FIFO 1 in the east half   hold a FIFO (1,540 um2) at the 0.62
                                                                                      placement density

FIFO read sides         at the east edge beside       FIFO 0's 96 um from its pins,   the read multiplexer takes all
                        their pins                    FIFO 1's 30 um                  2,304 storage flops of its FIFO

header-flag arrays      with their buffer             in the west strip beside the    the strip has room, and the arrays
                                                      ingress, which writes them      join the buffer by a few signals

bam_clock_ctrl          near the core_clk pin         gates at their taps, each       a synchronizer follows its source
                                                      synchronizer by its source
======================  ============================  ==============================  ===================================

The longer outputs of FIFO 0 take 7.7 mm of routed wire, against 2.6 mm for FIFO
1, about 3.5% of the 218 mm routed in all, and the dp0 outputs keep over 1 ns of
setup slack. Guides that hold each FIFO to its half of the band and an east
strip were tried in run 10. They split the band as first planned, but cost 105
ps of setup slack at placement and 26 ps after routing, 12% more wire and 320
more hold buffers, and they did not bring the read sides nearer their pins. The
flow therefore places without guides.

11.3 Macro rows
~~~~~~~~~~~~~~~

In each row the even and odd macros of one half face each other across a channel
of 10 um, which holds that half's write register, read register and read
multiplexer. The pins of both macros face the channel, and their clock and
control pins face the center band. The halves are 18.8 um apart in the frozen outline, and the tunnel
taps of the trunk pass through that gap. The placement is listed below, with x
the west edge of each macro in um from the core's west edge, as placed in the
frozen outline.

===============  ======  ===============  ===========
row              x       macro            orientation
===============  ======  ===============  ===========
north, tunnel 0  47.36   even, low half   S
north, tunnel 0  74.07   odd, low half    FS
north, tunnel 0  109.58  even, high half  S
north, tunnel 0  136.29  odd, high half   FS
south, tunnel 1  47.36   even, low half   FN
south, tunnel 1  74.07   odd, low half    N
south, tunnel 1  109.58  even, high half  FN
south, tunnel 1  136.29  odd, high half   N
===============  ======  ===============  ===========

The north row is the south row mirrored about x. The scripts find the macros by
query and place them from these rules.

-----------------------------------
12 Clock trunk and insertion budget
-----------------------------------

12.1 Trunk and taps
~~~~~~~~~~~~~~~~~~~

The trunk runs from the core_clk pin east along the center line on M6 and M7,
with placed buffers. The ingress tap is near x = 20 um, the manager tap branches
north near x = 25 um, and the two tunnel taps branch north and south near x =
105 um, between the macro halves. Each tap carries the gate of its region. Below
each gate the tree builder balances the flops and macro clock pins of the
region.

12.2 Insertion window
~~~~~~~~~~~~~~~~~~~~~

The core_clk targets are listed below.

========================================  ==============
segment                                   target
========================================  ==============
core_clk pin to each regional gate        at most 150 ps
core_clk pin to flop and SRAM clock pins  280 to 350 ps
skew within each clock                    at most 80 ps
core_clk flops behind a regional gate     at least 85%
========================================  ==============

The switch and the lane adapter are balanced to the block's insertion delay.
Every core_clk sink, gated or not, must therefore land in the 280 to 350 ps
window. The window is 70 ps wide and so keeps the skew inside 80 ps by itself.
With the gate at up to 150 ps, the tree below a gate has 130 to 200 ps, enough
to buffer the longest branch, from a tunnel tap near x = 105 um to a macro near
x = 50 or 160 um. The tree builder delays the ungated flops into the same
window.

Every sink is kept 15 ps inside both ends of the window, at 295 to 335 ps, so
that a later change of the tree or its wires does not move a branch out of it.
The flops are balanced to 315 ps and the macros to 303 ps, 12 ps earlier, and
the registers that drive the macros stay with the flops, as section 12.4
derives. The insertion that each run reaches is given in the clock report of
the routed design at SS, with the margin of every figure.

12.3 Gate enable budget
~~~~~~~~~~~~~~~~~~~~~~~

The wake enable is launched by the header register near 315 ps and captured by
the tunnel gate at up to 150 ps in the next cycle. Its budget is derived below.
Clock-to-Q and the enable setup of the gate are read from the SS library at a
typical slew and load.

===================================================  =========
item                                                 ps
===================================================  =========
next core_clk edge at the gate (1,000 + 150)         1,150
launch clock at the header register                  -315
5% OCV, launch late and capture early                -23
clock-to-Q of the header register                    -85
enable setup of the ICG                              -60
setup uncertainty                                    -30
left for the compare, the enable logic and the wire  about 635
===================================================  =========

The budget assumes that the clock arrives at the gate near its 150 ps limit. A
gate clocked earlier takes the difference from the enable, and the trunk should
therefore not place the gates much earlier than that limit. The other enables
come from bam_clock_ctrl and have the same budget. In mode shift scan_en opens
all gates and the 10 ns period leaves the enables ample time.

The beat-valid term of the ingress gate (release 1.1, section 9.2) starts at
the switch port and has a budget of its own. The switch's clock is balanced to
the mean flop insertion, so the port is launched late at the arrival of the
register that the port budget refers to, while the ingress gate's clock arrives
early, at the trunk's west stop. The enable therefore loses the trunk's
downstream latency. The table below derives its budget at SS in mode func from
the figures of release 1.0 (run 12), before the ECO, and gives the figures
measured after it (run 14, extracted wires) beside them.

=======================================================  ===========  =========
item                                                     budget (ps)  run 14
=======================================================  ===========  =========
next core_clk edge at the ingress gate (1,000 + 44.6)    1,044.6      1,044.5
launch at the reference register, late                   -343.3       -343.1
input delay of the switch port                           -450.0       -450.0
setup uncertainty                                        -30.0        -30.0
enable setup of the ICGx4 (SS library, typical slew)     -45.0        -45.5
left for the port, its input buffer, the wire and the    175.8        175.9
enable logic
port, input buffer, wire and OR gate                                  -62.1
slack                                                                 +113.8
=======================================================  ===========  =========

The budget closes with the gate where it stands, so the term needs no flop on
the trunk side. The ECO puts its OR gate beside the gate and leaves the input
buffer at the west edge, 50 um away. In mode shift the switch port is held
still and bounded by the 10,000 ps maximum delay of the shift constraints,
which leaves 9,964 ps after the enable setup. Run 14 measured +9,892.4 ps
there, and a hold slack of +171.0 ps at FF in mode func. The term
becomes the worst setup path of the block, 52.5 ps below release 1.0's
+166.3 ps.

12.4 SRAM hold and read
~~~~~~~~~~~~~~~~~~~~~~~

The macro inputs need 55 ps of hold with the derate on their typical-only view,
at all corners, so the macros are clocked ahead of the registers that drive
them. The hold check at SS is derived below for the macros at 303 ps and the
registers at 315 ps. The data delay is the fastest clock-to-Q and wire of the
routed SRAM input paths, measured on the routed design of run 6 with its hold
buffers left out. The figures are estimates.

=====================================  ===
item                                   ps
=====================================  ===
register clock, 315 less 5% OCV        299
clock-to-Q and wire, fastest           +93
data arrival                           392
macro clock, 303 plus 5% OCV           318
hold, derated                          +55
hold uncertainty                       +8
required                               381
slack                                  +11
=====================================  ===

For a gap g between the register clock and the macro clock, the slack at SS
grows by 0.95 g and shrinks by 0.10 times the macro insertion, so a gap of 12
ps is enough there. At FF the clocks arrive at about 0.56 times their SS
insertion while the macro's hold stays at 55 ps, and the fastest data delay is
46 ps. The same sum then needs a gap of about 65 ps at SS insertion, or 44 ps
with the clock reconvergence pessimism removed. The window with its 15 ps
margins leaves 40 ps between its ends, less the spread of each branch, so no
choice of insertion meets the FF check by skew alone. The FF hold of the SRAM
inputs is therefore met by hold buffers in the macro channels, and the layout
flow reports it on every SRAM input pin after the tree.

Clocking the input registers later than the other flops would shorten those
buffer chains by at most about 20 ps, and every path from a normally clocked
flop into a late register would then need hold buffers of its own (67 in run
6). The input registers therefore stay with the flops, and the macros take the
12 ps gap.

The read takes 240 ps derated and has a full cycle to the read register. Data
launched at 318 ps is at the macro output at 558 ps, and a read register clocked
as early as 295 ps (280 ps with OCV) captures at 1,280 ps. After the 30 ps
uncertainty about 690 ps remain for the register's setup, the read multiplexer
and the wire. The write into the macros has the opposite skew and a similar
margin.

12.5 Balance offsets
~~~~~~~~~~~~~~~~~~~~

The trees are built and balanced on placement-estimated wires, and the layout
flow's timer then reads every branch later than sign-off's timer reads the
routed and extracted design. The balance therefore aims each branch at its
target plus an offset, the estimate less the routed insertion of that branch.
The offsets are listed below. They were read from run 6's tree, where every
pin of the core_clk network was timed on the estimate, on the router's
extraction and on sign-off's extraction.

===============================  ======
branch                           offset
===============================  ======
ingress flops                    9
manager flops                    8
ungated flops                    12
tunnel flops                     14
SRAM clock pins                  13
dp0_clk, dp1_clk and hclk        7
===============================  ======

The router's timer and sign-off's agree on the routed wires within 3 ps per
branch. The offset lies between the estimate and the routed wires, and it sits
mostly in the cells, not the wires: the estimate loads each trunk, gate, pad and
tree cell more heavily than its routed wire does, which adds 1 to 4 ps per
stage. The offset thus grows with the number of stages in a branch. Balancing on
global-route parasitics instead was tried on run 6's tree and brought the gap
from 8 to 15 ps down to 7 to 10 ps only, because the cell part remains, so the
flow keeps the placement estimate and these offsets.

Runs 5 to 8 used a tunnel offset of 35 ps. Most of that came from the order of
the balance, not from the wires. The SRAM branches share the gate output with
the tunnel trees and were padded after them, which took load off the gate and
moved the tunnel flops by about 20 ps after they had been balanced. The tunnel
flops then read 300.9 and 306.7 ps against a target of 310 ps. The flow now pads
the SRAM branches first, balances the flops and tops the SRAM branches up with
pads below the first one, which leaves the gate's load alone. With the offsets
above, the routed means came within 5 ps of their targets in run 9.

When the trunk, a tree's depth, the pads or a gate's load change, the offsets
must be read again: the routed clock report is compared with the layout flow's
latency report of the tree stage, branch by branch, and the new offsets go into
the flow settings before the next run.

-------------
13 Power grid
-------------

The M1 follow-pin rails are strapped on M2, M5 and M6, and a mesh on M8 and M9
carries the supply over the block. The supply pins are the M9 straps. Static IR
drop must stay within 3% per rail, 18.9 mV of the 0.63 V supply for VDD and VSS
each. Since the block is one level, the whole 3% applies to its own grid,
measured from its M9 straps.

The drop is judged at the power of the sustained workload, which sign-off
computes at TT from the activity of every pin. The power of each SRAM macro has
two parts there. One comes from the macro's Liberty view, which is typical only.
It gives the clock pin an internal energy of 1.345 pJ for each rising and each
falling edge, and the address, write data and enable pins 0.013 pJ for each
transition. It also gives each macro a leakage of 128.9 uW. The other part is
assumed. The [power] macro_mw setting of the specification's limits adds 1.2 mW
for each macro, the active power that the requirements assume for an SRAM. Both
parts, and every power and IR-drop figure that includes them, are estimates.

The estimate for the grid was 30 to 40 mW over about 0.022 mm2, about 64 mA at
40 mW, with 9.6 mW (15 mA) for the eight SRAMs, drawn along the north and south
edges. That estimate counted the assumed part of the SRAM power alone. In run 15
(release 1.1, configuration dp_bam_eco) the block drew 42.5 mW at TT, of which
the eight macros took 29.1 mW, 19.5 mW from their Liberty view at the workload's
activity and 9.6 mW assumed. The drop was then 1.14% on VSS and 0.95% on VDD.
dp_bam integration notes, section 10 gives the power by part and group.

-------
14 Scan
-------

The flow replaces the flops by SDFH scan flops after the floorplan and stitches
the chains by region and location after the first global placement. A chain
holds the flops of one clock only, at most about 1,500 of them, and does not end
on the first stage of a synchronizer. The core_clk chains also keep to the
regions of section 9.2, so that a shift hop runs between flops of one balanced
tree and needs no hold buffer for the skew between trees. The chains are listed
below.

======  ========  ========================================================
chain   clock     contents
======  ========  ========================================================
0       core_clk  ingress, manager and ungated flops, in that order
1 to 3  core_clk  tunnel 0 flops, in three strips from west to east
4 to 6  core_clk  tunnel 1 flops, in three strips from west to east
7       dp0_clk   read side of link FIFO 0
8       dp1_clk   read side of link FIFO 1
9       hclk      bam_ahb
======  ========  ========================================================

The seven core_clk chains take up to about 10,500 flops. The frozen design has
8,269, with 847 in chain 0 and 1,236 or 1,237 in each tunnel chain. In mode
shift scan_en and scan_mode are 1 and all clocks run at 100 MHz in phase.
Because each chain holds one clock and scan_en deselects every functional
input, no shift path crosses between clocks, and the functional crossings get
no hold check in this mode, as in mode func. Loading a chain of 1,500
flops takes 15 us. scan_en is the test enable of all clock gates and gets a
buffer tree. scan_mode bypasses the reset synchronizers and gates scan_out,
which is therefore constant in mode func. The RTL drives scan_out to 0 and the
flow connects the chains to it. The scan ports are budgeted at 40% of the shift
period against each chain's clock.

---------------
15 Verification
---------------

15.1 Testbench
~~~~~~~~~~~~~~

The specification and a Python reference model come before the RTL. The
self-checking top-level testbench is written from this specification and dp_bam
interface by someone other than the RTL's author. It runs in Verilator with a
watchdog, and its runs are listed below. The review cases named in the last
column are those of dp_bam design review.

Two link-reset checks hold in every run. The data words lost across a link
reset may not exceed what the link FIFO can hold, the DEPTH of 32 words that
follow the last word presented, counting only their data slots when one D is in
force (section 10.2). No credit beat may carry a tunnel's path from the tenth
core edge after its dpN_rst_n falls until the release, since the core takes the
reset within three edges and a credit follows its read within five cycles. A
beat of a raised limit or an enable is left to the credit checks.

=================  ==================================================================  ==================
run                checks                                                              covers
=================  ==================================================================  ==================
workload           both tunnels at 405 MHz, sustained. Prints FIGURE link_words_pct    throughput
                   (goal 100) and gives the activity for power.

lane_drop          Gen3 x2 to x1 with both tunnels streaming. Data words in order      R3, exit criterion
                   with none lost or repeated, E, L and P as in section 7, update
                   handshake complete. Also run on the routed netlist.

bank_conflict      back-to-back beats with reads on the same bank, each entry read     section 2.3
                   once and in order

wake               one- and two-beat packets into an idle tunnel with gaps just        R2
                   below, at and above the idle timeout

credits            limits lowered and raised with credits in flight, disable with      R6, S2
                   credits outstanding, path clear and re-enable against a switch
                   that clears only on the clear beat

reset_core         core_rst_n alone in mid-traffic after an odd count of accesses      S5, section 10.1
                   ending in a write, during back-to-back register traffic and beside
                   a dp1 reset, access in the first hclk cycle after it. With the
                   core idle, a lane change during the reset, and beats on edges 2
                   and 4 after core_rst_n rises, of which only the second is taken.
                   A header on edge 3 and its payload beat on edge 4 counted as
                   taken or as ignored. After each of these trials both tunnels are
                   enabled with nothing sent, and no word and no short credit grant
                   may follow. From release 1.1, the settings in use before the
                   reset written again while lane changes hold the first
                   recomputation open, with the hclk edge that releases the reset
                   0.23, 0.48, 0.73 and 0.98 of a core period after a core_clk edge

reset_link         dp0_rst_n and dp1_rst_n alone, in mid-TU at swept phases to         R1, S1, S4
                   core_clk and with the tunnel idle and its gate closed. TUNn_LIMITS
                   and TUNn_CREDITS read in the first hclk cycle after release,
                   TUN0_UNDERRUNS held through a long reset, and dpN_tx_data and
                   dpN_tx_k held at 0 after release until the first word.
                   TUNn_CREDITS read during 48 resets of a streaming tunnel and
                   taken on core edges -2 to 21 after their release, and the
                   occupancy of packets stored during a reset of an idle tunnel.
                   UNDERRUN0 cleared by its W1C write during the long reset with
                   none counted after it, and UNDERRUNn of an idle tunnel kept
                   through a reset or cleared on core edges -6 to 8 of its release

link_first_access  each link reset in a packet's header gap once its buffer has        G4, section 18.4
                   drained, and released 3 to 10 cycles after the first payload beat
                   at four phases to core_clk, 16 trials a tunnel with the other
                   tunnel streaming in half of them. The first core cycle after the
                   link reset then reads a stored entry while a write goes to the
                   other bank. Every word on both links against the model, no more
                   words lost than were undelivered at the reset, no credit beat
                   while the link is stopped, TUNn_LIMITS read at swept times
                   across the release and TUNn_CREDITS 21 to 28 core cycles after
                   it, 21 to 29 at a core period of 0.833 ns

reset_ahb          hresetn alone in mid-traffic with writes in flight and driven       R1, R4
                   during the reset, and with the manager idle. The shortest pulse of
                   4 hclk edges cuts a write, a read and a W1C write at each of 10
                   edges, and again at each of the 14 edges after a release. Each
                   reset edge answers as in reset, a cut write is done whole or not
                   at all and never after the release, the first transfer after each
                   release is served within 14 wait states, and ahb_irq returns
                   within 4 hclk cycles. A write on the first reset edge gets data
                   that the register does not hold. A W1C write of LANE cut at each
                   of 10 edges, in both parities of the request toggle, while a lane
                   change sets LANE again 10 core cycles into the reset

registers          every register and field, ERROR cases, W1C, back-to-back accesses   R3, S3
                   after the manager idles, IRQ clears with the tunnel and ingress
                   gates closed

errors             bad HEC from a HopID bit flip while re-pacer 1 is stopped by a dp1  R3, R5
                   reset, counters and interrupts without register traffic, then read

credit_fault       release 1.1 on. Header and payload beats sent without credit: six   section 9.2
                   with both tunnels disabled and the ingress gate long closed, then
                   one a trial on each edge from t + 12 to t + 24 after the last
                   clear beat, across the edge t + 18 from which neither tunnel is
                   enabled and no credit is outstanding, and the other kind of beat
                   again from t + 14 to t + 21. The sweep is run for the disable of
                   tunnel 0, of tunnel 1 and of both, with the other tunnel idle,
                   and for each tunnel again with the other enabled and streaming
                   back to back across the disable and the guard, up to the edge
                   before the beat and from the edge after it. DROP_PACKETS,
                   LOST_BEATS and IRQ_STATUS as dp_bam
                   interface, section 2.1 gives them, no credit beat on the swept
                   path, and every word of the streaming tunnel in order
=================  ==================================================================  ==================

The bench takes the core period from the period of core_clk that the sign-off
passes to every run, so that each run means the same at 1.0 ns and at the
0.833 ns of the 1.2 GHz grade. Every wait, window, sweep and bound of the
bench that counts core cycles is written in core periods, and every phase
within a core cycle as a fraction of the core period. Waits in hclk or link
clock time, such as AHB transfers and link resets that need not outlast a core
timer, and waits that only let traffic flow are written in ns. The hclk edges
keep one phase to core_clk only where the hclk period is a multiple of the
core period, so reset_core stretches one hclk low phase to place the edge that
releases the core reset, and the later edges move on from it. The register
reads of link_first_access start on hclk edges, and their start is swept over
one hclk period in ns. reset_link instead places each link release against the
core_clk edge that will take its register access, the fourth after the first
core edge that follows the AHB side's request, so that its reads and W1C
writes land on the named core edges at either period.

15.2 Model checks
~~~~~~~~~~~~~~~~~

The credit loop is model-checked in Murphi by two models, and make model runs
them outside CI. Each model is cut to the smallest size at which requests collide, 4
entries standing for 512 and limits of 2 to 4 standing for 32 to 512. Both pass,
with the results listed below.

===============  =========  ===========  ======================================================
model            states     run time     scope
===============  =========  ===========  ======================================================
credit_messages  3,946,686  about 100 s  switch and credit unit as messages, two paths, packets
                                         of up to 2 payload beats, 4 events a run
credit_pipeline  350,936    about 20 s   buffer and credit pipeline of tunnel 0 cycle by cycle,
                                         tunnel 1 as a competitor for the credit beat register
===============  =========  ===========  ======================================================

The message model holds data beats, credit beats, path clears, limit changes,
disables and enables, and its events are register writes, lane changes, bad
headers and core resets. It checks that the credits held by the switch, in
flight and in the buffer stay within the buffer and within the limit at grant
time, that O accounts for every credit and that the credits can settle from
every state. It has no time. The switch's stop window and the ingress pipeline
become time spent in the channels, a buffer read and its credit return are one
step, and one credit slot stands for the beat register and the switch's input
register.

The pipeline model fires one rule per core_clk edge through C0 to C3 and R0 to
R3, with the bank-conflict retry, the round robin and the switch's stop window.
It checks that no entry is lost, repeated or read before it is written, the same
credit bounds, a credit beat within 5 cycles of its read, and that the pipeline
can drain. It leaves out packets, headers, dropped packets and core resets, and
it holds one read slot rather than two.

Neither model holds data values, the HEC, the TU timing of the re-pacer or the
bandwidth manager, which only changes L. Both give each path a HopID of its own,
as the opening rule of section 5.2 ensures, and neither holds HopID writes.
Each model was also run with a rule broken, as listed below, and each variant
fails.

==============  ===============  ================================================  ============================
variant         model            change                                            failing check
==============  ===============  ================================================  ============================
PLAN            credit_messages  no path clear, enable grants the whole limit      credits within the limit
NO_WAIT         credit_messages  enable at once after the clear beat               credits within the limit
KEEP_OPEN       credit_messages  disable leaves the open packet open               credits settle
PARTIAL_START   credit_messages  switch starts a packet short of credits           credits settle
short wait      credit_pipeline  guard one edge shorter                            credits within the limit
occupancy only  credit_pipeline  O on enable from occupancy alone, without the     credits within the limit
                                 read flag in flight
latency 3       credit_pipeline  credit beat bound of 3 cycles                     credit beat within the bound
==============  ===============  ================================================  ============================

15.3 Sign-off and project scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command runs on the one level in both modes at the SS, TT and FF
corners. CI runs the lock, design and bench checks (mutants from the first
passing testbench, coverage from RTL freeze), the flow through global placement,
equivalence of that netlist with the RTL and the early sign-off checks. The
project's scripts measure the rest:

- insertion delay and skew per region at SS, TT and FF, the share of gated
  core_clk flops, and the setup slack of each regional gate's enable in both
  modes
- the SLVT share of cells (at most 35%) and the starting utilization
- the credit-return latency
- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset
- the placed design and flow settings against the floorplan and scan rules
- the hand-off views read back as a top level uses them

Their results are kept in runs/.

15.4 Coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~

With the benches of releases 1.4 and 1.4.1 the runs cover all 668 RTL lines of
every release, with no exclusion, and 312 of 314 branches of release 1.0 and 313 of
release 1.1 and release 1.3. The bench does not reach the scan-mode select of
bam_reset_sync, and in release 1.0 the wait in bam_credit's path clear when
the clear beat cannot be sent in the same cycle. The register access in
progress in bam_regs when the AHB side's link goes down, which the bench of
release 1.0 did not reach, is reached by the shortest hresetn of the reset_ahb
run.

Each release gets a draw of its own, since the text of a changed expression is
part of the draw, and the RTL is the same in release 1.4 as before. The draw
of release 1.0 leaves mutants 5, 8, 11, 90 and 99 as survivors, and those of
releases 1.1 and 1.3 leave 5, 11 and 98, where release 1.0's mutant 99 is
their mutant 98. Mutants 8 and 90 are not in the later draws. Mutant 111 of
release 1.1, the lost core reset of the manager's offered pacing, is caught by
the reset_core run at each of four hclk phases against core_clk, because lane
changes hold the first recomputation after the reset open until the settings
have been written again. The draw of release 1.3 also holds mutant 101, which
the sign-off command proved equivalent in release 1.1's draw and, in release
1.3's, left undecided, as a survivor, in run 21 and proved equivalent in run
23 and run 26. Its proof stops after about a minute, so either outcome can
recur. The survivors above are those of runs 23 and 26, with the benches of
releases 1.4 and 1.4.1.

No port-visible test was found for the survivors below, and each stays listed.
The reasons come from reading the RTL and from simulations of each mutant, on
the RTL of releases 1.0, 1.1 and 1.3, with monitors added to a scratch copy of
the bench, not from a proof. The bench cannot reach inside the block, since the
sign-off design check refuses a bench that does. The logic behind mutants 5,
98 and 101 serves no case at all, which is a finding for a later functional
change: each can be removed or simplified without a change at any port.

======  ==========================================  ==============================================
mutant  change                                      why no port shows it
======  ==========================================  ==============================================
5       sw_crd_valid left out of the credit unit's  The logic serves no case. sw_crd_valid is set
        term of the ingress gate enable             only on an edge where a path sends from its
                                                    open or clear state, and the path is then
                                                    still open or in its guard, so the path busy
                                                    term holds the gate open for the edge that
                                                    clears sw_crd_valid. A core reset clears both.
                                                    A monitor in every run saw sw_crd_valid at 1 on
                                                    21,287 edges in release 1.0 and 22,058 in
                                                    releases 1.1 and 1.3, never without another
                                                    term of the credit unit.

8       the ingress open flag held at 1 in the      Release 1.0 only. The ingress gate no longer
        ingress gate enable                         closes, which changes only power. In release
                                                    1.0 it showed on beats sent without credit
                                                    while both tunnels were disabled, whose outcome
                                                    was left open. From release 1.1 sw_rx_valid
                                                    opens the gate for every beat, so those beats
                                                    are counted with the gate open or not. Applied
                                                    by hand to the release 1.1 RTL, it passed all
                                                    eleven runs of release 1.1's bench.

90      the ingress open flag inverted in the       Release 1.0 only. As for mutant 8. While a
        ingress gate enable                         packet is open the tunnel-enable terms, or the
                                                    credit unit's term in the cycle after a
                                                    disable, hold the gate open. Applied by hand to
                                                    the release 1.1 RTL, it passed all eleven runs
                                                    of release 1.1's bench.

11      write enable of tunnel 1's odd high macro   The macro model returns the old row in a write
        held at 1                                   cycle, and every entry is read exactly once, so
                                                    the row that is overwritten as it is read is
                                                    never read again. Over all runs 5,824 odd-bank
                                                    reads of tunnel 1 became writes in release 1.0
                                                    and 6,070 in releases 1.1 and 1.3, and none of
                                                    those rows was read before a real write. With
                                                    a scratch macro model that returns the written
                                                    data in a write cycle, the mutant fails every
                                                    run but credit_fault, and the design passes
                                                    with either model.

98      the AHB side's link-down settle window      The logic serves no case at the stated clocks
        held true (release 1.0's 99)                and widths. The echo reads 0 only after the
                                                    core has seen the link down, from when the core
                                                    takes no request, and its acknowledge can rise
                                                    only after ahb_link_ready rises again. While
                                                    the link is still opening the echo can also
                                                    read 0, but no request has been issued, so the
                                                    toggle and the acknowledge are both 0. In the
                                                    reset_ahb run the window alone held the link
                                                    clear on 117 edges after a release, each time
                                                    with the core idle. Only timing changes: the
                                                    first transfer after a release takes 10 wait
                                                    states instead of 10 to 12, within the 14 that
                                                    dp_bam interface, section 7 allows, and a
                                                    first-cycle write cut by a second pulse 5 or 6
                                                    edges after a release is done instead of not
                                                    done, both of which section 7 allows. The same
                                                    held at ten hclk phases against core_clk in 0.1
                                                    ns steps. An hclk faster than the stated 250
                                                    MHz was not simulated.

101     the PREPARE match held true for the         Release 1.3's draw, a survivor in run 21 only.
        manager's copy of the tunnel enables        The logic serves no case. A
                                                    CTRL write changes the tunnel enables and
                                                    restarts the recomputation on the next edge,
                                                    and a result is kept only on a FINISH edge
                                                    without a restart, so the copy taken in
                                                    PREPARE equals the enables on every edge that
                                                    keeps a result, and a core reset clears both.
                                                    A monitor found no difference from a copy taken
                                                    on every edge over 103, 145 and 145 result
                                                    updates in releases 1.0, 1.1 and 1.3.
======  ==========================================  ==============================================

15.5 Reset cases
~~~~~~~~~~~~~~~~

Each reset is tested alone, in mid-traffic and with an access in the first
cycle after it ends, at each port whose logic it held (dp_bam interface,
section 7). The table below gives the runs of section 15.1 and the checks that
cover each case. dpN_rst_n stands for dp0_rst_n and dp1_rst_n, which the runs
treat alike, each with its own trials.

==========  ===========  ============================  ====================================================
reset       case         run                           checks
==========  ===========  ============================  ====================================================
core_rst_n  alone        reset_core, the core alone    every transfer during the reset answered ERROR
                         in reset with the link and    without effect, no credit beat and no DP OUT word,
                         AHB clocks running            every register at its reset value, no credit for
                                                       1,000 cycles after it

core_rst_n  mid-traffic  reset_core, with tunnel 1     transfers started during the reset answered ERROR,
                         streaming and junk on the     TUN1_BW_REQ cleared, the traffic after it against
                         switch port, and during       the model
                         back-to-back register
                         traffic

core_rst_n  first cycle  reset_core, a write and       the write taken or not as dp_bam interface, section
                         reads in the first hclk       7 allows, with its value read back, and transfers
                         cycle, beats on edges 2, 3    from 4 hclk cycles on served. The beat on edge 2
                         and 4 after core_rst_n        ignored, the beat on edge 4 counted (exactly from
                         rises, a lane change during   release 1.1, and on every release after a beat on
                         the reset                     edge 3), the counts of a header on edge 3 those of
                                                       one outcome, taken or ignored, no entry stored,
                                                       credit returned or word sent, also once both
                                                       tunnels are enabled. The starting lane state at the
                                                       end of the reset, and LANE set by the next change

dpN_rst_n   alone        reset_link,                   dpN_tx_valid at 0 after the first dpN_clk edge of
                         link_first_access and         the reset, the words of the link in order with none
                         errors, one link in reset     repeated and no more lost than the link FIFO held,
                         with the other link, the      the other link's words with none lost, the TU
                         core and the AHB side         structure, no credit beat while the link is stopped.
                         running                       With the tunnel idle, the entries stored during the
                                                       reset in TUNn_CREDITS and UNDERRUNn kept (reset_link)

dpN_rst_n   mid-traffic  reset_link, mid-TU pulses at  as above, with the switch's credit bound,
                         swept phases and a 2,500 ns   TUN0_UNDERRUNS held, UNDERRUN0 cleared during the
                         reset while buffer 0 fills,   reset and none counted after it, O and the
                         48 short resets, and          occupancy during each reset (reset_link), and no
                         link_first_access             more words lost than were undelivered
                                                       (link_first_access)

dpN_rst_n   first cycle  link_first_access, a read of  every word against the model, dpN_tx_data and
                         a stored entry and a write    dpN_tx_k at 0 until the first word, which starts a
                         to the other bank in the      TU, and the values of TUNn_LIMITS and TUNn_CREDITS.
                         first core cycle, and         TUNn_CREDITS taken on each core edge from 1 to 20
                         reset_link, register reads    after the release, and UNDERRUNn of an idle tunnel
                         in the first hclk cycle and   cleared by a write taken from 6 edges before the
                         on each of the first 20       release to 8 after it (reset_link)
                         core edges

hresetn     alone        reset_ahb, with the manager   every edge of the reset answered as in reset
                         idle and with both tunnels    (HREADYOUT 1, HRESP 0, ahb_irq 0), the registers
                         streaming                     kept, a write driven during the reset ignored, and
                                                       one on its first edge with data that the register
                                                       does not hold, both links with none lost

hresetn     mid-traffic  reset_ahb, the shortest       a cut write done whole or not at all and never after
                         pulse cutting a write, a      the release, no stale read data, and a later W1C
                         read and a W1C write at each  write still clearing its bit. A cut W1C write of
                         of 10 edges, and writes held  LANE not done after the release, which LANE set
                         in wait states                again during the reset shows from the first read

hresetn     first cycle  reset_ahb, a transfer in the  every such transfer served OKAY within 14 wait
                         first hclk cycle after each   states with the expected data, and ahb_irq back
                         of 44 releases, and a second  within 4 hclk cycles
                         pulse at each of the 14
                         edges after a release
==========  ===========  ============================  ====================================================

---------------------
16 Release 1.1 ECO
---------------------

Release 1.1 counts every beat taken at the switch port (section 9.2). It is
made as an ECO on the routed design of release 1.0, so that the frozen RTL,
testbench and layout scripts still rebuild release 1.0 exactly. The RTL and
testbench changes are one patch, which make applies to a copy of the sources.
The layout change is a scripted stage on release 1.0's routed database. Since release 1.8 the change is part of the RTL (section 22).

16.1 Change
~~~~~~~~~~~

The RTL adds sw_rx_valid to the ingress region's activity term, which reaches
the ingress gate's enable. In the layout this is one OR2x2 cell at the gate's
enable pin, between the former enable net and the gate. Its other input is the
net behind the input buffer of sw_rx_valid. The stage finds the ingress gate,
its enable net and that buffer by query, puts the OR gate in the place of the
nearest fill cell that is wide enough, routes the changed nets again and
extracts. No cell of release 1.0 moves or is removed, and the clock tree, the
ports, their pins and the outline are kept. Only the OR gate may be repaired,
by a faster threshold voltage of the same footprint, where its enable misses
the setup margin of the layout flow.

16.2 Frozen items and goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration includes the specification's limits
unchanged and compares the final layout with release 1.0's routed design. It
keeps ports, pins, pin order, outline, placement and clock tree. Its own goals
follow from the size of the change, as derived below before the ECO was run.

=============  =====  ===============================================================
figure         goal   derivation
=============  =====  ===============================================================
cells_added    1      the OR gate. The nearest fill cell wide enough has its width,
                      so no fill is laid again.
cells_moved    0      no cell of release 1.0 moves
nets_rerouted  3      the former enable net (new load), the net behind the input
                      buffer of sw_rx_valid (new load) and the new net from the OR
                      gate to the gate's enable
=============  =====  ===============================================================

The sign-off's equivalence check compares the ECO netlist with the patched
RTL resynthesized, and the project's own proofs compare the patched RTL with
that netlist and that netlist with the ECO netlist.

--------------------------------------
17 Release 1.2 power and area recovery
--------------------------------------

Release 1.2 is not carried forward: it stays unsigned with two of its goals
missed, and release 1.3 (section 18) starts again from release 1.1. This
section keeps its plan and result as they were. Release 1.2 takes back power
and area that the layout flow spent in release 1.1 and that the extracted
design no longer needs. It changes no function, and it
is made as an ECO on release 1.1's routed database, as release 1.1 was made on
release 1.0's. The aims below were derived from the stage's selection and from
run 15's workload power before the stage was run on the layout.

17.1 Power of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the workload power of release 1.1 at TT by kind, from
the sign-off power report of run 15 (configuration dp_bam_eco). Section 13
gives the account of the SRAM part.

=======================================  ========  =========  =======  ======
part (mW)                                internal  switching  leakage  total
=======================================  ========  =========  =======  ======
standard cells                           9.850     3.501      0.016    13.367
eight SRAMs, Liberty view                18.466    0.008      1.031    19.506
eight SRAMs, assumed 1.2 mW each                                       9.600
block                                    28.316    3.509      1.047    42.473
=======================================  ========  =========  =======  ======

By group the same report gives 3.974 mW for the clock tree, 8.231 mW for the
sequential cells, 1.163 mW for the combinational cells and 29.106 mW for the
macros. The standard-cell leakage is 4.5 uW in 34,369 RVT cells, 2.8 uW in
1,606 LVT cells and 8.8 uW in 769 SLVT cells. Neither the SRAM power nor the
clock tree is a target of the recovery, because the first rests on the
macro's estimate and the second is frozen.

17.2 Recoverable part by cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage judges three causes on extracted wires. Cells on the clock tree,
the regional gates, the SRAM clock branches, flops, latches and clock gates,
and every cell on a path to or from a data port are left as they are. The
last keeps the timing models that chip integration holds.

- Hold buffers. Of the 1,122 hold buffers, 423 lie on port paths. The other
  699 are judged by the worst hold path through each, in both modes at SS and
  FF, less the buffer's own delay on that path and the delay of the buffers
  already taken in series with it.
- Threshold voltage. An LVT or SLVT cell takes RVT, or an SLVT cell LVT, where
  its paths keep their margin.
- Drive. A cell takes the next smaller drive of its function and threshold
  voltage, one step at a time, where its paths keep their margin and its loads
  keep their input slew.

The selection and its effect are given below, from the stage's selection run
on release 1.1 and the workload power estimated at TT for it on run 15's
parasitics and activity (scripts/power_estimate.tcl).

=================  =================================  ==========  =========
cause              selected                           power (mW)  area (um2)
=================  =================================  ==========  =========
hold buffers       379 removed (280 BUFx2, 99 BUFx4)  -0.021      -30.5
threshold voltage  850 LVT and 182 SLVT to RVT,       -0.011      0
                   241 SLVT to LVT
drive              162 hold buffers (BUFx4 to BUFx2   -0.011      -10.6
                   or BUFx3), 59 other cells
all                379 removed, 1,492 changed         -0.043      -41.1
=================  =================================  ==========  =========

The threshold-voltage changes take 4.4 uW of the 16.1 uW of standard-cell
leakage. The recovery is small against the block's power, because the SRAMs
and the clock tree take 33.1 of its 42.5 mW and are not recovered.

17.3 Aims and goals
~~~~~~~~~~~~~~~~~~~

The aims are set from the estimate with room for the rerouted wires, whose
capacitance the estimate leaves out. They are goals of the release 1.2 sign-off
configuration, and a goal is not moved after a run.

=========================  ============  =====================================
figure                     goal          derivation
=========================  ============  =====================================
power_mw                   42.44 max     42.473 less 0.033, three quarters of
                                         the estimated 0.043 mW
leakage_power_mw           1.0435 max    1.0473 less 3.8 uW
standard-cell leakage      0.0123 max    leakage_power_mw less the macros'
                                         1.0312 mW, estimated 0.0116
cell_area_um2              5,711.0 max   5,751.56 less the 41.1 um2 selected
hold buffers               743 max       1,122 less the 379 removed
cells_removed              379 max       the hold buffers selected
cells_resized              1,492 max     1,273 threshold voltages and 221
                                         drives, two cells with both
cells_moved                0 max         every changed cell keeps its origin
nets_rerouted              800 max       the 715 nets whose pins change, and
                                         about 10% for neighbours that the
                                         router moves
setup slack, SS, each      10 ps min     the layout flow's setup margin
mode
hold slack, FF, each mode  9.9 ps min    the layout flow's 10 ps hold margin,
                                         where release 1.1 stood 0.1 ps under
                                         it
=========================  ============  =====================================

The hold buffers' area falls by the 30.5 um2 of those removed and the 4.5
um2 of those that take a smaller drive, from 96.3 um2 to 61.3 um2. The stage
reports it, since sign-off gives no figure for it.

17.4 Floors and own margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recovery must not cross the floors below, which the stage checks on
extracted wires after its route and sign-off checks again.

- No setup endpoint below the layout flow's 10 ps setup margin at SS in either
  mode.
- No regional gate enable below its budget of section 12.3, the wake paths and
  the beat-valid term included. Their cells are judged like every other, and
  each enable keeps a setup slack of at least 50 ps, the floor below.
- Hold of at least the layout flow's 10 ps margin at FF in both modes, with
  the 8 ps hold uncertainty of the constraints. Where release 1.1 was already
  lower, its slack less 0.1 ps stands in, because a path that the stage does
  not change can read a little lower once the nets beside it are routed again.
- No change on a port path.

The stage adds three margins of its own.

- A hold buffer is removed only where its paths keep 12 ps. The 2 ps over the
  flow's margin covers the changed wire of the merged net, whose driver then
  sees the buffer's downstream wire in place of its input pin. A threshold
  voltage or drive change keeps the same 12 ps on the paths through the cell
  and its drivers, for the wires of its moved pins, and it is judged after the
  removals, so that a cell in series with a removed buffer sees its hold.
- A threshold voltage or drive change is kept only where no path through the
  cell or its drivers comes within 50 ps of zero setup slack, unless it was
  already nearer. Release 1.1's term used 52.5 ps of the worst path's slack,
  and the floor keeps about that much for the next ECO on any path that the
  recovery touches. No endpoint was within 50 ps in release 1.1.
- A change is kept only where the output slew at SS rises by at most 5 ps, so
  that the loads keep their delay and their internal power. Without it, half of
  the drive changes doubled their slew.

The timing is read with scan_en free in both modes, as the layout flow reads
it, which times the scan and the functional inputs of every flop in both
modes. That covers sign-off's two cases, and its fast-corner hold reads 9.5 ps
in mode func where sign-off reads 10.0 ps.

17.5 Stage
~~~~~~~~~~

The stage is a script on release 1.1's routed database. It extracts the wires
with the cut resistances that sign-off uses, and finds its objects by query:
the hold buffers by the repair's instance names and the paths through them,
the clock tree by the clock nets, the port paths by the fan-out of the data
inputs and the fan-in of the outputs, and the threshold voltage and drive by
the cell name. It removes the selected hold buffers and moves their loads to
the input net, and changes the masters in place, each cell keeping its origin.
The fill to the right of each changed site is laid again, because fill takes
the implant of the cell before it. Unchanged cells are locked around the
legalizer. The router routes the nets whose pins changed again, and the stage
extracts the wires and checks the floors, and fails where one is crossed.

17.6 Result
~~~~~~~~~~~

Run 18 met every floor and eleven of the thirteen goals. The standard-cell area
came out at 5,711.13 um2, over its aim, because the stage judges drive after
the hold-buffer removals and keeps 215 drive changes, where the selection of
section 17.2 had 221. The check of rerouted nets counts the 379 nets that went
with the removed buffers beside the 602 nets routed again, 981 in all, which
the aim of 800 left out. Both stand open with their cause, and the goals are
unchanged. The runs and their figures are recorded in Runs 17 to 19: power and
area recovery 1.2.

The two goals can't both be met by any selection within the floors and own
margins of section 17.4. The goals of hold buffers and cells_removed fix the
removals at 379, whose output nets and the 320 input nets that take their
loads count 699 of the 800 rerouted nets. Within the 101 left, drive changes
take back at most 8.72 um2, even counting only the nets whose via leaves the
smaller pin, and with the removals' 30.52 um2 that falls 1.33 um2 short of the
40.56 um2 that the area goal needs (make power-bounds at tag v1.2, on run 18's layouts).
Release 1.2 therefore stays unsigned under these goals. A new plan would
count among the rerouted nets the removed buffers' output nets and the input
nets that take their loads, and take the area aim from a selection judged
after the removals, as the stage now judges it.

-------------------------------------
18 Release 1.3 SRAM bank clock gating
-------------------------------------

Each of the eight macros takes 1.345 pJ on each clock edge, rising and falling,
whatever its chip enable is, in its typical-only Liberty view. In release 1.1
every macro is clocked whenever its tunnel's regional gate is open, which on
the bench's workload run is about 86% of the core cycles, while a bank is
enabled only on its own writes and reads. Release 1.3 gates each bank's clock
on that bank's enable. It changes no function and keeps every target. Release
1.2 (section 17) is not carried forward: release 1.3 is an ECO on release 1.1's
routed database, made as release 1.1 was made on release 1.0's, with its RTL
change as a second patch that make applies after release 1.1's. Since release 1.8 both changes are part of the RTL and the block
is built with its bank gates from synthesis (section 22).

18.1 Change
~~~~~~~~~~~

Each tunnel's credit buffer gets two clock gates, one for the even bank
(u_even_low and u_even_high) and one for the odd bank (u_odd_low and
u_odd_high), behind the bam_clock_gate wrapper. They are the bank clock gates.
Each takes the tunnel clock behind the tunnel's regional gate, its enable is
the bank's chip enable (even_enable = write_even | read_even, odd alike) and
its test enable is scan_en, as the regional gates have. The macros keep their
chip enable, so a macro acts exactly on the edges that it acted on before, and
the edges at which its chip enable is 0 no longer reach it. The read data of a
macro holds between enabled edges in both releases.

In release 1.1 the SRAM branch of each tunnel has two chains (section 12.5).
Each chain runs from the regional gate through four or five BUFx2 pads to a
BUFx12f branch buffer at the clock pins of two facing macros of one half: the
low chain drives u_even_low and u_odd_low, the high chain u_even_high and
u_odd_high. A bank's two macros therefore sit on different chains, about 62 um
apart, so no branch buffer serves one bank alone.

Each bank gate takes the place of one branch buffer of its tunnel at the end
of that buffer's chain, the even gate that of the low chain and the odd gate
that of the high chain, the pairing with the shorter wire to the banks' pins.
The gate is placed midway between its bank's two clock pins, about 31 um from
each, so that both macros see the same wire and stay on one chain's timing. A
gate ahead of the chains would need a chain per bank, and a gate ahead of a
branch buffer would need a new buffer for every macro.

A macro clock pin loads its driver with 25 fF, so a gate is slower than the
BUFx12f that it replaces, and the wire from the chain's end to the gate adds
to that. Timed in place on release 1.1's database with placement-estimated
wires, and against release 1.1 on the same estimate, the earlier macro of each
bank comes 30 to 37 ps late with the strongest ICG (ICGx8DC, LVT), 37 to 44 ps
with ICGx6p67DC and 53 to 60 ps with ICGx5. The last pads of the chain are
therefore taken out, up to two, where that brings the earlier macro nearer to
its release 1.1 insertion. The stage chooses the drive and the pads on
estimated wires, and the threshold voltage after the route on extracted wires.
In the trial below, two pads out and ICGx8DC brought every macro to -2.3 to
+6.7 ps of release 1.1, the two macros of a bank within 5.1 ps of each other.

The trial is the stage run with BANK_TRIAL=1 on release 1.1's routed
database, which stops before legalization and writes nothing. It gives the
insertion of each macro less release 1.1's, at SS on estimated wires.

==========================  ========  ========  ==========  ==============  ==============
bank gate                   pads out  drive     chain       earlier macro   later macro
==========================  ========  ========  ==========  ==============  ==============
tunnel 0 even               2         ICGx8DC   low         +0.2 (high)     +5.3 (low)
tunnel 0 odd                2         ICGx8DC   high        -2.3 (high)     +2.8 (low)
tunnel 1 even               2         ICGx8DC   low         +2.9 (low)      +6.7 (high)
tunnel 1 odd                2         ICGx8DC   high        -0.6 (low)      +2.8 (high)
==========================  ========  ========  ==========  ==============  ==============

18.2 Insertion and hold at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank gates sit behind the regional gates, so the 150 ps bound of the
regional gates does not apply to them. The 280 to 350 ps window and its 15 ps
guard of section 12.2 hold at every macro clock pin, which gives 295 to 335 ps.
Release 1.1's macro pins are at 299.0 to 306.1 ps at SS (run 18, clock
report), tunnel 1's the earliest and nearest the window's lower guard. Per
pin, the low chain reaches 301.2 (u_even_low) and 300.4 ps (u_odd_low) in
tunnel 0 and 304.6 and 303.8 ps in tunnel 1, the high chain 306.1
(u_even_high) and 305.4 ps (u_odd_high) in tunnel 0 and 299.5 and 299.0 ps in
tunnel 1. A bank's two macros were thus on chains about 5 ps apart, and with
one gate they take one chain's timing, so one of them moves by that 5 ps. The
stage brings the earlier macro of each bank back to its release 1.1 insertion
within about 3 ps, half a step of threshold voltage, and the later one comes
up to about 7 ps later, as the trial of section 18.1 shows. The macros then
lie at about 296 to 313 ps, inside the window. The stage fails where a pin
falls outside 295 to 335 ps. The tunnel regions' skew, 18.7 and 23.1 ps in
release 1.1, stays within the same spread, well under 80 ps.

The macro inputs need 55 ps of hold with the derate (section 12.4). In release
1.1 their worst hold slack at FF is 20.8 ps (u_odd_high of tunnel 1), and 22.4
and 24.1 ps at the two u_even_high macros, 29.7 and 32.3 ps at the two
u_odd_low macros (run 18 layout, extracted wires). The gate's wire is no longer
than the branch buffers' chains were apart, so the move is mostly in cells,
which at FF take about 0.56 times their SS delay, and a pin up to 7 ps later at
SS loses at most 7 ps of hold, taking the wire at its SS delay. That leaves at
least 13.8 ps at every macro, over the layout flow's 10 ps margin. No hold
buffer is therefore expected. The flow's own hold repair is not a fallback,
since release 1.1 already holds a path at 9.9 ps, under that margin, which
the repair would change too. Should a macro input fall under the margin, the
stage fails, and a hold buffer goes only at the failing macro input, listed
among the frozen exceptions and counted as a miss of the cells_added goal.

18.3 Gate enable timing
~~~~~~~~~~~~~~~~~~~~~~~

A bank gate's enable is the net of its bank's chip enable, which the stage
also connects to the gate. The worst chip-enable setup of release 1.1 at SS in
mode func is +318.5 ps, at u_odd_high of tunnel 1 from the re-pacer's slot
register through read_go, which is combinational from the re-pacer's read
request. At the gate the enable is captured by the gate's clock, which arrives
before the macro's by the gate's own delay and its wire, and the gate's setup
replaces the macro's 55 ps. The budget is derived below from release 1.1's
figures.

=======================================================  =========
item (SS, mode func)                                     ps
=======================================================  =========
chip-enable setup slack at the macro, release 1.1        +318.5
macro chip-enable setup (Liberty view), no longer in it  +55
enable setup of the ICG (SS library, typical slew)       -45
gate delay and wire, by which its clock leads the macro  -60
slack at the bank gate, estimate                         about +270
=======================================================  =========

In mode shift the 10 ns period gives the enable about 9,000 ps more, and
scan_en holds the gate open during shift. Hold at the gate's enable is safe by
construction: the enable is launched at the tunnel's flops, about 12 ps after
the macros and so some 70 ps after the gate's clock, plus clock-to-Q. The stage
fails where an enable's setup at SS or hold at FF falls under the layout
flow's 10 ps margins, and the clock report lists every bank gate with its
enable's slack in both modes at SS, TT and FF.

18.4 Enable in each case
~~~~~~~~~~~~~~~~~~~~~~~~

The gate latches its enable while the tunnel clock is low and passes the next
rising edge when the latched value is 1. The cases below give the enable at the
edges that matter.

- After a core reset, write_even, write_odd, read_issued, occupancy and the
  slot count are 0, so entry_stored is 0, read_go is 0 and both enables are 0:
  the macros get no edge while the tunnel is idle. The four-state run checks
  that no bank gate's enable is unknown after the reset.
- First write after a tunnel wake. The beat that wakes the tunnel is taken at
  the first edge of the tunnel clock, and write_even or write_odd rises at that
  edge. The regional gate stays open while the write register is full
  (section 9.2), so the next edge reaches the bank gate, whose enable has been
  1 since the last edge, and the macro writes on that edge as in release 1.1.
- First access after each reset ends. After a core reset the enables start
  from their reset values and the buffer is empty, so the first access is a
  write, which arrives as above. A link reset stops reads but not writes, so
  the first access after it can be a read of stored entries, in the same
  cycle as a write to the other bank. Each gate then takes its own bank's
  enable as in any other cycle, and the link_first_access run forces that
  cycle on both tunnels. A reset of the AHB side reaches no enable.
- A read and a write in one cycle. The bank conflict rule keeps them on
  different banks, so each gate passes its own bank's edge. A write and a read
  of one bank in one cycle never occur.
- Scan shift. scan_en is 1, so both gates pass every edge, and the macros are
  clocked as in release 1.1, with whatever the shifted registers present.

18.5 Power aim
~~~~~~~~~~~~~~

The bench's workload run of release 1.1 (8,640.53 ns, the run that sign-off's
power check simulates) gives the edges below, counted at the tunnel clock by
make bank-duty. In release 1.1 each macro takes every edge of its tunnel clock,
in release 1.3 only its bank's enabled ones.

==========  =============  ==============  ==============
tunnel      tunnel edges   even enabled    odd enabled
==========  =============  ==============  ==============
0           7,406 (85.7%)  824 (9.5%)      822 (9.5%)
1           7,394 (85.6%)  1,470 (17.0%)   1,468 (17.0%)
==========  =============  ==============  ==============

At 2.690 pJ a clocked cycle the eight macros' clock pins take 18.430 mW in
release 1.1 and 2.854 mW in release 1.3, 15.576 mW less. The rest of the
change is in the SRAM branch, at TT on the workload: the four BUFx12f branch
buffers (0.106 mW) and the eight pads that the trial takes out (0.013 mW) go,
and the four gates
add their internal power at the tunnel rate, about 0.020 mW scaled from the
regional gates by clock-pin capacitance, and the switching of their outputs at
the bank rate, 0.016 mW for about 62 fF each, and the pads that now drive the
gates some 26 um away, about 0.002 mW more. Release 1.1's 42.473 mW (run 18)
thus falls to 26.82 mW. The estimate leaves out the gates' exact internal
power, the new wires' exact capacitance, the change of the rerouted enable
and scan-enable nets, and any hold buffer, none of which is expected to reach
0.1 mW, which is the tolerance of the goal.

Of the saving, the 15.58 mW at the macro clock pins rests on the macro's
typical-only Liberty view, whose clock energy does not depend on the chip
enable. A compiled SRAM that gates its own clock on its chip enable may already
save part of it. The 0.08 mW of the branch does not rest on that view. The
1.2 mW that the specification's limits add for each macro is a fixed figure
and does not change.

18.6 Goals
~~~~~~~~~~

The goals of the release 1.3 configuration are listed below. The ECO's size is
counted as the sign-off check of frozen items counts it: a net counts as
rerouted when its wires differ from the start, which includes the nets that
are removed or new.

=====================  ===============  ========================================================
figure                 goal             derivation
=====================  ===============  ========================================================
power_mw               26.72 to 26.92   section 18.5, 26.82 mW with 0.1 mW either way
macro_power_mw         13.48 to 13.58   29.106 mW in release 1.1 less 15.576 mW, 13.530 mW,
                                        with 0.05 mW for the macros' other pins
cells_added            4                the four bank gates. No hold buffer is expected
                                        (section 18.2), and an antenna diode would be a miss.
                                        Fill is not counted, as the runs of releases 1.1 and
                                        1.2 show.
cells_removed          12               the four branch buffers and up to two pads for each
                                        gate (section 18.1)
cells_resized          0                no cell of release 1.1 changes master
cells_moved            0                no cell of release 1.1 moves
nets_rerouted          32               at most 12 removed (4 branch nets, 8 pad outputs), 4
                                        new gated clocks, 4 chain nets now ending at a gate,
                                        4 enable nets and at most 4 scan-enable nets with a
                                        new load, 28 in all, and 4 for neighbours that the
                                        router moves. Release 1.1's ECO moved none, release
                                        1.2's 3 of 602.
setup_slack_*_SS_ns    0.010 at least   the layout flow's setup margin, both modes
hold_slack_*_FF_ns     0.0099 at least  release 1.1's figure, 0.1 ps under the layout flow's
                                        hold margin at FF, which the change keeps
=====================  ===============  ========================================================

18.7 Stage
~~~~~~~~~~

The stage runs on release 1.1's routed database and finds the banks, their
branch buffers, chip-enable nets and the scan-enable nets by query: a bank is
the macros that share one chip-enable net, and its gate is named after the
bank's wrapper, as the RTL names it. It replaces each branch buffer with its
gate, connects the gate's enable to the chip-enable net and the test enables of a
tunnel's two gates to the scan-enable net of the scan flop nearest to both,
and chooses the drive and the pads to take out. The gate is legalized into a free site by the old buffer,
with every other cell locked. The router then routes the changed nets, repairs
antennas where it finds them, and fill is laid again. On wires extracted with
sign-off's cut resistances the stage chooses each gate's threshold voltage and
checks the insertion at every macro pin, the tunnel regions' skew, the gates'
enables and the hold at the macro inputs, and fails where a target or the
flow's margins are crossed. It lists the cells that it added and removed for
the frozen exceptions of the configuration.

18.8 Result
~~~~~~~~~~~

Run 21, the whole sign-off from a clean checkout, gave SIGNOFF PASS for
releases 1.0, 1.1 and 1.3 and met every goal of section 18.6. Power at TT on
the workload is 26.814 mW, against the aim of 26.82 mW, and the SRAMs take
13.529 mW, against 13.530 mW. The macro clock pins lie at 302.4 to 308.8 ps at
SS and the tunnels' skew is 14.6 and 20.0 ps. The bank gates' enables meet
setup by 205.6 ps at worst, and no hold buffer was needed. The ECO added 4
cells, removed 12 and rerouted 31 nets. Run 20, the first sign-off, counted 33
rerouted nets, one over the goal, and the stage now shares one scan-enable net
between a tunnel's two gates, which run 21 confirmed. The runs and their
figures are recorded in Runs 20 to 22: SRAM bank clock gating 1.3.

----------------
19 1.2 GHz grade
----------------

The 1.2 GHz grade runs core_clk at 833 ps with a setup uncertainty of 25 ps,
3% of the period, and replaces release 1.3 in place. Its function at every
port is release 1.3's, and so are the outline, the pins (position, layer and
order) and the hand-off views. Every other target holds as the requirements
give it: dp0_clk, dp1_clk and hclk, modes func and shift, the SS and FF
corners with 5% OCV, the port budgets in ps, the insertion window of 280 to
350 ps with at most 150 ps to the regional gates, 80 ps of skew, 85% of the
core_clk flops gated, the credit return within 5 core cycles, the one-cycle
wake, 3% IR drop per rail and 35% SLVT. The grade starts from release 1.3's
RTL with both patches. Its limits are the specification's limits of the
grade, and its build lives in build/fast. Sections 19.1 to 19.7 are the
plan, written before any layout run of the grade, with the trial's
corrections; section 19.8 gives the grade as built and every place where it
differs from the plan.

19.1 Constraints
~~~~~~~~~~~~~~~~

The functional constraints take the core period and its setup uncertainty
from two variables, which release 1.0's constraints set to 1,000 and 30 ps and
constraints/fast/func.sdc to 833 and 25 ps before it reads the same file. Every
bound of one core period follows the period, as listed below. The port budgets
of the switch, the lane adapter, the DP OUT adapters and the fabric stay in ps,
since the delays outside the block do not shrink with its clock. The timer
writes release 1.0's constraints back unchanged from the new file.

====================================================  ==========  ==========
bound                                                 1.0 GHz     1.2 GHz
====================================================  ==========  ==========
core_clk period                                       1,000       833
core_clk setup uncertainty                            30          25
crossings between core_clk and dpN_clk or hclk        1,000       833
core_rst_n, dp0_rst_n and dp1_rst_n to their stages   1,000       833
scan_in in mode func                                  1,000       833
hresetn to core_clk, AHB budget and one core period   2,800       2,633
====================================================  ==========  ==========

One core period still keeps a Gray pointer within one increment, because the
write side can move its pointer on every core edge. The shift constraints do
not depend on core_clk's functional period and are read unchanged.

Before the clock tree is built, synthesis and placement time every path with
ideal clocks, which would give the switch port's path to the ingress gate
about 313 ps where it has 93 ps (section 19.3). The grade's constraints
therefore give core_clk and the gates their planned arrivals until the tree
exists, and the timer then judges the propagated clocks alone. The flops get
315 ps. Each gate gets its planned nominal arrival less 5% OCV and less 27.9
ps, by which the launching register's late arrival (342.9 ps in run 23)
exceeds 315 ps, so that the slack at a gate under these latencies is the
planned slack of section 19.3.

==============  =============  ==================
clock pin       plan, nominal  latency before the
                               tree
==============  =============  ==================
flops, macros   315            315
ingress gate    130            95.6
manager gate    73             41.4
tunnel gates    97             64.3
bank gates      245            204.9
==============  =============  ==================

19.2 Budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The budgets start from release 1.3's routed timing at SS in mode func, as
sign-off timed it in run 23 (the layout of run 23 is byte-equal to run 21's).
`make path-budget` sorts every setup endpoint into a class by its start and
end and moves the worst slack of each class to the new period. A path
captured at a core_clk edge loses the 167 ps of the period and gains the 5 ps
of uncertainty, so it moves by -162 ps. A bound of one core period moves by
-167 ps, since a maximum delay carries no clock uncertainty. Paths within
dpN_clk or hclk, and port budgets of those clocks, do not move. The table
below gives each class of core_clk paths. The SRAM rows come from the worst
path into and out of the macros on the same parasitics.

==============================================  ======  ==========  ==========  ==================================
class                                           ends    1.0 GHz     833 ps      worst path (start to end)
==============================================  ======  ==========  ==========  ==================================
ingress gate enable from sw_rx_valid            1       +112.6      -49.4       sw_rx_valid to the ingress ICG
32-bit counters                                 256     +166.3      +4.3        underruns[0] to underruns[31]
other registers                                 16,121  +190.9      +28.9       credit_limit1 to pending[1][9]
bank gate enables                               4       +205.6      +43.6       slot_valid[0] to tunnel 1 odd gate
manager gate enable                             1       +221.7      +59.7       decode_pending to the manager ICG
tunnel 0 gate enable                            1       +229.8      +67.8       hopid0[1] to the tunnel 0 ICG
inputs sw_rx_* and la_*                         134     +239.3      +77.3       la_gen to lane_input[2]
tunnel 1 gate enable                            1       +245.8      +83.8       header_data[24] to the tunnel 1 ICG
SRAM chip enable and address                    592     +310.2      +148.2      slot_valid[0] to ce_in
outputs sw_crd_*                                22      +313.7      +151.7      sw_crd_hopid[0]
SRAM read                                       512     +527.4      +365.4      rd_out to slot_data
SRAM write data (128-bit fanout)                512     +573.0      +411.0      write_data_q[31] to wd_in
hresetn to core_clk (bound)                     64      +505.3      +338.3      hresetn to the domain reset stage
core_clk to dp1_clk crossing (bound)            78      +651.5      +484.5      FIFO words to tx_data
reset ports (bound)                             7       +677.6      +510.6      dp0_rst_n to its core stage
hclk to core_clk crossing (bound)               25      +782.6      +615.6      AHB write data to command_data
scan_in in mode func (bound)                    10      +804.6      +637.6      scan_in[6]
dp1_clk to core_clk crossing (bound)            6       +838.7      +671.7      read_gray[3] to its first stage
dp0_clk to core_clk crossing (bound)            6       +844.2      +677.2      read_gray[1] to its first stage
core_clk to dp0_clk crossing (bound)            78      +715.3      +548.3      FIFO words to tx_k and tx_data
core_clk to hclk crossing (bound)               39      +797.7      +630.7      ahb_error to ahb_hrdata
==============================================  ======  ==========  ==========  ==================================

Only the ingress enable fails by moving the period, and the counters and the
credit unit keep too little for a new layout's spread. Release 1.3's RTL at
synthesis, which builds its cells 10% slower than the constraints, showed
-37.6 ps on the underrun counters and -25.7 ps on the credit unit at 1,000 ps,
which the layout flow then recovered. At 833 ps synthesis must find about
200 ps on the counters and 188 ps on the credit unit by structure, and the
changes of section 19.4 give it that, the credit unit's with little to spare
at synthesis. The one-cycle wake (header register through the hop-ID compare to a
tunnel gate) has +237.2 ps in release 1.3 and +75.2 ps at 833 ps, with the
tunnel gates where they stand.

19.3 Clock trunk and the ingress enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The switch port launches at the arrival of the reference register near the
mean flop insertion, while the ingress gate takes its clock at the trunk's
west stop. The enable's slack at a corner is

    S = T + g - u - s - a - D - p

where T is the period, g the gate's early clock arrival, u the setup
uncertainty, s the enable setup of the ICG, a the late arrival of the
reference register, D the port's input delay of 450 ps and p the delay from
the port through its input buffer, the wire and the OR gate to the enable pin.
The table below gives the terms at SS in mode func, from run 23's path and at
833 ps, first with the gate where release 1.3 has it and then with the gate
at the planned 130 ps.

===================================  ==========  ==========  ==========
term (SS, mode func, ps)             1.0 GHz     833 ps      833 ps, plan
===================================  ==========  ==========  ==========
T + g                                1,044.6     877.6       956.5
u                                    -30.0       -25.0       -25.0
s, ICGx4                             -45.4       -45.4       -45.4
a                                    -342.9      -342.9      -342.9
D                                    -450.0      -450.0      -450.0
p                                    -63.6       -63.6       -63.6
S                                    +112.6      -49.4       +29.5
===================================  ==========  ==========  ==========

The enable closes at SS for g of at least 93.9 ps early, or 98.8 ps nominal,
and with g at 123.5 ps for p of at most 93.2 ps. The trunk therefore places the
ingress gate at 130 ps nominal (123.5 ps early), 20 ps inside the 150 ps bound,
by moving pads from below the gate to a branch that splits from the trunk
ahead of the manager tap and feeds the ingress gate alone, so that no other
gate moves. The gate is aimed at 130 ps on the routed design, with an offset
of its own read after the first tree (section 12.5), since pads read earlier
routed than estimated. The ingress flops stay at 315 ps, so the tree below the
gate has 185 ps in place of 270 ps, of which release 1.3 spends about 150 ps
in pads.

In release 1.3 p runs through the OR gate that the release 1.1 ECO placed
beside the ICG, one gate from the enable pin. The grade synthesizes the
patched RTL, in which sw_rx_valid is one term of the ingress activity OR, so
synthesis must keep it on the last gate before the enable. It does so only if
it sees the budget, which the latencies of section 19.1 give it. Placing the
ICG within 20 um of the sw_rx_valid input buffer should take p to about 50
ps, which is margin and is not counted above.

At FF in mode func the same path has a = 194.2, p = 34.4, s = 24.9 and the gate
at 26.0 ps early. The gate at 130 ps SS arrives at about 72 ps at FF, so S is
833 + 72.0 - 25 - 24.9 - 194.2 - 450 - 34.4 = +176.5 ps. In mode shift the
port is bounded by the 10,000 ps of the shift constraints and the 10 ns period
leaves the enable about 9,000 ps. Hold at the enable is met by the reference
register's early arrival: at FF the port launches at about 176 ps and the gate
holds until about 80 + 8 ps plus the ICG's hold, some 100 ps of slack, against
about 170 ps with the gate where it stands.

The targets of the trunk are listed below. Only the ingress gate moves.

==============================  ===========  ==========  ============================
sink (nominal at SS)            release 1.3  plan        reason
==============================  ===========  ==========  ============================
ingress gate                    48.7         130         closes the switch-port enable
manager gate                    73.3         73          +59.7 ps at 833 ps
tunnel gates                    97.2         97          +67.8 and +83.8 ps
bank gates                      about 245    245         +43.6 ps (section 18.3)
flops                           315          315         the switch's balance
SRAM clock pins                 303          303         hold gap (section 12.4)
==============================  ===========  ==========  ============================

Every sink keeps 15 ps inside the window at 295 to 335 ps. The grade's tree is
built anew from its netlist, so the offsets of section 12.5 are read again for
every branch after the first tree. The bank gates come from the RTL at the
wrapper's drive, and the grade's layout flow builds them as release 1.3's
stage does (section 18.1): ICGx8DC, midway between the bank's two clock pins,
with the pads of its chain above it. A weaker gate would put the macros about
115 ps later, out of the window.

19.4 RTL changes
~~~~~~~~~~~~~~~~

The plan named the two changes below for the grade's RTL, as a third patch in
eco/ that make applies after release 1.3's, so that rtl/ and both patches stay
as they are. The trial (section 19.7) met both paths without them, so they are
kept as fallbacks for the routed grade. Both restructure logic between the same registers, so every
register holds the same value in every cycle as in release 1.3, no port or
register read can tell them apart, and the equivalence proof against release
1.3's RTL pairs the registers one for one.

=====  ==============================  ==================================  =========  ====================================
item   path                            change                              gain, ps   no port sees it
=====  ==============================  ==================================  =========  ====================================
C1     the 32-bit counters             the increment split into halves of  about 250  the same count in every cycle; the
       (UNDERRUNS, DROP_PACKETS,       16 bits, with the upper half's                 carry is the count's event AND the
       LOST_BEATS), bit 0 to bit 31    increment and its select (the                  lower half's all-ones term,
                                       count's event AND the lower half's             computed beside the lower half
                                       all-ones term) computed in
                                       parallel
C2     credit unit, credit_limit       pending + grant and pending +       about 200  the same pending count in every
       through the withhold compare    grant + 1 computed side by side                cycle; the returned credit only
       and the returned credit into    and selected by the returned                   selects between two sums
       pending                         credit, in place of a carry-in
                                       that ripples through ten bits
=====  ==============================  ==================================  =========  ====================================

The gains are read from run 23's paths: the counter spends about 600 ps in an
OR chain over its 32 bits and the credit path about 360 ps in ten full adders
after the returned credit. The equivalence proof covers every value of C1. The
bench reaches the carry into the upper half only if a run counts past 65,536
events: LOST_BEATS at one beat a cycle takes 54.6 us at 833 ps, which fits the
bench's time. Without such a run the carry's branch and its mutants are not
reached, and the grade's coverage and mutants would show it. The ingress
enable needs no RTL change. Taking sw_rx_valid out of its enable, with the
switch port's input register on the ungated trunk, would also close it, at
about 140 more ungated flops (98.1% gated). It is kept as the fallback if the
trunk cannot hold the gate at 130 ps. It is not a restructure between the same
registers, since the ungated data bits would follow the port while the gate is
closed, so it would need the data registers loaded on valid and a proof of its
own.

The credit return stays at 3 core cycles from buffer read to credit beat
(make credit-latency on release 1.3), within the 5 that the switch's credit
loop allows, since neither change adds a register. The one-cycle wake keeps
its path and cycle.

19.5 Synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis runs release 1.0's script on the grade's source copy with the
grade's constraints, including the planned latencies of section 19.1. It keeps every setting and its reason: cells built 10%
slower than the constraints for the wires and repairs of placement, registers
kept by name for the proofs, the regional and bank clock gates as instantiated,
the small and fractional sizes barred and the FIFO depth of 32. Every
threshold voltage stays allowed, since the SLVT share is judged on the layout
against 35%. Placement keeps release 1.3's outline, pins, macro rows, regions,
guides and density of 0.62, so that the grade replaces release 1.3 in place,
and times the enables of the clock gates at the planned latencies. The
outline is fixed by value in the flow settings (core 169.074 x 120.960 um, die
171.234 x 123.120 um) and is not derived from the netlist's area, so more cell
area raises the utilization instead of moving the pins. The requirements' 54%
is the starting utilization of the frozen outline, and the floorplan check
holds the outline. The grade's utilization is measured on its scan netlist
and given with the trial. The pins must land where release 1.3's abstract
has them, and release 1.0's pin placer does not put them there (section 19.7).

The grade's bench runs every run at 833 ps, since its design description gives
core_clk that period and the sign-off adds it to every run. Sign-off's power
and IR drop therefore take their activity from the workload at 1.2 GHz, and
the lane drop on the routed netlist runs at that period.

19.6 Power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The link rates and the workload's data stay, so the work per second is the
same. Release 1.3's power at TT on the workload is 26.814 mW: 3.891 mW of clock
network, 8.231 mW sequential, 1.163 mW combinational and 13.529 mW in the
macros (run 23). These groups include the leakage, 1.047 mW, of which the
macros take about 1.03 mW. The first three groups scale at most with the core
clock's edges, 20% more. The macros take their energy on the edges that their
bank gates pass, which follow the accesses and not the clock, and their
leakage stays. The estimate at 1.2 GHz is therefore 26.81 + 0.2 x 13.27 =
29.5 mW. If the bank gates also opened 20% more often, the macros' 12.50 mW of
clock energy would add 2.5 mW more, 32.0 mW. Sign-off's static IR drop, 0.73%
(5.095 mV, at 0.7 V) in run 23, scales with the current to about 0.80% and at
most 0.87%, against 3% per rail. More SLVT cells would add leakage, and the
trial gives their number.

19.7 Trial and corrections
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 25 synthesized and placed release 1.3's RTL unchanged at 833 ps with the
grade's constraints (Runs 25: trial placement of the 1.2 GHz grade). Every
path class met setup at its planned arrival with placement-estimated wires,
the worst at +50.6 ps. The table below sets the trial against the plan's
estimates for the classes that the plan called tight.

==========================================  ==========  ==========
class (SS, mode func)                       plan        run 25
==========================================  ==========  ==========
ingress gate enable from sw_rx_valid        +29.5       +55.2
32-bit counters                             +4.3        +116.7
other registers (credit unit)               +28.9       +51.3
bank gate enables                           +43.6       +128.0
==========================================  ==========  ==========

The plan is corrected as follows.

- Section 19.2 moved release 1.3's routed slack by the period alone.
  Synthesis at 833 ps builds the counters and the credit unit faster, and
  its own estimates there are +27.3 and +5.4 ps. C1 and C2 are therefore not
  made. They stay the remedy if the routed grade leaves either class under 25
  ps, and F6 to F8 apply to them only then.
- The ingress enable's p is 24.3 ps in the trial, with sw_rx_valid on the
  last gate before the enable and the ICG 1.5 um from the port, where the
  plan took release 1.3's 63.6 ps. The tree stage places the gate at its tap
  near x = 20 um and the port gets its input buffer back, so the plan keeps
  63.6 ps as its bound. The ICG is the wrapper's ICGx2, with 59.0 ps of setup
  where the plan took 45.4 ps for ICGx4. At 63.6 ps and 59.0 ps the enable
  keeps +15.9 ps, so the tree stage gives the ingress gate ICGx4, as release
  1.3 has.
- The pin placer of release 1.0's floorplan orders each group from the
  netlist, and 383 of the 419 pins of the trial moved along their edge. The
  grade's floorplan must therefore place each pin at the position, layer and
  order of release 1.3's abstract, read from the abstract that make builds
  for release 1.3, and not run the pin placer.
- The utilization at the floorplan is 54.00% and the placed standard-cell area
  5,495.0 um2, against 5,509.1 um2 for release 1.0 placed, so the outline
  holds the grade with the density of 0.62. The SLVT share is 1.84% placed.

19.8 As built
~~~~~~~~~~~~~

Runs 28 to 32 built the grade from synthesis to GDS and signed it off (Runs
28 to 32: the 1.2 GHz grade built to GDS and signed off). The layout flow is
release 1.0's scripts with the grade's settings in flow/grade_fast.tcl; make
fast-gds builds it stage by stage, each stage writing its database, and make
fast-signoff runs the sign-off command and every project check on it. The
table sets the plan against the grade as built, at SS in mode func unless
named.

=========================================  ========================  ============================
item                                       plan                      built (run 30)
=========================================  ========================  ============================
ingress gate, nominal insertion            130 ps                    123.9 ps, three pads
ingress gate enable from sw_rx_valid       +29.5 ps SS, +176.5 FF    +35.1 ps SS, +170.3 ps FF
manager and tunnel gates                   73, 97 ps                 70.1, 96.2 ps
bank gates                                 about 245 ps, ICGx8DC     217.7 to 223.8 ps, ICGx8DC
flops, SRAM clock pins                     315, 303 ps               307.1 to 321.0, 299.1 to
                                                                     304.7 ps
core_clk skew                              under 80 ps               21.9 ps
32-bit counters, credit unit               +4.3, +28.9 ps; C1, C2    C1 and C2 not made; no class
                                           as fallbacks              under 25 ps, worst +35.1 ps
credit return                              3 core cycles             3, RTL and routed netlist
pins                                       release 1.3's abstract    0 of 419 moved
utilization at the floorplan               54.00%                    54.00%
SLVT share                                 1.84% placed (trial)      2.59%
power at TT, workload at 1.2 GHz           29.5 mW (32.0 at most)    29.29 mW
static IR drop                             0.80%, at most 0.87%      1.38% VSS, 1.20% VDD
=========================================  ========================  ============================

The grade differs from the plan in these places.

- The tree stage ends the planned latencies of section 19.1 at its start, not
  when the tree is built: it balances the branches on measured arrivals,
  which the planned latencies would replace (run 28's first attempt).
- The ingress gate stands at 123.9 ps routed, not 130 ps. A pad moves it by
  about 20 ps, and a fourth pad would pass 130 ps by more than the gap, so it
  keeps three. The enable still closes at +35.1 ps, with the gate at 113.8 ps
  early and the switch port's reference register at 342.2 ps late, against the
  plan's 123.5 and 342.9 ps: the setup of the ICG and p together take 94.5 ps
  where the plan allowed 109.0 ps.
- The insertion offsets of section 12.5 were read again after the first tree
  for every branch (run 28) and are listed in the grade's settings, but the
  tree is built with release 1.0's offsets and 2 ps for the ingress gate:
  built with the offsets read (run 29), three branches took one more pad each,
  and the skew rose from 21.9 to 33.8 ps with the even banks' macros after
  their flops.
- The bank gates are ICGx8DC midway between each bank's clock pins as planned,
  and the chains above them have three or four pads each before the trees are
  balanced and one more after, and the macros sit at 299.1 to 304.7 ps, up to 3.9 ps under
  the plan's 303 ps.
- The IR drop is 1.38%, above the plan's estimate, which scaled release 1.3's
  drop by the current alone. It sits at one clock-tree leaf buffer in the
  channel between tunnel 0's even low and odd low macros (9.7 mV), while every other 20 um
  square stays under 1.0%. It stays within the 3% bar.
- The pads of the SRAM branches are named by region and bank, since names
  taken from the bank gates' instances broke the parasitics.


-------------------------
20 Wide-memory derivative
-------------------------

The wide-memory derivative holds each credit-buffer bank in one
fakeram_256x128 macro in place of the low and high fakeram_256x64 of release
1.3, so the block has four macros instead of eight. Each tunnel keeps 512
entries of 128 bits as an even and an odd bank of 256 entries, and a write and
a read still proceed in each cycle. The function at every port is release
1.3's, with one bank clock gate per bank, which now clocks one macro. core_clk
runs at 1.0 ns and every target of the requirements holds as written. The
derivative takes release 1.3's place on the die: the same outline (die 171.234
x 123.120 um) and the same pins (position, layer and order), read from release
1.3's abstract. Its configuration is dp_bam_wide, and its build lives in
build/wide. Sections 20.1 to 20.6 are the plan, written and reviewed before
the derivative's trial placement.

The requirements give each tunnel four 256x64 SRAMs. The derivative departs
from that organisation, as dp_bam architecture plan, section 13, defines it
and the specification's limits of the derivative
(fakeram_256x128 at 1.2 mW each) confirm. Releases 1.0 to 1.5 keep the
requirements' organisation, and the derivative is a configuration of its own
beside them.

20.1 Change
~~~~~~~~~~~

The RTL is release 1.3's with both patches and a third, eco/wide_memory.patch,
applied to a copy of the sources. The patch adds the wrapper bam_sram_256x128
and builds each bank of bam_buffer on one wrapper (u_even and u_odd), written
with the whole 128-bit entry and read as a whole. The bank gates, the
schedule, the occupancy and every port stay. The bench is unchanged and runs
with a simulation model of the macro (tb/fakeram_256x128.sv), written from its
Liberty view and abstract as the 256x64 model was: a read during a write
returns the old word, a cycle with the chip enable low holds the output, and
an unknown control input in an enabled cycle gives unknown data.

The macro's figures are listed below. Its Liberty view is the 256x64's with
twice the word width: the same read delay, setup and hold, clock-pin energy
and leakage.

=====================  ==========================================================
item                   value
=====================  ==========================================================
size                   16.72 x 84.0 um (1,376 um2), 5,504 um2 for the four macros
pins                   267 signal pins on the west edge on M4, at a pitch of 0.288 um
pin order, from south  rd_out 0 to 127 (0.05 to 36.6 um), wd_in 0 to 127 (39.2 to
                       75.8 um), addr_in (78.4 to 80.4 um), we_in, ce_in, clk (83.6 um)
obstructions           M1 to M4 over the whole macro
read, clock to rd_out  218 ps, 240 ps with the 10% derate of the typical-only view
input setup and hold   50 ps each, 55 ps derated
clock pin energy       1.345 pJ an edge, 128.9 uW leakage
assumed power          1.2 mW for each macro (the specification's limits)
=====================  ==========================================================

20.2 Floorplan
~~~~~~~~~~~~~~

The core is 120.96 um tall and a macro 84.0 um, so every macro covers the band
from 37 to 84 um above the core's south edge wherever it stands, and no two
macros can share a column. The four macros therefore stand side by side as
two pairs, one for each tunnel. Within a pair the even bank (west) has its
pins on its east edge and the odd bank (east) on its west edge, so both face
one channel that holds that tunnel's write register, read multiplexer and read
slots. Both macros of a pair have the same orientation about x, so the pins of
the same bit (wd_in[k] or rd_out[k]) face each other at the same height, and
each write-register bit reaches its two pins by one straight M4 wire across
the channel.

Tunnel 0's pair hangs from the north edge (S and FS), with its read data at
the north end of its channel, and tunnel 1's pair stands on the south edge (FN
and N), with its read data at the south end. Tunnel 0's read slots thus lie
beside the open band north of tunnel 1's pair, where its re-pacer and link
FIFO go, toward the dp0 pins (east edge, 62.9 to 118.4 um). Tunnel 1's read
slots lie beside the east strip, where its re-pacer and FIFO go, toward the
dp1 pins (3.5 to 58.0 um). The ingress, the credit unit, the manager, the
registers, bam_ahb and the header-flag arrays take the west strip, and the
open band south of tunnel 0's pair takes what does not fit there.

The strips are sized from the cell area of release 1.0's placed design (run
9), with the placement density of 0.62. Each tunnel's re-pacer and link FIFO
take about 1,840 um2 of cells (the FIFO about 1,540 um2) and need about 2,970
um2 of core. The west units and both header-flag arrays take about 1,200 um2
and need about 1,950 um2. The west strip must also keep tunnel 0's even macro,
which stands on the north edge, clear of the AHB pins there (up to 44.5 um
from the die's west edge), so that each AHB output buffer stands under its
pin. The columns are listed below, in um from the core's west edge, with each
macro's orientation.

=========================  =================  ===========  ===========================
column                     x                  orientation  holds
=========================  =================  ===========  ===========================
west strip                 0 to 45.63         -            ingress, credit unit,
                                                           manager, registers, AHB,
                                                           header flags
tunnel 0, even bank        45.63 to 62.35     S            -
tunnel 0 channel           62.35 to 75.36     -            write register, read slots
tunnel 0, odd bank         75.36 to 92.08     FS           -
keep-outs of both pairs    92.08 to 94.24     -            nothing
tunnel 1, even bank        94.24 to 110.96    FN           -
tunnel 1 channel           110.96 to 123.98   -            write register, read slots
tunnel 1, odd bank         123.98 to 140.70   N            -
east strip                 140.70 to 169.07   -            tunnel 1 re-pacer and FIFO
=========================  =================  ===========  ===========================

Tunnel 0's macros stand from 36.96 to 120.96 um and tunnel 1's from 0 to 84.0
um, each moved by less than one M4 track so that the clock pin lies on a
track. The open areas are then as follows: the east strip below tunnel 0's
band, 28.4 x 84 um (2,380 um2) for tunnel 1's re-pacer and FIFO; the band
north of tunnel 1's pair, 74.8 x 36.4 um (2,720 um2) for tunnel 0's; the west
strip, 45.6 x 121 um (5,520 um2); and the band south of tunnel 0's pair, 46.5
x 37 um (1,720 um2). Tunnel 1's re-pacer and FIFO thus fill the east strip to
about 0.77 and spill into the band above it, which the review's finding W2
and the AHB pins (W11) trade against each other. The dp0 pins from 62.9 to 84
um face the east strip, and tunnel 0's FIFO outputs reach them from the band
above, at most about 21 um. The placement has no region constraint, as for
release 1.0 (section 11.2). The two pairs stand back to back with only their
1.08 um keep-outs between them, so the rows there are cut and no standard
cell stands in a gap that the grid does not feed. The floorplan script finds
the macros by query and places them from these rules, with the west strip's
share (0.27), the channel width and the least east strip (28 um) as settings.

Each channel is sized from what it carries. A channel has the pins of two
macro edges, 534 pins at 0.288 um in each, which is one pin every six M4
tracks (0.048 um). Each write-register bit drives one wire across it, and each
read bit one wire from each macro to its multiplexer, so the channel's M4
needs one track in six. Its vertical traffic is small, because the write data
enter and the slot outputs leave over the neighbouring macro on M5 and M6,
which the macros leave free: about 30 wires for addresses, enables, clocks
and scan, against 361 M3 and 271 M5 tracks. The cells set the width. Each
0.288 um of edge height has about one row, and each row holds one write flop
(1.35 um as SDFHx1), its share of the SRAM input hold buffers (up to five
HB1xp67 of 0.216 um for each of its two macro pins, 2.2 um), or a multiplexer
(0.49 um) and two slot flops (2.7 um): about 3.7 to 4.1 um in all. A channel of
13.0 um leaves rows of 10.8 um inside the keep-outs, about 30% full with every
hold buffer that the rule of thumb allows. The rows at the centre line also
take the trunk stop, the tunnel gate and its first tree buffers (about 57%
full there), and the rows at the clock end the two bank gates (ICGx8DC, 2.59
um each). Each channel has two or three VDD and VSS pairs of the M5 straps
(5.4 um pitch) over its whole height, fed from the M6 straps that cross the
macros.

The outline is release 1.3's by value. The utilization at the floorplan is
counted as in section 11.1, with each plain flop at the area of its scan twin,
the taps and the macros, over the core area. The derivative's synthesis has
4,686.4 um2 of cells before scan against 4,686.9 um2 for release 1.3, and the
macros 5,503.8 um2 against 5,503.8 um2, so the utilization is about 54.0%, as
release 1.3's.

20.3 Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's (section 13): M1 and M2 rails, M5 and M6 straps at
5.4 um over the whole core, macros included, M7 straps and the M8 and M9 mesh
at 21.6 um. Each macro's M4 supply rails join the M5 straps that cross it.
The macros draw their current over 84 um of height where release 1.3's drew it
over 42 um, and each tall macro now stands in both halves of the core.

Release 1.3 dropped 0.73% on VSS and 0.65% on VDD at 26.814 mW (run 21). The
derivative's power falls to about 20.1 mW (section 20.5), so by the current
alone the drop would be about 0.55% on VSS and 0.49% on VDD. The worst node of
release 1.5, a clock leaf buffer in a 10 um channel between two macros, shows
that a cluster of clock cells under few straps can double the drop locally,
and each channel here holds such a cluster at the centre line. The estimate
is therefore 0.6% per rail and at most 1.2% at a cluster, and with the macros
at 2.4 mW each (section 20.5) 0.7% and 1.4%, against 3%.

20.4 Clock trunk and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk runs from the core_clk pin east along the centre line (60.48 um), as
in release 1.0. The line crosses tunnel 0's pair from x = 46 to 92 um and
tunnel 1's from 94 to 141 um, where no cell can stand, so the stops east of
the manager stand in the two channels: the middle stop at x = 68.8 um in
tunnel 0's channel and the tunnel stop at x = 117.4 um in tunnel 1's, from
the core's west edge. The segments are 44.9 um and 48.6 um long on M6, the
horizontal layer, between the straps. The root, west and manager stops and the ingress, manager and
ungated taps stay where release 1.0 has them. Each tunnel gate hangs from the
stop in its own channel, just north or south of the line. Each port of
dp0_clk, dp1_clk and hclk drives one BUFx12f at its pin, which drives the
tree, so that the port's own net stays short (W12).

Each bank gate drives one macro clock pin and stands at it: at the south end
of tunnel 0's channel (y about 37.4 um) and at the north end of tunnel 1's
(y about 83.6 um). The SRAM branches fall from eight pins to four, and a bank
gate's load falls from two pins of 25 fF and 26 um of wire to one pin and a
short stub. Each branch from a tunnel gate to its bank gates runs about 30 um
down its own channel.

The targets and the plan are listed below, at SS on the routed design.

==========================================  ==============  ================================
segment                                     target          plan
==========================================  ==============  ================================
core_clk pin to each regional gate          at most 150 ps  about 50 to 130 ps, three or
                                                            four trunk stages
core_clk pin to flop clock pins             280 to 350 ps   315 ps, balanced as release 1.0
core_clk pin to the four SRAM clock pins    280 to 350 ps   303 ps, 12 ps before the flops
                                                            (section 12.4)
skew within each clock                      at most 80 ps   about 25 ps
core_clk flops behind a regional gate       at least 85%    99.8%, release 1.3's RTL
==========================================  ==============  ================================

The bank gates are ICGx8DC in LVT, release 1.3's choice, which now drives a
lighter load, and the tree stage pads each SRAM branch to its target as for
the 1.2 GHz grade. The balance offsets of section 12.5 are kept for the first
routed run, and read again from its clock report if a branch lands more than
10 ps from its target.

20.5 Budgets
~~~~~~~~~~~~

The budgets below are at SS with 5% OCV and the 30 ps setup uncertainty,
from release 1.3's routed timing (run 21) and the derivative's geometry. In
mode shift scan_en opens every gate through its test enable, and the 10 ns
period leaves each gate's enable about 8.9 ns, as in release 1.3.

=====================================  ==========  =============================================
path, mode func                        release     derivative
                                       1.3 slack
=====================================  ==========  =============================================
write register to both macros          +318.5 ps   the same fanout, one pin on each of two
                                                   macros 13 um apart, at least as good
ingress write data to write register   -           about 20 um to tunnel 0's channel and 70 um
                                                   to tunnel 1's, within about 40 ps of the
                                                   release 1.3 paths
read, macro to read slot               about 690   read data 240 ps derated, one AO22 and a few
                                       ps left     um to the slot in the channel
read slot to re-pacer                  -           20 to 60 um over the odd macro, up to 70 ps
                                                   with the slot flop's load
sw_rx_valid to the ingress gate        +112.6 ps   unchanged: the west strip, the trunk's west
enable                                             stop and the gate stay
bank gate enables                      +205.6 ps   the gate moves to its macro's clock pin in
                                                   the channel beside the buffer's control and
                                                   takes its clock later on a lighter load, at
                                                   least +150 ps
tunnel gate enables                    +229.8 ps   tunnel 0's gate at x = 68.8 um, at least 23
                                                   um from the west strip; tunnel 1's at 117.4
                                                   um, at least 72 um, with repeaters only in
                                                   tunnel 0's channel; at least +150 ps
SRAM input hold at FF                  met by      the same 55 ps derated hold; hold buffers in
                                       buffers     the channels as in release 1.3
=====================================  ==========  =============================================

Power at TT on the workload is estimated from release 1.3's 26.814 mW (run
21), of which the macros take 13.529 mW: 9.6 mW assumed (eight macros at 1.2
mW), 1.031 mW of leakage, 2.854 mW at the clock pins for the bank duty of
section 18.5 and 0.044 mW on the other pins. With one macro a bank, each
enabled bank edge clocks one pin, so the clock pins take 1.427 mW. The data
pins switch as often as before, since each write bit still drives one pin on
each bank, and the address and control pins halve in number. The macros then
take 4.8 + 0.516 + 1.427 + 0.044 = 6.79 mW at most, and the rest of the
block, 13.285 mW, changes only by the shorter SRAM branches and the bank
gates' lighter load (under 0.05 mW). The estimate is 20.1 mW. The 1.2 mW a
macro is the specification's figure for fakeram_256x128. Since each access
still moves the same bits, a macro twice as wide may draw more in silicon:
at 2.4 mW each the estimate is 24.9 mW. Both rest on the typical-only view
and the assumed active power, and are estimates.

20.6 Targets
~~~~~~~~~~~~

The derivative is judged on its routed design against the targets below,
each measured as for release 1.3.

==========================================  ===================================
target                                      bar
==========================================  ===================================
setup and hold, func and shift, SS and FF   0, with 5% OCV
insertion to flop and SRAM clock pins       280 to 350 ps
insertion to regional gates                 at most 150 ps
skew within each clock                      at most 80 ps
gate enables at the gate's clock arrival    meet setup, both modes, SS and FF
core_clk flops behind a regional gate       at least 85%
credit return, RTL and routed netlist       at most 5 core cycles
static IR drop                              at most 3% per rail
SLVT share                                  at most 35%
signal layers                               M1 to M7
lane drop on the routed netlist             no symbol lost or repeated
scan shift                                  every chain
four-state run                              no control output unknown after reset
utilization at the floorplan                reported, about 54.0%
power at TT on the workload                 reported against 20.1 mW
pins                                        release 1.3's abstract, 0 of 419 moved
==========================================  ===================================

A trial placement on this floorplan comes first, with scan flops, clock gates,
OCV and uncertainty. If its setup at SS is not within about 5% of the period
(50 ps) of the plan's figures, or global routing overflows, the floorplan is
redesigned at the cause before the clock tree is built.

20.7 Trial and corrections
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 33 placed the derivative on the reviewed floorplan with a west strip of
31.27 um (Runs 33 to 38: the wide-memory derivative built and signed off).
The placed setup slack at SS was +23.0 ps, on a chain of ten full adders in
the bandwidth manager, whose wires add under 1 ps, and every unit landed in
its column. Runs 34 and 35 routed it and passed every check of the sign-off
command, but the project's check of the hand-off views found the timing
model off the block in two places, and the plan was corrected as follows.

- dp0_clk's first tree buffer stood 79 um from its pin, since its tree lies
  in the band north of tunnel 1's pair, and the model's clock tree path
  read 11 ps under the clock report, because the model cannot carry the
  top's driver into a long port net. Each clock port other than core_clk
  now drives one buffer at its pin (W12, run 35).
- Tunnel 0's even macro, hanging from the north edge at 32.3 um from the
  die's west edge, covered the AHB pins there (up to 44.5 um). Their output
  buffers stood up to 10 um from their pins and ahb_hrdata's model read up
  to 6.8 ps under the block. The west strip is widened to 45.63 um, which
  narrows the east strip to 28.4 um (W11, run 36).

Run 36's placement on the corrected floorplan read +8.1 ps at SS, on a
32-bit counter of the ingress, within 5% of the period, and the floorplan
stood.

20.8 As built
~~~~~~~~~~~~~

Run 36 built the derivative to GDS at commit 8ba4cf2, and run 37, `make
signoff` from a clean checkout of that commit, built it again and gave
SIGNOFF PASS with every project check passing. The layout flow is release
1.0's scripts with the derivative's settings in flow/grade_wide.tcl and the
macro placement of flow/macros_wide.tcl; make wide-gds builds it stage by
stage, each stage writing its database, and make wide-signoff runs the
sign-off command and every project check on it. The table sets the plan
against the derivative as built, at SS in mode func unless named.

=========================================  ========================  ============================
item                                       plan                      built (run 36)
=========================================  ========================  ============================
west strip, channels, east strip           45.63, 13.0, 28.4 um      45.63, 13.014, 28.38 um
utilization at the floorplan               about 54.0%               53.97%
regional gates                             50 to 130 ps              48.6 to 98.4 ps
flops, SRAM clock pins                     315, 303 ps               301.1 to 319.7, 302.8 to
                                                                     306.8 ps
core_clk skew                              about 25 ps               18.9 ps (clock report),
                                                                     23.3 ps (sign-off)
ingress gate enable from sw_rx_valid       +112.6 ps, unchanged      +73.3 ps
tunnel and bank gate enables               at least +150 ps          +183.0 ps, +198.1 ps
setup WNS, hold WNS                        -                         +73.3 ps, +9.2 ps (func FF)
power at TT on the workload                20.1 mW                   19.983 mW
macro power                                6.79 mW                   6.772 mW
static IR drop                             0.6%, 1.2% at a cluster   0.77% VSS, 0.68% VDD
pins                                       release 1.3's abstract    0 of 419 moved
=========================================  ========================  ============================

The derivative differs from the plan in these places.

- The ingress gate's enable keeps +73.3 ps, not release 1.3's +112.6 ps.
  Synthesis builds the switch port's term as four gates after the input
  buffer (106 ps from the port to the gate's enable in run 34), where
  release 1.3 kept the one OR gate of release 1.1's ECO beside the gate
  (62.1 ps).
- The east strip is 28.4 um, not the 42.7 um that finding W2 asked for, to
  keep the AHB pins clear (W11). Tunnel 1's FIFO fills it and part of the
  band above, and its paths keep over 270 ps at placement.
- The IR drop peaks at two leaf buffers of tunnel 0's tree at the south
  edge of the band north of tunnel 1's pair, beside the keep-out gap (5.41 mV
  on VSS, 4.75 mV on VDD), not in a channel.

---------------------
21 Compact derivative
---------------------

The compact derivative puts the wide-memory design of release 1.6 (section
20) into a smaller outline, for a router die with less room. Its sources are
release 1.6's, release 1.3's RTL with its three patches, with no new patch:
the function at every port, the four fakeram_256x128 macros, the bank gates,
the clocks and every target of the requirements stay as written, at 1.0 GHz.
Only the outline and with it the pins, the floorplan, the power grid and the
clock trunk change. Its configuration is dp_bam_compact, and its build lives
in build/compact. It keeps release 1.6's departure from the requirements'
organisation of four 256x64 macros a tunnel, as section 20 states it: the
derivative is defined by dp_bam architecture plan, section 14, and its
limits charge 1.2 mW for each fakeram_256x128. Sections 21.1 to 21.7 are the
plan, written and reviewed before any layout run of the derivative.

21.1 Outline
~~~~~~~~~~~~

The outline is sized as section 11.1 sizes release 1.0's: standard cells at
their scan area, the taps and the macros over the core area, now at 65%
starting utilization in place of 54%, at 1.4:1 with the long sides north and
south, the height rounded to whole 0.27 um rows and the width to the 0.054 um
site, with the 1.08 um margin on each side. The floorplan script computes it
from the derivative's synthesis, as it did for release 1.0 before RTL freeze,
with the tap area of a first pass. The figures below start from release 1.6's
floorplan report (run 36); the tap area falls with the row count, so the
table gives both ends.

========================  ==================  =============================
item                      release 1.6         compact derivative (plan)
========================  ==================  =============================
cell area, scan (um2)     5,309.5             5,309.5 (the same netlist)
macro area (um2)          5,617.9             5,617.9
tap area (um2)            110.0               about 100 to 110
starting utilization      54% (frozen core)   65%
core area (um2)           20,451              16,965 to 16,981
rows, core height (um)    448, 120.960        408, 110.160
sites, core width (um)    3,131, 169.074      2,852 to 2,855, 154.008 to 154.170
aspect                    1.398               1.398 to 1.400
die (um)                  171.234 x 123.120   156.168 to 156.330 x 112.320
die area (um2)            21,082              17,541 to 17,559
========================  ==================  =============================

The 65% and the die area range come from dp_bam architecture plan, section
14, and the derivative's limits, in place of the 54% of the requirements,
which stays for releases 1.0 to 1.6. The specification's limits of the
derivative hold the die area between 17,300 and 17,650 um2, which is
narrower than the utilization alone: 66% would give 405 rows and about
17,290 um2, and 64% 411 rows and about 17,820 um2. The netlist is release
1.6's and is not changed, so the outline computed by the trial's floorplan
is frozen by value in the derivative's settings from then on, as release
1.0's was at RTL freeze. The project's floorplan check reads the floorplan
DEF and fails unless the core's aspect ratio lies within 1.4 +- 1%, the
utilization at the floorplan within 65% +- 1 point, and the die area within
the specification's range (the die's own aspect is 1.390 with the margins);
it is shown failing on release 1.6's layout.

21.2 Pins
~~~~~~~~~

The pins keep release 1.6's sides, layers and order by interface: the switch
port, credit return and lane-adapter state on the west edge with core_clk
mid-west, the AHB registers and hclk on the north edge, the scan ports on the
south edge and tunnel 0's stream north of tunnel 1's on the east edge. The
pin script reads release 1.6's abstract and places each signal pin at the
same fraction of its edge's length on the new die (0.912 in both
directions), on the nearest track of its layer, keeping the order along each
edge; where two pins would fall closer than two tracks, the later one moves
on to the second track after the earlier. Release 1.6's closest pins stand
0.096 um apart (two M4 or M5 tracks), 0.088 um once scaled, so such pins keep
two tracks and the pins after them move on by a few tracks at most. The pins
then lie about as follows, in um along the die edge from its south or west
end.

=====================  ==========  =====  ======================  =====================
interface              edge        layer  release 1.6             compact (0.912 scale)
=====================  ==========  =====  ======================  =====================
sw_rx_*, sw_crd_*      west        M4     34.2 to 96.1            31.2 to 87.7
core_clk, core_rst_n   west        M4     65.1 to 65.2            59.4 to 59.5
la_*                   west        M4     109.9 to 110.7          100.3 to 101.0
ahb_*, hclk, hresetn   north       M5     3.5 to 44.5             3.2 to 40.6
scan_*                 south       M5     3.5 to 44.5             3.2 to 40.6
dp0_*                  east        M4     64.0 to 78.6            58.4 to 71.7
dp1_*                  east        M4     49.1 to 59.1            44.8 to 53.9
=====================  ==========  =====  ======================  =====================

A script compares each pin's side, layer and order along its edge with
release 1.6's abstract and fails on any difference; it is shown failing on
an abstract with one pin moved to another side and on one with two pins
swapped.

21.3 Floorplan
~~~~~~~~~~~~~~

The macros are 84.0 um tall in a core of 110.16 um, so only 26.16 um of
height is left above and below them, against 36.96 um in release 1.6, and
the four still stand side by side. Release 1.6's back-to-back pairs with
tunnel 0's pair on the north edge and tunnel 1's on the south do not carry
over: the band north of tunnel 1's pair would be about 47.5 x 26.2 um (1,240
um2), against the 2,870 um2 of core that tunnel 0's re-pacer and link FIFO
need at the placement density below. Nor can a pair stand on the north or
the south edge west of about 41 um, since the AHB pins (north, to 40.6 um)
and the scan pins (south, to 40.6 um) would then lie over a macro, with
their buffers up to 84 um from the pins (finding W11 of release 1.6). A west
strip 41 um wide would hold the west units at a density of about 0.24 and
leave 18 um east of the banks for both link FIFOs.

The derivative's macros therefore stand in the middle of the core's height,
13.08 um from both the south and the north core edge, as two facing pairs
back to back, as in release 1.6. Each pair's pins face a 13.0 um channel
that holds its write register, read multiplexer and read slots, and each
write-register bit reaches its two macro pins by one straight M4 wire. A
band of 13.08 um (48 rows) runs along the whole width above and below the
macros, so every pin of the north and south edges has rows under it, and the
rows there are not cut. West of the pairs a narrow strip holds the ingress,
the credit unit, the manager, the registers and bam_ahb, and east of them a
wide strip holds most of both link FIFOs, near the dp pins in the middle of the east
edge (44.8 to 71.7 um). Tunnel 0's pair keeps its read data at the north end
of its channel (S and FS) beside its re-pacer in the north band, and tunnel
1's at the south end (FN and N) beside its re-pacer in the south band, so
each re-pacer writes its link FIFO from its own band toward its own half of
the east strip.

The strips, bands and channels are sized from release 1.6's placed
standard-cell area by unit (run 36's placed DEF, read by
scripts/unit_areas.py; cells that flat synthesis does not name join the unit
of most of their loads), at the placement density of 0.62 that the flow
uses:

===============================  ===========  =============  ============================
unit                             cells (um2)  core at 0.62   where
===============================  ===========  =============  ============================
ingress, manager, credit,        673.8        1,087          west strip and the west ends
registers, AHB, clock control,                               of both bands
resets and unassigned cells
tunnel 0 buffer (write           644.2        1,039          tunnel 0 channel, its ends in
register, read slots, flags,                                 the bands
hold)
tunnel 1 buffer                  638.8        1,030          tunnel 1 channel, its ends
tunnel 0 re-pacer                295.4        476            north band over tunnel 0's
                                                             channel and odd bank
tunnel 1 re-pacer                295.6        477            south band over tunnel 1's
tunnel 0 link FIFO               1,483.9      2,393          east strip, north half, and
                                                             the north band's east end
tunnel 1 link FIFO               1,482.9      2,392          east strip, south half, and
                                                             the south band's east end
all                              5,514.7      8,895          -
===============================  ===========  =============  ============================

The columns are listed below, in um from the core's west edge (a core of
154.008 um; a wider core by rounding widens the east strip), with each
macro's orientation. The west strip is a setting (a share of the core width,
0.0877, rounded to sites) and every other column follows from it, the
channel width and the macro width.

=========================  ==================  ===========  ===================================
column                     x                   orientation  holds
=========================  ==================  ===========  ===================================
west strip                 0 to 13.50          -            west units, 1,487 um2 with the
                                                            bands' ends, density about 0.45
tunnel 0, even bank        13.50 to 30.22      S            -
tunnel 0 channel           30.22 to 43.22      -            write register, read slots
tunnel 0, odd bank         43.22 to 59.94      FS           -
keep-outs of both pairs    59.94 to 62.10      -            nothing
tunnel 1, even bank        62.10 to 78.82      FN           -
tunnel 1 channel           78.82 to 91.82      -            write register, read slots
tunnel 1, odd bank         91.82 to 108.54     N            -
east strip                 108.54 to 154.01    -            both link FIFOs
=========================  ==================  ===========  ===================================

The macros stand from 13.08 to 97.08 um of the core's height, each moved by
less than one M4 track so that its clock pin lies on a track. Net of the
1.08 um keep-outs beside the macros and the 0.54 um keep-outs above and
below them, the rows of each region and the cells planned in them are as
follows.

=======================  ==========  ==============================================
region                   rows (um2)  cells planned (um2)
=======================  ==========  ==============================================
east strip               4,916       both link FIFOs, 2,967, a fill of 0.60; their
                                     trees, the dp clock buffers and repeaters spill
                                     into the band ends over tunnel 1's pair
north band over pairs    1,129       tunnel 0's re-pacer, 295; tunnel 0's channel
                                     spill; the FIFO spill at its east end
south band over pairs    1,129       tunnel 1's re-pacer, 296; tunnel 1's channel
                                     spill; the FIFO spill at its east end
west strip               1,369       west units, 674, with the AHB flops at the
                                     north end, a fill of 0.49
each channel             907         write register, read multiplexer and read
                                     slots; the rest of the buffer's 644 spills
=======================  ==========  ==============================================

A tunnel buffer's 644 um2 fills 71% of its channel's rows, more than the
placement density of 0.62 allows, so at least 130 um2 of it, mostly input
hold buffers and flag logic, goes to the band rows at the channel's ends, as
in release 1.6, where the same channel held the same buffer. Those mouths,
where a band meets 534 macro pins, are where the trial's global route is
watched first. The placement has no region
constraint, as for release 1.0 (section 11.2). The two pairs stand back to
back with only their 1.08 um keep-outs between them, so the rows there are
cut and no standard cell stands in a gap that the grid does not feed. The
floorplan script finds the macros by query and places them from these rules.

Each channel is sized from what it carries, as in release 1.6 (section
20.2): the 534 pins of two macro edges at 0.288 um, one wire per pin on M4,
which needs one track in six, and about 30 vertical wires and the read
data's 128 against 361 M3 and 270 M5 tracks. The cells set the width at
13.0 um.

The routing demand around the 128-bit buses at the higher density is as
follows. Over a macro only M5 and above are free, so the horizontal wires
that cross the pairs use M6, with about 1,300 tracks over 84 um, about 900
after the straps and the router's 0.25 adjustment. The write data cross
tunnel 0's even bank twice (128 bits to each channel, 256 wires) and tunnel
1's even bank once (128), and the buses between the channels and the bands
run in the bands (M2, M4 and M6, about 290 + 270 + 200 tracks in 13.08 um,
less the rails and straps). Each re-pacer's 72-bit FIFO word and its
control cross the band to the east strip (about 80 wires in a band of some
500 horizontal tracks), and each tunnel's 128 read bits leave its channel at
the read end into its band. The highest demand is thus about 260 of 900 M6
tracks over tunnel 0's even bank and about 130 of 500 tracks in each band, a
third or less of the capacity. Release 1.6's global route did not overflow,
with 128-bit demands of the same kind over 1.1 times the width. The trial's
global route judges the estimate: it must end without overflow, and the
congestion at the channel mouths is read from its report.

21.4 Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.6's (section 20.3): M1 and M2 rails, M5 and M6 straps
at 5.4 um over the whole core, macros included, M7 straps and the M8 and M9
mesh at 21.6 um, each macro's M4 supply rails joined to the M5 straps that
cross it. The bands and the channels lie under full straps. The grid's
pitch stays, so it has about 17% fewer straps for the same current.

Release 1.6 dropped 0.77% on VSS and 0.68% on VDD at 19.98 mW in 21,082 um2
of die (run 36). The derivative's power is about the same (section 21.6) in
17,550 um2. The macro area does not shrink, so the standard cells' 13.2 mW
now flows in about 11,350 um2 of core outside the macros, against 14,830,
and their current density rises by about 1.28. With the drop proportional
to that density, the estimate is 0.99% on VSS and 0.87% on VDD. The east
strip is the densest region: the FIFOs fill its rows to 0.60 where release
1.6 averaged 0.37, so if the drop follows the local fill, the FIFO rows see
about 1.25%, and about 2.5% where a clock cluster doubles it, about half a
point under the 3% limit. With the macros at 2.4 mW each the power rises by
2.8 mW (9.6 against 6.77 mW), which adds about 0.1 point at the FIFOs. The
sign-off command judges the drop at the specification's 1.2 mW a macro. If
the routed drop passes 2% on either rail, straps are added over the east
strip before the release.

21.5 Clock trunk and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk runs from the core_clk pin (west edge, 59.4 um) east along the
core's centre line (56.16 um from the die's south edge), as in release 1.6,
and its stops stand where cells can: the root, west and manager stops in
the west strip at 4.0, 9.0 and 11.0 um from the die's west edge, the middle
stop in tunnel 0's channel at 37.8 um and the tunnel stop in tunnel 1's
channel at 86.4 um. The segments are 5.0, 2.0, 28.8 and 48.6 um long on M6,
against 16, 5, 44.9 and 48.6 um in release 1.6. Each tunnel gate hangs from
the stop in its own channel; the ingress and ungated taps stay at the west
stop and the manager tap at the manager stop. Each port of dp0_clk, dp1_clk
and hclk drives one BUFx12f at its pin, as in release 1.6 (W12). Each bank
gate drives one macro clock pin and stands at it: at the south end of tunnel
0's channel (about 14.6 um from the die's south edge) and at the north end
of tunnel 1's (about 97.9 um), each about 42 um down or up its channel from
the tunnel gate.

The trunk to the tunnel gates is about 32 um shorter than release 1.6's,
about 10 ps at SS, and the west regions' trees span a strip of 13.5 x 110 um
and the bands' west ends, where release 1.6's spanned a strip of 45.6 um.
Each branch reaches the 280 ps floor by planned delay on its own branch: the
tree stage pads each regional branch and each SRAM branch to its target,
with pads that feed that branch alone, as for release 1.6 (section 12.5), and
adds no detour. The targets are release 1.6's: 315 ps at the flops and 303
ps at the SRAM clock pins. Tunnel 0's FIFO rows lie 73 to 172 um from its
gate in tunnel 0's channel, counting both directions, and tunnel 1's 24 to
124 um from its gate, where release 1.6's tunnel 0 FIFO lay 25 to 100 um from
its gate. Tunnel 0's tree therefore reaches sinks from 0 to about 170 um, so
the tree builder gives its far FIFO clusters a stage more and the padding
of its near clusters grows; the 280 ps floor is met by pads at the near
clusters and the 350 ps ceiling by the stage count at the far ones, which
the tree stage balances to 315 ps as in release 1.6.

==========================================  ==============  ================================
segment                                     target          plan
==========================================  ==============  ================================
core_clk pin to each regional gate          at most 150 ps  about 40 to 90 ps, three or four
                                                            trunk stages
core_clk pin to flop clock pins             280 to 350 ps   315 ps, padded on each branch
core_clk pin to the four SRAM clock pins    280 to 350 ps   303 ps, 12 ps before the flops
skew within each clock                      at most 80 ps   about 25 ps
core_clk flops behind a regional gate       at least 85%    99.76%, release 1.6's RTL
==========================================  ==============  ================================

The balance offsets of section 12.5 are kept for the first routed run and
read again from its clock report if a branch lands more than 10 ps from its
target.

21.6 Budgets
~~~~~~~~~~~~

The budgets are at SS with 5% OCV and the 30 ps setup uncertainty, from
release 1.6's timing (run 36, routed unless marked placed) and the
derivative's geometry. The SRAM figures rest on the macro's typical-only
view with its 10% derate and are estimates. In mode shift scan_en opens
every gate through its test enable, and the 10 ns period less the 300 ps
shift uncertainty leaves each gate's enable about 8.6 ns or more (release
1.6: at least +8,889 ps).

=====================================  ==========  =============================================
path, mode func                        release     derivative
                                       1.6 slack
=====================================  ==========  =============================================
write register to both macros          -           the same channel, pins and fanout as
                                                   release 1.6: unchanged
ingress write data to write register   -           about 20 um to tunnel 0's channel and 70 um
                                                   to tunnel 1's, as in release 1.6
read, macro to read slot               about 690   read data 240 ps derated (an estimate),
                                       ps left     one AO22 in the channel: unchanged
read slot to re-pacer                  -           the re-pacer in the band at the read end,
                                                   10 to 30 um, shorter than release 1.6's
re-pacer to link FIFO                  +102.1,     72 bits from the band over the pair to the
                                       +222.9 ps   FIFO rows: tunnel 1's 20 to 120 um, tunnel
                                       (placed)    0's 50 to 173 um to its farthest entry, up
                                                   to 95 ps of wire and repeaters; at least
                                                   +20 ps for tunnel 0, +50 ps for tunnel 1
sw_rx_valid to the ingress gate        +73.3 ps    the pin, the ingress and the gate stay in
enable                                             the west strip: about +73 ps, at least +50
bank gate enables                      +198.1 ps   the gate at its macro's clock pin, 42 um
                                                   from the tunnel gate: at least +150 ps
tunnel gate enables                    +183.0 ps   tunnel 0's gate 25 um from the west strip,
                                                   tunnel 1's 73 um: at least +150 ps
SRAM input hold at FF                  met by      the same 55 ps derated hold (an estimate),
                                       buffers     buffers in the channels as in release 1.6
=====================================  ==========  =============================================

Power at TT on the workload is estimated from release 1.6's 19.983 mW (run
36), of which the macros take 6.772 mW, which the derivative keeps: the same
macros, bank duty and assumed power. The other 13.21 mW is the standard
cells' internal and leakage power, which does not change with the outline,
and the switching of wires, which falls with their length: lengths fall by
about 9% with the edges, and the wire share of the switching is at most
about a third, so at most 0.4 mW less, while the added clock pads take about
0.1 mW. The estimate is 19.7 mW, with the macros' part (6.77 mW) an estimate
on the typical-only view and the specification's 1.2 mW a macro.

21.7 Targets
~~~~~~~~~~~~

The derivative is judged on its routed design against the targets below,
each measured as for release 1.6.

==========================================  ===================================
target                                      bar
==========================================  ===================================
setup and hold, func and shift, SS and FF   0, with 5% OCV
insertion to flop and SRAM clock pins       280 to 350 ps
insertion to regional gates                 at most 150 ps
skew within each clock                      at most 80 ps
gate enables at the gate's clock arrival    meet setup, both modes, SS and FF
core_clk flops behind a regional gate       at least 85%
credit return, RTL and routed netlist       at most 5 core cycles
static IR drop                              at most 3% per rail
SLVT share                                  at most 35%
signal layers                               M1 to M7
lane drop on the routed netlist             no symbol lost or repeated
scan shift                                  every chain
four-state run                              no control output unknown after reset
die area                                    17,300 to 17,650 um2
aspect, utilization at the floorplan        1.4 +- 0.01, 65% +- 1 point, reported
power at TT on the workload                 reported against 19.7 mW
pins                                        release 1.6's sides, layers and order
macros, keep-outs, channels, chains         release 1.6's floorplan check:
                                            orientations S, FS, FN and N, 1.08
                                            um keep-outs, 13.0 um channels,
                                            chains by clock, no row between the
                                            pairs
hand-off views                              GDS, LEF, Liberty at SS and FF,
                                            netlist, SPEF, SDC, per-region
                                            insertion and skew reports
==========================================  ===================================

CI runs the derivative's flow through global placement, its equivalence to
the scan netlist, the floorplan check on its placed DEF and the sign-off
command's early run on that DEF.

A trial placement and global route on this floorplan come first, with scan
flops, clock gates, OCV and uncertainty. If the placed setup at SS is not
within about 5% of the period (50 ps) of the plan's figures, or global
routing overflows, the floorplan is redesigned at the cause, and the reason
recorded, before the clock tree is built. If tunnel 0's re-pacer to FIFO
paths keep under +50 ps there, its re-pacer moves east in the north band,
and the read slot path that then grows is budgeted again.

21.8 Trial and corrections
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 39 placed the derivative on the reviewed floorplan and routed it
globally (Runs 39 to 43: the compact derivative built and signed off). The
floorplan script computed a core of 153.900 x 110.160 um from the
synthesis, at 65.00% with 92.1 um2 of taps, and a die of 156.060 x 112.320
um (17,528.7 um2). The placed setup slack at SS was +67.4 ps, on the credit
unit, global routing ended without overflow, and every unit landed in the
region the plan gave it, so the floorplan stood and the outline was frozen
at those figures. Run 40 routed it and passed every check of the sign-off
command, and three faults were corrected before run 41.

- The project's view check took the die from section 11.1's table and
  missed the derivative's outline. It now takes a derivative's die from
  make compact-signoff.
- The two-track rule of the pin script pushed the densest run of dp1 pins
  0.4 um past the end of its group. Such a run now moves back to the
  group's end, in order and two tracks apart.
- Tunnel 1's even SRAM branch landed 20 ps over its target (323.5 ps), since
  the tree stage's last choice of threshold voltage for a pad began from
  RVT. It now begins from the pad's own voltage, which releases 1.0, 1.5
  and 1.6 do not notice: they rebuilt byte-equal.

21.9 As built
~~~~~~~~~~~~~

Run 41 built the derivative to GDS at commit ee7b712, and run 42, `make
signoff` from a clean checkout, built it again and gave SIGNOFF PASS with
every project check passing. The layout flow is release 1.0's scripts with
the derivative's settings in flow/grade_compact.tcl, which reads release
1.6's in flow/grade_wide.tcl first; make compact-gds builds it stage by
stage, each stage writing its database, and make compact-signoff runs the
sign-off command and every project check on it. The table sets the plan
against the derivative as built, at SS in mode func unless named.

=========================================  ========================  ============================
item                                       plan                      built (run 41)
=========================================  ========================  ============================
core, die                                  154.0 x 110.16 um,        153.900 x 110.160 um,
                                           17,541 to 17,559 um2      17,528.7 um2
utilization at the floorplan               65%                       65.00%
west strip, channels, east strip           13.50, 13.0, 45.5 um      13.50, 13.014, 45.33 um
regional gates                             40 to 90 ps               46.8 to 91.7 ps
flops, SRAM clock pins                     315, 303 ps               297.4 to 322.8, 296.3 to
                                                                     301.7 ps
core_clk skew                              about 25 ps               26.6 ps (clock report),
                                                                     25.4 ps (sign-off)
ingress gate enable from sw_rx_valid       about +73 ps              +81.1 ps
tunnel and bank gate enables               at least +150 ps          +207.0 ps, +237.7 ps
setup WNS, hold WNS                        -                         +81.1 ps, +5.4 ps (shift FF)
power at TT on the workload                19.7 mW                   19.955 mW
macro power                                6.77 mW                   6.770 mW
static IR drop                             0.99% VSS, 0.87% VDD,     0.93% VSS, 0.85% VDD
                                           1.25% at the FIFOs
pins                                       release 1.6's sides,      0 of 419 out of side, layer
                                           layers and order          or order
=========================================  ========================  ============================

The derivative differs from the plan in these places.

- Power is 19.955 mW, 0.26 mW over the estimate and 0.03 mW under release
  1.6's 19.983 mW. The wires are 9.5% shorter (216,770 against 239,634 um)
  and their capacitance 10.5% lower, but the switching power fell only 0.09
  mW (3.444 against 3.536 mW), since the pins' capacitance carries most of
  it, where the plan allowed up to 0.4 mW. The clock network took 0.04 mW
  more, with 419 kept cells against release 1.6's 403, and the internal
  power 0.06 mW more, with 876 hold buffers against 810.
- The worst VSS node is a leaf buffer of tunnel 0's FIFO tree at the
  north-east of the east strip (6.5 mV), as the plan's local case put it,
  at 0.93%, under the 2% at which straps would have been added.
- Hold is +5.4 ps, from scan_in[5] to a FIFO word's scan input in mode
  shift at FF, where release 1.6 kept +9.2 ps.

------------------------------
22 Release 1.8, the mended RTL
------------------------------

Release 1.8 mends three faults that releases 1.0 to 1.7 share, two in the RTL
and one in the shift constraints. Both RTL mends change the netlist, so the
block is built again from synthesis to GDS, and the grade and both
derivatives are built from the same RTL.

22.1 Build
~~~~~~~~~~

The RTL carries release 1.1's change (section 16) and release 1.3's bank
gates (section 18) as its own source. The block is laid out by release 1.0's
layout scripts in release 1.0's outline, macro rows and trunk, with release
1.3's pin edges, layers and groups and the pins placed anew along their edges.
The bank gates come from the RTL and take the drive and threshold voltage
that section 18.7 chose, ICGx8DC_ASAP7_75t_L. Each clock port other than
core_clk drives one BUFx12f at its pin, as in the derivatives (section 20.8). The first build without them left the hand-off model's dp0_clk
insertion 6 ps under the clock report at the top's driver. The grade and the
wide-memory derivative keep the pins of the block's abstract, and the compact
derivative those of the wide-memory derivative. The ECO stages of sections 16
and 18 are kept in the tree and run at commit 51193ab.

22.2 Mends
~~~~~~~~~~

The mends are listed below.

================================  ==========================================  ==============================
fault                             mend                                        rules
================================  ==========================================  ==============================
both tunnels on one HopID were    each path holds the HopID that it opened    dp_bam interface, sections
granted credits into one buffer   on (11 flops a path), opens only while no   2.4, 3 and 6.2, sections 5.2
                                  other path holds it, and closes on a        and 5.3
                                  HopID write
the link went without a word      a due word that is not ready goes out as    dp_bam interface, sections
while the re-pacer waited         fill once the link FIFO falls to its        4.2 and 4.3, section 3.3
                                  reserve (a 6-bit level register in each
                                  FIFO)
shift hold behind the clock       mode shift leaves scan_en free, so that     constraints of mode shift
gates was not timed at sign-off   the flops behind every gate are timed
================================  ==========================================  ==============================
