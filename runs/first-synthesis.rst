First synthesis and the choice of ACS_UNITS
===========================================

We synthesized the full RTL twice from the same sources (commit ``cda322f``), once with ``ACS_UNITS = 16`` and once with 8, with the flow's synthesis script at the slow corner and the func constraints. The 16-unit run is the flow's own (``make synth``), the 8-unit run used a copy of the sources with only the package parameter changed.

Cells per module
----------------

.. list-table::
   :header-rows: 1

   * - Module
     - Plan, 16 units
     - 16 units
     - 8 units
   * - ``tjd_detector`` (own cells)
     - 12,200
     - 28,244
     - 20,795
   * - ``tjd_bmu``
     - 7,000
     - 23,270
     - 22,686
   * - ``tjd_reestimator``
     - 4,000
     - 9,103
     - 9,074
   * - ``tjd_decoder`` (each of two)
     - 5,000
     - 10,119
     - 10,102
   * - ``tjd_sequencer``
     - 2,000
     - 1,621
     - 1,613
   * - ``tjd_job_input``
     - 1,500
     - 1,111
     - 1,105
   * - ``tjd_mbist``
     - 1,200
     - 934
     - 935
   * - ``tjd_result_output``
     - 800
     - 786
     - 777
   * - SRAM wrappers, pass-through, top
     - 706
     - 2,147
     - 2,126
   * - Total
     - about 39,400
     - 87,452
     - 79,338
   * - Registers
     - 
     - 10,370
     - 10,789

Both sizes pass all ten bench runs. The workload measured 11,989 cycles a job at 16 units and 21,465 at 8, against 12,500 and 21,500.

Diagnosis
---------

The estimates counted arithmetic alone. The synthesized units carry far more registers than planned (10,400 against about 4,000), because every metric, branch metric and product is registered once per stage for 8.55 ns, and the 64 branch metrics each have their own shift and clamp. The 8-unit detector keeps the state metrics of both halves and the multiplexers between them, so halving the units saves 7,400 cells and not the 3,700 of the estimate, and the branch-metric unit changes little.

Decision
--------

``ACS_UNITS`` is set to 8, the size nearest the planned 32,000 cells. The design is still far from 32,000 at that setting, so the planned size in the plan is corrected to these counts. No function was cut or added. The cell ceiling of the limits (64,000, with synthesis allowed 1.5 times that) still holds, with 79,338 cells against 96,000.

Not checked
-----------

Placed timing at 8 units had not been run when this was decided. The 16-unit netlist had been placed at a setup slack of -0.350 ns at the slow corner.
