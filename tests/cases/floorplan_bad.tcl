# Spoiled placed design for check_floorplan: a bank turned R90 and one chain cut

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_buffer[./]u_bank2[./]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^u_cipher[./]} [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
