RTL freeze
==========

The RTL is frozen at commit ``d8e1c63``, the last commit that changed ``rtl/`` or the source list of ``design.json``. The first whole sign-off run (*First whole run to GDS and sign-off*) passed every function and logic check on it (``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``) and called for no RTL change. Every fix it called for lay in the layout scripts. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Outline
-------

The floorplan stage derives the outline from 52% starting utilization of the frozen netlist, counted as standard-cell area after the scan swap plus macro area over core area. With ``d8e1c63`` it gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after the scan swap
     - 1,310,026 um2
   * - SRAMs
     - 869,760 um2
   * - Core
     - 2,589.60 x 1,617.84 um, 4.190 mm2
   * - Die
     - 2,629.92 x 1,663.20 um, 4.374 mm2
   * - Aspect ratio of the core
     - 1.601
   * - Starting utilization
     - 52.0%

The figures come from the floorplan log of the run at commit ``b831301``, whose netlist is that of ``d8e1c63``.
