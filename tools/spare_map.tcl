# Mapping of a metal-only ECO's logic onto the spare classes alone
lassign $argv cone out period
set masters {}
set libs {}
foreach word [lrange $argv 3 end] {
    switch -glob -- $word {
        LIBERTY=* { lappend libs [string range $word 8 end] }
        default { lappend masters $word }
    }
}
file mkdir $out
set_thread_count 1

foreach lib $libs { read_liberty $lib }

# Every cell but the spare classes is barred, the small ones included.
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $masters} { lappend barred $cell }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top eco_cone $cone
synthesize -period $period
report_cell_usage -flat > $out/cells.txt
write_netlist -flat $out/mapped.v
