Pad ring connectivity proof
===========================

``make pads-proof`` regenerates nothing. It reduces the core to the ports that its RTL declares, turns the kit's pad models into plain inputs and outputs in ``build/brno_rrx/formal``, and runs SymbiYosys on the chip top with the generated properties: 102 assertions (a pad pin, a core pin and the direction for each of the 34 signal pads), the pad counts of the specification, the cell of each of the 80 instances, and the direction of each of the 16 core ports.

The formal front end keeps a cell-defined module, and a module with inout ports, closed to hierarchical references ("hierarchical reference across preserved module boundary"), so the kit's models are rewritten for the proof only. It also dissolves the hierarchy of the chip top, so the counts are checked on a separate read of the chip top before the proof.

Runs
----

.. list-table::
   :header-rows: 1

   * - chip top
     - result
     - tool's lines
   * - generated ``rtl/chip/brno_rrx.v``
     - pass
     - ``successful proof by k-induction``, ``DONE (PASS, rc=0)``
   * - copy in ``build/`` with the core pins of ``smp_data[3]`` and ``smp_data[4]`` swapped
     - fail
     - ``Assert failed in pad_connectivity: pad_south_06_smp_data_4_in``, ``..._core``, ``DONE (FAIL, rc=2)``
   * - copy in ``build/`` without ``pad_west_01_vdd``
     - fail
     - ``selection contains 79 elements instead of the asserted 80: brno_rrx/t:sg13g2_IOPad*``

The generator refuses a table with a VSS pad turned into a VDD pad (``table holds 13 VDD pads, not 12``) and one with a bus bit on two pads (``smp_data[4] has a second pad``), and writes nothing.

The passing run used the ports of the first ``rtl/chip/brno_rrx_core.v``, which match the chip's 16 ports by name and direction. The failing runs used copies of the sby file in ``build``, pointing at the broken chip tops.
