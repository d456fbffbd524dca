Hold repair at global route
===========================

Global route's timing repair takes 45 minutes of the release flow, nearly
all of it in hold repair that stops improving long before its iteration
limit. In the release 1.0 run of 01db181 it spent 2,709 s at 6 threads, and
the last hundred iterations stayed on one endpoint::

  Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
        690 |       0 |      13 |            0 |    +0.4% |  -0.287 |  -3.466 | u_core.u_host_fifo.g_rd_sync[1].u_sync.meta_q$_DFF_PN0_/D

The first stage of a synchronizer samples the other clock's Gray pointer.
Sign-off does not time hold between the two clocks in func, and in shift the
scan mux never passes D, yet the flow SDC checks that hold on the same edge
so that shift hold gets repaired.

Two trials ran from synthesis to global route at 3 threads beside the
release run, each on a branch commit with the release flow below it.

* Commit 48ef3d5 leaves ``*meta_q*/D`` out of hold in the flow SDC and in the
  shift SDC.
* Commit 84471fb adds to that the far-pin rule of the clock script: a
  register or gate clock pin more than 300 um from its tree buffer gets a
  buffer of its own.

============================= ================ ================= ================
figure                        release 1.0      first stages      first stages
                              (01db181)        left out          and far pins
============================= ================ ================= ================
threads                       6                3                 3
clock slew buffers            159              159               540
hold buffers at the tree      1,206            1,192             1,335
repair_timing at global route 2,709 s          2,668 s           2,566 s
endpoint it stopped on        host FIFO sync   frame buffer      frame buffer
                              ``meta_q/D``     ``rd_data_a[60]`` ``rd_data_a[6]``
                                               SCD               SCD
final guides, setup / hold    -0.278 / -0.217  -0.449 / -0.326   -5.732 / -0.855
                                                                 (round 1, stopped)
============================= ================ ================= ================

Leaving the first stages out did not shorten the repair. It stopped on the
next endpoint that it could not mend, a scan input in the frame buffer's
read register. At the fast corner that register's clock arrives 0.81 ns after
the launching bank register's::

  1.711 ^ clkbuf_4_4__f__39456_/X            launch, bank 5 capture_q[60]
  1.694 ^ clkbuf_leaf_0_u_core.buffer_clk/X  (0.347 pF, 0.381 ns)
  2.103 ^ _79811_/GCLK (sg13g2_slgcp_1)       leaf gate, 0.409 ns with its wire
  2.519 ^ u_core.u_frame_buffer.rd_data_a[60]$_DFFE_PN0P_/CLK
  -0.191   slack (VIOLATED)

The leaf gate hangs on a long wire from a loaded tree buffer, so the skew
comes from the clock. The path already holds one ``dlygate4sd3`` from the
repair, and the repair's later iterations added buffers elsewhere while this
endpoint stayed at its figure. The far-pin rule was meant to shorten such wires, but it added
381 clock buffers, and the final guides read -12.8 ns setup before their
repair, so that trial was stopped at global route.

Both branch commits stay out of the release flow. Hold repair at global route
still takes 45 minutes, and its cause is the skew of leaf gates behind long
clock wires, not the synchronizers.
