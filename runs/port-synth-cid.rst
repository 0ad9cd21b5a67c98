Port partition: first synthesis and the prefix length
=====================================================

The first synthesis of ``qfm_port`` was run at the three ends of the accepted range of
``CID_PREFIX_BYTES``, with ``make synth-port`` and the parameter overridden for the trial only. The
partition is mapped to ASAP7 with LVT flops and LVT, RVT and SLVT logic for the 1.0 ns core period.

.. list-table::
   :header-rows: 1

   * - ``CID_PREFIX_BYTES``
     - logic cells
     - flops
   * - 4
     - 11,940
     - 2,910
   * - 8
     - 12,629
     - 2,982
   * - 12
     - 13,270
     - 3,046

Logic cells leave out buffers and ties, as the size check counts them. We set the parameter to 12, the
value nearest the planned 24,000 cells. Even so the partition is about half the plan, because the
parse window, the ordered key and the XOR trees map to fewer cells than the plan estimated. No logic
was added to reach a size. The build at 12 gives (``build/qfm_port/reports/1_synth/synth_cells.rpt``)::

    cells             14067
    buffers             795
    ties                  2
    logic_cells       13270
    flops              3046
    cells_SL            791    5.6%

The partition outline therefore shrinks from the planned 53 by 106 um to 47.5 by 92.9 um of die.
