source $::env(PROJECT_DIR)/constraints/egr_chip_flow.sdc

# Names a port that the chip does not have
set_false_path -to [get_ports txc_tx_en]
