Placement timing
================

The first placement of the full RTL (ENTRIES 24, commit 13bde94) met the
floorplan targets but missed setup at the slow corner by 3.72 ns. Timing
is read on the placed database with placement parasitics and ideal clocks,
before any timing repair, so it shows the RTL's own logic depth and the
wire length that the floorplan forces on it.

Cause
-----

The worst endpoint groups were all single cycles that crossed the die or
decoded wide state in one step::

  -3.721   93 u_tx_ctrl_a.active_q      -> u_elig_array.grant_finished
  -2.495  247 u_policer command FIFO    -> u_queue_mgr.backlog[*]
  -2.367   32 u_elig_array.round_select -> u_elig_array.offer_above
  -2.206    1 u_policer event FIFO      -> u_policer.s1_config_enable
  -2.045    8 u_elig_array.grant_valid  -> u_frame_buffer bank address
  -2.034   17 u_timebase.time_now       -> u_elig_array.entry_due
  -1.942    2 u_timebase.time_now       -> u_tt_integration window start

``channel_free`` was formed from tx_ctrl's state next to the channel's pads
and used in the array's decision at the centre in the same cycle. The
grant went through tx_ctrl and the bank arbiter to the bank's address
register in one cycle. Every user of ``time_now + 1`` carried its own adder
at the end of a long wire.

Fix
---

* ``channel_free`` is a flop in tx_ctrl. It still stays high in the grant
  cycle and falls on the next edge, so the array is unchanged.
* tx_ctrl registers its read request. The window edge path lands the first
  word at cycle 6, and at 7 with a bank 0 clash, against the limit of 7.
* The time base exports registered ``time_next``, ``time_link`` and
  ``time_end``.
* The array's offer compare has one more stage, and the replaced entry's
  slot is one-hot.
* The policer's event and command FIFOs start their outputs from flops,
  the queue manager registers a backlog set before its 512-bit decode, and
  the policer decodes its stage-3 operation one-hot.

Results
-------

=========== ========================================== ========= ===========
run         change                                     WNS (ns)  TNS (ns)
=========== ========================================== ========= ===========
baseline    commit 13bde94                             -3.72     -1775
1           channel_free, backlog, offer, time_next     -3.99     -792
2           read request register, one-hot slots        -3.06     -58.8
3           command FIFO output registers               -3.49     -384
4           command push without admit                  -3.04     -157
5           separate SRAM address register              -0.98     -62.4
6           scrub time copy, event hazard ahead         -0.60     -5.3
7           end time copy (commit dd5fd08)              -0.54     -12.1
=========== ========================================== ========= ===========

The remaining misses, 18 endpoints, run from the policer's state word
through the admit decision into the command FIFO's head register
(-0.54 ns) and its store (-0.33 ns). The goal of 5% of the period is
-0.43 ns, so two endpoints still miss it. Placement moves WNS by about
0.1 ns from run to run at the same RTL, which run 7 against run 6 shows.
Hold was not judged here, because it is repaired after the clock tree.

Attempts that failed
--------------------

Two further rounds aimed at the last group, and both were dropped:

* Pushing the policer's command from stage 4 instead of stage 3 removed
  the admit path (best slack from the state word +0.29 ns), but synthesis
  merged the command's link field with the stage's link register, and
  that flop, placed at the FIFO, lengthened the issue path: WNS -1.617 ns,
  TNS -47.5 ns, worst ``command_data[30] -> s1_config_enable``.
* Removing the command FIFO's same-cycle forwarding also removed the admit
  path, but placement moved the queue manager away from the policer: WNS
  -1.703 ns, TNS -25.0 ns, worst ``load_link[0] -> s1_config_enable``. The
  backlog run hung with it as well, so it was not kept.

Both show that the issue select (``s1_*``) is the next limit once the
admit path is cut, and that the policer and the queue manager need to stay
together. The next attempt should cut the issue chain first and fence the
two units side by side.
