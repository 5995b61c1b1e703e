# A stage that writes a routed database first checks that every signal net
# with two or more connections still has its wires. An incremental global
# route marks the nets of every cell swapped inside it for routing, and
# the wires of such nets were lost without any message when no detailed
# route followed (eighth pass, eco_route-14: 317 nets).
proc require_wired { stage } {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      lappend missing [$net getName]
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 20 "$stage: [llength $missing] signal nets have no wires, among them [lrange $missing 0 4]"
  }
  utl::report "$stage: every signal net with two or more connections has its wires"
}
