# Core cut to its southern four fifths, as a floorplan sized too small

set block [ord::get_db_block]
set core [$block getCoreArea]
$core set_yhi [expr {[$core yMin] + 4 * [$core dy] / 5}]
$block setCoreArea $core
