# Deliberate fault: the clock enters through six extra buffers at the clk
# port, so every register's insertion grows by their delay and misses the target.
set block [ord::get_db_block]
set port [$block findBTerm clk]
set port_net [$port getNet]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer eq "NULL"} {
  error "no BUFx2_ASAP7_75t_L in the database"
}
set box [$port getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer getWidth])}]
set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer getHeight])}]

# Every sink of the port moves to the end of the chain.
set tree [odb::dbNet_create $block clk_long_root]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tree
  }
}

set previous $port_net
for {set index 1} {$index <= 6} {incr index} {
  set inst [odb::dbInst_create $block $buffer long_root_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  if {$index == 6} {
    set next $tree
  } else {
    set next [odb::dbNet_create $block clk_long_root_$index]
  }
  [$inst findITerm Y] connect $next
  set previous $next
}
puts "insertion case: six buffers between the clk port and its tree"
