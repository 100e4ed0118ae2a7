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

``ctc_chip`` is a complete die with its own 88-pad ring, delivered for a
wire-bonded 100-ball BGA. A camera carries 24 of them, one per sector, on one
register ring. The die is 6,580 um by 1,270.08 um, with the seal ring and the
bond pads inside that outline. All sizes, budgets and the pad map are
given in the Sector Trigger Chip Specification, and the port timing, registers
and frame format in the Sector Trigger Chip Interface.

Pads
====

Every signal is on the south, west or east edge, and the north edge carries
only supplies. The pads are grouped by board as listed below. The position of
every pad is given in the Sector Trigger Chip Specification, section 3.2.

.. table:: Pad groups

   ===========  ==================================================  ===================
   Positions    Signals                                             Board
   ===========  ==================================================  ===================
   S1 to S50    smp_data[47:0], smp_clk, smp_valid                  ADC board
   S51 to S60   ro_data[7:0], ro_clk, ro_valid                      readout board
   W1 to W3     clk, rst_n, accept                                  camera trigger
   W4 to W6     trig[1:0], trig_clk                                 camera trigger
   E1 to E4     ring_clk, ring_in, ring_out, ring_load              register ring
   E5, E6       test_mode, scan_en                                  tied low in use
   ===========  ==================================================  ===================

The south row keeps the previous revision's order, so the ADC and readout
boards of that revision fit unchanged. test_mode and scan_en must be tied low
on the camera boards.

Supplies
========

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
N5 and N6 the middle and S63 to S66 the east. The static IR-drop budget of 3%
(36 mV) per rail is spent inside the chip and is counted from the supply pads,
so the package and board must hold 1.2 V at the pads.

Clocks
======

The chip takes three clocks and forwards two. The board must provide them as
follows:

* clk at 120 MHz on W1. It clocks the whole trigger pipeline, and in test mode
  every register.
* smp_clk at 100 MHz on S49, forwarded by the ADC board with its data. It may
  have any phase against clk.
* ring_clk at 20 MHz on E1, shared by every chip on the ring.

ro_clk and trig_clk are clk divided by 2. Data on the readout and trigger pads
changes when the forwarded clock falls, so the receiving board samples on its
rising edge and has half a period (8.3 ns) on each side. The traces of
ro_data and ro_valid must match ro_clk, and those of trig[1:0] must match
trig_clk. trig_clk and both trigger outputs drive IOPadOut30mA into up to
10 pF.

Each chip's ring_out drives the next chip's ring_in. The next chip expects
ring_in within 22 ns after its own ring_clk edge, and with no minimum delay.
The board's trace delay and the ring_clk skew between neighbouring chips must
therefore fit inside that window together with the chip's clock-to-output
time, which the routed timing reports, and the skew must stay below the
chip's minimum clock-to-output time.

Reset sequence
==============

The board resets the chip as follows:

1. Apply both supplies with rst_n, accept and ring_load low, and test_mode and
   scan_en tied low.
2. Start clk, smp_clk and ring_clk, and keep rst_n low for at least the
   specification's minimum (500 ns) once all three clocks are stable.
3. Release rst_n and wait at least 3 ring_clk periods before the first shift
   or ring_load.
4. Shift the configuration of every chip with trig_enable = 0 and give one
   ring_load.
5. Shift again with trig_enable set, check the configuration that comes back,
   and give the next ring_load.

Every configuration field resets to zero, and both trigger outputs are
disabled until trig_enable is set. A configuration change takes effect at the
copy for every vector already in the pipeline, so the few vectors in flight
mix old and new settings. The board should change thresholds, selects,
adjacency or delays only with the triggers disabled, or give a datapath reset
in the same load.

A link reset restarts the sample link alone, for example after the ADC board
has lost its clock. Samples are taken again at most 250 ns after the
ring_load that carries it. A datapath reset restarts the trigger pipeline and
the buffers without touching the configuration.

Register ring in a camera
=========================

The 24 chips form one ring of 24 x 1173 = 28,152 bits. The board sends the word
of the last chip in the chain first, each word least significant bit first, and
reads the words back in the same order. One access (a full shift and one
ring_load) takes 1.41 ms at 20 MHz. Each chip gets its own chip_id, which
marks its frames.

At every accepted ring_load each chip captures the configuration just loaded,
its ring_error bit and the status of the previous load. The board compares the
configuration read back with what it sent, which checks the whole chain on
every access. ring_error shows a ring_load that came within 4 ring_clk periods
of the previous one. Status is one load old, so a counter read after load k
was taken at load k-1.

BIST and scan
=============

BIST is started by the command bit in one load and takes about 98 us, during
which accepts are dropped and the buffers are not written. In a 24-chip ring
the load after the start still reads bist_running. The load after that, 2.8 ms
after the start, reads bist_done, bist_fail and bist_cycles. A start is refused
while a frame is pending or running, so BIST is best run at power-up or between
camera runs.

Scan is run on a tester with test_mode = 1, rst_n high and the clk pad at
25 MHz. scan_en = 1 shifts and scan_en = 0 captures. The 8 chains enter on
smp_data[7:0] and leave on ro_data[7:0]. The chain lengths and order come from
the scan insertion report of the build.

Hand-off views
==============

The build delivers the following views of ``ctc_chip``:

.. table:: Hand-off views

   ================  =================================================================
   View              Contents
   ================  =================================================================
   GDS               full die with pad ring, seal ring and fill
   LEF               die outline and pad pins
   Liberty           timing model of the chip's ports at the slow and fast corners
   netlist           Verilog netlist after routing, with scan chains
   SPEF              extracted parasitics of the routed die
   SDC               constraints of the func, bist and shift modes
   pad map           side, position and cell of every pad
   ring map          every ring field with its bit positions
   ================  =================================================================

``make views`` builds every view from the checkout into build/views, after
``make gds``, and reads each back: the LEF in a fresh session, each Liberty
model against the LEF's pins, each SPEF onto the final netlist. The pad map is
the one in the Sector Trigger Chip Specification, section 3.2, and the ring
map is doc/ring_map.rst. The three SPEF files carry the same wire RC, because
the kit's extraction rules hold one process corner; sign-off scales them by
0.88 and 1.12 for its fast and slow corners. The Liberty models leave out the
clock-crossing bounds of the mode constraints (set_max_delay with -to), so
they can be tighter than those constraints.
