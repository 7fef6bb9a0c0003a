# Scan flop swap: every plain flop becomes its scan twin, with SE on scan_en
source $::env(FLOW)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

# ASAP7 scan flops have no reset pin, so the reset synchronizers keep their DFFASRHQN flops and
# stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![string match $plain_flops $plain]} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $plain -> flavor]} { error "no threshold flavour in $plain" }
    set twin [$db findMaster ${scan_flop}_$flavor]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops"
global_connect

write_db $out/3_scan.odb
