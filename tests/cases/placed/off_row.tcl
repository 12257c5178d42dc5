# The first placed core cell under CASE_PREFIX is moved up by half its
# height, off its row and over the cells of the row above. Taking the cell by
# prefix keeps the case independent of the names that synthesis gives. The
# database keeps the backslashes of escaped names, and so does the log.
read_db $::env(CASE_ODB)

set inst ""
foreach candidate [[ord::get_db_block] getInsts] {
  if {[string first $::env(CASE_PREFIX) [string map {\\ {}} [$candidate getName]]] == 0
      && [[$candidate getMaster] getType] eq "CORE"
      && [$candidate getPlacementStatus] eq "PLACED"} {
    set inst $candidate
    break
  }
}
if {$inst eq ""} {
  error "off-row case: no placed core cell under $::env(CASE_PREFIX)"
}

lassign [$inst getLocation] x y
set shift [expr {[[$inst getMaster] getHeight] / 2}]
$inst setLocation $x [expr {$y + $shift}]
write_db $::env(CASE_MOVED_ODB)
puts "off-row case: [$inst getName] moved from ($x, $y) up by $shift"
