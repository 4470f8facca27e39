# Tree database with one core leaf buffer swapped to BUFx2, for the clock slew check

read_db $::env(WEAK_LEAF_INPUT)
set block [ord::get_db_block]
set leaf_master BUFx16f_ASAP7_75t_SL
set weak_master BUFx2_ASAP7_75t_R

# A leaf drives register clock pins and no other tree buffer. The leaf with
# the most pins is taken, so that its net is surely over the slew limit.
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if { ![string match core_tree_* [$inst getName]] || [[$inst getMaster] getName] != $leaf_master } {
    continue
  }
  set loads 0
  set inner 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    if { [string match core_tree_* [[$iterm getInst] getName]] } {
      set inner 1
    }
    incr loads
  }
  if { !$inner && $loads > $most } {
    set leaf $inst
    set most $loads
  }
}
if { $leaf == "" } {
  error "no core_tree leaf of $leaf_master in $::env(WEAK_LEAF_INPUT)"
}

$leaf swapMaster [[ord::get_db] findMaster $weak_master]
puts "[$leaf getName] with $most clock pins: $leaf_master to $weak_master"
write_db $::env(WEAK_LEAF_OUTPUT)
