..
   ==============================================================
   design_review.rst  Faults found in the plan and their fixes
   ==============================================================

=============
Design Review
=============

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a concrete failing
case, and the plan was then fixed. The table gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Cases R11 to R14 were found in the plan after the first ten were fixed.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - The pipeline advanced only on a valid vector, so a sample reached the
       majority register only after five later vectors (50 ns instead of
       41.7 ns). Two missing smp_valid samples gave a trigger at 142 ns, over
       the 133.3 ns bound, and a stopped smp_valid gave none. The budget also
       took 3.0 ns for the output pad instead of 4.3 ns and left out the
       smp_clk tree, the clk tree and the clock-to-output delay.
     - serious
     - Every pipeline register loads on every cycle with a valid bit, and only
       sample-counting state waits for a valid vector. The budget is redone at
       109.7 ns with one spare stage, and the trigger outputs use
       IOPadOut30mA.
     - Testbench latency runs with random smp_clk phase and smp_valid gaps,
       reporting the worst latency; slow-corner pad-to-pad delay from the
       routed timing.
   * - R2
     - Supply pads interleaved in the south row moved smp_data[24] from S25 to
       S27 and every later signal with it, so the ADC and readout boards could
       not be reused.
     - serious
     - The south row keeps the previous order, with the supplies at S61 to
       S66. The core is fed from N1, N2, N5, N6 and S63 to S66.
     - Pad map written by the floorplan script; CI floorplan check of pad
       order and sides.
   * - R3
     - ring_load captured status straight from clk registers. A load in the
       cycle where BIST finished could read done = 1 with fail = 0 for a
       failing macro, and a counter could be torn (0x2EFF read as 0x2FFF).
     - serious
     - The clk side takes a status snapshot during each handshake and
       ring_load captures it, one load old. bist_done is sticky and set one
       cycle after the last fail-flag update.
     - Clock-domain crossing check in sign-off; testbench ring runs reading
       status in every clk phase around BIST end and a counter step; BIST run
       with an injected macro fault.
   * - R4
     - The sample side kept writing while the clk side was in reset. The
       8-entry FIFO overflowed after about 5 samples and the 4-bit Gray
       pointers aliased. The same happened at power-up with smp_clk running
       before clk, and a one-cycle link reset was missed by smp_clk at about
       17% of phases.
     - serious
     - The sample side is held in reset while its read side is and released
       only after that release is synchronized into smp_clk. The link reset
       lasts 16 clk cycles. A full FIFO drops the vector, counts it and sets
       a sticky flag.
     - Testbench reset runs: each reset alone in mid-traffic, an access in the
       first cycle after, minimum lengths alone and together from a random
       state and in each cycle of a FIFO transfer, smp_clk running with clk
       stopped, overflow forced.
   * - R5
     - An accept in the first cycle after a datapath reset read window
       addresses never written. A BIST start during a frame put March patterns
       under ro_valid, and later frames carried the BIST background for
       5.12 us.
     - serious
     - A written count restarts at every reset, BIST end and gap, and an
       accept whose window reaches beyond it is dropped and counted. Accepts
       are dropped while BIST runs, and a BIST start is refused during a
       frame.
     - Testbench accept runs: accept in the first cycle after each reset,
       accept during BIST, BIST start during a frame.
   * - R6
     - The patch word kept only two trigger bits, so the patch that fired
       could not be found, and per-patch majority bits did not fit
       (12 x 11 = 132 bits).
     - serious
     - The patch word holds 12 x (7-bit clipped sum, low gate, high gate,
       majority bit), 2 trigger bits and 6 timestamp bits, 128 bits.
     - Testbench readback runs compare every patch word with the model.
   * - R7
     - The ring's configuration registers sat under the patch macros, so 874
       static wires crossed the 260 um band to the west datapath, taking about
       86% of its Metal3 and Metal5 tracks before the power straps.
     - serious
     - The ring's datapath segment (shift, update and clk copy) lies in the
       west block, and only the serial ring and the handshake cross.
     - Global-route congestion map and overflow of the placed floorplan, with
       its picture.
   * - R8
     - The BIST compare on A_DOUT had no register before it. 7.07 ns of DOUT
       delay left 0.56 ns for a compare of about 1.35 ns, failing bist mode by
       0.8 ns. A port whose CLK stopped during BIST left DOUT untimed.
     - serious
     - A_DOUT and B_DOUT are registered at the pins and compared one cycle
       later. Each port's CLK and BIST_CLK share one clock net.
     - bist-mode setup at the slow corner on the placed and the routed layout.
   * - R9
     - Readout outputs launched where ro_clk rises failed the board's 1.0 ns
       hold by about 1.5 ns through matched pads.
     - serious
     - ro_data and ro_valid are launched where ro_clk falls, and trig likewise
       against trig_clk with matched pads and 10 pF on all three. Each output
       exception has a written reason.
     - Output setup and hold at the slow and fast corners in func and bist
       mode.
   * - R10
     - A datapath reset on a launch edge cleared ro_valid or a trigger inside
       the board's hold window, so a frame end or a trigger could be lost.
       Static timing does not show it.
     - minor
     - The readout and trigger output registers take a reset only in a launch
       cycle.
     - Testbench reset runs with a datapath reset in each clk phase during a
       frame and a trigger, checked by the board model at the forwarded clock
       edges.
   * - R11
     - After a link reset or a gap in smp_valid, an accept read the wrong
       samples. The written count did not restart, and the gates held their
       state across the gap.
     - serious
     - A gap bit travels with each vector through the FIFO. A gap vector sets
       the written count to 1 and clears the gates, the alignment line and the
       sliding-sum history.
     - Testbench readout run (accepts after a gap and after a link reset
       must be dropped) and config runs with smp_valid gaps, checked against
       the model.
   * - R12
     - The asynchronous link reset could clear the FIFO read register's valid
       near a clk edge and corrupt the buffer address.
     - serious
     - Command resets reach running clk logic only through the synchronous
       link_clear, and the sample side's asynchronous reset is asserted one
       cycle after it. Only rst_n is asynchronous.
     - Testbench readout run (a link reset in mid-traffic may lose vectors
       but never move the timestamp-to-address mapping) and reset_sweep run;
       reset crossing check in sign-off (run P4).
   * - R13
     - Scan capture between clock domains was untimed in every mode.
     - serious
     - The shift-mode constraints leave scan_en free, so shift and capture
       paths are both timed at 25 MHz, and hold between the domains is
       repaired there.
     - Shift-mode setup and hold at all three corners in sign-off (run P4:
       +18.35 ns and +0.033 ns); scan shift simulation through every
       chain.
   * - R14
     - It was not defined whether a trigger is a single pulse or lasts as long
       as the gate.
     - minor
     - trig is a level per trig_clk period, high while the condition held in
       that period.
     - Testbench config and workload runs, which compare trig with the model
       in every trig_clk period, and the trigger counters.
