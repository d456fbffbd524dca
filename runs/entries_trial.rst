Entry count trial
=================

The eligibility array's entry count sets most of the core's size, so we
synthesized the chip at the three ends of the accepted range and kept the
count that comes nearest the planned 31,000 cells. Each run is the flow's
synthesis (flow/synth.mk settings, ABC area script) of the RTL of this
commit's parent with only the default of ``ENTRIES`` in ``egr_core`` changed.
Cells are counted from the synthesis statistics with the SRAMs, pads,
buffers and tie cells left out.

======== ============ ============== ========== ===============
ENTRIES  logic cells  area (mm2)     flip-flops elig_array alone
======== ============ ============== ========== ===============
24       37,968       0.691          8,900      13,919 cells
32       42,765       0.771          9,836      19,330 cells
40       49,650       0.874          10,916     24,245 cells
======== ============ ============== ========== ===============

The array alone was synthesized separately (flattened, slow Liberty, ABC at
the core period). Every count is above the estimate, mostly because the
array's pairwise order bits and offer comparators and the 512-bit backlog
set were not in it. We set ``ENTRIES`` to 24, the value nearest 31,000.
The other units together are about 24,000 cells, so no value in the range
reaches the estimate, and the README lists the difference.
