# ============================================================================
# clock_delay_chain.tcl
# Database with a delay chain ahead of the clock tree
# ============================================================================
#
# Usage: DATABASE=IN.odb OUTPUT=OUT.odb openroad -exit tests/cases/clock_delay_chain.tcl
#
# Eight delay cells go between the clk port and the net it drove, placed at
# the port. Every clock sink then sees several hundred picoseconds more
# latency at SS, as a root buffered through the wrong cells would give.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set port  [$block findBTerm clk]
set net   [$port getNet]
set cell  [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set x     [[$port getBBox] xMin]
set y     [[$port getBBox] yMin]

# Port onto a new net, then the chain back to the old one
$port disconnect
set input [odb::dbNet_create $block clk_delay_chain_0]
$port connect $input
set core [$block getCoreArea]
set x [expr {max([$core xMin], min($x, [$core xMax] - 2000))}]
set y [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]

for {set stage 0} {$stage < 8} {incr stage} {
  set inst [odb::dbInst_create $block $cell clk_delay_chain_cell_$stage]
  if {$stage == 7} {
    set output $net
  } else {
    set output [odb::dbNet_create $block clk_delay_chain_[expr {$stage + 1}]]
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set input $output
}

write_db $::env(OUTPUT)
puts "clock_delay_chain: 8 delay cells between clk and [$net getName] in $::env(OUTPUT)"
