set macro [[ord::get_db_block] findInst u_staging.u_sb_ram3.u_macro]
$macro setPlacementStatus PLACED
set box [$macro getBBox]
$macro setLocation [expr {[$box xMin] + 8000}] [$box yMin]
