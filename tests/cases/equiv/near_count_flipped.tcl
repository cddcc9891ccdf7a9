# ============================================================================
# near_count_input.tcl : one input of the near-count adder on a wrong net
# ============================================================================

# The full adder of bit 1 of near_count + taken was copied in by the ECO.
# Its taken[1] input is moved to the net of its near_count[1] input, so bit 1
# of the sum is wrong whenever the two differ.
set block  [ord::get_db_block]
set adder  [$block findInst eco__35405_]
if {$adder eq "NULL"} { error "no copied adder eco__35405_" }
set moved  [$adder findITerm B]
set target [[$adder findITerm CI] getNet]
set before [$moved getNet]
if {$target eq "NULL" || $before eq "NULL"} { error "eco__35405_ has an open input" }
if {$target eq $before} { error "eco__35405_ B and CI share [$target getName]" }

$moved disconnect
$moved connect $target
puts "planted: [$adder getName] ([[$adder getMaster] getName]) B moved from [$before getName] to [$target getName]"
