..
   ==============================================================
   interface.rst  Ports, registers and frame of the trigger chip
   ==============================================================

==============================
Sector Trigger Chip Interface
==============================

.. sectnum::
   :suffix: .

Ports
=====

The chip has 72 signal pads and 16 supply pads. The signal ports are listed
below with their pad cells and positions. Positions count from the west on the
south edge and from the south on the west and east edges. Input delays are
measured at the pad from the rising edge of the named clock. Output
requirements are given at the pad as the setup and hold that the board needs
around the rising edge of the named clock. Every input is driven by the board
through a strong buffer, and every output without a listed load drives 5 pF.

.. table:: Ports

   ===============  ===  ============  ==========  =====================================================
   Port             Dir  Pad cell      Position    Timing
   ===============  ===  ============  ==========  =====================================================
   smp_data[47:0]   in   IOPadIn       S1 to S48   1.0 ns min, 4.0 ns max after smp_clk
   smp_clk          in   IOPadIn       S49         100 MHz, asynchronous to clk
   smp_valid        in   IOPadIn       S50         as smp_data
   ro_data[7:0]     out  IOPadOut16mA  S51 to S58  7.0 ns setup, 1.0 ns hold at ro_clk
   ro_clk           out  IOPadOut16mA  S59         clk divided by 2
   ro_valid         out  IOPadOut16mA  S60         as ro_data
   clk              in   IOPadIn       W1          120 MHz (8.333 ns), 25 MHz in shift mode
   rst_n            in   IOPadIn       W2          asynchronous, active low
   accept           in   IOPadIn       W3          asynchronous, high and low for at least 16.7 ns each
   trig[1:0]        out  IOPadOut30mA  W4, W5      7.0 ns setup, 0 ns hold at trig_clk, 10 pF
   trig_clk         out  IOPadOut30mA  W6          clk divided by 2, 10 pF
   ring_clk         in   IOPadIn       E1          20 MHz within 1%, asynchronous to clk and smp_clk
   ring_in          in   IOPadIn       E2          0 ns min, 22 ns max after ring_clk
   ring_out         out  IOPadOut16mA  E3          22 ns setup, 0 ns hold at ring_clk
   ring_load        in   IOPadIn       E4          as ring_in
   test_mode        in   IOPadIn       E5          static, 0 in func and bist mode
   scan_en          in   IOPadIn       E6          0 in func and bist mode
   ===============  ===  ============  ==========  =====================================================

trig[0] is the majority trigger and trig[1] the high-threshold trigger. In test
mode (test_mode = 1) scan_in[i] enters on smp_data[i] and scan_out[i] leaves on
ro_data[i] for i = 0 to 7. There every input is taken 1.0 ns to 10.0 ns after
the rising edge of the clk pad at 25 MHz (2.5% to 25% of the period), and every
output is valid 10.0 ns before the next rising edge.

Clocks and output timing
========================

ro_clk and trig_clk come from one divide-by-2 register on clk. The launch edge
is the clk edge at which ro_clk and trig_clk fall. ro_data, ro_valid and trig
change only there, so the board samples them on the rising edge of ro_clk or trig_clk, 8.3 ns after
they changed, and they hold for 8.3 ns after it. While rst_n is low both
forwarded clocks are low. They toggle again from the first clk edge after the
clk domain leaves reset.

ring_out is launched on the rising edge of ring_clk and is sampled by the next
chip, or by the board, on the following rising edge.

Sample input
============

smp_data and smp_valid are captured on every rising edge of smp_clk. A sample
with smp_valid = 1 is a vector, and channel c (0 to 11) is
smp_data[4c+3:4c]. Vectors pass an 8-entry FIFO into clk and leave it one per
clk cycle, so with smp_clk at 100 MHz and clk at 120 MHz the FIFO never fills
and every vector is kept.

The first vector after any of the following events is a gap vector:

* a sample captured with smp_valid = 0
* a vector dropped because the FIFO was full
* the release of the sample side's reset (after rst_n or a link reset)

A gap vector restarts the trigger function and the readout window, as given in
sections 4 and 5. When the FIFO is full, the vector is dropped,
dropped_vectors counts it and fifo_overflow is set.

A vector is written into the FIFO at the smp_clk edge after its capture. Its
write pointer reaches clk through two synchronizer stages and the vector is
read at the next clk edge, so it leaves the FIFO at the third clk edge after
its write. With smp_clk at 100 MHz and clk at 120 MHz it holds at most 3
vectors.

When clk stops, the FIFO holds exactly 8 vectors before it drops one. These
are the vectors written after the third-last clk edge before the stop, because
every earlier vector was read by the last edge. The cases are listed below.

.. table:: FIFO filling while clk is stopped

   ==============  ====================================================  ==============
   State           Vectors written after the third-last clk edge         Vectors taken
   ==============  ====================================================  ==============
   empty           0, after a reset or a pause of 3 clk cycles           8
   stream running  k = 1 or 2 at 100 MS/s and 120 MHz                    8 - k
   ==============  ====================================================  ==============

The write side sees the read pointer of the last clk edge two smp_clk edges
later, before the FIFO can fill, so that synchronizer does not lower the count.
Every vector after the first drop is dropped too until clk runs again. After
the restart, the write side sees each freed entry two smp_clk edges after the
read that frees it, so up to 4 more vectors at 100 MS/s are dropped after the
restart.

Trigger function
================

Vectors are numbered n in the order in which they arrive, and x[c][n] is the
sample of channel c in vector n. The restart vector r is the most recent gap
vector, or the first vector after a datapath reset, whichever is later. Every
sample before r counts as zero below. A BIST run does not restart the trigger
function. The
trigger function is the same for any clock phase and any pattern of smp_valid.

The stages compute the following for each vector n:

* Alignment. With d = min(align_delay[c], ALIGN_DEPTH - 1), a[c][n] =
  x[c][n-d], counted in vectors. A channel with d > 0 therefore gives zero
  for its first d vectors after r. The chip is built with ALIGN_DEPTH = 24, so
  the delays run from 0 to 23. The align_delay field is 5 bits wide for every
  ALIGN_DEPTH, and values from 24 to 31 act as 23.
* Sliding sum. With L = sum_length[c] + 1, s[c][n] is the sum of a[c][n-i] for
  i = 0 to L-1, 6 bits wide.
* Crossbar. Slot k of patch p adds s[j][n] when crossbar[p][k] has bit 4 set
  and a channel j = crossbar[p][k][3:0] below 12, and zero otherwise.
* Patch sum. P[p][n] is the sum of the 7 slots of patch p, 9 bits wide.
* Discriminators. A low hit is P[p][n] >= threshold_low[p], and a high hit is
  P[p][n] >= threshold_high[p].
* Gates. With W = gate_width_low + 1, low_gate[p][n] is 1 when patch p had a
  low hit in any vector from n-W+1 to n that is not before r. high_gate uses
  gate_width_high in the same way. A gate is retriggered by every hit.
* Majority. majority[p][n] is 1 when low_gate[p][n] is 1 and at least
  majority_count of the patches q other than p with adjacency[p][q] = 1 have
  low_gate[q][n] = 1.
* Trigger conditions. trig_major[n] is the OR of majority over all patches, and
  trig_high[n] the OR of high_gate over all patches.

Each vector leaves the majority stage in one clk cycle. At every launch edge, trig[0] is set to trig_enable[0] AND whether trig_major held for a vector
that left the majority stage in either clk cycle since the previous launch
edge, and trig[1] likewise with trig_enable[1] and trig_high. A trigger is
therefore a level that lasts whole trig_clk periods: a condition that holds in
N consecutive periods keeps trig high for N periods, and overlapping clusters
extend the level instead of giving separate pulses. trig_count_major and
trig_count_high step at the launch edge at which trig[0] and trig[1] go from
0 to 1.

The latency from a sample at the smp_data pads to the trig pad, at zero
alignment delay, is bounded by the Sector Trigger Chip Specification, section
5 (16 clk cycles).

Buffers and readout
===================

Buffers
-------

Every vector gets a 16-bit timestamp, which counts the vectors since rst_n or
the last datapath reset, starting at 0. Timestamps continue across gaps and
wrap at 65,536. The raw words of a vector are written at address
timestamp[8:0]: raw_mem[0] holds smp_data[31:0] and raw_mem[1] holds
{timestamp[15:0], smp_data[47:32]}.

The patch word of a vector is written at the same address in patch_mem[0] to
patch_mem[3], where patch_mem[k] holds bits 32k+31 to 32k. Patch words are not
written while patch_hold = 1 or while BIST runs. The patch word is laid out as
below.

.. table:: Patch word

   ==============  ==============================================
   Bits            Content
   ==============  ==============================================
   127:122         timestamp[5:0]
   121             trig_high
   120             trig_major
   10p+9           majority[p]
   10p+8           high_gate[p]
   10p+7           low_gate[p]
   10p+6 to 10p    min(P[p], 127)
   ==============  ==============================================

The written count counts vectors written since the last restart and saturates
at 512. rst_n, a datapath reset and the end of a BIST run set it to 0, a gap
vector sets it to 1, and it is held at 0 while BIST runs.

Accepts
-------

A rising edge at the accept pad is one accept. The chip sees it 2 to 3 clk
cycles after the edge: it takes the accept at the third clk edge after the
pad edge. The event vector E is the vector written most recently at that
time, less lookback: E = timestamp of that vector - lookback (modulo
65,536). The vector written most recently is the last one written into the
FIFO before the clk edge two periods ahead of the first clk edge after the
accept edge. The window is the 16 vectors with timestamps E-8 to E+7.

An accept is dropped at once, and counted in accept_dropped, when any of the
following holds in the cycle in which it is seen:

* a frame is pending or running
* BIST is running
* the chip is in a datapath reset
* the written count is below lookback + 9, so the oldest window vector was
  not written since the last restart

The BIST start command pulses one cycle before bist_running reads 1. An accept
that passes the written count in the cycle of the pulse becomes pending and is
dropped in the next cycle, and the start is taken. An accept seen one cycle
earlier makes its frame pending in the cycle of the start, so the start is
refused (section 9) and the frame goes ahead. The accept_dropped count of an
accept that BIST drops is taken after the status snapshot of the load that
started BIST, so the count is first read with the snapshot of the next load.

The written count is taken before any write in the same cycle. An accept that
the rules above do not drop makes its frame pending. The frame starts as soon as
vector E+7 has been written, which is at once when lookback is 7 or more. With
a lookback below 7, the frame is running from the third clk edge after vector
E+7 leaves the FIFO. If the written count restarts while the frame is pending
(a gap vector, a datapath reset or a BIST start), the frame is dropped and
counted in accept_dropped. accept_count counts the frames that start, so every
accept lands in exactly one of the two counters, apart from the events that a
status clear loses (section 8). A pulse that rises and falls while clk is
stopped is not seen and is counted in neither counter.

A gap vector restarts the written count at the end of the clk cycle that
follows the edge at which it leaves the FIFO. An accept seen in that cycle
passes the count rule, becomes pending and is dropped in the next cycle. A
frame whose start falls in that cycle goes ahead.

Frame format
------------

A frame is 132 bytes, launched one per ro_clk period. ro_valid is high for the
whole frame and low for at least one ro_clk period between frames. ro_data has
no meaning while ro_valid is low. The header takes chip_id and E when the frame
starts. The byte order is listed below, where word w (0 to 15) holds the vector
with timestamp E-8+w, oldest first.

.. table:: Frame bytes

   ================  ===================================================================
   Byte              Content
   ================  ===================================================================
   0                 0xA5
   1                 chip_id
   2                 E[7:0]
   3                 E[15:8]
   4 + 8w + b        smp_data[8b+7:8b] of word w for b = 0 to 5, that is channel 2b in
                     bits 3:0 and channel 2b+1 in bits 7:4
   4 + 8w + 6        timestamp[7:0] of word w
   4 + 8w + 7        timestamp[15:8] of word w
   ================  ===================================================================

A frame lasts 2.2 us. A frame counts as running up to the cycle that ends at
the launch edge at which ro_valid falls after its last byte. A datapath reset
aborts a running frame: ro_valid falls at a launch edge and the board discards
the short frame. A gap during a running frame does not affect it, because
every window word was written before it started.

Register ring
=============

Shifting
--------

The chip's ring is one shift register SR[1172:0] from ring_in to ring_out. On
every rising edge of ring_clk with ring_load = 0 it shifts towards bit 0
(SR = {ring_in, SR[1172:1]}), and ring_out shows SR[0]. After 1173 shifts the
first bit sent sits in SR[0], so each chip's word is sent least significant
bit first.

In a chain, ring_out of one chip drives ring_in of the next, and every chip
shares ring_clk and ring_load. A chain of N chips is one shift register of
1173N bits, and the word of the last chip in the chain is sent first. At the
k-th shift edge the board samples bit k-1 of the chain's output stream, which
begins with SR[0] of the last chip. A full access of a 24-chip chain takes
28,152 shifts (1.41 ms at 20 MHz) and one ring_load cycle.

Load and capture
----------------

ring_load is sampled on the rising edge of ring_clk and is high for one cycle.
At an accepted ring_load the register does not shift. Instead it does the
following in that edge:

* The update register takes every configuration field and the command field of
  SR. The status positions are ignored.
* The configuration fields of SR take the values just loaded, and the command
  field reads zero.
* ring_error takes the ring's sticky error flag, which is then cleared.
* The status fields take the snapshot of the previous handshake.
* A copy handshake to the clk domain starts.

In the clk domain the handshake takes the cycles listed below. Cycle C is the
copy cycle, the first clk cycle in which the load's request has passed its
2-flop synchronizer. It begins at the second or third clk edge after the
ring_clk edge that sampled ring_load.

.. table:: Copy handshake in clk

   =====  =====================================================================
   Cycle  Event
   =====  =====================================================================
   C      copy cycle, the configuration still holds the previous load's values
   C+1    the new configuration is in effect, in the datapath and control
          fields alike
   C+2    one-cycle pulse of every command whose bit is set
   C+3    first cycle of each command's effect: link_clear or datapath_clear
          high, bist_running = 1 after an accepted start, counters and flags
          cleared by clear status, bist_fail cleared at the end of the cycle
          after an accepted start
   C+4    status snapshot taken at the end of the cycle
   C+5    acknowledge sent back to the ring domain at the end of the cycle
   =====  =====================================================================

The snapshot comes after the first effect of every command. The status of a
load that clears status therefore shows the cleared counters and flags, with
the events counted after the clear as given in section 8. The status of a load
that starts BIST shows the running test with bist_fail cleared, as given in
section 9. The handshake then ends back in the ring
domain. The status read out after load k is therefore the snapshot of load
k-1, taken at the end of that load's cycle C+4. Every counter in it is a
coherent 16-bit value.

The handshake ends before the fourth ring_clk edge after the accepted load, as
derived in the Sector Trigger Chip Specification, section 8. A ring_load
sampled at the first, second or third edge after an accepted one is ignored:
the update register, SR and the configuration are left as they are, SR does not
shift at that edge, and the sticky error flag is set. From the fourth edge on a
ring_load is accepted. The update register holds still until the handshake
ends, so shifting during a handshake is allowed, and the order of shifts and
the copy is free.

These edge counts hold while clk runs. The handshake needs clk to copy and to
answer, and then two ring_clk edges to see the answer, so a host that stops
clk, or stops ring_clk, before the handshake has ended must give four more
ring_clk edges with clk running before the next load. A load before that is
ignored in the same way if the handshake has not yet ended.

A load accepted while the clk side is in reset (clk stopped, or not yet started
after rst_n) is kept and copied once the clk side leaves reset. C then begins
at the fourth clk edge after rst_n rises.

Patch readback
--------------

A patch word is read over the ring in two loads. Load k sets patch_hold = 1
and readback_addr to the address, and load k+1 captures the word into
patch_word. Patch writes stop from the copy of load k until a load clears
patch_hold, so the patch buffer misses the vectors of that time. patch_word
reads zero while patch_hold is 0 or BIST runs. It also reads zero in a load
whose readback read was not made because a BIST run still held the ports in
cycle C+2, as in a load whose datapath reset aborts a run (section 8), and
the next load reads the word.

Register map
============

.. include:: ring_map.rst

Commands
========

The command field gives one-cycle pulses in cycle C+2 of the copy handshake
(section 6.2), one clk cycle after the load's configuration has taken effect. A
command therefore acts under the configuration of its own load. Bits set
together give their pulses in the same cycle, and the effect of each command
begins in cycle C+3. The commands are listed below.

.. table:: Commands

   ===  ===============  =================================================================
   Bit  Command          Action
   ===  ===============  =================================================================
   0    link reset       clears the sample capture, the FIFO and dropped_vectors
   1    datapath reset   clears the trigger pipeline, buffers, readout and BIST state
   2    BIST start       starts the memory BIST, unless it is refused
   3    clear status     clears accept_count, accept_dropped, trig_count_major,
                         trig_count_high, bist_refused and fifo_overflow
   ===  ===============  =================================================================

What each reset clears, the sequence of each and its minimum length are given
in the Sector Trigger Chip Specification, section 9. A datapath reset keeps the
configuration, the ring, the accept, trigger and drop counters and the sticky
flags. bist_done, bist_fail and bist_cycles are kept until the next BIST
start, or until a datapath reset clears them. A datapath reset ends a running
test at the end of cycle C+3, where bist_running falls and bist_done and
bist_cycles are cleared. bist_fail is cleared at the end of C+4, on the edge
that takes the snapshot. The status of a load whose datapath reset aborts a
run therefore reads bist_running = 0, bist_done = 0 and bist_cycles = 0 with
the aborted run's bist_fail. No compare of the aborted run sets a flag
afterwards.

Each counter has its own clear, and an event can fall into the cycle of that
clear. For clear status this is cycle C+2, the cycle of the pulse. The outcome
for each counter is listed below.

.. table:: Counter events at a clear

   ================  ===============  ============================================================
   Counter           Cleared by       Event at the clear
   ================  ===============  ============================================================
   accept_count      clear status     a frame that starts in the clear cycle is not counted, and
                                      the counter reads zero
   accept_dropped    clear status     each drop is added one cycle after the accept is seen or the
                                      pending frame is dropped, so a drop from the cycle before the
                                      clear is lost and a drop from the clear cycle is counted
                                      after the clear
   trig_count_major  clear status     a rise of trig[0] at the launch edge that ends the clear
                                      cycle is counted after the clear, and the counter reads 1
   trig_count_high   clear status     as trig_count_major, for trig[1]
   dropped_vectors   link reset       reads zero while link_clear is high, and every drop counted
                                      before the sample side's reset is lost
   bist_cycles       BIST start       set to zero, and counting from the next cycle, because no
                                      run counts in the cycle of an accepted start
   bist_cycles       datapath reset   held at zero, and an aborted run does not count on
   ================  ===============  ============================================================

A sticky flag set and cleared in the same cycle stays set, so an error is never
hidden.

Memory BIST and scan
====================

A BIST start is refused, and bist_refused is set, while a frame is pending or
running, while a link reset is in progress or while a datapath reset is in
progress. A link reset counts as in progress in the cycle of its command and
the 24 clk cycles after it, so a start 24 cycles after the command is refused
and one 25 cycles after it is taken. A BIST start while BIST runs is refused
in the same way, and the running test continues.

An accepted start sets bist_running and clears bist_done and bist_cycles at
the end of cycle C+2, and bist_cycles counts every cycle of the run from C+3
on. bist_fail is cleared one cycle later, at the end of C+3. The snapshot of
the start load therefore shows bist_running = 1, bist_done = 0,
bist_cycles = 1 and bist_fail = 0, and every later snapshot shows only the
fails of the new run. A refused start changes none of these fields. The test
takes 12,296 clk cycles, within the specification's limit of 40,000. When it
ends, bist_running falls and bist_done is set one cycle after the last
fail-flag update. bist_fail bit 2m + p reports
macro m and port p, and bist_cycles gives the cycles of the run. While BIST
runs the trigger outputs keep working, accepts are dropped and no buffer words
are written. Buffer writes and the written count resume with the first vector
that leaves the FIFO at or after the clk edge at which bist_running falls.

This is the behaviour of release 1.3. Release 1.2 clears bist_fail one cycle
later, at the end of C+4 after an accepted start and at the end of C+5 for a
datapath reset, so the snapshot of its start load still shows the previous
run's bist_fail, and the next snapshot the new run's. Every other field,
port and timing is the same in both releases.

Scan is entered with test_mode = 1. scan_en = 1 shifts every chain by one bit
per clk pad edge and scan_en = 0 captures. rst_n must be held high during shift
and capture, because every reset then follows it directly.

test_mode may also change while rst_n is high, but only while the clk, smp_clk
and ring_clk pads are all low, so that the test-mode clock and reset muxes
switch without an edge. No register is reset by the change, and every domain
goes on from its state when its clock runs again. While test_mode = 1, every
register runs on the clk pad, and both enables of each macro port are held low.
The macros then keep their contents and hold their outputs. A BIST run goes on
through test mode, and every BIST read that falls into it compares the held
outputs. These are the same for every port of good macros, so such a run sets
the fail flags of all ports or of none.

Conflicts and order
===================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. table:: Conflicts

   =======================================================  =====================================================================
   Case                                                     Outcome
   =======================================================  =====================================================================
   raw port A write and port B read                         never on one address in one cycle, so the order is free
   patch port A write and port B read                       port B reads only while patch writes are held, so the order is free
   BIST write and port B read                               port B reads only in BIST read cycles, so the order is free
   accept during a pending or running frame                 accept dropped and counted
   accept during BIST                                       accept dropped and counted
   accept with a BIST start                                 frame pending, dropped and counted in the next cycle, start taken
   accept one cycle before a BIST start                     frame pending, BIST start refused, bist_refused set
   accept before the window is written                      accept dropped and counted (written count below lookback + 9)
   accept with the window's newest vector still to come     frame pending until vector E+7 is written
   written count restarts while a frame is pending          frame dropped and counted
   accept or frame start in the cycle of a gap vector       accept pending, then dropped and counted, a frame start goes ahead
   gap during a running frame                               frame continues
   accept during a datapath reset or rst_n                  dropped, counted unless rst_n holds the counter
   accept pad high when the clk domain leaves rst_n         seen as one accept and dropped (written count 0)
   datapath reset during a frame                            frame aborted, ro_valid falls at a launch edge
   datapath reset during a trigger                          trig falls at a launch edge
   ring_load during the copy handshake                      ignored, ring_error read at the next accepted load
   ring_load while the ring is in reset                     ignored, no error
   shift during the copy handshake                          allowed, the order is free
   BIST start during a pending or running frame             refused, bist_refused set
   BIST start during a link or datapath reset               refused, bist_refused set
   BIST start together with a link reset                    refused, bist_refused set
   BIST start together with a datapath reset                started and aborted in the next cycle, status cleared
   BIST start while BIST runs                               refused, bist_refused set, the test continues
   datapath reset during BIST with patch_hold set           run aborted, readback not made, patch_word zero, next load reads it
   link or datapath reset during its own reset              its count restarts
   link reset and datapath reset together                   both act, each on its own state
   clear status with a frame start                          frame not counted, accept_count reads zero
   clear status with an accept drop                         counted if in the clear cycle, lost if one cycle before it
   clear status with a trigger launch                       launch counted after the clear, the counter reads 1
   link reset with a vector drop                            drop lost, dropped_vectors restarts at zero
   clear status with a sticky flag set                      flag stays set
   samples while the sample side is in reset                ignored, not counted as drops
   vector arriving at a full FIFO                           dropped and counted, fifo_overflow set, next vector is a gap
   vector delivered during a datapath reset                 discarded, not counted
   test_mode change with rst_n high and every clock low     nothing is reset, every domain goes on
   BIST read while test_mode = 1                            compares the macro's held output
   =======================================================  =====================================================================

Long-history level
==================

``ctc_chip_long`` is the long-history level of the Sector Trigger Chip
Specification, section 18. Its buffers hold 1,024 vectors, and it has the
ports, pads, clocks, output timing, trigger function, frame format, commands
and conflict outcomes of sections 1 to 10. The table below lists what
differs at the ports and in the ring registers.

.. table:: Differences between the levels

   ==========================  ==============================  ==================================
   Item                        ctc_chip                        ctc_chip_long
   ==========================  ==============================  ==================================
   lookback field              8 bits, 0 to 255                10 bits, 0 to 1,023, values above
                                                               800 taken as 800
   largest usable lookback L   255                             800
   event before the accept,    up to 2.55 us                   up to 8.00 us, so an accept may
   at 100 MS/s                                                 come 7 us after its event
   raw and patch address       timestamp[8:0]                  timestamp[9:0]
   written count               10 bits, saturating at 512      11 bits, saturating at 1,024
   readback_addr               9 bits, 0 to 511                10 bits, 0 to 1,023
   ring length                 1,173 bits                      1,177 bits
   a ring of 24 chips          28,152 shifts, 1.408 ms         28,248 shifts, 1.412 ms
   field positions             doc/ring_map.rst (section 7)    doc/ring_map_long.rst
   BIST run                    12,296 clk cycles               24,584 clk cycles
   ==========================  ==============================  ==================================

The chip uses the lookback min(lookback, 800). That value sets the event
vector E, the window E-8 to E+7, the event timestamp in the frame header
and the drop rule of section 5.2, under which an accept is dropped while
the written count is below the used lookback + 9. The ring reads the field
back as it was written, so a setting above 800 shows in the readback and
acts as 800.

The control segment holds 303 bits, of which 35 are configuration. Every
field from readback_addr upwards, and the whole datapath segment, stands at
another position than in ctc_chip, so the ring software builds each chip's
word from the register map of that chip's level. The map of ctc_chip_long
is generated from the package with CTC_LONG defined, in the same format as
section 7. bist_cycles keeps 16 bits, which hold the longer run, and the
layout of bist_fail is unchanged.

The outcomes of section 10 hold for ctc_chip_long. Those that depend on the
depth are given below for it.

.. table:: Conflicts at the long level

   ==================================================  ===========================================================
   Case                                                Outcome
   ==================================================  ===========================================================
   raw port A write and port B read                    never on one address in one cycle at any written lookback,
                                                       because the used lookback is at most 800, so the order is
                                                       free
   accept with a lookback above 800                    taken as 800 for the window, the header and the drop rule
   accept before the window is written                 accept dropped and counted (written count below the used
                                                       lookback + 9)
   more than 1,024 vectors without a gap               the written count stays at 1,024 and accepts are taken
   patch port A write and port B read at any of the    port B reads only while patch writes are held, so the order
   1,024 addresses                                     is free
   ==================================================  ===========================================================

140 MHz speed grade
===================

``ctc_chip_fast`` is the 140 MHz speed grade of the Sector Trigger Chip
Specification, section 19. It has the ports, pads, trigger function, frame
format, ring fields, commands and conflict outcomes of sections 1 to 10,
with clk at 140 MHz (7.143 ns) in func and bist mode. The table below lists
what differs at the ports and in the ring registers.

.. table:: Differences of the 140 MHz grade

   ===========================  ==============================  ==================================
   Item                         ctc_chip                        ctc_chip_fast
   ===========================  ==============================  ==================================
   clk, func and bist mode      120 MHz (8.333 ns)              140 MHz (7.143 ns)
   clk, shift mode              25 MHz (40 ns)                  25 MHz (40 ns)
   ro_clk and trig_clk          60 MHz (16.667 ns)              70 MHz (14.286 ns)
   ro_clk falls                 at the clk edge at which        half a clk period after that edge
                                ro_data and ro_valid change
   frame of 132 bytes           2.2 us                          1.89 us
   copy handshake               acknowledge at the end of C+5   acknowledge at the end of C+6
   BIST run                     12,296 clk cycles, 102.5 us     12,296 clk cycles, 87.8 us
   latency bound (16 cycles)    133.3 ns                        114.3 ns
   field positions              doc/ring_map.rst (section 7)    doc/ring_map_fast.rst, the same
                                                                bits
   ===========================  ==============================  ==================================

ro_clk leaves the chip through a falling-edge copy of the divider, so its
edges come half a clk period after the clk edges at which ctc_chip gives
them. ro_data and ro_valid still change only at the launch edge of
section 2, the rising clk edge at which the divider falls, and trig_clk
still falls on that edge. The board samples ro_data and ro_valid on the
rising edge of ro_clk and trig on the rising edge of trig_clk, as at
ctc_chip. The time that each output is stable around that edge, before the
pads and the wiring, is given below with the board's requirement.

.. table:: Output windows at 140 MHz

   ======================  ========  ======================  ======================  ===========  ==========
   Ports                   Clock     Changes before the      Holds after the         Board setup  Board hold
                                     rising edge             rising edge
   ======================  ========  ======================  ======================  ===========  ==========
   ro_data[7:0], ro_valid  ro_clk    1.5 clk periods,        0.5 clk period,         7.0 ns       1.0 ns
                                     10.71 ns                3.57 ns
   trig[1:0]               trig_clk  1 clk period, 7.14 ns   1 clk period, 7.14 ns   7.0 ns       0 ns
   ======================  ========  ======================  ======================  ===========  ==========

At ctc_chip each output changes one clk period (8.3 ns) before the rising
edge and holds one clk period after it. While rst_n is low both forwarded
clocks are low. After the clk domain leaves reset, trig_clk rises at the
first clk edge and ro_clk at the falling clk edge that follows it.

The clk side of the copy handshake takes one cycle more. Cycles C to C+4
are those of section 6.2, the status snapshot included, and the
acknowledge is sent back one cycle later, as listed below.

.. table:: End of the copy handshake

   =====  ===================================  ===================================
   Cycle  ctc_chip                             ctc_chip_fast
   =====  ===================================  ===================================
   C+4    status snapshot at the end of the    status snapshot at the end of the
          cycle                                cycle
   C+5    acknowledge sent at the end of the   no event
          cycle
   C+6                                         acknowledge sent at the end of the
                                               cycle
   =====  ===================================  ===================================

The edge rule of section 6.2 holds unchanged in every phase of clk to
ring_clk, as derived in the Sector Trigger Chip Specification,
section 19.4. A ring_load sampled at the first, second or third ring_clk
edge after an accepted one is ignored and sets the sticky error flag, and
from the fourth edge on a ring_load is accepted. The status read out after
load k is the snapshot of load k-1, taken at the end of its cycle C+4.

The FIFO holds at most 3 vectors in a steady stream at 140 MHz, and with
clk stopped it takes the vectors of the table in section 3, with k = 1 or
2 at 100 MS/s. An accept must still be high and low for at least 16.7 ns
each. The outcomes of section 10 hold for ctc_chip_fast unchanged.
