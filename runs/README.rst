..
   ==============================================================
   README.rst  Table of layout runs
   ==============================================================

==========
Run Record
==========

Each row is one run of the make flow from a clean build folder, at the
commit named, with 8 router threads. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, from
the flow's own timer on placement or global-route parasitics, not from
sign-off. Area is standard-cell area without fill, decap or tap.

.. table:: Runs

   =====  ==========  ============  =========  ========  ========  ========  =========  =====  ===========  =======
   Run    Commit      Stage         WNS (ns)   TNS (ns)  Hold      Overflow  DRC        Cells  Cell area    Util.
   =====  ==========  ============  =========  ========  ========  ========  =========  =====  ===========  =======
   P1     1504538     placement     +0.136     0.000     not run   n/a       not run    34870  699602 um2   53.3%
   P1     1504538     global route  +0.307     0.000     not run   5 gcells  not run    34870  699602 um2   53.3%
   =====  ==========  ============  =========  ========  ========  ========  =========  =====  ===========  =======

Slack is the same in func and bist at both stages, because the two
modes differ only in which memory ports are active, and both port sets
are timed in each mode.

Records:

.. toctree::

   p01_first_placement
