Lane clock tree: hold repair into the SRAM
==========================================

Both runs built the clock tree on the placed lane of the ABC record (the frozen RTL, 1,854 scan flops, 67 clock gates), with leaves of at most 8 sinks, the port budgets read again after the tree, then setup and hold repair with the slow and fast corners loaded.

First run
---------

Setup repair ended at -0.039 ns, and hold repair then undid it::

   [INFO RSZ-0046] Found 74 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 754 hold buffers.
   STAGE 5_cts wns -1.015 tns -12.251 hold 0.031

The hold misses before repair were the traceback SRAM's inputs at the fast corner, ``A_DIN[*]`` first::

   0.67 ^ viterbi.decision_word[3]_reg/CLK (sg13g2_sdfrbpq_1)
   0.80 ^ viterbi.decisions.macro/A_DIN[3]
   0.80 ^ viterbi.decisions.macro/A_CLK
   0.37    1.17   library hold time
          -0.37   slack (VIOLATED)

The tree was balanced (0.67 ns at the register, 0.80 ns at the SRAM's clock pin), but the SRAM asks for 0.37 ns of hold after a clock-to-output of 0.14 ns. The flow's list of cells not to use held ``sg13g2_dl*``, which was meant for the latches and also barred the delay cells ``sg13g2_dlygate4sd*``. Hold repair therefore built the delay from ``sg13g2_buf_1`` stages, about ten an input, and legalizing 754 new cells moved the loop filters' critical cells.

Fix
---

The list now bars ``sg13g2_dlh*`` and ``sg13g2_dll*`` (the latches) and leaves the delay cells free for repair. Synthesis still keeps them out of the mapping. The chains of repair buffers are removed after setup repair here too.

Second run
----------

::

   REPAIR removing 229 chained buffers
   [INFO RSZ-0046] Found 74 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 147 hold buffers.
   STAGE 5_cts wns -0.092 tns -0.391 hold 0.031

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - hold buffers
     - 754
     - 147
   * - WNS after the tree (ns)
     - -1.015
     - -0.092
   * - TNS (ns)
     - -12.251
     - -0.391
   * - worst hold (ns, both corners)
     - 0.031
     - 0.031
   * - utilization
     - 69%
     - 68%

The worst setup paths are again ``gardner.post[1]_reg`` to ``gardner.interval_next[*]_reg``. ``report_clock_skew`` printed 1.23 ns of setup skew, which counts the clock gates' own paths. Parasitics are estimated from placement, so these figures are not sign-off figures. Not checked: the shift mode, and clock-pin slew against the 150 ps limit.
