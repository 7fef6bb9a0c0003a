# The top's VDD strap at x = 10 um taken off M9, so that the bump sources on it are left astray
foreach wire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] < 10000 && [$box xMax] > 10000} { odb::dbSBox_destroy $box }
    }
}
