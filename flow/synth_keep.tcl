# REGISTER NAMES
# Flat synthesis merges registers that have the same inputs, such as the top
# bit of a binary count and of its Gray copy. Synchronizer stages and Gray
# pointers are kept apart, so each keeps its own cell and name.
setattr -set keep 1 sync_cell*/t:\$*dff* rst_sync*/t:\$*dff*
setattr -set keep 1 cdc_fifo*/w:wr_gray_q cdc_fifo*/w:rd_gray_q %u %ci1 cdc_fifo*/t:\$*dff* %i
