# SYNTHESIS
SYNTH_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1

# One flat level. The steps below find registers and nets by their flattened
# names, such as u_core.u_host_rx.word_data_q.
export SYNTH_HIERARCHICAL = 0

# The pad cells carry no dont_use of their own, and ABC would take an input pad
# for a buffer.
export DONT_USE_CELLS += sg13g2_IOPad*

# Synchronizer and Gray pointer registers are marked before the design is
# flattened, and leaf clock gates go in just ahead of flip-flop mapping.
export SYNTH_CANONICALIZE_TCL = $(SYNTH_SETTINGS_DIR)/synth_keep.tcl
export SYNTH_SCRIPT = $(SYNTH_SETTINGS_DIR)/synth.tcl

# Enables shared by fewer flops cost more in the clock tree than they save. The
# host input register is the always clocked first stage behind the pads, so its
# port timing is judged at plain flops.
export LEAF_GATE_MIN_REGISTERS = 8
export LEAF_GATE_EXCLUDE = u_core.u_host_rx.word_*

# FLOORPLAN
# ABC's buffers come out before the first repair, which buffers from its own
# view of placement.
export REMOVE_ABC_BUFFERS = 1
