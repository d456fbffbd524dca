# HOOK BEFORE FLIP-FLOP MAPPING
# The stock script offers no hook between its generic passes and dfflibmap, so
# that command is wrapped here. yosys -import leaves a command that already
# exists alone, so the wrapper outlives the preamble.
proc dfflibmap {args} {
  yosys cd $::env(DESIGN_NAME)

  # SYNCHRONIZER NAMES
  # Flattening names a sync_cell's last stage after the output port that it
  # drives. It gets its own name, sync_q, back here.
  set kept [split [tee -q -s result.string select -list a:keep] "\n"]
  foreach cell $kept {
    set meta [lindex [split $cell /] end]
    set last [string map {.meta_q$ .q$} $meta]
    if {$last ne $meta && [lsearch -exact $kept $::env(DESIGN_NAME)/$last] >= 0} {
      yosys rename $last [string map {.meta_q$ .sync_q$} $meta]
    }
  }

  # LEAF CLOCK GATES
  # Registers named in LEAF_GATE_EXCLUDE keep their enable as a mux, which
  # clockgate leaves alone. Every new gate opens on scan_en, as the root gates
  # do, so that the flops behind it shift. The pad ring names that net
  # scan_en_core.
  foreach pattern $::env(LEAF_GATE_EXCLUDE) {
    yosys select -assert-min 1 n:$pattern
    yosys dffunmap -ce-only n:$pattern
  }
  set root_gates [split [tee -q -s result.string select -list t:sg13g2_slgcp_1] "\n"]
  yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(LEAF_GATE_MIN_REGISTERS)
  yosys select -assert-count 1 w:scan_en_core
  set leaf_gates 0
  foreach gate [split [tee -q -s result.string select -list t:sg13g2_slgcp_1] "\n"] {
    if {$gate ne "" && [lsearch -exact $root_gates $gate] < 0} {
      yosys connect -port [lindex [split $gate /] end] SCE scan_en_core
      incr leaf_gates
    }
  }
  puts "Leaf clock gates: $leaf_gates"

  yosys cd ..
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
