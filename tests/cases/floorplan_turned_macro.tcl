# a covariance memory turned half round, so that its pins face away from its channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_covariance*u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}
