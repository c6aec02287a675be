.. ----------------------------------------------------------------------------
.. first_synthesis.rst : cell count of the first synthesis, by unit
.. ----------------------------------------------------------------------------

========================
First synthesis by unit
========================

The first synthesis of the full RTL (``make synth``, netlist
``build/flow/synth/cm_chip.v``, slow corner library, every register kept) gave
21,795 cells, 4,076 of them registers, with ``MATRIX_WINDOW`` at 7. The counts
below are the synthesis report's, by module, before scan insertion, clock tree
and repair. The SRAM wrappers count their macro and the buffers on its pins,
and ``cm_chip`` holds the 84 pad cells and tie cells.

.. table:: Cells by unit at the first synthesis

   ======================  ======  ==============  ======================================
   Module                  Cells   Area (um2)      Main content
   ======================  ======  ==============  ======================================
   cm_derandomizer         5,040   96,141          64-event queue, read latches, byte select
   cm_latency_buffer       2,580   48,919          word gather, hand-over, parity
   cm_matrix               2,426   31,849          12-row crossbar, nearest hit
   cm_regs                 1,912   33,598          CFG with parity, TMR copies, ERRORS
   cm_formatter            1,690   19,341          frame, zero suppression, CRC-8
   cm_align                1,649   29,718          masks, three-crossing history
   cm_decluster            1,467   16,869          cluster centres
   cm_select               1,445   19,823          two smallest offsets
   cm_capture (doublet)    1,044   20,392          elastic buffer, BCR framing
   cm_capture (triplet)    1,014   20,314          elastic buffer, training lock
   cm_core                 450     3,393           glue between units
   cm_majority             260     3,485           OR masks, majorities
   cm_ttc                  237     4,134           pairing, slip check, BCID
   cm_spi                  236     4,652           SPI slave
   other                   345     1,262,000       pads, SRAM macros, clocks, resets
   Total                   21,795  2,614,564
   ======================  ======  ==============  ======================================

The matrix at the other legal windows was synthesized alone (same library and
settings): 1,965 cells at a window of 6 and 1,684 at 5, against 2,263 at 7. A
smaller window only moves the chip further from the planned 31,000 cells, so
``MATRIX_WINDOW`` stays at 7, the planned value. No logic was added or removed to
approach the planned count. The count stays below the specification's ceiling
of 62,000 cells, and the sign-off size check allows 1.5 times the planned count
in the synthesized netlist.

Scan flops, the clock trees and repair buffers are added in the layout, so the
final count is given with the placement and routing records.
