Clock leaf drivers
==================

Release 1.0 (01db181) failed the clock-pin slew limit of 150 ps at typical
on 130 of 9,681 register clock pins, worst 475.5 ps. This record finds the
cause on that release's own databases and gives the change of 56be681.

Cause
-----

A script read the sign-off layout of release 1.0 with sign-off's typical
extraction and grouped every register clock pin over 150 ps by the net that
drives it: 37 nets. All but two are driven by a ``sg13g2_buf_16`` of the
tree builder at the fourth level of an H-tree (``clknet_4_*``), not by a
leaf buffer, with 5 to 31 loads, and on each the slow pins lie 420 to 760 um
from their buffer. Two of them, on the release's placed and tree-built
database (4_cts):

===================================== ====================== ======================
net                                   buffer at (um)          its registers at (um)
===================================== ====================== ======================
``clknet_4_9_0__39444_``              1398, 1219             1409 to 1477, 746 to 754
``clknet_4_5_0__39453_``              1955, 727              1772 to 1858, 1215 to 1250
===================================== ====================== ======================

The frame buffer's banks stand in two columns of four (rows at y 435 to
626, 775 to 966, 987 to 1178 and 1327 to 1518 um), and the registers of a
leaf gate behind them sit in the channels between the rows. The tree
builder's H-tree cuts such a net's region into sub-regions by geometry, so
a branch point often falls on a bank, and the builder moves it off the bank
(its log: "8 blockages from hard placement blockages and placed macros will
be used"). Both buffers above ended in the channel on the other side of a
bank from their registers, and the same holds on the global-route and final
databases: nothing later moves them. The routed wire goes round the bank's
end, which is why the placement estimate of 140 ps or less became up to
475 ps.

On the tree-stage database, 640 register and clock-gate pins on 269 nets
stood more than 250 um from the buffer that drives them.

Change
------

A step after the tree builder in the clock script (commit 56be681) treats
every tree buffer whose loads are all registers, dummy loads aside:

* it moves to the centre of its registers, with its dummy loads, when it
  stands more than 150 um from it (a centre on an SRAM takes the place of
  the register nearest to it);
* where its registers lie more than 250 um apart, they are split in two by
  location, and the second half goes to a copy of the buffer on the same
  input net, so both halves keep the tree's depth.

The longer wire then belongs to the buffer's input net, which drives no
register pin, and the clock-slew step that follows buffers it where its
estimate is slow.

Tree stage
----------

Runs of the tree stage alone (``make do-cts`` at two threads) from the
placed database of release 1.0, each with the tree-stage estimate of the
always-on branches' power (slow corner, placement parasitics, clock
activity only; only comparisons between the rows mean anything):

============================================ ========= ============ =============== =========== ===========
run                                          far pins  slew buffers always-on (mW)  tree (mW)   mean core
============================================ ========= ============ =============== =========== ===========
release 1.0 flow (same database as its run)  640       --           4.15            20.09       3.99 ns
leaf drivers moved only                      171       122          4.06            19.91       3.89 ns
leaf drivers moved and split (56be681)       38        157          4.12            20.33       3.91 ns
============================================ ========= ============ =============== =========== ===========

"Far pins" counts register and clock-gate pins over 250 um from their
driver, "slew buffers" the first round of the clock-slew step, "tree" every
tree buffer's power at full clock activity, and "mean core" the mean
core_clk register latency after balancing. The release run of 56be681
built the same tree (312 buffers moved, 225 copied, 157 slew buffers,
means 3.916 and 4.005 ns), as its placement equals release 1.0's.

Tree builder settings, not taken
--------------------------------

Two settings of the tree builder were run the same way, before the leaf
step existed, to see whether they shrink the always-on branches:

========================================== =============== =========== ===========
run                                        always-on (mW)  tree (mW)   mean core
========================================== =============== =========== ===========
cluster diameter 150 um, buffers 250 um    3.19            16.56       3.81 ns
the same with buffers ``buf_4``, ``buf_8`` 2.88            13.57       4.12 ns
========================================== =============== =========== ===========

Both cut the gated trees about as much as the always-on ones. Applying
each row's relative change to release 1.0's measured clock-tree power at
idle (6.48 mW) and at full load (24.65 mW) moves the idle share from 20.7%
to an estimated 19% and 21%, against 15%. The wider clusters also needed
221 and 445 slew buffers. Neither was taken.
