..
   ----------------------------------------------------------------------------
   interface.rst   dp_bam ports, registers and formats
   ----------------------------------------------------------------------------

================
dp_bam interface
================

dp_bam connects to the router's switch and lane adapter on core_clk, to two DP
OUT adapters on their link clocks and to the fabric's AHB-Lite bus on hclk. All
outputs except scan_out come straight from flip-flops of their clock. The
quantities E, L and P of the bandwidth manager are defined in dp_bam block
specification, section 6.1.

-------
1 Ports
-------

The ports are listed below. A budget is the delay outside the block, counted
from the mean clock arrival at the block's registers, and its minimum is zero.
Inputs are driven by BUFx2_ASAP7_75t_R, clocks by BUFx4_ASAP7_75t_R, and outputs
drive 4 fF. The scan budgets apply in mode shift against each chain's clock, and
in mode func scan_en and scan_mode are held at 0.

=============  ===  =====  ========  ==========  ==================================================================
port           dir  width  clock     budget      meaning
=============  ===  =====  ========  ==========  ==================================================================
core_clk       in   1                clock       core clock, 1.0 GHz
core_rst_n     in   1      async                 core reset, active low
sw_rx_valid    in   1      core_clk  in 450 ps   beat valid
sw_rx_sop      in   1      core_clk  in 450 ps   first beat of a packet (header beat)
sw_rx_eop      in   1      core_clk  in 450 ps   last beat of a packet
sw_rx_data     in   128    core_clk  in 450 ps   beat
sw_crd_valid   out  1      core_clk  out 450 ps  credit beat valid
sw_crd_hopid   out  11     core_clk  out 450 ps  path (HopID) of the credit beat
sw_crd_count   out  10     core_clk  out 450 ps  credits granted by the beat, 1 to 512, or 0 for a path clear
la_gen         in   1      core_clk  in 550 ps   lane generation, 0 Gen2 (10 Gb/s a lane), 1 Gen3 (20 Gb/s a lane)
la_width       in   1      core_clk  in 550 ps   lane width, 0 x1, 1 x2
la_up          in   1      core_clk  in 550 ps   lane adapter up, link bandwidth 0 while low
dp0_clk        in   1                clock       DP OUT 0 link clock, 81 to 405 MHz
dp0_rst_n      in   1      async                 DP OUT 0 reset, active low
dp0_tx_data    out  64     dp0_clk   out 990 ps  eight symbols, symbol i in bits [8i+7:8i], symbol 0 first
dp0_tx_k       out  8      dp0_clk   out 990 ps  bit i set when symbol i is a control (K) symbol
dp0_tx_valid   out  1      dp0_clk   out 990 ps  a word is presented in this cycle (no back-pressure)
dp1_clk        in   1                clock       DP OUT 1 link clock, 81 to 405 MHz
dp1_rst_n      in   1      async                 DP OUT 1 reset, active low
dp1_tx_data    out  64     dp1_clk   out 990 ps  eight symbols, symbol i in bits [8i+7:8i], symbol 0 first
dp1_tx_k       out  8      dp1_clk   out 990 ps  bit i set when symbol i is a control (K) symbol
dp1_tx_valid   out  1      dp1_clk   out 990 ps  a word is presented in this cycle (no back-pressure)
hclk           in   1                clock       AHB clock, 250 MHz
hresetn        in   1      hclk      in 1.8 ns   AHB reset, active low, asserted and released synchronously to hclk
ahb_hsel       in   1      hclk      in 1.8 ns   slave select
ahb_haddr      in   12     hclk      in 1.8 ns   byte address in the 4 KB window
ahb_htrans     in   2      hclk      in 1.8 ns   transfer type
ahb_hwrite     in   1      hclk      in 1.8 ns   write
ahb_hsize      in   3      hclk      in 1.8 ns   transfer size, only 3'b010 (word) is legal
ahb_hwdata     in   32     hclk      in 1.8 ns   write data
ahb_hready     in   1      hclk      in 1.8 ns   bus HREADY
ahb_hrdata     out  32     hclk      out 1.8 ns  read data
ahb_hreadyout  out  1      hclk      out 1.8 ns  slave ready
ahb_hresp      out  1      hclk      out 1.8 ns  0 OKAY, 1 ERROR
ahb_irq        out  1      hclk      out 1.8 ns  level interrupt, OR of IRQ_STATUS AND IRQ_ENABLE
scan_en        in   1      chains    in 40%      shift enable, also the test enable of all clock gates
scan_mode      in   1      chains    in 40%      test mode, bypasses the reset synchronizers and gates scan_out
scan_in        in   10     chains    in 40%      chain inputs, chains 0 to 6 core_clk, 7 dp0_clk, 8 dp1_clk, 9 hclk
scan_out       out  10     chains    out 40%     chain outputs, 0 in mode func
=============  ===  =====  ========  ==========  ==================================================================

-------------
2 Switch port
-------------

2.1 Beats and packets
~~~~~~~~~~~~~~~~~~~~~

The switch port carries packets as beats of 128 bits under the rules below.

- A beat is taken on each core_clk edge with sw_rx_valid at 1. There is no
  back-pressure. The switch sends a beat only when it holds a credit for the
  beat's path, and a header beat only when it holds a credit for every beat of
  the packet.
- A packet is a header beat (sw_rx_sop at 1) followed by 1 to 16 payload beats,
  the last with sw_rx_eop at 1. A header beat does not carry eop. Idle cycles
  may appear anywhere inside a packet.
- Framing follows sop and eop. A beat with no open packet and no sop counts in
  LOST_BEATS only. A sop while a packet is open ends that packet there, keeping
  its stored beats, and starts a new one.
- Each beat of an accepted packet, header included, is stored as one 128-bit
  buffer entry and takes one credit. The re-pacer strips the header entry.
- A beat sent while neither tunnel is enabled and no credit is outstanding on
  either path breaks the credit rule above. It is still taken, like any beat
  that meets no open tunnel. A header beat counts 1 in DROP_PACKETS and 1 in
  LOST_BEATS and sets IRQ_STATUS.DROP. A payload beat with no open packet
  counts 1 in LOST_BEATS only and sets no status bit. Nothing is stored and no
  credit is returned. Release 1.0 left this outcome open, since such a beat
  could meet a stopped ingress clock and be lost without a count.

2.2 Header beat
~~~~~~~~~~~~~~~

The USB4 tunneled packet header takes bits [31:0] of the header beat, as listed
below. Bits [127:32] are ignored.

=======  ======  ===============================
bits     field   use
=======  ======  ===============================
[31:28]  PDF     packet type, section 2.3
[27]     SuppID  not used, covered by the HEC
[26:16]  HopID   path, selects the tunnel
[15:8]   Length  covered by the HEC, not checked
[7:0]    HEC     header check
=======  ======  ===============================

The HEC is a CRC-8 with the polynomial x^8 + x^2 + x + 1 (0x07), initial value 0
and no final XOR, computed over bits [31:8] with bit 31 first. Taken bytewise it
covers bits [31:24], then [23:16], then [15:8]. Its check value for the ASCII
string 123456789 is 0xF4. Examples are listed below.

=============  ===  =====  ======  ===========================
header [31:0]  PDF  HopID  Length  outcome
=============  ===  =====  ======  ===========================
0x100840CD     1    8      0x40    accepted, HEC 0xCD
0x1008000A     1    8      0x00    accepted, HEC 0x0A
0x2009108E     2    9      0x10    accepted, HEC 0x8E
0x100940CD     1    9      0x40    dropped, HEC should be 0xD8
=============  ===  =====  ======  ===========================

2.3 Packet types
~~~~~~~~~~~~~~~~

The packet types are handled as listed below.

=====  ==========  ===============================================================
PDF    packet      handling
=====  ==========  ===============================================================
4'h1   video       Each payload beat holds two 64-bit link words, word 0 in bits
                   [63:0], sent first, and word 1 in bits [127:64]. Each word is
                   sent as eight data symbols (k = 0).

4'h2   clock sync  The first payload beat sets the stream's data words per TU from
                   bits [6:0] (1 to 64, where 0 and values above 64 mean 64) and
                   the fill symbol code from bits [15:8]. Other bits and further
                   payload beats are ignored, and the packet sends no word.

other              Stored and read like any packet, with credits flowing. The
                   re-pacer discards the payload.
=====  ==========  ===============================================================

2.4 Dropped packets
~~~~~~~~~~~~~~~~~~~

A packet is dropped when its HEC is wrong or its HopID matches no open path.
The credit path of tunnel n takes the packets of the HopID that it opened on,
and only while it is open and CTRL bit n is 1 (section 3). No two paths hold
the same HopID, so at most one tunnel matches a header. The beats of a
dropped packet are not stored and no credit is returned for them, because its
HopID cannot be trusted. DROP_PACKETS counts 1, LOST_BEATS counts each of its
beats, header included, and IRQ_STATUS.DROP is set. The counters change two
cycles after the beat is decided.

--------------
3 Credit beats
--------------

A credit beat is presented for one cycle with sw_crd_valid at 1 and carries a
path (sw_crd_hopid, the HopID that the path opened on) and a count. sw_crd_hopid
and sw_crd_count hold their last value while sw_crd_valid is 0. For each path, L
is the credit limit and O the outstanding credits, the credits granted to the
switch and not yet returned or withheld. O includes the beats in the buffer and
the credits of dropped beats. The rules are listed below.

- Enable. While CTRL bit n is 1, the path of tunnel n opens on the HopID in
  TUNn_HOPID as soon as the other path is closed with its guard ended or holds
  a different HopID. When both paths could open on the same HopID on one edge,
  path 0 opens. A waiting tunnel reads as a closed path. Its packets are not
  accepted, O follows the buffer occupancy in TUNn_CREDITS[9:0], and
  TUNn_LIMITS shows L and P as the manager computes them. On opening, the path
  keeps its HopID until it closes, O is set to the buffer occupancy, one beat of
  L - O credits is sent if that is positive, and O becomes L. Packets for the
  tunnel are accepted only while its path is open.
- Return. Each buffer read frees one entry. While O <= L its credit is returned
  and O stays. While O > L, after L has been lowered, it is withheld and O falls
  by 1. Credits already granted are never revoked.
- Raised limit. When L rises above O, L - O credits are sent and O becomes L.
- Beats. At most one beat is presented per cycle, and it carries all credits
  pending for its path, up to 512. The round robin turns after every beat, so
  when both paths have a beat due, the path that did not send the last beat
  goes first. Path 0 goes first after reset.
- Latency. From the edge on which the buffer issues the SRAM read command to the
  edge that presents sw_crd_valid for that credit, 3 core cycles when only that
  path has a beat due and 4 when both have. The limit is 5.
- Path clear. When CTRL bit n goes from 1 to 0, the path closes, and one beat
  with count 0 is sent on its HopID in its turn. Credits pending for the path
  are discarded. If that beat is presented from edge t, the switch must set its
  count for the path to 0, and its last beat on the path must be taken no later
  than edge t + 16. A CTRL bit that falls before its path has opened sends no
  beat.
- HopID change. When TUNn_HOPID differs from the HopID of the open path, the
  path closes one edge later, with the clear beat on its old HopID, as when
  CTRL bit n goes to 0. After the guard it opens on the new HopID under the
  enable rule. Headers judged before the path closes are taken on the old
  HopID.
- Closed path. Beats on a closed path are dropped. An open packet of the tunnel
  is closed at once, and its later beats count in LOST_BEATS only. No credit is
  returned, and O follows the buffer occupancy, which TUNn_CREDITS[9:0]
  shows. After a path clear presented from edge t the path opens no earlier than
  edge t + 18.
- Core reset. O, pending returns and both buffers are cleared. The switch shares
  core_rst_n and clears its own counts, and no tunnel is enabled after reset.

With these rules at most one path holds any HopID, from its opening to the end
of its guard. The credits held by the switch for a HopID plus the entries in the
buffer of the path that holds it stay within that path's O, and O stays within
512.

-------------
4 Link output
-------------

4.1 Words
~~~~~~~~~

Each link word is 64 bits with 8 K flags. Data words and fill words are formed
as listed below.

====  ========  ========================================================
word  dpN_tx_k  dpN_tx_data
====  ========  ========================================================
data  8'h00     eight data symbols from the video payload
fill  8'hFF     eight copies of the fill symbol code (8'hBC after reset)
====  ========  ========================================================

4.2 Transfer units
~~~~~~~~~~~~~~~~~~

The re-pacer forms the stream from transfer units (TU) under the rules below.

- A TU is 64 words. In each TU the re-pacer sends D data words and then 64 - D
  fill words, with D = min(stream words per TU, P). The stream words per TU are
  64 after reset.
- Data words are taken in order from the video payload, and each is sent exactly
  once.
- A due data word that has not reached the re-pacer is waited for only while
  the link FIFO holds more than 6 words as the core side counts them (section
  4.3). Otherwise the slot is sent as a fill word. A data slot can therefore
  become fill while the buffer still holds video, as behind a run of other
  packets at P = 64.
- The first word of a stream, and the first after a link reset, is waited for
  instead while the buffer holds an entry, from the write register through the
  SRAM, a read in flight and the read slots to the gearbox. It becomes fill
  when the buffer is empty.
- A data slot sent as fill is an underrun. TUNn_UNDERRUNS then counts 1 and
  IRQ_STATUS.UNDERRUNn is set, one cycle after the fill word. The TU keeps its
  length.
- A new P is first sampled into the re-pacer, which takes one cycle. It is then
  taken at the end of a TU, or in any cycle while the re-pacer is not streaming
  or is stopped by a link reset. The P in use is 0 after reset. A P computed
  while an earlier one still waits for its TU boundary is offered once that
  one is taken, and is taken at the next boundary.
- A clock-sync setting applies from the first TU boundary after every data word
  ahead of the packet has been sent. A second clock-sync packet before that
  boundary replaces the pending setting.
- Streaming starts when the tunnel is enabled and its buffer holds an entry. An
  idle timer counts while the buffer and the gearbox are empty, and it restarts
  on each tunnel wake, each buffer write and each stored entry. The stream ends
  at the next TU boundary after 256 idle cycles. Every data word due in that
  idle tail is an underrun.
- Disabling a tunnel does not stop its stream. E becomes 0 and so does P, the
  TUs carry only fill words and the buffer keeps its data until the tunnel is
  enabled again. The stream does not time out while data waits.

4.3 Link FIFO and valid
~~~~~~~~~~~~~~~~~~~~~~~

The link FIFO holds DEPTH = 32 words, written in core_clk and read in dpN_clk.
The link side reads a word in each dpN_clk cycle in which the FIFO is not empty
and presents it with dpN_tx_valid at 1 in the next cycle. dpN_tx_data and
dpN_tx_k are cleared by the reset and hold their last word while dpN_tx_valid is
0. The core side counts the words in the FIFO as its write pointer less the
synchronized read pointer, plus the word in the re-pacer's output register.
Because the read pointer arrives late, this count can exceed the words that the
link side still holds.

From the first word of a stream, and from the first word after a link reset,
dpN_tx_valid is 1 in every dpN_clk cycle until the stream ends or a link reset
cuts it. This holds for any legal mix of packet types and idle cycles on the
switch port and at any DEPTH from 8 to 32. After the stream ends the re-pacer
writes nothing, and dpN_tx_valid falls once the FIFO has drained.

---------------------
5 Lane-adapter inputs
---------------------

la_gen, la_width and la_up are sampled on each core_clk edge. A change of any of
them starts a recomputation of the bandwidth manager and sets IRQ_STATUS.LANE.
The state present when a core reset ends is taken as the starting state and sets
no LANE bit. LINK_STATUS shows the sampled state.

-----------
6 Registers
-----------

6.1 Access
~~~~~~~~~~

The registers are reached as an AHB-Lite slave under the rules below.

- The window is 4 KB (ahb_haddr[11:0]). A transfer is taken when ahb_hsel,
  ahb_hready and ahb_htrans[1] are 1. SEQ is handled like NONSEQ, and IDLE and
  BUSY get an OKAY without wait states.
- A transfer with ahb_hsize other than 3'b010 or with ahb_haddr[1:0] other than
  0 gets ERROR at once, with no wait state, and has no effect. ERROR takes
  two cycles, the first with ahb_hreadyout low.
- Transfers are served with wait states while the request crosses into core_clk
  and back. A normal transfer takes 4 to 6 wait states by the ratio and phase
  of the clocks (4 or 5 at 250 MHz and 1.0 GHz), the first transfer after
  hresetn up to 14, and none more than 16. ahb_hreadyout is 1 whenever no
  transfer of the slave is in its data phase.
- ahb_hrdata changes only on a read answered OKAY. It is left unchanged by
  ERROR and by a write, and it is 0 after hresetn.
- Offsets with no register read 0 and ignore writes, with OKAY. Writes to
  read-only registers are ignored with OKAY. Unused bits read 0.
- IRQ_STATUS bits are cleared by writing 1, and bits written 0 are left. A write
  is answered only after every region has taken its clear, so a later read shows
  the bit cleared unless its event has occurred again.
- ahb_irq is the OR of IRQ_STATUS AND IRQ_ENABLE, synchronized to hclk. It
  follows them within 4 hclk cycles and is 0 while hresetn is asserted.

6.2 Register map
~~~~~~~~~~~~~~~~

The registers are listed below. Offsets are byte addresses.

======  ==============  ======  ==========  =========================================================
offset  name            access  reset       fields
======  ==============  ======  ==========  =========================================================
0x00    ID              RO      0x0DBA0001  [31:0] block identifier
0x04    CTRL            RW      0           [0] TUN0_EN, [1] TUN1_EN
0x08    TUN0_HOPID      RW      8           [10:0] HopID of tunnel 0
0x0C    TUN1_HOPID      RW      9           [10:0] HopID of tunnel 1
0x10    TUN0_BW_REQ     RW      0           [11:0] requested bandwidth, 10 Mb/s units
0x14    TUN1_BW_REQ     RW      0           [11:0] requested bandwidth, 10 Mb/s units
0x18    BW_RESERVED     RW      0           [11:0] reserved bandwidth, 10 Mb/s units
0x1C    LINK_STATUS     RO      note        [0] UP, [1] GEN, [2] WIDTH, [4] BUSY, [27:16] available A
0x20    TUN0_BW_EST     RO      0           [11:0] E_0
0x24    TUN1_BW_EST     RO      0           [11:0] E_1
0x28    TUN0_LIMITS     RO      0           [9:0] L_0, [22:16] P_0 in use by the re-pacer
0x2C    TUN1_LIMITS     RO      0           [9:0] L_1, [22:16] P_1 in use by the re-pacer
0x30    TUN0_CREDITS    RO      0           [9:0] O_0, [25:16] buffer occupancy
0x34    TUN1_CREDITS    RO      0           [9:0] O_1, [25:16] buffer occupancy
0x38    IRQ_STATUS      W1C     0           [0] DROP, [1] UNDERRUN0, [2] UNDERRUN1, [3] LANE
0x3C    IRQ_ENABLE      RW      0           [3:0] one enable per IRQ_STATUS bit
0x40    DROP_PACKETS    RO      0           [31:0] dropped packets, wraps
0x44    LOST_BEATS      RO      0           [31:0] lost beats, wraps
0x48    TUN0_UNDERRUNS  RO      0           [31:0] fill words sent in place of data, wraps
0x4C    TUN1_UNDERRUNS  RO      0           [31:0] fill words sent in place of data, wraps
======  ==============  ======  ==========  =========================================================

LINK_STATUS shows the sampled lane state in UP, GEN and WIDTH as it is now. BUSY
is 1 while a recomputation runs, including the one after a core reset. A is the
value of the last completed recomputation, updated with E and L, and 0 until the
first one completes. A write to CTRL, TUN0_BW_REQ, TUN1_BW_REQ or BW_RESERVED
starts a recomputation even when the value is unchanged. L in TUNn_LIMITS
changes when a recomputation completes, and P when the re-pacer takes it
(section 4.2). The buffer occupancy in TUNn_CREDITS is defined in dp_bam block
specification, section 3.2, and O equals it while the path is closed. A tunnel's
HopID should be changed only while the tunnel is disabled. A change while it is
enabled closes the path and opens it again on the new HopID (section 3), so the
later beats of a packet open on the tunnel are lost.

--------------------
7 Requests that meet
--------------------

The outcome wherever two requests meet on one address or resource is listed
below, or the table states that their order is free.

========================================  ======================================================================
case                                      outcome
========================================  ======================================================================
bank written and read in one cycle        The write wins and the read is retried in the next cycle, when the
                                          write has moved to the other bank. No entry is lost or read twice.

credit returns of both paths at once      Both paths are pending. Their beats alternate, path 0 first after
                                          reset, and each beat carries all credits pending for its path. The
                                          second path's beat follows one cycle later.

return while L changes                    The credit unit uses the new L from the edge after the recomputation
                                          completes. A read decided on that edge or later is judged against the
                                          new L.

path clear with credits pending           The pending credits are discarded, and the clear beat takes the
                                          path's next turn in the round robin.

both tunnels enabled or disabled at once  The two paths' beats are sent in the round-robin order.

both tunnels on the same HopID            The path that opens first holds the HopID, path 0 when both open on
                                          one edge. The other tunnel waits as a closed path until that path
                                          has closed and its guard has ended, or until the HopIDs differ.

TUNn_HOPID written to an open path        The path closes, clears the old HopID and opens on the new one
                                          after the guard, once no other path holds it (section 3).

register write during a recomputation     The write is taken and the recomputation restarts, also on the edge
                                          on which it completes, whose result is then discarded. Reads in
                                          between return the old E, L and P.

lane change during a recomputation        The recomputation restarts with the new state, and IRQ_STATUS.LANE is
                                          set. BUSY stays 1 while changes arrive less than 35 cycles apart.

lane change and register write together   One restart, and the results follow both.

TUNn_LIMITS read before the TU boundary   L is new and P is still the value in use by the re-pacer.

W1C clear as its event sets the bit       The bit stays set, and ahb_irq stays asserted if the bit is enabled.
                                          The clear acts on the edge at which the bit's region takes it, and an
                                          event on that edge wins.

counter read while it counts              Order free. The read returns the value before or after the increment.

tunnel disabled with a packet open        The packet is closed on the edge that takes the disable. Its stored
                                          beats stay, and its later beats, which carry no sop, count in
                                          LOST_BEATS. New packets on the path are dropped.

AHB transfer during core reset            Answered ERROR. A write has no effect.

AHB transfer in flight at core reset      OKAY if the core completed it before it sampled the reset, ERROR
                                          otherwise. The reset clears what it wrote either way, and nothing
                                          held across the reset runs after it.

AHB transfer near an edge of core_rst_n   Within 4 hclk cycles of the edge, order free between ERROR with no
                                          effect and normal service, since the request reaches the core
                                          through a synchronizer. A write takes effect at most once.

AHB transfer after core reset             Served, with wait states, from 4 hclk cycles after core_rst_n rises.

AHB transfer during hresetn               Ignored. ahb_hreadyout is 1, ahb_hresp 0 and ahb_irq 0.

AHB transfer just after hresetn           Served, with up to 14 wait states, even in the first hclk cycle after
                                          release.

core access in flight at hresetn          Done whole if the core has taken it, else not done. The registers
                                          keep their values.

sw_rx beat during core reset              Ignored and not counted, until the internal reset ends two to three
                                          core cycles after core_rst_n rises.

sw_rx beat for tunnel N in dpN reset      Stored as usual against the switch's credits.

register access during dpN reset          Served as usual.

dpN_tx during and after dpN reset         dpN_tx_valid is 0 from the first dpN_clk edge after dpN_rst_n falls.
                                          After release the stream starts a new TU with the word that the FIFO
                                          had not taken, and no word is repeated.
========================================  ======================================================================
