Route-table size from the first slice synthesis
===============================================

The slice's cell count was taken at its first synthesis and the route table
was then sized to bring the slice nearest its planned 20,000 cells. Each size
was synthesised by the project's flow (``flow/common/synth.tcl``, ASAP7 LVT,
RVT and SLVT at SS, 888.8 ps) with ``TABLE_ENTRIES`` set on the command line,
from the RTL of commit 9cf6c98.

.. list-table::
   :header-rows: 1

   * - TABLE_ENTRIES
     - Cells after synthesis
     - Off 20,000
   * - 32
     - 19,030
     - -970
   * - 64 (plan)
     - 19,783
     - -217
   * - 72
     - 19,965
     - -35
   * - 80
     - 20,093
     - +93
   * - 96
     - 20,410
     - +410
   * - 128
     - 21,107
     - +1,107

Each entry costs about 22 cells (five flops with their write enable and a
share of the read multiplexer). The table was set to 72 entries in the slice,
the network port and the APB decode. Note that ABC's result moves by a few
hundred cells with unrelated RTL changes, so the count will drift as the RTL
is tuned for timing.
