include = "signoff/egr_chip.limits.toml"
design = "design.json"
patience = 4

# CLOCKS
# In shift the tester drives both clock pads from one source and the SDC times
# the two clocks together, so their paths there are left to timing. In func the
# SDC bounds them by set_max_delay alone, which keeps them unrelated.
related_clocks = [["core_clk", "io_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/egr_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/egr_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/egr_chip/base/6_final_filled.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# BENCHES
# The root gate enables show at no pin, so this bench reads them at the
# gating cells during the idle run. It looks inside the chip, so it stays
# out of the main bench and out of the netlist runs.
[[extra_bench]]
top = "egr_gating_tb"
files = ["tb/egr_model.sv", "tb/egr_rmii_monitor.sv", "tb/egr_tb.sv", "tb/egr_gating_tb.sv"]
plusargs = ["+test=idle"]
timescale = "1ns/1ps"

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/egr_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egr_chip_shift.sdc"]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_host_ready/pad",
        "u_pad_txa_txd_0/pad", "u_pad_txa_txd_1/pad", "u_pad_txa_tx_en/pad",
        "u_pad_txb_txd_0/pad", "u_pad_txb_txd_1/pad", "u_pad_txb_tx_en/pad",
        "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad"]
reason = "The board load of 10 pF lies above the output pads' own limit of 2.1 pF and 1.2 ns, but inside their delay tables, which reach 15 pF."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*wr_gray_q", "*rd_gray_q"]
reason = "Gray pointers of the host and transmit FIFOs, each bit through its own sync_cell and a third stage."

[[crossing]]
scheme = "other"
from = ["u_core.u_core_rst_sync.sync_q"]
to = ["u_core.u_host_rx.host_ready"]
reason = "A core reset clears host_ready at once through the flop's reset pin. Its release is asynchronous to io_clk but cannot disturb the flop, because the synchronized flush holds its next value low."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_rst_sync.sync_q", "u_core.u_io_rst_sync.sync_q"]
reason = "Each FIFO side watches the other side's synchronized reset through a sync_cell and flushes while it is low."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_policer.init_done", "u_core.u_rmii_tx_a.idle", "u_core.u_rmii_tx_b.idle"]
reason = "Slow status levels, each registered at its source and taken through a sync_cell: the end of core initialization into the host receiver, and each serializer's idle flag into its transmit unit."

[[crossing]]
scheme = "qualified"
from = ["*store_q"]
reason = "FIFO words are written in one domain and read through the read pointer's mux only while the synchronized write pointer shows them valid. The words have no reset, so a reset of the write side leaves every word as written until the reader, which sees that reset one edge ahead of the pointer it clears, stops reading."

[[crossing]]
scheme = "synchroniser"
from = ["cycle_start"]
reason = "The companion chip's cycle-start pulse is asynchronous and enters the time base through a sync_cell."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "io_rst_n"]
modes = ["func"]
reason = "Each reset asserts asynchronously and releases through its own rst_sync."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "io_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both rst_sync chains, so each reset pad drives its domain's reset pins directly. The test program changes either reset only while the clocks are stopped."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace plain ones after floorplan and the chains are stitched after global placement, between the scan_in pins and the scan_out gate. With scan_en low every flop takes D and every clock gate follows its enable."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "Lockup latches (sg13g2_dllrq_1) where a chain passes from the io domain to the core domain, one per crossing chain."
