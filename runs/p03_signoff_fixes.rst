..
   ==============================================================
   p03_signoff_fixes.rst  Sign-off after the naming and port fixes
   ==============================================================

===============================
P3: Sign-off After the P2 Fixes
===============================

Run P3 rebuilt the layout from the floorplan at commit 4417790, which
names the control-tree buffers apart from their nets and puts each port
on one Metal5 terminal over its bond pad (run P2 gives the causes). The
sign-off command then ran every check but the function group, which
had passed in P2 and in CI, and the decks, whose GDS still lacked Activ
and GatPoly fill::

   signoff run signoff/ctc_chip.toml --only gatesim,size,equiv,rtl,structure,
     crossings,placement,macros,grid,routing,antenna,power,ir,corners,
     parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals

Results
=======

Every check that ran passed, except goals, whose figures come from the
bench, which this run left out. The table compares the two runs.

.. table:: P2 against P3

   ===============================  ==========================  ==========================
   Check or figure                  P2                          P3
   ===============================  ==========================  ==========================
   gatesim, equiv, rtl              could not read the netlist  pass (24, 6, 6 items)
   structure, crossings             could not read the netlist  pass (7, 18 items)
   routing                          DRT-0302, 72 nets on TM2    pass, 0 markers
   parasitics                       1,349 nets without          pass
   power, ir                        could not read the netlist  pass
   setup slack                      +0.744 ns                   +0.227 ns
   hold slack                       +0.085 ns                   +0.033 ns (shift, slow)
   static IR drop                   not run                     0.44% (5.2 mV)
   power                            not run                     59.1 mW
   cells                            37,977                      38,349
   utilization                      52.0%                       52.2%
   ===============================  ==========================  ==========================

The worst setup path is the read of an SRAM into its output register
(patch_mem[1] B_DOUT[22] into b_q[22]), whose macro clock-to-output is
6.98 ns at the slow corner. P2's worst path was of the same kind. The
0.5 ns between the runs lies in six inverters that timing repair put
behind DOUT (0.45 ns) and in the clock tree to the register, both of
which moved with the new placement. Hold is thinnest in shift mode, on
the scan input of a chain head from the smp_data pads.

The project's own checks ran on the same layout and the IR run's
current files. The DC current density of every supply segment and via
is within the technology LEF's limits (worst TopMetal2 segment
0.89 mA/um against 16), and the trigger latency is 113.7 ns, 13.65
core cycles against 16 (12.25 cycles from the testbench, 2.80 ns from
the smp_data pad to the capture flop and 8.85 ns from the clk pad to
the trig pad at the slow corner).

Open
====

The GDS lacked Activ and GatPoly fill, so DRC still failed the global
density rules AFil.g and GFil.g. runs/signoff.csv had no row yet, so
the record check could not pass.
