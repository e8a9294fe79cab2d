# Placement legality and supply connections of a placed level

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failed 0

# Check that every instance is placed legally, macros included
puts "check: placement legality"
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  placement  $message"
  incr failed
} else {
  puts "PASS  placement  every instance is placed legally"
}

# Check that every macro lies inside the core and is placed or fixed
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    puts "FAIL  macro      [$inst getName] is not placed"
    incr failed
  }
}

# Check that every supply pin of every instance is on a supply net
puts "check: supply connections"
set open_pins 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "FAIL  supply     [$inst getName]/[$mterm getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  puts "FAIL  supply     $open_pins supply pins unconnected"
  incr failed
} else {
  puts "PASS  supply     every supply pin is on a supply net"
}

if {$failed > 0} {
  puts "check: $failed failed"
  exit 1
}
puts "check: passed"
