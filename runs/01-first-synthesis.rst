====================================
First synthesis and the lane count
====================================

The whole RTL at commit 7f5c4dc was synthesized with the hierarchy kept
(Yosys, slow-corner library, ABC mapping for delay, no buffers), once at each
candidate lane count, to set ``LANES`` as the plan asks: the value within 2 to
4 whose cell count comes nearest the planned 32,000.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Area (um2)
     - Distance from 32,000
   * - 3
     - 61,297
     - 921,916
     - 29,297
   * - 2
     - 48,524
     - 744,627
     - 16,524

A lane takes about 6,400 cells against the 3,600 planned, and the loop filter
about 6,900 in each band against 2,400, because it keeps four record slots so
that a record can wait behind the F0/F1 reads and a snapshot. The register
file takes about 3,000 cells, mostly registers with hold multiplexers, since the
kit has no enable flip-flop.

``LANES = 2`` was set (commit defb51f). The chip has 32 channels, the context
store keeps two macros per band with 80 of its 128 words in use, and the filter
RAM is half used. ``LANES = 4`` (about 74,000 cells) was not needed, so the
floorplan keeps its stacked bands. The bench and its cases moved to 16
channels per band in the same commit.

Not run: a count with the flow's flat synthesis at ``LANES = 3``, which gave
55,374 cells on an earlier working copy of the band engine.
