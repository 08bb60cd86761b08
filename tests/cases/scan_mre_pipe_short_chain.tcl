# Chain 3 of the pipe loses its tenth flop: the eleventh flop's SI is moved
# onto the ninth flop's QN. The chain report still gives the stitched length,
# so the scan flush must reject the netlist.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
set flops {}
while {[llength $flops] < 11} {
  set next ""
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  # The port buffer and hold buffers pass the chain on.
  if {$next eq "" && $buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
    continue
  }
  if {$next eq ""} {
    error "chain 3 ends after [llength $flops] flops"
  }
  lappend flops $next
  set net [[$next findITerm QN] getNet]
}
set pin [[lindex $flops 10] findITerm SI]
$pin disconnect
$pin connect [[[lindex $flops 8] findITerm QN] getNet]
puts "scan case: [[lindex $flops 9] getName] taken out of chain 3"
