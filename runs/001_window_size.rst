Window size from the first synthesis
====================================

The first synthesis of the full RTL at the planned 16 window entries gave
73,075 cells and 16,432 flops, against the estimate of 50,000 cells. Trial
syntheses at other sizes and workload runs of the testbench at each size set
the window.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_ENTRIES``
     - Cells
     - Flops
     - Header rate
     - Beat rate
   * - 8
     - 62,187
     - 14,782
     - 71%
     - 71%
   * - 10
     - not synthesized
     -
     - 88%
     - 88%
   * - 11
     - 65,045
     - 15,376
     - 100%
     - 100%
   * - 12
     - 66,021
     -
     - 100%
     - 100%
   * - 16
     - 73,075
     - 16,432
     - 100%
     - 100%
   * - 24
     - 83,124
     -
     -
     -

No setting reaches 50,000 cells. The size is over the estimate in the calendar
(14,600 cells with hierarchy kept, against 6,000), the completer (9,300 against
5,000), the packer (11,000 against 8,000) and the credit tracker (3,700 against
2,000). The window itself is on plan.

Below 11 entries the workload misses the specification's 95% throughput
goals, because each source may hold only three entries and an entry takes
about two cycles from insertion to pick. 11 is therefore the size, at 65,045
cells. The rates were measured on the RTL before the bench was brought up to
the final resync rules, so they rest on the workload phase alone.

Not checked here: the other eleven bench runs at each size, and timing at
sizes other than 11 and 16.
