..
   ==============================================================
   index.rst  Sector trigger chip documents
   ==============================================================

=============================
Sector Trigger Chip Documents
=============================

``ctc_chip`` is the cluster trigger of one sector of a Cherenkov telescope
camera, in IHP SG13G2 at 120 MHz with six two-port SRAMs, memory BIST and 8
scan chains. ``ctc_chip_long`` is the same chip with 1024x32 SRAMs, and
``ctc_chip_fast`` the same chip with its core clock at 140 MHz, both built
from the same sources. The specification, the interface and the
integration notes give each of them a section of its own. The documents
are the following:

* `Sector Trigger Chip Specification <specification.rst>`_ gives the design,
  clocks, pads, pipeline, budgets, resets, BIST, scan and floorplan.
* `Sector Trigger Chip Interface <interface.rst>`_ gives the ports, the
  trigger function, the readout frame, the register ring and its register map,
  and the outcome of every conflict.
* `Sector Trigger Chip Integration Notes <integration.rst>`_ give the pads,
  supplies, clocks, reset sequence and ring usage for the board and the
  hand-off views.
* `Design Review <design_review.rst>`_ lists the faults found in the plan and
  their fixes.

The register maps of the three levels (ring_map.rst, ring_map_long.rst and
ring_map_fast.rst) are generated from the RTL package by
``scripts/ring_map.py``. The map of ctc_chip_fast holds the same bits as
that of ctc_chip.
