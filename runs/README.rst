..
   ==============================================================
   README.rst  Table of layout runs
   ==============================================================

==========
Run Record
==========

Each row is one run of the make flow from a clean build folder, at the
commit named, with 8 router threads. Setup slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, and
hold slack is the worst over the three corners. Rows at placement and
global route give the flow's own timer; rows at the GDS give the
sign-off command's figures on extracted parasitics, over the func, bist
and shift modes. DRC counts the router's markers, and in row P4 also
the kit's deck. Area is
standard-cell area without fill, decap or tap.

.. table:: Runs

   =====  ==========  ============  =========  ========  ========  ========  =========  =====  ===========  =======
   Run    Commit      Stage         WNS (ns)   TNS (ns)  Hold      Overflow  DRC        Cells  Cell area    Util.
   =====  ==========  ============  =========  ========  ========  ========  =========  =====  ===========  =======
   P1     1504538     placement     +0.136     0.000     not run   n/a       not run    34870  699602 um2   53.3%
   P1     1504538     global route  +0.307     0.000     not run   5 gcells  not run    34870  699602 um2   53.3%
   P2     6a2cd61     GDS           +0.744     0.000     +0.085    0         0 router   37977  729873 um2   52.0%
   P3     4417790     GDS           +0.227     0.000     +0.033    0         0 router   38349  734752 um2   52.2%
   P4     cbd138f     sign-off      +0.227     0.000     +0.033    0         0          38349  734752 um2   52.2%
   =====  ==========  ============  =========  ========  ========  ========  =========  =====  ===========  =======

Slack is the same in func and bist, because the two modes differ only
in which memory ports are active, and both port sets are timed in each
mode.

Records of the runs that decided something:

* `P1, first placement <p01_first_placement.rst>`_
* `P2, first full pass to the GDS <p02_first_full_pass.rst>`_
* `P3, the sign-off fixes <p03_signoff_fixes.rst>`_
* `P4, sign-off of the GDS <p04_signoff_pass.rst>`_
