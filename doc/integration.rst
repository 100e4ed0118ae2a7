..
   ==============================================================
   integration.rst  Notes for chip and board integration
   ==============================================================

=====================================
Sector Trigger Chip Integration Notes
=====================================

.. sectnum::
   :suffix: .

Chip
====

``ctc_chip`` is the cluster trigger of one hexagonal sector of a Cherenkov
telescope camera, built in IHP SG13G2 with a 120 MHz core clock. It is a
complete die with its own ring of 88 pads, delivered for a wire-bonded
100-ball BGA, and a camera carries 24 of them on one register ring. The die
holds six two-port 512x32 SRAMs, a memory BIST that is started and read over
the ring, and 8 scan chains. The behaviour at the ports, the registers and the
readout frame are given in the Sector Trigger Chip Interface, and the budgets
behind them in the Sector Trigger Chip Specification.

These notes cover release 1.6, which builds three levels from one source
on new masks: ctc_chip, the long-history level ctc_chip_long (section 13)
and the 140 MHz speed grade ctc_chip_fast (section 14). ctc_chip keeps the
ports, pad order, ring fields and outline of releases 1.3 to 1.5, and its
function differs from release 1.5's only in the timing of a BIST abort and
in the patch word of the ring load that aborts it (section 12.1). Section
12 lists what changed for integration and how each earlier release is
rebuilt.

Release 1.6 is signed off at all three levels (section 12.1).

Each measured figure in these notes is followed by the name of the run that
made it, in braces. The Run Record gives the commit and the stage of every
run. Figures without a run name are targets or constraints.

Outline and pads
================

Outline
-------

The outline of the die is given below. The seal ring and the bond pads lie
inside it.

.. table:: Outline

   ===========================  ===================================================
   Item                         Value
   ===========================  ===================================================
   die (um)                     6,580.00 x 1,270.08, release 1.2's outline
   seal ring                    70 um band along the die edge
   bond pads                    bondpad_70x70, in a 70 um band inside the seal ring
   pad cells                    80 um wide and 180 um deep
   corner cells                 180 x 180 um
   south edge                   66 pads at a 90 um pitch (10 um filler between)
   west and east edges          6 pads each, spread evenly over the 630.08 um
                                between the corners
   north edge                   10 supply pads, spread evenly
   ===========================  ===================================================

The south row sets the die's width and keeps the previous revision's pin
order, so the ADC and readout boards of that revision fit unchanged. Positions
count from the west on the south and north edges and from the south on the
west and east edges. ``make views`` writes the pad map into build/views, with
the side, position, bond-pad centre and cell of every one of the 88 pads.
Package and board drawings should take their coordinates from it.

Signal ports
------------

The signal pads are listed below with the board that each one faces. The
function of every port is given in the Sector Trigger Chip Interface,
section 1.

.. table:: Signal ports

   ================  ===  ==========  =====================  ====================
   Port              Dir  Position    Pad cell (sg13g2\_)    Board
   ================  ===  ==========  =====================  ====================
   smp_data[47:0]    in   S1 to S48   IOPadIn                ADC board
   smp_clk           in   S49         IOPadIn                ADC board
   smp_valid         in   S50         IOPadIn                ADC board
   ro_data[7:0]      out  S51 to S58  IOPadOut16mA           readout board
   ro_clk            out  S59         IOPadOut16mA           readout board
   ro_valid          out  S60         IOPadOut16mA           readout board
   clk               in   W1          IOPadIn                camera trigger
   rst_n             in   W2          IOPadIn                camera trigger
   accept            in   W3          IOPadIn                camera trigger
   trig[1:0]         out  W4, W5      IOPadOut30mA           camera trigger
   trig_clk          out  W6          IOPadOut30mA           camera trigger
   ring_clk          in   E1          IOPadIn                register ring
   ring_in           in   E2          IOPadIn                register ring
   ring_out          out  E3          IOPadOut16mA           register ring
   ring_load         in   E4          IOPadIn                register ring
   test_mode         in   E5          IOPadIn                tied low, tester
   scan_en           in   E6          IOPadIn                tied low, tester
   ================  ===  ==========  =====================  ====================

trig[0] is the majority trigger and trig[1] the high-threshold trigger.
test_mode and scan_en must be tied low on the camera boards. On a tester the
scan chains use smp_data[7:0] and ro_data[7:0] (section 8).

Board drivers and loads
-----------------------

Sign-off assumed the board drivers and loads below. A load above these values
is outside what was timed.

.. table:: Board drivers and loads

   ========================================  ============  ==============================================
   Ports                                     Pad cell      Board side
   ========================================  ============  ==============================================
   every input                               IOPadIn       driven as by an sg13g2_buf_8, which sets the
                                                           transition at the pad
   ro_data[7:0], ro_clk, ro_valid, ring_out  IOPadOut16mA  5 pF
   trig[1:0], trig_clk                       IOPadOut30mA  10 pF
   ========================================  ============  ==============================================

Both board loads exceed the Liberty capacitance limits of the pad cells (2.1 pF
for IOPadOut16mA and 2.6 pF for IOPadOut30mA) but lie inside their delay
tables, which reach 15 pF and 30 pF, so the delays at these loads are timed.
The traces of ro_data and
ro_valid must match ro_clk, and those of trig[1:0] must match trig_clk.

Supplies
========

Supply pads
-----------

The chip has two supply domains. The core supply feeds the standard cells and
the six macros (both VDD and VDDARRAY), and the I/O supply feeds the pad
drivers and receivers. The supply pads are listed below.

.. table:: Supply pads

   ======  =======  ==========================  ===================================
   Net     Voltage  Pads                        Feeds
   ======  =======  ==========================  ===================================
   VDD     1.2 V    N1, N5, S63, S65            core cells and macros
   VSS     0 V      N2, N6, S64, S66            core cells and macros
   IOVDD   3.3 V    S61, N3, N7, N9             pad drivers and input buffers
   IOVSS   0 V      S62, N4, N8, N10            pad drivers and input buffers
   ======  =======  ==========================  ===================================

Only the core supply pads feed the core grid. N1 and N2 feed the west block,
N5 and N6 the middle and S63 to S66 the east. The timing corners span 1.08 V
to 1.32 V on VDD and 3.0 V to 3.6 V on IOVDD at the cells.

IR drop, current and power
--------------------------

The static IR drop and the DC current density of the core grid are given
below, at the power of the workload. The IR drop is counted from the core
supply pads with ideal supplies there, so the drop in the package and on the
board comes on top of it.

.. table:: Supply figures

   =============================================  ==========  =======
   Figure                                         Measured    Limit
   =============================================  ==========  =======
   static IR drop, VDD (mV)                       3.01 {P19}  36 (3%)
   static IR drop, VSS (mV)                       3.39 {P19}  36 (3%)
   DC current density, worst TopMetal2 (mA/um)    0.51 {P19}  16
   DC current density, worst Metal1 rail (mA/um)  0.11 {P19}  1
   =============================================  ==========  =======

Every supply wire and via of VDD and VSS is within the technology LEF's DC
current limit of its layer.

The power of three kinds of activity is given below, each at the typical
corner (1.2 V, 25 C) and at the fast corner (1.32 V, -40 C), from the
sign-off power check on the final netlist with extracted wires. The VDD
current is the power of every cell but the pad cells over the supply voltage.
The pad cells draw from VDD and IOVDD, and the power check does not split
their power between the two, so their share of either current is left out.

.. table:: Power and VDD current

   ===============================  =======  ===========  ===========  ===========  ==========
   Activity                         Corner   Total (mW)   Macros (mW)  Pads (mW)    VDD (mA)
   ===============================  =======  ===========  ===========  ===========  ==========
   workload                         typical  39.84 {P19}  5.04 {P19}   14.78 {P19}  20.9 {P19}
   workload                         fast     48.88 {P19}  6.67 {P19}   18.10 {P19}  23.3 {P19}
   one BIST run                     typical  73.44 {P19}  31.16 {P19}  14.25 {P19}  49.3 {P19}
   one BIST run                     fast     91.15 {P19}  39.99 {P19}  17.46 {P19}  55.8 {P19}
   full input rate, upper estimate  typical  55.19 {P19}  10.38 {P19}  15.37 {P19}  33.2 {P19}
   full input rate, upper estimate  fast     68.07 {P19}  13.80 {P19}  18.82 {P19}  37.3 {P19}
   ===============================  =======  ===========  ===========  ===========  ==========

The workload is the testbench's sustained workload run in func mode, over its
whole length of 658 us. After the configuration loads it sends samples at
100 MS/s with both triggers enabled, gives an accept with its readout frame
every 3 to 9 us and makes repeated ring accesses, with patch_hold set for 27%
of the run. Over the whole run a vector reaches the core in
52.8% {P19} of clk cycles, where the full
input rate fills 83.3% of them. The sign-off configuration holds the workload
at the typical corner to at most 40.5 mW, which release 1.6 meets with
40.39 mW {P20}, 0.01 mW under release 1.4's 40.40 mW {P15}. Its clock tree
buffers draw 5.90 mW {P20} against 5.95 mW {P15}. Run P19's layout drew
39.84 mW with 5.35 mW in the tree {P19}; the larger tree cells that
even out run P20's tree on the routed wires take the 0.55 mW back.
Release 1.3 drew 43.51 mW, release 1.1 39.29 mW and release 1.0 56.5 mW on
the same workload (runs P13, P10 and R1).

The BIST figure is taken in bist mode over the first March run of the
testbench's bist run, from the clk edge at which BIST_EN of the macros rises
to the one at which it falls, 12,292 clk cycles in all. Every macro is
accessed in 12,288 of them, and the macros draw most of the difference to the
workload. The sample stream runs on at 100 MS/s during BIST, so the datapath
is at the full input rate as well. The ring transfers that start BIST and read
its result lie outside the window, but the testbench polls the ring for done
while BIST runs, so ring shifts and one ring load fall inside it.

The testbench's log gives the BIST run's length in cycles but not its times.
The times are therefore taken from the same run on the RTL, with a monitor
(tests/bist_window_monitor.sv) that logs begin_run, done, the BIST_EN pins
of the macros and every ring load with its copy handshake. BIST_EN rises at
304,203.501 ns and falls at 406,645.029 ns, and the window takes these edges
out to the next 0.5 ns. After each BIST power run, ``make power`` runs
``make bist-window`` (scripts/bist_window.py), which fails unless the window
overlaps exactly one March run, holds all of its BIST_EN time and none of
the loads that start it or read its result. It also fails unless the power
run's testbench notes, and its activity of ring_load and of every BIST_EN pin
in the window, agree with the monitor's run. A load counts from the rise of
ring_load to its command pulse in clk. The start load's snapshot and
acknowledge come on and just after the edge that raises BIST_EN, so they
fall inside the window.

The full input rate is a stream of 100 M vectors/s. Its upper estimate is
scaled from the workload run at the same corner by ``make power-stream``
(scripts/power_stream.py), which reads the run's instance table and
activity as follows:

1. The vector rate of the window is the share of clk cycles in which the raw
   macros take a port A write, one per vector, times the clk frequency.
2. Leakage is kept. So is the dynamic power of every cell whose switching
   pins all run at the rate of a clock pad or of half of clk, which holds the
   free-running parts of the clock trees and the forwarded clocks with their
   pads.
3. The dynamic power of each macro is multiplied by 100 M/s over its own
   port A write rate in the window, because the patch macros are not written
   while patch_hold is set.
4. The dynamic power of every other cell is multiplied by 100 M/s over the
   vector rate of the window.

The estimate is an upper bound, because the registers' clock pin power, the
readout frames and the ring accesses are scaled with the data although they
do not grow with the vector rate. In the BIST window, where the datapath
already runs at the full rate, the cells other than the macros and the pad
cells draw 28.0 mW {P19} at the typical corner, against 29.4 mW {P19} in
the estimate.

The board's VDD regulator must be sized on the largest current, which is that
of the BIST run at the fast corner. ``make power`` repeats the four power runs
and prints their figures, and ``make power-stream`` the estimate.

Clocks and board timing
=======================

Clocks
------

The chip takes three clocks and forwards two, as listed below.

.. table:: Clocks

   ========  ======  =========  ==========  ==============================================
   Clock     Pad     Frequency  Period      Source
   ========  ======  =========  ==========  ==============================================
   clk       W1      120 MHz    8.333 ns    board, core clock
   smp_clk   S49     100 MHz    10.0 ns     ADC board with its data, any phase to clk
   ring_clk  E1      20 MHz     50.0 ns     shared by every chip on the ring, asynchronous
   ro_clk    S59     60 MHz     16.667 ns   clk divided by 2
   trig_clk  W6      60 MHz     16.667 ns   clk divided by 2
   ========  ======  =========  ==========  ==============================================

Every clock has a setup uncertainty of 250 ps and a hold uncertainty of 50 ps,
and cell and wire delays are derated by 5% either way. Inside the chip, 99
clock gates stop the clock of each register bank between its loads (57 on
clk, 8 on smp_clk and 34 on ring_clk). Release 1.3 had 45 (35, 8 and 2).
Release 1.4 clocks one row of the alignment line per vector through 23 row
gates, and the ring's shift and update registers
through a pair of gates for each group of about 62 bits. In shift mode clk
runs at 25 MHz (40 ns) and clocks every register, because scan_en = 1 holds
every gate open.

Inputs
------

Input delays are measured at the pad from the rising edge of the named clock
at its own pad. The budgets of func and bist mode are listed below.

.. table:: Input budgets

   ==========================  ===============  =========  =========
   Ports                       Clock            Min delay  Max delay
   ==========================  ===============  =========  =========
   smp_data[47:0], smp_valid   smp_clk rising   1.0 ns     4.0 ns
   ring_in, ring_load          ring_clk rising  0 ns       22.0 ns
   ==========================  ===============  =========  =========

The sample pads are taken on the falling edge of smp_clk, 5.0 ns after the
rising edge, near the middle of the window in which the data are stable, and
passed on at the next rising edge, so the data reach the FIFO at the same
edge as in release 1.3. The timing assumes a 50% duty cycle of smp_clk.
The falling-edge flops have a worst setup slack of +1.82 ns {P19}, and a
high phase shorter than 5.0 ns takes the difference from that slack.

rst_n and accept have no clock. Each reaches only two-flop synchronizers on
clk and is timed to reach them within one clk period (8.333 ns), with no hold
check. An accept must be high and low for at least 16.7 ns each. test_mode and
scan_en are held at 0 in func and bist mode and have no timing there.

Outputs
-------

Output requirements are given at the pad as the setup and hold that the board
needs around the rising edge of the named clock at its pad.

.. table:: Output budgets

   ======================  ===============  ===========  ==========
   Ports                   Clock            Board setup  Board hold
   ======================  ===============  ===========  ==========
   ro_data[7:0], ro_valid  ro_clk rising    7.0 ns       1.0 ns
   trig[1:0]               trig_clk rising  7.0 ns       0 ns
   ring_out                ring_clk rising  22.0 ns      0 ns
   ======================  ===============  ===========  ==========

ro_data, ro_valid and trig change only at the clk edge at which ro_clk and
trig_clk fall. The board samples them on the rising edge, 8.3 ns after they
changed, and they hold for 8.3 ns after it. Hold is therefore checked against
the next falling edge. Both forwarded clocks are low while rst_n is low.

Ring between chips
------------------

Each chip's ring_out drives the next chip's ring_in, and every chip shares
ring_clk and ring_load. The budgets above time each chip against the board and
not one chip against the next. Sign-off holds ring_out within 27.75 ns of
ring_clk at the pad (50 ns less the board's 22 ns and the 0.25 ns
uncertainty), while the next chip takes ring_in up to 22 ns after its own
ring_clk edge. The board design must therefore take ring_out's delay from the
hand-off Liberty models and check that this delay, the trace delay and any
lead of the receiving chip's ring_clk over the sending chip's add up to less
than 22 ns at the slow corner. At the fast corner the delay and the trace
delay together must exceed any lag of the receiving chip's ring_clk, because
ring_in has no minimum delay. ring_load comes from the board and must meet the
input budget at every chip.

Corners and results
-------------------

Sign-off timed every mode at the three corners below. The parasitics are
extracted once from the routed layout and scaled by 1.12 and 0.88 for the slow
and fast corners, because the kit's extraction rules hold one process corner.

.. table:: Corners

   ========  ============  ============  ===========
   Corner    VDD           IOVDD         Temperature
   ========  ============  ============  ===========
   slow      1.08 V        3.0 V         125 C
   typical   1.2 V         3.3 V         25 C
   fast      1.32 V        3.6 V         -40 C
   ========  ============  ============  ===========

The results are given below. In every mode setup is worst at the slow corner
and hold at the fast corner.

.. table:: Timing results

   ===============================================  ===========================  =================
   Figure                                           Measured                     Bound
   ===============================================  ===========================  =================
   setup slack, func and bist, slow corner (ns)     +0.842 {P20}                 0
   hold slack, func and bist, fast corner (ns)      +0.071 {P20}                 0
   setup slack, shift, slow corner (ns)             +5.213 {P20}                 0
   hold slack, shift, slow corner (ns)              +0.233 {P20}                 0
   trigger latency, sample pad to trigger pad (ns)  113.70 (13.64 cycles) {P20}  133.3 (16 cycles)
   ===============================================  ===========================  =================

The latency is taken at zero alignment delay, and an alignment delay of d
vectors adds d sample periods. It is the testbench's cycle count plus the
slow-corner delays of the smp_data and trig pads and their wiring.

Resets
======

Power-up sequence
-----------------

The board brings the chip up as follows:

1. Apply both supplies with rst_n, accept and ring_load low, and with
   test_mode and scan_en tied low.
2. Start clk, smp_clk and ring_clk, and keep rst_n low for at least 500 ns
   once all three run.
3. Release rst_n. The first shift or ring_load may come at the third ring_clk
   edge after the release, and the first accept at the third clk edge.
4. Load the configuration of every chip with trig_enable = 0 (section 6).
5. Load again with trig_enable set, and check the configuration that comes
   back.

Every configuration field resets to zero, and both trigger outputs stay low
until trig_enable is set. A configuration change takes effect at the copy into
the clk domain, so the few vectors in flight mix old and new settings. The
board should change thresholds, selects, adjacency or delays only with the
triggers disabled, or give a datapath reset in the same load.

Reset lengths
-------------

The chip has one reset pad and two resets that are ring commands. A link reset
restarts the sample link alone, for example after the ADC board has lost its
clock. A datapath reset restarts the trigger pipeline, the buffers, the
readout and a running BIST, and keeps the configuration and the counters. The
minimum length of each reset and the first transfer taken after it are listed
below. Their derivation and what each reset clears are given in the Sector
Trigger Chip Specification, section 9.

.. table:: Resets

   ==============  ==========  ======================  ===================  ==========================================
   Reset           Given by    Minimum                 Built                First transfer taken after it
   ==============  ==========  ======================  ===================  ==========================================
   rst_n           W2 low      500 ns (10 ring_clk     set by the board     ring at the third ring_clk edge, accept
                               periods), clocks                             at the third clk edge, samples once the
                               running                                      sample side is released (at most 3 clk
                                                                            and 3 smp_clk periods)
   link reset      command 0   8 clk cycles            16 clk cycles        samples at most 250 ns after the
                                                       (busy 24)            ring_load edge
   datapath reset  command 1   3 clk cycles            4 clk cycles         vectors and accepts in the first cycle
                                                                            after the clear
   ==============  ==========  ======================  ===================  ==========================================

rst_n asserts asynchronously in every domain, so it also clears a domain whose
clock is stopped. That domain then stays in reset until its clock runs.

Register ring in a camera
=========================

The 24 chips form one shift register. Chips are counted along the ring from
the board, so chip 1 takes ring_in from the board and chip 24 drives ring_out
back to it. The figures of the ring are listed below.

.. table:: Ring figures

   ================================================  ===========================
   Item                                              Value
   ================================================  ===========================
   ring_clk                                          20 MHz (50 ns)
   bits per chip                                     1173
   bits in a ring of 24 chips                        28,152
   one access (28,152 shifts and one load edge)      1.408 ms
   spacing of accepted ring_load edges               at least 4 ring_clk edges
   alignment delay (ALIGN_DEPTH = 24)                0 to 23 vectors, more acts as 23
   ================================================  ===========================

An access loads and reads back the whole ring as follows:

1. Build one 1173-bit word per chip, with its configuration, its own chip_id,
   which marks its readout frames, and a command field that is zero for a
   plain load. The fields are given in the Sector Trigger Chip Interface,
   section 7.
2. Shift 28,152 bits into ring_in with ring_load low, the word of chip 24
   first and each word least significant bit first.
3. While shifting, sample ring_out at every rising ring_clk edge. The k-th
   edge gives bit k-1 of the stream, which begins with bit 0 of chip 24, so
   the words come back in the order in which they were sent.
4. Give one ring_load, high at exactly the one rising edge after the last
   shift. No chip shifts at that edge. Each takes its configuration and
   commands, and its copy handshake into the clk domain ends within 4
   ring_clk periods.
5. Keep clk running until the fourth ring_clk edge after the load, which is
   the earliest edge at which the next ring_load is accepted.
6. Shift the next access in the same way. The words that come out carry each
   chip's configuration as loaded, a command field of zero, its ring_error
   bit and the status snapshot of the load before.

The board compares the configuration read back with what it sent, which checks
every link of the ring on every access. ring_error shows that a ring_load came
at the first, second or third edge after an accepted one and was ignored.
Status is one load old, so a counter read out after load k was taken 4 clk
cycles after load k-1.

Memory BIST
===========

BIST is started in a chip by setting command bit 2 (BIST start) in its word,
with its configuration unchanged, and giving the ring_load. Every chip of the
camera can be started by the same load. A start is refused, and bist_refused
is set, while a frame is pending or running, while a link or datapath reset is
in progress, or while BIST runs, so BIST is best run at power-up or between
camera runs. While BIST runs the trigger outputs keep working, accepts are
dropped and the buffers are not written.

The duration of a run is given below against the specification's limit.

.. table:: BIST duration

   ====================  ============  ======
   Figure                Measured      Limit
   ====================  ============  ======
   clk cycles            12,296 {P19}  40,000
   time at 120 MHz (us)  102.5 {P19}   333.3
   ====================  ============  ======

The snapshot of a load is captured at the next load and shifted out in the
access after that. In a ring of 24 chips every access lasts longer than the
longest permitted run, so the board reads the result as listed below. Times
count from the start load.

.. table:: BIST over a ring of 24 chips

   ======  ================  ========================================================  ==========
   Access  Command field     Status read out while shifting                            Ends at
   ======  ================  ========================================================  ==========
   1       BIST start        snapshot of an earlier load                               0 ms
   2       zero              snapshot of the load before the start                     1.408 ms
   3       zero              snapshot of the start load, bist_running = 1 and          2.815 ms
                             bist_fail = 0 (or bist_refused = 1)
   4       zero              snapshot of the load of access 2, with bist_done,         4.223 ms
                             bist_fail and bist_cycles
   ======  ================  ========================================================  ==========

Access 4 needs no ring_load of its own, since the result is complete when its
shift ends. bist_fail bit 2m + p is the fail flag of macro m (raw_mem[0],
raw_mem[1], patch_mem[0] to patch_mem[3]) on port p (A = 0, B = 1). bist_done,
bist_fail and bist_cycles are kept until the next start or a datapath reset.
In release 1.2 the snapshot of access 3 still shows the previous run's
bist_fail. In a shorter ring an access can end before the run does, and the
board repeats accesses with a zero command field until bist_done reads 1.

Scan
====

Scan runs on a tester with the chip in test mode. The clk pad then clocks
every register at 25 MHz, every reset follows the rst_n pad directly and the
macros are disabled. Every clock gate is open while scan_en is 1, and at a
capture edge each gate follows its functional enable. The scan ports are
listed below.

.. table:: Scan ports

   ================  ==========  ================================================
   Signal            Pad         Use
   ================  ==========  ================================================
   test_mode         E5          1 for the whole test
   scan_en           E6          1 shifts, 0 captures
   clk               W1          shift and capture clock, 25 MHz (40 ns)
   rst_n             W2          held high in shift and capture
   scan_in[7:0]      S1 to S8    shared with smp_data[7:0]
   scan_out[7:0]     S51 to S58  shared with ro_data[7:0]
   ================  ==========  ================================================

Every input but clk and test_mode, including scan_en and the scan inputs,
must change between 1.0 ns and 10.0 ns after a rising clk edge (2.5% to 25%
of the period). Every output is valid from 10.0 ns before the next rising
edge, so the tester strobes ro_data between 30 ns after an edge and the next
edge. smp_clk and ring_clk are not used and may be held low.

A pattern is applied as follows:

1. Set test_mode = 1, rst_n = 1 and scan_en = 1, and run clk at 25 MHz.
2. Shift for as many edges as the longest chain has flops, driving the scan
   inputs and strobing the scan outputs at every edge.
3. Set scan_en = 0 for one clk edge to capture, then set it back to 1.
4. Shift the captured values out while the next pattern shifts in.

Capture is timed at the same 25 MHz as shift, including the paths between the
clk, smp_clk and ring_clk domains. At a capture edge the a_q and b_q
registers at the macro outputs keep their shifted-in values unless the
shifted-in read enable of their port (a_load or b_load) is 1. They then take
the disabled macro's held output, which is unknown and must be masked. The
chains are listed below.

.. table:: Scan chains

   =====  ===========  ==========  =========
   Chain  Scan in      Scan out    Flops
   =====  ===========  ==========  =========
   0      smp_data[0]  ro_data[0]  920 {P19}
   1      smp_data[1]  ro_data[1]  920 {P19}
   2      smp_data[2]  ro_data[2]  920 {P19}
   3      smp_data[3]  ro_data[3]  921 {P19}
   4      smp_data[4]  ro_data[4]  920 {P19}
   5      smp_data[5]  ro_data[5]  920 {P19}
   6      smp_data[6]  ro_data[6]  920 {P19}
   7      smp_data[7]  ro_data[7]  920 {P19}
   =====  ===========  ==========  =========

The chains hold 7,361 {P19} flops and
2 {P19} lockup latches, which are placed where a chain
passes from one clock domain to another. Every register of the design is on a
chain. The 26 spare flops are not, until a metal-only change uses one and
stitches it in, as the next section describes. The chains are stitched in the
order of the clock tree, and the layout build writes the order of every chain
to build/layout/scan_chains.txt, from which the test patterns are generated.
The first six or seven cells of every chain are sample capture flops, which
take the falling clk edge in test mode and are marked smp_clk:fall in that
list. Release 1.3's chains, stitched by location, held 7,241 flops and 2
lockup latches (run P13), in another order.

Spare cells
===========

The die carries 13 clusters of spare cells for a later fix in the metal and
via layers alone. Each cluster holds 24 cells (3 sg13g2_inv_2, 2 sg13g2_buf_2,
2 sg13g2_nand2_1, 2 sg13g2_nor2_1, one each of sg13g2_and2_1, sg13g2_or2_1,
sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1, sg13g2_xor2_1 and
sg13g2_mux2_1, 2 sg13g2_sdfrbpq_1, 2 sg13g2_dlygate4sd3_1, 2 sg13g2_antennanp,
an sg13g2_slgcp_1 and an sg13g2_buf_8) and 7 sg13g2_tielo, on a grid of
600 um by 240 um over the rows that the macros leave open: six in the west
block and seven in the band under the macros, three of them under the raw
macros. The Sector Trigger Chip Specification, section 11.4, gives the reason
for the mix.

Each spare is named spare_NN_CELL_K, with NN the cluster (00 to 12, from the
south-west, along the rows first), CELL the cell name without its library
prefix and K its number in the cluster. Each input is on one of its cluster's
tie nets, spare_NN_tie_K, and each output is open. The layout build lists
every spare with its cell, lower-left corner and orientation in
build/layout/reports/spare_cells.txt.

A metal-only change takes the spares nearest the logic that it changes. It
disconnects their inputs from the tie net, connects them to the new nets and
routes the touched nets again, on the release's placement and base layers,
which must stay as they are. A rerouted path that misses hold takes a spare
delay cell, and a rerouted net that breaks the antenna rule a spare diode. A
spare flop is clocked through its cluster's sg13g2_buf_8 (or its
sg13g2_slgcp_1, for a register with an enable) from a clk tree net with
fewer than 8 loads, and joins the nearest chain of its clock domain, as the
specification's section 11.4 describes. The change is then signed off with a
[frozen] table against the earlier release's layout, which holds the base
layers.

Release 1.3 was such a change on release 1.2. It used one spare,
spare_07_buf_2_1, as the repeater of pair 0's clear, and no spare flop,
delay cell or diode, and changed only the Metal1 to Metal5 and Via1 to Via4
masks and their metal fill. Release 1.4 is a new base whose clusters have the
same cells, names and places as release 1.2's, and none of its spares is
used.

Hand-off views
==============

The build delivers the following views of ``ctc_chip``:

.. table:: Hand-off views

   ================  =================================================================
   View              Contents
   ================  =================================================================
   GDS               full die with pad ring, seal ring and fill
   LEF               die outline and one pin per signal port over its bond pad
   Liberty           timing model of the chip's ports at the slow, typical and fast
                     corners
   netlist           Verilog netlist after routing, with scan chains, without and with
                     supply pins
   SPEF              extracted parasitics of the routed die at the three corners
   SDC               constraints of the func, bist and shift modes
   pad map           side, position, bond-pad centre and cell of every pad
   ring map          every ring field with its bit positions
   ================  =================================================================

``make views`` builds every view into build/views from the final database's
folder, FINAL_LAYOUT (build/layout), after a sign-off run of the same layout,
and reads each back in a fresh session: each Liberty model against the LEF's
pins, each SPEF onto the final netlist, and the netlist with each corner's
SPEF and Liberty in every mode, whose worst setup and hold slack must lie
within 2% of the period of sign-off's (within
0.002 ns in run P15). The LEF's pins are
compared with the GDS labels and the netlist's ports. The pad map
(ctc_chip_pads.rst and .csv) gives the side, position, bond-pad centre, cell,
net, direction, drive and supply domain of every pad, written from the routed
database. The ring map is the register map of the Sector Trigger Chip
Interface, section 7, generated from the RTL package. The SPEF files are
extracted as sign-off extracts them, the slow and fast ones with 1.12 and 0.88
times the typical capacitance, and leave the pad nets to their pin loads. The
Liberty models leave out the clock-crossing bounds of the mode constraints
(set_max_delay with -to), so they can be tighter than those constraints.
``make check-handoff-gds`` then holds the GDS in build/views to the final
folder's by its checksum.

Sign-off coverage
=================

What was left out
-----------------

The sign-off checks and the project's own checks left out the items below,
which integration should know.

.. table:: Items left out of sign-off

   ==============  ==========================================================================
   Check           Item left out
   ==============  ==========================================================================
   DRC             The kit's extra rules are left out of the main run, as a release of
                   over 10,000 cells leaves them out, and run in a configuration of their
                   own (signoff/ctc_chip_drc_extra.toml). On release 1.3's GDS it found
                   no marker {R4}, nor on release 1.4's {R5}.
   DRC             955 {P19} Pad.fR markers, where a bond pad meets its
                   I/O cell, lie inside the kit's cells and are not counted.
   DRC and LVS     The macros, pad cells, bond pads, corner and filler cells are the kit's
                   and are checked as black boxes.
   antenna         The inputs of the bond pads and of the output pad cells (IOPadOut16mA,
                   IOPadOut30mA) have no gate area in their LEF, so the sign-off antenna
                   check cannot see the wires that reach them. The kit's antenna deck in
                   its strict form stands in (make check-antenna). It found no marker on
                   release 1.3's GDS {R4}, on release 1.4's {P15}, nor on the GDS of the
                   three levels of release 1.6 {P19} {P20}.
   output pads     The slew of the 14 pad pins that face the board is not judged.
   IR drop         Static only, with ideal supplies at the core supply pads. The pads' own
                   current is left out, and IOVDD and IOVSS are not analysed.
   power           The activity comes from a simulation without cell delays, so glitch
                   power is left out.
   equivalence     The netlists are compared with scan_en = 0 and test_mode = 0 only.
   scan            Shift is simulated through every chain on the final netlist, with
                   every clock gate held open by scan_en. Capture, in which the gates
                   follow their enables, is timed but not simulated, and no test patterns
                   are delivered.
   ==============  ==========================================================================

The specification's targets for the clk tree are at most 3.0 ns latency to
any register and 0.15 ns spread within a region (slow corner, func mode).
The routed repair stage sizes the tree's buffers and inverters on the
extracted wires to bring each region into a window of arrivals. With the
designed offsets of the read registers and macro clock pins set aside, clk
reaches ctc_chip's registers up to 3.314 ns {P20} after the pad, under the
patch macros, and the widest spread is 0.141 ns {P20}, under the raw
macros. The spread target is met in every region and the latency target is
missed. ctc_chip_long reaches 3.332 ns with a spread of 0.183 ns, both under
the patch macros {P20}, and ctc_chip_fast 3.251 ns with 0.184 ns, both in
the west block {P20}, and both levels miss both targets. On run P19's
layouts ctc_chip reached 3.460 ns with 0.288 ns, ctc_chip_long 3.338 ns
with 0.199 ns and ctc_chip_fast 3.431 ns with 0.274 ns {P19}. Release 1.4
reached 3.308 ns with 0.198 ns {P15}, and release 1.3 3.660 ns with
0.235 ns in the west block {P13}. Sign-off's port skew and slack checks
pass in every mode and corner {P20}, and a miss stays listed in
signoff/pending.

Every SRAM figure rests on the kit's models of RM_IHPSG13_2P_512x32_c2_bm_bist.
Timing and power use its Liberty models at 1.08 V and 125 C, at 1.2 V and
25 C, and at 1.32 V and -55 C, the last standing in for the fast corner at
-40 C, for which the kit has no model. The testbench, the gate-level runs and
the netlist BIST check drive a behavioural model of the macro written for the
project (tb/sram_2p_model.sv), and the scan and four-state checks use the
kit's behavioural Verilog. A BIST pass in simulation therefore shows that the
BIST drives and compares every port correctly, not that the macro itself
behaves as modelled.

What the figures rest on
------------------------

Every measured figure in these notes comes from one run, named after it. The
checks that produced each figure are listed below.

.. table:: Sources of the figures

   ==================================  ================================================================
   Figures                             Rest on
   ==================================  ================================================================
   die outline, pad positions          the routed layout
   slack                               sign-off static timing on parasitics extracted from the routed
                                       layout, in every mode at the three corners
   trigger latency                     the testbench's cycle count on the RTL, plus slow-corner pad
                                       and wire delays from the routed layout
   IR drop                             sign-off's static IR analysis of VDD and VSS
   current density                     the project's current-density check on the currents of that
                                       IR analysis, against the technology LEF's limits
   power                               sign-off's power analysis with the workload's activity
   BIST cycles                         the netlist BIST check on the final netlist
   clk arrivals                        the clock region report of the routed layout, on extracted
                                       parasitics at the slow corner
   scan chains                         the chain list that the clock tree stage writes
   hold repair cells                   make hold-causes on the final DEF
   Pad.fR markers                      sign-off's DRC on the final GDS
   ==================================  ================================================================

Releases
========

Release 1.6
-----------

Release 1.6 builds ctc_chip, ctc_chip_long and ctc_chip_fast from one
source and lays every level out anew, so all three have new masks. The ports,
the pad order, the ring fields and the outline of each level are those of
release 1.5 (ctc_chip_fast has ctc_chip's), and the board designs and the
ring software stay as they are. The scan chains have a new order on every
level, so the test patterns must be generated again from each level's own
chain list.

Two changes at the ring concern a BIST abort. A datapath reset that aborts
a BIST run ends it before the status snapshot of its own ring load is
taken, so that snapshot reads bist_running = 0. The macros are idle while
the reset clears the datapath, and every vector from the first cycle after
datapath_clear falls is written to the buffers and counted, as after a
datapath reset without BIST.

The same load makes no patch readback, because the aborted run still holds
the ports in cycle C+2, and its snapshot reads patch_word = 0 with
patch_hold set. The next load reads the word (Sector Trigger Chip
Interface, section 6.3). Ring software that reads a patch word in a load
that aborts a BIST run must therefore take the word from the next load.

The status of each level in run P20 is listed below.

.. table:: Release 1.6 by level

   =============  =====================  =====================================================
   Level          Sign-off command       Status
   =============  =====================  =====================================================
   ctc_chip       SIGNOFF PASS {P20}     signed off, every step of ``make signoff`` passed
                                         (16 of 16), workload 40.39 mW against the goal of
                                         40.5 mW {P20}
   ctc_chip_long  SIGNOFF PASS {P20}     signed off, every step of ``make signoff`` passed
                                         (17 of 17) {P20}
   ctc_chip_fast  SIGNOFF PASS {P20}     signed off, every step of ``make signoff`` passed
                                         (16 of 16) {P20}
   =============  =====================  =====================================================

The hold repair cells in the register ring stay under the bar of 300 at
every level, with 264, 256 and 82 cells {P20}. The clk tree targets are
still missed (section 11.1) and stay listed in signoff/pending. The
figures of these notes are those of run P19's layouts unless another run
is named. Release 1.6's layouts are those of run P20, which differ from
run P19's only in the clk tree's cell sizes and the nets rerouted for them,
and figures tagged {P19} are run P19's.

Release 1.5
-----------

Release 1.5 left ctc_chip as release 1.4, with its netlist and final DEF,
so the boards, the ring software and the test patterns of ctc_chip stayed as
they were. The record run of release 1.5 built ctc_chip's final DEF again
with release 1.4's checksum {P16}. The release added ctc_chip_long, a chip
of its own with its own outline, ring length and
register map (section 13).

Release 1.4 against release 1.3
-------------------------------

Release 1.4 changes nothing at the ports or in the ring registers, so the
boards, the ring software and the power-up sequence stay as they are. The
items below differ at the die.

.. table:: Release 1.4 against release 1.3

   ================================  ===============================  ==============================
   Item                              Release 1.3                      Release 1.4
   ================================  ===============================  ==============================
   masks                             Metal1 to Metal5, Via1 to Via4   all
                                     and their fill on release 1.2's
                                     base layers
   clock gates                       45                               99
   sample pads taken on              rising edge of smp_clk           falling edge of smp_clk
   scan chains stitched              by location                      in the order of the clock tree
   flops on the chains               7,241 {P13}                      7,360 {P15}
   hold repair cells                 3,333 {P13}                      347 {P15}
   placed cells                      31,488 {P12}                     30,207 {P15}
   core utilization                  52.9% {P13}                      52.0% {P15}
   workload power, typical (mW)      43.51 {P13}                      40.40 {P15}
   VDD current, BIST run, fast (mA)  61.1 {P13}                       56.5 {P15}
   setup slack, func and bist (ns)   +0.494 {P13}                     +0.990 {P15}
   hold slack, worst (ns)            +0.097 {P13}                     +0.071 {P15}
   ================================  ===============================  ==============================

The test patterns must be generated again from release 1.4's chain list,
because the chains have a new order. The regulator sizing of section 3.2
takes release 1.4's largest current, that of the BIST run at the fast
corner.

Earlier releases
----------------

Each release is rebuilt by ``make signoff`` at its commit, from a clean
checkout with an empty build folder, which also runs that release's sign-off.
The commits are listed below.

.. table:: Release commits

   =======  =======  ===========  ===================
   Release  Commit   Release run  Final layout folder
   =======  =======  ===========  ===================
   1.0      426de11  R1           build/layout
   1.1      e581b5d  R2           build/layout
   1.2      a359b56  R3           build/layout
   1.3      3b1a55c  R4           build/eco/layout
   1.4      b5374ca  R5           build/layout
   1.5      d11f6e6  R6           build/layout and
                                  build/ctc_chip_long/layout
   1.6      105f0dc  P20          build/layout,
                                  build/ctc_chip_long/layout and
                                  build/ctc_chip_fast/layout
   =======  =======  ===========  ===================

At release 1.3's commit, ``make signoff`` first builds release 1.2's layout,
checks its DEF against the checksum recorded for release 1.2, and then
applies the metal-only change, whose database and GDS go to build/eco/layout
and from which the views are built. Later commits build no metal-only change.
At release 1.5's commit, ``make signoff`` also checks that ctc_chip's
final DEF has the checksum of release 1.4's layout (run P15, MD5
854bebfac207931941078524f9ca3692). From release 1.6 on, ``make
check-frozen`` holds the synthesized netlist, the placed DEF and the final
DEF of every level to their recorded checksums. The synthesized netlists
and placed DEFs are those of run P19. At commit bc7aeb2 the final DEFs have
run P19's checksums. From commit 105f0dc on, the routed repair stage
evens out the clk tree, and the final DEFs are those of run P20. Their MD5
checksums are given below.

.. table:: Final DEF checksums of release 1.6

   =============  ================================  ================================
   Level          Run P19, commit bc7aeb2           Run P20, commit 105f0dc
   =============  ================================  ================================
   ctc_chip       ca051c6d14630f5a36a49d5f3073c5f2  19033ca0d3d2520a485c9d1a212555e6
   ctc_chip_long  eb0a18fd749d6cef478d5720c92d01ab  fdd9b0476bba3068578af5382c02c3bf
   ctc_chip_fast  08dac507dc00e20b51c0f5b17a3df68e  71a951f5fdf474c43fadf60400533bf6
   =============  ================================  ================================

Long-history level
==================

Chip and outline
----------------

``ctc_chip_long`` is the same chip with six two-port 1024x32 SRAMs, whose
buffers hold 1,024 vectors (10.24 us), so that a camera accept may come up
to 7 us after its event. It keeps the package, the pad order, the pad cells,
the clocks, the board budgets, the reset sequence and the scan ports of
ctc_chip. The Sector Trigger Chip Specification, section 18, derives its
outline, and the Sector Trigger Chip Interface, section 11, gives what
differs at its ports and registers.

Its layout figures below are those of run P19. Release 1.6's layout of
the level is run P20's, which differs from run P19's only in the clk tree's
cell sizes and the nets rerouted for them (section 12.1). The outline is
given below.

.. table:: Outline of ctc_chip_long

   ===========================  ===================================================
   Item                         Value
   ===========================  ===================================================
   die (um)                     6,580.00 x 1,493.10, 201 core rows {P19}
   die_area_um2                 9,824,598 {P19}, against a goal of at most
                                9,874,343
   south and north edges        ctc_chip's pads at ctc_chip's positions
   west and east edges          6 pads each, in ctc_chip's order, spread evenly
                                over the 853.10 um between the corners {P19}
   core utilization             51.9% {P19}
   ===========================  ===================================================

The die is 223.02 um taller than ctc_chip's, and only the west and east pads
move with it. A package or board drawing takes their coordinates from the
pad map of the derivative's own layout.

Register ring and lookback
--------------------------

Each ctc_chip_long holds 1,177 ring bits against ctc_chip's 1,173. A ring of
24 chips of the derivative is 28,248 bits long, and one access takes 28,248
shifts and one load edge, 1.412 ms at 20 MHz. A ring that mixes the levels
holds the sum of their lengths. The fields of the derivative stand in its
own register map, doc/ring_map_long.rst, which the board software must use
for every chip of that level.

The lookback field has 10 bits. Values up to L = 800 are used as written,
and a larger value acts as 800 while the ring reads it back as written. At
100 MS/s a lookback of 700 places the event 7 us before the accept, and L
8.00 us. readback_addr has 10 bits, and written_count 11 bits, saturating at
1,024.

BIST duration
-------------

The BIST of the derivative runs over 1,024 words, as given below against
the specification's limit.

.. table:: BIST duration of ctc_chip_long

   ====================  ==============  ======
   Figure                Measured        Limit
   ====================  ==============  ======
   clk cycles            24,584 {P19}    40,000
   time at 120 MHz (us)  204.9 {P19}     333.3
   ====================  ==============  ======

The count is that of the netlist BIST check on the long level's final
netlist, which also counts 24,576 port A and 12,288 port B accesses on
every macro.

Every access to a ring of 24 chips still lasts longer than the run, so the
board reads the result in the four accesses of section 7, each of 1.412 ms.

Power, supplies and test
------------------------

The power, VDD current, IR drop and current density of the derivative are
measured by the runs of section 3.2 on its own final layout, and the table
below gives them beside ctc_chip's. The figures of ctc_chip do not apply to
it, and the board's VDD regulator for the derivative is sized on its own
largest current, 66.3 mA {P19} in BIST at the fast corner.

.. table:: Power and VDD current of both levels

   ================================  ==========================  ==========================
   Run                               ctc_chip                    ctc_chip_long
   ================================  ==========================  ==========================
   workload, typical (1.20 V)        39.84 mW, 20.9 mA {P19}     41.35 mW, 22.1 mA {P19}
   workload, fast (1.32 V)           48.88 mW, 23.3 mA {P19}     50.86 mW, 24.8 mA {P19}
   BIST, typical                     73.44 mW, 49.3 mA {P19}     82.89 mW, 57.3 mA {P19}
   BIST, fast                        91.15 mW, 55.8 mA {P19}     104.82 mW, 66.3 mA {P19}
   full input rate, typical          55.19 mW, 33.2 mA {P19}     58.47 mW, 35.9 mA {P19}
   full input rate, fast             68.07 mW, 37.3 mA {P19}     72.35 mW, 40.6 mA {P19}
   static IR drop, worst of VDD      0.28%, 3.39 mV {P19}        0.33%, 3.95 mV {P19}
   and VSS
   ================================  ==========================  ==========================

The currents are those of the core cells and macros on VDD, the pad cells
aside. The derivative's workload draws 1.52 mW more than ctc_chip's
{P19}, and its larger macros 1.85 mW more. Every supply wire and via of
both levels lies within the technology LEF's
DC current density. Its SRAM figures rest on the kit's models of
RM_IHPSG13_2P_1024x32_c2_bm_bist at the same three corners and on the same
behavioural model as ctc_chip's (section 11.1), so a BIST pass in
simulation again shows that the BIST drives and compares every port, not
that the macro behaves as modelled.

Its scan chains are stitched by ctc_chip's rules on its own layout, and
hold its 7,383 flops in 8 chains of 922 and 923 flops, with 2 lockup
latches {P19}. Its test patterns are therefore generated from its own
chain list, build/ctc_chip_long/layout/scan_chains.txt. The layout carries
16 spare clusters with 496 cells {P19}, against ctc_chip's 13, on the grid
of section 9, named spare_00 to spare_15 and listed in
build/ctc_chip_long/layout/reports/spare_cells.txt.

140 MHz speed grade
===================

Chip and outline
----------------

``ctc_chip_fast`` is ctc_chip with its core clock at 140 MHz. Its trigger
decision comes about 12 ns sooner and its BIST runs at the higher clock.
It keeps the package, the pad order, the pad cells, the board loads, the
reset sequence, the ring fields and the scan ports of ctc_chip. The Sector
Trigger Chip Specification, section 19, derives its budgets and outline,
and the Sector Trigger Chip Interface, section 12, gives what differs at
its ports and registers.

The level is signed off in release 1.6. Sign-off gives SIGNOFF PASS with
29 checks passed, and every check of ``make signoff`` passes {P20}. The
outline keeps ctc_chip's width, and its height may follow the utilization
rule from ctc_chip's 142 rows up to the 145 rows of the locked outline goal.
The layout has 142 rows, as given below.

.. table:: Outline of ctc_chip_fast

   ===========================  ===================================================
   Item                         Value
   ===========================  ===================================================
   die (um)                     6,580.00 wide, 1,270.08 (142 rows) to 1,281.42
                                (145 rows) high
   die_area_um2                 at most 8,431,744
   south and north edges        ctc_chip's pads at ctc_chip's positions
   west and east edges          6 pads each, in ctc_chip's order, spread evenly
                                over 630.08 to 641.42 um between the corners
   layout                       142 rows, 6,580.00 x 1,270.08 um, 8,357,126 um2,
                                52.0% utilization {P19}
   ===========================  ===================================================

At 142 rows the die is ctc_chip's, and the package and board drawings of
ctc_chip fit it. A taller die moves only the west and east pads, whose
coordinates a drawing takes from the pad map of the level's own layout.

Clocks at the boards
--------------------

The board drives clk at 140 MHz (7.143 ns) in func and bist mode, and at
25 MHz in shift mode as before. smp_clk and ring_clk keep their 100 MHz and
20 MHz. The readout board and the camera trigger receive ro_clk and
trig_clk at 70 MHz (14.286 ns), and must take that rate. The board budgets
of section 4 are unchanged, and the windows that the chip gives around
each rising edge are listed below, before the pads and traces.

.. table:: Forwarded clocks of ctc_chip_fast

   ========  ======  =========  ===================================  ===================================
   Clock     Pad     Frequency  Data change before the rising edge   Data held after the rising edge
   ========  ======  =========  ===================================  ===================================
   ro_clk    S59     70 MHz     10.7 ns (ro_data, ro_valid)          3.6 ns
   trig_clk  W6      70 MHz     7.1 ns (trig)                        7.1 ns
   ========  ======  =========  ===================================  ===================================

ro_clk falls half a clk period after ro_data changes, where ctc_chip's
falls with it. Against the board's 7.0 ns of setup and 1.0 ns of hold
this leaves about 3.7 ns and 2.6 ns for the differences between the pads
and the clk tree branches inside the chip and between the traces on the
board. Hold is the smaller margin, so the traces of ro_data and ro_valid
must match ro_clk's at least as closely as at ctc_chip, and a ro_clk trace
longer than the data traces takes from the hold margin. The timing of
both forwarded clocks is given below from the flow's final timing of the
released layout, in func mode.

.. table:: Output timing of ctc_chip_fast

   ========================================  ====================================
   Figure                                    Slack
   ========================================  ====================================
   ro_data, ro_valid, setup and hold, slow   +3.30 ns, +0.94 ns {P19}
   ro_data, ro_valid, setup and hold, fast   +3.38 ns, +1.69 ns {P19}
   trig, setup, slow and fast                +1.45 ns, +0.39 ns {P19}
   ========================================  ====================================

The trigger outputs meet the board's 7.0 ns only because the trig_clk pad
path comes later than the trig registers' own, a lag that follows where
the divider is placed (review R57). Their margin at the fast corner is
the smallest of the output paths.

rst_n and accept reach their synchronizers within one clk period,
7.143 ns. An accept must be high and low for at least 16.7 ns each, as at
ctc_chip. The ring and its timing between chips are those of section 4.4,
and accepted ring_load edges must still be at least 4 ring_clk edges
apart.

Register ring and BIST
----------------------

The ring of ctc_chip_fast holds ctc_chip's 1,173 bits at the same
positions, so a ring of 24 chips is 28,152 bits long and one access takes
1.408 ms at 20 MHz. Its register map, doc/ring_map_fast.rst, gives the
fields of doc/ring_map.rst, so the board software builds and reads the
word of either level in the same way.

The BIST of the fast grade runs the 12,296 cycles of ctc_chip at 140 MHz,
as given below against the specification's limit.

.. table:: BIST duration of ctc_chip_fast

   ====================  ============================  ======
   Figure                Value                         Limit
   ====================  ============================  ======
   clk cycles            12,296 {P19}                  40,000
   time at 140 MHz (us)  87.8 {P19}                    285.7
   ====================  ============================  ======

Every access to a ring of 24 chips lasts longer than the run, so the
board reads the result in the four accesses of section 7.

Power, supplies and test
------------------------

The power, VDD current, IR drop and current density of ctc_chip_fast are
measured by the runs of section 3.2 on its own final layout, and are given
below. Its workload draws more than ctc_chip's because the registers and
the clock tree switch at 140 MHz.

.. table:: Power and VDD current of ctc_chip_fast

   ================================  ==========================
   Run                               ctc_chip_fast
   ================================  ==========================
   workload, typical (1.20 V)        42.25 mW, 21.0 mA {P19}
   workload, fast (1.32 V)           51.77 mW, 23.4 mA {P19}
   BIST, typical                     82.32 mW, 54.8 mA {P19}
   BIST, fast                        102.23 mW, 62.1 mA {P19}
   full input rate, typical          57.09 mW, 32.8 mA {P19}
   full input rate, fast             70.29 mW, 36.8 mA {P19}
   static IR drop, worst of VDD      0.30%, 3.54 mV {P19}
   and VSS
   ================================  ==========================

Every supply wire and via lies within the technology LEF's DC current
density {P19}. Its BIST runs access the macros 17% more often per unit of
time, so the board's VDD regulator for the fast grade is sized on its own
largest current, 62.1 mA {P19} in BIST at the fast corner.

Its scan chains are stitched by ctc_chip's rules on its own layout, so its
test patterns are generated from its own chain list,
build/ctc_chip_fast/layout/scan_chains.txt. The falling-edge register that
drives ro_clk is stitched among the falling-edge flops that open the
chains, with the 49 sample capture flops. The chains hold 7,363 flops in
8 chains of 920 and 921 flops, with 2 lockup latches {P19}. The 13 spare
clusters stand on the grid of section 9 and are listed in
build/ctc_chip_fast/layout/reports/spare_cells.txt.

Hand-off views
--------------

``make views TOP=ctc_chip_fast`` builds its
views from its final database into build/ctc_chip_fast/views, named after
the level: ctc_chip_fast.gds, ctc_chip_fast.lef, the Liberty models and
SPEF files of the three corners, the netlists without and with supply pins,
the SDC of each mode (ctc_chip_fast_func.sdc, _bist.sdc and _shift.sdc)
and the pad map. The func and bist SDC views carry the period of 7.143 ns
and ro_clk's edges on the falling clk edges. The ring map is
doc/ring_map_fast.rst.
