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
Cases R11 to R14 were found in the plan after the first ten were fixed, and
cases R15 to R21 in a review of the signed-off layout of run P4, which
changed the sizing parameter and the clock structure. Cases R22 to R28 come
from a review of the clock gates and port-enable changes of release 1.1, and
cases R29 to R33 from a review of the plan of release 1.2 (alignment depth,
spare cells, the ring's test clock and the supply current). Cases R34 to R36
come from a review of the plan of release 1.3, the metal-only change that
lets the BIST start clear bist_fail for its own snapshot, and cases R37 to
R40 from a review of the plan of release 1.4 (the alignment line as a
circular buffer and the hold repair cells recovered at their causes). Cases
R41 to R44 come from a review of the plan of release 1.5, the long-history
level ctc_chip_long with ctc_chip kept as release 1.4, and cases R45 to R47
from a review of release 1.4's documents and record that this plan rests on.
Cases R48 to R50 come from a review of two changes that the derivative's
layout trials made to its plan: the west block fence held to 400 um of the
core's height, and the ring's test clock tap aimed 0.2 ns after the copies.
Cases R51 to R53 come from a review of the plan of release 1.6, the
140 MHz speed grade ctc_chip_fast with ctc_chip and ctc_chip_long kept as
released, and cases R54 to R56 from a review of release 1.5 as released,
whose three findings release 1.6 carries. Case R57 comes from the output
timing of the 140 MHz grade's trial layouts, and case R58 is a fault of the
BIST sequencer found on the RTL of all three levels, whose fix laid every
level out anew. Case R59 is a fault that the fix of R58 brought with it.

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
   * - R15
     - Every stage was over the planned size of about 32,000 cells at
       ALIGN_DEPTH = 16 (34,870 placed in run P1, 38,349 routed in run P4).
     - minor
     - ALIGN_DEPTH set to 8, the low end of the accepted range; the planned
       size corrected to 33,400 cells as placed, with the crossbar's 7,200
       named as the cause. No logic added or cut.
     - Cell counts at synthesis, placement and routing of run P5; every
       testbench run at depth 8, with delays above 7 clamped.
   * - R16
     - The clk tree, grown from the W1 pad by the tree builder alone, spread
       the registers' clocks over 0.25 ns and put the macro clock pins 0.2 ns
       early by accident, on a chip whose worst path had 0.227 ns.
     - moderate
     - A trunk from the pad to a root at the centroid of the clk loads, the
       clock gates and test clock muxes moved to the centroid of their
       registers, and designed offsets for the macro clock pins and the read
       registers.
     - Arrivals by region of runs P4 and P5 in the specification's Clock
       trees section; sign-off clocks check (run P5).
   * - R17
     - The worst setup path was patch_mem[1] B_DOUT[22] into b_q[22], with
       six repair inverters behind DOUT (+0.227 ns).
     - moderate
     - Read bands hold each macro's 64 read registers at its pin edge; the
       read registers are clocked 0.3 ns after the other registers and the
       macros 0.1 ns before them.
     - Ten worst read paths of each macro before and after (run P5 record):
       worst +0.966 ns, against +0.217 ns in run P4; setup +0.647 ns.
   * - R18
     - The flow's timer read -0.166 ns where sign-off read +0.227 ns, so a
       judgment at placement or routing could not be trusted.
     - moderate
     - The router's extraction put the bond pad and pad pin metal on each pad
       net and missed sign-off's corner scaling of capacitance. The hold
       repair on the routed die and the final timing read OpenROAD's
       extraction, scaled by corner as sign-off does.
     - Flow and sign-off slack of every mode in the run table (run P5:
       within 10 ps).
   * - R19
     - The antenna check cannot see the gate inputs of the output pads and
       bond pads, whose LEF gives no gate area.
     - moderate
     - The kit's antenna deck in its strict form runs on the final GDS as a
       stand-in (make check-antenna), listed as a 'tool:' row in
       signoff/pending.
     - check-antenna on the GDS of run P5 and its failing case.
   * - R20
     - Hold in shift mode was +0.033 ns at the slow corner on the smp_data
       scan inputs, below the 0.1 ns that the tree stage repairs with.
     - moderate
     - The routed-stage repair read the router's extraction, which put the
       clock tree 0.1 ns early against sign-off. A hold ECO on the routed
       die reads the parasitics that sign-off reads, at each corner.
     - Hold slack of run P5, at least +0.13 ns in every mode and corner.
   * - R21
     - Mutants 18, 24 and 104 survived, and the FIFO's capacity with clk
       stopped and the four-state run's missing frames were unexplained.
     - minor
     - Tests for 18 and 24; the accept in the first BIST cycle settled in the
       interface and tested (104 changes no port and stays listed); the
       FIFO's capacity stated and tested exactly; the four-state run keeps
       its windows clean and expects all 8 frames.
     - Testbench bist and clock_stop runs, the mutants check and the
       four-state check of run P5.
   * - R22
     - The specification still described the design before the gates. It said
       that every pipeline register and the a_q and b_q registers load on
       every cycle, that port B of the patch macros reads in every cycle of a
       hold, and that the clk tree has three clock gates. The RTL loads a
       stage's data registers only with a vector and a_q and b_q only after a
       read of their port, reads the patch word once per load, and the layout
       has 45 gates.
     - documentation
     - The specification gives the gated loads, a table of the 45 gates and
       their enables, the patch readback in cycle C+2, and the gates and the
       trunk root at the centroids of their registers.
     - This text. The review's side-by-side simulation of the RTL before and
       after the change compared every output at every clock edge over 70
       random seeds (about 9.7 million compares) with 0 mismatches. It was a
       review tool, not a project check.
   * - R23
     - The specification said that a_q and b_q capture unknown values in scan
       capture. The port enables are held at 0 in test mode, so a_load and
       b_load are 0 from the second capture edge on, and a_q and b_q keep
       their shifted-in values.
     - documentation
     - Reworded in the Scan section, which also says that every clock gate is
       open in shift through scan_en and follows its functional enable in
       capture.
     - The scan shift simulation through every chain covers shift only.
       Capture is not simulated.
   * - R24
     - Commit messages of the change quoted 41 and 44 clock gates. The layout
       has 45, of which 42 were added.
     - documentation
     - The figures are corrected in the documents (35 on clk, 8 on smp_clk, 2
       on ring_clk). Commit messages cannot be changed.
     - Clock gate report of the final stage, which lists every gate.
   * - R25
     - The timing of the enables at the clock gates had not been shown.
     - timing risk
     - The final stage's clock gate report gives each gate's enable slack in
       func at the slow corner, and sign-off's slack check times the gating
       checks in every mode and corner.
     - Record of runs P6 to P10: 45 gates, worst enable slack +2.521 ns.
       Sign-off's slack check of run P10 passes in every mode and corner.
   * - R26
     - No run of the gated RTL was recorded.
     - test gap
     - Runs P6 to P10 and R2 are recorded in runs/.
     - Run table and records of runs P6 to P10 and R2.
   * - R27
     - A trigger launched in the cycle of a status clear is counted after the
       clear, so the counter reads 1, where the interface said that every
       counter reads zero and loses the event. The mismatch predates the
       gates.
     - interface mismatch
     - The interface is corrected to the RTL and gives the outcome for each
       counter. The RTL is unchanged.
     - The testbench does not check that cycle.
   * - R28
     - The snapshot of a load that starts BIST shows the previous run's
       bist_fail, because bist_fail is cleared only at the end of cycle C+4,
       where the interface said that the start clears it for that snapshot.
       The mismatch predates the gates.
     - interface mismatch
     - Release 1.1 and 1.2: the interface is corrected to the RTL and gives
       that snapshot (bist_running = 1, bist_done = 0, bist_cycles = 1) and
       the next one, from which bist_fail is cleared. Release 1.3: the fail
       flags clear on the pair's clear input, one edge earlier, so that
       snapshot reads bist_fail = 0; the change is made in the metal layers
       on release 1.2's layout.
     - The review's side-by-side simulation of the RTL before and after the
       gates (70 seeds, 0 mismatches at the ports) saw it in two seeds.
       Release 1.3: the bench's bist_restart run, which fails on release
       1.2's RTL (make eco-case-r12) and passes on the patched RTL.
   * - R29
     - At ALIGN_DEPTH = 24 the deeper alignment line takes most of the room
       that the outline goal leaves, and the spare cells take more. A depth
       table that leaves the spares out shows the goal met where the
       floorplan, which counts them, may need a 143rd row.
     - outline risk
     - The floorplan's row formula counts the spare clusters as cells, and
       the depth table of the specification gives each value's rows and
       die area with them counted.
     - Depth table (runs P11a to P11c and P10): 142 rows at 24, the goal's
       largest. Floorplan of run P12: 142 rows, die_area_um2 8,357,126
       against 8,357,127.
   * - R30
     - The ring clock mux's clk input and the copy gate's branch share the
       clk tree only down to its first level, so the hold check from each
       update register to its clk copy carries the OCV of about 2 ns of
       separate tree on each side, whatever the delay of either branch.
       Release 1.1 had 1,336 hold cells on those paths.
     - hold repair, area
     - The mux's clk input is moved to the copy gate's own branch of the
       tree, at the level whose arrival puts the ring's registers at or just
       after the copy registers.
     - make hold-causes before and after (ring_to_clk 1,336 in run P10, 250
       at depth 24 with the input at the top of the tree in run P11d, 46 in
       run P12). Sign-off's slack check in shift mode at both corners, and
       the ring test clock table of the final stage.
   * - R31
     - A spare mix of logic gates alone cannot carry a metal-only change of
       this design: a change also needs hold delay and antenna diodes on the
       nets that it reroutes, and a used spare flop needs a clock, which a
       full clock leaf (8 loads) cannot give without breaking the fanout
       limit.
     - ECO risk
     - Each cluster holds delay cells, diodes, two scan flops of the
       design's kind, a clock gate and a clock buffer. The specification
       says how a used flop is clocked within 8 loads and stitched.
     - Specification, spare cells section. Release 1.3's metal-only change
       (run P13) used a spare buffer as repeater; it needed no delay cell,
       diode or flop, so the flop's clocking is still unexercised.
   * - R32
     - A dont_touch spare flop stops the tree builder. A spare that a check
       flags and that is then listed in signoff/pending fails the release
       bars, which leave nothing open.
     - flow risk
     - The spare flops carry no dont_touch and are kept by their tied
       inputs and open outputs. Every stage counts the spares and stops if
       one is lost, moved or rewired. A check that flags a spare gets an
       allow entry of its own.
     - The spare count at the end of each stage of run P12, and release run
       R3.
   * - R33
     - A BIST power figure averaged over the whole bist run, at the typical
       corner and without the depth plusarg, understates the supply current
       (the ring transfers before and after the March run dilute it) or
       fails the testbench at the built depth.
     - supply sizing
     - A second configuration runs the testbench's bist run with
       +align_depth=24 in bist mode, over a window that covers one whole
       March run (304,203.5 to 406,645.5 ns, from the run's own timing), at
       the typical and at the fast corner.
     - make power in run P12 (workload and BIST at both corners, full-rate
       estimate), integration notes.
   * - R34
     - The change must leave release 1.2's final database in place as its
       frozen start, but the views, both power configurations and the
       sign-off include that fixes the netlist and design description all
       read release 1.2's folder. Release 1.3 would then hand off and report
       release 1.2's layout and power, the change's equivalence and bench
       could not run on the patched copies, and the views' read-back would
       still pass, as a metal change moves no timing.
     - hand-off fault
     - The change writes build/eco/layout. Views, power runs and own checks
       take the final folder from FINAL_LAYOUT, the change has its own
       sign-off configuration with its own files and design description, the
       shared include fixes no file, and a check holds the hand-off GDS to
       the final folder's.
     - The change's sign-off run with the release bars, the views and power
       runs on build/eco/layout, and make check-handoff-gds with its failing
       case (runs P13 and R4).
   * - R35
     - The finishing step removes the Metal5 blockages over the macros. The
       rerouted clear nets run in the crowded band just below the macro row
       (pair registers at y 605 to 643 um, halo from 663.6 um), so the
       incremental router can take free Metal5 over a raw or patch macro,
       which DRC allows and no check sees.
     - layout fault
     - The change puts the blockages back before its reroute and removes them
       before writing. An own check finds every signal wire over a macro
       outline in a DEF and fails on a case with one such wire.
     - make check-macro-wires on release 1.2's and the change's DEF (0 nets
       beyond their own pins) and make case-macro-wires (runs P13 and R4).
   * - R36
     - pair_clear also enters the check pipeline's gates, which feed the
       compare term of some fail flags, so moving only each fail cone's last
       clear pin to the clear input lets a compare in flight at a datapath
       reset set a flag one edge after the clear. The snapshot still reads
       0, so the planned bench case passes, but equivalence finds a different
       next state. Moving every load of a buffer leaves it driving nothing,
       which the views' read-back rejects.
     - function fault
     - The RTL patch clears the flags on the clear input, which the memory
       BIST holds for the whole datapath reset. The edit list sorts every load
       of pair_clear and its buffers by the registers it reaches, keeps the
       check pipeline on pair_clear, moves a buffer whose loads all move at its
       input, and takes a spare buffer where the fanout limit would break.
     - Sign-off's equiv of the changed layout against the resynthesized
       patched RTL, the bench's bist_restart run with datapath resets while a
       faulty read is in flight, and the views' read-back (runs P13 and R4).
   * - R37
     - A count of vectors since the last gap, read from its register, does
       not blank the gap vector itself: at delay 5 with the count saturated,
       the gap vector G reads x[G-5] where release 1.3 gives 0. A count that
       restarts at 0 after G makes tap 5 at G+5 read 0 where release 1.3
       gives x[G], and a raw setting of 31 compared with the count blanks the
       channel for ever.
     - function fault
     - The tap is d = min(setting, 23). A channel is blank when (vec_gap and
       d is not 0) or d is greater than the count. The count clears during
       datapath_clear, is set to 1 by a valid gap vector and otherwise counts
       valid vectors up to 23.
     - The locked testbench on the new RTL, and make check-align-miter: an
       induction proof of the aligned output against release 1.3's line and
       a random simulation of the two with gaps at d = 1, 5, 23 and 31
       (runs P14 and R5).
   * - R38
     - A read pointer recomputed from the copy register takes a delay change
       one vector late: with the delay changed from 0 to 5 at copy edge C,
       cycle C+1 reads row wp, x[n-23], instead of x[n-5].
     - function fault
     - The read pointers load at the copy edge from the update register,
       the copy's own source, and reset with the copy registers. The new
       ring-to-clk captures count in the ring's hold figures.
     - The locked testbench, and the miter's delay changes 0 to 5, 5 to 7
       and 7 to 0 in traffic (runs P14 and R5).
   * - R39
     - A matched gate enabled by !ring_load on the control segment's shift
       register closes on the accepted load edge, so the register keeps the
       bits just shifted in and the next scan-out echoes the written fields
       instead of the status. Every status read, the BIST restart check
       included, is lost.
     - function fault
     - The datapath segment's shift gates are enabled by !ring_load, the
       control segment's by !ring_load or load_accept.
     - The locked testbench's ring and bist_restart runs, and make
       check-ring-gates, which compares every shift and update register with
       release 1.3's at every ring_clk edge, ignored loads included, and fails
       on a copy gated by !ring_load alone (runs P14 and R5).
   * - R40
     - The plan's hold table added to 3,247, not 3,333, as the shift-mode
       captures between the ring and clk and the resets were left out, and a
       ring bar of 185 against the unit's 1,847 cells would need a 94% cut of
       the treated causes. 371 of the ring's 864 functional cells had no
       named cause.
     - budget fault
     - All 3,333 cells are tabled by cause, the ring bar is the
       u_register_ring row of make hold-causes, at most 300, and the 371
       cells are named from their paths: test-mode captures of the status
       snapshot into the control segment's shift register, through the
       readback mux, whose clock ran 0.2 to 0.3 ns later.
     - make hold-causes by cause and by capturing unit on the final DEF, with
       its bars in make signoff (runs P14 and R5, record
       runs/p14_release14.rst).
   * - R41
     - A read path budget from the macro's table,
       8.333 - 0.25 - 7.41 x 1.05 - 0.1 + 0.4 ns, leaves out the OCV on the
       two separate clock branches, the slew and load terms of the DOUT
       table and the wire. The same sum gives +1.50 ns for the 512x32, where
       run P5 measured +0.966 ns. With the 1024x32's DOUT up to 0.91 ns
       later with the derate, the derivative's read paths have about +0.06
       to +0.25 ns at ctc_chip's offsets, short of the +0.4 ns bar.
     - serious
     - The budget is taken from run P5's measured read paths and needs 0.35
       to 0.5 ns more offset. Earlier macro clock pins are weighed first,
       since they also ease the macros' input hold, and a placement trial on
       the 1024x32 chooses the offsets. The hold delay on the scan paths into
       later read registers is counted with them. At zero offsets the placed
       read paths had -0.07 ns, and the trials chose macro clock pins 0.5 ns
       early with read registers 0.3 ns late.
     - Trials P16a to P16c of the read path offsets, and the read paths of
       each macro on trial P16h, +0.515 to +0.707 ns (record
       runs/p16_release15.rst); sign-off setup of ctc_chip_long in func and
       bist of at least +0.4 ns in run P16; make hold-causes at the macro
       inputs, 93 cells on trial P16h.
   * - R42
     - One depth setting leaves fixed widths behind. buffer_writer's full
       value 10'(1 << ADDR_BITS) is 0 at ADDR_BITS = 10, so the 11-bit
       written count wraps to 0 at vector 2,048 and stays there, and every
       accept is dropped until a gap. raw_readout's 8-bit lookback port takes
       a setting of 700 as 188 and reads the wrong window. The linter's width
       warnings stop nothing.
     - serious
     - Every width and cast follows ADDR_BITS through COUNT_BITS and
       LOOKBACK_BITS in the package, and a setting above LOOKBACK_LAST is
       taken as LOOKBACK_LAST. make lint-widths fails on a width warning at
       either level.
     - make lint-widths on both levels, which fails on its two cases that
       bring back 10'(1 << ADDR_BITS) and {2'b00, lookback}; the
       derivative's readout run, with more than 2,048 gap-free vectors before
       an accept, lookback 800 and 801 at exact counts and an accept 7 us
       after its event.
   * - R43
     - ctc_chip built again from sources changed for the level setting is a
       new layout. It is held to its power goal of 40.5 mW against 40.40 mW
       in run P15, while one clock gate moved the clock tree by 0.45 mW in
       release 1.4's trials (P14j and P14k). A miss fails make signoff, and a
       pass hands off a GDS that is not release 1.4's.
     - serious
     - Without CTC_LONG the sources give release 1.4's netlist, and make
       signoff checks ctc_chip's final DEF against release 1.4's checksum. A
       ctc_chip that differs would be released again with every figure
       measured.
     - make signoff: ctc_chip's final DEF against run P15's MD5,
       854bebfac207931941078524f9ca3692, which the record run P16 of
       release 1.5 rebuilt.
   * - R44
     - The derivative's bench as first planned needed at least 13 runs,
       against sign-off's twelve. Its 12 inherited runs assume 512 words
       (readback timestamps masked with 511, readback addresses up to 511,
       the BIST boundary check at depth 512), so half the words read back
       would be judged 512 vectors too new. BIST over 1,024 words adds about
       324,000 clk cycles to the bench, against the limit of 40 seconds for
       all runs.
     - serious
     - The derivative has the same twelve runs, with the two fault runs'
       addresses above 511 and the lookback cases inside its readout run. The
       checks that assume 512 words follow the depth under CTC_LONG only, so
       ctc_chip's stimulus and checks stay as they are, and each level's
       bench time is recorded.
     - Both levels' benches in CI and in make signoff. The twelve runs
       simulate 24.12 ms on ctc_chip and 22.37 ms on ctc_chip_long, and took
       30 s and 31 s in a CI run on a quiet machine, 45 to 54 s on a loaded
       one.
   * - R45
     - Release 1.4's trials moved the macro clock pins later, 0.2 ns after the
       registers with the read registers 0.6 ns after (trials P14e to P14g),
       and found more hold cells at the macro inputs. Macro clock pins
       earlier than release 1.3's 0.1 ns were never tried, and the
       specification's account of those trials does not say which way the
       pins moved. R41's first lever has no measurement behind it.
     - timing risk
     - The derivative's placement trial measures earlier macro clock pins on
       the 1024x32 before its offsets are chosen, and the specification's
       section on the derivative says which way release 1.4's trials moved
       the pins. ctc_chip keeps its offsets, since its layout stays release
       1.4's.
     - Trials P16a to P16c. Pins 0.5 ns early gave +0.528 ns on the read
       paths and 121 hold cells at the macro inputs (P16a), against +0.346 ns
       and 340 cells with the read registers 0.7 ns late (P16b) and
       +0.448 ns and 182 cells between them (P16c).
   * - R46
     - The integration notes gave the falling-edge flops' setup slack as
       "+1.953 ns {P15} ns for ns", which states no rule that a board
       designer can check against the duty cycle of smp_clk.
     - documentation
     - The sentence now says that a high phase shorter than 5.0 ns takes the
       difference from the +1.953 ns of run P15.
     - This text.
   * - R47
     - The margins of the last hold repair on sign-off's parasitics, 0.05 ns
       at the slow corner and 0.07 ns at the fast one, rest on a move of up
       to 0.06 ns at the macro inputs by the repair's own reroute, which
       release 1.4's record takes from release 1.2's. Release 1.2's record
       does not give that figure, and release 1.4 did not measure it again.
     - margin risk
     - None for ctc_chip, whose final DEF stays release 1.4's, with its hold
       signed off at +0.071 ns (run P15). The repair now writes its own view
       of the near hold endpoints, and make hold-margins measures its
       optimism against the finished die, at most 0.019 ns on the long
       level (trial P16d) and 0.011 ns on ctc_chip, so both levels keep the
       margins.
     - make hold-margins, stage routed_repair, on each final database; sign-off
       hold of ctc_chip_long in every mode at the fast corner in run P16,
       after +0.071 ns in the flow's final timing of trial P16h.
   * - R48
     - Nothing keeps the rows above the long level's west block fence
       (x 365 to 1,982 um, y 797 to 1,126 um) free of cells, and the density
       windows pass only because they stay empty. The lowest window (Metal4,
       26.6% in trial P16h) has 10,240 um2 of metal to spare, which about
       36,500 um2 of blocked fill takes, or some 18,000 um2 of small cells
       with their 1 um keep-out. Global placement may put other cells there,
       and the clock tree stage removes the fence before the tree, repair and
       legalization, whose cells could spill upward. A rebuilt layout with a
       moved placement would fail MxFil.h only in make signoff, not in CI.
     - minor
     - None in release 1.5, whose layout is deterministic at 8 router threads
       and passes the density rules (run P16). A placement blockage over
       those rows through the clock tree stage and repair, and a keep-out
       item in the floorplan check, are the fix for a later release.
     - Sign-off's density rules in every make signoff of the long level
       (run P16 and the release run); listed as open in the README.
   * - R49
     - The tap offset of 0.2 ns was chosen on the full-height fence (trials
       P16a and P16d), whose update registers spread over 0.47 ns. On the
       built 400 um fence the ring-into-clk hold cells came back (0 in P16d,
       39 in P16h), the ring's cells rose from 102 to 171 against the bar of
       300, and the earliest ring register (3.484 ns) arrives before the
       latest copy (3.510 ns). The tap also aims at the mean of every ring
       register, control segment included, which lift_control_gates moves
       after the tap is set.
     - minor
     - None in release 1.5: the ring's 171 cells stay under the bar of 300
       and hold is met (run P16). Aiming the tap from the datapath update
       registers' earliest group, or a trial of offsets 0.0 to 0.3 ns on the
       400 um fence, is left for a later release.
     - make hold-causes with its bars in make signoff (run P16 and the
       release run).
   * - R50
     - The specification and integration notes sent the reader to the run
       record for the long level's IR drop, current density and power, which
       its draft did not give, while the fence concentrates the datapath's
       current (cells at 77% against ctc_chip's 61%).
     - documentation
     - The record of run P16 gives the long level's static IR drop, current
       density, power by group against ctc_chip and supply currents.
     - Run P16's ir and power checks and make power (record
       runs/p16_release15.rst).
   * - R51
     - The readout registers launch ro_data on the clk edge at which ro_clk
       falls, and the board samples it at the next ro_clk rise, one clk
       period later. ro_data[1] had +1.17 ns at 8.333 ns on release 1.5's
       ctc_chip, which leaves about -0.02 ns at 7.143 ns against the board's
       7.0 ns of setup. The plan had read a hold path's +5.81 ns as the
       setup slack. Trial P17a, ctc_chip's RTL at 7.143 ns, gave -0.196 ns
       on ro_data[2].
     - serious
     - Under CTC_FAST ro_clk leaves through a falling-edge copy of the
       divider (ro_fwd_clk), half a clk period later, while ro_data keeps
       its launch edge. The board then has 1.5 clk periods (10.7 ns) before
       the ro_clk rise and 0.5 (3.6 ns) after it. The mode constraints give
       ro_clk the falling clk edges and move its setup launch back to the
       real one, and the register stands above the ro_clk pad for its
       shift-mode path. Launching ro_data half a period earlier would give
       the same pad timing with nine falling-edge registers and scan flops
       in place of one.
     - Run P17 (trial P17d), with ro_clk's outputs at +2.444 ns setup and
       +1.663 ns hold at the slow corner and +3.093 ns and +1.937 ns at the
       fast one; trial P17c's shift-mode path to the ro_clk pad (-0.170 ns
       before the register was placed above its pad, +2.124 ns in run
       P17); the bench's readout timing check under CTC_FAST. Sign-off of
       ctc_chip_fast in func and bist at both corners comes with the
       level's closure.
   * - R52
     - The ring handshake's acknowledge toggles 7 clk periods after the clk
       edge that first catches the request, 58.3 ns or later at 120 MHz but
       50.0 ns or later at 7.143 ns, on the first ring edge after the load.
       Where the ring side catches it there, the handshake ends at the
       second edge, and a ring_load at the third edge is accepted without
       the error bit, which the interface has ignored and flagged in every
       phase. The bench ran at 7.144 ns, and none of its loads fell on the
       third edge after an accepted one. The plan's two classes of bench
       failure, a tolerance of the bench or a fault reachable at 120 MHz,
       had no place for a fault of the new period alone.
     - serious
     - Under CTC_FAST the handshake has one more step (STEPS = 6), so the
       acknowledge toggles 8 clk periods (57.1 ns) after the catching edge
       and by 71.4 ns, between the first and second ring edges for any clk
       period from 6.25 to 10 ns. Faults of the new period are a third
       class, fixed under CTC_FAST. The bench loads at the third and fourth
       ring edges after an accepted load.
     - The ring run with loads at the third and fourth ring edges after a
       load, at ring_clk periods of 50.0 and 50.5 ns: on the RTL before the
       sixth step ctc_chip_fast failed at 7.143 ns in three of eight phases
       ("ring load 5: ring_error 0, expected 1") and ctc_chip passed at
       8.333 ns; with it all three levels pass at their periods, and the
       period sweep from 7.0 to 8.4 ns with three seeds passes on the fast
       grade's RTL at every period (record P17).
   * - R53
     - The plan kept ctc_chip's 13.7 cycles at 140 MHz (98 ns), but only the
       clk part of the path scales. The bench's 12.62 cycles at 7.144 ns and
       about 12.1 ns of pad and input delay give about 14.3 cycles
       (102 ns), 1.7 cycles below the bound of 16.
     - minor
     - The latency is budgeted at about 14.3 cycles (102 ns) against
       114.3 ns, in cycles and ns.
     - The bench's latency figure of ctc_chip_fast, 12.62 cycles at
       7.143 ns, and the pad-to-pad latency check on run P17's layout,
       101.20 ns (14.17 cycles) against 114.3 ns.
   * - R54
     - Under CTC_LONG the SRAM wrapper sram_2p_512x32
       (rtl/sram_2p_512x32.sv) instantiates RM_IHPSG13_2P_1024x32_c2_bm_bist,
       so the long level's RTL hierarchy and the file list of its design
       description name each of its six 1024x32 memories as a 512x32, and a
       reader who takes the depth from the name takes the wrong one.
     - documentation
     - None in release 1.6, whose only change to the released levels'
       netlists is the fix of R58. The wrapper keeps its name, and the item
       is listed as open.
     - make check-frozen-synth on every level, which fails on any change
       of a netlist.
   * - R55
     - The case of R48 stands in release 1.5 as released. Only the fence
       keeps the rows above the long level's west block empty, and the
       metal density windows over the datapath rest on them.
     - minor
     - None in release 1.6, whose only change to the long level is the fix
       of R58, laid out with the fence and settings of release 1.5. No
       placement blockage holds those rows, and the item stays listed as
       open (R48).
     - make check-frozen on ctc_chip_long, and sign-off's density rules in
       every make signoff of the long level.
   * - R56
     - At 120 MHz the bench's clocks stand in almost fixed ratios, smp_clk
       5 to 6 with a drift of at most 250 ppm and ring_clk 1 to 6, so its
       runs reach few of the phases between the clocks, and a fault that a
       camera's independent clocks reach at 120 MHz can pass them. The
       handshake of R52 is one that another period brought out.
     - verification gap
     - The bench is run over clk periods from 7.0 to 8.4 ns with several
       seeds, outside CI, and every failure is traced and classified as a
       tolerance of the bench, a fault reachable at 120 MHz, which the
       released layouts carry, or a fault of the new period.
     - The period sweep at 7.0, 7.143, 7.5, 8.0, 8.333 and 8.4 ns with
       three seeds on the RTL of both ctc_chip_fast and ctc_chip (record
       P17). It found the handshake of R52 on ctc_chip's RTL at 7.0 and
       7.143 ns, a fault of the new period, and a trigger count of the
       bench's board model at four periods on both RTLs, a tolerance of the
       bench, and no fault that the released layouts carry.
   * - R57
     - trig and trig_clk leave the one divider on the same clk edge, and the
       board's 7.0 ns of setup against the trig_clk rise one clk period
       later leaves 0.143 ns at 7.143 ns less the uncertainty. The outputs
       meet it only because the trig_clk pad path, from the divider across
       the core to W6, comes later than the trig registers' own. That lag
       follows where the placer puts the divider: trig setup at the fast
       corner read from +0.095 ns (P17d) to +0.460 ns (P17e) over trials
       P17a to P17e, against +1.969 ns on release 1.4's ctc_chip at 60 MHz,
       whose divider stands 5 mm east of W6.
     - serious
     - None in this part, since the trigger outputs keep their launch and
       phase. The closure of the 140 MHz grade gives trig_clk a lag that no
       placement can take away, or an earlier trig launch, weighed as the
       readout's remedy was, and the item is listed as open until then.
     - Trials P17a to P17e (make trial-report, trig_clk outputs at both
       corners).
   * - R58
     - A datapath reset that aborts a BIST run, during the run or in the
       load that starts it, kept bist_running high to the end of cycle
       C+8, two cycles after datapath_clear falls. The reset's own
       snapshot read bist_running = 1, and the vectors that left the FIFO
       in C+7 and C+8 took timestamps 0 and 1 but were neither written nor
       counted, so a load four ring_clk edges later read written_count 16
       against timestamp 18, and an accept at a written count of lookback
       + 9 was dropped. Ending the run at the abort alone let the first
       functional write after the reset, at the end of C+8, reach raw_mem[0]
       and raw_mem[1] on the edge after the macros first saw BIST_EN low.
     - serious
     - bist_running falls at the end of C+3, and the enable falls two
       edges after the last access is issued, as at a natural end.
       BIST_EN falls at the end of C+5, and the macros take no access on
       the edges that end C+5, C+6 and C+7, inside datapath_clear.
     - The bench's bist_restart run: datapath resets during a run and with
       a start, samples streaming, each reset's own snapshot and the
       written count against the timestamp four ring_clk edges later, and
       the SRAM model's rule for BIST_EN, on all three levels.
   * - R59
     - With patch_hold set by an earlier load, the snapshot of a load whose
       datapath reset aborts a BIST run showed port B's last BIST word,
       from another address, as patch_word. The load's readback read slot
       in C+2 fell while the run still held the ports, so no read was
       made, and once bist_running fell at the end of C+3 patch_hold
       counted again for the snapshot at the end of C+4.
     - serious
     - A register takes patch_read at the readback slot, and patch_word is
       zero in a load whose read was not made. The ring maps and the
       interface, sections 6.3 and 10, state it.
     - The bench's bist_restart run: patch_hold held through datapath
       resets at three cuts in March elements 9 and 10, the reset load's
       patch_word against zero and the next load's against the word at
       readback_addr, on all three levels.
