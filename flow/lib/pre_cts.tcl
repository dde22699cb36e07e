# The tree builder would balance each sram against the registers. Its
# clock pins go on a net of their own here and are tapped ahead of their
# capture registers once the tree is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  puts "trk: [$inst getName] clock pins held off the tree"
}
