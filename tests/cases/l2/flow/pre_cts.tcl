set block [ord::get_db_block]

# The tree builder moves the sinks of the mux output onto its buffers, which a dont-touch net refuses (ODB-0372).
# The flag is lifted for the tree alone and set again in the core's post_cts.tcl.
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux [$inst getName]]} {
    [[$inst findITerm X] getNet] setDoNotTouch 0
  }
}

# A port buffer on the forwarded clock is taken by the tree builder for a tree of its own, and the memory clock
# is then left without a tree (CTS-0105). It is marked as netlist logic instead.
foreach iterm [[[$block findBTerm mem_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal] && [[$iterm getInst] getSourceType] eq "TIMING"} {
    [$iterm getInst] setSourceType NETLIST
    puts "pre_cts: [[$iterm getInst] getName] marked as netlist logic"
  }
}
